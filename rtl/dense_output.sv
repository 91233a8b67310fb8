// ============================================================================
// dense_output.sv
// Dense depth stream port and its skid entry
// ============================================================================

module dense_output (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // Beats from the densifier
    input  logic        beat_valid,
    input  logic [63:0] beat_data,
    input  logic        beat_last,
    input  logic        beat_first,
    output logic        beat_ready,

    // Dense depth stream
    output logic [63:0] m_dense_tdata,
    output logic        m_dense_tvalid,
    input  logic        m_dense_tready,
    output logic        m_dense_tlast,
    output logic        m_dense_tuser
);

    // The port registers hold the head beat and one skid entry stands behind
    // them. beat_ready is the empty skid entry, so it comes from a flop.
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        skid_last;
    logic        skid_first;
    logic        push;
    logic        pop;
    logic        head_load;
    logic        skid_load;
    logic        head_clk;
    logic        skid_clk;
    logic        control_clk;

    assign beat_ready = ~skid_valid;
    assign push       = beat_valid & ~skid_valid;
    assign pop        = m_dense_tvalid & m_dense_tready;
    assign head_load  = (pop | ~m_dense_tvalid) & (skid_valid | push);
    assign skid_load  = push & m_dense_tvalid & ~pop;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // The gate also opens in reset, so that the stream flags are known from
    // reset on; the data bits are left unreset.
    clock_gate head_gate (
        .clk       (clk),
        .enable    (head_load | rst),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
        m_dense_tdata <= skid_valid ? skid_data : beat_data;
        if (rst) begin
            m_dense_tlast <= 1'b0;
            m_dense_tuser <= 1'b0;
        end else if (skid_valid) begin
            m_dense_tlast <= skid_last;
            m_dense_tuser <= skid_first;
        end else begin
            m_dense_tlast <= beat_last;
            m_dense_tuser <= beat_first;
        end
    end

    logic valid_next;

    always_comb begin
        valid_next = m_dense_tvalid;
        if (pop | ~m_dense_tvalid) begin
            valid_next = skid_valid | push;
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            m_dense_tvalid <= 1'b0;
        end else begin
            m_dense_tvalid <= valid_next;
        end
    end

    // ------------------------------------------------------------------------
    // Skid entry
    // ------------------------------------------------------------------------

    clock_gate skid_gate (
        .clk       (clk),
        .enable    (skid_load),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data  <= beat_data;
        skid_last  <= beat_last;
        skid_first <= beat_first;
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            skid_valid <= 1'b0;
        end else if (skid_load) begin
            skid_valid <= 1'b1;
        end else if (pop) begin
            skid_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Control gate
    // ------------------------------------------------------------------------

    // The skid flag moves only on a skid load or a pop. The valid flag is
    // compared with its next value, because its write condition holds in
    // every cycle while the port is empty.
    clock_gate control_gate (
        .clk       (clk),
        .enable    (skid_load | pop | (valid_next != m_dense_tvalid) | rst),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

endmodule
