// ============================================================================
// tap_combiner.sv
// Pixel input, tap combination and framing
// ============================================================================

module tap_combiner
    import tof_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Pixel stream in
    input  logic [127:0] s_pixel_tdata,
    input  logic         s_pixel_tvalid,
    output logic         s_pixel_tready,
    input  logic         s_pixel_tlast,
    input  logic         s_pixel_tuser,

    // Input control
    input  logic         input_allowed,
    input  logic         hold_input,
    input  logic [1:0]   trailing_busy,
    input  frame_cfg_t   cfg_next,

    // Frames and beats
    output logic         frame_start,
    output logic         frame_parity,
    output pixel_beat_t  beat,
    output logic         frame_end,
    output logic [1:0]   frame_errors,
    output logic [15:0]  frame_number
);

    // Flags and valid bits, on the control gate at the end
    logic control_clk;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // Every input port lands in a flop. The taps are clocked only while the
    // source offers a beat, and the sampled ready tells whether it was taken.
    logic [11:0] sample_tap [2][4];
    logic        sample_last;
    logic        sample_user;
    logic        sample_valid;
    logic        sample_ready;
    logic        sample_clk;

    clock_gate sample_gate (
        .clk       (clk),
        .enable    (s_pixel_tvalid),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        for (int p = 0; p < 2; p++) begin
            for (int t = 0; t < 4; t++) begin
                sample_tap[p][t] <= s_pixel_tdata[64 * p + 16 * t +: 12];
            end
        end
        sample_last <= s_pixel_tlast;
        sample_user <= s_pixel_tuser;
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            sample_valid <= 1'b0;
            sample_ready <= 1'b0;
        end else begin
            sample_valid <= s_pixel_tvalid;
            sample_ready <= s_pixel_tready;
        end
    end

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    // Position of the next beat of the frame
    logic       in_frame;
    logic [8:0] column;
    logic [8:0] row;
    logic       last_row;
    logic       next_ends;
    logic [8:0] height;
    logic       sync_error;
    logic       length_error;

    logic       accepted;
    logic       starting;
    logic       taking;
    logic       discarding;
    logic       row_end;
    logic       ending;
    logic       sync_now;
    logic       length_now;
    logic       in_frame_after;
    logic       next_ends_after;

    assign accepted   = sample_valid & sample_ready;
    assign starting   = accepted & ~in_frame & sample_user;
    assign taking     = accepted & (in_frame | sample_user);
    assign discarding = accepted & ~in_frame & ~sample_user;
    assign row_end    = (column == 9'(BEATS_PER_ROW - 1));
    assign ending     = taking & row_end & last_row;
    assign sync_now   = (accepted & in_frame & sample_user) | discarding;
    assign length_now = taking & (sample_last != row_end);

    // Frame state after this cycle, and whether the next beat ends the frame
    assign in_frame_after  = taking ? ~ending : in_frame;
    assign next_ends_after = taking ? (in_frame & last_row & (column == 9'(BEATS_PER_ROW - 2))) : next_ends;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_frame <= 1'b0;
            column   <= '0;
            row      <= '0;
            last_row <= 1'b0;
        end else begin
            if (taking) begin
                in_frame <= ~ending;
                column   <= row_end ? 9'd0 : column + 9'd1;
            end
            if (taking & row_end) begin
                row      <= ending ? 9'd0 : row + 9'd1;
                last_row <= ~ending & (row + 9'd2 == height);
            end
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            next_ends    <= 1'b0;
            sync_error   <= 1'b0;
            length_error <= 1'b0;
        end else begin
            next_ends <= next_ends_after;

            // Errors of discarded beats carry into the next frame
            if (ending) begin
                sync_error   <= 1'b0;
                length_error <= 1'b0;
            end else begin
                sync_error   <= sync_error | sync_now;
                length_error <= length_error | length_now;
            end
        end
    end

    // Height of the frame, taken from the configuration in the same cycle
    // as the configuration copy of its parity
    always_ff @(posedge clk) begin
        if (frame_start) begin
            height <= cfg_next.height;
        end
    end

    // ------------------------------------------------------------------------
    // Input ready
    // ------------------------------------------------------------------------

    // Ready is registered, so one more beat can arrive after the decision.
    // Ready stays high only when that beat and the next are both sure to lie
    // inside the frame, or when a new frame may start.
    logic frame_sure;
    logic start_open;
    logic ready_next;

    assign frame_sure = in_frame_after & ~(next_ends_after & s_pixel_tready);
    assign start_open = input_allowed & ~trailing_busy[~frame_number[0]];
    assign ready_next = ~hold_input & (frame_sure | start_open);

    always_ff @(posedge control_clk) begin
        if (rst) begin
            s_pixel_tready <= 1'b0;
        end else begin
            s_pixel_tready <= ready_next;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: I and Q
    // ------------------------------------------------------------------------

    logic               early_valid;
    logic               early_first;
    logic               early_last;
    logic [8:0]         early_y;
    logic [8:0]         early_column;
    logic signed [12:0] early_i [2];
    logic signed [12:0] early_q [2];
    logic               early_clk;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            early_valid <= 1'b0;
        end else begin
            early_valid <= taking;
        end
    end

    // Errors are loaded with the last beat and held until the next frame
    // ends, so they are valid with the end pulse
    always_ff @(posedge control_clk) begin
        if (ending) begin
            frame_errors <= {sync_error | sync_now, length_error | length_now};
        end
    end

    clock_gate early_gate (
        .clk       (clk),
        .enable    (taking),
        .scan_en   (scan_en),
        .gated_clk (early_clk)
    );

    always_ff @(posedge early_clk) begin
        early_first  <= starting;
        early_last   <= ending;
        early_y      <= row;
        early_column <= column;
        for (int p = 0; p < 2; p++) begin
            early_i[p] <= signed'({1'b0, sample_tap[p][0]} - {1'b0, sample_tap[p][2]});
            early_q[p] <= signed'({1'b0, sample_tap[p][1]} - {1'b0, sample_tap[p][3]});
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: amplitude, beat and frame outputs
    // ------------------------------------------------------------------------

    // |I| + |Q| as one sum of the sign-folded values and both signs
    logic [12:0] amplitude [2];

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            amplitude[p] = (early_i[p] ^ {13{early_i[p][12]}}) + (early_q[p] ^ {13{early_q[p][12]}})
                         + 13'(early_i[p][12]) + 13'(early_q[p][12]);
        end
    end

    logic               beat_valid;
    logic               beat_parity;
    logic               beat_first;
    logic               beat_last;
    logic [8:0]         beat_y;
    logic [8:0]         beat_column;
    logic signed [12:0] beat_i [2];
    logic signed [12:0] beat_q [2];
    logic [12:0]        beat_amplitude [2];
    logic               beat_clk;
    logic               early_start;
    logic               early_end;

    assign early_start = early_valid & early_first;
    assign early_end   = early_valid & early_last;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            beat_valid  <= 1'b0;
            frame_start <= 1'b0;
            frame_end   <= 1'b0;
        end else begin
            beat_valid  <= early_valid;
            frame_start <= early_start;
            frame_end   <= early_end;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_number <= '1;
        end else if (early_start) begin
            frame_number <= frame_number + 16'd1;
        end
    end

    clock_gate beat_gate (
        .clk       (clk),
        .enable    (early_valid),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_parity <= frame_number[0] ^ early_first;
        beat_first  <= early_first;
        beat_last   <= early_last;
        beat_y      <= early_y;
        beat_column <= early_column;
        for (int p = 0; p < 2; p++) begin
            beat_i[p]         <= early_i[p];
            beat_q[p]         <= early_q[p];
            beat_amplitude[p] <= amplitude[p];
        end
    end

    assign frame_parity = frame_number[0];

    assign beat = '{
        valid:  beat_valid,
        parity: beat_parity,
        first:  beat_first,
        last:   beat_last,
        y:      beat_y,
        x:      {beat_column, 1'b0},
        i0:     beat_i[0],
        q0:     beat_q[0],
        i1:     beat_i[1],
        q1:     beat_q[1],
        amp0:   beat_amplitude[0],
        amp1:   beat_amplitude[1]
    };

    // ------------------------------------------------------------------------
    // Control gate
    // ------------------------------------------------------------------------

    // Open on a beat or a ready change at the port, on an accepted beat and
    // while either stage holds a valid bit. The ready terms compare the next
    // value with the flop, because ready stays high through an idle input.
    logic control_enable;

    assign control_enable = rst | s_pixel_tvalid | sample_valid | (s_pixel_tready != sample_ready)
                          | (ready_next != s_pixel_tready) | accepted | early_valid | beat_valid
                          | frame_start | frame_end;

    clock_gate control_gate (
        .clk       (clk),
        .enable    (control_enable),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

endmodule
