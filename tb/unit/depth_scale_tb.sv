// ============================================================================
// depth_scale_tb.sv
// Unit test of the depth scaling and rounding
// ============================================================================

`timescale 1ns / 1ps

module depth_scale_tb;

    import tof_pkg::*;

    localparam int LATENCY = 2;
    localparam int COUNT   = 200000;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    frame_cfg_t   cfg_even = '0;
    frame_cfg_t   cfg_odd = '0;
    logic         in_valid = 1'b0;
    logic         in_parity = 1'b0;
    logic [5:0]   in_lane = '0;
    logic [15:0]  in_phase = '0;
    logic [15:0]  in_magnitude = '0;
    lane_result_t result;

    depth_scale dut (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .cfg_even     (cfg_even),
        .cfg_odd      (cfg_odd),
        .in_valid     (in_valid),
        .in_parity    (in_parity),
        .in_lane      (in_lane),
        .in_phase     (in_phase),
        .in_magnitude (in_magnitude),
        .result       (result)
    );

    always #0.5 clk = ~clk;

    typedef struct {
        logic [15:0] depth;
        logic [15:0] magnitude;
        logic [5:0]  lane;
        logic        parity;
        longint      cycle;
    } expected_t;

    expected_t expected [$];
    longint    cycle;
    int        checked;
    int        errors;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Ranges of the specification's frequency limits, their ends, and any
    // 16-bit value
    function automatic logic [15:0] pick_range();
        case ($urandom_range(5))
            0:       return 16'd1998;
            1:       return 16'd59958;
            2:       return 16'hFFFF;
            default: return 16'($urandom_range(1998, 59958));
        endcase
    endfunction

    function automatic logic [15:0] pick_phase();
        case ($urandom_range(7))
            0:       return 16'h0000;
            1:       return 16'hFFFF;
            2:       return 16'h8000;
            default: return 16'($urandom);
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus on the falling edge, with gaps and configuration changes
    // ------------------------------------------------------------------------

    initial begin
        int sent;
        cycle = 0;
        sent  = 0;
        cfg_even.range_lsb = pick_range();
        cfg_odd.range_lsb  = pick_range();
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        while (sent < COUNT) begin
            if ($urandom_range(99) == 0) begin
                cfg_even.range_lsb = pick_range();
            end
            if ($urandom_range(99) == 0) begin
                cfg_odd.range_lsb = pick_range();
            end
            if ($urandom_range(3) != 0) begin
                logic [15:0] range_lsb;
                logic [31:0] product;
                in_valid     = 1'b1;
                in_parity    = 1'($urandom);
                in_lane      = 6'($urandom);
                in_phase     = pick_phase();
                in_magnitude = 16'($urandom);
                range_lsb    = in_parity ? cfg_odd.range_lsb : cfg_even.range_lsb;
                product      = 32'(in_phase) * 32'(range_lsb) + 32'h0000_8000;
                expected.push_back('{product[31:16], in_magnitude, in_lane, in_parity, cycle + LATENCY});
                sent++;
            end else begin
                in_valid = 1'b0;
                in_phase = 16'($urandom);
            end
            @(negedge clk);
        end
        in_valid = 1'b0;
        repeat (LATENCY + 4) @(negedge clk);
        if (checked != COUNT || errors != 0) begin
            $display("FAIL: %0d of %0d results seen, %0d differ", checked, COUNT, errors);
            $fatal(1);
        end
        $display("PASS: %0d depths exact, latency %0d", COUNT, LATENCY);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst && result.valid) begin
            expected_t want;
            if (expected.size() == 0) begin
                $display("FAIL: result without an input at cycle %0d", cycle);
                $fatal(1);
            end
            want = expected.pop_front();
            if (result.depth != want.depth || result.magnitude != want.magnitude || result.lane != want.lane || result.parity != want.parity || cycle != want.cycle) begin
                errors++;
                if (errors <= 10) begin
                    $display("error: depth %0d magnitude %0d lane %0d at cycle %0d, expected %0d %0d %0d at %0d",
                             result.depth, result.magnitude, result.lane, cycle, want.depth, want.magnitude, want.lane, want.cycle);
                end
            end
            checked++;
        end
    end

    // Watchdog
    initial begin
        #5ms;
        $display("FAIL: watchdog");
        $fatal(1);
    end

endmodule
