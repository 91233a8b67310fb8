// ============================================================================
// register_file.sv
// Register map, staging copy and status capture
// ============================================================================

module register_file
    import tof_pkg::*;
(
    input  logic        reg_clk,
    input  logic        reg_rst,
    input  logic        scan_en,

    // Register port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Configuration crossing
    output logic        enable_level,
    output logic        commit_pending_level,
    output logic        cfg_ack_level,
    output frame_cfg_t  staging,
    input  logic        cfg_request_level,

    // Status crossing
    input  logic        status_request_level,
    output logic        status_ack_level,
    input  logic [15:0] snapshot_frame,
    input  logic [10:0] snapshot_records,
    input  logic [9:0]  snapshot_untracked,
    input  logic [9:0]  snapshot_list_count,
    input  logic [3:0]  snapshot_errors
);

    // ------------------------------------------------------------------------
    // Addresses and defaults
    // ------------------------------------------------------------------------

    localparam logic [7:0] ADDR_CTRL            = 8'h00;
    localparam logic [7:0] ADDR_STATUS          = 8'h01;
    localparam logic [7:0] ADDR_ERRORS          = 8'h02;
    localparam logic [7:0] ADDR_FRAME_HEIGHT    = 8'h04;
    localparam logic [7:0] ADDR_PEAK_THRESHOLD  = 8'h05;
    localparam logic [7:0] ADDR_MATCH_WINDOW    = 8'h06;
    localparam logic [7:0] ADDR_MOD_FREQ_KHZ    = 8'h07;
    localparam logic [7:0] ADDR_FILL_DEPTH      = 8'h08;
    localparam logic [7:0] ADDR_GUIDE_SHIFT     = 8'h09;
    localparam logic [7:0] ADDR_FRAME_COUNT     = 8'h10;
    localparam logic [7:0] ADDR_SPOT_COUNT      = 8'h11;
    localparam logic [7:0] ADDR_UNTRACKED_COUNT = 8'h12;
    localparam logic [7:0] ADDR_LIST_COUNT      = 8'h13;
    localparam logic [7:0] ADDR_VERSION         = 8'h1F;

    localparam logic [8:0]  DEFAULT_FRAME_HEIGHT   = 9'd480;
    localparam logic [12:0] DEFAULT_PEAK_THRESHOLD = 13'd256;
    localparam logic [1:0]  DEFAULT_MATCH_WINDOW   = 2'd2;
    localparam logic [18:0] DEFAULT_MOD_FREQ_KHZ   = 19'd100000;
    localparam logic [15:0] DEFAULT_FILL_DEPTH     = 16'd0;
    localparam logic [3:0]  DEFAULT_GUIDE_SHIFT    = 4'd9;
    localparam logic [31:0] VERSION                = 32'h0001_0000;

    localparam logic [18:0] FREQ_MIN   = 19'd10000;
    localparam logic [18:0] FREQ_MAX   = 19'd300000;
    localparam logic [8:0]  HEIGHT_MIN = 9'd16;
    localparam logic [8:0]  HEIGHT_MAX = 9'd480;

    // The range dividend 599584916 is split at bit 16. The upper part (9148)
    // is below the least divisor, so sixteen steps give the whole quotient.
    localparam logic [18:0] DIVIDEND_HIGH = 19'd9148;
    localparam logic [15:0] DIVIDEND_LOW  = 16'hF094;

    // ------------------------------------------------------------------------
    // Quiet period after reset
    // ------------------------------------------------------------------------

    logic [2:0] quiet_count;
    logic       port_open;
    logic       quiet_ending;
    logic       settled;

    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            quiet_count <= 3'd4;
        end else if (quiet_count != 3'd0) begin
            quiet_count <= quiet_count - 3'd1;
        end
    end

    // A request is sampled from the fourth cycle after reset on, so the
    // first acknowledge comes in the fifth
    assign port_open    = (quiet_count[2:1] == 2'b00);
    assign quiet_ending = (quiet_count == 3'd1);
    assign settled      = (quiet_count == 3'd0);

    // ------------------------------------------------------------------------
    // Crossing synchronizers
    // ------------------------------------------------------------------------

    logic cfg_request_sync;
    logic status_request_sync;

    sync_level cfg_request_synchronizer (
        .clk      (reg_clk),
        .rst      (reg_rst),
        .async_in (cfg_request_level),
        .sync_out (cfg_request_sync)
    );

    sync_level status_request_synchronizer (
        .clk      (reg_clk),
        .rst      (reg_rst),
        .async_in (status_request_level),
        .sync_out (status_request_sync)
    );

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------

    logic access;
    logic write_access;
    logic write_ctrl;
    logic write_errors;
    logic write_config;
    logic commit_request;
    logic commit_busy;
    logic commit_accept;
    logic commit_refused;
    logic commit_waiting;
    logic handshake_idle;
    logic commit_freeze;

    assign access       = reg_req & ~reg_ack & port_open;
    assign write_access = access & reg_write;
    assign write_ctrl   = write_access & (reg_addr == ADDR_CTRL);
    assign write_errors = write_access & (reg_addr == ADDR_ERRORS);
    assign write_config = write_access & (reg_addr >= ADDR_FRAME_HEIGHT) & (reg_addr <= ADDR_GUIDE_SHIFT);

    // Commit is refused only while COMMIT_BUSY is set. A commit that meets
    // a fetch waits, and freezes the registers once both handshake levels are
    // low, so the fetch under way keeps a stable staging copy.
    assign commit_request = write_ctrl & reg_wdata[1];
    assign commit_busy    = commit_waiting | commit_pending_level;
    assign commit_accept  = commit_request & ~commit_busy;
    assign commit_refused = commit_request & commit_busy;
    assign handshake_idle = ~cfg_request_sync & ~cfg_ack_level;
    assign commit_freeze  = (commit_accept | commit_waiting) & handshake_idle;

    // ------------------------------------------------------------------------
    // Control register
    // ------------------------------------------------------------------------

    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            enable_level <= 1'b0;
        end else if (write_ctrl) begin
            enable_level <= reg_wdata[0];
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic        config_clk;
    logic [8:0]  frame_height;
    logic [12:0] peak_threshold;
    logic [1:0]  match_window;
    logic [18:0] mod_freq_khz;
    logic [15:0] fill_depth;
    logic [3:0]  guide_shift;

    clock_gate config_gate (
        .clk       (reg_clk),
        .enable    (write_config | reg_rst),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (reg_rst) begin
            frame_height   <= DEFAULT_FRAME_HEIGHT;
            peak_threshold <= DEFAULT_PEAK_THRESHOLD;
            match_window   <= DEFAULT_MATCH_WINDOW;
            mod_freq_khz   <= DEFAULT_MOD_FREQ_KHZ;
            fill_depth     <= DEFAULT_FILL_DEPTH;
            guide_shift    <= DEFAULT_GUIDE_SHIFT;
        end else begin
            case (reg_addr)
                ADDR_FRAME_HEIGHT:   frame_height   <= reg_wdata[8:0];
                ADDR_PEAK_THRESHOLD: peak_threshold <= reg_wdata[12:0];
                ADDR_MATCH_WINDOW:   match_window   <= reg_wdata[1:0];
                ADDR_MOD_FREQ_KHZ:   mod_freq_khz   <= reg_wdata[18:0];
                ADDR_FILL_DEPTH:     fill_depth     <= reg_wdata[15:0];
                ADDR_GUIDE_SHIFT:    guide_shift    <= reg_wdata[3:0];
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Effective values
    // ------------------------------------------------------------------------

    logic [8:0]  height_rounded;
    logic [8:0]  effective_height;
    logic [18:0] effective_frequency;

    assign height_rounded = {frame_height[8:2], 2'b00};

    always_comb begin
        if (height_rounded < HEIGHT_MIN) begin
            effective_height = HEIGHT_MIN;
        end else if (height_rounded > HEIGHT_MAX) begin
            effective_height = HEIGHT_MAX;
        end else begin
            effective_height = height_rounded;
        end
    end

    always_comb begin
        if (mod_freq_khz < FREQ_MIN) begin
            effective_frequency = FREQ_MIN;
        end else if (mod_freq_khz > FREQ_MAX) begin
            effective_frequency = FREQ_MAX;
        end else begin
            effective_frequency = mod_freq_khz;
        end
    end

    // ------------------------------------------------------------------------
    // Staging copy
    // ------------------------------------------------------------------------

    // A commit freezes the registers. The end of the quiet period does the
    // same with the registers at their defaults, so a capture by the core
    // that began before the reset still reads a stable copy.
    logic        freeze;
    logic        staging_clk;
    logic [8:0]  staged_height;
    logic [12:0] staged_peak_threshold;
    logic [1:0]  staged_match_window;
    logic [15:0] staged_range;
    logic [15:0] staged_fill_depth;
    logic [3:0]  staged_guide_shift;
    logic [18:0] divisor;

    assign freeze = commit_freeze | quiet_ending;

    clock_gate staging_gate (
        .clk       (reg_clk),
        .enable    (freeze),
        .scan_en   (scan_en),
        .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
        staged_height         <= effective_height;
        staged_peak_threshold <= peak_threshold;
        staged_match_window   <= match_window;
        staged_fill_depth     <= fill_depth;
        staged_guide_shift    <= guide_shift;
        divisor               <= effective_frequency;
    end

    assign staging = '{
        height:         staged_height,
        peak_threshold: staged_peak_threshold,
        match_window:   staged_match_window,
        range_lsb:      staged_range,
        fill_depth:     staged_fill_depth,
        guide_shift:    staged_guide_shift
    };

    // ------------------------------------------------------------------------
    // Range divider
    // ------------------------------------------------------------------------

    logic        dividing;
    logic        divider_clk;
    logic [3:0]  divide_step;
    logic [18:0] remainder;
    logic [19:0] partial;
    logic [19:0] difference;
    logic        quotient_bit;

    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            dividing <= 1'b0;
        end else if (freeze) begin
            dividing <= 1'b1;
        end else if (dividing & (divide_step == 4'd0)) begin
            dividing <= 1'b0;
        end
    end

    clock_gate divider_gate (
        .clk       (reg_clk),
        .enable    (freeze | dividing),
        .scan_en   (scan_en),
        .gated_clk (divider_clk)
    );

    assign partial      = {remainder, DIVIDEND_LOW[divide_step]};
    // The partial remainder is below twice the divisor, so the difference
    // fits in 20 bits with its sign on top
    assign difference   = partial - {1'b0, divisor};
    assign quotient_bit = ~difference[19];

    // Restoring division, one quotient bit a cycle, most significant first.
    // The bit shifted in at the freeze is pushed out by the sixteen steps.
    always_ff @(posedge divider_clk) begin
        staged_range <= {staged_range[14:0], quotient_bit};
        if (freeze) begin
            divide_step <= 4'd15;
            remainder   <= DIVIDEND_HIGH;
        end else begin
            divide_step <= divide_step - 4'd1;
            if (quotient_bit) begin
                remainder <= difference[18:0];
            end else begin
                remainder <= partial[18:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration handshake
    // ------------------------------------------------------------------------

    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            commit_waiting <= 1'b0;
        end else if (commit_freeze) begin
            commit_waiting <= 1'b0;
        end else if (commit_accept) begin
            commit_waiting <= 1'b1;
        end
    end

    // Commit pending falls a cycle ahead of the acknowledge, so the core never
    // sees the acknowledge low while the pending level is still high
    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            commit_pending_level <= 1'b0;
        end else if (commit_freeze) begin
            commit_pending_level <= 1'b1;
        end else if (cfg_ack_level & ~cfg_request_sync) begin
            commit_pending_level <= 1'b0;
        end
    end

    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            cfg_ack_level <= 1'b0;
        end else if (~cfg_ack_level) begin
            cfg_ack_level <= cfg_request_sync & settled & ~dividing;
        end else if (~cfg_request_sync & ~commit_pending_level) begin
            cfg_ack_level <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Status handshake
    // ------------------------------------------------------------------------

    logic        status_capture;
    logic        status_clk;
    logic [15:0] frame_count;
    logic [10:0] spot_count;
    logic [9:0]  untracked_count;
    logic [9:0]  list_count;

    assign status_capture = status_request_sync & ~status_ack_level;

    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            status_ack_level <= 1'b0;
        end else if (status_capture) begin
            status_ack_level <= 1'b1;
        end else if (~status_request_sync) begin
            status_ack_level <= 1'b0;
        end
    end

    clock_gate status_gate (
        .clk       (reg_clk),
        .enable    (status_capture | reg_rst),
        .scan_en   (scan_en),
        .gated_clk (status_clk)
    );

    always_ff @(posedge status_clk) begin
        if (reg_rst) begin
            frame_count     <= '0;
            spot_count      <= '0;
            untracked_count <= '0;
            list_count      <= '0;
        end else begin
            frame_count     <= snapshot_frame;
            spot_count      <= snapshot_records;
            untracked_count <= snapshot_untracked;
            list_count      <= snapshot_list_count;
        end
    end

    // ------------------------------------------------------------------------
    // Sticky errors
    // ------------------------------------------------------------------------

    logic [3:0] errors;
    logic [3:0] errors_cleared;
    logic [3:0] errors_raised;

    assign errors_cleared = write_errors ? reg_wdata[3:0] : 4'b0000;

    assign errors_raised[0] = commit_refused;
    assign errors_raised[1] = status_capture & snapshot_errors[0];
    assign errors_raised[2] = status_capture & snapshot_errors[1];
    assign errors_raised[3] = status_capture & (snapshot_errors[2] | snapshot_errors[3]);

    // A new error wins over a clear in the same cycle
    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            errors <= 4'b0000;
        end else begin
            errors <= (errors & ~errors_cleared) | errors_raised;
        end
    end

    // ------------------------------------------------------------------------
    // Read data and acknowledge
    // ------------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        case (reg_addr)
            ADDR_CTRL:            read_value[0]     = enable_level;
            ADDR_STATUS:          read_value[0]     = commit_busy;
            ADDR_ERRORS:          read_value[3:0]   = errors;
            ADDR_FRAME_HEIGHT:    read_value[8:0]   = frame_height;
            ADDR_PEAK_THRESHOLD:  read_value[12:0]  = peak_threshold;
            ADDR_MATCH_WINDOW:    read_value[1:0]   = match_window;
            ADDR_MOD_FREQ_KHZ:    read_value[18:0]  = mod_freq_khz;
            ADDR_FILL_DEPTH:      read_value[15:0]  = fill_depth;
            ADDR_GUIDE_SHIFT:     read_value[3:0]   = guide_shift;
            ADDR_FRAME_COUNT:     read_value[15:0]  = frame_count;
            ADDR_SPOT_COUNT:      read_value[10:0]  = spot_count;
            ADDR_UNTRACKED_COUNT: read_value[9:0]   = untracked_count;
            ADDR_LIST_COUNT:      read_value[9:0]   = list_count;
            ADDR_VERSION:         read_value        = VERSION;
            default: ;
        endcase
    end

    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            reg_ack   <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_ack   <= access;
            reg_rdata <= (access & ~reg_write) ? read_value : '0;
        end
    end

endmodule
