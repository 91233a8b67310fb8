// ============================================================================
// scan_flush_tb.sv
// Scan shift flush of every chain of a netlist
// ============================================================================

module scan_flush_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CHAINS       = 16;
    localparam int PATTERN_BITS = 256;
    localparam int MAX_CYCLES   = 1 << 16;

    // ========================================================================
    // Chain table, from the netlist trace
    // ========================================================================

    // Each chain's length in flops, whether its output is inverted, and
    // its clock (0 for core_clk, 1 for reg_clk)
    int length    [CHAINS];
    bit inverted  [CHAINS];
    bit on_reg    [CHAINS];
    int cycles    [2];

    initial begin : chain_table
        int value;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
                $display("scan: no length for chain %0d", chain);
                $display("SCAN FAIL");
                $finish;
            end
            value = 0;
            void'($value$plusargs($sformatf("inverted_%0d=%%d", chain), value));
            inverted[chain] = value[0];
            value = 0;
            void'($value$plusargs($sformatf("domain_%0d=%%d", chain), value));
            on_reg[chain] = value[0];
        end
        cycles = '{PATTERN_BITS, PATTERN_BITS};
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] + PATTERN_BITS > MAX_CYCLES) begin
                $display("scan: chain %0d is longer than the bench can hold", chain);
                $display("SCAN FAIL");
                $finish;
            end
            if (length[chain] + PATTERN_BITS > cycles[on_reg[chain]]) begin
                cycles[on_reg[chain]] = length[chain] + PATTERN_BITS;
            end
        end
    end

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        core_clk = 0;
    logic        reg_clk  = 0;
    logic [15:0] scan_in  = '0;
    logic [15:0] scan_out;

    tof_depth dut (
        .core_clk       (core_clk),
        .core_rst_n     (1'b1),
        .s_pixel_tdata  ('0),
        .s_pixel_tvalid (1'b0),
        .s_pixel_tready (),
        .s_pixel_tlast  (1'b0),
        .s_pixel_tuser  (1'b0),
        .m_spot_tdata   (),
        .m_spot_tvalid  (),
        .m_spot_tready  (1'b1),
        .m_spot_tlast   (),
        .m_dense_tdata  (),
        .m_dense_tvalid (),
        .m_dense_tready (1'b1),
        .m_dense_tlast  (),
        .m_dense_tuser  (),
        .reg_clk        (reg_clk),
        .reg_rst_n      (1'b1),
        .reg_req        (1'b0),
        .reg_write      (1'b0),
        .reg_addr       ('0),
        .reg_wdata      ('0),
        .reg_ack        (),
        .reg_rdata      (),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Both clocks at the 10 ns shift period, the register clock 3.3 ns late
    always #5 core_clk = ~core_clk;

    initial begin
        #3.3;
        forever #5 reg_clk = ~reg_clk;
    end

    // ========================================================================
    // Shift
    // ========================================================================

    // Each chain gets its own pseudo-random pattern. At falling edge n the
    // input takes bit n, and the output shows bit n - length from then on.
    bit driven   [CHAINS][MAX_CYCLES];
    bit observed [CHAINS][MAX_CYCLES];
    int edge_count [2] = '{0, 0};
    bit done       [2] = '{0, 0};

    task automatic shift_edge(input int domain);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (on_reg[chain] == domain[0]) begin
                observed[chain][edge_count[domain]] = scan_out[chain];
                driven[chain][edge_count[domain]]   = 1'($urandom);
                scan_in[chain] = driven[chain][edge_count[domain]];
            end
        end
        edge_count[domain]++;
        if (edge_count[domain] >= cycles[domain]) done[domain] = 1;
    endtask

    always @(negedge core_clk) if (!done[0]) shift_edge(0);
    always @(negedge reg_clk)  if (!done[1]) shift_edge(1);

    // ========================================================================
    // Verdict
    // ========================================================================

    // The delay at which the output first repeats the input, either way up
    function automatic int measured_delay(input int chain, input int count);
        for (int delay = 1; delay + PATTERN_BITS / 2 <= count; delay++) begin
            automatic bit flip = observed[chain][delay] ^ driven[chain][0];
            automatic bit same = 1;
            for (int n = delay; n < count && same; n++) begin
                same = (observed[chain][n] === (driven[chain][n - delay] ^ flip));
            end
            if (same) return delay;
        end
        return -1;
    endfunction

    initial begin : main
        int failed = 0;
        wait (done[0] && done[1]);
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int count = cycles[on_reg[chain]];
            automatic int wrong = 0;
            automatic int first = -1;
            for (int n = length[chain]; n < count; n++) begin
                if (observed[chain][n] !== (driven[chain][n - length[chain]] ^ inverted[chain])) begin
                    wrong++;
                    if (first < 0) first = n;
                end
            end
            $display("scan: chain %0d clock %s length %0d measured %0d wrong %0d of %0d first %0d",
                     chain, on_reg[chain] ? "reg_clk" : "core_clk", length[chain],
                     measured_delay(chain, count), wrong, count - length[chain], first);
            if (wrong != 0) failed++;
        end
        if (failed == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end

endmodule
