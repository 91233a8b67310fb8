// ============================================================================
// tof_depth_tb.sv
// Self-checking top-level testbench of tof_depth
// ============================================================================

module tof_depth_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Constants
    // ========================================================================

    // Beats of an input row and of a grid row
    localparam int ROW_BEATS    = 320;
    localparam int GRID_BEATS   = 40;

    // Case storage
    localparam int BEAT_DEPTH   = 1 << 20;
    localparam int CONFIG_DEPTH = 1024;
    localparam int SPOT_DEPTH   = 1 << 14;
    localparam int DENSE_DEPTH  = 1 << 15;
    localparam int FRAME_DEPTH  = 64;

    // Register map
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

    localparam logic [31:0] CTRL_ENABLE = 32'h1;
    localparam logic [31:0] CTRL_COMMIT = 32'h2;

    // Bounds from the interface and the specification. A reset ends on the
    // second rising edge after its pin rises, reg_ack stays low for the four
    // cycles after that, and an access completes within seven cycles of the
    // end, so a request raised with the pin is answered by the eighth cycle.
    localparam int  REG_ACCESS_BOUND = 7;
    localparam int  REG_RESET_BOUND  = 8;
    localparam int  REG_QUIET_EDGES  = 6;
    localparam int  LATENCY_PER_ROW  = 54;
    localparam int  LATENCY_FIXED    = 2000;

    // Bench timing, in cycles of the clock named
    localparam int  REG_TIMEOUT      = 64;
    localparam int  BUSY_POLLS       = 100;
    localparam int  STATUS_SETTLE    = 50;
    localparam int  DRAIN_CYCLES     = 512;
    localparam int  IDLE_CYCLES      = 6000;
    localparam int  RESET_CYCLES     = 20;
    localparam int  MESSAGE_LIMIT    = 10;
    localparam int  STALL_LIMIT      = 150000;
    localparam int  STALL_HELD       = 1000;
    localparam int  STALL_AFTER      = 2000;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic         core_clk;
    logic         core_rst_n;
    logic [127:0] s_pixel_tdata;
    logic         s_pixel_tvalid;
    logic         s_pixel_tready;
    logic         s_pixel_tlast;
    logic         s_pixel_tuser;
    logic [63:0]  m_spot_tdata;
    logic         m_spot_tvalid;
    logic         m_spot_tready;
    logic         m_spot_tlast;
    logic [63:0]  m_dense_tdata;
    logic         m_dense_tvalid;
    logic         m_dense_tready;
    logic         m_dense_tlast;
    logic         m_dense_tuser;
    logic         reg_clk;
    logic         reg_rst_n;
    logic         reg_req;
    logic         reg_write;
    logic [7:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    tof_depth dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .s_pixel_tdata  (s_pixel_tdata),
        .s_pixel_tvalid (s_pixel_tvalid),
        .s_pixel_tready (s_pixel_tready),
        .s_pixel_tlast  (s_pixel_tlast),
        .s_pixel_tuser  (s_pixel_tuser),
        .m_spot_tdata   (m_spot_tdata),
        .m_spot_tvalid  (m_spot_tvalid),
        .m_spot_tready  (m_spot_tready),
        .m_spot_tlast   (m_spot_tlast),
        .m_dense_tdata  (m_dense_tdata),
        .m_dense_tvalid (m_dense_tvalid),
        .m_dense_tready (m_dense_tready),
        .m_dense_tlast  (m_dense_tlast),
        .m_dense_tuser  (m_dense_tuser),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    assign scan_en = 1'b0;
    assign scan_in = '0;

    // ========================================================================
    // Clocks
    // ========================================================================

    real core_period_ns = 0.9375;

    // Each edge is placed on the ideal grid, so that the mean period stays
    // exact although one half period does not fit the 1 ps resolution.
    initial begin : core_clock
        longint half_periods;
        void'($value$plusargs("period_ns=%f", core_period_ns));
        half_periods = 0;
        core_clk = 1'b0;
        forever begin
            half_periods++;
            #(half_periods * core_period_ns / 2.0 - $realtime);
            core_clk = ~core_clk;
        end
    end

    // Register clock, 5 ns, unrelated phase
    initial begin : register_clock
        reg_clk = 1'b0;
        #1.713;
        forever begin
            #2.5 reg_clk = ~reg_clk;
        end
    end

    longint core_cycle = 0;

    always @(posedge core_clk) core_cycle <= core_cycle + 1;

    // ========================================================================
    // Run state
    // ========================================================================

    // Input stream
    typedef enum int {GAPS_NONE, GAPS_QUARTER, GAPS_RANDOM} gap_mode_t;

    gap_mode_t gap_mode              = GAPS_NONE;
    int        stream_next           = 0;
    int        stream_release        = 0;
    int        stream_accepted       = 0;
    int        stream_accepted_total = 0;
    bit        stream_presenting     = 0;
    bit        stream_started        = 0;
    int        gap_left              = 0;
    longint    first_accept_cycle    = 0;
    longint    last_accept_cycle     = 0;
    longint    first_accept_ns       = 0;
    longint    last_accept_ns        = 0;

    // Core reset pulse, and the case that follows it
    int        core_reset_cycles     = 24;
    bit        restart_pending       = 0;
    int        restart_release       = 0;

    // Outcome
    string  test_name = "workload";
    int     failures  = 0;
    bit     finished  = 0;

    int     spot_index        = 0;
    int     dense_index       = 0;
    int     spot_mismatches   = 0;
    int     dense_mismatches  = 0;
    int     spot_checked      = 0;
    int     dense_checked     = 0;
    int     trailers_seen     = 0;
    longint last_output_cycle = 0;
    int     reg_accesses      = 0;
    int     reg_latency_max   = 0;
    logic [63:0] trailer_words [FRAME_DEPTH];

    // Frame timing of the loaded case
    int     accept_frame      = 0;
    bit     accept_inside     = 0;
    int     dense_frames      = 0;
    int     dense_frame_done  = 0;
    bit     tready_in_frames  = 0;
    int     frame_tready_low  = 0;
    int     lowest_rate       = -1;
    longint frame_first_cycle [FRAME_DEPTH];
    longint frame_last_cycle  [FRAME_DEPTH];
    int     dense_frame_last  [FRAME_DEPTH];
    longint dense_done_cycle  [FRAME_DEPTH];
    longint trailer_cycle     [FRAME_DEPTH];

    // Every fault counts, and the first few of each kind are printed
    int reported [string];

    function automatic void fail(input string message, input string kind = "");
        string key;
        failures++;
        key = (kind == "") ? message : kind;
        if (!reported.exists(key)) begin
            reported[key] = 0;
        end
        reported[key]++;
        if (!finished && reported[key] <= 3 && failures <= 4 * MESSAGE_LIMIT) begin
            $display("error: core cycle %0d: %s", core_cycle, message);
        end
    endfunction

    function automatic void finish_run();
        int total;
        if (finished) begin
            return;
        end
        total = failures + spot_mismatches + dense_mismatches;
        $display("summary: test %s, %0d beats accepted, %0d spot words and %0d dense beats checked",
                 test_name, stream_accepted_total, spot_checked, dense_checked);
        $display("summary: %0d spot and %0d dense mismatches, %0d other errors, %0d register accesses (at most %0d cycles)",
                 spot_mismatches, dense_mismatches, failures, reg_accesses, reg_latency_max);
        finished = 1;
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    function automatic void note(input string message);
        if (!finished) begin
            $display("%s", message);
        end
    endfunction

    // The caller stops here, so that nothing runs or prints after the verdict
    event never;

    task automatic abort_run(input string message);
        failures++;
        if (!finished) begin
            $display("error: core cycle %0d: %s", core_cycle, message);
        end
        finish_run();
        @(never);
    endtask

    // Watchdog on the whole run
    longint watchdog_cycles = 600000;

    always @(posedge core_clk) begin
        if (!finished && core_cycle > watchdog_cycles) begin
            abort_run($sformatf("watchdog: the run passed %0d core cycles", watchdog_cycles));
        end
    end

    // ========================================================================
    // Case files
    // ========================================================================

    logic [131:0] beat_words   [BEAT_DEPTH];
    logic [47:0]  config_words [CONFIG_DEPTH];
    logic [63:0]  spot_words   [SPOT_DEPTH];
    logic [65:0]  dense_words  [DENSE_DEPTH];
    logic [31:0]  length_words [4];
    logic [31:0]  status_words [5];

    string case_dir     = "tests/cases";
    string case_name    = "";
    int    beat_total   = 0;
    int    config_total = 0;
    int    spot_total   = 0;
    int    dense_total  = 0;
    int    frame_total  = 0;
    int    frame_start [FRAME_DEPTH + 1];
    int    frame_user  [FRAME_DEPTH];

    task automatic load_config(input string name);
        string path;
        path = {case_dir, "/", name, "/config.hex"};
        for (int i = 0; i < CONFIG_DEPTH; i++) begin
            config_words[i] = '1;
        end
        $readmemh(path, config_words);
        config_total = 0;
        while (config_total < CONFIG_DEPTH && config_words[config_total] !== 48'hffff_ffff_ffff) begin
            if ($isunknown(config_words[config_total])) begin
                abort_run({path, ": unreadable word"});
            end
            config_total++;
        end
        if (config_total == 0 || config_total == CONFIG_DEPTH) begin
            abort_run({path, ": missing, empty or without its end word"});
        end
    endtask

    task automatic load_case(input string name);
        string folder;
        folder = {case_dir, "/", name, "/"};
        case_name = name;
        length_words = '{default: '0};
        $readmemh({folder, "lengths.hex"}, length_words);
        if ($isunknown(length_words[0]) || length_words[0] == 0) begin
            abort_run({folder, "lengths.hex: missing or empty"});
        end
        beat_total  = int'(length_words[0]);
        spot_total  = int'(length_words[2]);
        dense_total = int'(length_words[3]);
        if (beat_total > BEAT_DEPTH || spot_total > SPOT_DEPTH || dense_total > DENSE_DEPTH) begin
            abort_run($sformatf("case %s: %0d beats, %0d spot words or %0d dense beats exceed the bench arrays",
                                name, beat_total, spot_total, dense_total));
        end

        // Stop offering beats until the test releases them
        stream_release = 0;

        load_config(name);
        if (config_total != int'(length_words[1])) begin
            abort_run($sformatf("case %s: %0d configuration words, lengths.hex says %0d",
                                name, config_total, length_words[1]));
        end

        // All ones is no legal word of these files, so a short file shows
        beat_words[beat_total - 1] = '1;
        spot_words[spot_total > 0 ? spot_total - 1 : 0] = '1;
        dense_words[dense_total > 0 ? dense_total - 1 : 0] = '1;
        status_words = '{default: '1};
        $readmemh({folder, "beats.hex"}, beat_words);
        $readmemh({folder, "spots.hex"}, spot_words);
        $readmemh({folder, "dense.hex"}, dense_words);
        $readmemh({folder, "status.hex"}, status_words);
        if (beat_words[beat_total - 1] === '1 || $isunknown(beat_words[beat_total - 1])
            || (spot_total > 0 && (spot_words[spot_total - 1] === '1 || $isunknown(spot_words[spot_total - 1])))
            || (dense_total > 0 && (dense_words[dense_total - 1] === '1 || $isunknown(dense_words[dense_total - 1])))
            || status_words[4] === '1 || $isunknown(status_words[4])) begin
            abort_run({"case ", name, ": a file is missing or shorter than lengths.hex says"});
        end

        // Frames begin where the frame index of the beats changes
        frame_total = 0;
        for (int i = 0; i < beat_total; i++) begin
            if (i == 0 || beat_words[i][131:130] != beat_words[i - 1][131:130]) begin
                if (frame_total == FRAME_DEPTH) begin
                    abort_run({"case ", name, ": too many frames"});
                end
                if (int'(beat_words[i][131:130]) != frame_total % 4) begin
                    abort_run($sformatf("case %s: beat %0d opens frame %0d with index %0d",
                                        name, i, frame_total, beat_words[i][131:130]));
                end
                frame_start[frame_total] = i;
                frame_user[frame_total] = -1;
                frame_total++;
            end
            if (beat_words[i][128] && frame_user[frame_total - 1] < 0) begin
                frame_user[frame_total - 1] = i;
            end
        end
        frame_start[frame_total] = beat_total;
        for (int k = 0; k < frame_total; k++) begin
            if (frame_user[k] < 0) begin
                abort_run($sformatf("case %s: frame %0d has no beat with tuser", name, k));
            end
        end
        accept_frame     = 0;
        accept_inside    = 0;
        dense_frames     = 0;
        dense_frame_done = 0;
        for (int i = 1; i <= dense_total; i++) begin
            if ((i == dense_total || dense_words[i][65]) && dense_frames < FRAME_DEPTH) begin
                dense_frame_last[dense_frames] = i - 1;
                dense_frames++;
            end
        end
        note($sformatf("case %s: %0d frames, %0d beats, %0d configuration writes, %0d spot words, %0d dense beats",
                       name, frame_total, beat_total, config_total, spot_total, dense_total));
    endtask

    // ========================================================================
    // Random numbers
    // ========================================================================

    // Own generator, so that a seed gives the same run in every simulator
    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    int          seed         = 1;
    logic [31:0] gap_random   = 32'h1234_5678;
    logic [31:0] spot_random  = 32'h9abc_def1;
    logic [31:0] dense_random = 32'h2468_ace1;

    function automatic void seed_random(input int value);
        gap_random   = 32'h1234_5678 ^ (32'(value) * 32'h9e37_79b9);
        spot_random  = 32'h9abc_def1 ^ (32'(value) * 32'h85eb_ca6b);
        dense_random = 32'h2468_ace1 ^ (32'(value) * 32'hc2b2_ae35);
        if (gap_random == 0)   gap_random   = 32'h1;
        if (spot_random == 0)  spot_random  = 32'h1;
        if (dense_random == 0) dense_random = 32'h1;
        repeat (4) begin
            gap_random   = next_random(gap_random);
            spot_random  = next_random(spot_random);
            dense_random = next_random(dense_random);
        end
    endfunction

    // ========================================================================
    // Input stream and core reset driver
    // ========================================================================

    function automatic int next_gap();
        logic [31:0] value;
        if (gap_mode == GAPS_QUARTER) begin
            return 3;
        end
        if (gap_mode != GAPS_RANDOM) begin
            return 0;
        end
        gap_random = next_random(gap_random);
        value = gap_random;
        if (value[31:19] == 0) begin
            return 256 + int'(value[9:0]);
        end
        if (value[3:0] == 0) begin
            return 1 + int'(value[5:4]);
        end
        if (value[3:0] == 1) begin
            return 1;
        end
        return 0;
    endfunction

    initial begin
        core_rst_n     = 1'b0;
        s_pixel_tdata  = '0;
        s_pixel_tvalid = 1'b0;
        s_pixel_tlast  = 1'b0;
        s_pixel_tuser  = 1'b0;
    end

    always @(posedge core_clk) begin : input_driver
        logic [131:0] word;

        // Full rate from the first beat of a frame to its last
        if (tready_in_frames && accept_inside && s_pixel_tready !== 1'b1) begin
            frame_tready_low++;
            if (frame_tready_low == 1) begin
                fail($sformatf("s_pixel_tready fell in frame %0d at row %0d, %0d beats after its first",
                               accept_frame, (stream_next - frame_user[accept_frame]) / ROW_BEATS,
                               stream_next - frame_user[accept_frame]), "frame_tready");
            end
        end

        // Beat taken on this edge
        if (s_pixel_tvalid === 1'b1 && s_pixel_tready === 1'b1) begin
            if (accept_frame < frame_total) begin
                if (stream_next == frame_user[accept_frame]) begin
                    frame_first_cycle[accept_frame] = core_cycle;
                    accept_inside = 1;
                end
                if (stream_next == frame_start[accept_frame + 1] - 1) begin
                    frame_last_cycle[accept_frame] = core_cycle;
                    accept_inside = 0;
                    accept_frame++;
                end
            end
            if (!stream_started) begin
                first_accept_cycle = core_cycle;
                first_accept_ns    = longint'($realtime);
            end
            stream_started    = 1;
            last_accept_cycle = core_cycle;
            last_accept_ns    = longint'($realtime);
            stream_accepted++;
            stream_accepted_total++;
            stream_next++;
            stream_presenting = 0;
            gap_left = next_gap();
        end

        // Core reset pulse, and the restart of the stream as it ends
        if (core_reset_cycles > 0) begin
            core_reset_cycles--;
            core_rst_n <= (core_reset_cycles == 0);
            if (core_reset_cycles == 0 && restart_pending) begin
                restart_pending   = 0;
                stream_next       = 0;
                stream_accepted   = 0;
                accept_frame      = 0;
                accept_inside     = 0;
                stream_release    = restart_release;
                stream_presenting = 0;
                gap_left          = 0;
            end
        end

        // Next beat
        if (!stream_presenting) begin
            if (gap_left > 0) begin
                gap_left--;
            end else if (stream_next < stream_release && stream_next < beat_total) begin
                word = beat_words[stream_next];
                s_pixel_tdata     <= word[127:0];
                s_pixel_tuser     <= word[128];
                s_pixel_tlast     <= word[129];
                stream_presenting = 1;
            end
        end
        s_pixel_tvalid <= stream_presenting;
    end

    // ========================================================================
    // Output sinks
    // ========================================================================

    bit sinks_random = 0;
    bit dense_hold   = 0;
    int spot_stall   = 0;
    int dense_stall  = 0;

    initial begin
        m_spot_tready  = 1'b1;
        m_dense_tready = 1'b1;
    end

    // Random ready, with rare long stalls that fill the output buffers
    always @(posedge core_clk) begin : spot_sink
        if (!sinks_random) begin
            m_spot_tready <= 1'b1;
        end else begin
            spot_random = next_random(spot_random);
            if (spot_stall > 0) begin
                spot_stall--;
                m_spot_tready <= 1'b0;
            end else if (spot_random[31:19] == 0) begin
                spot_stall = 200 + int'(spot_random[11:0]);
                m_spot_tready <= 1'b0;
            end else begin
                m_spot_tready <= spot_random[0] | spot_random[1];
            end
        end
    end

    always @(posedge core_clk) begin : dense_sink
        if (dense_hold) begin
            m_dense_tready <= 1'b0;
        end else if (!sinks_random) begin
            m_dense_tready <= 1'b1;
        end else begin
            dense_random = next_random(dense_random);
            if (dense_stall > 0) begin
                dense_stall--;
                m_dense_tready <= 1'b0;
            end else if (dense_random[31:19] == 0) begin
                dense_stall = 200 + int'(dense_random[11:0]);
                m_dense_tready <= 1'b0;
            end else begin
                m_dense_tready <= dense_random[0] | dense_random[1];
            end
        end
    end

    // ========================================================================
    // Output checkers
    // ========================================================================

    // Outputs count once the first core reset has acted, since a netlist
    // may start in any state
    bit core_reset_acted = 0;

    always @(posedge core_clk) begin : spot_checker
        logic [63:0] expected;
        bit          expected_last;
        if (!finished && core_reset_acted && m_spot_tvalid === 1'b1 && m_spot_tready === 1'b1) begin
            if (spot_index >= spot_total) begin
                spot_mismatches++;
                if (spot_mismatches <= MESSAGE_LIMIT) begin
                    $display("error: core cycle %0d: spot word %0d is %h (tlast %b) beyond the %0d expected",
                             core_cycle, spot_index, m_spot_tdata, m_spot_tlast, spot_total);
                end
            end else begin
                expected      = spot_words[spot_index];
                expected_last = (expected[63:62] == 2'd1);
                spot_checked++;
                if (m_spot_tdata !== expected || m_spot_tlast !== expected_last) begin
                    spot_mismatches++;
                    if (spot_mismatches <= MESSAGE_LIMIT) begin
                        $display("error: core cycle %0d: spot word %0d is %h (tlast %b), expected %h (tlast %b)",
                                 core_cycle, spot_index, m_spot_tdata, m_spot_tlast, expected, expected_last);
                    end
                end
            end
            if (m_spot_tlast === 1'b1) begin
                trailer_cycle[trailers_seen % FRAME_DEPTH] = core_cycle;
                trailer_words[trailers_seen % FRAME_DEPTH] = m_spot_tdata;
                trailers_seen++;
            end
            spot_index++;
            last_output_cycle = core_cycle;
        end
    end

    always @(posedge core_clk) begin : dense_checker
        logic [65:0] expected;
        logic [65:0] actual;
        if (!finished && core_reset_acted && m_dense_tvalid === 1'b1 && m_dense_tready === 1'b1) begin
            actual = {m_dense_tuser, m_dense_tlast, m_dense_tdata};
            if (dense_index >= dense_total) begin
                dense_mismatches++;
                if (dense_mismatches <= MESSAGE_LIMIT) begin
                    $display("error: core cycle %0d: dense beat %0d is %h (tuser %b, tlast %b) beyond the %0d expected",
                             core_cycle, dense_index, m_dense_tdata, m_dense_tuser, m_dense_tlast, dense_total);
                end
            end else begin
                expected = dense_words[dense_index];
                dense_checked++;
                if (actual !== expected) begin
                    dense_mismatches++;
                    if (dense_mismatches <= MESSAGE_LIMIT) begin
                        $display("error: core cycle %0d: dense beat %0d is %h (tuser %b, tlast %b), expected %h (tuser %b, tlast %b)",
                                 core_cycle, dense_index, m_dense_tdata, m_dense_tuser, m_dense_tlast,
                                 expected[63:0], expected[65], expected[64]);
                    end
                end
            end
            if (dense_frame_done < dense_frames && dense_index == dense_frame_last[dense_frame_done]) begin
                dense_done_cycle[dense_frame_done] = core_cycle;
                dense_frame_done++;
            end
            dense_index++;
            last_output_cycle = core_cycle;
        end
    end

    // ========================================================================
    // Core-side protocol checks
    // ========================================================================

    // The pin is sampled on every edge. A reset held for four samples has
    // cleared the port registers, and they stay clear for two samples after
    // the pin rises.
    int  core_low_samples  = 0;
    int  core_high_samples = 0;
    bit  core_reset_window = 0;
    bit  core_running      = 0;
    bit  tready_in_reset   = 0;
    bit  valid_in_reset    = 0;
    bit  tready_must_hold  = 0;
    int  tready_falls      = 0;
    bit  outputs_forbidden = 0;

    bit          spot_waiting  = 0;
    logic [64:0] spot_held     = '0;
    bit          dense_waiting = 0;
    logic [65:0] dense_held    = '0;

    always @(posedge core_clk) begin : core_protocol
        if (core_rst_n === 1'b1) begin
            core_high_samples++;
            core_low_samples = 0;
            if (core_high_samples > 2) begin
                core_reset_window = 0;
            end
            if (core_high_samples > 3) begin
                core_running = 1;
            end
        end else begin
            core_low_samples++;
            core_high_samples = 0;
            if (core_low_samples >= 4) begin
                core_reset_window = 1;
                core_reset_acted  = 1;
            end
        end

        // Each fault is reported once per reset
        if (!core_reset_window) begin
            tready_in_reset = 0;
            valid_in_reset  = 0;
        end else if (!finished) begin
            if (s_pixel_tready !== 1'b0 && !tready_in_reset) begin
                tready_in_reset = 1;
                fail("s_pixel_tready is not low during a core reset");
            end
            if ((m_spot_tvalid !== 1'b0 || m_dense_tvalid !== 1'b0) && !valid_in_reset) begin
                valid_in_reset = 1;
                fail("an output is valid during a core reset");
            end
        end

        if (!finished && core_running && !core_reset_window && core_low_samples == 0) begin
            if ($isunknown({s_pixel_tready, m_spot_tvalid, m_dense_tvalid})) begin
                fail("a stream handshake output is unknown");
            end
            if (m_spot_tvalid === 1'b1 && $isunknown({m_spot_tdata, m_spot_tlast})) begin
                fail("m_spot_tdata is unknown while valid");
            end
            if (m_dense_tvalid === 1'b1 && $isunknown({m_dense_tdata, m_dense_tlast, m_dense_tuser})) begin
                fail("m_dense_tdata is unknown while valid");
            end

            // Stable while valid and not ready
            if (spot_waiting && (m_spot_tvalid !== 1'b1 || {m_spot_tlast, m_spot_tdata} !== spot_held)) begin
                fail("m_spot changed or dropped tvalid before its transfer");
            end
            if (dense_waiting && (m_dense_tvalid !== 1'b1
                                  || {m_dense_tuser, m_dense_tlast, m_dense_tdata} !== dense_held)) begin
                fail("m_dense changed or dropped tvalid before its transfer");
            end

            // Full rate with sinks always ready
            if (tready_must_hold && stream_started && s_pixel_tready !== 1'b1) begin
                tready_falls++;
                if (tready_falls == 1) begin
                    fail($sformatf("s_pixel_tready fell after %0d accepted beats", stream_accepted), "tready");
                end
            end

            if (outputs_forbidden && (m_spot_tvalid === 1'b1 || m_dense_tvalid === 1'b1)) begin
                fail("an output beat appeared while the core had no input");
            end
        end

        spot_waiting  = (core_rst_n === 1'b1) && m_spot_tvalid === 1'b1 && m_spot_tready !== 1'b1;
        spot_held     = {m_spot_tlast, m_spot_tdata};
        dense_waiting = (core_rst_n === 1'b1) && m_dense_tvalid === 1'b1 && m_dense_tready !== 1'b1;
        dense_held    = {m_dense_tuser, m_dense_tlast, m_dense_tdata};
    end

    // ========================================================================
    // Register port driver and checks
    // ========================================================================

    initial begin
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        reg_write = 1'b0;
        reg_addr  = '0;
        reg_wdata = '0;
    end

    // Register reset window: from the fourth low sample to the end of the
    // quiet period after the pin rises
    int  reg_low_samples  = 0;
    int  reg_high_samples = 0;
    bit  reg_reset_window = 0;
    bit  reg_running      = 0;
    bit  ack_previous     = 0;
    bit  ack_in_reset     = 0;

    always @(posedge reg_clk) begin : register_protocol
        if (reg_rst_n === 1'b1) begin
            reg_high_samples++;
            reg_low_samples = 0;
            if (reg_high_samples > REG_QUIET_EDGES) begin
                reg_reset_window = 0;
                reg_running      = 1;
            end
        end else begin
            reg_low_samples++;
            reg_high_samples = 0;
            if (reg_low_samples >= 4) begin
                reg_reset_window = 1;
            end
        end

        if (!reg_reset_window) begin
            ack_in_reset = 0;
        end else if (!finished && reg_ack !== 1'b0 && !ack_in_reset) begin
            ack_in_reset = 1;
            fail(reg_rst_n === 1'b1 ? $sformatf("reg_ack is high %0d cycles after the register reset pin rose", reg_high_samples)
                                    : "reg_ack is not low during a register reset", "quiet");
        end

        if (!finished && reg_running && !reg_reset_window && reg_low_samples == 0) begin
            if ($isunknown(reg_ack)) begin
                fail("reg_ack is unknown");
            end else if (reg_ack) begin
                if (ack_previous) begin
                    fail("reg_ack is high for more than one cycle");
                end
                if (reg_req !== 1'b1) begin
                    fail("reg_ack without a request");
                end
                if (!reg_write && $isunknown(reg_rdata)) begin
                    fail("reg_rdata is unknown with the acknowledge of a read");
                end
            end else if (reg_rdata !== 32'h0) begin
                fail($sformatf("reg_rdata is %h outside the acknowledge cycle", reg_rdata), "rdata");
            end
        end
        ack_previous = (reg_ack === 1'b1);
    end

    // Values last written, for the checks after a core reset
    logic [31:0] register_written [32];

    function automatic logic [31:0] field_mask(input logic [7:0] address);
        case (address)
            ADDR_CTRL:           return 32'h0000_0001;
            ADDR_FRAME_HEIGHT:   return 32'h0000_01ff;
            ADDR_PEAK_THRESHOLD: return 32'h0000_1fff;
            ADDR_MATCH_WINDOW:   return 32'h0000_0003;
            ADDR_MOD_FREQ_KHZ:   return 32'h0007_ffff;
            ADDR_FILL_DEPTH:     return 32'h0000_ffff;
            ADDR_GUIDE_SHIFT:    return 32'h0000_000f;
            default:             return 32'h0000_0000;
        endcase
    endfunction

    function automatic logic [31:0] register_default(input logic [7:0] address);
        case (address)
            ADDR_FRAME_HEIGHT:   return 32'd480;
            ADDR_PEAK_THRESHOLD: return 32'd256;
            ADDR_MATCH_WINDOW:   return 32'd2;
            ADDR_MOD_FREQ_KHZ:   return 32'd100000;
            ADDR_GUIDE_SHIFT:    return 32'd9;
            ADDR_VERSION:        return 32'h0001_0000;
            default:             return 32'h0000_0000;
        endcase
    endfunction

    function automatic void reset_written();
        for (int i = 0; i < 32; i++) begin
            register_written[i] = register_default(8'(i)) & field_mask(8'(i));
        end
    endfunction

    // One access. The main thread drives and samples the port on falling
    // edges only, away from the edges where the design samples, so that the
    // order of processes within a time step cannot matter. The task returns
    // one cycle after it saw reg_ack, where a back-to-back access can start.
    task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, input bit back_to_back = 0);
        int cycles;
        if (!back_to_back) begin
            @(negedge reg_clk);
        end
        reg_req   = 1'b1;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        cycles = 0;
        do begin
            @(negedge reg_clk);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < REG_TIMEOUT);
        if (reg_ack !== 1'b1) begin
            abort_run($sformatf("no reg_ack within %0d cycles for the %s of address %h",
                                REG_TIMEOUT, write ? "write" : "read", address));
        end
        if (cycles > REG_ACCESS_BOUND) begin
            fail($sformatf("the %s of address %h took %0d cycles", write ? "write" : "read", address, cycles));
        end
        if (cycles > reg_latency_max) begin
            reg_latency_max = cycles;
        end
        reg_accesses++;
        read_data = reg_rdata;
        if (write && address < 32) begin
            register_written[address] = data & field_mask(address);
        end
        @(negedge reg_clk);
        reg_req = 1'b0;
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                  input bit back_to_back = 0);
        logic [31:0] unused;
        reg_access(1'b1, address, data, unused, back_to_back);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        reg_access(1'b0, address, 32'h0, data);
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        read_register(address, value);
        if (value !== expected) begin
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
        end
    endtask

    // ========================================================================
    // Test steps
    // ========================================================================

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic reg_cycles(input int count);
        repeat (count) @(posedge reg_clk);
    endtask

    // Both resets are low from time zero. The wait at the end covers the
    // refresh that follows the core reset, which would refuse a commit.
    task automatic start_up();
        reset_written();
        reg_cycles(8);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        wait (core_rst_n === 1'b1);
        reg_cycles(24);
    endtask

    // Commit with ENABLE, then wait until the core has fetched it
    task automatic commit_and_wait(input string what);
        logic [31:0] value;
        int          polls;
        write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        polls = 0;
        do begin
            read_register(ADDR_STATUS, value);
            polls++;
        end while (value[0] !== 1'b0 && polls < BUSY_POLLS);
        if (value[0] !== 1'b0) begin
            abort_run($sformatf("%s: STATUS.COMMIT_BUSY still set after %0d reads", what, polls));
        end
        read_register(ADDR_ERRORS, value);
        if (value[0] !== 1'b0) begin
            fail($sformatf("%s: the commit was refused (ERRORS %h)", what, value));
        end
    endtask

    // Register writes of the loaded configuration for one frame
    task automatic write_frame_registers(input int frame, output int writes);
        writes = 0;
        for (int i = 0; i < config_total; i++) begin
            if (int'(config_words[i][47:40]) == frame) begin
                write_register(config_words[i][39:32], config_words[i][31:0]);
                writes++;
            end
        end
    endtask

    // Every write up to a frame, in order, to rebuild the registers
    task automatic write_registers_through(input int frame);
        for (int i = 0; i < config_total; i++) begin
            if (int'(config_words[i][47:40]) <= frame) begin
                write_register(config_words[i][39:32], config_words[i][31:0]);
            end
        end
    endtask

    task automatic configure_frame(input int frame);
        int writes;
        write_frame_registers(frame, writes);
        if (writes > 0) begin
            commit_and_wait($sformatf("frame %0d of %s", frame, case_name));
        end
    endtask

    task automatic wait_beats(input int count, input string what);
        int     seen;
        longint since;
        seen  = stream_accepted;
        since = core_cycle;
        while (stream_accepted < count) begin
            @(posedge core_clk);
            if (stream_accepted != seen) begin
                seen  = stream_accepted;
                since = core_cycle;
            end else if (core_cycle - since > 30000) begin
                abort_run($sformatf("%s: the input stalled at beat %0d of %0d", what, stream_accepted, count));
            end
        end
    endtask

    // Frames of the loaded case. A frame's configuration is written once the
    // previous frame is well under way, so that the commit cannot reach the
    // previous frame, and its beats are held back until the commit is done.
    task automatic stream_frames(input int first, input int last, input bit configure_first);
        int settled;
        for (int k = first; k <= last; k++) begin
            if (k > first) begin
                settled = frame_user[k - 1] + 64;
                if (settled > frame_start[k]) begin
                    settled = frame_start[k];
                end
                wait_beats(settled, $sformatf("frame %0d of %s", k - 1, case_name));
            end
            if (k > first || configure_first) begin
                configure_frame(k);
            end
            stream_release = frame_start[k + 1];
        end
    endtask

    task automatic wait_outputs(input int bound, input bit strict);
        while (spot_index < spot_total || dense_index < dense_total) begin
            @(posedge core_clk);
            if (core_cycle - last_accept_cycle > bound) begin
                if (strict) begin
                    fail($sformatf("outputs still missing %0d cycles after the last beat", bound));
                end
                abort_run($sformatf("%s: %0d of %0d spot words and %0d of %0d dense beats arrived",
                                    case_name, spot_index, spot_total, dense_index, dense_total));
            end
        end
        core_cycles(DRAIN_CYCLES);
    endtask

    task automatic run_case(input int bound = 200000, input bit strict = 0);
        stream_frames(0, frame_total - 1, 1);
        wait_beats(beat_total, case_name);
        wait_outputs(bound, strict);
    endtask

    // Rows of a frame from its FRAME_HEIGHT value
    function automatic int effective_height(input logic [31:0] value);
        int rows;
        rows = int'(value[8:0]) & ~3;
        return rows < 16 ? 16 : rows > 480 ? 480 : rows;
    endfunction

    task automatic check_status(input bit exact_errors);
        logic [31:0] value;
        reg_cycles(STATUS_SETTLE);
        expect_register(ADDR_FRAME_COUNT,     status_words[0], "FRAME_COUNT after the case");
        expect_register(ADDR_SPOT_COUNT,      status_words[1], "SPOT_COUNT after the case");
        expect_register(ADDR_UNTRACKED_COUNT, status_words[2], "UNTRACKED_COUNT after the case");
        expect_register(ADDR_LIST_COUNT,      status_words[3], "LIST_COUNT after the case");
        read_register(ADDR_ERRORS, value);
        if (exact_errors ? value !== status_words[4] : (value & ~status_words[4]) !== 32'h0) begin
            fail($sformatf("ERRORS after the case reads %h, expected %h", value, status_words[4]));
        end
    endtask

    // Status registers against the trailer of one frame
    task automatic check_trailer_status(input int frame);
        logic [63:0] trailer;
        trailer = trailer_words[frame % FRAME_DEPTH];
        reg_cycles(STATUS_SETTLE);
        expect_register(ADDR_FRAME_COUNT,     {16'h0, trailer[15:0]},  "FRAME_COUNT against the trailer");
        expect_register(ADDR_SPOT_COUNT,      {21'h0, trailer[26:16]}, "SPOT_COUNT against the trailer");
        expect_register(ADDR_UNTRACKED_COUNT, {22'h0, trailer[36:27]}, "UNTRACKED_COUNT against the trailer");
    endtask

    task automatic check_registers_kept(input string what);
        expect_register(ADDR_CTRL, register_written[ADDR_CTRL], what);
        for (int address = ADDR_FRAME_HEIGHT; address <= ADDR_GUIDE_SHIFT; address++) begin
            expect_register(8'(address), register_written[address], what);
        end
    endtask

    task automatic check_register_defaults(input string what);
        logic [7:0] listed [14] = '{ADDR_CTRL, ADDR_STATUS, ADDR_ERRORS, ADDR_FRAME_HEIGHT, ADDR_PEAK_THRESHOLD,
                                    ADDR_MATCH_WINDOW, ADDR_MOD_FREQ_KHZ, ADDR_FILL_DEPTH, ADDR_GUIDE_SHIFT,
                                    ADDR_FRAME_COUNT, ADDR_SPOT_COUNT, ADDR_UNTRACKED_COUNT, ADDR_LIST_COUNT,
                                    ADDR_VERSION};
        for (int i = 0; i < 14; i++) begin
            expect_register(listed[i], register_default(listed[i]), what);
        end
    endtask

    // A core reset pulse. The next case is loaded while the core is held,
    // and its first beat is offered in the first cycle after the pin rises.
    task automatic core_reset_into(input string next_case);
        core_reset_cycles = RESET_CYCLES;
        wait (core_rst_n === 1'b0);
        core_cycles(6);
        load_case(next_case);
        spot_index       = 0;
        dense_index      = 0;
        dense_frame_done = 0;
        trailers_seen    = 0;
        restart_release  = frame_start[1];
        restart_pending  = 1;
        wait (core_rst_n === 1'b1);
    endtask

    // A register reset pulse, with a read issued as the pin rises
    task automatic register_reset_with_access(input logic [7:0] address, input logic [31:0] expected,
                                              input string what);
        int cycles;
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (7) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_req   = 1'b1;
        reg_write = 1'b0;
        reg_addr  = address;
        reg_wdata = '0;
        reset_written();
        cycles = 0;
        do begin
            @(negedge reg_clk);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < REG_TIMEOUT);
        if (reg_ack !== 1'b1) begin
            abort_run($sformatf("%s: no reg_ack within %0d cycles of the end of a register reset", what, REG_TIMEOUT));
        end
        if (cycles > REG_RESET_BOUND) begin
            fail($sformatf("%s: the first access after a register reset took %0d cycles", what, cycles));
        end
        if (reg_rdata !== expected) begin
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, reg_rdata, expected));
        end
        note($sformatf("%s: the first access after the register reset took %0d cycles", what, cycles));
        reg_accesses++;
        @(negedge reg_clk);
        reg_req = 1'b0;
    endtask

    // Frame height of one frame of the loaded case, from its writes
    function automatic int frame_rows(input int frame);
        logic [31:0] value;
        value = register_default(ADDR_FRAME_HEIGHT);
        for (int i = 0; i < config_total; i++) begin
            if (int'(config_words[i][47:40]) <= frame && config_words[i][39:32] == ADDR_FRAME_HEIGHT) begin
                value = config_words[i][31:0];
            end
        end
        return effective_height(value);
    endfunction

    // The run reports the lowest input rate of its parts
    function automatic void keep_rate(input int rate);
        if (lowest_rate < 0 || rate < lowest_rate) begin
            lowest_rate = rate;
        end
    endfunction

    // Input rate from the first beat of the case to its last
    function automatic void measure_rate(input string what);
        longint cycles;
        int     rate;
        cycles = frame_last_cycle[frame_total - 1] - frame_first_cycle[0] + 1;
        rate   = int'((2 * longint'(frame_start[frame_total] - frame_user[0]) * 1000) / cycles);
        note($sformatf("%s: %0d pixels per 1000 core cycles over %0d frames", what, rate, frame_total));
        keep_rate(rate);
    endfunction

    // Bound of the last dense beat and the trailer of each frame, counted
    // from the later of its last beat and the previous frame's last dense beat
    task automatic check_latency(input string what);
        longint start;
        longint dense_latency;
        longint trailer_latency;
        int     bound;
        if (dense_frame_done != frame_total || trailers_seen != frame_total) begin
            fail($sformatf("%s: %0d of %0d frames ended their dense output and %0d gave a trailer",
                           what, dense_frame_done, frame_total, trailers_seen));
            return;
        end
        for (int k = 0; k < frame_total; k++) begin
            bound = LATENCY_PER_ROW * frame_rows(k) + LATENCY_FIXED;
            start = frame_last_cycle[k];
            if (k > 0 && dense_done_cycle[k - 1] > start) begin
                start = dense_done_cycle[k - 1];
            end
            dense_latency   = dense_done_cycle[k] - start;
            trailer_latency = trailer_cycle[k] - start;
            note($sformatf("%s: frame %0d of %0d rows: last dense beat after %0d cycles, trailer after %0d (bound %0d)",
                           what, k, frame_rows(k), dense_latency, trailer_latency, bound));
            if (dense_latency > bound || trailer_latency > bound) begin
                fail($sformatf("%s: frame %0d left its last outputs %0d cycles after its start of count, over the bound of %0d",
                               what, k, dense_latency > trailer_latency ? dense_latency : trailer_latency, bound));
            end
        end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic run_workload();
        longint cycles;
        load_case("workload");
        watchdog_cycles = 4 * beat_total + 100000;
        start_up();
        tready_must_hold = 1;
        run_case();
        check_status(1);
        cycles = last_accept_cycle - first_accept_cycle + 1;
        keep_rate(int'((2 * longint'(stream_accepted) * 1000) / cycles));
        note($sformatf("FIGURE traffic_start_ns %0d", first_accept_ns));
        note($sformatf("FIGURE traffic_end_ns %0d", last_accept_ns));
    endtask

    task automatic run_backpressure();
        load_case("workload");
        watchdog_cycles = 6 * beat_total + 200000;
        gap_mode     = GAPS_RANDOM;
        sinks_random = 1;
        start_up();
        run_case();
        check_status(1);
    endtask

    task automatic run_quarter();
        load_case("quarter");
        watchdog_cycles = 6 * beat_total + 100000;
        gap_mode = GAPS_QUARTER;
        start_up();
        run_case();
        check_status(1);
        note($sformatf("FIGURE traffic_start_ns %0d", first_accept_ns));
        note($sformatf("FIGURE traffic_end_ns %0d", last_accept_ns));
    endtask

    // Also serves any other case, such as a regression case kept outside
    // the repository
    // A case at full rate with both sinks ready is also held to s_pixel_tready
    // inside its frames, to the latency bound, and gives its input rate
    task automatic run_plain(input string name, input bit full_rate = 0);
        load_case(name);
        watchdog_cycles = 4 * beat_total + 100000;
        start_up();
        frame_tready_low = 0;
        tready_in_frames = full_rate;
        run_case();
        tready_in_frames = 0;
        check_status(1);
        if (full_rate) begin
            check_latency(name);
            measure_rate(name);
        end
    endtask

    // Two dark frames, then a core reset into a tall dark frame and a short
    // one. The dense sink is held from the last beat of the tall frame, so
    // its fill stops at once. None of its bin rows can be kept, so the ring
    // is free for all 36 bin rows of the short frame, which must be taken
    // whole while the dense sink holds.
    task automatic run_dark();
        int          writes;
        int          seen;
        longint      since;
        int          stalled;
        run_plain("dark");

        load_config("dark_tall");
        write_frame_registers(0, writes);
        commit_and_wait("dark_tall committed after the dark frames");
        core_reset_into("dark_tall");
        watchdog_cycles = core_cycle + 4 * beat_total + 100000;
        wait_beats(frame_user[0] + 64, "frame 0 of dark_tall");
        configure_frame(1);
        wait_beats(frame_start[1], "frame 0 of dark_tall");
        dense_hold     = 1;
        stream_release = frame_start[2];

        // Short frame with the dense sink held
        seen    = stream_accepted;
        since   = core_cycle;
        stalled = 0;
        while (stream_accepted < frame_start[2]) begin
            @(posedge core_clk);
            if (s_pixel_tvalid === 1'b1 && s_pixel_tready !== 1'b1) begin
                stalled++;
            end
            if (stream_accepted != seen) begin
                seen  = stream_accepted;
                since = core_cycle;
            end else if (core_cycle - since > 2000) begin
                fail($sformatf("the input stopped after %0d of %0d beats of frame 1 while only the dense sink was held",
                               stream_accepted - frame_start[1], frame_start[2] - frame_start[1]));
                break;
            end
        end
        note($sformatf("dark: s_pixel_tready low in %0d cycles of frame 1 of dark_tall with the dense sink held",
                       stalled));
        dense_hold = 0;
        wait_beats(beat_total, case_name);
        wait_outputs(200000, 0);
        check_status(1);
    endtask

    task automatic run_idle();
        longint idle_start_ns;
        load_case("single");
        watchdog_cycles = 4 * beat_total + IDLE_CYCLES + 100000;
        start_up();
        configure_frame(0);
        outputs_forbidden = 1;
        idle_start_ns = longint'($realtime);
        core_cycles(IDLE_CYCLES);
        outputs_forbidden = 0;
        note($sformatf("FIGURE idle_start_ns %0d", idle_start_ns));
        note($sformatf("FIGURE idle_end_ns %0d", longint'($realtime)));
        if (spot_index != 0 || dense_index != 0 || stream_accepted != 0) begin
            fail("the core produced output or took input while idle");
        end
        stream_frames(0, frame_total - 1, 0);
        wait_beats(beat_total, case_name);
        wait_outputs(200000, 0);
        check_status(1);
    endtask

    // The bound on the last outputs counts from the last beat, since no
    // frame comes before this one
    task automatic run_single();
        longint latency;
        int     bound;
        load_case("single");
        watchdog_cycles = 4 * beat_total + 100000;
        start_up();
        configure_frame(0);
        bound = LATENCY_PER_ROW * effective_height(register_written[ADDR_FRAME_HEIGHT]) + LATENCY_FIXED;
        stream_frames(0, frame_total - 1, 0);
        wait_beats(beat_total, case_name);
        wait_outputs(bound, 1);
        latency = last_output_cycle - last_accept_cycle;
        note($sformatf("single: the last output left %0d cycles after the last beat (bound %0d)", latency, bound));
        if (latency > bound) begin
            fail($sformatf("the last output left %0d cycles after the last beat, over the bound of %0d", latency, bound));
        end
        check_status(1);
    endtask

    task automatic run_core_reset();
        int writes;
        load_case("single");
        watchdog_cycles = 400000;
        start_up();
        configure_frame(0);
        stream_release = frame_start[1];

        // Configuration of the next case, committed during this frame
        wait_beats(frame_user[0] + 64, "single before the first core reset");
        load_config("dark");
        write_frame_registers(0, writes);
        commit_and_wait("dark committed during a frame");

        // Core reset in the middle of the frame
        wait_beats(frame_start[1] / 2, "single before the first core reset");
        note($sformatf("core_reset: core reset after %0d of %0d beats, %0d spot words and %0d dense beats out",
                       stream_accepted, beat_total, spot_index, dense_index));
        core_reset_into("dark");
        check_registers_kept("after the core reset in a frame");
        stream_frames(0, frame_total - 1, 0);
        wait_beats(beat_total, case_name);
        wait_outputs(200000, 0);
        check_status(1);

        // Core reset during the commit handshake of the next case
        load_case("single");
        spot_index    = 0;
        dense_index   = 0;
        trailers_seen = 0;
        write_frame_registers(0, writes);
        write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        note("core_reset: core reset during a commit handshake");
        core_reset_cycles = RESET_CYCLES;
        restart_release   = frame_start[1];
        restart_pending   = 1;
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        check_registers_kept("after the core reset in a handshake");
        begin
            logic [31:0] value;
            int          polls;
            polls = 0;
            do begin
                read_register(ADDR_STATUS, value);
                polls++;
            end while (value[0] !== 1'b0 && polls < BUSY_POLLS);
            if (value[0] !== 1'b0) begin
                fail("STATUS.COMMIT_BUSY stays set after a core reset in the handshake");
            end
        end
        stream_frames(0, frame_total - 1, 0);
        wait_beats(beat_total, case_name);
        wait_outputs(200000, 0);
        check_status(1);
    endtask

    task automatic run_reg_reset();
        logic [31:0] value;
        logic [31:0] threshold;
        int          writes;
        logic [7:0]  unlisted [6] = '{8'h03, 8'h0a, 8'h0f, 8'h14, 8'h20, 8'hff};
        load_case("workload");
        watchdog_cycles = 4 * beat_total + 200000;
        start_up();

        // Defaults, and unlisted addresses
        check_register_defaults("default after reset");
        for (int i = 0; i < 6; i++) begin
            write_register(unlisted[i], 32'hffff_ffff);
            expect_register(unlisted[i], 32'h0, "unlisted address");
        end

        // Read and write of every configuration register
        for (int address = ADDR_FRAME_HEIGHT; address <= ADDR_GUIDE_SHIFT; address++) begin
            write_register(8'(address), 32'hffff_ffff);
            expect_register(8'(address), field_mask(8'(address)), "all ones written");
            write_register(8'(address), 32'h5a5a_a5a5);
            expect_register(8'(address), 32'h5a5a_a5a5 & field_mask(8'(address)), "pattern written");
            write_register(8'(address), register_default(8'(address)));
            expect_register(8'(address), register_default(8'(address)), "default written back");
        end
        write_register(ADDR_CTRL, CTRL_ENABLE);
        expect_register(ADDR_CTRL, CTRL_ENABLE, "CTRL.ENABLE written");
        write_register(ADDR_CTRL, 32'h0);
        expect_register(ADDR_CTRL, 32'h0, "CTRL cleared");

        // Read-only registers ignore writes
        write_register(ADDR_STATUS, 32'hffff_ffff);
        write_register(ADDR_FRAME_COUNT, 32'hffff_ffff);
        write_register(ADDR_LIST_COUNT, 32'hffff_ffff);
        write_register(ADDR_VERSION, 32'h0);
        expect_register(ADDR_STATUS, 32'h0, "STATUS written");
        expect_register(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT written");
        expect_register(ADDR_LIST_COUNT, 32'h0, "LIST_COUNT written");
        expect_register(ADDR_VERSION, 32'h0001_0000, "VERSION written");
        reg_cycles(24);

        // A second commit right behind the first is refused
        write_frame_registers(0, writes);
        write_register(ADDR_CTRL, CTRL_COMMIT);
        write_register(ADDR_CTRL, CTRL_COMMIT, 1);
        expect_register(ADDR_ERRORS, 32'h1, "commit while busy");
        value = 32'h1;
        for (int polls = 0; polls < BUSY_POLLS && value[0] !== 1'b0; polls++) begin
            read_register(ADDR_STATUS, value);
        end
        if (value[0] !== 1'b0) begin
            fail("STATUS.COMMIT_BUSY stays set after a refused commit");
        end

        // ERRORS clears on 1 alone
        write_register(ADDR_ERRORS, 32'hffff_fffe);
        expect_register(ADDR_ERRORS, 32'h1, "ERRORS written with 0 in bit 0");
        write_register(ADDR_ERRORS, 32'h1);
        expect_register(ADDR_ERRORS, 32'h0, "ERRORS cleared");

        // COMMIT and ENABLE in one write, with the first beat waiting. A
        // write during the handshake must not reach the staging copy.
        stream_release = frame_start[1];
        core_cycles(300);
        if (stream_accepted != 0) begin
            fail("a beat was accepted while ENABLE was 0");
        end
        write_frame_registers(0, writes);
        threshold = register_written[ADDR_PEAK_THRESHOLD];
        write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        write_register(ADDR_PEAK_THRESHOLD, threshold ^ 32'h0fff, 1);
        value = 32'h1;
        for (int polls = 0; polls < BUSY_POLLS && value[0] !== 1'b0; polls++) begin
            read_register(ADDR_STATUS, value);
        end
        if (value[0] !== 1'b0) begin
            abort_run("STATUS.COMMIT_BUSY stays set after COMMIT with ENABLE");
        end
        expect_register(ADDR_ERRORS, 32'h0, "COMMIT with ENABLE");
        write_register(ADDR_PEAK_THRESHOLD, threshold);

        // Frames 0 and 1
        stream_frames(0, 1, 0);
        wait_beats(frame_start[1] + (frame_start[2] - frame_start[1]) * 2 / 5, "frame 1 of workload");
        while (trailers_seen < 1) begin
            core_cycles(64);
            if (core_cycle - last_accept_cycle > 100000) begin
                abort_run("no trailer for frame 0");
            end
        end
        reg_cycles(STATUS_SETTLE);

        // Register reset in mid-traffic
        note($sformatf("reg_reset: register reset after %0d beats", stream_accepted));
        register_reset_with_access(ADDR_CTRL, 32'h0, "register reset in mid-traffic");
        check_register_defaults("default after a register reset in mid-traffic");

        // The core finishes frame 1 and then idles, since ENABLE is 0
        wait_beats(frame_start[2], "frame 1 of workload after the register reset");
        stream_release = frame_start[3];
        while (trailers_seen < 2) begin
            core_cycles(64);
            if (core_cycle - last_accept_cycle > 100000) begin
                abort_run("no trailer for frame 1 after the register reset");
            end
        end
        check_trailer_status(1);
        core_cycles(2000);
        if (stream_accepted != frame_start[2]) begin
            fail("the core started frame 2 with ENABLE at 0");
        end

        // Register reset during a commit handshake
        write_registers_through(2);
        write_register(ADDR_CTRL, CTRL_COMMIT);
        note("reg_reset: register reset during a commit handshake");
        register_reset_with_access(ADDR_STATUS, 32'h0, "register reset in a handshake");
        check_register_defaults("default after a register reset in a handshake");
        core_cycles(300);
        if (stream_accepted != frame_start[2]) begin
            fail("the core started frame 2 with ENABLE at 0");
        end

        // Clean restart with frames 2 and 3
        write_registers_through(2);
        commit_and_wait("restart after the register resets");
        stream_frames(2, frame_total - 1, 0);
        wait_beats(beat_total, case_name);
        wait_outputs(200000, 0);
        check_status(0);
    endtask

    // ------------------------------------------------------------------------
    // Densifier row queue
    // ------------------------------------------------------------------------

    // A case of the queue either opens the run or follows another part of it
    // after a core reset. The reset comes after the case's first writes are
    // committed, so that the refresh at its end loads them.
    task automatic begin_queue_case(input string name, input bit first);
        int writes;
        if (first) begin
            load_case(name);
            start_up();
            watchdog_cycles = 4 * beat_total + 300000;
            stream_frames(0, frame_total - 1, 1);
            return;
        end
        gap_mode         = GAPS_NONE;
        sinks_random     = 0;
        dense_hold       = 0;
        tready_must_hold = 0;
        write_register(ADDR_ERRORS, 32'hffff_ffff);
        load_config(name);
        write_frame_registers(0, writes);
        commit_and_wait({name, " committed before its core reset"});
        core_reset_into(name);
        watchdog_cycles = core_cycle + 4 * beat_total + 300000;
        stream_frames(0, frame_total - 1, 0);
    endtask

    // Dense sink held once the band from row 13 to row 24 of frame 1 has
    // started, until the input has been held for a while
    task automatic stall_dense_sink();
        int     trigger;
        longint since;
        longint held_cycle;
        int     held_beat;
        int     held_frame;
        int     waiting;
        trigger = dense_frame_last[0] + 1 + 3 * GRID_BEATS + 8;
        since   = core_cycle;
        while (dense_index < trigger) begin
            @(posedge core_clk);
            if (core_cycle - since > 400000) begin
                abort_run($sformatf("queue_stall: dense beat %0d never came", trigger));
            end
        end
        dense_hold = 1;
        since      = core_cycle;
        held_beat  = -1;
        held_cycle = 0;
        waiting    = 0;
        while (core_cycle - since < STALL_LIMIT) begin
            @(posedge core_clk);
            if (s_pixel_tvalid === 1'b1 && s_pixel_tready !== 1'b1) begin
                waiting++;
            end else begin
                waiting = 0;
            end
            if (waiting == STALL_HELD && held_beat < 0) begin
                held_beat  = stream_accepted;
                held_frame = accept_frame;
                held_cycle = core_cycle;
            end
            if (held_beat >= 0 && core_cycle - held_cycle >= STALL_AFTER) begin
                break;
            end
        end
        dense_hold = 0;
        if (held_beat < 0) begin
            fail($sformatf("queue_stall: the input was never held while the dense sink held tready low for %0d cycles",
                           STALL_LIMIT));
        end else begin
            note($sformatf("queue_stall: the dense sink held tready low for %0d cycles from dense beat %0d; the input was held at row %0d of frame %0d",
                           core_cycle - since, trigger, (held_beat - frame_user[held_frame]) / ROW_BEATS, held_frame));
        end
    endtask

    // Both sinks ready, s_pixel_tready high inside every frame, the latency
    // bound on every frame, and the input rate kept for the run's figure.
    // The stall case holds the dense sink instead.
    task automatic run_queue(input string name, input bit first);
        bit stalled;
        stalled          = (name == "queue_stall") || (name == "queue_stall_end");
        frame_tready_low = 0;
        tready_in_frames = !stalled;
        begin_queue_case(name, first);
        if (stalled) begin
            stall_dense_sink();
        end
        wait_beats(beat_total, name);
        wait_outputs(200000, 0);
        tready_in_frames = 0;
        check_status(1);
        if (!stalled) begin
            check_latency(name);
            measure_rate(name);
        end
        if (frame_tready_low > 0) begin
            note($sformatf("%s: s_pixel_tready was low in %0d cycles inside frames", name, frame_tready_low));
        end
    endtask

    function automatic bit is_queue_test(input string name);
        return name == "queue_n2" || name == "queue_worst" || name == "queue_worst_short"
               || name == "queue_full_list" || name == "queue_none_all" || name == "queue_stall"
               || name == "queue_stall_end";
    endfunction

    // ========================================================================
    // Main
    // ========================================================================

    // One test, or the first of several in one run
    task automatic run_test(input string name, input bit first);
        if (is_queue_test(name)) begin
            run_queue(name, first);
        end else if (!first) begin
            fail({"test ", name, " can only open a run"});
        end else if (name == "workload") begin
            run_workload();
        end else if (name == "backpressure") begin
            run_backpressure();
        end else if (name == "quarter") begin
            run_quarter();
        end else if (name == "idle") begin
            run_idle();
        end else if (name == "events" || name == "config" || name == "overflow") begin
            run_plain(name, 1);
        end else if (name == "malformed") begin
            run_plain(name);
        end else if (name == "dark") begin
            run_dark();
        end else if (name == "case") begin
            string case_wanted;
            if (!$value$plusargs("case=%s", case_wanted)) begin
                case_wanted = "";
            end
            tready_must_hold = $test$plusargs("tready_high");
            if ($test$plusargs("stress")) begin
                gap_mode     = GAPS_RANDOM;
                sinks_random = 1;
            end
            run_plain(case_wanted);
        end else if (name == "single") begin
            run_single();
        end else if (name == "core_reset") begin
            run_core_reset();
        end else if (name == "reg_reset") begin
            run_reg_reset();
        end else begin
            fail({"unknown test ", name});
        end
    endtask

    // A run names its tests in order, separated by commas
    initial begin : main
        int    from;
        int    parts;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("case_dir=%s", case_dir));
        seed_random(seed);
        $display("test %s, seed %0d, core clock period %0.4f ns", test_name, seed, core_period_ns);

        from  = 0;
        parts = 0;
        for (int i = 0; i <= test_name.len(); i++) begin
            if (i == test_name.len() || test_name[i] == ",") begin
                run_test(test_name.substr(from, i - 1), parts == 0);
                parts++;
                from = i + 1;
            end
        end

        if (tready_falls > 0) begin
            note($sformatf("s_pixel_tready was low in %0d cycles after the first frame started", tready_falls));
        end
        if (lowest_rate >= 0) begin
            note($sformatf("FIGURE pixels_per_kcycle %0d", lowest_rate));
        end
        finish_run();
    end

endmodule
