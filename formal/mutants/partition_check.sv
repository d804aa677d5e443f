// Partition against its mutant, under the partition's port rules
`define UNIT_PORTS(out) \
    .clk (clk), .rst_n (rst_n), \
    .eng_bat_valid (out[0]), .eng_bat_data (out[128:1]), .eng_bat_seq (out[138:129]), \
    .eng_bat_credit (eng_bat_credit), .eng_prim_valid (eng_prim_valid), .eng_prim_ready (out[139]), \
    .eng_prim_data (eng_prim_data), .eng_prim_seq (eng_prim_seq), .eng_prim_last (eng_prim_last), \
    .eng_prim_empty (eng_prim_empty), \
    .desc_valid (desc_valid), .desc_data (desc_data), .desc_seq (desc_seq), .desc_gap (desc_gap), \
    .credit_return (out[140]), .batch_retire (out[141]), .seq_error (out[142]), \
    .cfg_scissor_xmin (cfg_scissor_xmin), .cfg_scissor_xmax (cfg_scissor_xmax), \
    .cfg_scissor_ymin (cfg_scissor_ymin), .cfg_scissor_ymax (cfg_scissor_ymax), \
    .cfg_tile_shift (cfg_tile_shift), \
    .rd_en (rd_en), .pair_ready (out[143]), .last_pair (out[144]), .head_valid (out[145]), \
    .head_gap (out[154:146]), .rd_lane_valid (out[156:155]), .rd_data (out[668:157]), \
    .bist_mode (bist_mode), .bist_start (bist_start), .bist_done (out[669]), .bist_fail (out[677:670]), \
    .test_mode (test_mode), .test_scan_en (test_scan_en), .test_scan_in (test_scan_in), \
    .test_scan_out (out[681:678])

module check (
  input logic         clk,
  input logic         rst_n,
  input logic         eng_bat_credit,
  input logic         eng_prim_valid,
  input logic [255:0] eng_prim_data,
  input logic [9:0]   eng_prim_seq,
  input logic         eng_prim_last,
  input logic         eng_prim_empty,
  input logic         desc_valid,
  input logic [127:0] desc_data,
  input logic [9:0]   desc_seq,
  input logic [8:0]   desc_gap,
  input logic [15:0]  cfg_scissor_xmin,
  input logic [15:0]  cfg_scissor_xmax,
  input logic [15:0]  cfg_scissor_ymin,
  input logic [15:0]  cfg_scissor_ymax,
  input logic [3:0]   cfg_tile_shift,
  input logic         rd_en,
  input logic         bist_mode,
  input logic         bist_start,
  input logic         test_mode,
  input logic         test_scan_en,
  input logic [3:0]   test_scan_in
);

  logic [690:0] gold_out;
  logic [690:0] gate_out;

  gold gold (`UNIT_PORTS(gold_out));

  gate gate (`UNIT_PORTS(gate_out));

  assign gold_out[690:682] = '0;
  assign gate_out[690:682] = '0;

  // Partition reset held for the first two cycles
  logic [1:0] reset_cycles = 2'd0;

  always @(posedge clk) begin
    if (reset_cycles != 2'd2)
      reset_cycles <= reset_cycles + 2'd1;
  end

  always @* begin
    if (reset_cycles != 2'd2)
      assume (!rst_n);
  end

  // Functional mode, with scan off
  always @* begin
    assume (!test_mode);
    assume (!test_scan_en);
  end

  // The merge reads only while pair_ready is high
  always @* begin
    assume (!rd_en || gold_out[143]);
  end

  // The splitter issues only into a free batch-table entry. A retire frees its
  // entry in the cycle of the batch_retire pulse.
  logic [5:0] batches = 6'd0;

  always @(posedge clk) begin
    batches <= rst_n ? batches + 6'(desc_valid) - 6'(gold_out[141]) : 6'd0;
  end

  always @* begin
    if (desc_valid)
      assume (batches - 6'(gold_out[141]) < 6'd60);
  end

  always @* begin
    ports_equal: assert (gold_out == gate_out);
  end

`ifdef TABLE_INVARIANTS
  // Batch-table invariants, from the first reset edge on. Every batch the
  // table holds is either complete or counted once in the primitive pipeline,
  // so the table never completes an entry while all of its entries are
  // complete. The counts are compared with seven bits.
  (* probe = "gold.u_table.used_count" *) wire [5:0] used_count;
  (* probe = "gold.u_table.done_count" *) wire [5:0] done_count;
  (* probe = "gold.u_table.head_index" *) wire [5:0] head_index;
  (* probe = "gold.u_table.done_index" *) wire [5:0] done_index;
  (* probe = "gold.u_table.alloc_index" *) wire [5:0] alloc_index;
  (* probe = "gold.u_prim.unchecked" *) wire [5:0] unchecked;
  (* probe = "gold.u_prim.stage1_done" *) wire stage1_done;
  (* probe = "gold.u_prim.stage2_done" *) wire stage2_done;
  (* probe = "gold.u_prim.write_done" *) wire write_done;
  (* probe = "gold.u_prim.commit_done" *) wire commit_done;
  (* probe = "gold.u_read.last_pair" *) wire last_pair;

  wire       alloc = gold_out[0];
  wire       retire_pulse = gold_out[141];
  wire [6:0] done_sum = 7'(head_index) + 7'(done_count);
  wire [6:0] used_sum = 7'(head_index) + 7'(used_count);
  wire [6:0] pending = 7'(unchecked) + 7'(stage1_done) + 7'(stage2_done) + 7'(write_done) + 7'(commit_done);

  always @* begin
    if (reset_cycles != 2'd0) begin
      assert (head_index < 6'd60 && done_index < 6'd60 && alloc_index < 6'd60);
      assert (7'(used_count) + 7'(alloc) <= 7'd60);
      assert (done_count <= used_count);
      assert (7'(used_count) - 7'(done_count) == pending);
      assert (7'(done_index) == (done_sum >= 7'd60 ? done_sum - 7'd60 : done_sum));
      assert (7'(alloc_index) == (used_sum >= 7'd60 ? used_sum - 7'd60 : used_sum));
      assert (!last_pair || done_count != 6'd0);
      assert (batches == used_count + 6'(alloc) + 6'(retire_pulse));
      assert (!(commit_done && done_index == 6'd59 && head_index == 6'd59 && done_count != 6'd0));
    end
  end
`endif

endmodule
