// ============================================================================
// config_sync.sv
// Core side of the configuration and status crossings
// ============================================================================

module config_sync
    import tof_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // Configuration crossing
    input  logic        enable_level,
    input  logic        commit_pending_level,
    input  logic        cfg_ack_level,
    input  frame_cfg_t  staging,
    output logic        cfg_request_level,

    // Status crossing
    output logic        status_request_level,
    input  logic        status_ack_level,
    output logic [15:0] snapshot_frame,
    output logic [10:0] snapshot_records,
    output logic [9:0]  snapshot_untracked,
    output logic [9:0]  snapshot_list_count,
    output logic [3:0]  snapshot_errors,

    // Frame configuration
    input  logic        frame_start,
    input  logic        frame_parity,
    output frame_cfg_t  cfg_next,
    output frame_cfg_t  cfg_even,
    output frame_cfg_t  cfg_odd,
    output logic        input_allowed,

    // Frame status from the tracker
    input  logic        status_valid,
    input  logic [15:0] status_frame,
    input  logic [10:0] status_records,
    input  logic [9:0]  status_untracked,
    input  logic [9:0]  status_list_count,
    input  logic [3:0]  status_errors
);

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    logic enable_sync;
    logic commit_pending_sync;
    logic cfg_ack_sync;
    logic status_ack_sync;

    sync_level enable_synchronizer (
        .clk      (clk),
        .rst      (rst),
        .async_in (enable_level),
        .sync_out (enable_sync)
    );

    sync_level commit_pending_synchronizer (
        .clk      (clk),
        .rst      (rst),
        .async_in (commit_pending_level),
        .sync_out (commit_pending_sync)
    );

    sync_level cfg_ack_synchronizer (
        .clk      (clk),
        .rst      (rst),
        .async_in (cfg_ack_level),
        .sync_out (cfg_ack_sync)
    );

    sync_level status_ack_synchronizer (
        .clk      (clk),
        .rst      (rst),
        .async_in (status_ack_level),
        .sync_out (status_ack_sync)
    );

    // Neither handshake starts until 31 cycles after a reset. The
    // synchronizers here read 0 for two cycles whatever the register side
    // holds, and the register side may still act on a request that the reset
    // dropped for up to three of its own cycles (16 core cycles), so a new
    // snapshot must not be loaded before then.
    logic [4:0] settle_count;
    logic       settled;
    logic       control_clk;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            settle_count <= 5'd31;
        end else if (settle_count != 5'd0) begin
            settle_count <= settle_count - 5'd1;
        end
    end

    assign settled = (settle_count == 5'd0);

    // ------------------------------------------------------------------------
    // Refresh requests
    // ------------------------------------------------------------------------

    logic enable_previous;
    logic enable_rise;
    logic refresh_wanted;
    logic refresh_wanted_next;
    logic refresh_fetching;
    logic refresh_fetching_next;
    logic fetch_start;
    logic fetch_capture;
    logic cfg_releasing;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            enable_previous <= 1'b0;
        end else begin
            enable_previous <= enable_sync;
        end
    end

    assign enable_rise = enable_sync & ~enable_previous;

    always_comb begin
        refresh_wanted_next = refresh_wanted;
        if (enable_rise) begin
            refresh_wanted_next = 1'b1;
        end else if (fetch_start) begin
            refresh_wanted_next = 1'b0;
        end
    end

    always_comb begin
        refresh_fetching_next = refresh_fetching;
        if (fetch_start) begin
            refresh_fetching_next = refresh_wanted;
        end else if (fetch_capture) begin
            refresh_fetching_next = 1'b0;
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            refresh_wanted   <= 1'b1;
            refresh_fetching <= 1'b0;
        end else begin
            refresh_wanted   <= refresh_wanted_next;
            refresh_fetching <= refresh_fetching_next;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration fetch
    // ------------------------------------------------------------------------

    assign fetch_start = settled & ~cfg_request_level & ~cfg_releasing & ~cfg_ack_sync
                       & (refresh_wanted | commit_pending_sync);

    assign fetch_capture = cfg_request_level & cfg_ack_sync;

    logic cfg_request_level_next;
    logic cfg_releasing_next;

    always_comb begin
        cfg_request_level_next = cfg_request_level;
        cfg_releasing_next     = cfg_releasing;
        if (fetch_start) begin
            cfg_request_level_next = 1'b1;
        end else if (fetch_capture) begin
            cfg_request_level_next = 1'b0;
            cfg_releasing_next     = 1'b1;
        end else if (~cfg_ack_sync) begin
            cfg_releasing_next     = 1'b0;
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            cfg_request_level <= 1'b0;
            cfg_releasing     <= 1'b0;
        end else begin
            cfg_request_level <= cfg_request_level_next;
            cfg_releasing     <= cfg_releasing_next;
        end
    end

    logic next_clk;

    clock_gate next_gate (
        .clk       (clk),
        .enable    (fetch_capture),
        .scan_en   (scan_en),
        .gated_clk (next_clk)
    );

    always_ff @(posedge next_clk) begin
        cfg_next <= staging;
    end

    // Input waits for a refresh after a reset and after each rise of ENABLE
    logic input_allowed_next;

    assign input_allowed_next = enable_sync & ~enable_rise & ~refresh_wanted & ~refresh_fetching;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            input_allowed <= 1'b0;
        end else begin
            input_allowed <= input_allowed_next;
        end
    end

    // ------------------------------------------------------------------------
    // Per-parity copies
    // ------------------------------------------------------------------------

    logic even_clk;
    logic odd_clk;

    clock_gate even_gate (
        .clk       (clk),
        .enable    (frame_start & ~frame_parity),
        .scan_en   (scan_en),
        .gated_clk (even_clk)
    );

    clock_gate odd_gate (
        .clk       (clk),
        .enable    (frame_start & frame_parity),
        .scan_en   (scan_en),
        .gated_clk (odd_clk)
    );

    always_ff @(posedge even_clk) begin
        cfg_even <= cfg_next;
    end

    always_ff @(posedge odd_clk) begin
        cfg_odd <= cfg_next;
    end

    // ------------------------------------------------------------------------
    // Status snapshot
    // ------------------------------------------------------------------------

    logic        latest_clk;
    logic [15:0] latest_frame;
    logic [10:0] latest_records;
    logic [9:0]  latest_untracked;
    logic [9:0]  latest_list_count;
    logic [3:0]  latest_errors;
    logic        status_waiting;
    logic        status_waiting_next;
    logic        status_request_level_next;
    logic        status_releasing;
    logic        status_releasing_next;
    logic        status_start;

    clock_gate latest_gate (
        .clk       (clk),
        .enable    (status_valid),
        .scan_en   (scan_en),
        .gated_clk (latest_clk)
    );

    always_ff @(posedge latest_clk) begin
        latest_frame      <= status_frame;
        latest_records    <= status_records;
        latest_untracked  <= status_untracked;
        latest_list_count <= status_list_count;
        latest_errors     <= status_errors;
    end

    // A trailer that comes while a snapshot is in flight waits, and only the
    // newest one is sent
    always_comb begin
        status_waiting_next = status_waiting;
        if (status_valid) begin
            status_waiting_next = 1'b1;
        end else if (status_start) begin
            status_waiting_next = 1'b0;
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            status_waiting <= 1'b0;
        end else begin
            status_waiting <= status_waiting_next;
        end
    end

    assign status_start = settled & status_waiting & ~status_request_level & ~status_releasing
                        & ~status_ack_sync;

    always_comb begin
        status_request_level_next = status_request_level;
        status_releasing_next     = status_releasing;
        if (status_start) begin
            status_request_level_next = 1'b1;
        end else if (status_request_level & status_ack_sync) begin
            status_request_level_next = 1'b0;
            status_releasing_next     = 1'b1;
        end else if (~status_ack_sync) begin
            status_releasing_next     = 1'b0;
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            status_request_level <= 1'b0;
            status_releasing     <= 1'b0;
        end else begin
            status_request_level <= status_request_level_next;
            status_releasing     <= status_releasing_next;
        end
    end

    // The snapshot in flight has no reset: a core reset leaves it unchanged
    // while the register side may still be reading it
    logic flight_clk;

    clock_gate flight_gate (
        .clk       (clk),
        .enable    (status_start),
        .scan_en   (scan_en),
        .gated_clk (flight_clk)
    );

    always_ff @(posedge flight_clk) begin
        snapshot_frame      <= latest_frame;
        snapshot_records    <= latest_records;
        snapshot_untracked  <= latest_untracked;
        snapshot_list_count <= latest_list_count;
        snapshot_errors     <= latest_errors;
    end

    // ------------------------------------------------------------------------
    // Control gate
    // ------------------------------------------------------------------------

    // Open while the settle count runs and whenever a handshake flag will
    // change, found by comparing each flag with its next value
    logic control_enable;

    assign control_enable = rst | ~settled
                          | (enable_sync != enable_previous)
                          | (refresh_wanted_next != refresh_wanted)
                          | (refresh_fetching_next != refresh_fetching)
                          | (cfg_request_level_next != cfg_request_level)
                          | (cfg_releasing_next != cfg_releasing)
                          | (input_allowed_next != input_allowed)
                          | (status_waiting_next != status_waiting)
                          | (status_request_level_next != status_request_level)
                          | (status_releasing_next != status_releasing);

    clock_gate control_gate (
        .clk       (clk),
        .enable    (control_enable),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

endmodule
