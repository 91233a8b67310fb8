// ============================================================================
// tof_depth.v
// Scan netlist with a crossing, a shut gate and a lost output
// ============================================================================

// Chain 3 crosses into reg_clk, the clock gate of chain 9 has its test
// enable tied low, and scan_out[12] is tied low instead of ending chain 12.

module tof_depth (core_clk, core_rst_n, s_pixel_tdata, s_pixel_tvalid, s_pixel_tready, s_pixel_tlast,
    s_pixel_tuser, m_spot_tdata, m_spot_tvalid, m_spot_tready, m_spot_tlast, m_dense_tdata,
    m_dense_tvalid, m_dense_tready, m_dense_tlast, m_dense_tuser, reg_clk, reg_rst_n, reg_req,
    reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input [127:0] s_pixel_tdata;
 input s_pixel_tvalid;
 output s_pixel_tready;
 input s_pixel_tlast;
 input s_pixel_tuser;
 output [63:0] m_spot_tdata;
 output m_spot_tvalid;
 input m_spot_tready;
 output m_spot_tlast;
 output [63:0] m_dense_tdata;
 output m_dense_tvalid;
 input m_dense_tready;
 output m_dense_tlast;
 output m_dense_tuser;
 input reg_clk;
 input reg_rst_n;
 input reg_req;
 input reg_write;
 input [7:0] reg_addr;
 input [31:0] reg_wdata;
 output reg_ack;
 output [31:0] reg_rdata;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 SDFHx1_ASAP7_75t_L chain_0_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_link));
 SDFHx1_ASAP7_75t_L chain_0_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain_0_link), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain_1_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_link));
 SDFHx1_ASAP7_75t_L chain_1_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain_1_link), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L chain_2_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2_link));
 SDFHx1_ASAP7_75t_L chain_2_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain_2_link), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_L chain_3_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain_3_link));
 SDFHx1_ASAP7_75t_L chain_3_1 (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(chain_3_link), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_L chain_4_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain_4_link));
 SDFHx1_ASAP7_75t_L chain_4_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain_4_link), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_L chain_5_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain_5_link));
 SDFHx1_ASAP7_75t_L chain_5_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain_5_link), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_L chain_6_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain_6_link));
 SDFHx1_ASAP7_75t_L chain_6_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain_6_link), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_L chain_7_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain_7_link));
 SDFHx1_ASAP7_75t_L chain_7_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain_7_link), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_L chain_8_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain_8_link));
 SDFHx1_ASAP7_75t_L chain_8_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain_8_link), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_L chain_9_0 (.CLK(gated_clk_9), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain_9_link));
 SDFHx1_ASAP7_75t_L chain_9_1 (.CLK(gated_clk_9), .D(1'b0), .SE(scan_en), .SI(chain_9_link), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_L chain_10_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain_10_link));
 SDFHx1_ASAP7_75t_L chain_10_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain_10_link), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_L chain_11_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain_11_link));
 SDFHx1_ASAP7_75t_L chain_11_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain_11_link), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_L chain_12_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(chain_12_link));
 SDFHx1_ASAP7_75t_L chain_12_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain_12_link), .QN(chain_12_end));
 SDFHx1_ASAP7_75t_L chain_13_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(chain_13_link));
 SDFHx1_ASAP7_75t_L chain_13_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain_13_link), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_L chain_14_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(chain_14_link));
 SDFHx1_ASAP7_75t_L chain_14_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain_14_link), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_L chain_15_0 (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(chain_15_link));
 SDFHx1_ASAP7_75t_L chain_15_1 (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(chain_15_link), .QN(scan_out[15]));
 ICGx2_ASAP7_75t_L gate_9 (.CLK(core_clk), .ENA(1'b0), .SE(1'b0), .GCLK(gated_clk_9));
 TIELOx1_ASAP7_75t_L tie_12 (.L(scan_out[12]));
endmodule
