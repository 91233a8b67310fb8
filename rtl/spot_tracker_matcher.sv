// ============================================================================
// spot_tracker_matcher.sv
// Peak matching, new spots and spot row control
// ============================================================================

module spot_tracker_matcher
    import tof_pkg::*;
#(
    parameter  int LANES = 32,
    localparam int INDEX = $clog2(LANES),
    localparam int COUNT = $clog2(LANES + 1)
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,
    input  logic [8:0]        height_even,
    input  logic [8:0]        height_odd,
    input  logic [1:0]        window_even,
    input  logic [1:0]        window_odd,
    input  logic              frame_start,
    input  logic              frame_parity,

    // Peaks and finished centre rows
    input  peak_t             peak0,
    input  peak_t             peak1,
    input  logic              row_done_valid,
    input  logic              row_done_parity,
    input  logic [8:0]        row_done_y,

    // Comparison with the row elements
    output logic              peak_load,
    output logic [9:0]        peak_next_x,
    output logic [4:0]        peak_dy,
    output logic              peak_dy_valid,
    output logic [1:0]        window,
    input  logic [LANES-1:0]  near,
    input  logic [LANES-1:0]  eligible,

    // Element updates
    output logic              match_valid,
    output logic [INDEX-1:0]  match_index,
    output logic              alloc_valid,
    output logic [INDEX-1:0]  alloc_index,
    output logic [INDEX-1:0]  update_index,
    input  logic [2:0]        read_x_low,
    input  logic [5:0]        read_delta,
    input  logic [3:0]        read_conf,
    output logic              write_valid,
    output logic [INDEX-1:0]  write_index,
    output logic              write_lane,
    output logic [9:0]        write_x,
    output logic [5:0]        write_delta,
    output logic [5:0]        write_drift,
    output logic [1:0]        write_offset,
    output logic [3:0]        write_conf,
    output logic              update_busy,

    // Next row of the old list
    input  logic              slot_valid,
    input  logic              slot_complete,
    input  logic              slot_started,
    input  logic [8:0]        slot_base,
    input  logic [1:0]        slot_frame,
    input  logic [COUNT-1:0]  slot_count,
    output logic              transfer,
    input  logic              fill_done,

    // First old row of each parity past its frame's last lane row
    input  logic [1:0]        beyond_valid,
    input  logic [8:0]        beyond_base_even,
    input  logic [8:0]        beyond_base_odd,

    // Row under construction
    output logic              bank_busy,
    output logic              bank_filling,
    output logic              bank_closed,
    output logic [8:0]        bank_base,
    output logic [1:0]        bank_frame,
    output logic [COUNT-1:0]  bank_count,
    input  logic              bank_clear,

    // Frames
    output logic [1:0]        event_frame,
    input  logic              room_set,
    input  logic              room_parity,
    input  logic [9:0]        room_value,
    output logic [9:0]        untracked_even,
    output logic [9:0]        untracked_odd,
    output logic [1:0]        capacity_error,
    output logic [1:0]        spacing_error,
    output logic              hold_input
);

    // ------------------------------------------------------------------------
    // Event queue
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       done;
        logic       parity;
        logic [9:0] x;
        logic [8:0] y;
    } event_t;

    // The tie rule of the detector allows one peak per beat, so one event a
    // cycle drains the queue. It still takes both peaks and a finished row in
    // one cycle, in that order. The queue is deep enough for the events that
    // are already on their way when the matcher waits and holds the input.
    localparam int QUEUE = 16;

    event_t     queue [QUEUE];
    event_t     arrival [3];
    logic [2:0] arrival_valid;
    logic [3:0] place [3];
    logic [3:0] head;
    logic [3:0] tail;
    logic [4:0] level;
    logic [4:0] pushes;
    logic       waiting;
    logic       pop;
    logic       control_clk;

    assign arrival[0]    = '{done: 1'b0, parity: peak0.parity, x: peak0.x, y: peak0.y};
    assign arrival[1]    = '{done: 1'b0, parity: peak1.parity, x: peak1.x, y: peak1.y};
    assign arrival[2]    = '{done: 1'b1, parity: row_done_parity, x: 10'd0, y: row_done_y};
    assign arrival_valid = {row_done_valid, peak1.valid, peak0.valid};

    assign place[0] = tail;
    assign place[1] = tail + 4'(arrival_valid[0]);
    assign place[2] = place[1] + 4'(arrival_valid[1]);
    assign pushes   = 5'(arrival_valid[0]) + 5'(arrival_valid[1]) + 5'(arrival_valid[2]);
    assign pop      = (level != 5'd0) & ~waiting;

    // The entries hang behind one gate of the queue, so that the clock
    // stops above all of them while no event arrives
    logic queue_clk;

    clock_gate queue_gate (
        .clk       (clk),
        .enable    (|arrival_valid),
        .scan_en   (scan_en),
        .gated_clk (queue_clk)
    );

    for (genvar s = 0; s < QUEUE; s++) begin : entry
        logic [2:0] take;
        logic       entry_clk;
        event_t     stored;

        for (genvar a = 0; a < 3; a++) begin : source
            assign take[a] = arrival_valid[a] & (place[a] == 4'(s));
        end

        clock_gate entry_gate (
            .clk       (queue_clk),
            .enable    (|take),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (take[0]) begin
                stored <= arrival[0];
            end else if (take[1]) begin
                stored <= arrival[1];
            end else begin
                stored <= arrival[2];
            end
        end

        assign queue[s] = stored;
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            head  <= '0;
            tail  <= '0;
            level <= '0;
        end else begin
            head  <= head + 4'(pop);
            tail  <= tail + pushes[3:0];
            level <= level + pushes - 5'(pop);
        end
    end

    queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) (6'(level) + 6'(pushes) - 6'(pop)) <= 6'(QUEUE));

    // The head event and its lowest reachable row are kept in registers, so
    // that the wait starts from flops. It feeds the pop, which gates clocks.
    // The next head is either the one after the present head or the present
    // one, each possibly arriving in this cycle.
    event_t     head_event;
    logic [9:0] head_reach;
    event_t     stay_event;
    event_t     move_event;
    logic [3:0] head_after;

    function automatic logic [9:0] reach(input event_t event_in);
        return {1'b0, event_in.y} + {8'd0, event_in.parity ? window_odd : window_even};
    endfunction

    assign head_after = head + 4'd1;

    always_comb begin
        stay_event = queue[head];
        move_event = queue[head_after];
        for (int a = 0; a < 3; a++) begin
            if (arrival_valid[a] && place[a] == head) begin
                stay_event = arrival[a];
            end
            if (arrival_valid[a] && place[a] == head_after) begin
                move_event = arrival[a];
            end
        end
    end

    always_ff @(posedge control_clk) begin
        if (pop) begin
            head_event <= move_event;
            head_reach <= reach(move_event);
        end else begin
            head_event <= stay_event;
            head_reach <= reach(stay_event);
        end
    end

    // A peak within the window of the next old row of its frame waits at the
    // head until that row is filled. The input is held while it waits, since
    // the queue has room only for the events already on their way.
    logic [1:0] head_frame;
    logic       slot_waits;
    logic       fill_waits;
    logic       hold_next;

    assign head_frame = (head_event.parity == event_frame[0]) ? event_frame : event_frame + 2'd1;
    assign slot_waits = slot_valid & (slot_frame == head_frame) & (head_reach >= {1'b0, slot_base});
    assign fill_waits = bank_busy & bank_filling & (bank_frame == head_frame) & (head_reach >= {1'b0, bank_base});
    assign waiting    = (level != 5'd0) & ~head_event.done & (slot_waits | fill_waits);
    assign hold_next  = waiting;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            hold_input <= 1'b0;
        end else begin
            hold_input <= hold_next;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: column and row distance to every element
    // ------------------------------------------------------------------------

    event_t     first;
    logic [1:0] first_window;
    logic       first_valid;
    logic       first_clk;

    clock_gate first_gate (
        .clk       (clk),
        .enable    (pop),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
    );

    // The window of the event's frame travels with it, so that the
    // comparators take it from a register.
    always_ff @(posedge first_clk) begin
        first        <= head_event;
        first_window <= head_event.parity ? window_odd : window_even;
    end

    assign peak_load   = pop;
    assign peak_next_x = head_event.x;

    // A row counts as open only while its frame's events are being taken
    logic              closed_flag;
    logic              open_now;
    logic signed [9:0] first_offset;

    assign bank_closed = closed_flag | (bank_frame != event_frame);
    assign open_now    = bank_busy & ~bank_filling & ~bank_closed;

    assign first_offset  = signed'({1'b0, first.y}) - signed'({1'b0, bank_base});
    assign peak_dy       = first_offset[4:0];
    assign peak_dy_valid = first_valid & ~first.done & (first_offset >= -10'sd3) & (first_offset <= 10'sd6);
    assign window        = first_window;

    // ------------------------------------------------------------------------
    // Stage 2: match, or admit as a new spot
    // ------------------------------------------------------------------------

    event_t           second;
    logic             second_valid;
    logic             second_open;
    logic [LANES-1:0] second_near;
    logic             second_clk;
    logic [8:0]       second_height;
    logic [1:0]       second_window;

    clock_gate second_gate (
        .clk       (clk),
        .enable    (first_valid),
        .scan_en   (scan_en),
        .gated_clk (second_clk)
    );

    always_ff @(posedge second_clk) begin
        second        <= first;
        second_window <= first_window;
        second_near   <= near;
        second_open   <= open_now;
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            first_valid  <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            first_valid  <= pop;
            second_valid <= first_valid;
        end
    end

    assign second_height = second.parity ? height_odd : height_even;

    // First entry in list order among those in reach
    logic [LANES-1:0] hits;
    logic             found;
    logic [INDEX-1:0] winner;

    assign hits = second_near & eligible
                & {LANES{second_valid & ~second.done & second_open & open_now}};

    always_comb begin
        found  = 1'b0;
        winner = '0;
        for (int k = 0; k < LANES; k++) begin
            if (hits[k] & ~found) begin
                found  = 1'b1;
                winner = INDEX'(k);
            end
        end
    end

    // New spot: join the open row, or open one far enough from every other
    logic              candidate;
    logic              last_valid;
    logic [8:0]        last_base;
    logic [9:0]        room [2];
    logic [8:0]        beyond_base;
    logic signed [9:0] band_offset;
    logic signed [9:0] last_distance;
    logic signed [9:0] slot_distance;
    logic signed [9:0] beyond_distance;
    logic              in_band;
    logic              crowded;
    logic              room_left;
    logic              bank_free;
    logic              join_row;
    logic              open_row;
    logic              untracked_spacing;
    logic              untracked_capacity;

    assign candidate       = second_valid & ~second.done & ~found;
    assign beyond_base     = second.parity ? beyond_base_odd : beyond_base_even;
    assign band_offset     = signed'({1'b0, second.y}) - signed'({1'b0, bank_base});
    assign last_distance   = signed'({1'b0, second.y}) - signed'({1'b0, last_base});
    assign slot_distance   = signed'({1'b0, slot_base}) - signed'({1'b0, second.y});
    assign beyond_distance = signed'({1'b0, beyond_base}) - signed'({1'b0, second.y});

    assign in_band   = open_now & (band_offset >= 10'sd0) & (band_offset <= 10'sd3);
    assign crowded   = (last_valid & (last_distance > -10'sd11) & (last_distance < 10'sd11))
                     | (slot_valid & (slot_frame == event_frame)
                        & (slot_distance > -10'sd11) & (slot_distance < 10'sd11))
                     | (beyond_valid[second.parity]
                        & (beyond_distance > -10'sd11) & (beyond_distance < 10'sd11));
    assign room_left = (room[second.parity] != 10'd0);
    assign bank_free = ~bank_busy | bank_clear;

    assign join_row           = candidate & in_band & (bank_count < COUNT'(LANES)) & room_left;
    assign open_row           = candidate & ~in_band & ~crowded & bank_free & room_left;
    assign untracked_spacing  = candidate & ~in_band & crowded;
    assign untracked_capacity = candidate & ~join_row & ~open_row & ~untracked_spacing;

    opening_finds_row_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(candidate & ~in_band & ~crowded & room_left) || bank_free);

    // Finished rows close the row whose band and window they have passed
    logic              finished;
    logic              final_row;
    logic              closing;
    logic [9:0]        close_row;
    logic signed [9:0] done_y;

    assign finished  = second_valid & second.done;
    assign final_row = finished & ({1'b0, second.y} == {1'b0, second_height} - 10'd1);
    assign close_row = {1'b0, bank_base} + 10'd3 + {8'd0, second_window};
    assign closing   = finished & bank_busy & (bank_frame == event_frame)
                     & (final_row | ({1'b0, second.y} >= close_row));

    events_in_frame_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !second_valid || (second.parity == event_frame[0]));

    // The next old row moves in once no new row can open ahead of it
    logic slot_due;

    assign slot_due = ((slot_frame == event_frame)
                       & (done_y >= (signed'({1'b0, slot_base}) - 10'sd11)))
                    | (slot_frame == event_frame - 2'd1);
    assign transfer = slot_valid & slot_complete & slot_started & slot_due & bank_free & ~open_row;

    // Row state
    logic row_clk;

    // Apart from the inputs named in the enable, every write below is a
    // stage 2 event, which needs second_valid.
    clock_gate row_gate (
        .clk       (clk),
        .enable    (rst | second_valid | transfer | bank_clear | fill_done | room_set | frame_start),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
        if (rst) begin
            bank_busy    <= 1'b0;
            bank_filling <= 1'b0;
            closed_flag  <= 1'b0;
            bank_frame   <= '0;
            bank_count   <= '0;
            last_valid   <= 1'b0;
            event_frame  <= '0;
        end else begin
            if (bank_clear) begin
                bank_busy <= 1'b0;
            end
            if (fill_done) begin
                bank_filling <= 1'b0;
            end
            if (closing) begin
                closed_flag <= 1'b1;
            end

            if (open_row) begin
                bank_busy    <= 1'b1;
                bank_filling <= 1'b0;
                closed_flag  <= 1'b0;
                bank_frame   <= event_frame;
                bank_count   <= COUNT'(1);
                last_valid   <= 1'b1;
            end else if (transfer) begin
                bank_busy    <= 1'b1;
                bank_filling <= 1'b1;
                closed_flag  <= 1'b0;
                bank_frame   <= slot_frame;
                bank_count   <= slot_count;
                if (slot_frame == event_frame) begin
                    last_valid <= 1'b1;
                end
            end else if (join_row) begin
                bank_count <= bank_count + COUNT'(1);
            end

            if (final_row) begin
                event_frame <= event_frame + 2'd1;
                last_valid  <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            done_y <= -10'sd1;
        end else begin
            if (finished) begin
                done_y <= signed'({1'b0, second.y});
            end
            if (final_row) begin
                done_y <= -10'sd1;
            end
        end
    end

    // Row bases
    logic base_clk;
    logic last_clk;

    clock_gate base_gate (
        .clk       (clk),
        .enable    (open_row | transfer),
        .scan_en   (scan_en),
        .gated_clk (base_clk)
    );

    always_ff @(posedge base_clk) begin
        bank_base <= open_row ? second.y : slot_base;
    end

    clock_gate last_gate (
        .clk       (clk),
        .enable    (open_row | (transfer & (slot_frame == event_frame))),
        .scan_en   (scan_en),
        .gated_clk (last_clk)
    );

    always_ff @(posedge last_clk) begin
        last_base <= open_row ? second.y : slot_base;
    end

    // List room and untracked peaks, per frame parity
    logic [9:0] untracked [2];

    always_ff @(posedge row_clk) begin
        if (rst) begin
            room[0]        <= 10'd512;
            room[1]        <= 10'd0;
            untracked[0]   <= '0;
            untracked[1]   <= '0;
            capacity_error <= '0;
            spacing_error  <= '0;
        end else begin
            if (join_row | open_row) begin
                room[second.parity] <= room[second.parity] - 10'd1;
            end
            if (room_set) begin
                room[room_parity] <= room_value;
            end

            // The next frame can start in the cycle in which stage 2 decides
            // the last peak of the frame before. The clear of the starting
            // parity therefore follows the update instead of blocking it.
            if (untracked_spacing | untracked_capacity) begin
                if (untracked[second.parity] != 10'd1023) begin
                    untracked[second.parity] <= untracked[second.parity] + 10'd1;
                end
                if (untracked_capacity) begin
                    capacity_error[second.parity] <= 1'b1;
                end
                if (untracked_spacing) begin
                    spacing_error[second.parity] <= 1'b1;
                end
            end
            if (frame_start) begin
                untracked[frame_parity]      <= '0;
                capacity_error[frame_parity] <= 1'b0;
                spacing_error[frame_parity]  <= 1'b0;
            end
        end
    end

    assign untracked_even = untracked[0];
    assign untracked_odd  = untracked[1];

    // ------------------------------------------------------------------------
    // Stage 3: element data of a match or a new spot
    // ------------------------------------------------------------------------

    logic             third_valid;
    logic             third_match;
    logic [INDEX-1:0] third_index;
    logic [9:0]       third_x;
    logic [8:0]       third_y;
    logic [8:0]       third_base;
    logic             third_clk;
    logic             placed;

    assign placed      = found | join_row | open_row;
    assign match_valid = found;
    assign match_index = winner;
    assign alloc_valid = join_row | open_row;
    assign alloc_index = open_row ? '0 : bank_count[INDEX-1:0];

    clock_gate third_gate (
        .clk       (clk),
        .enable    (placed),
        .scan_en   (scan_en),
        .gated_clk (third_clk)
    );

    always_ff @(posedge third_clk) begin
        third_match <= found;
        third_index <= found ? winner : alloc_index;
        third_x     <= second.x;
        third_y     <= second.y;
        third_base  <= open_row ? second.y : bank_base;
    end

    // Drift from the column step. The step from the prediction is at most
    // the window, so three low bits of each column give it exactly.
    logic signed [9:0] third_offset;
    logic [1:0]        offset;
    logic signed [2:0] step;
    logic signed [6:0] moved;
    logic [5:0]        drift;

    assign third_offset = signed'({1'b0, third_y}) - signed'({1'b0, third_base});
    assign offset       = (third_offset < 10'sd0) ? 2'd0
                        : (third_offset > 10'sd3) ? 2'd3 : third_offset[1:0];
    assign step         = signed'(third_x[2:0] - read_x_low);
    assign moved        = 7'(signed'(read_delta)) + 7'(step);
    assign drift        = (moved < -7'sd32) ? 6'b100000
                        : (moved > 7'sd31) ? 6'b011111 : moved[5:0];
    assign update_index = third_index;

    logic write_clk;

    clock_gate write_gate (
        .clk       (clk),
        .enable    (third_valid),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_index  <= third_index;
        write_lane   <= third_match;
        write_x      <= third_x;
        write_delta  <= third_match ? read_delta : 6'd0;
        write_drift  <= third_match ? drift : 6'd0;
        write_offset <= offset;
        write_conf   <= third_match ? read_conf : 4'd1;
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            third_valid <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            third_valid <= placed;
            write_valid <= third_valid;
        end
    end

    assign update_busy = third_valid | write_valid;

    // ------------------------------------------------------------------------
    // Queue and stage control clock
    // ------------------------------------------------------------------------

    clock_gate control_gate (
        .clk       (clk),
        .enable    (rst | pop | (|arrival_valid) | first_valid | second_valid | third_valid | write_valid
                    | (hold_next != hold_input)),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

endmodule
