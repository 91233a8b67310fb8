// ============================================================================
// phase_cordic_tb.sv
// Unit test of the CORDIC against reference vectors
// ============================================================================

`timescale 1ns / 1ps

module phase_cordic_tb;

    localparam int LATENCY = 17;
    localparam int MOST    = 1 << 18;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        in_valid = 1'b0;
    logic        in_parity = 1'b0;
    logic [5:0]  in_lane = '0;
    logic [20:0] in_x = '0;
    logic [20:0] in_y = '0;
    logic        out_valid;
    logic        out_parity;
    logic [5:0]  out_lane;
    logic [15:0] out_phase;
    logic [15:0] out_magnitude;

    phase_cordic dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .in_valid      (in_valid),
        .in_parity     (in_parity),
        .in_lane       (in_lane),
        .in_x          (in_x),
        .in_y          (in_y),
        .out_valid     (out_valid),
        .out_parity    (out_parity),
        .out_lane      (out_lane),
        .out_phase     (out_phase),
        .out_magnitude (out_magnitude)
    );

    always #0.5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Vectors and expected results
    // ------------------------------------------------------------------------

    logic [79:0] vectors [MOST];
    int          count;
    int          sent;
    int          checked;
    int          errors;
    longint      cycle;

    typedef struct {
        logic [15:0] phase;
        logic [15:0] magnitude;
        logic [5:0]  lane;
        logic        parity;
        longint      cycle;
    } expected_t;

    expected_t expected [$];

    initial begin
        string path;
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors=FILE");
        end
        $readmemh(path, vectors);
        count = 0;
        while (count < MOST && vectors[count] != {80{1'b1}}) begin
            count++;
        end
        if (count == 0) begin
            $fatal(1, "no vectors in %s", path);
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus, with random gaps
    // ------------------------------------------------------------------------

    // Inputs change on the falling edge, so that the flops behind the clock
    // gates never race the stimulus in simulation.

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        cycle = 0;
        sent  = 0;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        while (sent < count) begin
            if ($urandom_range(3) != 0) begin
                in_valid  = 1'b1;
                in_x      = vectors[sent][76:56];
                in_y      = vectors[sent][52:32];
                in_lane   = 6'(sent);
                in_parity = sent[6];
                expected.push_back('{vectors[sent][31:16], vectors[sent][15:0], 6'(sent), sent[6], cycle + LATENCY});
                sent++;
            end else begin
                in_valid = 1'b0;
                in_x     = 21'($urandom);
                in_y     = 21'($urandom);
            end
            @(negedge clk);
        end
        in_valid = 1'b0;
        repeat (LATENCY + 4) @(negedge clk);
        if (checked != count || expected.size() != 0) begin
            $display("FAIL: %0d of %0d results seen", checked, count);
            $fatal(1);
        end
        if (errors != 0) begin
            $display("FAIL: %0d of %0d results differ", errors, count);
            $fatal(1);
        end
        $display("PASS: %0d vectors, phase and magnitude exact, latency %0d", count, LATENCY);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst && out_valid) begin
            expected_t want;
            if (expected.size() == 0) begin
                $display("FAIL: result without a vector at cycle %0d", cycle);
                $fatal(1);
            end
            want = expected.pop_front();
            if (out_phase != want.phase || out_magnitude != want.magnitude || out_lane != want.lane || out_parity != want.parity || cycle != want.cycle) begin
                errors++;
                if (errors <= 10) begin
                    $display("error: vector %0d: phase %0d magnitude %0d lane %0d at cycle %0d, expected %0d %0d %0d at %0d",
                             checked, out_phase, out_magnitude, out_lane, cycle, want.phase, want.magnitude, want.lane, want.cycle);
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
