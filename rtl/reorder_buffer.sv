// Reorder buffer: two banks of four 128 x 64 macros
module reorder_buffer
  import scamper_pkg::*;
(
  input  logic                        clk,

  // Bank 0, even entries
  input  logic                        wr0_en,
  input  logic [MACRO_ADDR_WIDTH-1:0] wr0_addr,
  input  logic [PRIM_WIDTH-1:0]       wr0_data,
  input  logic                        rd0_en,
  input  logic [MACRO_ADDR_WIDTH-1:0] rd0_addr,
  output logic [PRIM_WIDTH-1:0]       rd0_data,

  // Bank 1, odd entries
  input  logic                        wr1_en,
  input  logic [MACRO_ADDR_WIDTH-1:0] wr1_addr,
  input  logic [PRIM_WIDTH-1:0]       wr1_data,
  input  logic                        rd1_en,
  input  logic [MACRO_ADDR_WIDTH-1:0] rd1_addr,
  output logic [PRIM_WIDTH-1:0]       rd1_data,

  // BIST
  input  logic                        bist_mode,
  input  logic                        bist_wr_en,
  input  logic [MACRO_ADDR_WIDTH-1:0] bist_wr_addr,
  input  logic [MACRO_BITS-1:0]       bist_wr_data,
  input  logic                        bist_rd_en,
  input  logic [MACRO_ADDR_WIDTH-1:0] bist_rd_addr
);

  sram_2p_wrap u_bank0_slice0 (
    .clk          (clk),
    .wr_en        (wr0_en),
    .wr_addr      (wr0_addr),
    .wr_data      (wr0_data[63:0]),
    .rd_en        (rd0_en),
    .rd_addr      (rd0_addr),
    .rd_data      (rd0_data[63:0]),
    .bist_mode    (bist_mode),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_wrap u_bank0_slice1 (
    .clk          (clk),
    .wr_en        (wr0_en),
    .wr_addr      (wr0_addr),
    .wr_data      (wr0_data[127:64]),
    .rd_en        (rd0_en),
    .rd_addr      (rd0_addr),
    .rd_data      (rd0_data[127:64]),
    .bist_mode    (bist_mode),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_wrap u_bank0_slice2 (
    .clk          (clk),
    .wr_en        (wr0_en),
    .wr_addr      (wr0_addr),
    .wr_data      (wr0_data[191:128]),
    .rd_en        (rd0_en),
    .rd_addr      (rd0_addr),
    .rd_data      (rd0_data[191:128]),
    .bist_mode    (bist_mode),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_wrap u_bank0_slice3 (
    .clk          (clk),
    .wr_en        (wr0_en),
    .wr_addr      (wr0_addr),
    .wr_data      (wr0_data[255:192]),
    .rd_en        (rd0_en),
    .rd_addr      (rd0_addr),
    .rd_data      (rd0_data[255:192]),
    .bist_mode    (bist_mode),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_wrap u_bank1_slice0 (
    .clk          (clk),
    .wr_en        (wr1_en),
    .wr_addr      (wr1_addr),
    .wr_data      (wr1_data[63:0]),
    .rd_en        (rd1_en),
    .rd_addr      (rd1_addr),
    .rd_data      (rd1_data[63:0]),
    .bist_mode    (bist_mode),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_wrap u_bank1_slice1 (
    .clk          (clk),
    .wr_en        (wr1_en),
    .wr_addr      (wr1_addr),
    .wr_data      (wr1_data[127:64]),
    .rd_en        (rd1_en),
    .rd_addr      (rd1_addr),
    .rd_data      (rd1_data[127:64]),
    .bist_mode    (bist_mode),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_wrap u_bank1_slice2 (
    .clk          (clk),
    .wr_en        (wr1_en),
    .wr_addr      (wr1_addr),
    .wr_data      (wr1_data[191:128]),
    .rd_en        (rd1_en),
    .rd_addr      (rd1_addr),
    .rd_data      (rd1_data[191:128]),
    .bist_mode    (bist_mode),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_wrap u_bank1_slice3 (
    .clk          (clk),
    .wr_en        (wr1_en),
    .wr_addr      (wr1_addr),
    .wr_data      (wr1_data[255:192]),
    .rd_en        (rd1_en),
    .rd_addr      (rd1_addr),
    .rd_data      (rd1_data[255:192]),
    .bist_mode    (bist_mode),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

endmodule
