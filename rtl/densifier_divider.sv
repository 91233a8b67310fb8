// ============================================================================
// densifier_divider.sv
// Pipelined restoring divider for the point depth
// ============================================================================

module densifier_divider #(
    parameter int STEPS = 2
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        advance,

    // Numerator below denominator * 2^16, so the quotient has 16 bits
    input  logic        in_valid,
    input  logic        in_last,
    input  logic        in_first,
    input  logic [29:0] numerator,
    input  logic [14:0] denominator,

    output logic        out_valid,
    output logic        out_last,
    output logic        out_first,
    output logic [15:0] quotient,
    output logic        busy
);

    localparam int STAGES = 16 / STEPS;

    logic [STAGES-1:0] stage_valid;

    // Each stage holds the remainder, the numerator bits still to bring down
    // with the quotient bits shifted in behind them, and the divisor.
    for (genvar s = 0; s < STAGES; s++) begin : stage
        logic        previous_valid;
        logic        previous_last;
        logic        previous_first;
        logic [13:0] previous_remainder;
        logic [15:0] previous_bits;
        logic [14:0] previous_divisor;
        logic        valid;
        logic        last;
        logic        first;
        logic [15:0] bits;
        logic [13:0] next_remainder;
        logic [15:0] next_bits;
        logic        stage_clk;

        if (s == 0) begin : head
            assign previous_valid     = in_valid;
            assign previous_last      = in_last;
            assign previous_first     = in_first;
            assign previous_remainder = numerator[29:16];
            assign previous_bits      = numerator[15:0];
            assign previous_divisor   = denominator;
        end else begin : chain
            assign previous_valid     = stage[s-1].valid;
            assign previous_last      = stage[s-1].last;
            assign previous_first     = stage[s-1].first;
            assign previous_remainder = stage[s-1].body.remainder;
            assign previous_bits      = stage[s-1].bits;
            assign previous_divisor   = stage[s-1].body.divisor;
        end

        always_comb begin
            next_remainder = previous_remainder;
            next_bits      = previous_bits;
            // The trial value is below twice the divisor, so the difference
            // fits 15 bits with its sign on top.
            for (int k = 0; k < STEPS; k++) begin
                logic [14:0] trial;
                logic [14:0] difference;

                trial      = {next_remainder, next_bits[15]};
                difference = trial - previous_divisor;
                if (difference[14]) begin
                    next_remainder = trial[13:0];
                end else begin
                    next_remainder = difference[13:0];
                end
                next_bits = {next_bits[14:0], ~difference[14]};
            end
        end

        clock_gate gate (
            .clk       (clk),
            .enable    ((advance & (previous_valid | valid)) | rst),
            .scan_en   (scan_en),
            .gated_clk (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            valid <= previous_valid & ~rst;
            last  <= previous_last;
            first <= previous_first;
            bits  <= next_bits;
        end

        assign stage_valid[s] = valid;

        // The last stage keeps only the quotient
        if (s < STAGES - 1) begin : body
            logic [13:0] remainder;
            logic [14:0] divisor;

            always_ff @(posedge stage_clk) begin
                remainder <= next_remainder;
                divisor   <= previous_divisor;
            end
        end
    end

    assign out_valid = stage[STAGES-1].valid;
    assign out_last  = stage[STAGES-1].last;
    assign out_first = stage[STAGES-1].first;
    assign quotient  = stage[STAGES-1].bits;

    assign busy = |stage_valid;

endmodule
