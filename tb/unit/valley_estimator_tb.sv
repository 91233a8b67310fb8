// ============================================================================
// valley_estimator_tb.sv
// Unit test of the valley estimator
// ============================================================================

`timescale 1ns/1ps

module valley_estimator_tb;

    import tof_pkg::*;

    // ------------------------------------------------------------------------
    // Clock, reset and unit
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.5 clk = ~clk;

    pixel_beat_t covered      = '0;
    logic [1:0]  covered_hit  = '0;
    frame_cfg_t  cfg_even     = '0;
    frame_cfg_t  cfg_odd      = '0;
    logic        close_valid  = 1'b0;
    logic        close_parity = 1'b0;
    logic [5:0]  close_lane   = '0;
    logic [20:0] close_sum_i  = '0;
    logic [20:0] close_sum_q  = '0;
    logic [5:0]  close_count  = '0;
    logic [7:0]  close_tile   = '0;
    logic        corrected_valid;
    logic        corrected_parity;
    logic [5:0]  corrected_lane;
    logic [20:0] corrected_i;
    logic [20:0] corrected_q;
    logic [1:0]  busy;

    valley_estimator dut (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .covered          (covered),
        .covered_hit      (covered_hit),
        .cfg_even         (cfg_even),
        .cfg_odd          (cfg_odd),
        .close_valid      (close_valid),
        .close_parity     (close_parity),
        .close_lane       (close_lane),
        .close_sum_i      (close_sum_i),
        .close_sum_q      (close_sum_q),
        .close_count      (close_count),
        .close_tile       (close_tile),
        .corrected_valid  (corrected_valid),
        .corrected_parity (corrected_parity),
        .corrected_lane   (corrected_lane),
        .corrected_i      (corrected_i),
        .corrected_q      (corrected_q),
        .busy             (busy)
    );

    localparam int LATENCY = 4;

    int errors = 0;
    int cycle  = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("FAIL at %0t: %s", $time, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference: tile means from the specification
    // ------------------------------------------------------------------------

    int sample_i [480][640];
    int sample_q [480][640];
    bit hit      [480][640];

    // Means and band count of each frame since the last reset
    int mean_i [16][12][16];
    int mean_q [16][12][16];
    int bands  [16];

    function automatic int rounded_mean(input longint total, input longint count);
        longint size;
        if (count == 0) begin
            return 0;
        end
        size = ((total < 0 ? -total : total) + count / 2) / count;
        return int'(total < 0 ? -size : size);
    endfunction

    task automatic make_frame(input int frame, input int height);
        longint sum_i [12][16];
        longint sum_q [12][16];
        longint count [12][16];
        int     bias;

        // Samples, with a negative and a positive bias in some tiles so that
        // rounding is checked away from zero as well
        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < WIDTH; x++) begin
                bias           = ((x / 40) % 3 == 1) ? -2000 : ((x / 40) % 3 == 2) ? 2000 : 0;
                sample_i[y][x] = $urandom_range(4095) - 2048 + bias;
                sample_q[y][x] = $urandom_range(4095) - 2048 - bias;
                sample_i[y][x] = sample_i[y][x] > 4095 ? 4095 : sample_i[y][x] < -4095 ? -4095 : sample_i[y][x];
                sample_q[y][x] = sample_q[y][x] > 4095 ? 4095 : sample_q[y][x] < -4095 ? -4095 : sample_q[y][x];
                hit[y][x]      = 1'b0;
            end
        end

        // Footprints, and one tile covered in full
        for (int w = 0; w < 40; w++) begin
            int px;
            int py;
            px = $urandom_range(639);
            py = $urandom_range(height - 1);
            for (int y = py - 3; y <= py + 3; y++) begin
                for (int x = px - 3; x <= px + 3; x++) begin
                    if (y >= 0 && y < height && x >= 0 && x < WIDTH) begin
                        hit[y][x] = 1'b1;
                    end
                end
            end
        end
        for (int y = 0; y < (height < 40 ? height : 40); y++) begin
            for (int x = 120; x < 160; x++) begin
                hit[y][x] = 1'b1;
            end
        end

        // Tiles of column 2 hold means of exactly k + 1/2, the ties of the
        // rounding, negative in I and positive in Q
        for (int y = 0; y < height; y++) begin
            for (int x = 80; x < 120; x++) begin
                hit[y][x]      = 1'b0;
                sample_i[y][x] = -(7 + frame) - (x % 2);
                sample_q[y][x] = (7 + frame) + (x % 2);
            end
        end

        for (int ty = 0; ty < 12; ty++) begin
            for (int tx = 0; tx < 16; tx++) begin
                sum_i[ty][tx] = 0;
                sum_q[ty][tx] = 0;
                count[ty][tx] = 0;
            end
        end
        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < WIDTH; x++) begin
                if (!hit[y][x]) begin
                    sum_i[y / 40][x / 40] += sample_i[y][x];
                    sum_q[y / 40][x / 40] += sample_q[y][x];
                    count[y / 40][x / 40] += 1;
                end
            end
        end
        bands[frame] = (height + 39) / 40;
        for (int ty = 0; ty < 12; ty++) begin
            for (int tx = 0; tx < 16; tx++) begin
                mean_i[frame][ty][tx] = rounded_mean(sum_i[ty][tx], count[ty][tx]);
                mean_q[frame][ty][tx] = rounded_mean(sum_q[ty][tx], count[ty][tx]);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Closes and their expected results
    // ------------------------------------------------------------------------

    typedef struct {
        int         due;
        logic       parity;
        logic [5:0] lane;
        int         value_i;
        int         value_q;
    } result_t;

    result_t expected [$];
    int      closes       = 0;
    int      closes_known = 0;

    // A close of frame f, which subtracts the means of frame f - 1
    task automatic close(input int frame);
        int ty;
        int tx;
        int n;
        int sum_i;
        int sum_q;
        int previous_i;
        int previous_q;
        result_t item;
        ty    = (frame > 0 && $urandom_range(99) < 80) ? $urandom_range(bands[frame - 1] - 1) : $urandom_range(11);
        tx    = $urandom_range(15);
        n     = $urandom_range(49);
        sum_i = $urandom_range(400000) - 200000;
        sum_q = $urandom_range(400000) - 200000;
        previous_i = 0;
        previous_q = 0;
        if (frame > 0 && ty < bands[frame - 1]) begin
            previous_i = mean_i[frame - 1][ty][tx];
            previous_q = mean_q[frame - 1][ty][tx];
            closes_known++;
        end
        close_valid  = 1'b1;
        close_parity = 1'(frame);
        close_lane   = 6'($urandom_range(39));
        close_sum_i  = 21'(sum_i);
        close_sum_q  = 21'(sum_q);
        close_count  = 6'(n);
        close_tile   = {4'(ty), 4'(tx)};
        item.due     = cycle + LATENCY;
        item.parity  = close_parity;
        item.lane    = close_lane;
        item.value_i = sum_i - n * previous_i;
        item.value_q = sum_q - n * previous_q;
        expected.push_back(item);
        closes++;
    endtask

    always @(posedge clk) begin
        if (!rst) begin
            if (expected.size() > 0 && expected[0].due == cycle && !corrected_valid) begin
                fail("no result at its fixed latency");
                void'(expected.pop_front());
            end
            if (corrected_valid) begin
                if (expected.size() == 0) begin
                    fail("result without a close");
                end else begin
                    result_t want;
                    want = expected.pop_front();
                    if (want.due != cycle) begin
                        fail($sformatf("result after %0d cycles", LATENCY + cycle - want.due));
                    end
                    if (corrected_parity !== want.parity || corrected_lane !== want.lane
                        || corrected_i !== 21'(want.value_i) || corrected_q !== 21'(want.value_q)) begin
                        fail($sformatf("lane %0d: got %0d %0d, want %0d %0d", want.lane,
                                       signed'(corrected_i), signed'(corrected_q), want.value_i, want.value_q));
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Driver
    // ------------------------------------------------------------------------

    int valid_percent = 100;
    int beats_driven  = 0;

    // One cycle: a close of this frame or the previous one now and then,
    // and a burst of closes in the last row of a band
    task automatic step(input int frame, input int y, input int b, input int height);
        close_valid = 1'b0;
        if (y >= 4 && $urandom_range(99) < 3) begin
            close(frame);
        end else if (y < 2 && frame > 0 && $urandom_range(99) < 3) begin
            close(frame - 1);
        end else if ((y % 40 == 39 || y == height - 1) && b >= 250 && b < 290) begin
            close(frame);
        end
    endtask

    task automatic drive_frame(input int frame, input int height, input int stop_after);
        for (int y = 0; y < height; y++) begin
            for (int b = 0; b < BEATS_PER_ROW; b++) begin
                if (y * BEATS_PER_ROW + b == stop_after) begin
                    covered.valid = 1'b0;
                    close_valid   = 1'b0;
                    return;
                end
                while ($urandom_range(99) >= valid_percent) begin
                    covered.valid = 1'b0;
                    step(frame, y, b, height);
                    @(posedge clk);
                    #0.1;
                end
                covered.valid  = 1'b1;
                covered.parity = 1'(frame);
                covered.first  = (y == 0) && (b == 0);
                covered.last   = (y == height - 1) && (b == BEATS_PER_ROW - 1);
                covered.y      = 9'(y);
                covered.x      = 10'(2 * b);
                covered.i0     = 13'(sample_i[y][2 * b]);
                covered.q0     = 13'(sample_q[y][2 * b]);
                covered.i1     = 13'(sample_i[y][2 * b + 1]);
                covered.q1     = 13'(sample_q[y][2 * b + 1]);
                covered.amp0   = 13'($urandom);
                covered.amp1   = 13'($urandom);
                covered_hit    = {hit[y][2 * b + 1], hit[y][2 * b]};
                step(frame, y, b, height);
                beats_driven++;
                @(posedge clk);
                #0.1;
            end
        end
        covered.valid = 1'b0;
        close_valid   = 1'b0;
    endtask

    // Band writes of a parity end soon after its frame
    task automatic check_busy(input int frame);
        if (busy[frame % 2] !== 1'b1) begin
            fail($sformatf("frame %0d not busy at its end", frame));
        end
        fork
            begin
                repeat (400) @(posedge clk);
                if (busy[frame % 2] !== 1'b0) begin
                    fail($sformatf("frame %0d still busy 400 cycles after its end", frame));
                end
            end
        join_none
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Heights cover full and short bands, and a taller frame after a shorter
    // one of the same parity, whose extra bands must read as zero
    int heights [7] = '{80, 48, 120, 16, 56, 40, 64};

    initial begin
        frame_cfg_t cfg;
        repeat (5) @(posedge clk);
        #0.1 rst = 1'b0;
        repeat (3) @(posedge clk);
        #0.1;

        for (int f = 0; f < 7; f++) begin
            cfg        = '0;
            cfg.height = 9'(heights[f]);
            if (f % 2) begin
                cfg_odd = cfg;
            end else begin
                cfg_even = cfg;
            end
            make_frame(f, heights[f]);
            valid_percent = (f % 3 == 1) ? 70 : 100;
            drive_frame(f, heights[f], -1);
            check_busy(f);
        end

        // A core reset in mid-frame: the next frame is frame 0 again, and
        // reads zero means
        cfg        = '0;
        cfg.height = 9'(80);
        cfg_odd    = cfg;
        make_frame(7, 80);
        drive_frame(7, 80, 9000);
        repeat (LATENCY + 2) @(posedge clk);
        #0.1 rst = 1'b1;
        repeat (4) @(posedge clk);
        #0.1 rst = 1'b0;
        repeat (3) @(posedge clk);
        #0.1;
        for (int f = 0; f < 2; f++) begin
            cfg        = '0;
            cfg.height = 9'(heights[f + 1]);
            if (f % 2) begin
                cfg_odd = cfg;
            end else begin
                cfg_even = cfg;
            end
            make_frame(f, heights[f + 1]);
            drive_frame(f, heights[f + 1], -1);
            check_busy(f);
        end
        repeat (500) @(posedge clk);

        if (expected.size() != 0) begin
            fail($sformatf("%0d results missing", expected.size()));
        end
        if (errors == 0) begin
            $display("valley_estimator_tb: %0d beats, %0d closes (%0d with a written mean) checked",
                     beats_driven, closes, closes_known);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
