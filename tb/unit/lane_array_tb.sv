// ============================================================================
// lane_array_tb.sv
// Unit test of the footprint lanes and close arbiter
// ============================================================================

`timescale 1ns / 1ps

module lane_array_tb;

    import tof_pkg::*;

    parameter int LANES = 32;

    // Beat to close output, with no other lane waiting, and beat to coverage.
    // A window passed inside its frame closes one beat later than one that
    // ends with the frame.
    localparam int CLOSE_LATENCY   = 8;
    localparam int COVERED_LATENCY = 5;

    logic              clk = 1'b0;
    logic              rst = 1'b1;
    pixel_beat_t       beat = '0;
    lane_load_t        load = '0;
    logic [LANES-1:0]  lane_free;
    pixel_beat_t       covered;
    logic [1:0]        covered_hit;
    logic              close_valid;
    logic              close_parity;
    logic [5:0]        close_lane;
    logic [20:0]       close_sum_i;
    logic [20:0]       close_sum_q;
    logic [5:0]        close_count;
    logic [7:0]        close_tile;

    lane_array #(
        .LANES (LANES)
    ) dut (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .beat         (beat),
        .load         (load),
        .lane_free    (lane_free),
        .covered      (covered),
        .covered_hit  (covered_hit),
        .close_valid  (close_valid),
        .close_parity (close_parity),
        .close_lane   (close_lane),
        .close_sum_i  (close_sum_i),
        .close_sum_q  (close_sum_q),
        .close_count  (close_count),
        .close_tile   (close_tile)
    );

    always #0.5 clk = ~clk;

    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Scene: frames, spot rows and windows
    // ------------------------------------------------------------------------

    typedef struct {
        int     frame;
        logic   parity;
        int     px;
        int     py;
        int     lane;
        int     pass_index;
        int     late;
        longint pass_cycle;
        longint sum_i;
        longint sum_q;
        int     count;
    } window_t;

    typedef struct {
        int   height;
        logic parity;
        int   first_row;
        int   last_row;
    } frame_t;

    typedef struct {
        int base;
        int first_window;
        int last_window;
    } spot_row_t;

    window_t   windows    [$];
    spot_row_t spot_rows  [$];
    frame_t    frames     [$];
    // Sized for any LANES, since an array of queues sized by an overridden
    // parameter lost entries in the simulator
    int        load_queue [64][$];
    int        open_queue [64][$];
    int        errors = 0;
    int        closes_checked = 0;
    int        beats_checked = 0;
    int        waited = 0;

    function automatic int pass_index_of(int px, int py, int height);
        int index;
        if (py + 3 >= height) begin
            return 320 * height - 1;
        end
        index = (py + 3) * 320 + (px + 3) / 2;
        if ((px + 3) / 2 > 319) begin
            index = (py + 4) * 320;
        end
        if (index > 320 * height - 1) begin
            index = 320 * height - 1;
        end
        return index;
    endfunction

    // One spot row: up to LANES entries in x order, lane k for the k-th
    function automatic void add_spot_row(int frame, logic parity, int height, int base, int entries, int first_x);
        int        xs [$];
        spot_row_t row;
        row.base         = base;
        row.first_window = windows.size();
        for (int e = 0; e < entries; e++) begin
            xs.push_back((e == 0 && first_x >= 0) ? first_x : $urandom_range(639));
        end
        xs.sort();
        for (int e = 0; e < entries; e++) begin
            window_t w;
            int      top;
            top          = (base + 3 > height - 3) ? height - 3 : base + 3;
            w.frame      = frame;
            w.parity     = parity;
            w.px         = xs[e];
            w.py         = (e == 0 && first_x >= 0) ? base : $urandom_range(top, base);
            w.lane       = e;
            w.pass_index = pass_index_of(w.px, w.py, height);
            w.late       = (w.pass_index != 320 * height - 1);
            w.pass_cycle = -1;
            w.sum_i      = 0;
            w.sum_q      = 0;
            w.count      = 0;
            windows.push_back(w);
            load_queue[e].push_back(windows.size() - 1);
        end
        row.last_window = windows.size() - 1;
        spot_rows.push_back(row);
    endfunction

    // Spot rows 11 to 16 rows apart. Every frame ends with a row at base
    // H - 3 or H - 6, some of whose windows close together with the last
    // beat, and the next frame opens lane 0 at (1, 0), right behind it.
    // Where that row is not full, the free lanes take windows of the next
    // frame during this one.
    function automatic void add_frame(int height, logic parity);
        frame_t f;
        int     frame;
        int     base;
        int     last_base;
        frame       = frames.size();
        f.height    = height;
        f.parity    = parity;
        f.first_row = spot_rows.size();
        last_base   = ($urandom_range(1) == 0) ? height - 3 : height - 6;
        add_spot_row(frame, parity, height, 0, $urandom_range(LANES, 1), 1);
        base = $urandom_range(16, 11);
        while (base + 11 <= last_base) begin
            int entries;
            entries = ($urandom_range(3) == 0) ? LANES : $urandom_range(LANES, 1);
            add_spot_row(frame, parity, height, base, entries, -1);
            base = base + $urandom_range(16, 11);
        end
        if (last_base == height - 3) begin
            add_spot_row(frame, parity, height, last_base, ($urandom_range(1) == 0) ? LANES : $urandom_range(LANES, 1), -1);
        end else begin
            // Its rightmost window ends in the last pixels of the frame
            add_spot_row(frame, parity, height, last_base, $urandom_range(LANES, 1), -1);
            windows[windows.size() - 1].px         = 636 + $urandom_range(3);
            windows[windows.size() - 1].py         = height - 4;
            windows[windows.size() - 1].pass_index = pass_index_of(windows[windows.size() - 1].px, height - 4, height);
            windows[windows.size() - 1].late       = (windows[windows.size() - 1].pass_index != 320 * height - 1);
        end
        f.last_row = spot_rows.size() - 1;
        frames.push_back(f);
    endfunction

    // ------------------------------------------------------------------------
    // Window loads, lowest free lane first, one per cycle
    // ------------------------------------------------------------------------

    // Windows of frames up to this one may be loaded
    int loaded_frame_limit = 0;

    initial begin
        forever begin
            @(negedge clk);
            load = '0;
            if (!rst) begin
                for (int k = 0; k < LANES; k++) begin
                    if (lane_free[k] && load_queue[k].size() != 0 && windows[load_queue[k][0]].frame <= loaded_frame_limit) begin
                        int id;
                        id          = load_queue[k].pop_front();
                        load.valid  = 1'b1;
                        load.parity = windows[id].parity;
                        load.lane   = 6'(k);
                        load.px     = 10'(windows[id].px);
                        load.py     = 9'(windows[id].py);
                        open_queue[k].push_back(id);
                        break;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pixel stream, with gaps
    // ------------------------------------------------------------------------

    typedef struct {
        pixel_beat_t beat;
        logic [1:0]  hit;
        longint      cycle;
    } covered_t;

    covered_t covered_queue [$];

    task automatic send_frame(int frame, int gap_percent, int stop_at);
        frame_t f;
        int     next_pass [$];
        int     passed;
        f      = frames[frame];
        passed = 0;
        for (int r = f.first_row; r <= f.last_row; r++) begin
            for (int id = spot_rows[r].first_window; id <= spot_rows[r].last_window; id++) begin
                next_pass.push_back(id);
            end
        end
        next_pass.sort(id) with (windows[id].pass_index);
        for (int index = 0; index < 320 * f.height; index++) begin
            int       y;
            int       x;
            logic     [1:0] hit;
            covered_t entry;
            if (index == stop_at) begin
                return;
            end
            while ($urandom_range(99) < gap_percent) begin
                beat.valid = 1'b0;
                @(negedge clk);
            end
            y = index / 320;
            x = 2 * (index % 320);
            beat.valid  = 1'b1;
            beat.parity = f.parity;
            beat.first  = (index == 0);
            beat.last   = (index == 320 * f.height - 1);
            beat.y      = 9'(y);
            beat.x      = 10'(x);
            beat.i0     = 13'($urandom_range(8190) - 4095);
            beat.q0     = 13'($urandom_range(8190) - 4095);
            beat.i1     = 13'($urandom_range(8190) - 4095);
            beat.q1     = 13'($urandom_range(8190) - 4095);
            if ($urandom_range(9) == 0) begin
                beat.i0 = 13'(4095);
                beat.q1 = 13'(-4095);
            end
            beat.amp0   = 13'($urandom);
            beat.amp1   = 13'($urandom);

            // Expected sums and coverage
            hit = 2'b00;
            for (int r = f.first_row; r <= f.last_row; r++) begin
                if (spot_rows[r].base <= y + 3 && spot_rows[r].base + 6 >= y) begin
                    for (int id = spot_rows[r].first_window; id <= spot_rows[r].last_window; id++) begin
                        for (int p = 0; p < 2; p++) begin
                            if (x + p >= windows[id].px - 3 && x + p <= windows[id].px + 3 && y >= windows[id].py - 3 && y <= windows[id].py + 3) begin
                                windows[id].sum_i += (p == 0) ? longint'(signed'(beat.i0)) : longint'(signed'(beat.i1));
                                windows[id].sum_q += (p == 0) ? longint'(signed'(beat.q0)) : longint'(signed'(beat.q1));
                                windows[id].count++;
                                hit[p] = 1'b1;
                            end
                        end
                    end
                end
            end
            while (passed < next_pass.size() && windows[next_pass[passed]].pass_index == index) begin
                windows[next_pass[passed]].pass_cycle = cycle;
                passed++;
            end
            // The covered beat carries no first flag and no amplitudes
            entry.beat       = beat;
            entry.beat.first = 1'b0;
            entry.beat.amp0  = '0;
            entry.beat.amp1  = '0;
            entry.hit        = hit;
            entry.cycle      = cycle + COVERED_LATENCY;
            covered_queue.push_back(entry);
            @(negedge clk);
        end
        beat.valid = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Every window waits from the cycle in which it could leave at the
    // earliest, and in each cycle the lowest waiting lane leaves.
    function automatic int lowest_waiting();
        int lowest;
        lowest = -1;
        for (int k = LANES - 1; k >= 0; k--) begin
            if (open_queue[k].size() != 0 && windows[open_queue[k][0]].pass_cycle >= 0
                && windows[open_queue[k][0]].pass_cycle + CLOSE_LATENCY + windows[open_queue[k][0]].late <= cycle) begin
                lowest = k;
            end
        end
        return lowest;
    endfunction

    always @(posedge clk) begin
        if (!rst) begin
            int      lane;
            int      want;
            window_t w;
            want = lowest_waiting();
            lane = close_valid ? int'(close_lane) : -1;
            if (lane != want) begin
                errors++;
                if (errors <= 20) begin
                    $display("error: cycle %0d: close of lane %0d, expected lane %0d", cycle, lane, want);
                end
            end
            if (close_valid && lane < LANES && open_queue[lane].size() != 0) begin
                w = windows[open_queue[lane].pop_front()];
                if (close_parity != w.parity || longint'(signed'(close_sum_i)) != w.sum_i || longint'(signed'(close_sum_q)) != w.sum_q
                    || int'(close_count) != w.count || int'(close_tile) != (w.py / 40) * 16 + w.px / 40) begin
                    errors++;
                    if (errors <= 20) begin
                        $display("error: lane %0d window (%0d, %0d) frame %0d: sums %0d %0d count %0d tile %0d parity %b, expected %0d %0d %0d %0d",
                                 lane, w.px, w.py, w.frame, signed'(close_sum_i), signed'(close_sum_q), close_count, close_tile, close_parity,
                                 w.sum_i, w.sum_q, w.count, (w.py / 40) * 16 + w.px / 40);
                    end
                end
                if (cycle > w.pass_cycle + CLOSE_LATENCY + w.late) begin
                    waited++;
                end
                closes_checked++;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst && covered.valid) begin
            covered_t want;
            if (covered_queue.size() == 0) begin
                errors++;
                $display("error: covered beat without a beat at cycle %0d", cycle);
            end else begin
                want = covered_queue.pop_front();
                if (covered != want.beat || covered_hit != want.hit || cycle != want.cycle) begin
                    errors++;
                    if (errors <= 20) begin
                        $display("error: covered beat (%0d, %0d) hit %b at cycle %0d, expected (%0d, %0d) hit %b at %0d",
                                 covered.x, covered.y, covered_hit, cycle, want.beat.x, want.beat.y, want.hit, want.cycle);
                    end
                end
            end
            beats_checked++;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic drain();
        repeat (CLOSE_LATENCY + LANES + 8) @(negedge clk);
    endtask

    task automatic expect_all_closed(int last_frame);
        for (int k = 0; k < LANES; k++) begin
            if (open_queue[k].size() != 0 && windows[open_queue[k][0]].frame <= last_frame) begin
                errors++;
                $display("error: lane %0d window of frame %0d never closed", k, windows[open_queue[k][0]].frame);
            end
        end
        if (covered_queue.size() != 0) begin
            errors++;
            $display("error: %0d beats never came out as covered", covered_queue.size());
        end
    endtask

    task automatic core_reset();
        rst  = 1'b1;
        beat = '0;
        repeat (3) @(negedge clk);
        for (int k = 0; k < LANES; k++) begin
            load_queue[k].delete();
            open_queue[k].delete();
        end
        covered_queue.delete();
        rst = 1'b0;
    endtask

    initial begin
        // Four back-to-back frames of several heights, a reset in the middle
        // of the fifth, then two more from parity 0 with gaps
        add_frame(96, 1'b0);
        add_frame(40, 1'b1);
        add_frame(128, 1'b0);
        add_frame(480, 1'b1);
        add_frame(64, 1'b0);
        add_frame(48, 1'b0);
        add_frame(44, 1'b1);
        // The first windows are loaded before the first beat
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (2 * LANES + 8) @(negedge clk);
        for (int f = 0; f < 4; f++) begin
            loaded_frame_limit = f + 1;
            send_frame(f, (f == 1) ? 30 : 0, -1);
        end
        drain();
        expect_all_closed(3);

        loaded_frame_limit = 4;
        send_frame(4, 10, 320 * 20 + 17);
        core_reset();

        // Frames 5 and 6 start again from parity 0, as after a core reset
        loaded_frame_limit = 6;
        for (int k = 0; k < LANES; k++) begin
            foreach (windows[id]) begin
                if (windows[id].frame >= 5 && windows[id].lane == k) begin
                    load_queue[k].push_back(id);
                end
            end
        end
        repeat (2 * LANES + 8) @(negedge clk);
        send_frame(5, 20, -1);
        send_frame(6, 0, -1);
        drain();
        expect_all_closed(6);

        if (errors != 0 || waited == 0) begin
            $display("FAIL: %0d errors, %0d closes, %0d beats, %0d closes behind a lower lane", errors, closes_checked, beats_checked, waited);
            $fatal(1);
        end
        $display("PASS: LANES %0d, %0d closes in order and %0d covered beats exact, %0d closes behind a lower lane",
                 LANES, closes_checked, beats_checked, waited);
        $finish;
    end

    // Watchdog
    initial begin
        #10ms;
        $display("FAIL: watchdog");
        $fatal(1);
    end

endmodule
