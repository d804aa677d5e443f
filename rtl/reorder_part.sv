// Reorder partition: one per geometry engine
// verilator lint_off VARHIDDEN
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
  // verilator lint_on VARHIDDEN

  // The tile-mask bits from the engine are replaced, and scan ports serve the
  // chains that are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{eng_prim_data[PRIM_WIDTH-1:PRIM_WIDTH-4], test_mode, test_scan_in};
  // verilator lint_on UNUSEDSIGNAL

  // Engine link
  logic [GAP_WIDTH-1:0] bat_gap;

  reorder_link u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_scan_en   (test_scan_en),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_seq       (desc_seq),
    .desc_gap       (desc_gap),
    .eng_bat_credit (eng_bat_credit),
    .eng_bat_valid  (eng_bat_valid),
    .eng_bat_data   (eng_bat_data),
    .eng_bat_seq    (eng_bat_seq),
    .bat_gap        (bat_gap),
    .credit_return  (credit_return)
  );

  // Primitive pipeline
  logic                         wr0_en;
  logic [MACRO_ADDR_WIDTH-1:0]  wr0_addr;
  logic [PRIM_WIDTH-1:0]        wr0_data;
  logic                         wr1_en;
  logic [MACRO_ADDR_WIDTH-1:0]  wr1_addr;
  logic [PRIM_WIDTH-1:0]        wr1_data;
  logic                         commit_fire;
  logic                         commit_done;
  logic [BUFFER_ADDR_WIDTH:0]   commit_ptr;
  logic [1:0]                   freed;

  reorder_prim #(
    .DEPTH (BATCH_TABLE_DEPTH)
  ) u_prim (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_scan_en     (test_scan_en),
    .eng_prim_valid   (eng_prim_valid),
    .eng_prim_ready   (eng_prim_ready),
    .eng_prim_body    (eng_prim_data[PRIM_WIDTH-5:0]),
    .eng_prim_seq     (eng_prim_seq),
    .eng_prim_last    (eng_prim_last),
    .eng_prim_empty   (eng_prim_empty),
    .cfg_scissor_xmin (cfg_scissor_xmin),
    .cfg_scissor_xmax (cfg_scissor_xmax),
    .cfg_scissor_ymin (cfg_scissor_ymin),
    .cfg_scissor_ymax (cfg_scissor_ymax),
    .cfg_tile_shift   (cfg_tile_shift),
    .alloc            (eng_bat_valid),
    .alloc_seq        (eng_bat_seq),
    .freed            (freed),
    .seq_error        (seq_error),
    .wr0_en           (wr0_en),
    .wr0_addr         (wr0_addr),
    .wr0_data         (wr0_data),
    .wr1_en           (wr1_en),
    .wr1_addr         (wr1_addr),
    .wr1_data         (wr1_data),
    .commit_fire      (commit_fire),
    .commit_done      (commit_done),
    .commit_ptr       (commit_ptr)
  );

  // Batch table
  logic                         head_exists_next;
  logic                         head_done;
  logic [BUFFER_ADDR_WIDTH:0]   head_end;

  reorder_table #(
    .DEPTH (BATCH_TABLE_DEPTH)
  ) u_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_scan_en     (test_scan_en),
    .alloc            (eng_bat_valid),
    .alloc_gap        (bat_gap),
    .commit_done      (commit_done),
    .commit_ptr       (commit_ptr),
    .rd_en            (rd_en),
    .last_pair        (last_pair),
    .batch_retire     (batch_retire),
    .head_exists_next (head_exists_next),
    .head_done        (head_done),
    .head_gap         (head_gap),
    .head_end         (head_end)
  );

  // Read control
  logic                         rd0_en;
  logic [MACRO_ADDR_WIDTH-1:0]  rd0_addr;
  logic [PRIM_WIDTH-1:0]        rd0_data;
  logic                         rd1_en;
  logic [MACRO_ADDR_WIDTH-1:0]  rd1_addr;
  logic [PRIM_WIDTH-1:0]        rd1_data;

  reorder_read u_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_scan_en     (test_scan_en),
    .rd_en            (rd_en),
    .pair_ready       (pair_ready),
    .last_pair        (last_pair),
    .head_valid       (head_valid),
    .rd_lane_valid    (rd_lane_valid),
    .rd_data          (rd_data),
    .commit_fire      (commit_fire),
    .commit_done      (commit_done),
    .commit_ptr       (commit_ptr),
    .head_exists_next (head_exists_next),
    .head_done        (head_done),
    .head_end         (head_end),
    .rd0_en           (rd0_en),
    .rd0_addr         (rd0_addr),
    .rd0_data         (rd0_data),
    .rd1_en           (rd1_en),
    .rd1_addr         (rd1_addr),
    .rd1_data         (rd1_data),
    .freed            (freed)
  );

  // Memory BIST
  logic                         bist_wr_en;
  logic [MACRO_ADDR_WIDTH-1:0]  bist_wr_addr;
  logic [MACRO_BITS-1:0]        bist_wr_data;
  logic                         bist_rd_en;
  logic [MACRO_ADDR_WIDTH-1:0]  bist_rd_addr;

  mbist_march #(
    .MACROS (8)
  ) u_bist (
    // verilator lint_off PINCONNECTEMPTY
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (bist_start),
    .busy    (),
    .done    (bist_done),
    .wr_en   (bist_wr_en),
    .wr_addr (bist_wr_addr),
    .wr_data (bist_wr_data),
    .rd_en   (bist_rd_en),
    .rd_addr (bist_rd_addr),
    .rd_data ({rd1_data, rd0_data}),
    .fail    (bist_fail)
    // verilator lint_on PINCONNECTEMPTY
  );

  // Reorder buffer
  reorder_buffer u_buffer (
    .clk          (clk),
    .wr0_en       (wr0_en),
    .wr0_addr     (wr0_addr),
    .wr0_data     (wr0_data),
    .rd0_en       (rd0_en),
    .rd0_addr     (rd0_addr),
    .rd0_data     (rd0_data),
    .wr1_en       (wr1_en),
    .wr1_addr     (wr1_addr),
    .wr1_data     (wr1_data),
    .rd1_en       (rd1_en),
    .rd1_addr     (rd1_addr),
    .rd1_data     (rd1_data),
    .bist_mode    (bist_mode),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  // Scan is stitched in the layout, which replaces this tie
  assign test_scan_out = '0;

  // BIST select check
  // The paths from bist_mode through the BIST muxes are timed over two
  // cycles, so no macro port may be used in the cycle after it changes.
`ifndef SYNTHESIS
  always @(posedge clk) begin
    assert (!(rst_n && $past(rst_n) && bist_mode != $past(bist_mode))
            || !(wr0_en || wr1_en || rd0_en || rd1_en || bist_wr_en || bist_rd_en));
  end
`endif

endmodule
