// ============================================================================
// densifier_point.sv
// Spot weights and weighted sums of one grid point
// ============================================================================

module densifier_point (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic               advance,

    // Point and its four spots (0 and 1 from row A, 2 and 3 from row B)
    input  logic               in_valid,
    input  logic               in_last,
    input  logic               in_first,
    input  logic [9:0]         point_x,
    input  logic signed [9:0]  offset_a,
    input  logic signed [9:0]  offset_b,
    input  logic [3:0]         point_guide,
    input  logic               kept,
    input  logic [1:0]         use_row,
    input  logic [9:0]         spot_x [4],
    input  logic [1:0]         spot_dy [4],
    input  logic [15:0]        spot_depth [4],
    input  logic [3:0]         spot_guide [4],

    // Sums, toward the divider
    output logic               out_valid,
    output logic               out_last,
    output logic               out_first,
    output logic [29:0]        numerator,
    output logic [14:0]        denominator,
    output logic               busy
);

    // ------------------------------------------------------------------------
    // Position weight table, floor(2048 / (step + 8))
    // ------------------------------------------------------------------------

    function automatic logic [8:0] position_weight(input logic [5:0] step);
        case (step)
            6'd0:    return 9'd256;
            6'd1:    return 9'd227;
            6'd2:    return 9'd204;
            6'd3:    return 9'd186;
            6'd4:    return 9'd170;
            6'd5:    return 9'd157;
            6'd6:    return 9'd146;
            6'd7:    return 9'd136;
            6'd8:    return 9'd128;
            6'd9:    return 9'd120;
            6'd10:   return 9'd113;
            6'd11:   return 9'd107;
            6'd12:   return 9'd102;
            6'd13:   return 9'd97;
            6'd14:   return 9'd93;
            6'd15:   return 9'd89;
            6'd16:   return 9'd85;
            6'd17:   return 9'd81;
            6'd18:   return 9'd78;
            6'd19:   return 9'd75;
            6'd20:   return 9'd73;
            6'd21:   return 9'd70;
            6'd22:   return 9'd68;
            6'd23:   return 9'd66;
            6'd24:   return 9'd64;
            6'd25:   return 9'd62;
            6'd26:   return 9'd60;
            6'd27:   return 9'd58;
            6'd28:   return 9'd56;
            6'd29:   return 9'd55;
            6'd30:   return 9'd53;
            6'd31:   return 9'd52;
            6'd32:   return 9'd51;
            6'd33:   return 9'd49;
            6'd34:   return 9'd48;
            6'd35:   return 9'd47;
            6'd36:   return 9'd46;
            6'd37:   return 9'd45;
            6'd38:   return 9'd44;
            6'd39:   return 9'd43;
            6'd40:   return 9'd42;
            6'd41:   return 9'd41;
            6'd42:   return 9'd40;
            6'd43:   return 9'd40;
            6'd44:   return 9'd39;
            6'd45:   return 9'd38;
            6'd46:   return 9'd37;
            6'd47:   return 9'd37;
            6'd48:   return 9'd36;
            6'd49:   return 9'd35;
            6'd50:   return 9'd35;
            6'd51:   return 9'd34;
            6'd52:   return 9'd34;
            6'd53:   return 9'd33;
            6'd54:   return 9'd33;
            6'd55:   return 9'd32;
            6'd56:   return 9'd32;
            6'd57:   return 9'd31;
            6'd58:   return 9'd31;
            6'd59:   return 9'd30;
            6'd60:   return 9'd30;
            6'd61:   return 9'd29;
            6'd62:   return 9'd29;
            default: return 9'd28;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: distance steps and guide similarity
    // ------------------------------------------------------------------------

    logic [5:0] step       [4];
    logic [4:0] similarity [4];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic [9:0]         across;
            logic signed [10:0] vertical;
            logic [8:0]         down;
            logic [7:0]         eighths;
            logic [3:0]         contrast;

            if (point_x >= spot_x[i]) begin
                across = point_x - spot_x[i];
            end else begin
                across = spot_x[i] - point_x;
            end

            if (i < 2) begin
                vertical = offset_a - $signed({9'd0, spot_dy[i]});
            end else begin
                vertical = offset_b - $signed({9'd0, spot_dy[i]});
            end
            if (vertical < 0) begin
                down = 9'(-vertical);
            end else begin
                down = 9'(vertical);
            end

            eighths = 8'(({1'b0, across} + {2'b00, down}) >> 3);
            if (eighths > 8'd63) begin
                step[i] = 6'd63;
            end else begin
                step[i] = eighths[5:0];
            end

            if (point_guide >= spot_guide[i]) begin
                contrast = point_guide - spot_guide[i];
            end else begin
                contrast = spot_guide[i] - point_guide;
            end
            if (kept) begin
                similarity[i] = 5'd16 - {1'b0, contrast};
            end else begin
                similarity[i] = 5'd16;
            end
        end
    end

    logic        stage_1_valid;
    logic        stage_1_last;
    logic        stage_1_first;
    logic [1:0]  stage_1_use;
    logic [5:0]  stage_1_step       [4];
    logic [4:0]  stage_1_similarity [4];
    logic [15:0] stage_1_depth      [4];
    logic        stage_1_clk;

    clock_gate stage_1_gate (
        .clk       (clk),
        .enable    ((advance & (in_valid | stage_1_valid)) | rst),
        .scan_en   (scan_en),
        .gated_clk (stage_1_clk)
    );

    always_ff @(posedge stage_1_clk) begin
        stage_1_valid <= in_valid & ~rst;
        stage_1_last  <= in_last;
        stage_1_first <= in_first;
        stage_1_use   <= use_row;
        for (int i = 0; i < 4; i++) begin
            stage_1_step[i]       <= step[i];
            stage_1_similarity[i] <= similarity[i];
            stage_1_depth[i]      <= spot_depth[i];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: spot weights
    // ------------------------------------------------------------------------

    // A band with one row counts that row twice, so its spots stand in for
    // those of the unused row.
    logic [5:0]  chosen_step       [4];
    logic [4:0]  chosen_similarity [4];
    logic [15:0] chosen_depth      [4];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic take_other;

            take_other = (i < 2) ? ~stage_1_use[0] : ~stage_1_use[1];
            if (take_other) begin
                chosen_step[i]       = stage_1_step[i ^ 2];
                chosen_similarity[i] = stage_1_similarity[i ^ 2];
                chosen_depth[i]      = stage_1_depth[i ^ 2];
            end else begin
                chosen_step[i]       = stage_1_step[i];
                chosen_similarity[i] = stage_1_similarity[i];
                chosen_depth[i]      = stage_1_depth[i];
            end
        end
    end

    logic        stage_2_valid;
    logic        stage_2_last;
    logic        stage_2_first;
    logic [12:0] stage_2_weight [4];
    logic [15:0] stage_2_depth  [4];
    logic        stage_2_clk;

    clock_gate stage_2_gate (
        .clk       (clk),
        .enable    ((advance & (stage_1_valid | stage_2_valid)) | rst),
        .scan_en   (scan_en),
        .gated_clk (stage_2_clk)
    );

    always_ff @(posedge stage_2_clk) begin
        stage_2_valid <= stage_1_valid & ~rst;
        stage_2_last  <= stage_1_last;
        stage_2_first <= stage_1_first;
        for (int i = 0; i < 4; i++) begin
            stage_2_weight[i] <= 13'(position_weight(chosen_step[i]) * chosen_similarity[i]);
            stage_2_depth[i]  <= chosen_depth[i];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: weighted depths and the weight sum
    // ------------------------------------------------------------------------

    logic        stage_3_valid;
    logic        stage_3_last;
    logic        stage_3_first;
    logic [28:0] stage_3_product [4];
    logic [14:0] stage_3_total;
    logic        stage_3_clk;

    clock_gate stage_3_gate (
        .clk       (clk),
        .enable    ((advance & (stage_2_valid | stage_3_valid)) | rst),
        .scan_en   (scan_en),
        .gated_clk (stage_3_clk)
    );

    always_ff @(posedge stage_3_clk) begin
        stage_3_valid <= stage_2_valid & ~rst;
        stage_3_last  <= stage_2_last;
        stage_3_first <= stage_2_first;
        stage_3_total <= {2'b00, stage_2_weight[0]} + {2'b00, stage_2_weight[1]}
                       + {2'b00, stage_2_weight[2]} + {2'b00, stage_2_weight[3]};
        for (int i = 0; i < 4; i++) begin
            stage_3_product[i] <= 29'(stage_2_weight[i] * stage_2_depth[i]);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: numerator with the rounding term
    // ------------------------------------------------------------------------

    logic [29:0] rounded;

    assign rounded = {1'b0, stage_3_product[0]} + {1'b0, stage_3_product[1]}
                   + {1'b0, stage_3_product[2]} + {1'b0, stage_3_product[3]}
                   + {16'd0, stage_3_total[14:1]};

    logic stage_4_clk;

    clock_gate stage_4_gate (
        .clk       (clk),
        .enable    ((advance & (stage_3_valid | out_valid)) | rst),
        .scan_en   (scan_en),
        .gated_clk (stage_4_clk)
    );

    always_ff @(posedge stage_4_clk) begin
        out_valid   <= stage_3_valid & ~rst;
        out_last    <= stage_3_last;
        out_first   <= stage_3_first;
        numerator   <= rounded;
        denominator <= stage_3_total;
    end

    assign busy = stage_1_valid | stage_2_valid | stage_3_valid | out_valid;

endmodule
