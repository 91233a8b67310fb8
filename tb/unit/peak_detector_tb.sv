// ============================================================================
// peak_detector_tb.sv
// Unit test of the peak detector and guide bins
// ============================================================================

`timescale 1ns/1ps

module peak_detector_tb;

    import tof_pkg::*;

    // ------------------------------------------------------------------------
    // Clock, reset and unit
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.5 clk = ~clk;

    pixel_beat_t beat     = '0;
    frame_cfg_t  cfg_even = '0;
    frame_cfg_t  cfg_odd  = '0;
    peak_t       peak0;
    peak_t       peak1;
    logic        row_done_valid;
    logic        row_done_parity;
    logic [8:0]  row_done_y;
    guide_word_t guide;

    peak_detector dut (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (1'b0),
        .beat            (beat),
        .cfg_even        (cfg_even),
        .cfg_odd         (cfg_odd),
        .peak0           (peak0),
        .peak1           (peak1),
        .row_done_valid  (row_done_valid),
        .row_done_parity (row_done_parity),
        .row_done_y      (row_done_y),
        .guide           (guide)
    );

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("FAIL at %0t: %s", $time, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference: peaks, finished rows and guide bins from the specification
    // ------------------------------------------------------------------------

    // One expected event: a peak, or a finished centre row
    typedef struct {
        logic        done;
        logic        parity;
        int          x;
        int          y;
        int          amp;
    } event_t;

    event_t      expected_events [$];
    guide_word_t expected_guide  [$];
    int          image [480][640];
    int          peaks_expected = 0;
    int          plateaus       = 0;

    function automatic logic is_peak(input int x, input int y, input int height, input int threshold);
        if (x < 2 || x > 637 || y < 2 || y > height - 3 || image[y][x] <= threshold) begin
            return 1'b0;
        end
        for (int v = y - 2; v <= y + 2; v++) begin
            for (int u = x - 2; u <= x + 2; u++) begin
                if (v < y || (v == y && u < x)) begin
                    if (!(image[y][x] > image[v][u])) begin
                        return 1'b0;
                    end
                end else if (v > y || u > x) begin
                    if (!(image[y][x] >= image[v][u])) begin
                        return 1'b0;
                    end
                end
            end
        end
        return 1'b1;
    endfunction

    task automatic expect_frame(input int height, input int threshold, input int shift, input logic parity);
        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < WIDTH; x++) begin
                if (is_peak(x, y, height, threshold)) begin
                    event_t item;
                    item = '{done: 1'b0, parity: parity, x: x, y: y, amp: image[y][x]};
                    expected_events.push_back(item);
                    peaks_expected++;
                    if (image[y][x] == image[y][x + 1] || image[y][x] == image[y + 1][x]) begin
                        plateaus++;
                    end
                end
            end
            expected_events.push_back('{done: 1'b1, parity: parity, x: 0, y: y, amp: 0});
        end
        for (int gy = 0; gy < height / 4; gy++) begin
            for (int j = 0; j < 10; j++) begin
                guide_word_t word;
                word.valid  = 1'b1;
                word.parity = parity;
                word.row    = 7'(gy);
                word.index  = 4'(j);
                for (int k = 0; k < 16; k++) begin
                    int sum;
                    int value;
                    sum = 0;
                    for (int v = 0; v < 4; v++) begin
                        for (int u = 0; u < 4; u++) begin
                            sum += image[4 * gy + v][4 * (16 * j + k) + u];
                        end
                    end
                    value = sum >> shift;
                    word.word[4 * k +: 4] = 4'(value > 15 ? 15 : value);
                end
                expected_guide.push_back(word);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenes
    // ------------------------------------------------------------------------

    // Kinds: 0 dense small values with many ties, 1 spots on a background,
    // 2 saturated areas and spots at the edges
    task automatic make_scene(input int kind, input int height);
        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < WIDTH; x++) begin
                case (kind)
                    0: image[y][x] = $urandom_range(15);
                    1: image[y][x] = $urandom_range(600);
                    default: image[y][x] = $urandom_range(3) * 2730;
                endcase
            end
        end
        // A bin of exactly 2^16, which saturates only through its top bit
        if (kind == 0) begin
            for (int v = 4; v < 8; v++) begin
                for (int u = 20; u < 24; u++) begin
                    image[v][u] = 4096;
                end
            end
        end
        if (kind != 0) begin
            for (int s = 0; s < 120; s++) begin
                int cx;
                int cy;
                int top;
                cx  = (s % 10 == 0) ? $urandom_range(5) : (s % 10 == 1) ? 634 + $urandom_range(5) : $urandom_range(639);
                cy  = (s % 7 == 0) ? $urandom_range(3) : (s % 7 == 1) ? height - 4 + $urandom_range(3) : $urandom_range(height - 1);
                top = 1000 + $urandom_range(7190);
                for (int v = -2; v <= 2; v++) begin
                    for (int u = -2; u <= 2; u++) begin
                        if (cy + v >= 0 && cy + v < height && cx + u >= 0 && cx + u < WIDTH) begin
                            int value;
                            value = top - 300 * (v * v + u * u);
                            if (value > image[cy + v][cx + u]) begin
                                image[cy + v][cx + u] = value;
                            end
                        end
                    end
                end

                // A plateau beside some spots, and a value at the threshold
                if (s % 4 == 0 && cx + 1 < WIDTH) begin
                    image[cy][cx + 1] = image[cy][cx];
                end
                if (s % 5 == 0 && cy + 1 < height) begin
                    image[cy + 1][cx] = image[cy][cx];
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Driver
    // ------------------------------------------------------------------------

    int valid_percent = 100;
    int beats_driven  = 0;

    task automatic drive_frame(input int height, input logic parity);
        for (int y = 0; y < height; y++) begin
            for (int b = 0; b < BEATS_PER_ROW; b++) begin
                while ($urandom_range(99) >= valid_percent) begin
                    beat.valid = 1'b0;
                    @(posedge clk);
                    #0.1;
                end
                beat.valid  = 1'b1;
                beat.parity = parity;
                beat.first  = (y == 0) && (b == 0);
                beat.last   = (y == height - 1) && (b == BEATS_PER_ROW - 1);
                beat.y      = 9'(y);
                beat.x      = 10'(2 * b);
                beat.amp0   = 13'(image[y][2 * b]);
                beat.amp1   = 13'(image[y][2 * b + 1]);
                beat.i0     = 13'($urandom);
                beat.q0     = 13'($urandom);
                beat.i1     = 13'($urandom);
                beat.q1     = 13'($urandom);
                beats_driven++;
                @(posedge clk);
                #0.1;
            end
        end
        beat.valid = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Checks of the outputs
    // ------------------------------------------------------------------------

    int peaks_seen = 0;
    int rows_seen  = 0;
    int words_seen = 0;

    task automatic take_event(input logic done, input logic parity, input int x, input int y, input int amp);
        event_t want;
        if (expected_events.size() == 0) begin
            fail($sformatf("unexpected %s at x %0d y %0d", done ? "finished row" : "peak", x, y));
            return;
        end
        want = expected_events.pop_front();
        if (want.done != done || want.parity != parity || want.y != y || (!done && (want.x != x || want.amp != amp))) begin
            fail($sformatf("got %s parity %0d x %0d y %0d amp %0d, want %s parity %0d x %0d y %0d amp %0d",
                           done ? "row" : "peak", parity, x, y, amp,
                           want.done ? "row" : "peak", want.parity, want.x, want.y, want.amp));
        end
    endtask

    always @(posedge clk) begin
        if (!rst) begin
            if (peak0.valid) begin
                take_event(1'b0, peak0.parity, peak0.x, peak0.y, peak0.amp);
                peaks_seen++;
            end
            if (peak1.valid) begin
                take_event(1'b0, peak1.parity, peak1.x, peak1.y, peak1.amp);
                peaks_seen++;
            end
            if (row_done_valid) begin
                take_event(1'b1, row_done_parity, 0, row_done_y, 0);
                rows_seen++;
            end
            if (guide.valid) begin
                guide_word_t want;
                if (expected_guide.size() == 0) begin
                    fail("unexpected guide word");
                end else begin
                    want = expected_guide.pop_front();
                    if (guide !== want) begin
                        fail($sformatf("guide row %0d word %0d: got %h, want row %0d word %0d %h",
                                       guide.row, guide.index, guide.word, want.row, want.index, want.word));
                    end
                end
                words_seen++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Frame heights, thresholds, guide shifts and scene kinds
    int heights    [6] = '{16, 20, 24, 16, 32, 16};
    int thresholds [6] = '{8, 700, 2729, 0, 1500, 14};
    int shifts     [6] = '{2, 9, 15, 0, 7, 3};
    int kinds      [6] = '{0, 1, 2, 0, 1, 2};

    initial begin
        repeat (5) @(posedge clk);
        #0.1 rst = 1'b0;
        repeat (3) @(posedge clk);
        #0.1;
        for (int f = 0; f < 6; f++) begin
            frame_cfg_t cfg;
            logic       parity;
            parity              = 1'(f);
            cfg                 = '0;
            cfg.height          = 9'(heights[f]);
            cfg.peak_threshold  = 13'(thresholds[f]);
            cfg.guide_shift     = 4'(shifts[f]);
            if (parity) begin
                cfg_odd = cfg;
            end else begin
                cfg_even = cfg;
            end
            make_scene(kinds[f], heights[f]);
            expect_frame(heights[f], thresholds[f], shifts[f], parity);
            valid_percent = (f % 2 == 0) ? 100 : 65;
            drive_frame(heights[f], parity);

            // Frames follow back to back, except for a gap after the third
            if (f == 2) begin
                repeat (30) @(posedge clk);
                #0.1;
            end
        end
        repeat (40) @(posedge clk);

        if (expected_events.size() != 0 || expected_guide.size() != 0) begin
            fail($sformatf("%0d events and %0d guide words missing", expected_events.size(), expected_guide.size()));
        end
        if (errors == 0) begin
            $display("peak_detector_tb: %0d beats, %0d peaks (%0d beside a plateau), %0d rows, %0d guide words checked",
                     beats_driven, peaks_seen, plateaus, rows_seen, words_seen);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #500000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
