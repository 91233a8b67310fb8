// ============================================================================
// control_monitor.sv
// Unknown control outputs after reset, four-state
// ============================================================================

module control_monitor (
    input logic core_clk,
    input logic core_rst_n,
    input logic s_pixel_tready,
    input logic m_spot_tvalid,
    input logic m_spot_tlast,
    input logic m_dense_tvalid,
    input logic m_dense_tlast,
    input logic m_dense_tuser,
    input logic reg_clk,
    input logic reg_rst_n,
    input logic reg_ack
);

    timeunit 1ns;
    timeprecision 1ps;

    // The domain's flops take their reset values at the third rising edge
    // with the pin low, so checks start from the falling edge after it.
    localparam int RESET_EDGES = 3;
    localparam int REPORT_LIMIT = 10;

    // ------------------------------------------------------------------------
    // Reset tracking
    // ------------------------------------------------------------------------

    int core_low_edges = 0;
    int reg_low_edges  = 0;
    bit core_acted     = 0;
    bit reg_acted      = 0;

    always @(posedge core_clk) begin
        core_low_edges = (core_rst_n === 1'b0) ? core_low_edges + 1 : 0;
        if (core_low_edges >= RESET_EDGES) core_acted = 1;
    end

    always @(posedge reg_clk) begin
        reg_low_edges = (reg_rst_n === 1'b0) ? reg_low_edges + 1 : 0;
        if (reg_low_edges >= RESET_EDGES) reg_acted = 1;
    end

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------

    longint core_samples = 0;
    longint reg_samples  = 0;
    longint unknown [string];
    int     reports      = 0;

    function automatic void sample(string name, logic value, longint cycle);
        if (!unknown.exists(name)) unknown[name] = 0;
        if ($isunknown(value)) begin
            unknown[name]++;
            if (reports < REPORT_LIMIT) begin
                reports++;
                $display("xprop: %s is %b at %0.3f ns (cycle %0d after reset acted)", name, value, $realtime, cycle);
            end
        end
    endfunction

    always @(negedge core_clk) begin
        if (core_acted) begin
            core_samples++;
            sample("s_pixel_tready", s_pixel_tready, core_samples);
            sample("m_spot_tvalid",  m_spot_tvalid,  core_samples);
            sample("m_spot_tlast",   m_spot_tlast,   core_samples);
            sample("m_dense_tvalid", m_dense_tvalid, core_samples);
            sample("m_dense_tlast",  m_dense_tlast,  core_samples);
            sample("m_dense_tuser",  m_dense_tuser,  core_samples);
        end
    end

    always @(negedge reg_clk) begin
        if (reg_acted) begin
            reg_samples++;
            sample("reg_ack", reg_ack, reg_samples);
        end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    // One line per output, read by the check script
    final begin
        $display("xprop: %0d core_clk and %0d reg_clk samples after reset acted", core_samples, reg_samples);
        foreach (unknown[name]) begin
            $display("xprop: output %-15s unknown in %0d samples", name, unknown[name]);
        end
        if (reports > 0) begin
            $error("xprop: a control output is unknown after reset");
        end
    end

endmodule

bind tof_depth control_monitor control_monitor_instance (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_pixel_tready (s_pixel_tready),
    .m_spot_tvalid  (m_spot_tvalid),
    .m_spot_tlast   (m_spot_tlast),
    .m_dense_tvalid (m_dense_tvalid),
    .m_dense_tlast  (m_dense_tlast),
    .m_dense_tuser  (m_dense_tuser),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_ack        (reg_ack)
);
