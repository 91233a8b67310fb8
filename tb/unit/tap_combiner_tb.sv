// ============================================================================
// tap_combiner_tb.sv
// Unit test of the pixel input and tap combiner
// ============================================================================

`timescale 1ns/1ps

module tap_combiner_tb;

    import tof_pkg::*;

    // ------------------------------------------------------------------------
    // Clock, reset and unit
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.5 clk = ~clk;

    logic [127:0] s_pixel_tdata  = '0;
    logic         s_pixel_tvalid = 1'b0;
    logic         s_pixel_tready;
    logic         s_pixel_tlast  = 1'b0;
    logic         s_pixel_tuser  = 1'b0;
    logic         input_allowed  = 1'b0;
    logic         hold_input     = 1'b0;
    logic [1:0]   trailing_busy  = '0;
    frame_cfg_t   cfg_next       = '0;
    logic         frame_start;
    logic         frame_parity;
    pixel_beat_t  beat;
    logic         frame_end;
    logic [1:0]   frame_errors;
    logic [15:0]  frame_number;

    tap_combiner dut (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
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

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("FAIL at %0t: %s", $time, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Source: beats offered in order, held until taken
    // ------------------------------------------------------------------------

    typedef struct {
        logic [127:0] data;
        logic         last;
        logic         user;
    } source_beat_t;

    source_beat_t offered [$];
    int           valid_percent = 100;

    // A beat that was not taken is held, otherwise the next may be put up
    always @(posedge clk) begin
        logic taken;
        taken = s_pixel_tvalid && s_pixel_tready;
        if (taken) begin
            void'(offered.pop_front());
        end
        #0.1;
        if (!s_pixel_tvalid || taken) begin
            if (offered.size() > 0 && $urandom_range(99) < valid_percent) begin
                s_pixel_tvalid <= 1'b1;
                s_pixel_tdata  <= offered[0].data;
                s_pixel_tlast  <= offered[0].last;
                s_pixel_tuser  <= offered[0].user;
            end else begin
                s_pixel_tvalid <= 1'b0;
            end
        end
    end

    // Random taps, with the unused container bits set as well
    function automatic logic [127:0] random_data();
        logic [127:0] data;
        for (int k = 0; k < 4; k++) begin
            data[32 * k +: 32] = $urandom;
        end
        return data;
    endfunction

    task automatic offer_frame(input int height, input int wrong_last_at, input int user_at);
        for (int b = 0; b < BEATS_PER_ROW * height; b++) begin
            source_beat_t item;
            item.data = random_data();
            item.last = ((b % BEATS_PER_ROW) == BEATS_PER_ROW - 1) ^ (b == wrong_last_at);
            item.user = (b == 0) || (b == user_at);
            offered.push_back(item);
        end
    endtask

    task automatic offer_stray(input int count);
        for (int b = 0; b < count; b++) begin
            source_beat_t item;
            item.data = random_data();
            item.last = 1'b0;
            item.user = 1'b0;
            offered.push_back(item);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference: framing and tap combination from the specification
    // ------------------------------------------------------------------------

    pixel_beat_t expected [$];
    logic [1:0]  expected_errors [$];
    int          model_in_frame = 0;
    int          model_beat     = 0;
    int          model_height   = 0;
    int          model_frames   = 0;
    logic        model_sync     = 1'b0;
    logic        model_length   = 1'b0;
    int          accepted_total = 0;

    // Permission to start a frame as it stood at the last edge
    logic        open_before = 1'b0;

    always @(posedge clk) begin
        open_before <= input_allowed & ~(|trailing_busy);
    end

    always @(posedge clk) begin
        if (!rst && s_pixel_tvalid && s_pixel_tready) begin
            logic [11:0] tap [2][4];
            pixel_beat_t item;
            accepted_total++;
            for (int p = 0; p < 2; p++) begin
                for (int t = 0; t < 4; t++) begin
                    tap[p][t] = s_pixel_tdata[64 * p + 16 * t +: 12];
                end
            end
            if (!model_in_frame) begin
                if (!open_before) begin
                    fail("beat taken between frames while no frame may start");
                end
                if (!s_pixel_tuser) begin
                    model_sync = 1'b1;
                end else begin
                    model_in_frame = 1;
                    model_beat     = 0;
                    model_height   = cfg_next.height;
                end
            end else if (s_pixel_tuser) begin
                model_sync = 1'b1;
            end
            if (model_in_frame) begin
                int i_value [2];
                int q_value [2];
                for (int p = 0; p < 2; p++) begin
                    i_value[p] = int'(tap[p][0]) - int'(tap[p][2]);
                    q_value[p] = int'(tap[p][1]) - int'(tap[p][3]);
                end
                if (s_pixel_tlast != ((model_beat % BEATS_PER_ROW) == BEATS_PER_ROW - 1)) begin
                    model_length = 1'b1;
                end
                item.valid  = 1'b1;
                item.parity = model_frames[0];
                item.first  = (model_beat == 0);
                item.last   = (model_beat == BEATS_PER_ROW * model_height - 1);
                item.y      = 9'(model_beat / BEATS_PER_ROW);
                item.x      = 10'(2 * (model_beat % BEATS_PER_ROW));
                item.i0     = 13'(i_value[0]);
                item.q0     = 13'(q_value[0]);
                item.i1     = 13'(i_value[1]);
                item.q1     = 13'(q_value[1]);
                item.amp0   = 13'((i_value[0] < 0 ? -i_value[0] : i_value[0]) + (q_value[0] < 0 ? -q_value[0] : q_value[0]));
                item.amp1   = 13'((i_value[1] < 0 ? -i_value[1] : i_value[1]) + (q_value[1] < 0 ? -q_value[1] : q_value[1]));
                expected.push_back(item);
                model_beat++;
                if (item.last) begin
                    expected_errors.push_back({model_sync, model_length});
                    model_sync     = 1'b0;
                    model_length   = 1'b0;
                    model_in_frame = 0;
                    model_frames++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks of the outputs
    // ------------------------------------------------------------------------

    int beats_seen  = 0;
    int frames_seen = 0;

    // Ready is judged from the second edge of the reset on, once it has acted
    logic reset_acted = 1'b0;

    always @(posedge clk) begin
        reset_acted <= rst;
        if (rst) begin
            if (reset_acted && s_pixel_tready !== 1'b0) begin
                fail("ready high during reset");
            end
        end else begin
            if (frame_parity !== frame_number[0]) begin
                fail("frame parity is not bit 0 of the frame number");
            end
            if (frame_start !== (beat.valid & beat.first)) begin
                fail("frame start is not the first beat");
            end
            if (frame_end !== (beat.valid & beat.last)) begin
                fail("frame end is not the last beat");
            end
            if (beat.valid) begin
                if (expected.size() == 0) begin
                    fail("beat without an expected one");
                end else begin
                    pixel_beat_t want;
                    want = expected.pop_front();
                    if (beat !== want) begin
                        fail($sformatf("beat %0d: got x %0d y %0d i0 %0d amp0 %0d parity %0d first %0d last %0d, want x %0d y %0d i0 %0d amp0 %0d parity %0d first %0d last %0d",
                                       beats_seen, beat.x, beat.y, beat.i0, beat.amp0, beat.parity, beat.first, beat.last,
                                       want.x, want.y, want.i0, want.amp0, want.parity, want.first, want.last));
                    end
                end
                beats_seen++;
                if (beat.first && frame_number !== 16'(frames_seen)) begin
                    fail($sformatf("frame number %0d, want %0d", frame_number, frames_seen));
                end
            end
            if (frame_end) begin
                logic [1:0] want_errors;
                want_errors = expected_errors.pop_front();
                if (frame_errors !== want_errors) begin
                    fail($sformatf("frame %0d errors %b, want %b", frames_seen, frame_errors, want_errors));
                end
                frames_seen++;
            end
        end
    end

    // Ready falls in the cycle after a hold request
    logic hold_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst && hold_seen && s_pixel_tready) begin
            fail("ready high after a hold request");
        end
        hold_seen <= hold_input;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic wait_idle();
        while (offered.size() > 0 || expected.size() > 0) begin
            @(posedge clk);
        end
        repeat (8) @(posedge clk);
    endtask

    int stalls;
    int start_cycle;

    initial begin
        cfg_next.height = 9'd16;
        repeat (5) @(posedge clk);
        #0.2 rst = 1'b0;
        repeat (4) @(posedge clk);
        if (s_pixel_tready) begin
            fail("ready high before the input is allowed");
        end

        // Two back-to-back frames at full rate: ready never falls
        #0.2 input_allowed = 1'b1;
        offer_frame(16, -1, -1);
        offer_frame(16, -1, -1);
        @(posedge clk);
        stalls = 0;
        while (offered.size() > 0) begin
            @(posedge clk);
            if (s_pixel_tvalid && !s_pixel_tready) begin
                stalls++;
            end
        end
        if (stalls != 0) begin
            fail($sformatf("%0d stalls at full rate across back-to-back frames", stalls));
        end
        wait_idle();

        // Random gaps, a new height, stray beats and framing errors
        valid_percent = 60;
        #0.2 cfg_next.height = 9'd20;
        offer_stray(3);
        offer_frame(20, 700, -1);
        offer_frame(24, 959, 3000);
        while (offered.size() > BEATS_PER_ROW * 30) begin
            @(posedge clk);
        end
        #0.2 cfg_next.height = 9'd24;
        wait_idle();

        // No start while the input is not allowed; a frame runs on once started
        valid_percent = 100;
        #0.2 input_allowed = 1'b0;
        cfg_next.height = 9'd16;
        offer_frame(16, -1, -1);
        repeat (50) @(posedge clk);
        if (expected.size() != 0 || frames_seen != 4 || offered.size() != BEATS_PER_ROW * 16) begin
            fail("frame started while the input was not allowed");
        end
        #0.2 input_allowed = 1'b1;
        repeat (100) @(posedge clk);
        #0.2 input_allowed = 1'b0;
        wait_idle();
        if (frames_seen != 5) begin
            fail($sformatf("frame did not run to its end after the input fell: %0d frames, %0d offered", frames_seen, offered.size()));
        end

        // The frame two before still busy holds the start
        #0.2 input_allowed = 1'b1;
        trailing_busy[1] = 1'b1;
        offer_frame(16, -1, -1);
        repeat (40) @(posedge clk);
        if (frames_seen != 5 || offered.size() != BEATS_PER_ROW * 16) begin
            fail("frame started while the frame two before was busy");
        end
        #0.2 trailing_busy[1] = 1'b0;
        wait_idle();

        // Hold requests in mid-frame and around the frame's end
        offer_frame(16, -1, -1);
        offer_frame(16, -1, -1);
        start_cycle = 0;
        stalls      = 0;
        while (offered.size() > 0) begin
            @(posedge clk);
            start_cycle++;
            if (offered.size() <= BEATS_PER_ROW * 16 + 1 && stalls == 0) begin
                stalls = start_cycle;
            end
            #0.2 hold_input = ((start_cycle % 37) < 5) || (stalls != 0 && start_cycle - stalls < 6);
        end
        #0.2 hold_input = 1'b0;
        wait_idle();

        // The input falls while two beats of the frame remain, and the source
        // pauses before the last one: both are taken, and the next frame
        // waits for the input
        offer_frame(16, -1, -1);
        offer_frame(16, -1, -1);
        do begin
            @(posedge clk);
            #0.05;
        end while (offered.size() > BEATS_PER_ROW * 16 + 2);
        #0.15 input_allowed = 1'b0;
        valid_percent = 0;
        repeat (3) @(posedge clk);
        valid_percent = 100;
        repeat (20) @(posedge clk);
        if (frames_seen != 9 || offered.size() != BEATS_PER_ROW * 16) begin
            fail("the frame's last beats were held, or the next frame started");
        end
        #0.2 input_allowed = 1'b1;
        wait_idle();

        if (frames_seen != 10) begin
            fail($sformatf("%0d frames seen, want 10", frames_seen));
        end
        if (errors == 0) begin
            $display("tap_combiner_tb: %0d beats in %0d frames checked", beats_seen, frames_seen);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL: watchdog, %0d frames, %0d offered, %0d expected", frames_seen, offered.size(), expected.size());
        $finish;
    end

endmodule
