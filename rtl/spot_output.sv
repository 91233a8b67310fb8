// ============================================================================
// spot_output.sv
// Spot record FIFO and stream port
// ============================================================================

module spot_output #(
    parameter int DEPTH = 2
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // Records from the tracker
    input  logic        record_valid,
    input  logic [63:0] record_data,
    input  logic        record_last,
    output logic        record_ready,

    // Stream port
    output logic [63:0] m_spot_tdata,
    output logic        m_spot_tvalid,
    input  logic        m_spot_tready,
    output logic        m_spot_tlast
);

    localparam int PLACE = $clog2(DEPTH);

    // ------------------------------------------------------------------------
    // Buffer
    // ------------------------------------------------------------------------

    logic [64:0]    buffer [DEPTH];
    logic [PLACE-1:0] head;
    logic [PLACE-1:0] tail;
    logic [PLACE:0]   level;
    logic             accept;
    logic             port_free;
    logic             bypass;
    logic             push;
    logic             pop;
    logic             control_clk;

    assign record_ready = (level != (PLACE+1)'(DEPTH));
    assign accept       = record_valid & record_ready;
    assign port_free    = ~m_spot_tvalid | m_spot_tready;
    assign pop          = port_free & (level != '0);
    assign bypass       = port_free & (level == '0) & accept;
    assign push         = accept & ~bypass;

    for (genvar s = 0; s < DEPTH; s++) begin : entry
        logic        entry_clk;
        logic [64:0] stored;

        clock_gate entry_gate (
            .clk       (clk),
            .enable    (push & (tail == PLACE'(s))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {record_last, record_data};
        end

        assign buffer[s] = stored;
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            head  <= '0;
            tail  <= '0;
            level <= '0;
        end else begin
            head  <= head + PLACE'(pop);
            tail  <= tail + PLACE'(push);
            level <= level + (PLACE+1)'(push) - (PLACE+1)'(pop);
        end
    end

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    logic port_clk;

    // The gate also opens in reset, so that the last flag is known from
    // reset on; the data bits are left unreset.
    clock_gate port_gate (
        .clk       (clk),
        .enable    (pop | bypass | rst),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
        m_spot_tdata <= pop ? buffer[head][63:0] : record_data;
        if (rst) begin
            m_spot_tlast <= 1'b0;
        end else begin
            m_spot_tlast <= pop ? buffer[head][64] : record_last;
        end
    end

    logic valid_next;

    always_comb begin
        valid_next = m_spot_tvalid;
        if (port_free) begin
            valid_next = pop | bypass;
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            m_spot_tvalid <= 1'b0;
        end else begin
            m_spot_tvalid <= valid_next;
        end
    end

    // ------------------------------------------------------------------------
    // Control gate
    // ------------------------------------------------------------------------

    // The pointers and level move only on a push or a pop. The valid flag is
    // compared with its next value, because its write condition holds in
    // every cycle while the port is empty.
    clock_gate control_gate (
        .clk       (clk),
        .enable    (push | pop | (valid_next != m_spot_tvalid) | rst),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

endmodule
