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
    int    input_gaps;
    int    sink_stalls;
    int    dense_hold;
    int    seed;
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
    dense_spot_t      dense_spot;
    logic             dense_spot_ready;
    logic             dense_spot_waiting;
    logic             frame_rows_done_valid;
    logic             frame_rows_done_parity;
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
        .dense_spot             (dense_spot),
        .dense_spot_ready       (dense_spot_ready),
        .dense_spot_waiting     (dense_spot_waiting),
        .frame_rows_done_valid  (frame_rows_done_valid),
        .frame_rows_done_parity (frame_rows_done_parity),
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
    logic [47:0] dense_words  [WORDS];
    logic [27:0] load_words   [WORDS];
    logic [51:0] status_words [64];
    logic [31:0] lengths      [5];
    int frame_count;
    int spot_count;
    int dense_count;
    int load_count;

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
    int  dense_index;
    int  load_index;
    int  status_index;
    int  rows_done_count;
    int  start_waits;

    // Densifier row buffers: a row's spots go to the loading buffer, which
    // stays held for a while after its row end
    dense_spot_t dense_in;
    bit          buffer_held [2];
    bit          buffer_ended [2];
    longint      buffer_release [2];
    bit          load_buffer;
    int          dense_ready_low;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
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

        cycle++;
        frame_start    <= 1'b0;
        frame_end      <= 1'b0;
        peak0.valid    <= 1'b0;
        peak1.valid    <= 1'b0;
        row_done_valid <= 1'b0;
        result.valid   <= 1'b0;

        if (!rst) begin

            // No control output is unknown once reset has acted
            if ($isunknown({load.valid, record_valid, record_ready, dense_spot.valid, frame_rows_done_valid,
                            status_valid, hold_input, busy, m_spot_tvalid})) begin
                fail("unknown control output");
            end

            // Input beat: the port is ready one cycle after the hold falls,
            // and a frame waits for the frame two before it
            accept = 1'b0;
            if ((frame_index < frame_count) && ready && (($urandom % 100) >= input_gaps)) begin
                accept = streaming | ~busy[frame_index % 2];
            end
            ready = ~hold_input;
            if (hold_input && (sink_stalls == 0) && (dense_hold == 0)) begin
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

            // Densifier buffers, with its registered ready
            if (dense_in.valid && dense_in.spot) begin
                if (buffer_held[load_buffer] && buffer_ended[load_buffer]) begin
                    fail("spot row started into a held densifier buffer");
                end
                if (!buffer_held[load_buffer]) begin
                    buffer_ended[load_buffer] = 1'b0;
                end
                buffer_held[load_buffer] = 1'b1;
            end
            if (dense_in.valid && dense_in.row_end && buffer_held[load_buffer] && !buffer_ended[load_buffer]) begin
                buffer_ended[load_buffer]   = 1'b1;
                buffer_release[load_buffer] = cycle + ((dense_hold > 0) ? longint'($urandom % dense_hold) : 0);
                load_buffer                 = ~load_buffer;
            end
            for (int b = 0; b < 2; b++) begin
                if (buffer_held[b] && buffer_ended[b] && (buffer_release[b] <= cycle)) begin
                    buffer_held[b] = 1'b0;
                end
            end
            dense_in         <= dense_spot;
            dense_spot_ready <= ~buffer_held[load_buffer];
            if (!dense_spot_ready) begin
                dense_ready_low++;
            end

            // Measured spots
            if (dense_spot.valid) begin
                logic [47:0] got;
                got = {2'b00, dense_spot.depth, dense_spot.y, dense_spot.x, dense_spot.base,
                       dense_spot.row_end, dense_spot.parity};
                if ((dense_spot.spot == dense_spot.row_end) || (dense_index >= dense_count)
                    || (got != dense_words[dense_index])) begin
                    fail($sformatf("dense spot %0d: got %h, expected %h", dense_index, got,
                                   dense_words[dense_index]));
                end
                dense_index++;
            end
            if (frame_rows_done_valid) begin
                if (frame_rows_done_parity != rows_done_count[0]) begin
                    fail("rows done of the wrong frame");
                end
                rows_done_count++;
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
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        $readmemh({vectors, "/lengths.hex"}, lengths);
        $readmemh({vectors, "/script.hex"}, script_words);
        $readmemh({vectors, "/spots.hex"}, spot_words);
        $readmemh({vectors, "/dense.hex"}, dense_words);
        $readmemh({vectors, "/loads.hex"}, load_words);
        $readmemh({vectors, "/status.hex"}, status_words);
        frame_count = int'(lengths[0]);
        spot_count  = int'(lengths[2]);
        dense_count = int'(lengths[3]);
        load_count  = int'(lengths[4]);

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
        dense_in       = '0;
        dense_spot_ready = 1'b0;
        load_stage     = '0;
        for (int k = 0; k < LANES; k++) begin
            current[k] = '{1'b0, 1'b0, 0, 0};
            pending[k] = '{1'b0, 1'b0, 0, 0};
        end

        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // Every expected word, then a quiet stretch in which nothing more comes
        while (((spot_index < spot_count) || (frame_index < frame_count)) && (cycle < 4_000_000)) begin
            @(posedge clk);
        end
        repeat (2000) @(posedge clk);

        if (spot_index != spot_count) fail($sformatf("%0d of %0d spot words", spot_index, spot_count));
        if (dense_index != dense_count) fail($sformatf("%0d of %0d dense spots", dense_index, dense_count));
        if (load_index != load_count) fail($sformatf("%0d of %0d loads", load_index, load_count));
        if (status_index != frame_count) fail($sformatf("%0d of %0d status snapshots", status_index, frame_count));
        if (rows_done_count != frame_count) fail($sformatf("%0d of %0d frame ends", rows_done_count, frame_count));
        if (busy != 2'b00) fail("still busy");

        $display("%0d frames, %0d spot words, %0d dense spots, %0d loads, %0d cycles, %0d cycles of frame start held, %0d cycles of densifier not ready",
                 frame_count, spot_index, dense_index, load_index, cycle, start_waits, dense_ready_low);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed: %0d errors", errors);
        end
        $finish;
    end

endmodule
