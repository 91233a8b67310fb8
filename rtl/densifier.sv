// ============================================================================
// densifier.sv
// Dense depth grid from the measured spot rows
// ============================================================================

module densifier
    import tof_pkg::*;
#(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  frame_cfg_t  cfg_even,
    input  frame_cfg_t  cfg_odd,

    // Frame starts, from the tap combiner
    input  logic        frame_start,
    input  logic        frame_parity,

    // Guide bins, from the peak detector
    input  guide_word_t guide,

    // Spot rows and frame ends from the tracker's write-back. A row is sent
    // only while queue_ready is high.
    input  row_entry_t    row_entry,
    output logic          queue_ready,

    // Guide lookups of the write-back
    input  guide_lookup_t lookup,
    output logic          lookup_done,
    output logic [3:0]    lookup_value,

    // Row reads from the list
    output logic          row_read_start,
    output logic [8:0]    row_read_first,
    output logic [5:0]    row_read_count,
    input  list_load_t    row_read,

    // List stores, for the retention check alone
    input  logic          list_store,
    input  logic [8:0]    list_store_address,

    // Dense beats, toward dense_output
    output logic        beat_valid,
    output logic [63:0] beat_data,
    output logic        beat_last,
    output logic        beat_first,
    input  logic        beat_ready,

    // Input backpressure and trailing work
    output logic        hold_input,
    output logic [1:0]  busy
);

    localparam logic [5:0] RING_ROWS    = 6'(GUIDE_RING);
    localparam logic [7:0] COLUMNS_LAST = 8'd159;
    localparam logic [5:0] BEATS_LAST   = 6'd39;

    // Ring slot of a bin row, from the slot of bin row 0 of its frame
    function automatic logic [5:0] ring_slot(input logic [5:0] first, input logic [6:0] row);
        logic [7:0] sum;
        logic [1:0] wraps;

        sum   = {2'b00, first} + {1'b0, row};
        wraps = 2'(sum >= 8'(RING_ROWS)) + 2'(sum >= 8'(2 * RING_ROWS)) + 2'(sum >= 8'(3 * RING_ROWS));
        return 6'(sum - 8'(RING_ROWS) * {6'd0, wraps});
    endfunction

    // First word of a ring slot, ten words a slot
    function automatic logic [8:0] slot_word(input logic [5:0] slot);
        return {slot, 3'b000} + {2'b00, slot, 1'b0};
    endfunction

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    guide_word_t guide_in;
    row_entry_t  entry_in;
    logic        guide_in_clk;
    logic        entry_in_clk;
    logic        control_clk;

    clock_gate guide_in_gate (
        .clk       (clk),
        .enable    (guide.valid | guide_in.valid | rst),
        .scan_en   (scan_en),
        .gated_clk (guide_in_clk)
    );

    always_ff @(posedge guide_in_clk) begin
        guide_in <= guide;
        if (rst) begin
            guide_in.valid <= 1'b0;
        end
    end

    clock_gate entry_in_gate (
        .clk       (clk),
        .enable    (row_entry.valid | entry_in.valid | rst),
        .scan_en   (scan_en),
        .gated_clk (entry_in_clk)
    );

    always_ff @(posedge entry_in_clk) begin
        entry_in <= row_entry;
        if (rst) begin
            entry_in.valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Row queue
    // ------------------------------------------------------------------------

    // Written-back rows wait here in order, each frame's rows followed by
    // its end marker. A row leaves as its load starts, a marker at once.
    localparam int QUEUE_BITS = $clog2(ROW_QUEUE);

    logic [QUEUE_BITS-1:0] queue_head;
    logic [QUEUE_BITS-1:0] queue_tail;
    logic [QUEUE_BITS:0]   queue_count;
    logic                  queue_push;
    logic                  queue_pop;
    logic                  head_valid;
    row_entry_t            head;
    row_entry_t            queue_entry [ROW_QUEUE];
    logic                  marker_pop;
    logic                  load_start;
    logic                  queue_clk;
    logic                  queue_ready_next;

    assign queue_push = entry_in.valid;
    assign head_valid = queue_count != '0;
    assign marker_pop = head_valid & head.marker;

    // The head pointer never passes the last slot, but its spare codes read
    // slot 0 so that no read passes the end of the queue.
    always_comb begin
        head = queue_entry[0];
        for (int q = 1; q < ROW_QUEUE; q++) begin
            if (queue_head == QUEUE_BITS'(q)) begin
                head = queue_entry[q];
            end
        end
    end
    assign queue_pop  = marker_pop | load_start;

    clock_gate queue_gate (
        .clk       (clk),
        .enable    (rst | queue_push | queue_pop | row_entry.valid | (queue_ready != queue_ready_next)),
        .scan_en   (scan_en),
        .gated_clk (queue_clk)
    );

    // Room is counted with the rows on their way, and a row is sent only a
    // few cycles after the writer saw room, so no push finds the queue full.
    logic [QUEUE_BITS+1:0] queue_taken;

    assign queue_taken      = {1'b0, queue_count} + (QUEUE_BITS+2)'(entry_in.valid) + (QUEUE_BITS+2)'(row_entry.valid);
    assign queue_ready_next = queue_taken < (QUEUE_BITS+2)'(ROW_QUEUE);

    always_ff @(posedge queue_clk) begin
        if (rst) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
            queue_ready <= 1'b0;
        end else begin
            queue_count <= queue_count + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(queue_pop);
            queue_ready <= queue_ready_next;
            if (queue_push) begin
                queue_tail <= (queue_tail == QUEUE_BITS'(ROW_QUEUE - 1)) ? '0 : queue_tail + 1'b1;
            end
            if (queue_pop) begin
                queue_head <= (queue_head == QUEUE_BITS'(ROW_QUEUE - 1)) ? '0 : queue_head + 1'b1;
            end
        end
    end

    for (genvar q = 0; q < ROW_QUEUE; q++) begin : slot
        logic       slot_clk;
        row_entry_t slot_entry;

        clock_gate slot_gate (
            .clk       (clk),
            .enable    (queue_push & (queue_tail == QUEUE_BITS'(q))),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_entry <= entry_in;
        end

        assign queue_entry[q] = slot_entry;
    end

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    // A frame is active from its first beat to its last grid row's issue
    logic        current_parity;
    logic [1:0]  active;
    logic [1:0]  rows_done;
    logic        frame_finish;
    logic [6:0]  grid_rows;
    logic [15:0] fill_depth;

    assign grid_rows  = current_parity ? cfg_odd.height[8:2] : cfg_even.height[8:2];
    assign fill_depth = current_parity ? cfg_odd.fill_depth : cfg_even.fill_depth;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            current_parity <= 1'b0;
            active         <= '0;
            rows_done      <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (frame_start && frame_parity == 1'(p)) begin
                    active[p] <= 1'b1;
                end else if (frame_finish && current_parity == 1'(p)) begin
                    active[p] <= 1'b0;
                end
                if (marker_pop && head.parity == 1'(p)) begin
                    rows_done[p] <= 1'b1;
                end else if (frame_finish && current_parity == 1'(p)) begin
                    rows_done[p] <= 1'b0;
                end
            end
            if (frame_finish) begin
                current_parity <= ~current_parity;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Guide ring bookkeeping
    // ------------------------------------------------------------------------

    // Slots taken in arrival order, freed from the tail
    logic [5:0] ring_count;
    logic [5:0] next_slot;
    logic [8:0] next_word;
    logic [8:0] row_word;
    logic [5:0] first_slot    [2];
    logic [6:0] rows_complete [2];
    logic       tail_parity;
    logic [6:0] tail_row;
    logic       ring_new_row;
    logic       ring_free;
    logic [8:0] guide_address;
    logic [6:0] tail_rows;

    assign ring_new_row  = guide_in.valid & (guide_in.index == 4'd0);
    assign guide_address = (ring_new_row ? next_word : row_word) + {5'd0, guide_in.index};
    assign tail_rows     = tail_parity ? cfg_odd.height[8:2] : cfg_even.height[8:2];

    always_ff @(posedge control_clk) begin
        if (rst) begin
            ring_count    <= '0;
            next_slot     <= '0;
            next_word     <= '0;
            tail_parity   <= 1'b0;
            tail_row      <= '0;
            rows_complete <= '{default: '0};
        end else begin
            ring_count <= ring_count + {5'd0, ring_new_row} - {5'd0, ring_free};

            if (ring_new_row) begin
                if (next_slot == RING_ROWS - 6'd1) begin
                    next_slot <= '0;
                    next_word <= '0;
                end else begin
                    next_slot <= next_slot + 6'd1;
                    next_word <= next_word + 9'd10;
                end
            end

            if (ring_free) begin
                if (tail_row == tail_rows - 7'd1) begin
                    tail_row    <= '0;
                    tail_parity <= ~tail_parity;
                end else begin
                    tail_row <= tail_row + 7'd1;
                end
            end

            for (int p = 0; p < 2; p++) begin
                if (frame_start && frame_parity == 1'(p)) begin
                    rows_complete[p] <= '0;
                end else if (guide_in.valid && guide_in.index == 4'd9 && guide_in.parity == 1'(p)) begin
                    rows_complete[p] <= guide_in.row + 7'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ring_new_row) begin
            row_word <= next_word;
            if (guide_in.row == 7'd0) begin
                first_slot[guide_in.parity] <= next_slot;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row loads
    // ------------------------------------------------------------------------

    // Two row buffers take the queued rows in turn. A buffer is held from its
    // load until the band below its row has been issued, and a load reads
    // the row's entries from the list and keeps the measured ones.
    logic [1:0]  held;
    logic [1:0]  loaded;
    logic        load_active;
    logic        load_buffer;
    logic        load_first;
    logic        load_end;
    logic [1:0]  row_parity;
    logic [8:0]  row_base       [2];
    logic [5:0]  row_count      [2];
    logic [1:0]  row_write;
    logic [1:0]  row_release;

    assign load_start = head_valid & ~head.marker & ~load_active & ~held[load_buffer];
    assign load_end   = row_read.valid & row_read.last;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            row_write[b] = row_read.valid & row_read.measured & (load_buffer == 1'(b));
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            held           <= '0;
            loaded         <= '0;
            load_active    <= 1'b0;
            load_buffer    <= 1'b0;
            load_first     <= 1'b0;
            row_read_start <= 1'b0;
        end else begin
            row_read_start <= load_start;
            if (load_start) begin
                load_active <= 1'b1;
                load_first  <= 1'b1;
            end else if (row_write[load_buffer]) begin
                load_first <= 1'b0;
            end
            if (load_end) begin
                load_active <= 1'b0;
                load_buffer <= ~load_buffer;
            end
            for (int b = 0; b < 2; b++) begin
                if (row_release[b]) begin
                    held[b] <= 1'b0;
                end else if (load_start && load_buffer == 1'(b)) begin
                    held[b] <= 1'b1;
                end
                if (load_start && load_buffer == 1'(b)) begin
                    loaded[b] <= 1'b0;
                end else if (load_end && load_buffer == 1'(b)) begin
                    loaded[b] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_start) begin
            row_parity[load_buffer] <= head.parity;
            row_base[load_buffer]   <= head.base;
            row_read_first          <= head.first;
            row_read_count          <= head.count;
        end
    end

    // ------------------------------------------------------------------------
    // Row buffers
    // ------------------------------------------------------------------------

    logic [1:0]  sweep_start;
    logic [1:0]  sweep_step;
    logic [1:0]  left_valid;
    logic [9:0]  left_x         [2];
    logic [1:0]  left_dy        [2];
    logic [15:0] left_depth     [2];
    logic [3:0]  left_guide     [2];
    logic [1:0]  right_valid;
    logic [9:0]  right_x        [2];
    logic [1:0]  right_dy       [2];
    logic [15:0] right_depth    [2];
    logic [3:0]  right_guide    [2];

    for (genvar b = 0; b < 2; b++) begin : row
        densifier_row #(
            .LANES (LANES)
        ) buffer (
            .clk         (clk),
            .rst         (rst),
            .scan_en     (scan_en),
            .write_valid (row_write[b]),
            .write_first (load_first),
            .write_x     (row_read.x),
            .write_dy    (row_read.y_low - row_base[b][1:0]),
            .write_depth (row_read.depth),
            .write_guide (row_read.guide),
            .count       (row_count[b]),
            .sweep_start (sweep_start[b]),
            .sweep_step  (sweep_step[b]),
            .left_valid  (left_valid[b]),
            .left_x      (left_x[b]),
            .left_dy     (left_dy[b]),
            .left_depth  (left_depth[b]),
            .left_guide  (left_guide[b]),
            .right_valid (right_valid[b]),
            .right_x     (right_x[b]),
            .right_dy    (right_dy[b]),
            .right_depth (right_depth[b]),
            .right_guide (right_guide[b])
        );
    end

    // ------------------------------------------------------------------------
    // Guide lookups of the write-back
    // ------------------------------------------------------------------------

    // Capture, slot, address and wait, read, value: a request enters every
    // cycle and the values leave in request order. The writer holds at most
    // GUIDE_LOOKUPS requests on their way, which the wait queue takes whole,
    // so no stage before it ever stops.
    localparam int WAITS = GUIDE_LOOKUPS;

    typedef struct packed {
        logic [8:0] address;
        logic       parity;
        logic [6:0] row;
        logic [3:0] nibble;
    } lookup_wait_t;

    logic         capture_valid;
    logic         capture_parity;
    logic [6:0]   capture_row;
    logic [7:0]   capture_column;
    logic         capture_clk;
    logic         lookup_slot_valid;
    logic         lookup_parity;
    logic [6:0]   lookup_row;
    logic [7:0]   lookup_column;
    logic [5:0]   lookup_slot;
    logic         lookup_clk;
    lookup_wait_t arriving;
    logic         arriving_complete;
    logic         lookup_request;
    logic         lookup_grant;
    logic [8:0]   lookup_address;
    logic         read_valid;
    logic [WAITS-1:0] wait_valid;
    logic [3:0]   read_nibble;
    logic         value_clk;
    logic [63:0]  ring_read_data;

    // The pipeline's gates hang behind one gate, open while a lookup is
    // on its way
    logic lookups_clk;

    clock_gate lookups_gate (
        .clk       (clk),
        .enable    (lookup.valid | capture_valid | lookup_slot_valid | wait_valid[0] | read_valid),
        .scan_en   (scan_en),
        .gated_clk (lookups_clk)
    );

    // Capture
    clock_gate capture_gate (
        .clk       (lookups_clk),
        .enable    (lookup.valid),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_parity <= lookup.parity;
        capture_row    <= lookup.row;
        capture_column <= lookup.column;
    end

    // Slot
    clock_gate lookup_gate (
        .clk       (lookups_clk),
        .enable    (capture_valid),
        .scan_en   (scan_en),
        .gated_clk (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
        lookup_parity <= capture_parity;
        lookup_row    <= capture_row;
        lookup_column <= capture_column;
        lookup_slot   <= ring_slot(first_slot[capture_parity], capture_row);
    end

    // Address, into the wait queue
    assign arriving = '{address: slot_word(lookup_slot) + {5'd0, lookup_column[7:4]},
                        parity:  lookup_parity,
                        row:     lookup_row,
                        nibble:  lookup_column[3:0]};
    assign arriving_complete = rows_complete[lookup_parity] > lookup_row;

    // Wait queue. The head is slot 0, so that the ring port sees registers
    // alone. The queue shifts on a grant, and a bin row counts as complete
    // one cycle after the ring has taken it.
    lookup_wait_t      waiting      [WAITS];
    lookup_wait_t      shifted      [WAITS];
    logic [WAITS-1:0]  shifted_valid;
    lookup_wait_t      waiting_next [WAITS];
    logic [WAITS-1:0]  wait_valid_next;
    logic [WAITS:0]    filled;
    logic [WAITS-1:0]  take;
    logic              head_complete;
    logic              head_complete_next;
    logic              wait_clk;

    for (genvar k = 0; k < WAITS; k++) begin : wait_entry
        if (k < WAITS - 1) begin : inner
            assign shifted[k]       = lookup_grant ? waiting[k + 1] : waiting[k];
            assign shifted_valid[k] = lookup_grant ? wait_valid[k + 1] : wait_valid[k];
        end else begin : last
            assign shifted[k]       = waiting[k];
            assign shifted_valid[k] = ~lookup_grant & wait_valid[k];
        end
    end

    // An arriving request takes the first free entry after the shift
    assign filled = {shifted_valid, 1'b1};

    always_comb begin
        for (int k = 0; k < WAITS; k++) begin
            take[k]            = lookup_slot_valid & filled[k] & ~filled[k + 1];
            waiting_next[k]    = take[k] ? arriving : shifted[k];
            wait_valid_next[k] = take[k] | shifted_valid[k];
        end
    end

    // Both candidates for the next head are compared ahead of the grant
    logic head_stays;
    logic head_moves;

    assign head_stays         = rows_complete[waiting[0].parity] > waiting[0].row;
    assign head_moves         = rows_complete[waiting[1].parity] > waiting[1].row;
    assign head_complete_next = take[0] ? arriving_complete : lookup_grant ? head_moves : head_stays;

    clock_gate wait_gate (
        .clk       (lookups_clk),
        .enable    (lookup_slot_valid | wait_valid[0]),
        .scan_en   (scan_en),
        .gated_clk (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
        waiting       <= waiting_next;
        head_complete <= head_complete_next;
        read_nibble   <= waiting[0].nibble;
    end

    assign lookup_request = wait_valid[0] & head_complete;
    assign lookup_address = waiting[0].address;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            capture_valid <= 1'b0;
            lookup_slot_valid    <= 1'b0;
            wait_valid    <= '0;
            read_valid    <= 1'b0;
            lookup_done   <= 1'b0;
        end else begin
            capture_valid <= lookup.valid;
            lookup_slot_valid    <= capture_valid;
            wait_valid    <= wait_valid_next;
            read_valid    <= lookup_grant;
            lookup_done   <= read_valid;
        end
    end

    // Read, then value
    clock_gate value_gate (
        .clk       (lookups_clk),
        .enable    (read_valid),
        .scan_en   (scan_en),
        .gated_clk (value_clk)
    );

    always_ff @(posedge value_clk) begin
        lookup_value <= ring_read_data[{read_nibble, 2'b00} +: 4];
    end

    // ------------------------------------------------------------------------
    // Bands
    // ------------------------------------------------------------------------

    // Band sequence of a frame
    typedef enum logic [2:0] {
        BAND_WAIT,
        BAND_ROW_START,
        BAND_ADDRESS,
        BAND_RUN,
        BAND_FILL
    } band_state_t;

    typedef enum logic [1:0] {
        KIND_TOP,
        KIND_MID,
        KIND_LAST
    } band_kind_t;

    // The oldest buffer holds the frame's first row until the top band is
    // done, and then the upper row of each band.
    band_state_t       band_state;
    band_kind_t        band_kind;
    logic              past_top;
    logic              oldest;
    logic [1:0]        band_use;
    logic [6:0]        band_end;
    logic [6:0]        grid_row;
    logic [7:0]        grid_column;
    logic [7:0]        grid_column_next;
    logic [9:0]        point_x;
    logic [9:0]        point_x_next;
    logic signed [9:0] offset      [2];
    logic              row_kept;
    logic [5:0]        row_slot;
    logic [8:0]        row_first_word;
    logic [5:0]        fill_beat;

    logic              lower_buffer;
    logic              lower_row;
    logic              lower_known;
    logic signed [7:0] keep_low;
    logic [6:0]        lower_end;
    logic              band_done;
    logic              point_issue;
    logic              fill_issue;
    logic              pipe_empty;
    logic [8:0]        point_y;

    assign lower_buffer = past_top ? ~oldest : oldest;
    assign lower_row    = held[lower_buffer] & (row_parity[lower_buffer] == current_parity);
    assign lower_known  = lower_row | rows_done[current_parity];
    assign lower_end    = 7'(({1'b0, row_base[lower_buffer]} + 10'd1) >> 2);
    assign point_y      = {grid_row, 2'b10};

    // First kept grid row of the band
    always_comb begin
        if (lower_row) begin
            keep_low = $signed({1'b0, row_base[lower_buffer][8:2]}) - $signed(8'(GUIDE_KEEP));
        end else if (past_top) begin
            keep_low = $signed({1'b0, grid_rows}) - $signed(8'(GUIDE_KEEP + 1));
        end else begin
            keep_low = 8'sd127;
        end
    end

    // Band ends, including a top band without grid rows
    always_comb begin
        band_done = 1'b0;
        if (band_state == BAND_WAIT) begin
            band_done = lower_row & loaded[lower_buffer] & ~past_top & (grid_row >= lower_end);
        end else if (band_state == BAND_RUN) begin
            band_done = point_issue & (grid_column == COLUMNS_LAST) & (grid_row + 7'd1 == band_end);
        end
    end

    always_comb begin
        row_release = '0;
        if (band_done && band_kind != KIND_TOP && (band_state == BAND_RUN)) begin
            row_release[oldest] = 1'b1;
        end
    end

    assign frame_finish = (band_done & (band_kind == KIND_LAST) & (band_state == BAND_RUN))
                        | (fill_issue & (fill_beat == BEATS_LAST) & (grid_row + 7'd1 == grid_rows));

    always_ff @(posedge control_clk) begin
        if (rst) begin
            band_state <= BAND_WAIT;
            band_kind  <= KIND_TOP;
            past_top   <= 1'b0;
            oldest     <= 1'b0;
            band_use   <= '0;
            band_end   <= '0;
            grid_row   <= '0;
            fill_beat  <= '0;
        end else begin
            case (band_state)
                BAND_WAIT: begin
                    if (band_done) begin
                        past_top <= 1'b1;
                    end else if (lower_row && loaded[lower_buffer]) begin
                        band_kind  <= past_top ? KIND_MID : KIND_TOP;
                        band_use   <= past_top ? 2'b11 : (oldest ? 2'b10 : 2'b01);
                        band_end   <= lower_end;
                        band_state <= BAND_ROW_START;
                    end else if (!lower_row && rows_done[current_parity]) begin
                        if (past_top) begin
                            band_kind  <= KIND_LAST;
                            band_use   <= oldest ? 2'b10 : 2'b01;
                            band_end   <= grid_rows;
                            band_state <= BAND_ROW_START;
                        end else begin
                            band_state <= BAND_FILL;
                        end
                    end
                end

                BAND_ROW_START: begin
                    band_state <= BAND_ADDRESS;
                end

                BAND_ADDRESS: begin
                    band_state <= BAND_RUN;
                end

                BAND_RUN: begin
                    if (point_issue && grid_column == COLUMNS_LAST) begin
                        if (band_done) begin
                            band_state <= BAND_WAIT;
                            case (band_kind)
                                KIND_TOP: begin
                                    past_top <= 1'b1;
                                    grid_row <= grid_row + 7'd1;
                                end
                                KIND_MID: begin
                                    oldest   <= ~oldest;
                                    grid_row <= grid_row + 7'd1;
                                end
                                default: begin
                                    oldest   <= ~oldest;
                                    past_top <= 1'b0;
                                    grid_row <= '0;
                                end
                            endcase
                        end else begin
                            band_state <= BAND_ROW_START;
                            grid_row   <= grid_row + 7'd1;
                        end
                    end
                end

                default: begin
                    if (fill_issue) begin
                        if (fill_beat == BEATS_LAST) begin
                            fill_beat <= '0;
                            if (frame_finish) begin
                                grid_row   <= '0;
                                band_state <= BAND_WAIT;
                            end else begin
                                grid_row <= grid_row + 7'd1;
                            end
                        end else begin
                            fill_beat <= fill_beat + 6'd1;
                        end
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Grid rows
    // ------------------------------------------------------------------------

    // Row start
    assign sweep_start = (band_state == BAND_ROW_START) ? band_use : 2'b00;

    always_ff @(posedge clk) begin
        if (band_state == BAND_ROW_START) begin
            row_kept    <= $signed({1'b0, grid_row}) >= keep_low;
            row_slot    <= ring_slot(first_slot[current_parity], grid_row);
            offset[0]   <= $signed({1'b0, point_y}) - $signed({1'b0, row_base[0]});
            offset[1]   <= $signed({1'b0, point_y}) - $signed({1'b0, row_base[1]});
        end
        if (band_state == BAND_ADDRESS) begin
            row_first_word <= slot_word(row_slot);
        end
    end

    assign grid_column_next = grid_column + 8'd1;
    assign point_x          = {grid_column, 2'b10};
    assign point_x_next     = {grid_column_next, 2'b10};

    always_ff @(posedge clk) begin
        if (rst) begin
            grid_column <= '0;
        end else if (band_state == BAND_ROW_START) begin
            grid_column <= '0;
        end else if (point_issue) begin
            grid_column <= grid_column_next;
        end
    end

    // ------------------------------------------------------------------------
    // Guide words of the grid row
    // ------------------------------------------------------------------------

    // Word in use and the next one
    logic        guide_current_valid;
    logic        guide_next_valid;
    logic [63:0] guide_current;
    logic [63:0] guide_next;
    logic [3:0]  guide_word;
    logic        guide_pending;
    logic        point_request;
    logic        point_grant;
    logic [8:0]  point_address;
    logic        guide_pop;
    logic        guide_current_load;
    logic        guide_next_load;
    logic        guide_current_clk;
    logic        guide_next_clk;
    logic [1:0]  guide_held;

    assign guide_held    = {1'b0, guide_current_valid} + {1'b0, guide_next_valid} + {1'b0, guide_pending};
    assign point_request = (band_state == BAND_RUN) & row_kept & (rows_complete[current_parity] > grid_row)
                         & (guide_word != 4'd10) & (guide_held < 2'd2);
    assign point_address = row_first_word + {5'd0, guide_word};
    assign guide_pop     = point_issue & row_kept & (grid_column[3:0] == 4'd15);

    assign guide_current_load = (guide_pending & (~guide_current_valid | (guide_pop & ~guide_next_valid)))
                              | (guide_pop & guide_next_valid);
    assign guide_next_load    = guide_pending & guide_current_valid & ~(guide_pop & ~guide_next_valid);

    always_ff @(posedge control_clk) begin
        if (rst) begin
            guide_current_valid <= 1'b0;
            guide_next_valid    <= 1'b0;
            guide_word          <= '0;
            guide_pending       <= 1'b0;
        end else begin
            guide_pending <= point_grant;
            if (band_state == BAND_ROW_START) begin
                guide_current_valid <= 1'b0;
                guide_next_valid    <= 1'b0;
                guide_word          <= '0;
            end else begin
                if (point_grant) begin
                    guide_word <= guide_word + 4'd1;
                end
                if (guide_current_load) begin
                    guide_current_valid <= 1'b1;
                end else if (guide_pop) begin
                    guide_current_valid <= 1'b0;
                end
                if (guide_next_load) begin
                    guide_next_valid <= 1'b1;
                end else if (guide_pop) begin
                    guide_next_valid <= 1'b0;
                end
            end
        end
    end

    clock_gate guide_current_gate (
        .clk       (clk),
        .enable    (guide_current_load),
        .scan_en   (scan_en),
        .gated_clk (guide_current_clk)
    );

    always_ff @(posedge guide_current_clk) begin
        if (guide_pop && guide_next_valid) begin
            guide_current <= guide_next;
        end else begin
            guide_current <= ring_read_data;
        end
    end

    clock_gate guide_next_gate (
        .clk       (clk),
        .enable    (guide_next_load),
        .scan_en   (scan_en),
        .gated_clk (guide_next_clk)
    );

    always_ff @(posedge guide_next_clk) begin
        guide_next <= ring_read_data;
    end

    // ------------------------------------------------------------------------
    // Point issue
    // ------------------------------------------------------------------------

    // Each sweep steps ahead while a point issues, so that one point can
    // leave every cycle unless two spots of a row fall between two points.
    logic [1:0]  sweep_late;
    logic [1:0]  sweep_ahead;
    logic [9:0]  spot_x      [4];
    logic [1:0]  spot_dy     [4];
    logic [15:0] spot_depth  [4];
    logic [3:0]  spot_guide  [4];
    logic [3:0]  point_guide;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            sweep_late[b]  = band_use[b] & right_valid[b] & (right_x[b] <= point_x);
            sweep_ahead[b] = band_use[b] & right_valid[b] & (right_x[b] <= point_x_next);
        end
    end

    assign point_issue = (band_state == BAND_RUN) & (sweep_late == 2'b00)
                       & (~row_kept | guide_current_valid) & beat_ready;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            if (band_state != BAND_RUN) begin
                sweep_step[b] = 1'b0;
            end else if (point_issue) begin
                sweep_step[b] = sweep_ahead[b];
            end else begin
                sweep_step[b] = sweep_late[b];
            end
        end
    end

    // Missing side taken from the other spot
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            if (left_valid[b]) begin
                spot_x[2*b]     = left_x[b];
                spot_dy[2*b]    = left_dy[b];
                spot_depth[2*b] = left_depth[b];
                spot_guide[2*b] = left_guide[b];
            end else begin
                spot_x[2*b]     = right_x[b];
                spot_dy[2*b]    = right_dy[b];
                spot_depth[2*b] = right_depth[b];
                spot_guide[2*b] = right_guide[b];
            end
            if (right_valid[b]) begin
                spot_x[2*b+1]     = right_x[b];
                spot_dy[2*b+1]    = right_dy[b];
                spot_depth[2*b+1] = right_depth[b];
                spot_guide[2*b+1] = right_guide[b];
            end else begin
                spot_x[2*b+1]     = left_x[b];
                spot_dy[2*b+1]    = left_dy[b];
                spot_depth[2*b+1] = left_depth[b];
                spot_guide[2*b+1] = left_guide[b];
            end
        end
    end

    assign point_guide = guide_current[{grid_column[3:0], 2'b00} +: 4];

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    logic        sums_valid;
    logic        sums_last;
    logic        sums_first;
    logic [29:0] numerator;
    logic [14:0] denominator;
    logic        point_busy;
    logic        quotient_valid;
    logic        quotient_last;
    logic        quotient_first;
    logic [15:0] quotient;
    logic        divider_busy;

    densifier_point point (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .advance     (beat_ready),
        .in_valid    (point_issue),
        .in_last     (grid_column == COLUMNS_LAST),
        .in_first    ((grid_row == 7'd0) & (grid_column == 8'd3)),
        .point_x     (point_x),
        .offset_a    (offset[0]),
        .offset_b    (offset[1]),
        .point_guide (point_guide),
        .kept        (row_kept),
        .use_row     (band_use),
        .spot_x      (spot_x),
        .spot_dy     (spot_dy),
        .spot_depth  (spot_depth),
        .spot_guide  (spot_guide),
        .out_valid   (sums_valid),
        .out_last    (sums_last),
        .out_first   (sums_first),
        .numerator   (numerator),
        .denominator (denominator),
        .busy        (point_busy)
    );

    densifier_divider divider (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .advance     (beat_ready),
        .in_valid    (sums_valid),
        .in_last     (sums_last),
        .in_first    (sums_first),
        .numerator   (numerator),
        .denominator (denominator),
        .out_valid   (quotient_valid),
        .out_last    (quotient_last),
        .out_first   (quotient_first),
        .quotient    (quotient),
        .busy        (divider_busy)
    );

    // ------------------------------------------------------------------------
    // Beats
    // ------------------------------------------------------------------------

    // A frame without rows sends its fill beats from here, one a cycle,
    // once the points of the frame before have left the pipe.
    logic [1:0]  beat_position;
    logic [47:0] beat_points;
    logic        beat_points_clk;
    logic        fill_valid;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            pipe_empty <= 1'b1;
        end else begin
            pipe_empty <= ~point_busy & ~divider_busy & (beat_position == 2'd0) & ~point_issue;
        end
    end

    assign fill_valid = (band_state == BAND_FILL) & pipe_empty;
    assign fill_issue = fill_valid & beat_ready;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            beat_position <= '0;
        end else if (beat_ready && quotient_valid) begin
            beat_position <= beat_position + 2'd1;
        end
    end

    clock_gate beat_points_gate (
        .clk       (clk),
        .enable    (beat_ready & quotient_valid & (beat_position != 2'd3)),
        .scan_en   (scan_en),
        .gated_clk (beat_points_clk)
    );

    always_ff @(posedge beat_points_clk) begin
        beat_points <= {quotient, beat_points[47:16]};
    end

    assign beat_valid = fill_valid | (quotient_valid & (beat_position == 2'd3));
    assign beat_data  = fill_valid ? {4{fill_depth}} : {quotient, beat_points};
    assign beat_last  = fill_valid ? (fill_beat == BEATS_LAST) : quotient_last;
    assign beat_first = fill_valid ? ((grid_row == 7'd0) & (fill_beat == 6'd0)) : quotient_first;

    // ------------------------------------------------------------------------
    // Ring port
    // ------------------------------------------------------------------------

    // One access a cycle over both memories: bin writes first, since the
    // peak detector cannot wait, then the grid row's words, then the lookup.
    logic        ring_write;
    logic        ring_access;
    logic [8:0]  ring_address;
    logic        read_strip;
    logic [63:0] strip_read_data [2];

    assign ring_write  = guide_in.valid;
    assign point_grant = point_request & ~ring_write;
    assign lookup_grant = lookup_request & ~ring_write & ~point_request;
    assign ring_access  = ring_write | point_grant | lookup_grant;

    always_comb begin
        if (ring_write) begin
            ring_address = guide_address;
        end else if (point_request) begin
            ring_address = point_address;
        end else begin
            ring_address = lookup_address;
        end
    end

    always_ff @(posedge control_clk) begin
        read_strip <= ring_address[8];
    end

    assign ring_read_data = read_strip ? strip_read_data[1] : strip_read_data[0];

    logic [1:0]  strip_enable;
    logic [1:0]  strip_clk;
    logic [63:0] guide_bins;

    // The bins are taken by position: their field name is a keyword to some
    // readers.
    assign guide_bins = guide_in[63:0];

    assign strip_enable[0] = ring_access & ~ring_address[8];
    assign strip_enable[1] = ring_access & ring_address[8];

    clock_gate strip_0_gate (
        .clk       (clk),
        .enable    (strip_enable[0]),
        .scan_en   (scan_en),
        .gated_clk (strip_clk[0])
    );

    sram_256x64 guide_strip_0 (
        .clk        (strip_clk[0]),
        .scan_en    (scan_en),
        .enable     (strip_enable[0]),
        .write      (ring_write),
        .address    (ring_address[7:0]),
        .write_data (guide_bins),
        .read_data  (strip_read_data[0])
    );

    clock_gate strip_1_gate (
        .clk       (clk),
        .enable    (strip_enable[1]),
        .scan_en   (scan_en),
        .gated_clk (strip_clk[1])
    );

    sram_256x64 guide_strip_1 (
        .clk        (strip_clk[1]),
        .scan_en    (scan_en),
        .enable     (strip_enable[1]),
        .write      (ring_write),
        .address    (ring_address[7:0]),
        .write_data (guide_bins),
        .read_data  (strip_read_data[1])
    );

    // ------------------------------------------------------------------------
    // Ring tail and input backpressure
    // ------------------------------------------------------------------------

    // A tail row of the frame being filled is free once its grid row has
    // been issued, or once the band it lies in is known and it lies more than
    // 24 bin rows above the band's lower row. While that row is unknown, the
    // tail is dropped only with the ring full. The next lower row is then
    // still in the writer, or queued a few cycles before its load, and the
    // newest bin row lies less than 26 bin rows below it: a row queued while
    // the band before it ran finds at most 27 rows held, since that band
    // keeps the ring within 26 bin rows of its own lower row. The dropped
    // tail, 50 rows above the newest, can therefore never be kept.
    logic       tail_current;
    logic       tail_free;
    logic       tail_droppable;
    logic       hold_input_next;
    logic [1:0] busy_next;

    assign tail_current = active[tail_parity] & (tail_parity == current_parity);

    always_comb begin
        if (!active[tail_parity]) begin
            tail_free = 1'b1;
        end else if (tail_parity != current_parity) begin
            tail_free = 1'b0;
        end else if (tail_row < grid_row) begin
            tail_free = 1'b1;
        end else if (lower_known) begin
            tail_free = $signed({1'b0, tail_row}) < keep_low;
        end else begin
            tail_free = ring_count == RING_ROWS;
        end
    end

    assign ring_free      = (ring_count != 6'd0) & tail_free;
    assign tail_droppable = tail_free | (tail_current & ~lower_known & (ring_count != RING_ROWS));

    // At most one more bin row can start once the input stops
    always_comb begin
        hold_input_next = (ring_count >= RING_ROWS - 6'd1) & ~tail_droppable;
        for (int p = 0; p < 2; p++) begin
            busy_next[p] = active[p] | ((ring_count != 6'd0) & (tail_parity == 1'(p)));
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            hold_input <= 1'b0;
            busy       <= '0;
        end else begin
            hold_input <= hold_input_next;
            busy       <= busy_next;
        end
    end

    // ------------------------------------------------------------------------
    // Control clock
    // ------------------------------------------------------------------------

    // Flags and counters clock on the events that write them, and a flag
    // computed from other state where its next value differs. Point issue,
    // point requests, frame finish and row release occur only outside
    // BAND_WAIT, so pipe_empty and read_strip are enabled from registers,
    // which keeps beat_ready and the ring address off the enable.
    logic control_enable;

    assign control_enable = rst | frame_start | marker_pop
                          | guide_in.valid | ring_free
                          | load_start | load_active | row_read_start | row_read.valid
                          | lookup.valid | capture_valid | lookup_slot_valid | wait_valid[0] | read_valid | lookup_done
                          | (band_state != BAND_WAIT) | lower_known | guide_pending
                          | quotient_valid | ~pipe_empty | point_busy | divider_busy | (beat_position != 2'd0)
                          | (lookup_address[8] != read_strip)
                          | (hold_input_next != hold_input) | (busy_next != busy);

    clock_gate control_gate (
        .clk       (clk),
        .enable    (control_enable),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(ring_new_row && ring_count == RING_ROWS && !ring_free))
                else $error("guide ring overflow");
            assert (!(row_write[load_buffer] && !load_first && row_count[load_buffer] == 6'(LANES)))
                else $error("spot row longer than LANES");
            assert (!(queue_push && queue_count == (QUEUE_BITS+1)'(ROW_QUEUE) && !queue_pop))
                else $error("row queue overflow");
            assert (!(load_start && head.count == '0))
                else $error("row load without entries");
            assert (!(lookup_slot_valid && shifted_valid[WAITS-1]))
                else $error("guide lookup queue overflow");
        end
    end

    // A queued row, and the row being loaded, must keep their entries until
    // the load has read them.
    function automatic logic in_row(input logic [8:0] address, input logic [8:0] first, input logic [5:0] count);
        logic [8:0] distance;

        distance = address - first;
        return 10'(distance) < 10'(count);
    endfunction

    logic [8:0] loading_next;
    logic [5:0] loading_left;

    always_ff @(posedge clk) begin
        if (rst) begin
            loading_left <= '0;
        end else if (load_start) begin
            loading_next <= head.first;
            loading_left <= head.count;
        end else if (row_read.valid && loading_left != '0) begin
            loading_next <= loading_next + 9'd1;
            loading_left <= loading_left - 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst && list_store) begin
            for (int q = 0; q < ROW_QUEUE; q++) begin
                if ((QUEUE_BITS+1)'((q + ROW_QUEUE - int'(queue_head)) % ROW_QUEUE) < queue_count
                        && !queue_entry[q].marker) begin
                    assert (!in_row(list_store_address, queue_entry[q].first, queue_entry[q].count))
                        else $error("list entry %0d of a queued row overwritten", list_store_address);
                end
            end
            assert (!(loading_left != '0 && in_row(list_store_address, loading_next, loading_left)))
                else $error("list entry %0d of a row being loaded overwritten", list_store_address);
        end
    end

endmodule
