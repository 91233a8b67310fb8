// ============================================================================
// tof_depth.sv
// Spot time-of-flight depth processor, top level
// ============================================================================

module tof_depth #(
    parameter int LANES = 24
) (
    // Core clock and reset
    input  logic         core_clk,
    input  logic         core_rst_n,

    // Pixel stream in
    input  logic [127:0] s_pixel_tdata,
    input  logic         s_pixel_tvalid,
    output logic         s_pixel_tready,
    input  logic         s_pixel_tlast,
    input  logic         s_pixel_tuser,

    // Spot records out
    output logic [63:0]  m_spot_tdata,
    output logic         m_spot_tvalid,
    input  logic         m_spot_tready,
    output logic         m_spot_tlast,

    // Dense depth out
    output logic [63:0]  m_dense_tdata,
    output logic         m_dense_tvalid,
    input  logic         m_dense_tready,
    output logic         m_dense_tlast,
    output logic         m_dense_tuser,

    // Register port
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // Scan
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    import tof_pkg::*;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst;
    logic reg_rst;

    reset_sync core_reset (
        .clk         (core_clk),
        .rst_n_async (core_rst_n),
        .rst         (core_rst)
    );

    reset_sync reg_reset (
        .clk         (reg_clk),
        .rst_n_async (reg_rst_n),
        .rst         (reg_rst)
    );

    // ------------------------------------------------------------------------
    // Registers and configuration crossing
    // ------------------------------------------------------------------------

    logic        enable_level;
    logic        commit_pending_level;
    logic        cfg_ack_level;
    logic        cfg_request_level;
    logic        status_request_level;
    logic        status_ack_level;
    frame_cfg_t  staging;
    logic [15:0] snapshot_frame;
    logic [10:0] snapshot_records;
    logic [9:0]  snapshot_untracked;
    logic [9:0]  snapshot_list_count;
    logic [3:0]  snapshot_errors;

    frame_cfg_t  cfg_next;
    frame_cfg_t  cfg_even;
    frame_cfg_t  cfg_odd;
    logic        input_allowed;

    logic        status_valid;
    logic [15:0] status_frame;
    logic [10:0] status_records;
    logic [9:0]  status_untracked;
    logic [9:0]  status_list_count;
    logic [3:0]  status_errors;

    logic        hold_input;
    logic [1:0]  trailing_busy;
    logic        frame_start;
    logic        frame_parity;
    logic        frame_end;
    logic [1:0]  frame_errors;
    logic [15:0] frame_number;
    pixel_beat_t beat;

    register_file u_register_file (
        .reg_clk              (reg_clk),
        .reg_rst              (reg_rst),
        .scan_en              (scan_en),
        .reg_req              (reg_req),
        .reg_write            (reg_write),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_ack              (reg_ack),
        .reg_rdata            (reg_rdata),
        .enable_level         (enable_level),
        .commit_pending_level (commit_pending_level),
        .cfg_ack_level        (cfg_ack_level),
        .staging              (staging),
        .cfg_request_level    (cfg_request_level),
        .status_request_level (status_request_level),
        .status_ack_level     (status_ack_level),
        .snapshot_frame       (snapshot_frame),
        .snapshot_records     (snapshot_records),
        .snapshot_untracked   (snapshot_untracked),
        .snapshot_list_count  (snapshot_list_count),
        .snapshot_errors      (snapshot_errors)
    );

    config_sync u_config_sync (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .scan_en              (scan_en),
        .enable_level         (enable_level),
        .commit_pending_level (commit_pending_level),
        .cfg_ack_level        (cfg_ack_level),
        .staging              (staging),
        .cfg_request_level    (cfg_request_level),
        .status_request_level (status_request_level),
        .status_ack_level     (status_ack_level),
        .snapshot_frame       (snapshot_frame),
        .snapshot_records     (snapshot_records),
        .snapshot_untracked   (snapshot_untracked),
        .snapshot_list_count  (snapshot_list_count),
        .snapshot_errors      (snapshot_errors),
        .frame_start          (frame_start),
        .frame_parity         (frame_parity),
        .cfg_next             (cfg_next),
        .cfg_even             (cfg_even),
        .cfg_odd              (cfg_odd),
        .input_allowed        (input_allowed),
        .status_valid         (status_valid),
        .status_frame         (status_frame),
        .status_records       (status_records),
        .status_untracked     (status_untracked),
        .status_list_count    (status_list_count),
        .status_errors        (status_errors)
    );

    // ------------------------------------------------------------------------
    // Input and tap combiner
    // ------------------------------------------------------------------------

    tap_combiner u_tap_combiner (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .s_pixel_tdata  (s_pixel_tdata),
        .s_pixel_tvalid (s_pixel_tvalid),
        .s_pixel_tready (s_pixel_tready),
        .s_pixel_tlast  (s_pixel_tlast),
        .s_pixel_tuser  (s_pixel_tuser),
        .input_allowed  (input_allowed),
        .hold_input     (hold_input),
        .trailing_busy  (trailing_busy),
        .cfg_next       (cfg_next),
        .frame_start    (frame_start),
        .frame_parity   (frame_parity),
        .beat           (beat),
        .frame_end      (frame_end),
        .frame_errors   (frame_errors),
        .frame_number   (frame_number)
    );

    // ------------------------------------------------------------------------
    // Peak detector
    // ------------------------------------------------------------------------

    peak_t       peak0;
    peak_t       peak1;
    logic        row_done_valid;
    logic        row_done_parity;
    logic [8:0]  row_done_y;
    guide_word_t guide;

    peak_detector u_peak_detector (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .beat            (beat),
        .cfg_even        (cfg_even),
        .cfg_odd         (cfg_odd),
        .peak0           (peak0),
        .peak1           (peak1),
        .row_done_valid  (row_done_valid),
        .row_done_parity (row_done_parity),
        .row_done_y      (row_done_y),
        .guide           (guide)
    );

    // ------------------------------------------------------------------------
    // Footprint lanes and valley
    // ------------------------------------------------------------------------

    lane_load_t        load;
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
    ) u_lane_array (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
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

    logic        corrected_valid;
    logic        corrected_parity;
    logic [5:0]  corrected_lane;
    logic [20:0] corrected_i;
    logic [20:0] corrected_q;
    logic [1:0]  valley_busy;

    valley_estimator u_valley_estimator (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .covered          (covered),
        .covered_hit      (covered_hit),
        .cfg_even         (cfg_even),
        .cfg_odd          (cfg_odd),
        .close_valid      (close_valid),
        .close_parity     (close_parity),
        .close_lane       (close_lane),
        .close_sum_i      (close_sum_i),
        .close_sum_q      (close_sum_q),
        .close_count      (close_count),
        .close_tile       (close_tile),
        .corrected_valid  (corrected_valid),
        .corrected_parity (corrected_parity),
        .corrected_lane   (corrected_lane),
        .corrected_i      (corrected_i),
        .corrected_q      (corrected_q),
        .busy             (valley_busy)
    );

    // ------------------------------------------------------------------------
    // Phase and depth
    // ------------------------------------------------------------------------

    logic         phase_valid;
    logic         phase_parity;
    logic [5:0]   phase_lane;
    logic [15:0]  phase;
    logic [15:0]  magnitude;
    lane_result_t result;

    phase_cordic u_phase_cordic (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .in_valid      (corrected_valid),
        .in_parity     (corrected_parity),
        .in_lane       (corrected_lane),
        .in_x          (corrected_i),
        .in_y          (corrected_q),
        .out_valid     (phase_valid),
        .out_parity    (phase_parity),
        .out_lane      (phase_lane),
        .out_phase     (phase),
        .out_magnitude (magnitude)
    );

    depth_scale u_depth_scale (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .cfg_even     (cfg_even),
        .cfg_odd      (cfg_odd),
        .in_valid     (phase_valid),
        .in_parity    (phase_parity),
        .in_lane      (phase_lane),
        .in_phase     (phase),
        .in_magnitude (magnitude),
        .result       (result)
    );

    // ------------------------------------------------------------------------
    // Spot tracker and spot output
    // ------------------------------------------------------------------------

    logic        record_valid;
    logic [63:0] record_data;
    logic        record_last;
    logic        record_ready;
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
    logic        tracker_hold;
    logic [1:0]  tracker_busy;

    spot_tracker #(
        .LANES (LANES)
    ) u_spot_tracker (
        .clk                    (core_clk),
        .rst                    (core_rst),
        .scan_en                (scan_en),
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
        .hold_input             (tracker_hold),
        .busy                   (tracker_busy)
    );

    spot_output u_spot_output (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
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
    // Densifier and dense output
    // ------------------------------------------------------------------------

    logic        dense_valid;
    logic [63:0] dense_data;
    logic        dense_last;
    logic        dense_first;
    logic        dense_ready;
    logic        densifier_hold;
    logic [1:0]  densifier_busy;

    densifier #(
        .LANES (LANES)
    ) u_densifier (
        .clk                    (core_clk),
        .rst                    (core_rst),
        .scan_en                (scan_en),
        .cfg_even               (cfg_even),
        .cfg_odd                (cfg_odd),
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
        .beat_valid             (dense_valid),
        .beat_data              (dense_data),
        .beat_last              (dense_last),
        .beat_first             (dense_first),
        .beat_ready             (dense_ready),
        .hold_input             (densifier_hold),
        .busy                   (densifier_busy)
    );

    dense_output u_dense_output (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .beat_valid     (dense_valid),
        .beat_data      (dense_data),
        .beat_last      (dense_last),
        .beat_first     (dense_first),
        .beat_ready     (dense_ready),
        .m_dense_tdata  (m_dense_tdata),
        .m_dense_tvalid (m_dense_tvalid),
        .m_dense_tready (m_dense_tready),
        .m_dense_tlast  (m_dense_tlast),
        .m_dense_tuser  (m_dense_tuser)
    );

    // ------------------------------------------------------------------------
    // Input holds and trailing work
    // ------------------------------------------------------------------------

    assign hold_input    = tracker_hold | densifier_hold;
    assign trailing_busy = tracker_busy | densifier_busy | valley_busy;

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

endmodule
