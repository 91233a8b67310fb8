// ============================================================================
// spot_tracker_tb.sv
// Unit bench of the spot tracker and spot output
// ============================================================================

`timescale 1ns / 1ps

module spot_tracker_tb #(
    parameter int LANES = 32
);
    import tof_pkg::*;

    localparam int PEAK_DELAY   = 6;
    localparam int LANE_DELAY   = 3;
    localparam int RESULT_DELAY = 40;
    localparam int WORDS        = 16384;

    // ------------------------------------------------------------------------
    // Clock, reset and run options
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.46875 clk = ~clk;

    string vectors;
    string bad;
    int    input_gaps;
    int    sink_stalls;
    int    dense_hold;
    int    queue_hold;
    int    lookup_delay;
    int    seed;
    bit    handover;
    int    handovers;
    bit    expect_wait;
    longint wait_cycles;
    int    errors;
    longint cycle;

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    frame_cfg_t       cfg_even;
    frame_cfg_t       cfg_odd;
    logic             frame_start;
    logic             frame_parity;
    logic             frame_end;
    logic [1:0]       frame_errors;
    logic [15:0]      frame_number;
    peak_t            peak0;
    peak_t            peak1;
    logic             row_done_valid;
    logic             row_done_parity;
    logic [8:0]       row_done_y;
    lane_load_t       load;
    logic [LANES-1:0] lane_free;
    lane_result_t     result;
    logic             record_valid;
    logic [63:0]      record_data;
    logic             record_last;
    logic             record_ready;
    row_entry_t       row_entry;
    logic             queue_ready;
    guide_lookup_t    lookup;
    logic             lookup_done;
    logic [3:0]       lookup_value;
    logic             row_read_start;
    logic [8:0]       row_read_first;
    logic [5:0]       row_read_count;
    list_load_t       row_read;
    logic             list_store;
    logic [8:0]       list_store_address;
    logic             status_valid;
    logic [15:0]      status_frame;
    logic [10:0]      status_records;
    logic [9:0]       status_untracked;
    logic [9:0]       status_list_count;
    logic [3:0]       status_errors;
    logic             hold_input;
    logic [1:0]       busy;
    logic [63:0]      m_spot_tdata;
    logic             m_spot_tvalid;
    logic             m_spot_tready;
    logic             m_spot_tlast;

    spot_tracker #(
        .LANES (LANES)
    ) dut (
        .clk                    (clk),
        .rst                    (rst),
        .scan_en                (1'b0),
        .cfg_even               (cfg_even),
        .cfg_odd                (cfg_odd),
        .frame_start            (frame_start),
        .frame_parity           (frame_parity),
        .frame_end              (frame_end),
        .frame_errors           (frame_errors),
        .frame_number           (frame_number),
        .peak0                  (peak0),
        .peak1                  (peak1),
        .row_done_valid         (row_done_valid),
        .row_done_parity        (row_done_parity),
        .row_done_y             (row_done_y),
        .load                   (load),
        .lane_free              (lane_free),
        .result                 (result),
        .record_valid           (record_valid),
        .record_data            (record_data),
        .record_last            (record_last),
        .record_ready           (record_ready),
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
        .status_valid           (status_valid),
        .status_frame           (status_frame),
        .status_records         (status_records),
        .status_untracked       (status_untracked),
        .status_list_count      (status_list_count),
        .status_errors          (status_errors),
        .hold_input             (hold_input),
        .busy                   (busy)
    );

    spot_output output_fifo (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .record_valid  (record_valid),
        .record_data   (record_data),
        .record_last   (record_last),
        .record_ready  (record_ready),
        .m_spot_tdata  (m_spot_tdata),
        .m_spot_tvalid (m_spot_tvalid),
        .m_spot_tready (m_spot_tready),
        .m_spot_tlast  (m_spot_tlast)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [47:0] script_words [WORDS];
    logic [63:0] spot_words   [WORDS];
    logic [25:0] row_words    [WORDS];
    logic [39:0] entry_words  [WORDS];
    logic [27:0] load_words   [WORDS];
    logic [51:0] status_words [64];
    logic [31:0] lengths      [6];
    int frame_count;
    int spot_count;
    int row_count;
    int load_count;
    int entry_count;
    int measured_count;

    // ------------------------------------------------------------------------
    // Input stream, peak detector and lane models
    // ------------------------------------------------------------------------

    typedef struct {
        longint due;
        bit     done;
        bit     parity;
        int     x;
        int     y;
    } detector_event_t;

    typedef struct {
        longint due;
        bit     parity;
        bit     last;
        int     y;
        int     beat;
    } lane_beat_t;

    typedef struct {
        bit valid;
        bit parity;
        int px;
        int py;
    } window_t;

    typedef struct {
        longint due;
        int     lane;
        bit     parity;
        int     px;
        int     py;
    } closed_t;

    detector_event_t detector_queue [$];
    lane_beat_t      beat_queue [$];
    closed_t         closed_queue [$];
    window_t         current [LANES];
    window_t         pending [LANES];
    lane_load_t      load_stage;

    int  frame_index;
    int  script_index;
    int  peak_index;
    int  peaks_left;
    int  height;
    int  window_size;
    int  row;
    int  beat;
    bit  streaming;
    bit  stream_parity;
    bit  ready;
    int  spot_index;
    int  load_index;
    int  status_index;
    int  start_waits;
    int  frame_height [2];
    int  bins_complete [2];

    // Densifier queue and row buffers. A queued row is loaded into a free
    // buffer, which stays held for a while after its last entry arrives.
    typedef struct {
        row_entry_t entry;
        int         entries;
    } queued_t;

    queued_t     queue [$];
    queued_t     entry_stage;
    queued_t     loading;
    int          row_index;
    int          entry_next;
    int          marker_count;
    bit          load_active;
    int          load_received;
    bit          buffer_held [2];
    longint      buffer_release [2];
    bit          load_buffer;
    longint      first_push;
    longint      queue_full_cycles;
    longint      held_full_cycles;
    int          rows_loaded;

    // Guide lookups, answered in order once their bin row is complete
    typedef struct {
        longint due;
        bit     parity;
        int     row;
        int     column;
    } lookup_t;

    lookup_t     lookups [$];
    longint      lookup_last_due;
    int          lookup_count;
    int          lookup_most;

    // List stores in ring order
    int          store_pointer;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    function automatic logic [3:0] guide_bin(input int bin_row, input int column, input bit parity);
        return 4'((bin_row * 7 + column * 3 + int'(parity) * 11 + (column >> 4)) & 15);
    endfunction

    function automatic void measure(input int px, input int py, input bit parity,
                                    output logic [15:0] depth, output logic [15:0] magnitude);
        depth     = 16'((px * 37 + py * 101 + int'(parity) * 7919 + 12345) & 16'hffff);
        magnitude = 16'((px * 13 + py * 7 + int'(parity) * 501 + 999) & 16'hffff);
    endfunction

    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            lane_free[k] = ~pending[k].valid & ~(load_stage.valid & (load_stage.lane == 6'(k)));
        end
    end

    always @(posedge clk) begin
        logic        accept;
        logic        peak0_set;
        logic        peak1_set;
        logic        done_set;
        logic [15:0] depth;
        logic [15:0] magnitude;
        int          queue_taken;

        cycle++;
        frame_start    <= 1'b0;
        frame_end      <= 1'b0;
        peak0.valid    <= 1'b0;
        peak1.valid    <= 1'b0;
        row_done_valid <= 1'b0;
        result.valid   <= 1'b0;

        if (!rst) begin

            // No control output is unknown once reset has acted
            if ($isunknown({load.valid, record_valid, record_ready, row_entry.valid, lookup.valid, row_read.valid,
                            list_store, status_valid, hold_input, busy, m_spot_tvalid})) begin
                fail("unknown control output");
            end

            // Input beat: the port is ready one cycle after the hold falls,
            // and a frame waits for the frame two before it
            accept = 1'b0;
            if ((frame_index < frame_count) && ready && (($urandom % 100) >= input_gaps)) begin
                accept = streaming | ~busy[frame_index % 2];
            end
            ready = ~hold_input;
            if (hold_input && (sink_stalls == 0) && (dense_hold == 0) && (queue_hold == 0)) begin
                fail("input held with the sinks always ready");
            end
            if (!streaming && ready && (frame_index < frame_count) && busy[frame_index % 2]) begin
                start_waits++;
            end

            if (accept) begin
                if (!streaming) begin
                    logic [47:0] header;
                    header        = script_words[script_index];
                    script_index++;
                    peaks_left    = int'(header[47:32]);
                    height        = int'(header[28:20]);
                    window_size   = int'(header[19:18]);
                    peak_index    = script_index;
                    script_index += peaks_left;
                    streaming     = 1'b1;
                    stream_parity = frame_index[0];
                    row           = 0;
                    beat          = 0;
                    frame_start  <= 1'b1;
                    frame_parity <= stream_parity;
                    if (stream_parity) begin
                        cfg_odd.height       <= 9'(height);
                        cfg_odd.match_window <= 2'(window_size);
                    end else begin
                        cfg_even.height       <= 9'(height);
                        cfg_even.match_window <= 2'(window_size);
                    end
                    frame_errors <= header[17:16];
                    frame_number <= header[15:0];
                    frame_height[stream_parity]  = height;
                    bins_complete[stream_parity] = 0;
                end

                // A bin row is complete with the last beat of its fourth row
                if ((beat == 319) && (row % 4 == 3)) begin
                    bins_complete[stream_parity] = (row + 1) / 4;
                end

                beat_queue.push_back('{cycle + LANE_DELAY, stream_parity,
                                       (row == height - 1) && (beat == 319), row, beat});

                // Peaks of row y are found while row y + 2 arrives
                while ((peaks_left > 0) && (int'(script_words[peak_index][18:10]) == row - 2)
                       && (int'(script_words[peak_index][9:0]) / 2 == beat)) begin
                    detector_queue.push_back('{cycle + PEAK_DELAY, 1'b0, stream_parity,
                                               int'(script_words[peak_index][9:0]),
                                               int'(script_words[peak_index][18:10])});
                    peak_index++;
                    peaks_left--;
                end
                if ((beat == 319) && (row >= 2)) begin
                    detector_queue.push_back('{cycle + PEAK_DELAY, 1'b1, stream_parity, 0, row - 2});
                end

                if ((row == height - 1) && (beat == 319)) begin
                    if (peaks_left != 0) begin
                        fail($sformatf("frame %0d: %0d peaks never placed", frame_index, peaks_left));
                    end
                    detector_queue.push_back('{cycle + PEAK_DELAY, 1'b1, stream_parity, 0, height - 2});
                    detector_queue.push_back('{cycle + PEAK_DELAY, 1'b1, stream_parity, 0, height - 1});
                    frame_end <= 1'b1;
                    streaming  = 1'b0;
                    frame_index++;
                end else if (beat == 319) begin
                    beat = 0;
                    row++;
                end else begin
                    beat++;
                end
            end

            // Detector output: a peak on each side and one finished row a cycle
            peak0_set = 1'b0;
            peak1_set = 1'b0;
            done_set  = 1'b0;
            while ((detector_queue.size() > 0) && (detector_queue[0].due <= cycle)) begin
                detector_event_t item;
                item = detector_queue[0];
                if (item.done) begin
                    if (done_set) break;
                    row_done_valid  <= 1'b1;
                    row_done_parity <= item.parity;
                    row_done_y      <= 9'(item.y);
                    done_set         = 1'b1;
                end else if (item.x % 2 == 0) begin
                    if (peak0_set || done_set) break;
                    peak0 <= '{valid: 1'b1, parity: item.parity, x: 10'(item.x), y: 9'(item.y), amp: 13'd500};
                    peak0_set = 1'b1;
                end else begin
                    if (peak1_set || done_set) break;
                    peak1 <= '{valid: 1'b1, parity: item.parity, x: 10'(item.x), y: 9'(item.y), amp: 13'd500};
                    peak1_set = 1'b1;
                end
                void'(detector_queue.pop_front());
            end

            // Lane loads: registered, then into the pending window
            if (load_stage.valid) begin
                pending[load_stage.lane] = '{1'b1, load_stage.parity, int'(load_stage.px), int'(load_stage.py)};
            end
            load_stage = load;
            if (load.valid) begin
                int first_row;
                int first_column;
                if (load.lane >= LANES) begin
                    fail("load beyond the lanes");
                end else if (pending[load.lane].valid) begin
                    fail($sformatf("load into lane %0d whose pending window is taken", load.lane));
                end
                first_row    = (int'(load.py) > 3) ? int'(load.py) - 3 : 0;
                first_column = (int'(load.px) > 3) ? int'(load.px) - 3 : 0;
                if (streaming && (stream_parity == load.parity)
                    && ((row > first_row) || ((row == first_row) && (2 * beat + 1 >= first_column)))) begin
                    fail($sformatf("late load of lane %0d at (%0d, %0d)", load.lane, load.px, load.py));
                end
                // The first rows of a frame that is never sent load all the same
                if (load_index >= load_count) begin
                    if (load.parity != frame_count[0]) begin
                        fail("more loads than expected");
                    end
                end else if (load_words[load_index] != {load.py, load.px, load.lane, load.parity}) begin
                    fail($sformatf("load %0d: got lane %0d (%0d, %0d) parity %0d, expected %h",
                                   load_index, load.lane, load.px, load.py, load.parity,
                                   load_words[load_index]));
                end
                if (load_index < load_count) begin
                    load_index++;
                end
            end

            // Lanes: idle lanes take their pending window, beats close windows
            for (int k = 0; k < LANES; k++) begin
                if (!current[k].valid && pending[k].valid) begin
                    current[k]       = pending[k];
                    pending[k].valid = 1'b0;
                end
            end
            while ((beat_queue.size() > 0) && (beat_queue[0].due <= cycle)) begin
                lane_beat_t item;
                item = beat_queue.pop_front();
                for (int k = 0; k < LANES; k++) begin
                    if (current[k].valid && (current[k].parity == item.parity)
                        && (item.last || (item.y > current[k].py + 3)
                            || ((item.y == current[k].py + 3) && (2 * item.beat + 1 >= current[k].px + 3)))) begin
                        closed_queue.push_back('{cycle + RESULT_DELAY, k, current[k].parity,
                                                 current[k].px, current[k].py});
                        current[k].valid = 1'b0;
                        if (pending[k].valid) begin
                            current[k]       = pending[k];
                            pending[k].valid = 1'b0;
                        end
                    end
                end
            end

            // Close arbiter: the lowest lane among those due
            begin
                int best;
                best = -1;
                for (int i = 0; i < closed_queue.size(); i++) begin
                    if ((closed_queue[i].due <= cycle)
                        && ((best < 0) || (closed_queue[i].lane < closed_queue[best].lane))) begin
                        best = i;
                    end
                end
                if (best >= 0) begin
                    measure(closed_queue[best].px, closed_queue[best].py, closed_queue[best].parity,
                            depth, magnitude);
                    result <= '{valid: 1'b1, parity: closed_queue[best].parity,
                                lane: 6'(closed_queue[best].lane), depth: depth, magnitude: magnitude};
                    closed_queue.delete(best);
                end
            end

            // Spot stream
            if (m_spot_tvalid && m_spot_tready) begin
                if (spot_index >= spot_count) begin
                    fail($sformatf("extra spot word %h", m_spot_tdata));
                end else if ((m_spot_tdata != spot_words[spot_index])
                             || (m_spot_tlast != (spot_words[spot_index][63:62] == 2'b01))) begin
                    fail($sformatf("spot word %0d: got %h last %0d, expected %h", spot_index,
                                   m_spot_tdata, m_spot_tlast, spot_words[spot_index]));
                end
                spot_index++;
            end
            m_spot_tready <= (($urandom % 100) >= sink_stalls);

            // Guide lookups: every request is taken, and each is answered at
            // least four cycles (plus lookup_delay) after it and after the one
            // before, and not before its bin row is complete. The writer keeps
            // at most GUIDE_LOOKUPS unanswered.
            lookup_done <= 1'b0;
            if ((lookups.size() > 0) && (lookups[0].due <= cycle)
                && (bins_complete[lookups[0].parity] > lookups[0].row)) begin
                lookup_done  <= 1'b1;
                lookup_value <= guide_bin(lookups[0].row, lookups[0].column, lookups[0].parity);
                void'(lookups.pop_front());
                lookup_count++;
            end
            if (lookup.valid) begin
                lookup_t request;
                request.parity = lookup.parity;
                request.row    = int'(lookup.row);
                request.column = int'(lookup.column);
                request.due    = cycle + 4 + lookup_delay + ((($urandom % 4) == 0) ? longint'($urandom % 8) : 0);
                if (request.due <= lookup_last_due) begin
                    request.due = lookup_last_due + 1;
                end
                lookup_last_due = request.due;
                if ((request.row >= frame_height[request.parity] / 4) || (request.column >= 160)) begin
                    fail($sformatf("lookup of bin (%0d, %0d) outside the frame", request.column, request.row));
                end
                lookups.push_back(request);
            end
            if (lookups.size() > GUIDE_LOOKUPS) begin
                fail($sformatf("%0d guide lookups on their way", lookups.size()));
            end
            if (lookups.size() > lookup_most) begin
                lookup_most = lookups.size();
            end

            // List stores follow one another around the ring
            if (list_store) begin
                if (int'(list_store_address) != store_pointer) begin
                    fail($sformatf("list store at %0d, expected %0d", list_store_address, store_pointer));
                end
                store_pointer = (store_pointer + 1) % 512;
            end

            // Row queue, in the densifier's order: a marker leaves at the head
            // at once, a row when a buffer and the list port are free. Room
            // counts the rows on their way, as in the densifier.
            queue_taken = queue.size() + int'(entry_stage.entry.valid) + int'(row_entry.valid);
            queue_ready <= (bad == "queue_ready") ? 1'b1 : (queue_taken < ROW_QUEUE);
            row_read_start <= 1'b0;
            if (queue.size() > 0) begin
                if (queue[0].entry.marker) begin
                    void'(queue.pop_front());
                    marker_count++;
                end else if (!load_active && !buffer_held[load_buffer]
                             && ((queue_hold == 0) || (first_push < 0) || (cycle >= first_push + queue_hold))) begin
                    loading = queue.pop_front();
                    row_read_start <= 1'b1;
                    row_read_first <= loading.entry.first;
                    row_read_count <= loading.entry.count;
                    load_active               = 1'b1;
                    load_received             = 0;
                    buffer_held[load_buffer]  = 1'b1;
                    buffer_release[load_buffer] = -1;
                end
            end
            if (entry_stage.entry.valid) begin
                if (queue.size() >= ROW_QUEUE) begin
                    fail($sformatf("row entry of row %0d pushed into a full queue", entry_stage.entry.base));
                end
                queue.push_back(entry_stage);
            end

            // Each queued row against the expected rows, in order
            if (row_entry.valid) begin
                logic [25:0] expected;
                logic [25:0] got;
                expected = (row_index < row_count) ? row_words[row_index] : 26'h3ffffff;
                got      = {row_entry.marker, row_entry.parity, row_entry.base, row_entry.first, row_entry.count};
                if (row_entry.marker) begin
                    got[23:0] = '0;
                end
                if ((row_index >= row_count) || (got != expected)) begin
                    fail($sformatf("queued row %0d: got marker %0d parity %0d base %0d first %0d count %0d, expected %h",
                                   row_index, row_entry.marker, row_entry.parity, row_entry.base,
                                   row_entry.first, row_entry.count, expected));
                end
                if (first_push < 0) begin
                    first_push = cycle;
                end
                row_index++;
            end
            entry_stage = '{row_entry, entry_next};
            if (row_entry.valid && !row_entry.marker) begin
                entry_next += int'(row_entry.count);
            end
            if (queue_taken >= ROW_QUEUE) begin
                queue_full_cycles++;
                if (hold_input) begin
                    held_full_cycles++;
                end
            end

            // Loaded entries against the expected list contents
            if (row_read.valid) begin
                if (!load_active) begin
                    fail("row read entry without a load");
                end else begin
                    logic [39:0] expected;
                    expected = entry_words[loading.entries + load_received];
                    if ((row_read.measured != expected[39]) || (row_read.guide != expected[38:35])
                        || (row_read.x != expected[34:25]) || (row_read.y_low != expected[17:16])
                        || (row_read.depth != expected[15:0])) begin
                        fail($sformatf("entry %0d of row %0d: got measured %0d guide %0d x %0d y %0d depth %0d, expected %h",
                                       load_received, loading.entry.base, row_read.measured, row_read.guide,
                                       row_read.x, row_read.y_low, row_read.depth, expected));
                    end
                    load_received++;
                    if (row_read.last != (load_received == int'(loading.entry.count))) begin
                        fail($sformatf("row %0d: last flag on entry %0d of %0d", loading.entry.base,
                                       load_received, loading.entry.count));
                    end
                    if (row_read.last || (load_received == int'(loading.entry.count))) begin
                        load_active = 1'b0;
                        rows_loaded++;
                        buffer_release[load_buffer] = cycle + ((dense_hold > 0) ? longint'($urandom % dense_hold) : 0);
                        load_buffer = ~load_buffer;
                    end
                end
            end
            for (int b = 0; b < 2; b++) begin
                if (buffer_held[b] && (buffer_release[b] >= 0) && (buffer_release[b] <= cycle)) begin
                    buffer_held[b] = 1'b0;
                end
            end

            // Status with each trailer
            if (status_valid) begin
                logic [51:0] got;
                got = {status_errors, status_list_count, status_untracked, status_records, status_frame};
                if (got != status_words[status_index]) begin
                    fail($sformatf("status %0d: got %h, expected %h", status_index, got,
                                   status_words[status_index]));
                end
                status_index++;
            end

            // Frame starts that meet an untracked peak of the frame before in stage 2
            if (frame_start && (dut.matcher.untracked_spacing || dut.matcher.untracked_capacity)
                && (dut.matcher.second.parity != frame_parity)) begin
                handovers++;
            end

            // Peaks held at the head until the next old row is filled
            if (dut.matcher.waiting) begin
                wait_cycles++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "tb/unit/spot_tracker_vectors/basic";
        end
        if (!$value$plusargs("gaps=%d", input_gaps)) begin
            input_gaps = 0;
        end
        if (!$value$plusargs("stalls=%d", sink_stalls)) begin
            sink_stalls = 0;
        end
        if (!$value$plusargs("dense_hold=%d", dense_hold)) begin
            dense_hold = 0;
        end
        if (!$value$plusargs("queue_hold=%d", queue_hold)) begin
            queue_hold = 0;
        end
        if (!$value$plusargs("lookup_delay=%d", lookup_delay)) begin
            lookup_delay = 0;
        end
        if (!$value$plusargs("bad=%s", bad)) begin
            bad = "";
        end
        handover    = $test$plusargs("handover");
        expect_wait = $test$plusargs("expect_wait");
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        $readmemh({vectors, "/lengths.hex"}, lengths);
        $readmemh({vectors, "/script.hex"}, script_words);
        $readmemh({vectors, "/spots.hex"}, spot_words);
        $readmemh({vectors, "/rows.hex"}, row_words);
        $readmemh({vectors, "/entries.hex"}, entry_words);
        $readmemh({vectors, "/loads.hex"}, load_words);
        $readmemh({vectors, "/status.hex"}, status_words);
        frame_count = int'(lengths[0]);
        spot_count  = int'(lengths[2]);
        row_count   = int'(lengths[3]);
        load_count  = int'(lengths[4]);
        entry_count = int'(lengths[5]);
        measured_count = 0;
        for (int k = 0; k < entry_count; k++) begin
            measured_count += int'(entry_words[k][39]);
        end

        cfg_even       = '0;
        cfg_odd        = '0;
        peak0          = '0;
        peak1          = '0;
        row_done_valid = 1'b0;
        result         = '0;
        frame_start    = 1'b0;
        frame_end      = 1'b0;
        frame_parity   = 1'b0;
        frame_errors   = '0;
        frame_number   = '0;
        m_spot_tready  = 1'b1;
        queue_ready    = 1'b0;
        lookup_done    = 1'b0;
        lookup_value   = '0;
        row_read_start = 1'b0;
        row_read_first = '0;
        row_read_count = '0;
        entry_stage    = '{'0, 0};
        first_push     = -1;
        buffer_release = '{-1, -1};
        load_stage     = '0;
        for (int k = 0; k < LANES; k++) begin
            current[k] = '{1'b0, 1'b0, 0, 0};
            pending[k] = '{1'b0, 1'b0, 0, 0};
        end

        // Released between edges, since flops behind clock gates that rst
        // enables would otherwise race the release
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        // Every expected word, then a quiet stretch in which nothing more comes
        while (((spot_index < spot_count) || (frame_index < frame_count) || (marker_count < frame_count))
               && (cycle < 4_000_000)) begin
            @(posedge clk);
        end
        repeat (2000) @(posedge clk);

        if (spot_index != spot_count) fail($sformatf("%0d of %0d spot words", spot_index, spot_count));
        if (row_index != row_count) fail($sformatf("%0d of %0d queued rows", row_index, row_count));
        if (entry_next != entry_count) fail($sformatf("%0d of %0d row entries queued", entry_next, entry_count));
        if (rows_loaded != row_count - frame_count) fail($sformatf("%0d of %0d rows loaded", rows_loaded, row_count - frame_count));
        if (queue.size() != 0 || load_active) fail("rows left in the queue");
        if (lookup_count != measured_count) fail($sformatf("%0d of %0d guide lookups", lookup_count, measured_count));
        if (load_index != load_count) fail($sformatf("%0d of %0d loads", load_index, load_count));
        if (status_index != frame_count) fail($sformatf("%0d of %0d status snapshots", status_index, frame_count));
        if (marker_count != frame_count) fail($sformatf("%0d of %0d frame ends", marker_count, frame_count));
        if (busy != 2'b00) fail("still busy");
        if ((queue_hold > 0) && (held_full_cycles == 0)) fail("the queue never held the input");
        if (handover && (handovers == 0)) fail("no frame started as an untracked peak of the frame before was decided");
        if (expect_wait && (wait_cycles == 0)) fail("no peak waited for the next old row");
        if ((bad != "") && (bad != "queue_ready")) fail($sformatf("unknown bad input %s", bad));

        $display("%0d frames, %0d spot words, %0d queued rows, %0d entries, %0d lookups (at most %0d unanswered), %0d loads, %0d cycles, %0d cycles of frame start held, %0d cycles of queue full, %0d of them with the input held",
                 frame_count, spot_index, row_index - marker_count, entry_next, lookup_count, lookup_most, load_index,
                 cycle, start_waits, queue_full_cycles, held_full_cycles);
        if (handover) begin
            $display("%0d frame starts met an untracked peak of the frame before", handovers);
        end
        $display("%0d cycles of a peak waiting for the next old row", wait_cycles);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed: %0d errors", errors);
        end
        $finish;
    end

endmodule
