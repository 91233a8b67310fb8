# ============================================================================
# ports.sdc
# Port drivers, loads and budgets by interface
# ============================================================================

set stream_inputs [get_ports {
    s_pixel_tdata[*] s_pixel_tvalid s_pixel_tlast s_pixel_tuser
    m_spot_tready m_dense_tready
}]
set stream_outputs [get_ports {
    s_pixel_tready
    m_spot_tdata[*] m_spot_tvalid m_spot_tlast
    m_dense_tdata[*] m_dense_tvalid m_dense_tlast m_dense_tuser
}]
set register_inputs  [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load $stream_load $stream_outputs
set_load 10.0 $register_outputs
set_load 10.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Budgets from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge  [at_mean_arrival reg_clk]
set core_share [expr {0.3 * $core_period}]
set reg_share  [expr {0.3 * $reg_period}]

# Pixel, spot and dense streams
set_input_delay  {*}$core_edge -max $stream_budget $stream_inputs
set_input_delay  {*}$core_edge -min 0.0            $stream_inputs
set_output_delay {*}$core_edge -max $stream_budget $stream_outputs
set_output_delay {*}$core_edge -min 0.0            $stream_outputs

# Register port
set_input_delay  {*}$reg_edge -max $register_budget $register_inputs
set_input_delay  {*}$reg_edge -min 0.0              $register_inputs
set_output_delay {*}$reg_edge -max $register_budget $register_outputs
set_output_delay {*}$reg_edge -min 0.0              $register_outputs

# Core reset
set_input_delay {*}$core_edge -max $core_share [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0.0         [get_ports core_rst_n]

# Scan enable counts from the core clock. Its paths into the register domain
# then fall under the crossing bound.
set_input_delay {*}$core_edge -max $core_share [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0         [get_ports scan_en]

# Chains 0 to 14 hold the core domain and chain 15 the register domain
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
    scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
    scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_edge -max $core_share $core_scan_in
set_input_delay  {*}$core_edge -min 0.0         $core_scan_in
set_output_delay {*}$core_edge -max $core_share $core_scan_out
set_output_delay {*}$core_edge -min 0.0         $core_scan_out

set_input_delay  {*}$reg_edge -max $reg_share [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_edge -min 0.0        [get_ports {scan_in[15]}]
set_output_delay {*}$reg_edge -max $reg_share [get_ports {scan_out[15]}]
set_output_delay {*}$reg_edge -min 0.0        [get_ports {scan_out[15]}]
