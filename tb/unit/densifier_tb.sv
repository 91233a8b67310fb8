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
    localparam int LIST_WORDS = 512;

    localparam int FRAME_START = 1;
    localparam int GUIDE_WORD  = 2;
    localparam int SPOT        = 3;
    localparam int ROW_END     = 4;
    localparam int ROWS_DONE   = 5;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic          clk = 1'b0;
    logic          rst;
    frame_cfg_t    cfg [2];
    logic          frame_start;
    logic          frame_parity;
    guide_word_t   guide;
    row_entry_t    row_entry;
    logic          queue_ready;
    guide_lookup_t lookup;
    logic          lookup_done;
    logic [3:0]    lookup_value;
    logic          row_read_start;
    logic [8:0]    row_read_first;
    logic [5:0]    row_read_count;
    list_load_t    row_read;
    logic          list_store;
    logic [8:0]    list_store_address;
    logic          beat_valid;
    logic [63:0]   beat_data;
    logic          beat_last;
    logic          beat_first;
    logic          beat_ready;
    logic          hold_input;
    logic [1:0]    busy;
    logic [63:0]   m_dense_tdata;
    logic          m_dense_tvalid;
    logic          m_dense_tready;
    logic          m_dense_tlast;
    logic          m_dense_tuser;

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
        .row_entry              (row_entry),
        .queue_ready            (queue_ready),
        .lookup                 (lookup),
        .lookup_done            (lookup_done),
        .lookup_value           (lookup_value),
        .row_read_start         (row_read_start),
        .row_read_first         (row_read_first),
        .row_read_count         (row_read_count),
        .row_read               (row_read),
        .list_store             (list_store),
        .list_store_address     (list_store_address),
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
    string        bad;
    int           sink_mode;
    int           gaps;
    int           no_hold;
    int           reset_at;
    int           read_stall;
    int           errors;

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
    int queue_wait_cycles;
    int frames;
    int frames_ended;
    int frame_rows  [FRAMES_MAX];
    int frame_end   [FRAMES_MAX];
    int frame_ended [FRAMES_MAX];
    int cycle;

    // Tracker side: the writer's rows, the list memory and its read port
    logic [199:0] row_events [64];
    int           row_length;
    int           row_position;
    int           row_asked;
    bit           row_active;
    bit           row_measured;
    logic [8:0]   row_first;
    logic [8:0]   row_base;
    logic         row_parity;
    int           asked;
    int           answered;
    int           credits;
    int           asking [64];
    logic [3:0]   values [64];
    int           write_pointer;
    logic [39:0]  list_memory [LIST_WORDS];
    int           lookups;
    int           rows_queued;
    int           read_left;
    int           read_address;
    list_load_t   read_pipe [2];

    // Bad inputs: a push into a full queue, or a store into a queued row
    bit           flooding;
    bit           flooded;
    row_entry_t   flood_entry;
    int           stray_at;
    logic [8:0]   stray_address;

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
        if (!$value$plusargs("read_stall=%d", read_stall)) begin
            read_stall = 25;
        end
        if (!$value$plusargs("bad=%s", bad)) begin
            bad = "";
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
        row_entry        = '0;
        lookup           = '0;
        row_read         = '0;
        list_store       = 1'b0;
        list_store_address = '0;
        m_dense_tready   = 1'b0;
        input_time       = 0;
        input_next       = 0;
        tracker_next     = 0;
        hold_cycles      = 0;
        frame_wait_cycles = 0;
        queue_wait_cycles = 0;
        frames           = 0;
        frames_ended     = 0;
        cycle            = 0;
        row_active       = 1'b0;
        asked            = 0;
        answered         = 0;
        credits          = GUIDE_LOOKUPS;
        write_pointer    = 0;
        lookups          = 0;
        rows_queued      = 0;
        read_left        = 0;
        read_pipe        = '{'0, '0};
        flooding         = 1'b0;
        flooded          = 1'b0;
        stray_at         = -1;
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
            input_time    = 0;
            input_next    = 0;
            tracker_next  = 0;
            frames        = 0;
            frames_ended  = 0;
            row_active    = 1'b0;
            asked         = 0;
            answered      = 0;
            credits       = GUIDE_LOOKUPS;
            write_pointer = 0;
            lookups       = 0;
            rows_queued   = 0;
            read_left     = 0;
            read_pipe     = '{'0, '0};
        end else if (reset_left != 0) begin
            reset_left = reset_left - 1;
            rst        = reset_left != 0;
        end
    end

    always @(negedge clk) begin
        cycle <= cycle + 1;
        frame_start     = 1'b0;
        guide.valid     = 1'b0;
        row_entry       = '0;
        lookup          = '0;
        list_store      = 1'b0;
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

            // Tracker side: a row starts once the queue has room, as the
            // writer checks before it emits. The guide lookups of its
            // measured entries are asked one a cycle while credits last, and
            // a credit returns with each answer. The entries are then stored
            // one a cycle, each measured one once its value has returned,
            // and the row is queued behind its last entry if it holds a
            // measured one.
            if (lookup_done) begin
                entry = row_events[asking[answered]];
                if (lookup_value !== entry[3:0]) begin
                    $error("lookup of bin (%0d, %0d) parity %0d: got %0d, expected %0d",
                           entry[105:98], entry[88:82], entry[152], lookup_value, entry[3:0]);
                    errors = errors + 1;
                end
                values[asking[answered]] = lookup_value;
                answered = answered + 1;
                credits  = credits + 1;
                lookups  = lookups + 1;
            end
            if (flooding) begin
                row_entry = flood_entry;
                if (!queue_ready) begin
                    flooding = 1'b0;
                end
            end else if (!row_active) begin
                if (tracker_next < int'(counts[1]) && event_time(tracker[tracker_next]) <= input_time) begin
                    entry = tracker[tracker_next];
                    if (!queue_ready) begin
                        queue_wait_cycles = queue_wait_cycles + 1;
                    end else if (event_kind(entry) == ROWS_DONE) begin
                        row_entry.valid  = 1'b1;
                        row_entry.marker = 1'b1;
                        row_entry.parity = entry[152];
                        tracker_next     = tracker_next + 1;
                    end else begin
                        row_length   = 0;
                        row_measured = 1'b0;
                        asked        = 0;
                        answered     = 0;
                        while (event_kind(tracker[tracker_next]) != ROW_END) begin
                            row_events[row_length] = tracker[tracker_next];
                            if (event_kind(tracker[tracker_next]) == SPOT) begin
                                row_measured   = 1'b1;
                                asking[asked]  = row_length;
                                asked          = asked + 1;
                            end
                            row_length   = row_length + 1;
                            tracker_next = tracker_next + 1;
                        end
                        row_base     = tracker[tracker_next][136:128];
                        row_parity   = tracker[tracker_next][152];
                        tracker_next = tracker_next + 1;
                        row_first    = 9'(write_pointer);
                        row_position = 0;
                        row_asked    = 0;
                        row_active   = 1'b1;
                    end
                end
            end else begin
                if (row_asked < asked && credits > 0 && (gaps == 0 || ($urandom % 3) != 0)) begin
                    entry = row_events[asking[row_asked]];
                    lookup.valid  = 1'b1;
                    lookup.parity = entry[152];
                    lookup.row    = entry[88:82];
                    lookup.column = entry[105:98];
                    row_asked     = row_asked + 1;
                    credits       = credits - 1;
                end
                if (row_position < row_length) begin
                    entry = row_events[row_position];
                    if ((event_kind(entry) != SPOT || (answered > 0 && asking[answered - 1] >= row_position))
                        && cycle != stray_at && (gaps == 0 || ($urandom % 3) != 0)) begin
                        list_store         = 1'b1;
                        list_store_address = 9'(write_pointer);
                        list_memory[write_pointer] = {event_kind(entry) == SPOT,
                                                      (event_kind(entry) == SPOT) ? values[row_position] : 4'd0,
                                                      entry[105:96], entry[88:80], entry[79:64]};
                        write_pointer = (write_pointer + 1) % LIST_WORDS;
                        row_position  = row_position + 1;
                    end
                end else begin
                    if (row_measured) begin
                        row_entry.valid  = 1'b1;
                        row_entry.parity = row_parity;
                        row_entry.base   = row_base;
                        row_entry.first  = row_first;
                        row_entry.count  = 6'(row_length);
                        rows_queued      = rows_queued + 1;
                        if (bad == "overflow" && !flooded) begin
                            flooding    = 1'b1;
                            flooded     = 1'b1;
                            flood_entry = row_entry;
                        end
                        // The row waits in the queue while both buffers are held,
                        // and the first row is loaded at once
                        if (stray_at < 0 && ((bad == "retention" && dut.held == 2'b11) || bad == "loading")) begin
                            stray_at      = cycle + 3;
                            stray_address = row_first + 9'(row_length - 1);
                        end
                    end
                    row_active = 1'b0;
                end
            end
            if (cycle == stray_at) begin
                list_store         = 1'b1;
                list_store_address = stray_address;
            end

            // List port: reads at the lowest priority, so a store takes the
            // cycle. Data leaves two cycles after its read, and the fields of
            // an empty cycle hold noise.
            row_read     = read_pipe[1];
            read_pipe[1] = read_pipe[0];
            read_pipe[0] = $bits(list_load_t)'({$urandom, $urandom});
            read_pipe[0].valid = 1'b0;
            if (read_left != 0 && !list_store && ($urandom % 100) >= read_stall) begin
                logic [39:0] word;
                word = list_memory[read_address];
                read_pipe[0] = '{valid: 1'b1, last: read_left == 1, measured: word[39], guide: word[38:35],
                                 x: word[34:25], y_low: word[17:16], depth: word[15:0]};
                read_address = (read_address + 1) % LIST_WORDS;
                read_left    = read_left - 1;
            end
            if (row_read_start) begin
                if (read_left != 0) begin
                    $error("row read started with %0d entries of the last one unread", read_left);
                    errors = errors + 1;
                end
                read_left     = int'(row_read_count);
                read_address  = int'(row_read_first);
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
                && tracker_next >= int'(counts[1]) && !row_active && cycle - last_progress > 2000) begin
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
        if ((bad == "overflow" && !flooded) || ((bad == "retention" || bad == "loading") && stray_at < 0)
            || (bad != "" && bad != "overflow" && bad != "retention" && bad != "loading")) begin
            $error("bad input %s never applied", bad);
            errors = errors + 1;
        end
        $display("cycles %0d, beats %0d of %0d, hold %0d, frame wait %0d, queue wait %0d, rows %0d, lookups %0d, worst last-beat latency %0d, ring rows held for a known band at most %0d",
                 cycle, received, counts[2], hold_cycles, frame_wait_cycles, queue_wait_cycles, rows_queued, lookups,
                 latency_worst, ring_most);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
