// ============================================================================
// depth_scale.sv
// Depth from phase and unambiguous range
// ============================================================================

module depth_scale
    import tof_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  frame_cfg_t   cfg_even,
    input  frame_cfg_t   cfg_odd,

    // Phase and magnitude of a closed lane
    input  logic         in_valid,
    input  logic         in_parity,
    input  logic [5:0]   in_lane,
    input  logic [15:0]  in_phase,
    input  logic [15:0]  in_magnitude,

    // Measurement toward the tracker
    output lane_result_t result
);

    // ------------------------------------------------------------------------
    // Stage 1: partial products
    // ------------------------------------------------------------------------

    // The 16x16 product is split by the low and high byte of the range, and
    // the two 24-bit parts are added in stage 2.
    logic [15:0] range_lsb;

    assign range_lsb = in_parity ? cfg_odd.range_lsb : cfg_even.range_lsb;

    logic [23:0] product_low;
    logic [23:0] product_high;
    logic        product_valid;
    logic        product_parity;
    logic [5:0]  product_lane;
    logic [15:0] product_magnitude;
    logic        product_clk;

    clock_gate product_gate (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_low       <= in_phase * range_lsb[7:0];
        product_high      <= in_phase * range_lsb[15:8];
        product_parity    <= in_parity;
        product_lane      <= in_lane;
        product_magnitude <= in_magnitude;
    end

    // ------------------------------------------------------------------------
    // Stage 2: sum and round half up
    // ------------------------------------------------------------------------

    logic [31:0] rounded;

    assign rounded = 32'(product_low) + (32'(product_high) << 8) + 32'h0000_8000;

    logic        result_valid;
    logic        result_parity;
    logic [5:0]  result_lane;
    logic [15:0] result_depth;
    logic [15:0] result_magnitude;
    logic        result_clk;

    clock_gate result_gate (
        .clk       (clk),
        .enable    (product_valid),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_parity    <= product_parity;
        result_lane      <= product_lane;
        result_depth     <= rounded[31:16];
        result_magnitude <= product_magnitude;
    end

    // ------------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------------

    logic control_clk;

    clock_gate control_gate (
        .clk       (clk),
        .enable    (in_valid | product_valid | result_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            product_valid <= 1'b0;
            result_valid  <= 1'b0;
        end else begin
            product_valid <= in_valid;
            result_valid  <= product_valid;
        end
    end

    assign result.valid     = result_valid;
    assign result.parity    = result_parity;
    assign result.lane      = result_lane;
    assign result.depth     = result_depth;
    assign result.magnitude = result_magnitude;

endmodule
