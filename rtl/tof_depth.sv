// ============================================================================
// tof_depth.sv
// Spot time-of-flight depth processor, top level
// ============================================================================

module tof_depth #(
    parameter int LANES = 32
) (
    // Core clock and reset
    input  logic         core_clk,
    input  logic         core_rst_n,

    // Pixel stream in
    input  logic [127:0] s_pixel_tdata,
    input  logic         s_pixel_tvalid,
    output logic         s_pixel_tready,
    input  logic         s_pixel_tlast,
    input  logic         s_pixel_tuser,

    // Spot records out
    output logic [63:0]  m_spot_tdata,
    output logic         m_spot_tvalid,
    input  logic         m_spot_tready,
    output logic         m_spot_tlast,

    // Dense depth out
    output logic [63:0]  m_dense_tdata,
    output logic         m_dense_tvalid,
    input  logic         m_dense_tready,
    output logic         m_dense_tlast,
    output logic         m_dense_tuser,

    // Register port
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // Scan
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

endmodule
