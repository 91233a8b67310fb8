// ============================================================================
// register_file_tb.sv
// Unit test of the register file and configuration crossing
// ============================================================================

`timescale 1ps/1ps

module register_file_tb;

    import tof_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // Core clock at 938 ps, register clock at 5 ns with an offset, so the
    // two drift against each other. The core clock stays off until the first
    // test starts it.
    logic core_clk      = 1'b0;
    logic reg_clk       = 1'b0;
    logic core_clock_on = 1'b0;

    initial begin
        wait (core_clock_on);
        forever #469 core_clk = ~core_clk;
    end

    initial begin
        #1733;
        forever #2500 reg_clk = ~reg_clk;
    end

    int reg_cycle = 0;

    always @(posedge reg_clk) begin
        reg_cycle++;
    end

    logic core_rst_n = 1'b0;
    logic reg_rst_n  = 1'b0;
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
    // Units under test
    // ------------------------------------------------------------------------

    logic        reg_req    = 1'b0;
    logic        reg_write  = 1'b0;
    logic [7:0]  reg_addr   = '0;
    logic [31:0] reg_wdata  = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    logic        enable_level;
    logic        commit_pending_level;
    logic        cfg_ack_level;
    logic        cfg_request_level;
    frame_cfg_t  staging;
    logic        status_request_level;
    logic        status_ack_level;
    logic [15:0] snapshot_frame;
    logic [10:0] snapshot_records;
    logic [9:0]  snapshot_untracked;
    logic [9:0]  snapshot_list_count;
    logic [3:0]  snapshot_errors;

    logic        frame_start  = 1'b0;
    logic        frame_parity = 1'b0;
    frame_cfg_t  cfg_next;
    frame_cfg_t  cfg_even;
    frame_cfg_t  cfg_odd;
    logic        input_allowed;

    logic        status_valid      = 1'b0;
    logic [15:0] status_frame      = '0;
    logic [10:0] status_records    = '0;
    logic [9:0]  status_untracked  = '0;
    logic [9:0]  status_list_count = '0;
    logic [3:0]  status_errors     = '0;


    // ------------------------------------------------------------------------
    // Crossing wires
    // ------------------------------------------------------------------------

    // Every change of every crossing bit arrives after its own random delay of
    // up to one core period, as path skew would, so that the synchronizers
    // see levels that change together in either order
    localparam int TO_CORE_BITS     = 4 + $bits(frame_cfg_t);
    localparam int TO_REGISTER_BITS = 2 + 51;
    localparam int MAX_SKEW_PS      = 900;

    logic [TO_CORE_BITS-1:0]     to_core;
    logic [TO_CORE_BITS-1:0]     to_core_late;
    logic [TO_REGISTER_BITS-1:0] to_register;
    logic [TO_REGISTER_BITS-1:0] to_register_late;

    logic        enable_late;
    logic        commit_pending_late;
    logic        cfg_ack_late;
    logic        status_ack_late;
    frame_cfg_t  staging_late;
    logic        cfg_request_late;
    logic        status_request_late;
    logic [15:0] snapshot_frame_late;
    logic [10:0] snapshot_records_late;
    logic [9:0]  snapshot_untracked_late;
    logic [9:0]  snapshot_list_count_late;
    logic [3:0]  snapshot_errors_late;

    assign to_core = {enable_level, commit_pending_level, cfg_ack_level, status_ack_level, staging};
    assign {enable_late, commit_pending_late, cfg_ack_late, status_ack_late, staging_late} = to_core_late;

    assign to_register = {cfg_request_level, status_request_level, snapshot_frame, snapshot_records,
                          snapshot_untracked, snapshot_list_count, snapshot_errors};
    assign {cfg_request_late, status_request_late, snapshot_frame_late, snapshot_records_late,
            snapshot_untracked_late, snapshot_list_count_late, snapshot_errors_late} = to_register_late;

    for (genvar b = 0; b < TO_CORE_BITS; b++) begin : to_core_skew
        always @(to_core[b]) begin
            to_core_late[b] <= #($urandom_range(1, MAX_SKEW_PS)) to_core[b];
        end
    end

    for (genvar b = 0; b < TO_REGISTER_BITS; b++) begin : to_register_skew
        always @(to_register[b]) begin
            to_register_late[b] <= #($urandom_range(1, MAX_SKEW_PS)) to_register[b];
        end
    end

    register_file registers (
        .reg_clk              (reg_clk),
        .reg_rst              (reg_rst),
        .scan_en              (1'b0),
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
        .cfg_request_level    (cfg_request_late),
        .status_request_level (status_request_late),
        .status_ack_level     (status_ack_level),
        .snapshot_frame       (snapshot_frame_late),
        .snapshot_records     (snapshot_records_late),
        .snapshot_untracked   (snapshot_untracked_late),
        .snapshot_list_count  (snapshot_list_count_late),
        .snapshot_errors      (snapshot_errors_late)
    );

    config_sync crossing (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .scan_en              (1'b0),
        .enable_level         (enable_late),
        .commit_pending_level (commit_pending_late),
        .cfg_ack_level        (cfg_ack_late),
        .staging              (staging_late),
        .cfg_request_level    (cfg_request_level),
        .status_request_level (status_request_level),
        .status_ack_level     (status_ack_late),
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
    // Reference values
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

    typedef struct {
        logic [8:0]  frame_height;
        logic [12:0] peak_threshold;
        logic [1:0]  match_window;
        logic [18:0] mod_freq_khz;
        logic [15:0] fill_depth;
        logic [3:0]  guide_shift;
    } settings_t;

    typedef struct packed {
        logic [15:0] frame;
        logic [10:0] records;
        logic [9:0]  untracked;
        logic [9:0]  list_count;
        logic [3:0]  errors;
    } snapshot_t;

    localparam settings_t DEFAULTS = '{
        frame_height:   9'd480,
        peak_threshold: 13'd256,
        match_window:   2'd2,
        mod_freq_khz:   19'd100000,
        fill_depth:     16'd0,
        guide_shift:    4'd9
    };

    // Effective configuration by the rules of the specification, section 8.1
    // and 6.2
    function automatic frame_cfg_t effective(input settings_t settings);
        int         height;
        int         frequency;
        frame_cfg_t result;
        height    = int'(settings.frame_height) & ~3;
        height    = (height < 16) ? 16 : (height > 480) ? 480 : height;
        frequency = int'(settings.mod_freq_khz);
        frequency = (frequency < 10000) ? 10000 : (frequency > 300000) ? 300000 : frequency;
        result.height         = 9'(height);
        result.peak_threshold = settings.peak_threshold;
        result.match_window   = settings.match_window;
        result.range_lsb      = 16'(599584916 / frequency);
        result.fill_depth     = settings.fill_depth;
        result.guide_shift    = settings.guide_shift;
        return result;
    endfunction

    // Register contents as software sees them
    settings_t  model;
    logic       model_enable;
    logic [3:0] model_errors;
    snapshot_t  model_snapshot;

    // Every configuration that may legally reach the core since the last check
    frame_cfg_t legal_configs [$];

    function automatic bit is_legal(input frame_cfg_t config_value);
        foreach (legal_configs[i]) begin
            if (legal_configs[i] == config_value) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    int    errors_found = 0;
    string phase        = "reset";

    task automatic fail(input string message);
        errors_found++;
        $display("FAIL at %0t ps in %s: %s", $time, phase, message);
    endtask

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    int last_access_wait;

    // Register cycle whose rising edge sampled the last access
    int last_ack_cycle;

    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
        int waited;
        @(negedge reg_clk);
        reg_req   = 1'b1;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        waited    = 0;
        do begin
            @(negedge reg_clk);
            waited++;
            if (waited > 40) begin
                fail($sformatf("no acknowledge for address %02h", address));
                break;
            end
        end while (!reg_ack);
        read_data        = reg_rdata;
        last_access_wait = waited;
        last_ack_cycle   = reg_cycle;
        reg_req          = 1'b0;
        reg_write        = 1'b0;
        reg_addr         = 8'($urandom());
        reg_wdata        = $urandom();
    endtask

    // Drives a write from the present negedge, so it is sampled at the next
    // rising edge
    task automatic write_now(input logic [7:0] address, input logic [31:0] data);
        reg_req   = 1'b1;
        reg_write = 1'b1;
        reg_addr  = address;
        reg_wdata = data;
        do begin
            @(negedge reg_clk);
        end while (!reg_ack);
        last_ack_cycle = reg_cycle;
        reg_req        = 1'b0;
        reg_write      = 1'b0;
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        access(1'b1, address, data, unused);
        case (address)
            ADDR_CTRL:           model_enable         = data[0];
            ADDR_ERRORS:         model_errors        &= ~data[3:0];
            ADDR_FRAME_HEIGHT:   model.frame_height   = data[8:0];
            ADDR_PEAK_THRESHOLD: model.peak_threshold = data[12:0];
            ADDR_MATCH_WINDOW:   model.match_window   = data[1:0];
            ADDR_MOD_FREQ_KHZ:   model.mod_freq_khz   = data[18:0];
            ADDR_FILL_DEPTH:     model.fill_depth     = data[15:0];
            ADDR_GUIDE_SHIFT:    model.guide_shift    = data[3:0];
            default: ;
        endcase
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        access(1'b0, address, '0, data);
    endtask

    function automatic logic [31:0] expected_read(input logic [7:0] address);
        case (address)
            ADDR_CTRL:            return {31'd0, model_enable};
            ADDR_ERRORS:          return {28'd0, model_errors};
            ADDR_FRAME_HEIGHT:    return {23'd0, model.frame_height};
            ADDR_PEAK_THRESHOLD:  return {19'd0, model.peak_threshold};
            ADDR_MATCH_WINDOW:    return {30'd0, model.match_window};
            ADDR_MOD_FREQ_KHZ:    return {13'd0, model.mod_freq_khz};
            ADDR_FILL_DEPTH:      return {16'd0, model.fill_depth};
            ADDR_GUIDE_SHIFT:     return {28'd0, model.guide_shift};
            ADDR_FRAME_COUNT:     return {16'd0, model_snapshot.frame};
            ADDR_SPOT_COUNT:      return {21'd0, model_snapshot.records};
            ADDR_UNTRACKED_COUNT: return {22'd0, model_snapshot.untracked};
            ADDR_LIST_COUNT:      return {22'd0, model_snapshot.list_count};
            ADDR_VERSION:         return 32'h0001_0000;
            default:              return 32'd0;
        endcase
    endfunction

    task automatic check_register(input logic [7:0] address);
        logic [31:0] data;
        read_register(address, data);
        if (data !== expected_read(address)) begin
            fail($sformatf("address %02h reads %08h, expected %08h", address, data,
                           expected_read(address)));
        end
    endtask

    task automatic model_register_reset();
        model          = DEFAULTS;
        model_enable   = 1'b0;
        model_errors   = 4'd0;
        model_snapshot = '0;
    endtask

    // ------------------------------------------------------------------------
    // Core-side stimulus
    // ------------------------------------------------------------------------

    task automatic send_status(input snapshot_t snapshot);
        @(negedge core_clk);
        status_valid      = 1'b1;
        status_frame      = snapshot.frame;
        status_records    = snapshot.records;
        status_untracked  = snapshot.untracked;
        status_list_count = snapshot.list_count;
        status_errors     = snapshot.errors;
        @(negedge core_clk);
        status_valid      = 1'b0;
        status_frame      = 16'($urandom());
        status_records    = 11'($urandom());
        status_untracked  = 10'($urandom());
        status_list_count = 10'($urandom());
        status_errors     = 4'($urandom());
    endtask

    function automatic snapshot_t random_snapshot(input logic [3:0] errors);
        snapshot_t snapshot;
        snapshot        = snapshot_t'(51'({$urandom(), $urandom()}));
        snapshot.errors = errors;
        return snapshot;
    endfunction

    // Status registers as one snapshot, errors left out
    task automatic read_snapshot(output snapshot_t snapshot);
        logic [31:0] data;
        snapshot = '0;
        read_register(ADDR_FRAME_COUNT, data);
        snapshot.frame = data[15:0];
        read_register(ADDR_SPOT_COUNT, data);
        snapshot.records = data[10:0];
        read_register(ADDR_UNTRACKED_COUNT, data);
        snapshot.untracked = data[9:0];
        read_register(ADDR_LIST_COUNT, data);
        snapshot.list_count = data[9:0];
    endtask

    function automatic snapshot_t without_errors(input snapshot_t snapshot);
        snapshot_t result;
        result        = snapshot;
        result.errors = 4'd0;
        return result;
    endfunction

    task automatic core_reset_pulse(input int cycles);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
        while (!core_rst) @(negedge core_clk);
        while (core_rst) @(negedge core_clk);
    endtask

    task automatic reg_reset_pulse(input int cycles);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (cycles) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        while (!reg_rst) @(negedge reg_clk);
    endtask

    // Waits until no configuration fetch is pending or running on either side,
    // after the levels of the last access have crossed
    task automatic wait_config_idle();
        int waited;
        waited = 0;
        repeat (8) @(negedge core_clk);
        while (commit_pending_level || cfg_request_level || cfg_ack_level || crossing.cfg_releasing
               || crossing.refresh_wanted) begin
            @(negedge core_clk);
            waited++;
            if (waited > 4000) begin
                fail("configuration handshake does not finish");
                break;
            end
        end
        repeat (4) @(negedge core_clk);
    endtask

    task automatic wait_status_idle();
        int waited;
        waited = 0;
        repeat (8) @(negedge core_clk);
        while (crossing.status_waiting || status_request_level || status_ack_level
               || crossing.status_releasing) begin
            @(negedge core_clk);
            waited++;
            if (waited > 4000) begin
                fail("status handshake does not finish");
                break;
            end
        end
        repeat (4) @(negedge core_clk);
    endtask

    task automatic commit_settings(input settings_t settings, input logic enable);
        write_register(ADDR_FRAME_HEIGHT, 32'(settings.frame_height));
        write_register(ADDR_PEAK_THRESHOLD, 32'(settings.peak_threshold));
        write_register(ADDR_MATCH_WINDOW, 32'(settings.match_window));
        write_register(ADDR_MOD_FREQ_KHZ, 32'(settings.mod_freq_khz));
        write_register(ADDR_FILL_DEPTH, 32'(settings.fill_depth));
        write_register(ADDR_GUIDE_SHIFT, 32'(settings.guide_shift));
        legal_configs.push_back(effective(settings));
        write_register(ADDR_CTRL, {30'd0, 1'b1, enable});
    endtask

    function automatic settings_t random_settings();
        settings_t settings;
        settings.frame_height   = 9'($urandom());
        settings.peak_threshold = 13'($urandom());
        settings.match_window   = 2'($urandom());
        settings.mod_freq_khz   = 19'($urandom_range(9000, 310000));
        settings.fill_depth     = 16'($urandom());
        settings.guide_shift    = 4'($urandom());
        return settings;
    endfunction

    task automatic check_config(input frame_cfg_t expected, input string what);
        if (cfg_next !== expected) begin
            fail($sformatf("%s: next configuration %h, expected %h", what, cfg_next, expected));
        end
    endtask

    // Writes CTRL.COMMIT, ENABLE kept, so that it is sampled at the rising edge
    // of the given register cycle, and tells whether a handshake level was up
    task automatic commit_at(input int cycle, output logic met);
        @(negedge reg_clk);
        if (reg_cycle >= cycle) begin
            fail($sformatf("commit due in cycle %0d, now %0d", cycle, reg_cycle));
        end
        while (reg_cycle < cycle - 1) @(negedge reg_clk);
        met = registers.cfg_request_sync | cfg_ack_level;
        write_now(ADDR_CTRL, {30'd0, 1'b1, model_enable});
        if (last_ack_cycle != cycle) begin
            fail($sformatf("commit sampled in cycle %0d, expected %0d", last_ack_cycle, cycle));
        end
    endtask

    // An accepted commit leaves ERRORS alone, and COMMIT_BUSY reads 1 until
    // the core holds the committed configuration
    task automatic check_commit_taken(input string what);
        logic [31:0] data;
        int          polls;
        read_register(ADDR_ERRORS, data);
        if (data !== {28'd0, model_errors}) begin
            fail($sformatf("%s: ERRORS reads %h after the commit", what, data));
            write_register(ADDR_ERRORS, data ^ {28'd0, model_errors});
        end
        read_register(ADDR_STATUS, data);
        if (data !== 32'd1) begin
            fail($sformatf("%s: STATUS reads %h after the commit", what, data));
        end
        polls = 0;
        while (data[0] && polls < 200) begin
            read_register(ADDR_STATUS, data);
            polls++;
        end
        if (data[0]) begin
            fail($sformatf("%s: COMMIT_BUSY stays set", what));
        end
        check_config(effective(model), what);
    endtask

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    // Acknowledge lasts one cycle, and read data are 0 outside it
    logic previous_ack     = 1'b0;
    logic previous_reg_rst = 1'b0;

    always @(negedge reg_clk) begin
        if (reg_ack && previous_ack) begin
            fail("acknowledge longer than one cycle");
        end
        if (!reg_ack && reg_rdata !== '0) begin
            fail("read data not 0 outside the acknowledge");
        end
        if (reg_ack && reg_rst && previous_reg_rst) begin
            fail("acknowledge during a register reset");
        end
        previous_ack     <= reg_ack;
        previous_reg_rst <= reg_rst;
    end

    // The staging copy holds while the acknowledge is up
    frame_cfg_t previous_staging;
    logic       previous_cfg_ack = 1'b0;

    always @(negedge reg_clk) begin
        if (cfg_ack_level && previous_cfg_ack && staging !== previous_staging) begin
            fail("staging copy changed during an acknowledge");
        end
        previous_cfg_ack <= cfg_ack_level;
        previous_staging <= staging;
    end

    // A commit freezes the staging copy only while both handshake levels are
    // low. The freeze at the end of the quiet period is exempt.
    always @(posedge reg_clk) begin
        if (registers.freeze && !registers.quiet_ending
            && (registers.cfg_request_sync || cfg_ack_level)) begin
            fail("staging copy frozen during a configuration handshake");
        end
    end

    // The snapshot holds while its request is up
    snapshot_t previous_flight;
    logic      previous_status_request = 1'b0;
    snapshot_t flight;

    assign flight = {snapshot_frame, snapshot_records, snapshot_untracked, snapshot_list_count,
                     snapshot_errors};

    always @(negedge core_clk) begin
        if (status_request_level && previous_status_request && flight !== previous_flight) begin
            fail("snapshot changed during its request");
        end
        previous_status_request <= status_request_level;
        previous_flight         <= flight;
    end

    // Every configuration that reaches the core is whole
    frame_cfg_t seen_next;
    logic       seen_valid = 1'b0;

    always @(negedge core_clk) begin
        if (seen_valid && cfg_next !== seen_next && !is_legal(cfg_next)) begin
            fail($sformatf("torn or unknown configuration %h", cfg_next));
        end
        seen_valid <= 1'b1;
        seen_next  <= cfg_next;
    end

    // Fetches started by the core
    int fetches = 0;

    always @(negedge core_clk) begin
        if (crossing.fetch_start) begin
            fetches++;
        end
    end

    // Input waits for a configuration fetched since the last reset
    // The flops take their reset values at the first edge that sees the
    // domain reset, so the check starts a cycle into it.
    logic fetched_since_reset = 1'b0;
    logic previous_core_rst   = 1'b0;

    always @(negedge core_clk) begin
        previous_core_rst <= core_rst;
        if (core_rst) begin
            fetched_since_reset <= 1'b0;
            if (input_allowed && previous_core_rst) begin
                fail("input allowed during a core reset");
            end
        end else begin
            if (input_allowed && !fetched_since_reset) begin
                fail("input allowed before the refresh after a core reset");
            end
            if (crossing.fetch_capture) begin
                fetched_since_reset <= 1'b1;
            end
        end
    end

    // Frame starts at random while input is allowed. A start copies the next
    // configuration of its cycle into the copy of its parity.
    logic       frames_running = 1'b0;
    logic       copy_parity;
    frame_cfg_t copy_expected;
    int         copies_checked = 0;

    initial begin
        forever begin
            @(negedge core_clk);
            if (frame_start) begin
                if ((copy_parity ? cfg_odd : cfg_even) !== copy_expected) begin
                    fail($sformatf("parity copy %h differs from the next configuration %h",
                                   copy_parity ? cfg_odd : cfg_even, copy_expected));
                end
                copies_checked++;
            end
            #10;
            frame_start = 1'b0;
            if (frames_running && input_allowed && ($urandom_range(0, 40) == 0)) begin
                frame_start   = 1'b1;
                frame_parity  = ~frame_parity;
                copy_parity   = frame_parity;
                copy_expected = cfg_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // Power-up with the core clock off: the register side is reset and a
    // commit is written. The core's request level keeps its power-up value
    // (+request_level, 1 by default) until the core clock runs and the core
    // is reset. The commit waits with COMMIT_BUSY set and reaches the core
    // before its first frame.
    task automatic test_commit_before_core_clock();
        logic [31:0] data;
        int          request_level;
        if (!$value$plusargs("request_level=%d", request_level)) begin
            request_level = 1;
        end
        if (request_level != 0) begin
            force crossing.cfg_request_level = 1'b1;
        end
        repeat (6) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        model_register_reset();
        legal_configs.push_back(effective(DEFAULTS));
        check_register(ADDR_STATUS);
        write_register(ADDR_FRAME_HEIGHT, 32'd64);
        write_register(ADDR_FILL_DEPTH, 32'd1234);
        legal_configs.push_back(effective(model));
        check_register(ADDR_STATUS);
        write_register(ADDR_CTRL, 32'd3);
        check_register(ADDR_ERRORS);
        repeat (40) @(negedge reg_clk);
        read_register(ADDR_STATUS, data);
        if (data !== 32'd1) begin
            fail($sformatf("STATUS reads %h with the core clock off", data));
        end

        // Clock on with the core reset pin low since power-up
        core_clock_on = 1'b1;
        while (!core_rst) @(negedge core_clk);
        release crossing.cfg_request_level;
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b1;
        for (int waited = 0; !input_allowed && waited < 500; waited++) begin
            @(negedge core_clk);
        end
        if (!input_allowed) begin
            fail("input not allowed after the core reset");
        end
        check_config(effective(model), "first frame after the core clock starts");
        wait_config_idle();
        check_config(effective(model), "commit before the core clock runs");
        check_register(ADDR_STATUS);
        check_register(ADDR_ERRORS);
    endtask

    task automatic test_reset_and_defaults();
        logic [31:0] data;
        int          cycle;
        int          ack_cycle;

        // Both resets, then a request held from the first cycle
        @(negedge reg_clk);
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        repeat (6) @(negedge reg_clk);
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
        model_register_reset();
        legal_configs.push_back(effective(DEFAULTS));
        while (reg_rst) @(negedge reg_clk);
        reg_req   = 1'b1;
        reg_write = 1'b0;
        reg_addr  = ADDR_VERSION;
        cycle     = 1;
        ack_cycle = 0;
        while (ack_cycle == 0 && cycle < 12) begin
            if (reg_ack) begin
                ack_cycle = cycle;
                data      = reg_rdata;
            end
            @(negedge reg_clk);
            cycle++;
        end
        reg_req = 1'b0;
        if (ack_cycle != 5) begin
            fail($sformatf("first acknowledge after reset in cycle %0d, expected 5", ack_cycle));
        end
        if (data !== 32'h0001_0000) begin
            fail("version reads wrong");
        end

        // Every address, then writes to unlisted ones
        for (int address = 0; address < 32; address++) begin
            check_register(8'(address));
        end
        write_register(8'h03, 32'hFFFF_FFFF);
        write_register(8'h0A, 32'hFFFF_FFFF);
        write_register(8'h1E, 32'hFFFF_FFFF);
        write_register(8'hFF, 32'hFFFF_FFFF);
        write_register(ADDR_STATUS, 32'hFFFF_FFFF);
        write_register(ADDR_VERSION, 32'hFFFF_FFFF);
        write_register(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
        for (int address = 0; address < 32; address++) begin
            check_register(8'(address));
        end
        check_register(8'h80);
        if (last_access_wait != 1) begin
            fail("access does not complete in one cycle");
        end

        // Field widths
        for (int address = 4; address <= 9; address++) begin
            write_register(8'(address), 32'hFFFF_FFFF);
            check_register(8'(address));
            write_register(8'(address), 32'h0000_0000);
            check_register(8'(address));
        end

        // No input before ENABLE, whatever the time
        repeat (200) @(negedge core_clk);
        if (input_allowed) begin
            fail("input allowed without ENABLE");
        end
    endtask

    task automatic test_enable_refresh();
        int waited;

        // Registers are back at their defaults, and ENABLE starts a refresh
        model = DEFAULTS;
        write_register(ADDR_FRAME_HEIGHT, 32'd480);
        write_register(ADDR_MATCH_WINDOW, 32'd2);
        write_register(ADDR_PEAK_THRESHOLD, 32'd256);
        write_register(ADDR_FILL_DEPTH, 32'd0);
        write_register(ADDR_GUIDE_SHIFT, 32'd9);
        write_register(ADDR_MOD_FREQ_KHZ, 32'd100000);
        write_register(ADDR_CTRL, 32'd1);
        waited = 0;
        while (!input_allowed && waited < 500) begin
            @(negedge core_clk);
            waited++;
        end
        if (!input_allowed) begin
            fail("input not allowed after ENABLE");
        end
        check_config(effective(DEFAULTS), "refresh after ENABLE");

        // ENABLE low stops input
        write_register(ADDR_CTRL, 32'd0);
        repeat (8) @(negedge core_clk);
        if (input_allowed) begin
            fail("input allowed after ENABLE fell");
        end
        write_register(ADDR_CTRL, 32'd1);
        wait_config_idle();
        repeat (4) @(negedge core_clk);
        if (!input_allowed) begin
            fail("input not allowed after ENABLE rose again");
        end
    endtask

    task automatic test_range_and_clamps();
        int frequencies [] = '{0, 1, 9999, 10000, 10001, 12345, 59958, 99999, 100000, 100001,
                               123457, 200000, 299999, 300000, 300001, 524287};
        int heights [] = '{0, 3, 15, 16, 17, 19, 20, 100, 477, 479, 480, 481, 483, 484, 511};
        settings_t settings;
        int        fetches_before;

        for (int i = 0; i < frequencies.size() + 8; i++) begin
            settings = random_settings();
            if (i < frequencies.size()) begin
                settings.mod_freq_khz = 19'(frequencies[i]);
                settings.frame_height = 9'(heights[i % heights.size()]);
            end
            fetches_before = fetches;
            commit_settings(settings, 1'b1);
            wait_config_idle();
            check_config(effective(settings), $sformatf("commit of %0d kHz", settings.mod_freq_khz));
            if (fetches != fetches_before + 1) begin
                fail($sformatf("%0d fetches for one commit", fetches - fetches_before));
            end
            check_register(ADDR_ERRORS);
            check_register(ADDR_STATUS);
        end
    endtask

    task automatic test_commit_refused();
        logic [31:0] data;
        settings_t first;
        settings_t second;
        first  = random_settings();
        second = random_settings();

        // A second commit while the first is busy
        commit_settings(first, 1'b1);
        read_register(ADDR_STATUS, data);
        if (data !== 32'd1) begin
            fail("COMMIT_BUSY not set after a commit");
        end
        write_register(ADDR_MOD_FREQ_KHZ, 32'(second.mod_freq_khz));
        write_register(ADDR_CTRL, 32'd3);
        model_errors[0] = 1'b1;
        wait_config_idle();
        check_config(effective(first), "commit refused while busy");
        check_register(ADDR_ERRORS);

        // Write 1 clears, write 0 keeps
        write_register(ADDR_ERRORS, 32'h0000_000E);
        check_register(ADDR_ERRORS);
        write_register(ADDR_ERRORS, 32'h0000_0001);
        check_register(ADDR_ERRORS);

        // A commit while a refresh handshake is up waits for it. The write
        // made while the first commit was busy is in its copy.
        write_register(ADDR_CTRL, 32'd0);
        write_register(ADDR_CTRL, 32'd1);
        while (!registers.cfg_request_sync && !cfg_ack_level) @(negedge reg_clk);
        write_register(ADDR_FILL_DEPTH, 32'(second.fill_depth));
        legal_configs.push_back(effective(model));
        write_register(ADDR_CTRL, 32'd3);
        check_commit_taken("commit during a refresh");
        wait_config_idle();
        check_register(ADDR_STATUS);
    endtask

    // A commit right after COMMIT_BUSY reads 0 is taken, and nothing else
    // is fetched
    task automatic test_commit_after_busy();
        settings_t   settings;
        logic [31:0] data;
        int          fetches_before;
        for (int i = 0; i < 12; i++) begin
            settings = random_settings();
            fetches_before = fetches;
            commit_settings(settings, 1'b1);
            do begin
                read_register(ADDR_STATUS, data);
            end while (data[0]);
            settings = random_settings();
            commit_settings(settings, 1'b1);
            check_register(ADDR_ERRORS);
            wait_config_idle();
            check_config(effective(settings), "commit right after COMMIT_BUSY fell");
            if (fetches != fetches_before + 2) begin
                fail($sformatf("%0d fetches for two commits", fetches - fetches_before));
            end
        end
    endtask

    // A commit sampled in the first cycle that the register side sees a
    // refresh request waits for the refresh. A second commit while it waits
    // is refused and fetches nothing.
    task automatic test_commit_at_request();
        int fetches_before;
        write_register(ADDR_CTRL, 32'd0);
        wait_config_idle();
        write_register(ADDR_GUIDE_SHIFT, 32'(~model.guide_shift));
        legal_configs.push_back(effective(model));
        write_register(ADDR_CTRL, 32'd1);
        while (!registers.cfg_request_sync) @(negedge reg_clk);
        write_now(ADDR_CTRL, 32'd3);
        write_register(ADDR_CTRL, 32'd3);
        model_errors[0] = 1'b1;
        check_commit_taken("commit in the first cycle of a refresh request");
        fetches_before = fetches;
        wait_config_idle();
        if (fetches != fetches_before) begin
            fail("the refused commit was fetched");
        end
        write_register(ADDR_ERRORS, 32'd1);
        check_register(ADDR_ERRORS);
    endtask

    // A commit in the cycle after commit-pending falls, with the acknowledge
    // still up, waits for the acknowledge to fall and takes the write made
    // while the first commit was busy
    task automatic test_commit_at_release();
        for (int i = 0; i < 4; i++) begin
            write_register(ADDR_FILL_DEPTH, 32'($urandom()));
            legal_configs.push_back(effective(model));
            write_register(ADDR_CTRL, {30'd0, 1'b1, model_enable});
            write_register(ADDR_FILL_DEPTH, 32'($urandom()));
            legal_configs.push_back(effective(model));
            while (commit_pending_level) @(negedge reg_clk);
            if (!cfg_ack_level) begin
                fail("acknowledge low when commit-pending fell");
            end
            write_now(ADDR_CTRL, {30'd0, 1'b1, model_enable});
            check_commit_taken("commit as commit-pending falls");
        end
    endtask

    // A commit sampled 2 to 8 register cycles after the write that raises
    // ENABLE, from before the refresh request is seen to after it ends
    task automatic test_commit_in_refresh();
        logic met;
        int   meetings;
        meetings = 0;
        for (int delay = 2; delay <= 8; delay++) begin
            write_register(ADDR_CTRL, 32'd0);
            wait_config_idle();
            repeat (20) @(negedge reg_clk);
            write_register(ADDR_FILL_DEPTH, 32'($urandom()));
            legal_configs.push_back(effective(model));
            write_register(ADDR_CTRL, 32'd1);
            commit_at(last_ack_cycle + delay, met);
            meetings += met;
            check_commit_taken($sformatf("commit %0d cycles after ENABLE", delay));
        end
        if (meetings == 0) begin
            fail("no commit met the refresh handshake");
        end
    endtask

    // The same in the refresh after a core reset
    task automatic test_commit_after_core_reset();
        logic met;
        int   meetings;
        int   start;
        meetings = 0;
        for (int delay = 2; delay <= 14; delay++) begin
            write_register(ADDR_FILL_DEPTH, 32'($urandom()));
            legal_configs.push_back(effective(model));
            core_reset_pulse($urandom_range(1, 4));
            start = reg_cycle;
            commit_at(start + delay, met);
            meetings += met;
            check_commit_taken($sformatf("commit %0d cycles after a core reset", delay));
        end
        if (meetings == 0) begin
            fail("no commit met the refresh after a core reset");
        end
    endtask

    // A register reset while the core holds a refresh request, which the
    // register side takes up again after its quiet period, then a commit
    // 8 to 30 cycles after the reset ends
    task automatic test_commit_after_reg_reset();
        logic met;
        int   meetings;
        int   start;
        meetings = 0;
        for (int delay = 8; delay <= 30; delay += 2) begin
            write_register(ADDR_CTRL, 32'd0);
            wait_config_idle();
            commit_settings(random_settings(), 1'b1);
            while (!registers.cfg_request_sync) @(negedge reg_clk);
            legal_configs.push_back(effective(DEFAULTS));
            reg_reset_pulse($urandom_range(1, 3));
            model_register_reset();
            while (reg_rst) @(negedge reg_clk);
            start = reg_cycle;
            write_register(ADDR_FILL_DEPTH, 32'($urandom()));
            legal_configs.push_back(effective(model));
            commit_at(start + delay, met);
            meetings += met;
            check_commit_taken($sformatf("commit %0d cycles after a register reset", delay));
        end
        if (meetings == 0) begin
            fail("no commit met the refresh after a register reset");
        end
    endtask

    // Clearing an error bit in the cycle that a snapshot raises it leaves it set
    task automatic test_error_clear_race();
        send_status(random_snapshot(4'b1111));
        while (!(registers.status_request_sync && !status_ack_level)) @(negedge reg_clk);
        write_now(ADDR_ERRORS, 32'hF);
        model_errors[3:1] = 3'b111;
        wait_status_idle();
        check_register(ADDR_ERRORS);
        write_register(ADDR_ERRORS, 32'hF);
        model_errors = 4'd0;
        check_register(ADDR_ERRORS);
    endtask

    task automatic test_commit_with_enable();
        settings_t settings;
        settings = random_settings();
        write_register(ADDR_CTRL, 32'd0);
        repeat (8) @(negedge core_clk);
        commit_settings(settings, 1'b1);
        while (!input_allowed) @(negedge core_clk);
        check_config(effective(settings), "COMMIT and ENABLE in one write");
        wait_config_idle();
        check_register(ADDR_STATUS);
    endtask

    task automatic test_frames_and_commits();
        settings_t   settings;
        frame_cfg_t  accepted;
        logic [31:0] data;
        int          refused;
        accepted       = cfg_next;
        refused        = 0;
        frames_running = 1'b1;
        for (int i = 0; i < 16; i++) begin
            settings = random_settings();
            commit_settings(settings, 1'b1);
            read_register(ADDR_ERRORS, data);
            if (data[0]) begin
                refused++;
                write_register(ADDR_ERRORS, 32'd1);
            end else begin
                accepted = effective(settings);
            end
            repeat ($urandom_range(0, 50)) @(negedge reg_clk);
        end
        wait_config_idle();
        check_config(accepted, "commits between frames");
        repeat (400) @(negedge core_clk);
        frames_running = 1'b0;
        if (copies_checked < 10 || refused == 16) begin
            fail($sformatf("%0d frame starts and %0d refused commits", copies_checked, refused));
        end
    endtask

    task automatic test_status();
        snapshot_t first;
        snapshot_t second;
        snapshot_t seen;

        first = random_snapshot(4'b0001);
        send_status(first);
        wait_status_idle();
        model_snapshot = first;
        model_errors[1] = 1'b1;
        read_snapshot(seen);
        if (seen !== without_errors(first)) begin
            fail("status registers differ from the snapshot");
        end
        check_register(ADDR_ERRORS);

        // Two trailers in quick succession: the newest wins
        first  = random_snapshot(4'b0010);
        second = random_snapshot(4'b0100);
        send_status(first);
        repeat (3) @(negedge core_clk);
        send_status(second);
        wait_status_idle();
        model_snapshot = second;
        model_errors[3:1] = 3'b111;
        read_snapshot(seen);
        if (seen !== without_errors(second)) begin
            fail("status registers do not hold the newest snapshot");
        end
        check_register(ADDR_ERRORS);
        send_status(random_snapshot(4'b1000));
        wait_status_idle();
        write_register(ADDR_ERRORS, 32'hF);
        check_register(ADDR_ERRORS);

        // Trailers while the register side is held in reset: the newest is
        // sent once the quiet period has passed
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        first  = random_snapshot(4'b0000);
        second = random_snapshot(4'b0000);
        send_status(first);
        repeat (20) @(negedge core_clk);
        send_status(second);
        repeat (3) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        model_register_reset();
        legal_configs.push_back(effective(DEFAULTS));
        wait_status_idle();
        model_snapshot = second;
        read_snapshot(seen);
        if (seen !== without_errors(second)) begin
            fail("status after a register reset is not the newest snapshot");
        end
        check_register(ADDR_ERRORS);

        // The refresh after the register reset fetches the defaults
        write_register(ADDR_CTRL, 32'd1);
        wait_config_idle();
        check_config(effective(DEFAULTS), "refresh after a register reset");
    endtask

    // Core reset alone at every point of a commit handshake
    task automatic test_core_reset_in_config();
        settings_t   settings;
        logic [31:0] data;
        int          fetches_before;
        for (int delay = 0; delay < 70; delay += 2) begin
            settings = random_settings();
            commit_settings(settings, 1'b1);
            while (!cfg_request_level) @(negedge core_clk);
            repeat (delay) @(negedge core_clk);
            core_reset_pulse($urandom_range(1, 4));
            fetches_before = fetches;

            // Register access in the first cycle after the core reset
            read_register(ADDR_STATUS, data);
            if (last_access_wait != 1) begin
                fail("register access slowed by a core reset");
            end
            wait_config_idle();
            check_config(effective(settings), $sformatf("core reset %0d cycles into a commit", delay));
            if (fetches != fetches_before + 1) begin
                fail($sformatf("%0d fetches after a core reset", fetches - fetches_before));
            end
            if (!input_allowed) begin
                fail("input not allowed after a core reset");
            end
            check_register(ADDR_STATUS);
            check_register(ADDR_ERRORS);
        end

        // Reset before the commit reaches the core at all
        settings = random_settings();
        commit_settings(settings, 1'b1);
        core_reset_pulse(1);
        wait_config_idle();
        check_config(effective(settings), "core reset right after a commit");
    endtask

    // Register reset alone at every point of a commit handshake
    task automatic test_reg_reset_in_config();
        settings_t   settings;
        logic [31:0] data;
        int          cycle;
        int          ack_cycle;
        for (int delay = 0; delay < 70; delay += 2) begin
            settings = random_settings();
            commit_settings(settings, 1'b1);
            while (!cfg_request_level) @(negedge core_clk);
            repeat (delay) @(negedge core_clk);
            legal_configs.push_back(effective(DEFAULTS));
            reg_reset_pulse($urandom_range(1, 3));
            model_register_reset();

            // Request held from the first cycle after the reset
            while (reg_rst) @(negedge reg_clk);
            reg_req   = 1'b1;
            reg_write = 1'b0;
            reg_addr  = ADDR_CTRL;
            cycle     = 1;
            ack_cycle = 0;
            while (ack_cycle == 0 && cycle < 12) begin
                if (reg_ack) begin
                    ack_cycle = cycle;
                    data      = reg_rdata;
                end
                @(negedge reg_clk);
                cycle++;
            end
            reg_req = 1'b0;
            if (ack_cycle != 5 || data !== 32'd0) begin
                fail($sformatf("access after a register reset: cycle %0d, data %h", ack_cycle, data));
            end
            repeat (8) @(negedge core_clk);
            if (input_allowed) begin
                fail("input allowed after a register reset");
            end

            // The next commit goes through
            wait_config_idle();
            legal_configs = '{effective(DEFAULTS), effective(settings)};
            settings = random_settings();
            commit_settings(settings, 1'b1);
            wait_config_idle();
            check_config(effective(settings), $sformatf("commit after a register reset at %0d", delay));
            legal_configs = '{effective(settings)};
            check_register(ADDR_ERRORS);
        end
    endtask

    // Core reset alone in a status handshake: the registers show a whole
    // snapshot, the one before or the one in flight
    task automatic test_core_reset_in_status();
        snapshot_t previous;
        snapshot_t current;
        snapshot_t seen;
        previous = model_snapshot;
        for (int delay = 0; delay < 60; delay += 2) begin
            current = random_snapshot(4'b0000);
            send_status(current);
            repeat (delay) @(negedge core_clk);
            core_reset_pulse($urandom_range(1, 3));
            if (delay % 4 == 0) begin
                wait_config_idle();
                repeat (40) @(negedge reg_clk);
                read_snapshot(seen);
                if (seen !== without_errors(previous) && seen !== without_errors(current)) begin
                    fail($sformatf("torn snapshot after a core reset at %0d", delay));
                end
            end

            // The next trailer goes through, also when it comes in the first
            // cycle after the reset
            if (delay % 4 == 0) begin
                wait_config_idle();
                repeat (40) @(negedge reg_clk);
            end
            current = random_snapshot(4'b0000);
            send_status(current);
            wait_status_idle();
            read_snapshot(seen);
            if (seen !== without_errors(current)) begin
                fail("trailer after a core reset not delivered");
            end
            previous = current;
        end
        model_snapshot = previous;
    endtask

    // Register reset alone in a status handshake: the registers are either
    // cleared or hold the snapshot in flight
    task automatic test_reg_reset_in_status();
        snapshot_t current;
        snapshot_t seen;
        for (int delay = 0; delay < 60; delay += 2) begin
            current = random_snapshot(4'b0000);
            send_status(current);
            repeat (delay) @(negedge core_clk);
            reg_reset_pulse($urandom_range(1, 3));
            model_register_reset();
            legal_configs.push_back(effective(DEFAULTS));
            wait_status_idle();
            read_snapshot(seen);
            if (seen !== '0 && seen !== without_errors(current)) begin
                fail($sformatf("torn snapshot after a register reset at %0d", delay));
            end
            current = random_snapshot(4'b0000);
            send_status(current);
            wait_status_idle();
            model_snapshot = current;
            read_snapshot(seen);
            if (seen !== without_errors(current)) begin
                fail("trailer after a register reset not delivered");
            end
        end
    endtask

    initial begin
        phase = "commit_before_core_clock";
        test_commit_before_core_clock();
        phase = "reset_and_defaults";
        test_reset_and_defaults();
        phase = "enable_refresh";
        test_enable_refresh();
        phase = "range_and_clamps";
        test_range_and_clamps();
        phase = "commit_refused";
        test_commit_refused();
        phase = "commit_after_busy";
        test_commit_after_busy();
        phase = "commit_at_request";
        test_commit_at_request();
        phase = "commit_at_release";
        test_commit_at_release();
        phase = "commit_in_refresh";
        test_commit_in_refresh();
        phase = "commit_after_core_reset";
        test_commit_after_core_reset();
        phase = "commit_after_reg_reset";
        test_commit_after_reg_reset();
        phase = "error_clear_race";
        test_error_clear_race();
        phase = "commit_with_enable";
        test_commit_with_enable();
        phase = "frames_and_commits";
        test_frames_and_commits();
        phase = "status";
        test_status();
        phase = "core_reset_in_config";
        test_core_reset_in_config();
        phase = "reg_reset_in_config";
        test_reg_reset_in_config();
        phase = "core_reset_in_status";
        test_core_reset_in_status();
        phase = "reg_reset_in_status";
        test_reg_reset_in_status();
        if (errors_found == 0) begin
            $display("PASS register_file_tb, %0d frame starts checked", copies_checked);
        end else begin
            $display("FAIL register_file_tb, %0d errors", errors_found);
        end
        $finish;
    end

    initial begin
        #1ms;
        $display("FAIL register_file_tb, watchdog");
        $finish;
    end

endmodule
