// Two-port 128 x 64 macro with its BIST muxes
module sram_2p_wrap
  import scamper_pkg::*;
(
  input  logic                        clk,

  // Function
  input  logic                        wr_en,
  input  logic [MACRO_ADDR_WIDTH-1:0] wr_addr,
  input  logic [MACRO_BITS-1:0]       wr_data,
  input  logic                        rd_en,
  input  logic [MACRO_ADDR_WIDTH-1:0] rd_addr,
  output logic [MACRO_BITS-1:0]       rd_data,

  // BIST
  input  logic                        bist_mode,
  input  logic                        bist_wr_en,
  input  logic [MACRO_ADDR_WIDTH-1:0] bist_wr_addr,
  input  logic [MACRO_BITS-1:0]       bist_wr_data,
  input  logic                        bist_rd_en,
  input  logic [MACRO_ADDR_WIDTH-1:0] bist_rd_addr
);

  logic                        macro_wr_en;
  logic [MACRO_ADDR_WIDTH-1:0] macro_wr_addr;
  logic [MACRO_BITS-1:0]       macro_wr_data;
  logic                        macro_rd_en;
  logic [MACRO_ADDR_WIDTH-1:0] macro_rd_addr;

  assign macro_wr_en = bist_mode ? bist_wr_en : wr_en;
  assign macro_wr_addr = bist_mode ? bist_wr_addr : wr_addr;
  assign macro_wr_data = bist_mode ? bist_wr_data : wr_data;
  assign macro_rd_en = bist_mode ? bist_rd_en : rd_en;
  assign macro_rd_addr = bist_mode ? bist_rd_addr : rd_addr;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_rd_en),
    .raddr_in  (macro_rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (macro_wr_en),
    .waddr_in  (macro_wr_addr),
    .wdata_in  (macro_wr_data),
    .wmask_in  ({MACRO_BITS{1'b1}})
  );

endmodule
