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


  // Resets
  logic                                      core_rst_n;
  logic [ENGINE_COUNT-1:0]                   part_rst_n;
  logic                                      apb_rst_n;

  // Control and configuration
  logic                                      fence;
  logic                                      drained;
  logic                                      idle;
  logic                                      retired;
  logic [COORD_WIDTH-1:0]                    cfg_scissor_xmin;
  logic [COORD_WIDTH-1:0]                    cfg_scissor_xmax;
  logic [COORD_WIDTH-1:0]                    cfg_scissor_ymin;
  logic [COORD_WIDTH-1:0]                    cfg_scissor_ymax;
  logic [TILE_SHIFT_WIDTH-1:0]               cfg_tile_shift;
  logic                                      bist_mode;
  logic                                      bist_start;
  logic                                      fifo_bist_done;
  logic [3:0]                                fifo_bist_fail;

  // Descriptor broadcast and returns
  logic [ENGINE_COUNT-1:0]                   desc_valid;
  logic [DESC_WIDTH-1:0]                     desc_data;
  logic [SEQ_WIDTH-1:0]                      desc_seq;
  logic [GAP_WIDTH-1:0]                      desc_gap;
  logic [ENGINE_COUNT-1:0]                   credit_return;
  logic [ENGINE_COUNT-1:0]                   batch_retire;
  logic [ENGINE_COUNT-1:0]                   seq_error;

  // Partition read ports
  logic [ENGINE_COUNT-1:0]                   rd_en;
  logic [ENGINE_COUNT-1:0]                   pair_ready;
  logic [ENGINE_COUNT-1:0]                   last_pair;
  logic [ENGINE_COUNT-1:0]                   head_valid;
  logic [ENGINE_COUNT-1:0][GAP_WIDTH-1:0]    head_gap;
  logic [ENGINE_COUNT-1:0][1:0]              rd_lane_valid;
  logic [ENGINE_COUNT-1:0][PAIR_WIDTH-1:0]   rd_data;

  // Partition BIST
  logic [ENGINE_COUNT-1:0]                   part_bist_done;
  logic [ENGINE_COUNT-1:0][7:0]              part_bist_fail;

  // State-bundle FIFO and merge
  logic                                      state_write;
  logic                                      state_full;
  logic                                      state_nearly_full;
  logic                                      state_empty;
  logic                                      state_ready;
  logic                                      state_read;
  logic [STATE_WIDTH-1:0]                    state_word;
  logic                                      trail_emit;
  logic                                      gap_open;
  logic                                      merge_empty;

  // Scan insertion puts a top segment in front of each partition chain and
  // takes the chain out at test_scan_out. Chain 16 stays in scamper_control.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENGINE_COUNT-1:0][PART_CHAINS-1:0]  part_scan_out;
  logic                                      apb_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign apb_scan_in = test_scan_in[CORE_CHAINS];

  reset_control u_reset_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .part_rst_n  (part_rst_n),
    .apb_rst_n   (apb_rst_n)
  );

  scamper_control u_control (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .apb_pclk         (apb_pclk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .fence            (fence),
    .drained          (drained),
    .idle             (idle),
    .retired          (retired),
    .cfg_scissor_xmin (cfg_scissor_xmin),
    .cfg_scissor_xmax (cfg_scissor_xmax),
    .cfg_scissor_ymin (cfg_scissor_ymin),
    .cfg_scissor_ymax (cfg_scissor_ymax),
    .cfg_tile_shift   (cfg_tile_shift),
    .seq_error        (seq_error),
    .test_bist_mode   (test_bist_mode),
    .test_bist_start  (test_bist_start),
    .test_bist_done   (test_bist_done),
    .test_bist_fail   (test_bist_fail),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .part_bist_done   (part_bist_done),
    .part_bist_fail   (part_bist_fail),
    .fifo_bist_done   (fifo_bist_done),
    .fifo_bist_fail   (fifo_bist_fail)
  );

  batch_splitter u_splitter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_kind          (cmd_kind),
    .cmd_data          (cmd_data),
    .fence             (fence),
    .drained           (drained),
    .idle              (idle),
    .retired           (retired),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_seq          (desc_seq),
    .desc_gap          (desc_gap),
    .credit_return     (credit_return),
    .batch_retire      (batch_retire),
    .state_write       (state_write),
    .state_full        (state_full),
    .state_nearly_full (state_nearly_full),
    .state_empty       (state_empty),
    .trail_emit        (trail_emit),
    .gap_open          (gap_open),
    .merge_empty       (merge_empty)
  );

  state_fifo u_state_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .write       (state_write),
    .write_data  (desc_data),
    .full        (state_full),
    .nearly_full (state_nearly_full),
    .empty       (state_empty),
    .read        (state_read),
    .word_ready  (state_ready),
    .word        (state_word),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (fifo_bist_done),
    .bist_fail   (fifo_bist_fail)
  );

  inorder_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_scan_en    (test_scan_en),
    .rd_en           (rd_en),
    .pair_ready      (pair_ready),
    .last_pair       (last_pair),
    .head_valid      (head_valid),
    .head_gap        (head_gap),
    .rd_lane_valid   (rd_lane_valid),
    .rd_data         (rd_data),
    .batch_issued    (|desc_valid),
    .gap_open        (gap_open),
    .trail_emit      (trail_emit),
    .empty           (merge_empty),
    .state_ready     (state_ready),
    .state_read      (state_read),
    .state_word      (state_word),
    .rast_valid      (rast_valid),
    .rast_ready      (rast_ready),
    .rast_kind       (rast_kind),
    .rast_lane_valid (rast_lane_valid),
    .rast_data       (rast_data),
    .rast_seq        (rast_seq)
  );

  reorder_part u_part0 (
    .clk              (clk),
    .rst_n            (part_rst_n[0]),
    .eng_bat_valid    (eng0_bat_valid),
    .eng_bat_data     (eng0_bat_data),
    .eng_bat_seq      (eng0_bat_seq),
    .eng_bat_credit   (eng0_bat_credit),
    .eng_prim_valid   (eng0_prim_valid),
    .eng_prim_ready   (eng0_prim_ready),
    .eng_prim_data    (eng0_prim_data),
    .eng_prim_seq     (eng0_prim_seq),
    .eng_prim_last    (eng0_prim_last),
    .eng_prim_empty   (eng0_prim_empty),
    .desc_valid       (desc_valid[0]),
    .desc_data        (desc_data),
    .desc_seq         (desc_seq),
    .desc_gap         (desc_gap),
    .credit_return    (credit_return[0]),
    .batch_retire     (batch_retire[0]),
    .seq_error        (seq_error[0]),
    .cfg_scissor_xmin (cfg_scissor_xmin),
    .cfg_scissor_xmax (cfg_scissor_xmax),
    .cfg_scissor_ymin (cfg_scissor_ymin),
    .cfg_scissor_ymax (cfg_scissor_ymax),
    .cfg_tile_shift   (cfg_tile_shift),
    .rd_en            (rd_en[0]),
    .pair_ready       (pair_ready[0]),
    .last_pair        (last_pair[0]),
    .head_valid       (head_valid[0]),
    .head_gap         (head_gap[0]),
    .rd_lane_valid    (rd_lane_valid[0]),
    .rd_data          (rd_data[0]),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .bist_done        (part_bist_done[0]),
    .bist_fail        (part_bist_fail[0]),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .test_scan_in     (test_scan_in[3:0]),
    .test_scan_out    (part_scan_out[0])
  );

  reorder_part u_part1 (
    .clk              (clk),
    .rst_n            (part_rst_n[1]),
    .eng_bat_valid    (eng1_bat_valid),
    .eng_bat_data     (eng1_bat_data),
    .eng_bat_seq      (eng1_bat_seq),
    .eng_bat_credit   (eng1_bat_credit),
    .eng_prim_valid   (eng1_prim_valid),
    .eng_prim_ready   (eng1_prim_ready),
    .eng_prim_data    (eng1_prim_data),
    .eng_prim_seq     (eng1_prim_seq),
    .eng_prim_last    (eng1_prim_last),
    .eng_prim_empty   (eng1_prim_empty),
    .desc_valid       (desc_valid[1]),
    .desc_data        (desc_data),
    .desc_seq         (desc_seq),
    .desc_gap         (desc_gap),
    .credit_return    (credit_return[1]),
    .batch_retire     (batch_retire[1]),
    .seq_error        (seq_error[1]),
    .cfg_scissor_xmin (cfg_scissor_xmin),
    .cfg_scissor_xmax (cfg_scissor_xmax),
    .cfg_scissor_ymin (cfg_scissor_ymin),
    .cfg_scissor_ymax (cfg_scissor_ymax),
    .cfg_tile_shift   (cfg_tile_shift),
    .rd_en            (rd_en[1]),
    .pair_ready       (pair_ready[1]),
    .last_pair        (last_pair[1]),
    .head_valid       (head_valid[1]),
    .head_gap         (head_gap[1]),
    .rd_lane_valid    (rd_lane_valid[1]),
    .rd_data          (rd_data[1]),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .bist_done        (part_bist_done[1]),
    .bist_fail        (part_bist_fail[1]),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .test_scan_in     (test_scan_in[7:4]),
    .test_scan_out    (part_scan_out[1])
  );

  reorder_part u_part2 (
    .clk              (clk),
    .rst_n            (part_rst_n[2]),
    .eng_bat_valid    (eng2_bat_valid),
    .eng_bat_data     (eng2_bat_data),
    .eng_bat_seq      (eng2_bat_seq),
    .eng_bat_credit   (eng2_bat_credit),
    .eng_prim_valid   (eng2_prim_valid),
    .eng_prim_ready   (eng2_prim_ready),
    .eng_prim_data    (eng2_prim_data),
    .eng_prim_seq     (eng2_prim_seq),
    .eng_prim_last    (eng2_prim_last),
    .eng_prim_empty   (eng2_prim_empty),
    .desc_valid       (desc_valid[2]),
    .desc_data        (desc_data),
    .desc_seq         (desc_seq),
    .desc_gap         (desc_gap),
    .credit_return    (credit_return[2]),
    .batch_retire     (batch_retire[2]),
    .seq_error        (seq_error[2]),
    .cfg_scissor_xmin (cfg_scissor_xmin),
    .cfg_scissor_xmax (cfg_scissor_xmax),
    .cfg_scissor_ymin (cfg_scissor_ymin),
    .cfg_scissor_ymax (cfg_scissor_ymax),
    .cfg_tile_shift   (cfg_tile_shift),
    .rd_en            (rd_en[2]),
    .pair_ready       (pair_ready[2]),
    .last_pair        (last_pair[2]),
    .head_valid       (head_valid[2]),
    .head_gap         (head_gap[2]),
    .rd_lane_valid    (rd_lane_valid[2]),
    .rd_data          (rd_data[2]),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .bist_done        (part_bist_done[2]),
    .bist_fail        (part_bist_fail[2]),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .test_scan_in     (test_scan_in[11:8]),
    .test_scan_out    (part_scan_out[2])
  );

  reorder_part u_part3 (
    .clk              (clk),
    .rst_n            (part_rst_n[3]),
    .eng_bat_valid    (eng3_bat_valid),
    .eng_bat_data     (eng3_bat_data),
    .eng_bat_seq      (eng3_bat_seq),
    .eng_bat_credit   (eng3_bat_credit),
    .eng_prim_valid   (eng3_prim_valid),
    .eng_prim_ready   (eng3_prim_ready),
    .eng_prim_data    (eng3_prim_data),
    .eng_prim_seq     (eng3_prim_seq),
    .eng_prim_last    (eng3_prim_last),
    .eng_prim_empty   (eng3_prim_empty),
    .desc_valid       (desc_valid[3]),
    .desc_data        (desc_data),
    .desc_seq         (desc_seq),
    .desc_gap         (desc_gap),
    .credit_return    (credit_return[3]),
    .batch_retire     (batch_retire[3]),
    .seq_error        (seq_error[3]),
    .cfg_scissor_xmin (cfg_scissor_xmin),
    .cfg_scissor_xmax (cfg_scissor_xmax),
    .cfg_scissor_ymin (cfg_scissor_ymin),
    .cfg_scissor_ymax (cfg_scissor_ymax),
    .cfg_tile_shift   (cfg_tile_shift),
    .rd_en            (rd_en[3]),
    .pair_ready       (pair_ready[3]),
    .last_pair        (last_pair[3]),
    .head_valid       (head_valid[3]),
    .head_gap         (head_gap[3]),
    .rd_lane_valid    (rd_lane_valid[3]),
    .rd_data          (rd_data[3]),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .bist_done        (part_bist_done[3]),
    .bist_fail        (part_bist_fail[3]),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .test_scan_in     (test_scan_in[15:12]),
    .test_scan_out    (part_scan_out[3])
  );

  assign test_scan_out = '0;

endmodule
