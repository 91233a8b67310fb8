// ============================================================================
// phase_cordic.sv
// Vectoring CORDIC for phase and magnitude
// ============================================================================

module phase_cordic (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // Corrected sums of a closed lane
    input  logic        in_valid,
    input  logic        in_parity,
    input  logic [5:0]  in_lane,
    input  logic [20:0] in_x,
    input  logic [20:0] in_y,

    // Phase, 2^16 per turn, and magnitude
    output logic        out_valid,
    output logic        out_parity,
    output logic [5:0]  out_lane,
    output logic [15:0] out_phase,
    output logic [15:0] out_magnitude
);

    // For 21-bit inputs x stays below 2^22 and |y| at most 2^20 through all
    // iterations, so 23 bits carry the 24-bit sequence without a wrap.
    localparam int WIDTH  = 23;
    localparam int STAGES = 16;

    localparam logic [19:0] ATAN [16] = '{
        20'd131072, 20'd77376, 20'd40884, 20'd20753,
        20'd10417,  20'd5213,  20'd2607,  20'd1304,
        20'd652,    20'd326,   20'd163,   20'd81,
        20'd41,     20'd20,    20'd10,    20'd5
    };

    // Stage inputs, index 0 from the pre-rotation
    logic signed [WIDTH-1:0] stage_x      [STAGES];
    logic signed [WIDTH-1:0] stage_y      [STAGES];
    logic        [19:0]      stage_z      [STAGES];
    logic                    stage_parity [STAGES];
    logic        [5:0]       stage_lane   [STAGES];

    // ------------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------------

    // Bit s belongs to the input of stage s, and the last to the output. All
    // of them share one clock gate, open while any bit is set.
    logic [STAGES:0] valid_line;
    logic            valid_clk;

    clock_gate valid_gate (
        .clk       (clk),
        .enable    (in_valid | (|valid_line) | rst),
        .scan_en   (scan_en),
        .gated_clk (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (rst) begin
            valid_line <= '0;
        end else begin
            valid_line <= {valid_line[STAGES-1:0], in_valid};
        end
    end

    assign out_valid = valid_line[STAGES];

    // ------------------------------------------------------------------------
    // Pre-rotation into the right half-plane
    // ------------------------------------------------------------------------

    logic signed [WIDTH-1:0] in_x_wide;
    logic signed [WIDTH-1:0] in_y_wide;
    logic                    negative;

    assign in_x_wide = WIDTH'(signed'(in_x));
    assign in_y_wide = WIDTH'(signed'(in_y));
    assign negative  = in_x[20];

    logic signed [WIDTH-1:0] pre_x;
    logic signed [WIDTH-1:0] pre_y;
    logic        [19:0]      pre_z;
    logic                    pre_parity;
    logic        [5:0]       pre_lane;
    logic                    pre_clk;

    clock_gate pre_gate (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (pre_clk)
    );

    always_ff @(posedge pre_clk) begin
        pre_x      <= negative ? -in_x_wide : in_x_wide;
        pre_y      <= negative ? -in_y_wide : in_y_wide;
        pre_z      <= {negative, 19'd0};
        pre_parity <= in_parity;
        pre_lane   <= in_lane;
    end

    assign stage_x[0]      = pre_x;
    assign stage_y[0]      = pre_y;
    assign stage_z[0]      = pre_z;
    assign stage_parity[0] = pre_parity;
    assign stage_lane[0]   = pre_lane;

    // ------------------------------------------------------------------------
    // One iteration per stage
    // ------------------------------------------------------------------------

    for (genvar s = 0; s < STAGES; s++) begin : stage
        logic signed [WIDTH-1:0] x;
        logic signed [WIDTH-1:0] y;
        logic signed [WIDTH-1:0] shift_y;
        logic                    up;

        assign x       = stage_x[s];
        assign y       = stage_y[s];
        assign shift_y = y >>> s;
        assign up      = ~y[WIDTH-1];

        logic signed [WIDTH-1:0] step_x;
        logic        [19:0]      step_z;

        assign step_x = up ? x + shift_y : x - shift_y;
        assign step_z = up ? stage_z[s] + ATAN[s] : stage_z[s] - ATAN[s];

        if (s < STAGES - 1) begin : inner
            logic signed [WIDTH-1:0] shift_x;
            logic signed [WIDTH-1:0] step_y;

            assign shift_x = x >>> s;
            assign step_y  = up ? y - shift_x : y + shift_x;

            logic signed [WIDTH-1:0] next_x;
            logic signed [WIDTH-1:0] next_y;
            logic        [19:0]      next_z;
            logic                    next_parity;
            logic        [5:0]       next_lane;
            logic                    next_clk;

            clock_gate stage_gate (
                .clk       (clk),
                .enable    (valid_line[s]),
                .scan_en   (scan_en),
                .gated_clk (next_clk)
            );

            always_ff @(posedge next_clk) begin
                next_x      <= step_x;
                next_y      <= step_y;
                next_z      <= step_z;
                next_parity <= stage_parity[s];
                next_lane   <= stage_lane[s];
            end

            assign stage_x[s + 1]      = next_x;
            assign stage_y[s + 1]      = next_y;
            assign stage_z[s + 1]      = next_z;
            assign stage_parity[s + 1] = next_parity;
            assign stage_lane[s + 1]   = next_lane;
        end else begin : last
            logic out_clk;

            clock_gate out_gate (
                .clk       (clk),
                .enable    (valid_line[s]),
                .scan_en   (scan_en),
                .gated_clk (out_clk)
            );

            // x is never negative, so only its upper bits are tested
            always_ff @(posedge out_clk) begin
                out_phase     <= step_z[19:4];
                out_magnitude <= (step_x[WIDTH-1:20] != '0) ? 16'hFFFF : 16'(step_x[19:4]);
                out_parity    <= stage_parity[s];
                out_lane      <= stage_lane[s];
            end
        end
    end

endmodule
