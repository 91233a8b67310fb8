// ============================================================================
// spot_tracker_sorter.sv
// Rank of each kept element by column
// ============================================================================

module spot_tracker_sorter #(
    parameter  int LANES   = 32,
    localparam int INDEX   = $clog2(LANES),
    localparam int ENTRIES = 2 ** INDEX
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,

    // One element per cycle, compared with every other
    input  logic              rank_valid,
    input  logic [INDEX-1:0]  rank_index,
    input  logic [LANES-1:0]  less,
    input  logic [LANES-1:0]  equal,
    input  logic [LANES-1:0]  live,
    output logic              busy,

    // Element at each position of the sorted row
    input  logic [INDEX-1:0]  position,
    output logic [INDEX-1:0]  position_index
);

    // ------------------------------------------------------------------------
    // Elements ahead
    // ------------------------------------------------------------------------

    // An element is ahead when its column is smaller, or equal with a lower
    // index, which keeps old entries before new ones and both in their order.
    logic [LANES-1:0] below;
    logic [LANES-1:0] ahead;
    logic [LANES-1:0] ahead_stage;
    logic [INDEX-1:0] index_stage;
    logic             ahead_valid;
    logic             ahead_clk;

    assign below = ~({LANES{1'b1}} << rank_index);
    assign ahead = live & (less | (equal & below));

    clock_gate ahead_gate (
        .clk       (clk),
        .enable    (rank_valid),
        .scan_en   (scan_en),
        .gated_clk (ahead_clk)
    );

    always_ff @(posedge ahead_clk) begin
        ahead_stage <= ahead;
        index_stage <= rank_index;
    end

    // ------------------------------------------------------------------------
    // Count
    // ------------------------------------------------------------------------

    logic [INDEX-1:0] rank;
    logic [INDEX-1:0] rank_stage;
    logic [INDEX-1:0] index_ranked;
    logic             rank_stage_valid;
    logic             rank_clk;

    always_comb begin
        rank = '0;
        for (int k = 0; k < LANES; k++) begin
            rank = rank + INDEX'(ahead_stage[k]);
        end
    end

    clock_gate rank_gate (
        .clk       (clk),
        .enable    (ahead_valid),
        .scan_en   (scan_en),
        .gated_clk (rank_clk)
    );

    always_ff @(posedge rank_clk) begin
        rank_stage   <= rank;
        index_ranked <= index_stage;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ahead_valid      <= 1'b0;
            rank_stage_valid <= 1'b0;
        end else begin
            ahead_valid      <= rank_valid;
            rank_stage_valid <= ahead_valid;
        end
    end

    assign busy = ahead_valid | rank_stage_valid;

    // ------------------------------------------------------------------------
    // Position table
    // ------------------------------------------------------------------------

    logic [INDEX-1:0] table_index [LANES];
    logic             table_clk;

    // The slot gates hang behind one gate of the table
    clock_gate table_gate (
        .clk       (clk),
        .enable    (rank_stage_valid),
        .scan_en   (scan_en),
        .gated_clk (table_clk)
    );

    for (genvar p = 0; p < LANES; p++) begin : slot
        logic             slot_clk;
        logic [INDEX-1:0] stored_index;

        clock_gate slot_gate (
            .clk       (table_clk),
            .enable    (rank_stage_valid & (rank_stage == INDEX'(p))),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            stored_index <= index_ranked;
        end

        assign table_index[p] = stored_index;
    end

    // A position past the last slot reads the slot half a table below, which
    // keeps the multiplexer at the size of LANES inputs. The row end alone
    // reads there, and its element is not used.
    logic [INDEX-1:0] position_table [ENTRIES];

    for (genvar p = 0; p < ENTRIES; p++) begin : position_entry
        assign position_table[p] = table_index[(p < LANES) ? p : p - ENTRIES / 2];
    end

    assign position_index = position_table[position];

endmodule
