// ============================================================================
// spot_tracker.sv
// Spot list, peak matching and spot records
// ============================================================================

module spot_tracker
    import tof_pkg::*;
#(
    parameter  int LANES = 32,
    localparam int INDEX = $clog2(LANES),
    localparam int COUNT = $clog2(LANES + 1)
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,
    input  frame_cfg_t        cfg_even,
    input  frame_cfg_t        cfg_odd,

    // Frames from the input
    input  logic              frame_start,
    input  logic              frame_parity,
    input  logic              frame_end,
    input  logic [1:0]        frame_errors,
    input  logic [15:0]       frame_number,

    // Peaks and finished centre rows
    input  peak_t             peak0,
    input  peak_t             peak1,
    input  logic              row_done_valid,
    input  logic              row_done_parity,
    input  logic [8:0]        row_done_y,

    // Lanes
    output lane_load_t        load,
    input  logic [LANES-1:0]  lane_free,
    input  lane_result_t      result,

    // Records
    output logic              record_valid,
    output logic [63:0]       record_data,
    output logic              record_last,
    input  logic              record_ready,

    // Spot rows toward the densifier, their guide lookups and reads
    output row_entry_t        row_entry,
    input  logic              queue_ready,
    output guide_lookup_t     lookup,
    input  logic              lookup_done,
    input  logic [3:0]        lookup_value,
    input  logic              row_read_start,
    input  logic [8:0]        row_read_first,
    input  logic [5:0]        row_read_count,
    output list_load_t        row_read,
    output logic              list_store,
    output logic [8:0]        list_store_address,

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

    // ------------------------------------------------------------------------
    // Frames started since reset, modulo 4
    // ------------------------------------------------------------------------

    logic [1:0] frames_started;
    logic       control_clk;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            frames_started <= '0;
        end else if (frame_start) begin
            frames_started <= frames_started + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Connections
    // ------------------------------------------------------------------------

    // List memory requests
    logic             look_request;
    logic [8:0]       look_address;
    logic             look_grant;
    logic             look_data_valid;
    logic             fill_request;
    logic [8:0]       fill_address;
    logic             fill_grant;
    logic             fill_data_valid;
    logic             store_request;
    logic             store_write;
    logic [8:0]       store_address;
    logic [63:0]      store_data;
    logic             store_grant;
    logic             store_data_valid;
    logic [63:0]      read_data;
    logic [9:0]       write_pointer;

    // Frame progress
    logic [1:0]       reader_frame;
    logic [1:0]       event_frame;
    logic             list_set;
    logic             list_parity;
    logic [9:0]       list_end;
    logic [9:0]       list_room;

    // Next old row
    logic             slot_valid;
    logic             slot_complete;
    logic             slot_started;
    logic [8:0]       slot_base;
    logic [1:0]       slot_frame;
    logic [COUNT-1:0] slot_count;
    logic             transfer;

    // Old rows past the last lane row
    logic [1:0]       beyond_valid;
    logic [8:0]       beyond_base_even;
    logic [8:0]       beyond_base_odd;
    logic [9:0]       beyond_start_even;
    logic [9:0]       beyond_start_odd;
    logic [9:0]       beyond_count_even;
    logic [9:0]       beyond_count_odd;
    logic             beyond_clear;
    logic             beyond_parity;

    // Row fill
    logic             fill_valid;
    logic [INDEX-1:0] fill_index;
    logic             fill_lane;
    logic [9:0]       fill_x;
    logic [5:0]       fill_delta;
    logic [5:0]       fill_drift;
    logic [1:0]       fill_offset;
    logic [3:0]       fill_conf;
    logic             fill_done;

    // Matcher updates
    logic             peak_load;
    logic [9:0]       peak_next_x;
    logic [4:0]       peak_dy;
    logic             peak_dy_valid;
    logic [1:0]       window;
    logic             match_valid;
    logic [INDEX-1:0] match_index;
    logic             alloc_valid;
    logic [INDEX-1:0] alloc_index;
    logic [INDEX-1:0] update_index;
    logic             update_valid;
    logic [INDEX-1:0] update_write_index;
    logic             update_lane;
    logic [9:0]       update_x;
    logic [5:0]       update_delta;
    logic [5:0]       update_drift;
    logic [1:0]       update_offset;
    logic [3:0]       update_conf;
    logic             update_busy;

    // Row state
    logic             bank_busy;
    logic             bank_filling;
    logic             bank_closed;
    logic [8:0]       bank_base;
    logic [1:0]       bank_frame;
    logic [COUNT-1:0] bank_count;
    logic             bank_clear;
    logic [LANES-1:0] near;
    logic [LANES-1:0] less;
    logic [LANES-1:0] equal;
    logic [LANES-1:0] eligible;
    logic [LANES-1:0] live;
    logic [LANES-1:0] dropped;
    logic             measured;

    // Element reads and sorting
    logic             writer_reading;
    logic [INDEX-1:0] writer_index;
    logic [INDEX-1:0] read_index;
    logic             read_old;
    logic             read_matched;
    logic             read_lane;
    logic [9:0]       read_x;
    logic [5:0]       read_delta;
    logic [5:0]       read_drift;
    logic [1:0]       read_offset;
    logic [3:0]       read_conf;
    logic [15:0]      read_depth;
    logic [15:0]      read_magnitude;
    logic             sort_active;
    logic             sort_load;
    logic             rank_valid;
    logic [INDEX-1:0] rank_index;
    logic             sorter_busy;
    logic [INDEX-1:0] position;
    logic [INDEX-1:0] position_index;

    // Untracked peaks
    logic [9:0]       untracked_even;
    logic [9:0]       untracked_odd;
    logic [1:0]       capacity_error;
    logic [1:0]       spacing_error;

    // Input holds
    logic             matcher_hold;
    logic             writer_hold;

    // ------------------------------------------------------------------------
    // Reader
    // ------------------------------------------------------------------------

    spot_tracker_reader #(
        .LANES (LANES)
    ) reader (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .height_even       (cfg_even.height),
        .height_odd        (cfg_odd.height),
        .frames_started    (frames_started),
        .lane_free         (lane_free),
        .load              (load),
        .look_request      (look_request),
        .look_address      (look_address),
        .look_grant        (look_grant),
        .look_data_valid   (look_data_valid),
        .fill_request      (fill_request),
        .fill_address      (fill_address),
        .fill_grant        (fill_grant),
        .fill_data_valid   (fill_data_valid),
        .read_data         (read_data),
        .write_pointer     (write_pointer),
        .end_set           (list_set),
        .end_parity        (list_parity),
        .end_value         (list_end),
        .reader_frame      (reader_frame),
        .slot_valid        (slot_valid),
        .slot_complete     (slot_complete),
        .slot_started      (slot_started),
        .slot_base         (slot_base),
        .slot_frame        (slot_frame),
        .slot_count        (slot_count),
        .transfer          (transfer),
        .fill_valid        (fill_valid),
        .fill_index        (fill_index),
        .fill_lane         (fill_lane),
        .fill_x            (fill_x),
        .fill_delta        (fill_delta),
        .fill_drift        (fill_drift),
        .fill_offset       (fill_offset),
        .fill_conf         (fill_conf),
        .fill_done         (fill_done),
        .beyond_valid      (beyond_valid),
        .beyond_base_even  (beyond_base_even),
        .beyond_base_odd   (beyond_base_odd),
        .beyond_start_even (beyond_start_even),
        .beyond_start_odd  (beyond_start_odd),
        .beyond_count_even (beyond_count_even),
        .beyond_count_odd  (beyond_count_odd),
        .beyond_clear      (beyond_clear),
        .beyond_parity     (beyond_parity)
    );

    // ------------------------------------------------------------------------
    // Matcher
    // ------------------------------------------------------------------------

    spot_tracker_matcher #(
        .LANES (LANES)
    ) matcher (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .height_even      (cfg_even.height),
        .height_odd       (cfg_odd.height),
        .window_even      (cfg_even.match_window),
        .window_odd       (cfg_odd.match_window),
        .frame_start      (frame_start),
        .frame_parity     (frame_parity),
        .peak0            (peak0),
        .peak1            (peak1),
        .row_done_valid   (row_done_valid),
        .row_done_parity  (row_done_parity),
        .row_done_y       (row_done_y),
        .peak_load        (peak_load),
        .peak_next_x      (peak_next_x),
        .peak_dy          (peak_dy),
        .peak_dy_valid    (peak_dy_valid),
        .window           (window),
        .near             (near),
        .eligible         (eligible),
        .match_valid      (match_valid),
        .match_index      (match_index),
        .alloc_valid      (alloc_valid),
        .alloc_index      (alloc_index),
        .update_index     (update_index),
        .read_x_low       (read_x[2:0]),
        .read_delta       (read_delta),
        .read_conf        (read_conf),
        .write_valid      (update_valid),
        .write_index      (update_write_index),
        .write_lane       (update_lane),
        .write_x          (update_x),
        .write_delta      (update_delta),
        .write_drift      (update_drift),
        .write_offset     (update_offset),
        .write_conf       (update_conf),
        .update_busy      (update_busy),
        .slot_valid       (slot_valid),
        .slot_complete    (slot_complete),
        .slot_started     (slot_started),
        .slot_base        (slot_base),
        .slot_frame       (slot_frame),
        .slot_count       (slot_count),
        .transfer         (transfer),
        .fill_done        (fill_done),
        .beyond_valid     (beyond_valid),
        .beyond_base_even (beyond_base_even),
        .beyond_base_odd  (beyond_base_odd),
        .bank_busy        (bank_busy),
        .bank_filling     (bank_filling),
        .bank_closed      (bank_closed),
        .bank_base        (bank_base),
        .bank_frame       (bank_frame),
        .bank_count       (bank_count),
        .bank_clear       (bank_clear),
        .event_frame      (event_frame),
        .room_set         (list_set),
        .room_parity      (list_parity),
        .room_value       (list_room),
        .untracked_even   (untracked_even),
        .untracked_odd    (untracked_odd),
        .capacity_error   (capacity_error),
        .spacing_error    (spacing_error),
        .hold_input       (matcher_hold)
    );

    // ------------------------------------------------------------------------
    // Row builder and sorter
    // ------------------------------------------------------------------------

    // The fill writes old entries while no peak can reach the row, and the
    // writer reads while the row is closed, so neither port is contended.
    assign read_index = writer_reading ? writer_index : update_index;

    spot_tracker_row #(
        .LANES (LANES)
    ) row (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .key_load       (sort_active ? sort_load : peak_load),
        .key_value      (sort_active ? read_x : peak_next_x),
        .peak_dy        (peak_dy),
        .peak_dy_valid  (peak_dy_valid),
        .window         (window),
        .near           (near),
        .less           (less),
        .equal          (equal),
        .eligible       (eligible),
        .live           (live),
        .dropped        (dropped),
        .measured       (measured),
        .clear          (bank_clear),
        .match_valid    (match_valid),
        .match_index    (match_index),
        .alloc_valid    (alloc_valid),
        .alloc_index    (alloc_index),
        .write_valid    (fill_valid | update_valid),
        .write_fill     (fill_valid),
        .write_index    (fill_valid ? fill_index  : update_write_index),
        .write_lane     (fill_valid ? fill_lane   : update_lane),
        .write_x        (fill_valid ? fill_x      : update_x),
        .write_delta    (fill_valid ? fill_delta  : update_delta),
        .write_drift    (fill_valid ? fill_drift  : update_drift),
        .write_offset   (fill_valid ? fill_offset : update_offset),
        .write_conf     (fill_valid ? fill_conf   : update_conf),
        .result         (result),
        .read_index     (read_index),
        .read_old       (read_old),
        .read_matched   (read_matched),
        .read_lane      (read_lane),
        .read_x         (read_x),
        .read_delta     (read_delta),
        .read_drift     (read_drift),
        .read_offset    (read_offset),
        .read_conf      (read_conf),
        .read_depth     (read_depth),
        .read_magnitude (read_magnitude)
    );

    fill_and_update_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fill_valid & update_valid));

    spot_tracker_sorter #(
        .LANES (LANES)
    ) sorter (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .rank_valid     (rank_valid),
        .rank_index     (rank_index),
        .less           (less),
        .equal          (equal),
        .live           (live),
        .busy           (sorter_busy),
        .position       (position),
        .position_index (position_index)
    );

    // ------------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------------

    spot_tracker_writer #(
        .LANES (LANES)
    ) writer (
        .clk                    (clk),
        .rst                    (rst),
        .scan_en                (scan_en),
        .frame_start            (frame_start),
        .frame_parity           (frame_parity),
        .frame_end              (frame_end),
        .frame_errors           (frame_errors),
        .frame_number           (frame_number),
        .event_frame            (event_frame),
        .reader_frame           (reader_frame),
        .slot_valid             (slot_valid),
        .slot_frame             (slot_frame),
        .bank_busy              (bank_busy),
        .bank_filling           (bank_filling),
        .bank_closed            (bank_closed),
        .bank_base              (bank_base),
        .bank_frame             (bank_frame),
        .bank_count             (bank_count),
        .measured               (measured),
        .update_busy            (update_busy),
        .dropped                (dropped),
        .bank_clear             (bank_clear),
        .reading                (writer_reading),
        .read_index             (writer_index),
        .read_old               (read_old),
        .read_matched           (read_matched),
        .read_lane              (read_lane),
        .read_x                 (read_x),
        .read_drift             (read_drift),
        .read_offset            (read_offset),
        .read_conf              (read_conf),
        .read_depth             (read_depth),
        .read_magnitude         (read_magnitude),
        .sort_active            (sort_active),
        .sort_load              (sort_load),
        .rank_valid             (rank_valid),
        .rank_index             (rank_index),
        .sorter_busy            (sorter_busy),
        .position               (position),
        .position_index         (position_index),
        .store_request          (store_request),
        .store_write            (store_write),
        .store_address          (store_address),
        .store_data             (store_data),
        .store_grant            (store_grant),
        .store_data_valid       (store_data_valid),
        .tail_data              (read_data[18:0]),
        .write_pointer          (write_pointer),
        .list_set               (list_set),
        .list_parity            (list_parity),
        .list_end               (list_end),
        .list_room              (list_room),
        .beyond_valid           (beyond_valid),
        .beyond_start_even      (beyond_start_even),
        .beyond_start_odd       (beyond_start_odd),
        .beyond_count_even      (beyond_count_even),
        .beyond_count_odd       (beyond_count_odd),
        .beyond_clear           (beyond_clear),
        .beyond_parity          (beyond_parity),
        .untracked_even         (untracked_even),
        .untracked_odd          (untracked_odd),
        .capacity_error         (capacity_error),
        .spacing_error          (spacing_error),
        .record_valid           (record_valid),
        .record_data            (record_data),
        .record_last            (record_last),
        .record_ready           (record_ready),
        .row_entry              (row_entry),
        .queue_ready            (queue_ready),
        .lookup                 (lookup),
        .lookup_done            (lookup_done),
        .lookup_value           (lookup_value),
        .status_valid           (status_valid),
        .status_frame           (status_frame),
        .status_records         (status_records),
        .status_untracked       (status_untracked),
        .status_list_count      (status_list_count),
        .status_errors          (status_errors),
        .hold_input             (writer_hold),
        .busy                   (busy)
    );

    assign hold_input = matcher_hold | writer_hold;

    // ------------------------------------------------------------------------
    // List memory
    // ------------------------------------------------------------------------

    // One access a cycle over both memories: the fill first, since a row
    // must be complete before its peaks arrive, then the look-ahead, then the
    // writer, and last the densifier's row reads, which have the most slack.
    logic       access;
    logic       access_write;
    logic [8:0] access_address;
    logic [1:0] memory_enable;
    logic       fill_reading;
    logic       look_reading;
    logic       store_reading;
    logic       read_memory;
    logic       row_read_request;
    logic       row_read_grant;
    logic [8:0] row_read_address;
    logic [5:0] row_read_left;
    logic       row_reading;
    logic       row_reading_last;

    assign fill_grant     = fill_request;
    assign look_grant     = look_request & ~fill_request;
    assign store_grant    = store_request & ~fill_request & ~look_request;
    assign row_read_grant = row_read_request & ~fill_request & ~look_request & ~store_request;

    assign access         = fill_request | look_request | store_request | row_read_request;
    assign access_write   = store_grant & store_write;
    assign access_address = fill_request ? fill_address
                          : look_request ? look_address
                          : store_request ? store_address : row_read_address;
    assign memory_enable  = {access & access_address[8], access & ~access_address[8]};

    assign list_store         = access_write;
    assign list_store_address = access_address;

    // Row reads for the densifier, one entry a grant
    logic row_read_clk;

    assign row_read_request = row_read_left != '0;

    clock_gate row_read_gate (
        .clk       (clk),
        .enable    (rst | row_read_start | row_read_grant),
        .scan_en   (scan_en),
        .gated_clk (row_read_clk)
    );

    always_ff @(posedge row_read_clk) begin
        if (rst) begin
            row_read_left <= '0;
        end else if (row_read_start) begin
            row_read_left <= row_read_count;
        end else begin
            row_read_left <= row_read_left - 6'd1;
        end
        if (row_read_start) begin
            row_read_address <= row_read_first;
        end else begin
            row_read_address <= row_read_address + 9'd1;
        end
    end

    // The memory select has no reset and follows the address every cycle,
    // so it is clocked on a change of that bit.
    clock_gate control_gate (
        .clk       (clk),
        .enable    (rst | frame_start | fill_grant | look_grant | store_grant | row_read_grant
                    | fill_reading | look_reading | store_reading | row_reading | row_read.valid
                    | (access_address[8] != read_memory)),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            fill_reading  <= 1'b0;
            look_reading  <= 1'b0;
            store_reading <= 1'b0;
            row_reading   <= 1'b0;
        end else begin
            fill_reading  <= fill_grant;
            look_reading  <= look_grant;
            store_reading <= store_grant & ~store_write;
            row_reading   <= row_read_grant;
        end
        row_reading_last <= row_read_grant & (row_read_left == 6'd1);
        read_memory      <= access_address[8];
    end

    assign fill_data_valid  = fill_reading;
    assign look_data_valid  = look_reading;
    assign store_data_valid = store_reading;

    logic [63:0] list_data [2];

    for (genvar m = 0; m < 2; m++) begin : memory
        logic memory_clk;

        clock_gate memory_gate (
            .clk       (clk),
            .enable    (memory_enable[m]),
            .scan_en   (scan_en),
            .gated_clk (memory_clk)
        );
    end

    sram_256x64 spot_list_0 (
        .clk        (memory[0].memory_clk),
        .scan_en    (scan_en),
        .enable     (memory_enable[0]),
        .write      (access_write),
        .address    (access_address[7:0]),
        .write_data (store_data),
        .read_data  (list_data[0])
    );

    sram_256x64 spot_list_1 (
        .clk        (memory[1].memory_clk),
        .scan_en    (scan_en),
        .enable     (memory_enable[1]),
        .write      (access_write),
        .address    (access_address[7:0]),
        .write_data (store_data),
        .read_data  (list_data[1])
    );

    assign read_data = read_memory ? list_data[1] : list_data[0];

    // The densifier lies far from the list memories, so its entries are
    // registered here before they travel.
    logic        row_read_valid;
    logic        row_read_data_clk;
    logic        row_read_last;
    logic        row_read_measured;
    logic [3:0]  row_read_guide;
    logic [9:0]  row_read_x;
    logic [1:0]  row_read_y_low;
    logic [15:0] row_read_depth;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            row_read_valid <= 1'b0;
        end else begin
            row_read_valid <= row_reading;
        end
    end

    clock_gate row_read_data_gate (
        .clk       (clk),
        .enable    (row_reading),
        .scan_en   (scan_en),
        .gated_clk (row_read_data_clk)
    );

    always_ff @(posedge row_read_data_clk) begin
        row_read_last     <= row_reading_last;
        row_read_measured <= read_data[54];
        row_read_guide    <= read_data[58:55];
        row_read_x        <= read_data[9:0];
        row_read_y_low    <= read_data[11:10];
        row_read_depth    <= read_data[40:25];
    end

    assign row_read = '{valid: row_read_valid, last: row_read_last, measured: row_read_measured,
                        guide: row_read_guide, x: row_read_x, y_low: row_read_y_low, depth: row_read_depth};

endmodule
