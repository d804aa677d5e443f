// Batch table and read control of one partition
module read_side
  import scamper_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_scan_en,

  // Link and primitive pipeline
  input  logic                        alloc,
  input  logic [GAP_WIDTH-1:0]        alloc_gap,
  input  logic                        commit_fire,
  input  logic                        commit_done,
  input  logic [BUFFER_ADDR_WIDTH:0]  commit_ptr,
  output logic                        batch_retire,
  output logic [1:0]                  freed,

  // Merge
  input  logic                        rd_en,
  output logic                        pair_ready,
  output logic                        last_pair,
  output logic                        head_valid,
  output logic [GAP_WIDTH-1:0]        head_gap,
  output logic [1:0]                  rd_lane_valid,
  output logic [PAIR_WIDTH-1:0]       rd_data,

  // Banks
  output logic                        rd0_en,
  output logic [MACRO_ADDR_WIDTH-1:0] rd0_addr,
  input  logic [PRIM_WIDTH-1:0]       rd0_data,
  output logic                        rd1_en,
  output logic [MACRO_ADDR_WIDTH-1:0] rd1_addr,
  input  logic [PRIM_WIDTH-1:0]       rd1_data
);

  logic                       head_exists_next;
  logic                       head_done;
  logic [BUFFER_ADDR_WIDTH:0] head_end;

  reorder_table u_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_scan_en     (test_scan_en),
    .alloc            (alloc),
    .alloc_gap        (alloc_gap),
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

endmodule
