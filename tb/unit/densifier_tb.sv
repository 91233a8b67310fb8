// ============================================================================
// densifier_tb.sv
// Unit bench of the densifier and the dense output port
// ============================================================================

`timescale 1ns / 1ps

module densifier_tb;
    import tof_pkg::*;

    localparam int EVENTS_MAX = 65536;
    localparam int FRAMES_MAX = 64;
    localparam int ROW_BEATS  = 320;
    localparam int QUIET      = 400000;

    localparam int FRAME_START = 1;
    localparam int GUIDE_WORD  = 2;
    localparam int SPOT        = 3;
    localparam int ROW_END     = 4;
    localparam int ROWS_DONE   = 5;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst;
    frame_cfg_t  cfg [2];
    logic        frame_start;
    logic        frame_parity;
    guide_word_t guide;
    dense_spot_t dense_spot;
    logic        dense_spot_ready;
    logic        rows_done_valid;
    logic        rows_done_parity;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_last;
    logic        beat_first;
    logic        beat_ready;
    logic        hold_input;
    logic [1:0]  busy;
    logic [63:0] m_dense_tdata;
    logic        m_dense_tvalid;
    logic        m_dense_tready;
    logic        m_dense_tlast;
    logic        m_dense_tuser;

    always #0.5 clk = ~clk;

    densifier #(
        .LANES (32)
    ) dut (
        .clk                    (clk),
        .rst                    (rst),
        .scan_en                (1'b0),
        .cfg_even               (cfg[0]),
        .cfg_odd                (cfg[1]),
        .frame_start            (frame_start),
        .frame_parity           (frame_parity),
        .guide                  (guide),
        .dense_spot             (dense_spot),
        .dense_spot_ready       (dense_spot_ready),
        .frame_rows_done_valid  (rows_done_valid),
        .frame_rows_done_parity (rows_done_parity),
        .beat_valid             (beat_valid),
        .beat_data              (beat_data),
        .beat_last              (beat_last),
        .beat_first             (beat_first),
        .beat_ready             (beat_ready),
        .hold_input             (hold_input),
        .busy                   (busy)
    );

    dense_output port (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_last      (beat_last),
        .beat_first     (beat_first),
        .beat_ready     (beat_ready),
        .m_dense_tdata  (m_dense_tdata),
        .m_dense_tvalid (m_dense_tvalid),
        .m_dense_tready (m_dense_tready),
        .m_dense_tlast  (m_dense_tlast),
        .m_dense_tuser  (m_dense_tuser)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    // time, kind, parity, start, row or base, index, x, y, depth, bins
    logic [199:0] inputs  [EVENTS_MAX];
    logic [199:0] tracker [EVENTS_MAX];
    logic [71:0]  dense   [EVENTS_MAX];
    logic [31:0]  counts  [3];
    string        folder;
    int           sink_mode;
    int           gaps;
    int           no_hold;
    int           reset_at;

    function automatic int event_time(input logic [199:0] entry);
        return int'(entry[199:168]);
    endfunction

    function automatic int event_kind(input logic [199:0] entry);
        return int'(entry[167:160]);
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // The input count stands for accepted pixel beats: it stops while the
    // densifier holds the input, and before a frame whose parity is busy.
    int input_time;
    int input_next;
    int tracker_next;
    int hold_cycles;
    int frame_wait_cycles;
    int ready_wait_cycles;
    int frames;
    int frames_ended;
    int frame_rows  [FRAMES_MAX];
    int frame_end   [FRAMES_MAX];
    int frame_ended [FRAMES_MAX];
    int cycle;
    int in_row;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/rtl-dense/vectors/basic";
        end
        if (!$value$plusargs("sink=%d", sink_mode)) begin
            sink_mode = 0;
        end
        if (!$value$plusargs("gaps=%d", gaps)) begin
            gaps = 0;
        end
        if (!$value$plusargs("nohold=%d", no_hold)) begin
            no_hold = 0;
        end
        if (!$value$plusargs("reset_at=%d", reset_at)) begin
            reset_at = 0;
        end
        $readmemh({folder, "/counts.hex"}, counts);
        $readmemh({folder, "/inputs.hex"}, inputs, 0, int'(counts[0]) - 1);
        $readmemh({folder, "/tracker.hex"}, tracker, 0, int'(counts[1]) - 1);
        $readmemh({folder, "/dense.hex"}, dense, 0, int'(counts[2]) - 1);
    end

    initial begin
        rst              = 1'b1;
        cfg[0]           = '0;
        cfg[1]           = '0;
        frame_start      = 1'b0;
        frame_parity     = 1'b0;
        guide            = '0;
        dense_spot       = '0;
        rows_done_valid  = 1'b0;
        rows_done_parity = 1'b0;
        m_dense_tready   = 1'b0;
        input_time       = 0;
        input_next       = 0;
        tracker_next     = 0;
        hold_cycles      = 0;
        frame_wait_cycles = 0;
        ready_wait_cycles = 0;
        frames           = 0;
        frames_ended     = 0;
        cycle            = 0;
        in_row           = 0;
        repeat (5) @(negedge clk);
        rst = 1'b0;
    end

    // A second reset in mid-traffic restarts the vectors from the beginning
    int reset_left;

    initial begin
        reset_left = 0;
    end

    always @(negedge clk) begin
        if (reset_at != 0 && cycle == reset_at) begin
            rst          = 1'b1;
            reset_left   = 3;
            input_time   = 0;
            input_next   = 0;
            tracker_next = 0;
            in_row       = 0;
            frames       = 0;
            frames_ended = 0;
        end else if (reset_left != 0) begin
            reset_left = reset_left - 1;
            rst        = reset_left != 0;
        end
    end

    always @(negedge clk) begin
        cycle <= cycle + 1;
        frame_start     = 1'b0;
        guide.valid     = 1'b0;
        dense_spot      = '0;
        rows_done_valid = 1'b0;
        case (sink_mode)
            0:       m_dense_tready = 1'b1;
            1:       m_dense_tready = ($urandom % 4) != 0;
            default: m_dense_tready = (cycle % 100000) < 40000;
        endcase

        if (!rst) begin
            logic [199:0] entry;
            logic         frame_blocked;

            // Input side: frame starts and guide words
            frame_blocked = 1'b0;
            if (input_next < int'(counts[0])) begin
                entry = inputs[input_next];
                if (event_kind(entry) == FRAME_START && busy[entry[152]]) begin
                    frame_blocked = 1'b1;
                end
                if (event_time(entry) <= input_time && !frame_blocked) begin
                    if (event_kind(entry) == FRAME_START) begin
                        frame_start  = 1'b1;
                        frame_parity = entry[152];
                        cfg[entry[152]].height     = entry[136:128];
                        cfg[entry[152]].fill_depth = entry[79:64];
                        frame_rows[frames]  = int'(entry[136:128]);
                        frame_end[frames]   = input_time + ROW_BEATS * int'(entry[136:128]);
                        frame_ended[frames] = -1;
                        frames = frames + 1;
                    end else begin
                        guide.valid  = 1'b1;
                        guide.parity = entry[152];
                        guide.row    = entry[134:128];
                        guide.index  = entry[115:112];
                        guide[63:0]  = entry[63:0];
                    end
                    input_next = input_next + 1;
                end
            end

            // Tracker side: spot rows in order, each started only when ready
            if (tracker_next < int'(counts[1])) begin
                entry = tracker[tracker_next];
                if (event_time(entry) <= input_time) begin
                    if (event_kind(entry) == ROWS_DONE) begin
                        rows_done_valid  = 1'b1;
                        rows_done_parity = entry[152];
                        tracker_next     = tracker_next + 1;
                    end else if (in_row == 0 && event_kind(entry) == SPOT && entry[144] && !dense_spot_ready) begin
                        ready_wait_cycles = ready_wait_cycles + 1;
                    end else if (in_row == 0 || gaps == 0 || ($urandom % 3) != 0) begin
                        dense_spot.valid   = 1'b1;
                        dense_spot.parity  = entry[152];
                        dense_spot.row_end = event_kind(entry) == ROW_END;
                        dense_spot.spot    = event_kind(entry) == SPOT;
                        dense_spot.base    = entry[136:128];
                        dense_spot.x       = entry[105:96];
                        dense_spot.y       = entry[88:80];
                        dense_spot.depth   = entry[79:64];
                        in_row             = (event_kind(entry) == SPOT) ? 1 : 0;
                        tracker_next       = tracker_next + 1;
                    end
                end
            end

            if (hold_input) begin
                hold_cycles = hold_cycles + 1;
            end else if (frame_blocked && event_time(inputs[input_next]) <= input_time) begin
                frame_wait_cycles = frame_wait_cycles + 1;
            end else begin
                input_time = input_time + 1;
            end
            if (frames_ended < frames && input_time >= frame_end[frames_ended]) begin
                frame_ended[frames_ended] = cycle;
                frames_ended = frames_ended + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int received;
    int last_progress;
    int frame_done;
    int frame_beats_left;
    int latency_worst;
    int ring_most;
    int errors;

    initial begin
        received         = 0;
        last_progress    = 0;
        frame_done       = 0;
        frame_beats_left = -1;
        latency_worst    = 0;
        ring_most        = 0;
        errors           = 0;
    end

    always @(posedge clk) begin
        if (dut.lower_known && !dut.tail_free && int'(dut.ring_count) > ring_most) begin
            ring_most = int'(dut.ring_count);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            received         = 0;
            frame_done       = 0;
            frame_beats_left = -1;
            last_progress    = cycle;
        end
        if (!rst && m_dense_tvalid && m_dense_tready) begin
            logic [71:0] expected;

            if (received >= int'(counts[2])) begin
                $error("extra dense beat %0d", received);
                errors = errors + 1;
            end else begin
                expected = dense[received];
                if (m_dense_tdata !== expected[63:0] || m_dense_tlast !== expected[64]
                    || m_dense_tuser !== expected[68]) begin
                    if (errors < 10) begin
                        $error("beat %0d: got %h last %b first %b, expected %h last %b first %b",
                               received, m_dense_tdata, m_dense_tlast, m_dense_tuser,
                               expected[63:0], expected[64], expected[68]);
                    end
                    errors = errors + 1;
                end
            end

            // A frame's last beat, against the end of its input
            if (frame_beats_left < 0) begin
                frame_beats_left = 40 * (frame_rows[frame_done] / 4);
            end
            frame_beats_left = frame_beats_left - 1;
            if (frame_beats_left == 0) begin
                if (frame_ended[frame_done] >= 0 && cycle - frame_ended[frame_done] > latency_worst) begin
                    latency_worst = cycle - frame_ended[frame_done];
                end
                frame_done       = frame_done + 1;
                frame_beats_left = -1;
            end

            received      = received + 1;
            last_progress = cycle;
        end
    end

    initial begin
        wait (!rst);
        forever begin
            @(posedge clk);
            if (received >= int'(counts[2]) && input_next >= int'(counts[0])
                && tracker_next >= int'(counts[1]) && cycle - last_progress > 2000) begin
                break;
            end
            if (cycle - last_progress > QUIET) begin
                $error("no dense beat for %0d cycles, %0d of %0d received", QUIET, received, counts[2]);
                errors = errors + 1;
                break;
            end
        end
        if (dut.ring_count > 51) begin
            $error("ring count %0d", dut.ring_count);
            errors = errors + 1;
        end
        if (no_hold != 0 && hold_cycles != 0) begin
            $error("input held for %0d cycles with the sink ready", hold_cycles);
            errors = errors + 1;
        end
        $display("cycles %0d, beats %0d of %0d, hold %0d, frame wait %0d, row wait %0d, worst last-beat latency %0d, ring rows held for a known band at most %0d",
                 cycle, received, counts[2], hold_cycles, frame_wait_cycles, ready_wait_cycles, latency_worst, ring_most);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
