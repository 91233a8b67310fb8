// ============================================================================
// spot_tracker_writer.sv
// Row write-back, records, trailer and status
// ============================================================================

module spot_tracker_writer
    import tof_pkg::*;
#(
    parameter  int LANES   = 32,
    localparam int INDEX   = $clog2(LANES),
    localparam int ENTRIES = 2 ** INDEX,
    localparam int COUNT   = $clog2(LANES + 1)
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,

    // Frames from the input
    input  logic              frame_start,
    input  logic              frame_parity,
    input  logic              frame_end,
    input  logic [1:0]        frame_errors,
    input  logic [15:0]       frame_number,

    // Progress of the reader and the matcher
    input  logic [1:0]        event_frame,
    input  logic [1:0]        reader_frame,
    input  logic              slot_valid,
    input  logic [1:0]        slot_frame,

    // Row under construction
    input  logic              bank_busy,
    input  logic              bank_filling,
    input  logic              bank_closed,
    input  logic [8:0]        bank_base,
    input  logic [1:0]        bank_frame,
    input  logic [COUNT-1:0]  bank_count,
    input  logic              measured,
    input  logic              update_busy,
    input  logic [LANES-1:0]  dropped,
    output logic              bank_clear,

    // Element reads
    output logic              reading,
    output logic [INDEX-1:0]  read_index,
    input  logic              read_old,
    input  logic              read_matched,
    input  logic              read_lane,
    input  logic [9:0]        read_x,
    input  logic [5:0]        read_drift,
    input  logic [1:0]        read_offset,
    input  logic [3:0]        read_conf,
    input  logic [15:0]       read_depth,
    input  logic [15:0]       read_magnitude,

    // Sorting
    output logic              sort_active,
    output logic              sort_load,
    output logic              rank_valid,
    output logic [INDEX-1:0]  rank_index,
    input  logic              sorter_busy,
    output logic [INDEX-1:0]  position,
    input  logic [INDEX-1:0]  position_index,

    // List memory
    output logic              store_request,
    output logic              store_write,
    output logic [8:0]        store_address,
    output logic [63:0]       store_data,
    input  logic              store_grant,
    input  logic              store_data_valid,
    input  logic [18:0]       tail_data,
    output logic [9:0]        write_pointer,

    // The next frame's old list, once this frame has written it
    output logic              list_set,
    output logic              list_parity,
    output logic [9:0]        list_end,
    output logic [9:0]        list_room,

    // Old rows past the last lane row
    input  logic [1:0]        beyond_valid,
    input  logic [9:0]        beyond_start_even,
    input  logic [9:0]        beyond_start_odd,
    input  logic [9:0]        beyond_count_even,
    input  logic [9:0]        beyond_count_odd,
    output logic              beyond_clear,
    output logic              beyond_parity,

    // Untracked peaks
    input  logic [9:0]        untracked_even,
    input  logic [9:0]        untracked_odd,
    input  logic [1:0]        capacity_error,
    input  logic [1:0]        spacing_error,

    // Records
    output logic              record_valid,
    output logic [63:0]       record_data,
    output logic              record_last,
    input  logic              record_ready,

    // Spot rows toward the densifier's queue, and guide lookups
    output row_entry_t        row_entry,
    input  logic              queue_ready,
    output guide_lookup_t     lookup,
    input  logic              lookup_done,
    input  logic [3:0]        lookup_value,

    // Frame status
    output logic              status_valid,
    output logic [15:0]       status_frame,
    output logic [10:0]       status_records,
    output logic [9:0]        status_untracked,
    output logic [9:0]        status_list_count,
    output logic [3:0]        status_errors,
    output logic              hold_input,
    output logic [1:0]        busy
);

    typedef enum logic [2:0] {
        IDLE,
        RANK,
        RANK_DRAIN,
        EMIT,
        DROP,
        CLEAR,
        TAIL,
        TRAILER
    } phase_t;

    typedef enum logic [1:0] {
        ITEM_RANK,
        ITEM_EMIT,
        ITEM_ROW_END,
        ITEM_DROP
    } item_t;

    phase_t           phase;
    logic [1:0]       frame;
    logic [COUNT-1:0] counter;
    logic [COUNT-1:0] live_count;
    logic             control_clk;

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    // A record and a list entry leave together. Each is held until taken,
    // and the items behind wait for both.
    logic        out_record;
    logic        out_entry;
    logic        out_trailer;
    logic [63:0] out_word;
    logic [5:0]  out_drift;
    logic [8:0]  out_base;
    logic        out_measured;
    logic [3:0]  out_guide;
    logic        record_free;
    logic        advance;
    logic        record_taken;
    logic        guide_wait;
    logic        lookup_stall;

    assign record_taken = out_record & record_ready;
    assign record_free  = ~out_record | record_ready;
    assign advance      = record_free & (~out_entry | store_grant) & ~guide_wait & ~lookup_stall;

    assign record_valid = out_record;
    assign record_data  = out_word;
    assign record_last  = out_trailer;

    assign store_data = {5'd0, out_guide, out_measured, out_base, out_word[54:51], out_word[34:19], out_drift,
                         out_word[18:10], out_word[9:0]};

    // ------------------------------------------------------------------------
    // Element pipeline: index, element, output
    // ------------------------------------------------------------------------

    logic             issue;
    item_t            issue_item;
    logic [INDEX-1:0] issue_index;

    logic             x_valid;
    item_t            x_item;
    logic [INDEX-1:0] x_index;
    logic             x_clk;

    logic             y_valid;
    item_t            y_item;
    logic [INDEX-1:0] y_index;
    logic             y_old;
    logic             y_matched;
    logic             y_lane;
    logic [9:0]       y_x;
    logic [5:0]       y_drift;
    logic [1:0]       y_offset;
    logic [3:0]       y_conf;
    logic [15:0]      y_depth;
    logic [15:0]      y_magnitude;
    logic             y_clk;

    clock_gate x_gate (
        .clk       (clk),
        .enable    (advance & issue),
        .scan_en   (scan_en),
        .gated_clk (x_clk)
    );

    always_ff @(posedge x_clk) begin
        x_item  <= issue_item;
        x_index <= issue_index;
    end

    clock_gate y_gate (
        .clk       (clk),
        .enable    (advance & x_valid),
        .scan_en   (scan_en),
        .gated_clk (y_clk)
    );

    always_ff @(posedge y_clk) begin
        y_item      <= x_item;
        y_index     <= x_index;
        y_old       <= read_old;
        y_matched   <= read_matched;
        y_lane      <= read_lane;
        y_x         <= read_x;
        y_drift     <= read_drift;
        y_offset    <= read_offset;
        y_conf      <= read_conf;
        y_depth     <= read_depth;
        y_magnitude <= read_magnitude;
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            x_valid <= 1'b0;
            y_valid <= 1'b0;
        end else if (advance) begin
            x_valid <= issue;
            y_valid <= x_valid;
        end
    end

    assign reading    = (phase == RANK) | (phase == RANK_DRAIN) | (phase == EMIT)
                      | (phase == DROP) | (phase == CLEAR);
    assign read_index = x_index;

    // Rank of each kept element
    logic y_kept;

    assign y_kept      = ~y_old | (y_lane & (y_matched | (y_conf != 4'd1)));
    assign sort_load   = advance & x_valid & (x_item == ITEM_RANK);
    assign rank_valid  = y_valid & (y_item == ITEM_RANK) & y_kept & ~lookup_stall;
    assign rank_index  = y_index;
    assign position    = counter[INDEX-1:0];

    // Record of an element
    logic [8:0]  y_row;
    logic [15:0] y_result_depth;
    logic [15:0] y_result_magnitude;
    logic [3:0]  y_new_conf;
    logic [63:0] element_word;

    assign y_row              = bank_base + {7'd0, y_offset};
    assign y_result_depth     = y_lane ? y_depth : 16'd0;
    assign y_result_magnitude = y_lane ? y_magnitude : 16'd0;

    always_comb begin
        if (y_item == ITEM_DROP) begin
            y_new_conf = 4'd0;
        end else if (~y_old) begin
            y_new_conf = y_conf;
        end else if (y_matched) begin
            y_new_conf = (y_conf == 4'd15) ? 4'd15 : y_conf + 4'd1;
        end else begin
            y_new_conf = y_conf - 4'd1;
        end
    end

    assign element_word = {6'd0,
                           y_item == ITEM_DROP,
                           y_old & ~y_matched,
                           ~y_old,
                           y_new_conf,
                           y_result_magnitude,
                           y_result_depth,
                           y_row,
                           y_x};

    // ------------------------------------------------------------------------
    // Tail: old rows past the last lane row, all dropped
    // ------------------------------------------------------------------------

    logic [9:0] tail_pointer;
    logic [9:0] tail_left;
    logic       tail_busy;
    logic       tail_valid;
    logic [9:0] tail_cx;
    logic [8:0] tail_cy;
    logic       tail_moving;
    logic       tail_issue;
    logic       tail_clk;
    logic       pointer_clk;

    // The tail carries records alone, so its pace does not wait on the
    // memory grant that its own read request decides.
    assign tail_moving = (phase == TAIL) & tail_valid & record_free;
    assign tail_issue  = (phase == TAIL) & (tail_left != 10'd0) & ~tail_busy
                       & (~tail_valid | tail_moving);

    assign store_request = out_entry | tail_issue;
    assign store_write   = out_entry;
    assign store_address = out_entry ? write_pointer[8:0] : tail_pointer[8:0];

    clock_gate tail_gate (
        .clk       (clk),
        .enable    (store_data_valid),
        .scan_en   (scan_en),
        .gated_clk (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
        tail_cx <= tail_data[9:0];
        tail_cy <= tail_data[18:10];
    end

    // ------------------------------------------------------------------------
    // Frame progress
    // ------------------------------------------------------------------------

    logic row_ready;
    logic frame_finished;
    logic rows_done;
    logic trailer_taken;
    logic trailer_loaded;

    // A row starts once the previous row has left, so that the rank pass
    // never waits on the output stage.
    assign row_ready      = bank_busy & bank_closed & ~bank_filling & measured & ~update_busy
                          & (bank_frame == frame) & ~out_record & ~out_entry;
    assign frame_finished = (event_frame != frame) & (reader_frame != frame)
                          & ~(slot_valid & (slot_frame == frame))
                          & ~(bank_busy & (bank_frame == frame)) & ~out_entry;
    assign rows_done      = (phase == IDLE) & ~row_ready & frame_finished & queue_ready;
    assign trailer_taken  = out_trailer & record_ready;

    assign list_set      = rows_done;
    assign list_parity   = ~frame[0];
    assign list_end      = write_pointer;
    assign beyond_clear  = trailer_taken;
    assign beyond_parity = frame[0];

    // Entries and records of the frame
    logic [10:0] records;
    logic [9:0]  written;

    assign list_room = 10'd512 - written;

    always_ff @(posedge clk) begin
        if (rst) begin
            records       <= '0;
            written       <= '0;
            write_pointer <= '0;
        end else if (trailer_taken) begin
            records <= '0;
            written <= '0;
        end else begin
            if (record_taken) begin
                records <= records + 11'd1;
            end
            if (out_entry & store_grant) begin
                written       <= written + 10'd1;
                write_pointer <= write_pointer + 10'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Guide lookups
    // ------------------------------------------------------------------------

    // The rank pass asks for the guide value of each measured entry, and the
    // values return in request order into a table by element. The emit pass
    // waits only for a value that has not returned yet. At most GUIDE_LOOKUPS
    // requests are on their way, which the densifier takes without a stop.
    localparam int CREDIT = $clog2(GUIDE_LOOKUPS + 1);

    logic              lookup_issue;
    logic [CREDIT-1:0] lookup_credits;
    logic              lookup_valid;
    logic              lookup_parity;
    logic [6:0]        lookup_row;
    logic [7:0]        lookup_column;
    logic              lookup_clk;
    logic              lookup_side_clk;
    logic              row_start;

    // A rank element leaves the y stage in the cycle of its request, since
    // nothing else stops the rank pass
    assign lookup_stall = y_valid & (y_item == ITEM_RANK) & y_matched & (lookup_credits == '0);
    assign lookup_issue = y_valid & (y_item == ITEM_RANK) & y_matched & (lookup_credits != '0);

    // The gates of the requests, the returned values and their table hang
    // behind one gate, open while a row starts or a lookup is on its way
    clock_gate lookup_side_gate (
        .clk       (clk),
        .enable    (rst | row_start | lookup_issue | lookup_done),
        .scan_en   (scan_en),
        .gated_clk (lookup_side_clk)
    );

    clock_gate lookup_gate (
        .clk       (lookup_side_clk),
        .enable    (lookup_issue),
        .scan_en   (scan_en),
        .gated_clk (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
        lookup_parity <= bank_frame[0];
        lookup_row    <= y_row[8:2];
        lookup_column <= y_x[9:2];
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            lookup_valid   <= 1'b0;
            lookup_credits <= CREDIT'(GUIDE_LOOKUPS);
        end else begin
            lookup_valid   <= lookup_issue;
            lookup_credits <= lookup_credits - CREDIT'(lookup_issue) + CREDIT'(lookup_done);
        end
    end

    assign lookup = '{valid: lookup_valid, parity: lookup_parity, row: lookup_row, column: lookup_column};

    // Elements of the requests on their way, oldest in slot 0
    logic [INDEX-1:0]  issued [GUIDE_LOOKUPS];
    logic [CREDIT-1:0] issued_place;
    logic              issued_clk;

    assign issued_place = CREDIT'(GUIDE_LOOKUPS) - lookup_credits - CREDIT'(lookup_done);

    clock_gate issued_gate (
        .clk       (lookup_side_clk),
        .enable    (lookup_issue | lookup_done),
        .scan_en   (scan_en),
        .gated_clk (issued_clk)
    );

    for (genvar k = 0; k < GUIDE_LOOKUPS; k++) begin : issued_entry
        logic [INDEX-1:0] behind;

        if (k < GUIDE_LOOKUPS - 1) begin : inner
            assign behind = issued[k + 1];
        end else begin : last
            assign behind = issued[k];
        end

        always_ff @(posedge issued_clk) begin
            if (lookup_issue && issued_place == CREDIT'(k)) begin
                issued[k] <= y_index;
            end else if (lookup_done) begin
                issued[k] <= behind;
            end
        end
    end

    // Returned values by element, cleared as a row's write-back starts
    logic [LANES-1:0]   guide_ready;
    logic [3:0]         guide_table [LANES];
    logic               ready_clk;
    logic               table_clk;

    assign row_start = (phase == IDLE) & row_ready;

    clock_gate ready_gate (
        .clk       (lookup_side_clk),
        .enable    (rst | row_start | lookup_done),
        .scan_en   (scan_en),
        .gated_clk (ready_clk)
    );

    always_ff @(posedge ready_clk) begin
        for (int k = 0; k < LANES; k++) begin
            if (rst || row_start) begin
                guide_ready[k] <= 1'b0;
            end else if (lookup_done && issued[0] == INDEX'(k)) begin
                guide_ready[k] <= 1'b1;
            end
        end
    end

    // The element gates hang behind one gate of the table
    clock_gate table_gate (
        .clk       (lookup_side_clk),
        .enable    (lookup_done),
        .scan_en   (scan_en),
        .gated_clk (table_clk)
    );

    for (genvar k = 0; k < LANES; k++) begin : guide_entry
        logic       value_clk;
        logic [3:0] stored_value;

        clock_gate value_gate (
            .clk       (table_clk),
            .enable    (lookup_done & (issued[0] == INDEX'(k))),
            .scan_en   (scan_en),
            .gated_clk (value_clk)
        );

        always_ff @(posedge value_clk) begin
            stored_value <= lookup_value;
        end

        assign guide_table[k] = stored_value;
    end

    // The x stage reads the table for its element, or takes a value that
    // returns in the same cycle. An index past the last element reads half a
    // table below, and only row ends read there.
    logic [3:0]         guide_read [ENTRIES];
    logic [ENTRIES-1:0] ready_read;
    logic               x_return;
    logic [3:0]         x_guide;
    logic               x_guide_ready;

    for (genvar k = 0; k < ENTRIES; k++) begin : guide_read_entry
        assign guide_read[k] = guide_table[(k < LANES) ? k : k - ENTRIES / 2];
        assign ready_read[k] = guide_ready[(k < LANES) ? k : k - ENTRIES / 2];
    end

    assign x_return      = lookup_done & (issued[0] == x_index);
    assign x_guide       = x_return ? lookup_value : guide_read[x_index];
    assign x_guide_ready = x_return | ready_read[x_index];

    // The y stage keeps the value of its element, and waits for it in the
    // emit pass
    logic       y_return;
    logic       y_guide_valid;
    logic [3:0] y_guide;
    logic       y_guide_clk;

    assign y_return   = lookup_done & (issued[0] == y_index);
    assign guide_wait = y_valid & (y_item == ITEM_EMIT) & y_matched & ~y_guide_valid;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            y_guide_valid <= 1'b0;
        end else if (advance) begin
            y_guide_valid <= x_guide_ready;
        end else if (y_return) begin
            y_guide_valid <= 1'b1;
        end
    end

    clock_gate y_guide_gate (
        .clk       (clk),
        .enable    ((advance & x_valid) | lookup_done),
        .scan_en   (scan_en),
        .gated_clk (y_guide_clk)
    );

    always_ff @(posedge y_guide_clk) begin
        if (advance) begin
            y_guide <= x_guide;
        end else if (y_return) begin
            y_guide <= lookup_value;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // A counter past the last element reads the flag half a table below. The
    // drop pass reads no flag once the counter reaches the row's count.
    logic [ENTRIES-1:0] dropped_entry;

    for (genvar k = 0; k < ENTRIES; k++) begin : dropped_read
        assign dropped_entry[k] = dropped[(k < LANES) ? k : k - ENTRIES / 2];
    end

    always_comb begin
        issue       = 1'b0;
        issue_item  = ITEM_RANK;
        issue_index = counter[INDEX-1:0];
        case (phase)
            RANK: begin
                issue = 1'b1;
            end
            EMIT: begin
                issue       = 1'b1;
                issue_item  = (counter == live_count) ? ITEM_ROW_END : ITEM_EMIT;
                issue_index = position_index;
            end
            DROP: begin
                issue      = (counter != bank_count) & dropped_entry[counter[INDEX-1:0]];
                issue_item = ITEM_DROP;
            end
            default: begin
            end
        endcase
    end

    // Next state, so that the sequence clock runs only on a change
    phase_t           phase_next;
    logic             sort_active_next;
    logic [1:0]       frame_next;
    logic [COUNT-1:0] counter_next;
    logic [COUNT-1:0] live_count_next;
    logic             trailer_loaded_next;
    logic             tail_busy_next;
    logic             tail_valid_next;
    logic             sequence_change;
    logic             sequence_clk;

    always_comb begin
        phase_next          = phase;
        sort_active_next    = sort_active;
        frame_next          = frame;
        counter_next        = counter;
        live_count_next     = live_count;
        trailer_loaded_next = trailer_loaded;
        tail_busy_next      = tail_busy;
        tail_valid_next     = tail_valid;

        if (rank_valid) begin
            live_count_next = live_count + COUNT'(1);
        end

        case (phase)
            IDLE: begin
                counter_next    = '0;
                live_count_next = '0;
                if (row_ready) begin
                    phase_next       = RANK;
                    sort_active_next = 1'b1;
                end else if (rows_done) begin
                    phase_next = TAIL;
                end
            end
            RANK: begin
                if (advance) begin
                    counter_next = counter + COUNT'(1);
                    if (counter == bank_count - COUNT'(1)) begin
                        phase_next = RANK_DRAIN;
                    end
                end
            end
            RANK_DRAIN: begin
                counter_next = '0;
                if (~x_valid & ~y_valid & ~sorter_busy & queue_ready) begin
                    phase_next       = EMIT;
                    sort_active_next = 1'b0;
                end
            end
            EMIT: begin
                if (advance) begin
                    if (counter == live_count) begin
                        counter_next = '0;
                        phase_next   = DROP;
                    end else begin
                        counter_next = counter + COUNT'(1);
                    end
                end
            end
            DROP: begin
                if (counter == bank_count) begin
                    phase_next = CLEAR;
                end else if (advance | ~dropped_entry[counter[INDEX-1:0]]) begin
                    counter_next = counter + COUNT'(1);
                end
            end
            CLEAR: begin
                if (~x_valid & ~y_valid) begin
                    phase_next = IDLE;
                end
            end
            TAIL: begin
                if (store_grant) begin
                    tail_busy_next = 1'b1;
                end
                if ((tail_left == 10'd0) & ~tail_busy & ~tail_valid) begin
                    phase_next = TRAILER;
                end
            end
            TRAILER: begin
                if (~out_record & ~out_entry) begin
                    trailer_loaded_next = 1'b1;
                end
                if (trailer_taken) begin
                    trailer_loaded_next = 1'b0;
                    frame_next          = frame + 2'd1;
                    phase_next          = IDLE;
                end
            end
            default: begin
                phase_next = IDLE;
            end
        endcase

        if (store_data_valid) begin
            tail_busy_next  = 1'b0;
            tail_valid_next = 1'b1;
        end else if (tail_moving) begin
            tail_valid_next = 1'b0;
        end
    end

    assign sequence_change = {phase_next, sort_active_next, frame_next, counter_next, live_count_next,
                              trailer_loaded_next, tail_busy_next, tail_valid_next}
                          != {phase, sort_active, frame, counter, live_count,
                              trailer_loaded, tail_busy, tail_valid};

    clock_gate sequence_gate (
        .clk       (clk),
        .enable    (rst | sequence_change),
        .scan_en   (scan_en),
        .gated_clk (sequence_clk)
    );

    always_ff @(posedge sequence_clk) begin
        if (rst) begin
            phase          <= IDLE;
            sort_active    <= 1'b0;
            frame          <= '0;
            counter        <= '0;
            live_count     <= '0;
            trailer_loaded <= 1'b0;
            tail_busy      <= 1'b0;
            tail_valid     <= 1'b0;
        end else begin
            phase          <= phase_next;
            sort_active    <= sort_active_next;
            frame          <= frame_next;
            counter        <= counter_next;
            live_count     <= live_count_next;
            trailer_loaded <= trailer_loaded_next;
            tail_busy      <= tail_busy_next;
            tail_valid     <= tail_valid_next;
        end
    end

    // Old entries left in the tail
    always_ff @(posedge clk) begin
        if (rst) begin
            tail_left <= '0;
        end else if (rows_done & beyond_valid[frame[0]]) begin
            tail_left <= frame[0] ? beyond_count_odd : beyond_count_even;
        end else if ((phase == TAIL) & store_grant) begin
            tail_left <= tail_left - 10'd1;
        end
    end

    assign bank_clear = (phase == CLEAR) & ~x_valid & ~y_valid;

    clock_gate pointer_gate (
        .clk       (clk),
        .enable    (rows_done | (store_grant & ~out_entry)),
        .scan_en   (scan_en),
        .gated_clk (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
        if (rows_done) begin
            tail_pointer <= frame[0] ? beyond_start_odd : beyond_start_even;
        end else begin
            tail_pointer <= tail_pointer + 10'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Output stage loads
    // ------------------------------------------------------------------------

    logic        load_element;
    logic        load_tail;
    logic        load_trailer;
    logic [63:0] trailer_word;
    logic [3:0]  trailer_errors;
    logic [15:0] frame_numbers [2];
    logic [1:0]  input_errors  [2];
    logic        out_clk;

    assign load_element = advance & y_valid & ((y_item == ITEM_EMIT) | (y_item == ITEM_DROP));
    assign load_tail    = tail_moving;
    assign load_trailer = (phase == TRAILER) & ~trailer_loaded & ~out_record & ~out_entry;

    assign trailer_errors = {spacing_error[frame[0]], capacity_error[frame[0]], input_errors[frame[0]]};
    assign trailer_word   = {2'b01, 21'd0, trailer_errors,
                             frame[0] ? untracked_odd : untracked_even,
                             records, frame_numbers[frame[0]]};

    clock_gate out_gate (
        .clk       (clk),
        .enable    (load_element | load_tail | load_trailer),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
        if (load_element) begin
            out_word <= element_word;
        end else if (load_tail) begin
            out_word <= {6'd0, 3'b110, 4'd0, 16'd0, 16'd0, tail_cy, tail_cx};
        end else begin
            out_word <= trailer_word;
        end
        out_drift    <= y_drift;
        out_base     <= bank_base;
        out_measured <= (y_item == ITEM_EMIT) & y_matched;
        out_guide    <= ((y_item == ITEM_EMIT) & y_matched) ? y_guide : 4'd0;
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            out_record  <= 1'b0;
            out_entry   <= 1'b0;
            out_trailer <= 1'b0;
        end else if (advance) begin
            out_record  <= load_element | load_tail | load_trailer;
            out_entry   <= load_element & (y_item == ITEM_EMIT);
            out_trailer <= load_trailer;
        end else begin
            out_record  <= out_record & ~record_ready;
            out_entry   <= out_entry & ~store_grant;
        end
    end

    // The input is held in every cycle that a record waits, or that a row
    // or the frame end waits for room in the densifier's queue. The input then
    // gains at most one beat per step of the write-back, while a row's
    // write-back takes a few hundred steps at most against the thousands of
    // beats before the next row needs the row builder or the lanes.
    logic queue_blocked;
    logic hold_next;

    assign queue_blocked = ((phase == RANK_DRAIN) & ~x_valid & ~y_valid & ~sorter_busy & ~queue_ready)
                         | ((phase == IDLE) & ~row_ready & frame_finished & ~queue_ready);
    assign hold_next     = (out_record & ~record_ready) | queue_blocked;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            hold_input <= 1'b0;
        end else begin
            hold_input <= hold_next;
        end
    end

    // ------------------------------------------------------------------------
    // Spot rows toward the densifier
    // ------------------------------------------------------------------------

    // A row with a measured entry is queued once its last entry is stored:
    // the row end leaves the y stage only with that entry's store granted.
    // The frame end follows the frame's last row.
    logic       row_measured;
    logic [8:0] row_first;
    logic       row_push;
    logic       entry_clk;
    logic       row_clk;

    assign row_push = advance & y_valid & (y_item == ITEM_ROW_END) & row_measured;

    clock_gate row_gate (
        .clk       (clk),
        .enable    (rst | (phase == RANK_DRAIN) | load_element),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
        if (rst || phase == RANK_DRAIN) begin
            row_measured <= 1'b0;
        end else if ((y_item == ITEM_EMIT) && y_matched) begin
            row_measured <= 1'b1;
        end
        if (phase == RANK_DRAIN) begin
            row_first <= write_pointer[8:0];
        end
    end

    clock_gate entry_gate (
        .clk       (clk),
        .enable    (row_push | rows_done),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    logic       entry_valid;
    logic       entry_marker;
    logic       entry_parity;
    logic [8:0] entry_base;
    logic [8:0] entry_first;
    logic [5:0] entry_count;

    always_ff @(posedge entry_clk) begin
        entry_marker <= rows_done;
        entry_parity <= rows_done ? frame[0] : bank_frame[0];
        entry_base   <= bank_base;
        entry_first  <= row_first;
        entry_count  <= 6'(live_count);
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= row_push | rows_done;
        end
    end

    assign row_entry = '{valid: entry_valid, marker: entry_marker, parity: entry_parity, base: entry_base,
                         first: entry_first, count: entry_count};

    // ------------------------------------------------------------------------
    // Frame facts and status
    // ------------------------------------------------------------------------

    for (genvar p = 0; p < 2; p++) begin : frame_fact
        logic        fact_clk;
        logic [15:0] stored_number;
        logic [1:0]  stored_errors;

        clock_gate fact_gate (
            .clk       (clk),
            .enable    (frame_end & (frame_parity == p[0])),
            .scan_en   (scan_en),
            .gated_clk (fact_clk)
        );

        always_ff @(posedge fact_clk) begin
            stored_number <= frame_number;
            stored_errors <= frame_errors;
        end

        assign frame_numbers[p] = stored_number;
        assign input_errors[p]  = stored_errors;
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            busy <= '0;
        end else begin
            if (trailer_taken) begin
                busy[frame[0]] <= 1'b0;
            end
            if (frame_start) begin
                busy[frame_parity] <= 1'b1;
            end
        end
    end

    // The status leaves with the trailer, straight from the output stage
    assign status_valid      = trailer_taken;
    assign status_frame      = out_word[15:0];
    assign status_records    = out_word[26:16];
    assign status_untracked  = out_word[36:27];
    assign status_errors     = out_word[40:37];
    assign status_list_count = written;

    // ------------------------------------------------------------------------
    // Control clock
    // ------------------------------------------------------------------------

    logic control_enable;

    assign control_enable = rst
                          | issue | x_valid | y_valid
                          | load_element | load_tail | load_trailer | out_record | out_entry | out_trailer
                          | (hold_next != hold_input)
                          | lookup_valid | lookup_done
                          | row_push | rows_done | entry_valid
                          | trailer_taken | frame_start;

    clock_gate control_gate (
        .clk       (clk),
        .enable    (control_enable),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

endmodule
