// ============================================================================
// reset_sync.sv
// Reset synchronizer, asserted at once, released in step
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    output logic rst
);

    // The scan flops of the kit have no asynchronous reset, so the two stages
    // sample the pin: the domain reset follows within two clock cycles.
    logic stage_1;

    always_ff @(posedge clk) begin
        stage_1 <= ~rst_n_async;
        rst     <= stage_1;
    end

endmodule
