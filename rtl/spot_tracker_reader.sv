// ============================================================================
// spot_tracker_reader.sv
// Old list reader, lane loads and row fill
// ============================================================================

module spot_tracker_reader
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
    input  logic [8:0]        height_even,
    input  logic [8:0]        height_odd,
    input  logic [1:0]        frames_started,

    // Lane loads
    input  logic [LANES-1:0]  lane_free,
    output lane_load_t        load,

    // List memory
    output logic              look_request,
    output logic [8:0]        look_address,
    input  logic              look_grant,
    input  logic              look_data_valid,
    output logic              fill_request,
    output logic [8:0]        fill_address,
    input  logic              fill_grant,
    input  logic              fill_data_valid,
    input  logic [63:0]       read_data,

    // List ring
    input  logic [9:0]        write_pointer,
    input  logic              end_set,
    input  logic              end_parity,
    input  logic [9:0]        end_value,
    output logic [1:0]        reader_frame,

    // Next row of the old list
    output logic              slot_valid,
    output logic              slot_complete,
    output logic              slot_started,
    output logic [8:0]        slot_base,
    output logic [1:0]        slot_frame,
    output logic [COUNT-1:0]  slot_count,
    input  logic              transfer,

    // Row fill
    output logic              fill_valid,
    output logic [INDEX-1:0]  fill_index,
    output logic              fill_lane,
    output logic [9:0]        fill_x,
    output logic [5:0]        fill_delta,
    output logic [5:0]        fill_drift,
    output logic [1:0]        fill_offset,
    output logic [3:0]        fill_conf,
    output logic              fill_done,

    // Old rows past the last lane row of their frame
    output logic [1:0]        beyond_valid,
    output logic [8:0]        beyond_base_even,
    output logic [8:0]        beyond_base_odd,
    output logic [9:0]        beyond_start_even,
    output logic [9:0]        beyond_start_odd,
    output logic [9:0]        beyond_count_even,
    output logic [9:0]        beyond_count_odd,
    input  logic              beyond_clear,
    input  logic              beyond_parity
);

    // Every frame has at least 16 rows, so an entry whose row is 13 or less
    // always gets a lane. Such entries load before their frame starts, while
    // the height of that frame is not yet known.
    localparam logic [8:0] SURE_ROW = 9'd13;

    // Predicted column, clamp(cx + drift, 0, 639)
    function automatic logic [9:0] predict(input logic [9:0] cx, input logic [5:0] drift);
        logic signed [10:0] sum;

        sum = signed'({1'b0, cx}) + 11'(signed'(drift));
        if (sum < 11'sd0) begin
            return 10'd0;
        end else if (sum > 11'sd639) begin
            return 10'd639;
        end
        return sum[9:0];
    endfunction

    // ------------------------------------------------------------------------
    // Look-ahead read
    // ------------------------------------------------------------------------

    logic [9:0] read_pointer;
    logic [1:0] frame;
    logic       look_busy;
    logic       look_valid;
    logic [9:0] look_pointer;
    logic [9:0] look_cx;
    logic [8:0] look_cy;
    logic [5:0] look_drift;
    logic [8:0] look_base;
    logic       look_clk;
    logic [1:0] end_valid;
    logic [9:0] end_pointer [2];

    logic       parity;
    logic       started;
    logic [8:0] last_lane_row;
    logic       at_end;

    assign parity        = frame[0];
    assign started       = (frame != frames_started);
    assign last_lane_row = (parity ? height_odd : height_even) - 9'd3;
    assign at_end        = end_valid[parity] & (read_pointer == end_pointer[parity]);
    assign look_request  = ~look_valid & ~look_busy & ~at_end & (read_pointer != write_pointer);
    assign look_address  = read_pointer[8:0];
    assign reader_frame  = frame;

    clock_gate look_gate (
        .clk       (clk),
        .enable    (look_data_valid | look_grant),
        .scan_en   (scan_en),
        .gated_clk (look_clk)
    );

    always_ff @(posedge look_clk) begin
        if (look_grant) begin
            look_pointer <= read_pointer;
        end
        if (look_data_valid) begin
            look_cx    <= read_data[9:0];
            look_cy    <= read_data[18:10];
            look_drift <= read_data[24:19];
            look_base  <= read_data[53:45];
        end
    end

    // ------------------------------------------------------------------------
    // Row discovery and lane loads
    // ------------------------------------------------------------------------

    // A count past the last lane reads the flag half a table below. The count
    // reaches LANES only after a full row, whose next entry starts a new row
    // and does not use the flag.
    logic [ENTRIES-1:0] free_entry;

    for (genvar k = 0; k < ENTRIES; k++) begin : free_read
        assign free_entry[k] = lane_free[(k < LANES) ? k : k - ENTRIES / 2];
    end

    logic placing;
    logic new_row;
    logic beyond;
    logic base_known;
    logic lane_known;
    logic has_lane;
    logic row_end;
    logic row_open;
    logic skip;
    logic member;
    logic list_end;

    assign placing    = slot_valid & ~slot_complete;
    assign new_row    = ~placing | (look_base != slot_base);
    assign beyond     = started & (look_base > last_lane_row);
    assign base_known = started | (look_base <= SURE_ROW);
    assign lane_known = started | (look_cy <= SURE_ROW);
    assign has_lane   = ~started | (look_cy <= last_lane_row);

    assign row_end  = look_valid & new_row & placing;
    assign row_open = look_valid & new_row & ~placing & ~slot_valid & base_known & ~beyond;
    assign skip     = look_valid & new_row & ~placing & base_known & beyond & end_valid[parity];
    assign member   = look_valid & ~new_row & lane_known
                    & (~has_lane | free_entry[slot_count[INDEX-1:0]]);
    assign list_end = ~look_valid & ~look_busy & at_end;

    // Lane load
    logic       load_valid;
    logic       load_parity;
    logic [5:0] load_lane;
    logic [9:0] load_px;
    logic [8:0] load_py;
    logic       load_clk;

    clock_gate load_gate (
        .clk       (clk),
        .enable    (member & has_lane),
        .scan_en   (scan_en),
        .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
        load_parity <= parity;
        load_lane   <= 6'(slot_count);
        load_px     <= predict(look_cx, look_drift);
        load_py     <= look_cy;
    end

    assign load = '{valid: load_valid, parity: load_parity, lane: load_lane, px: load_px, py: load_py};

    // Read, slot and list end flags. The enable lists the events themselves,
    // because look_valid stays set while an entry waits for its frame.
    logic control_clk;

    clock_gate control_gate (
        .clk       (clk),
        .enable    (rst | look_grant | look_data_valid | member | skip | row_open | row_end | list_end
                    | load_valid | transfer | end_set | beyond_clear),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            load_valid <= 1'b0;
            frame      <= '0;
            look_busy  <= 1'b0;
            look_valid <= 1'b0;
        end else begin
            load_valid <= member & has_lane;

            if (look_grant) begin
                look_busy <= 1'b1;
            end
            if (look_data_valid) begin
                look_busy  <= 1'b0;
                look_valid <= 1'b1;
            end

            if (member) begin
                look_valid <= 1'b0;
            end
            if (skip) begin
                look_valid <= 1'b0;
            end
            if (skip | list_end) begin
                frame <= frame + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pointer <= '0;
        end else if (skip) begin
            read_pointer <= end_pointer[parity];
        end else if (look_grant) begin
            read_pointer <= read_pointer + 10'd1;
        end
    end

    // Row of the old list waiting for the matcher
    logic [9:0] slot_start;
    logic       slot_clk;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            slot_valid    <= 1'b0;
            slot_complete <= 1'b0;
        end else begin
            if (transfer) begin
                slot_valid <= 1'b0;
            end
            if (row_open) begin
                slot_valid    <= 1'b1;
                slot_complete <= 1'b0;
            end
            if (row_end | (list_end & placing)) begin
                slot_complete <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_count <= '0;
        end else begin
            if (row_open) begin
                slot_count <= '0;
            end
            if (member) begin
                slot_count <= slot_count + COUNT'(1);
            end
        end
    end

    clock_gate slot_gate (
        .clk       (clk),
        .enable    (row_open),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        slot_base  <= look_base;
        slot_start <= look_pointer;
        slot_frame <= frame;
    end

    assign slot_started = (slot_frame != frames_started);

    // End of each frame's old list, known once the frame before has written it
    always_ff @(posedge control_clk) begin
        if (rst) begin
            end_valid <= 2'b01;
        end else begin
            if (end_set) begin
                end_valid[end_parity] <= 1'b1;
            end
            if (skip | list_end) begin
                end_valid[parity] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            end_pointer[0] <= '0;
            end_pointer[1] <= '0;
        end else if (end_set) begin
            end_pointer[end_parity] <= end_value;
        end
    end

    for (genvar p = 0; p < 2; p++) begin : beyond_row
        logic       beyond_clk;
        logic [8:0] stored_base;
        logic [9:0] stored_start;
        logic [9:0] stored_count;

        clock_gate beyond_gate (
            .clk       (clk),
            .enable    (skip & (parity == p[0])),
            .scan_en   (scan_en),
            .gated_clk (beyond_clk)
        );

        always_ff @(posedge beyond_clk) begin
            stored_base  <= look_base;
            stored_start <= look_pointer;
            stored_count <= end_pointer[p] - look_pointer;
        end

        if (p == 0) begin : even
            assign beyond_base_even  = stored_base;
            assign beyond_start_even = stored_start;
            assign beyond_count_even = stored_count;
        end else begin : odd
            assign beyond_base_odd  = stored_base;
            assign beyond_start_odd = stored_start;
            assign beyond_count_odd = stored_count;
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            beyond_valid <= '0;
        end else begin
            if (beyond_clear) begin
                beyond_valid[beyond_parity] <= 1'b0;
            end
            if (skip) begin
                beyond_valid[parity] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row fill
    // ------------------------------------------------------------------------

    // The row is read again when it moves to the matcher, so that only its
    // base and length wait here.
    logic [9:0]       fill_pointer;
    logic [COUNT-1:0] issue_left;
    logic [COUNT-1:0] write_left;
    logic [INDEX-1:0] next_index;
    logic [1:0]       fill_base;
    logic             fill_parity;
    logic             entry_valid;
    logic [9:0]       entry_cx;
    logic [8:0]       entry_cy;
    logic [5:0]       entry_drift;
    logic [3:0]       entry_conf;
    logic             fill_clk;
    logic             entry_clk;
    logic             write_clk;

    assign fill_request = (issue_left != '0);
    assign fill_address = fill_pointer[8:0];

    clock_gate fill_gate (
        .clk       (clk),
        .enable    (transfer | fill_grant),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
        if (transfer) begin
            fill_pointer <= slot_start;
            fill_base    <= slot_base[1:0];
            fill_parity  <= slot_frame[0];
        end else begin
            fill_pointer <= fill_pointer + 10'd1;
        end
    end

    clock_gate entry_gate (
        .clk       (clk),
        .enable    (fill_data_valid),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry_cx    <= read_data[9:0];
        entry_cy    <= read_data[18:10];
        entry_drift <= read_data[24:19];
        entry_conf  <= read_data[44:41];
    end

    // Element of an old entry
    logic       entry_lane;
    logic [9:0] entry_predicted;
    logic [1:0] entry_offset;

    assign entry_lane      = entry_cy <= ((fill_parity ? height_odd : height_even) - 9'd3);
    assign entry_predicted = predict(entry_cx, entry_drift);
    assign entry_offset    = entry_cy[1:0] - fill_base;

    clock_gate write_gate (
        .clk       (clk),
        .enable    (entry_valid),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        fill_index  <= next_index;
        fill_lane   <= entry_lane;
        fill_x      <= entry_lane ? entry_predicted : entry_cx;
        fill_delta  <= entry_lane ? 6'(entry_predicted - entry_cx) : 6'd0;
        fill_drift  <= entry_drift;
        fill_offset <= entry_offset;
        fill_conf   <= entry_conf;
    end

    // Transfer, fill_grant and the valid bits are the only writes below
    logic count_clk;

    clock_gate count_gate (
        .clk       (clk),
        .enable    (rst | transfer | fill_grant | fill_data_valid | entry_valid | fill_valid | fill_done),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (rst) begin
            issue_left  <= '0;
            write_left  <= '0;
            next_index  <= '0;
            entry_valid <= 1'b0;
            fill_valid  <= 1'b0;
            fill_done   <= 1'b0;
        end else begin
            entry_valid <= fill_data_valid;
            fill_valid  <= entry_valid;
            fill_done   <= fill_valid & (write_left == COUNT'(1));

            if (transfer) begin
                issue_left <= slot_count;
                write_left <= slot_count;
                next_index <= '0;
            end else begin
                if (fill_grant) begin
                    issue_left <= issue_left - COUNT'(1);
                end
                if (entry_valid) begin
                    next_index <= next_index + INDEX'(1);
                end
                if (fill_valid) begin
                    write_left <= write_left - COUNT'(1);
                end
            end
        end
    end

endmodule
