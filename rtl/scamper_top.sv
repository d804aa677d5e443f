// Scamper-PD draw-order primitive distributor
module scamper_top
  import scamper_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Command front end, west edge
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic                   cmd_kind,
  input  logic [DESC_WIDTH-1:0]  cmd_data,

  // APB slave, west edge
  input  logic                   apb_pclk,
  input  logic                   apb_presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Engine 0, north edge above u_part0
  output logic                   eng0_bat_valid,
  output logic [DESC_WIDTH-1:0]  eng0_bat_data,
  output logic [SEQ_WIDTH-1:0]   eng0_bat_seq,
  input  logic                   eng0_bat_credit,
  input  logic                   eng0_prim_valid,
  output logic                   eng0_prim_ready,
  input  logic [PRIM_WIDTH-1:0]  eng0_prim_data,
  input  logic [SEQ_WIDTH-1:0]   eng0_prim_seq,
  input  logic                   eng0_prim_last,
  input  logic                   eng0_prim_empty,

  // Engine 1
  output logic                   eng1_bat_valid,
  output logic [DESC_WIDTH-1:0]  eng1_bat_data,
  output logic [SEQ_WIDTH-1:0]   eng1_bat_seq,
  input  logic                   eng1_bat_credit,
  input  logic                   eng1_prim_valid,
  output logic                   eng1_prim_ready,
  input  logic [PRIM_WIDTH-1:0]  eng1_prim_data,
  input  logic [SEQ_WIDTH-1:0]   eng1_prim_seq,
  input  logic                   eng1_prim_last,
  input  logic                   eng1_prim_empty,

  // Engine 2
  output logic                   eng2_bat_valid,
  output logic [DESC_WIDTH-1:0]  eng2_bat_data,
  output logic [SEQ_WIDTH-1:0]   eng2_bat_seq,
  input  logic                   eng2_bat_credit,
  input  logic                   eng2_prim_valid,
  output logic                   eng2_prim_ready,
  input  logic [PRIM_WIDTH-1:0]  eng2_prim_data,
  input  logic [SEQ_WIDTH-1:0]   eng2_prim_seq,
  input  logic                   eng2_prim_last,
  input  logic                   eng2_prim_empty,

  // Engine 3
  output logic                   eng3_bat_valid,
  output logic [DESC_WIDTH-1:0]  eng3_bat_data,
  output logic [SEQ_WIDTH-1:0]   eng3_bat_seq,
  input  logic                   eng3_bat_credit,
  input  logic                   eng3_prim_valid,
  output logic                   eng3_prim_ready,
  input  logic [PRIM_WIDTH-1:0]  eng3_prim_data,
  input  logic [SEQ_WIDTH-1:0]   eng3_prim_seq,
  input  logic                   eng3_prim_last,
  input  logic                   eng3_prim_empty,

  // Rasterizer output, east edge
  output logic                   rast_valid,
  input  logic                   rast_ready,
  output logic                   rast_kind,
  output logic [1:0]             rast_lane_valid,
  output logic [PAIR_WIDTH-1:0]  rast_data,
  output logic [SEQ_WIDTH-1:0]   rast_seq,

  // Test, south edge
  input  logic                   test_mode,
  input  logic                   test_scan_en,
  input  logic [CORE_CHAINS:0]   test_scan_in,
  output logic [CORE_CHAINS:0]   test_scan_out,
  input  logic                   test_bist_mode,
  input  logic                   test_bist_start,
  output logic                   test_bist_done,
  output logic                   test_bist_fail
);

  assign test_scan_out = '0;

endmodule
