// ============================================================================
// peak_detector.sv
// 5x5 local maxima, line buffers and guide bins
// ============================================================================

module peak_detector
    import tof_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  pixel_beat_t beat,
    input  frame_cfg_t  cfg_even,
    input  frame_cfg_t  cfg_odd,

    // Peaks, two centres per beat, in raster order
    output peak_t       peak0,
    output peak_t       peak1,

    // Centre row whose peaks have all been sent
    output logic        row_done_valid,
    output logic        row_done_parity,
    output logic [8:0]  row_done_y,

    // Guide bin words, toward the densifier
    output guide_word_t guide
);

    // Beat fields that the stages carry along. The column is x / 2.
    typedef struct packed {
        logic        parity;
        logic        last;
        logic [8:0]  y;
        logic [8:0]  column;
        logic [12:0] amp0;
        logic [12:0] amp1;
    } detector_beat_t;

    typedef struct packed {
        logic        parity;
        logic        last;
        logic [8:0]  y;
        logic [8:0]  column;
    } position_t;

    // Flags and valid bits, on the control gate at the end
    logic control_clk;

    // ------------------------------------------------------------------------
    // Line buffers
    // ------------------------------------------------------------------------

    // Buffer k holds the past row y with y mod 4 = k. An even beat reads
    // word x / 4 of all four buffers, and the odd beat after it writes the
    // current row's four amplitudes over the oldest row.
    logic        read_words;
    logic        write_word;
    logic [3:0]  buffer_enable;
    logic [3:0]  buffer_clk;
    logic [7:0]  buffer_address;
    logic [63:0] buffer_write_data;
    logic [63:0] buffer_read_data [4];
    logic [12:0] held_amp0;
    logic [12:0] held_amp1;
    logic        held_clk;

    assign read_words        = beat.valid & ~beat.x[1];
    assign write_word        = beat.valid & beat.x[1];
    assign buffer_address    = beat.x[9:2];
    assign buffer_write_data = {3'b000, beat.amp1, 3'b000, beat.amp0, 3'b000, held_amp1, 3'b000, held_amp0};

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            buffer_enable[k] = read_words | (write_word & (beat.y[1:0] == 2'(k)));
        end
    end

    clock_gate held_gate (
        .clk       (clk),
        .enable    (read_words),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_amp0 <= beat.amp0;
        held_amp1 <= beat.amp1;
    end

    for (genvar k = 0; k < 4; k++) begin : buffer
        clock_gate gate (
            .clk       (clk),
            .enable    (buffer_enable[k]),
            .scan_en   (scan_en),
            .gated_clk (buffer_clk[k])
        );
    end

    sram_256x64 line_buffer_0 (
        .clk        (buffer_clk[0]),
        .scan_en    (scan_en),
        .enable     (buffer_enable[0]),
        .write      (write_word),
        .address    (buffer_address),
        .write_data (buffer_write_data),
        .read_data  (buffer_read_data[0])
    );

    sram_256x64 line_buffer_1 (
        .clk        (buffer_clk[1]),
        .scan_en    (scan_en),
        .enable     (buffer_enable[1]),
        .write      (write_word),
        .address    (buffer_address),
        .write_data (buffer_write_data),
        .read_data  (buffer_read_data[1])
    );

    sram_256x64 line_buffer_2 (
        .clk        (buffer_clk[2]),
        .scan_en    (scan_en),
        .enable     (buffer_enable[2]),
        .write      (write_word),
        .address    (buffer_address),
        .write_data (buffer_write_data),
        .read_data  (buffer_read_data[2])
    );

    sram_256x64 line_buffer_3 (
        .clk        (buffer_clk[3]),
        .scan_en    (scan_en),
        .enable     (buffer_enable[3]),
        .write      (write_word),
        .address    (buffer_address),
        .write_data (buffer_write_data),
        .read_data  (buffer_read_data[3])
    );

    // ------------------------------------------------------------------------
    // Stage 1: read data of the past rows
    // ------------------------------------------------------------------------

    logic           stage_1_valid;
    detector_beat_t stage_1;
    logic           stage_1_clk;

    clock_gate stage_1_gate (
        .clk       (clk),
        .enable    (beat.valid),
        .scan_en   (scan_en),
        .gated_clk (stage_1_clk)
    );

    always_ff @(posedge stage_1_clk) begin
        stage_1 <= '{
            parity: beat.parity,
            last:   beat.last,
            y:      beat.y,
            column: beat.x[9:1],
            amp0:   beat.amp0,
            amp1:   beat.amp1
        };
    end

    // Past rows of the word, oldest first: row y - 4 + r is in buffer
    // (y + r) mod 4. Only the read of an even beat is captured.
    logic [12:0] past [4][4];
    logic        past_clk;

    clock_gate past_gate (
        .clk       (clk),
        .enable    (stage_1_valid & ~stage_1.column[0]),
        .scan_en   (scan_en),
        .gated_clk (past_clk)
    );

    always_ff @(posedge past_clk) begin
        for (int r = 0; r < 4; r++) begin
            for (int k = 0; k < 4; k++) begin
                past[r][k] <= buffer_read_data[2'(stage_1.y[1:0] + 2'(r))][16 * k +: 13];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: window of five rows and six columns
    // ------------------------------------------------------------------------

    logic           stage_2_valid;
    detector_beat_t stage_2;
    logic           stage_2_clk;

    clock_gate stage_2_gate (
        .clk       (clk),
        .enable    (stage_1_valid),
        .scan_en   (scan_en),
        .gated_clk (stage_2_clk)
    );

    always_ff @(posedge stage_2_clk) begin
        stage_2 <= stage_1;
    end

    // Window column c holds pixel x - 4 + c of the newest beat, row r holds
    // input row y - 4 + r. The centres of the middle beat are columns 2 and 3.
    logic [12:0]    window [6][5];
    logic           window_valid;
    position_t      newest;
    logic           window_clk;

    clock_gate window_gate (
        .clk       (clk),
        .enable    (stage_2_valid),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk) begin
        for (int c = 0; c < 4; c++) begin
            window[c] <= window[c + 2];
        end
        for (int r = 0; r < 4; r++) begin
            window[4][r] <= past[r][{stage_2.column[0], 1'b0}];
            window[5][r] <= past[r][{stage_2.column[0], 1'b1}];
        end
        window[4][4] <= stage_2.amp0;
        window[5][4] <= stage_2.amp1;
        newest       <= '{parity: stage_2.parity, last: stage_2.last, y: stage_2.y, column: stage_2.column};
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            stage_1_valid <= 1'b0;
            stage_2_valid <= 1'b0;
            window_valid  <= 1'b0;
        end else begin
            stage_1_valid <= beat.valid;
            stage_2_valid <= stage_1_valid;
            window_valid  <= stage_2_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: local maxima of both centres
    // ------------------------------------------------------------------------

    // Earlier pixels in raster order must be strictly lower, later ones at
    // most equal, so only the first pixel of a plateau is a peak.
    logic [1:0]  maximum;
    logic [1:0]  above;
    logic        centre_inside;
    logic [12:0] threshold;

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            maximum[k] = 1'b1;
            for (int c = k; c < k + 5; c++) begin
                for (int r = 0; r < 5; r++) begin
                    if ((r < 2) || ((r == 2) && (c < k + 2))) begin
                        maximum[k] = maximum[k] & (window[k + 2][2] > window[c][r]);
                    end else if ((r > 2) || (c > k + 2)) begin
                        maximum[k] = maximum[k] & (window[k + 2][2] >= window[c][r]);
                    end
                end
            end
        end
    end

    assign threshold     = newest.parity ? cfg_odd.peak_threshold : cfg_even.peak_threshold;
    assign centre_inside = window_valid & (newest.y[8:2] != '0) & (newest.column[8:1] != '0);

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            above[k] = (window[k + 2][2] > threshold);
        end
    end

    logic        peak_valid [2];
    logic        peak_parity;
    logic [8:0]  peak_column;
    logic [8:0]  peak_y;
    logic [12:0] peak_amp [2];
    logic        peak_clk;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            peak_valid[0] <= 1'b0;
            peak_valid[1] <= 1'b0;
        end else begin
            peak_valid[0] <= centre_inside & maximum[0] & above[0];
            peak_valid[1] <= centre_inside & maximum[1] & above[1];
        end
    end

    clock_gate peak_gate (
        .clk       (clk),
        .enable    (centre_inside),
        .scan_en   (scan_en),
        .gated_clk (peak_clk)
    );

    always_ff @(posedge peak_clk) begin
        peak_parity <= newest.parity;
        peak_column <= newest.column - 9'd1;
        peak_y      <= newest.y - 9'd2;
        peak_amp[0] <= window[2][2];
        peak_amp[1] <= window[3][2];
    end

    assign peak0 = '{valid: peak_valid[0], parity: peak_parity, x: {peak_column, 1'b0}, y: peak_y, amp: peak_amp[0]};
    assign peak1 = '{valid: peak_valid[1], parity: peak_parity, x: {peak_column, 1'b1}, y: peak_y, amp: peak_amp[1]};

    // ------------------------------------------------------------------------
    // Finished centre rows
    // ------------------------------------------------------------------------

    // The last beat of input row y finishes centre row y - 2. After the last
    // beat of the frame the two bottom rows follow in the next two cycles.
    logic       row_finished;
    logic [1:0] rows_after;

    assign row_finished = window_valid & (newest.column == 9'(BEATS_PER_ROW - 1)) & (newest.y >= 9'd2);

    always_ff @(posedge control_clk) begin
        if (rst) begin
            row_done_valid <= 1'b0;
            rows_after     <= '0;
        end else begin
            row_done_valid <= row_finished | (rows_after != '0);
            if (row_finished) begin
                rows_after <= newest.last ? 2'd2 : 2'd0;
            end else if (rows_after != '0) begin
                rows_after <= rows_after - 2'd1;
            end
        end
    end

    always_ff @(posedge control_clk) begin
        if (row_finished) begin
            row_done_parity <= newest.parity;
        end
    end

    always_ff @(posedge clk) begin
        if (row_finished) begin
            row_done_y <= newest.y - 9'd2;
        end else if (rows_after != '0) begin
            row_done_y <= row_done_y + 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Guide bins
    // ------------------------------------------------------------------------

    // In the last row of a bin row the newest window columns hold its four
    // rows. Each beat sums eight amplitudes, and two beats make a bin.
    logic        column_sum_valid;
    logic        column_sum_odd;
    logic [7:0]  column_sum_bin;
    logic [6:0]  column_sum_row;
    logic        column_sum_parity;
    logic [15:0] column_sum;
    logic        column_sum_take;
    logic        column_sum_clk;

    assign column_sum_take = window_valid & (newest.y[1:0] == 2'd3);

    clock_gate column_sum_gate (
        .clk       (clk),
        .enable    (column_sum_take),
        .scan_en   (scan_en),
        .gated_clk (column_sum_clk)
    );

    always_ff @(posedge column_sum_clk) begin
        column_sum_odd    <= newest.column[0];
        column_sum_bin    <= newest.column[8:1];
        column_sum_row    <= newest.y[8:2];
        column_sum_parity <= newest.parity;
        column_sum        <= 16'(window[4][1]) + 16'(window[4][2]) + 16'(window[4][3]) + 16'(window[4][4])
                           + 16'(window[5][1]) + 16'(window[5][2]) + 16'(window[5][3]) + 16'(window[5][4]);
    end

    // Bin sum of sixteen amplitudes
    logic [15:0] first_half;
    logic        first_half_clk;
    logic        bin_sum_valid;
    logic [16:0] bin_sum;
    logic [7:0]  bin_sum_bin;
    logic [6:0]  bin_sum_row;
    logic        bin_sum_parity;
    logic        bin_sum_clk;

    clock_gate first_half_gate (
        .clk       (clk),
        .enable    (column_sum_valid & ~column_sum_odd),
        .scan_en   (scan_en),
        .gated_clk (first_half_clk)
    );

    always_ff @(posedge first_half_clk) begin
        first_half <= column_sum;
    end

    clock_gate bin_sum_gate (
        .clk       (clk),
        .enable    (column_sum_valid & column_sum_odd),
        .scan_en   (scan_en),
        .gated_clk (bin_sum_clk)
    );

    always_ff @(posedge bin_sum_clk) begin
        bin_sum        <= 17'(first_half) + 17'(column_sum);
        bin_sum_bin    <= column_sum_bin;
        bin_sum_row    <= column_sum_row;
        bin_sum_parity <= column_sum_parity;
    end

    // Scaled and saturated 4-bit bin, collected sixteen to a word
    logic [3:0]  guide_shift;
    logic [16:0] bin_scaled;
    logic [3:0]  bin_value;
    logic [63:0] guide_bins;
    logic        guide_bins_clk;
    logic        word_complete;

    assign guide_shift   = bin_sum_parity ? cfg_odd.guide_shift : cfg_even.guide_shift;
    assign bin_scaled    = bin_sum >> guide_shift;
    assign bin_value     = (bin_scaled[16:4] != '0) ? 4'd15 : bin_scaled[3:0];
    assign word_complete = bin_sum_valid & (bin_sum_bin[3:0] == 4'd15);

    clock_gate guide_bins_gate (
        .clk       (clk),
        .enable    (bin_sum_valid),
        .scan_en   (scan_en),
        .gated_clk (guide_bins_clk)
    );

    always_ff @(posedge guide_bins_clk) begin
        guide_bins <= {bin_value, guide_bins[63:4]};
    end

    logic       guide_valid;
    logic       guide_parity;
    logic [6:0] guide_row;
    logic [3:0] guide_index;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            column_sum_valid <= 1'b0;
            bin_sum_valid    <= 1'b0;
            guide_valid      <= 1'b0;
        end else begin
            column_sum_valid <= column_sum_take;
            bin_sum_valid    <= column_sum_valid & column_sum_odd;
            guide_valid      <= word_complete;
        end
    end

    always_ff @(posedge clk) begin
        if (word_complete) begin
            guide_parity <= bin_sum_parity;
            guide_row    <= bin_sum_row;
            guide_index  <= bin_sum_bin[7:4];
        end
    end

    assign guide = '{
        valid:  guide_valid,
        parity: guide_parity,
        row:    guide_row,
        index:  guide_index,
        word:   guide_bins
    };

    // ------------------------------------------------------------------------
    // Control gate
    // ------------------------------------------------------------------------

    // Open while a beat or any valid bit is in flight and while rows remain
    // to be reported. The peak, row and bin flags are all set from
    // window_valid or a later valid bit.
    logic control_enable;

    assign control_enable = rst | beat.valid | stage_1_valid | stage_2_valid | window_valid
                          | peak_valid[0] | peak_valid[1] | row_done_valid | (rows_after != '0)
                          | column_sum_valid | bin_sum_valid | guide_valid;

    clock_gate control_gate (
        .clk       (clk),
        .enable    (control_enable),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

endmodule
