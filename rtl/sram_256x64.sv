// ============================================================================
// sram_256x64.sv
// Single-port 256x64 memory wrapper
// ============================================================================

module sram_256x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // Chip enable is held low in scan shift, so shifting never writes the array
    logic chip_enable;
    assign chip_enable = enable & ~scan_en;

    fakeram_256x64 macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
