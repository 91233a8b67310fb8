// ============================================================================
// densifier_row.sv
// One measured spot row and its sweep
// ============================================================================

module densifier_row #(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // Spots of the row, in list order
    input  logic        write_valid,
    input  logic        write_first,
    input  logic [9:0]  write_x,
    input  logic [1:0]  write_dy,
    input  logic [15:0] write_depth,
    input  logic [3:0]  write_guide,
    output logic [5:0]  count,

    // Sweep along a grid row
    input  logic        sweep_start,
    input  logic        sweep_step,
    output logic        left_valid,
    output logic [9:0]  left_x,
    output logic [1:0]  left_dy,
    output logic [15:0] left_depth,
    output logic [3:0]  left_guide,
    output logic        right_valid,
    output logic [9:0]  right_x,
    output logic [1:0]  right_dy,
    output logic [15:0] right_depth,
    output logic [3:0]  right_guide
);

    // ------------------------------------------------------------------------
    // Spot entries
    // ------------------------------------------------------------------------

    logic [5:0]  write_index;
    logic [31:0] entry [LANES];

    assign write_index = write_first ? 6'd0 : count;

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
        end else if (write_valid) begin
            count <= write_index + 6'd1;
        end
    end

    // One gate per entry, behind a gate of the row. The row gate keeps the
    // clock tree above the entry gates quiet while the row is not written.
    logic row_clk;

    clock_gate row_gate (
        .clk       (clk),
        .enable    (write_valid),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
    );

    for (genvar e = 0; e < LANES; e++) begin : slot
        logic        entry_clk;
        logic [31:0] entry_data;

        clock_gate entry_gate (
            .clk       (row_clk),
            .enable    (write_valid & (write_index == 6'(e))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= {write_guide, write_depth, write_dy, write_x};
        end

        assign entry[e] = entry_data;
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    logic [5:0]  pointer;
    logic [5:0]  read_index;
    logic [31:0] read_entry;

    assign read_index = sweep_start ? 6'd0 : pointer;

    always_comb begin
        read_entry = '0;
        for (int e = 0; e < LANES; e++) begin
            if (read_index == 6'(e)) begin
                read_entry = entry[e];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------

    // Left is the last spot at or before the point, right the first after it
    logic sweep_clk;

    clock_gate sweep_gate (
        .clk       (clk),
        .enable    (sweep_start | sweep_step | rst),
        .scan_en   (scan_en),
        .gated_clk (sweep_clk)
    );

    always_ff @(posedge sweep_clk) begin
        if (rst) begin
            left_valid  <= 1'b0;
            right_valid <= 1'b0;
            pointer     <= '0;
        end else if (sweep_start) begin
            left_valid  <= 1'b0;
            right_valid <= count != 6'd0;
            pointer     <= 6'd1;
        end else begin
            left_valid  <= right_valid;
            right_valid <= pointer < count;
            pointer     <= pointer + 6'd1;
        end
    end

    // Left takes a stale copy at a start, which its valid bit hides
    always_ff @(posedge sweep_clk) begin
        left_x      <= right_x;
        left_dy     <= right_dy;
        left_depth  <= right_depth;
        left_guide  <= right_guide;
        right_x     <= read_entry[9:0];
        right_dy    <= read_entry[11:10];
        right_depth <= read_entry[27:12];
        right_guide <= read_entry[31:28];
    end

endmodule
