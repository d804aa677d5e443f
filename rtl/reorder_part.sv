// Reorder partition: one per geometry engine
module reorder_part
  import scamper_pkg::*;
#(
  parameter int BATCH_TABLE_DEPTH = scamper_pkg::BATCH_TABLE_DEPTH
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Engine link, north edge
  output logic                        eng_bat_valid,
  output logic [DESC_WIDTH-1:0]       eng_bat_data,
  output logic [SEQ_WIDTH-1:0]        eng_bat_seq,
  input  logic                        eng_bat_credit,
  input  logic                        eng_prim_valid,
  output logic                        eng_prim_ready,
  input  logic [PRIM_WIDTH-1:0]       eng_prim_data,
  input  logic [SEQ_WIDTH-1:0]        eng_prim_seq,
  input  logic                        eng_prim_last,
  input  logic                        eng_prim_empty,

  // Descriptor broadcast from the splitter
  input  logic                        desc_valid,
  input  logic [DESC_WIDTH-1:0]       desc_data,
  input  logic [SEQ_WIDTH-1:0]        desc_seq,
  input  logic [GAP_WIDTH-1:0]        desc_gap,

  // Returns to the splitter
  output logic                        credit_return,
  output logic                        batch_retire,
  output logic                        seq_error,

  // Configuration
  input  logic [COORD_WIDTH-1:0]      cfg_scissor_xmin,
  input  logic [COORD_WIDTH-1:0]      cfg_scissor_xmax,
  input  logic [COORD_WIDTH-1:0]      cfg_scissor_ymin,
  input  logic [COORD_WIDTH-1:0]      cfg_scissor_ymax,
  input  logic [TILE_SHIFT_WIDTH-1:0] cfg_tile_shift,

  // Read port to the merge
  input  logic                        rd_en,
  output logic                        pair_ready,
  output logic                        last_pair,
  output logic                        head_valid,
  output logic [GAP_WIDTH-1:0]        head_gap,
  output logic [1:0]                  rd_lane_valid,
  output logic [PAIR_WIDTH-1:0]       rd_data,

  // Memory BIST
  input  logic                        bist_mode,
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [7:0]                  bist_fail,

  // Scan
  input  logic                        test_mode,
  input  logic                        test_scan_en,
  input  logic [PART_CHAINS-1:0]      test_scan_in,
  output logic [PART_CHAINS-1:0]      test_scan_out
);

  assign test_scan_out = '0;

endmodule
