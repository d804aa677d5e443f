// Read side of a partition against its mutant, read as the merge reads it
`define UNIT_PORTS(out, last) \
    .clk (clk), .rst_n (rst_n), .test_scan_en (test_scan_en), \
    .alloc (alloc), .alloc_gap (alloc_gap), .commit_fire (commit_fire), .commit_done (commit_done), \
    .commit_ptr (commit_ptr), .batch_retire (out[0]), .freed (out[2:1]), \
    .rd_en (rd_en), .pair_ready (out[3]), .last_pair (last), .head_valid (out[4]), \
    .head_gap (out[13:5]), .rd_lane_valid (out[15:14]), .rd_data (out[527:16]), \
    .rd0_en (out[528]), .rd0_addr (out[535:529]), .rd0_data (rd0_data), \
    .rd1_en (out[536]), .rd1_addr (out[543:537]), .rd1_data (rd1_data)

module check (
  input logic         clk,
  input logic         rst_n,
  input logic         test_scan_en,
  input logic         alloc,
  input logic [8:0]   alloc_gap,
  input logic         commit_fire,
  input logic         commit_done,
  input logic [8:0]   commit_ptr,
  input logic         rd_en,
  input logic [255:0] rd0_data,
  input logic [255:0] rd1_data
);

  logic [546:0] gold_out;
  logic [546:0] gate_out;
  logic         gold_last;
  logic         gate_last;

  gold gold (`UNIT_PORTS(gold_out, gold_last));

  gate gate (`UNIT_PORTS(gate_out, gate_last));

  // The merge reads last_pair only together with rd_en
  assign gold_out[544] = rd_en & gold_last;
  assign gate_out[544] = rd_en & gate_last;
  assign gold_out[546:545] = '0;
  assign gate_out[546:545] = '0;

  // Partition reset held for the first two cycles, and scan off
  logic [1:0] reset_cycles = 2'd0;

  always @(posedge clk) begin
    if (reset_cycles != 2'd2)
      reset_cycles <= reset_cycles + 2'd1;
  end

  always @* begin
    if (reset_cycles != 2'd2)
      assume (!rst_n);
    assume (!test_scan_en);
  end

  // The merge reads only while pair_ready is high, and not in the three
  // cycles after a retire, which the merge's own proof shows
  logic [3:1] retired = 3'b000;

  always @(posedge clk) begin
    retired <= rst_n ? {retired[2:1], rd_en & gold_last} : 3'b000;
  end

  always @* begin
    assume (!rd_en || gold_out[3]);
    assume (!rd_en || retired == 3'b000);
  end

  always @* begin
    ports_equal: assert (gold_out == gate_out);
  end

  // Invariants, from the first reset edge on
  (* probe = "gold.u_read.reload" *) wire reload;
  (* probe = "gold.u_read.recount" *) wire recount;
  (* probe = "gold.u_table.head_index" *) wire [5:0] head_index;

  always @* begin
    if (reset_cycles != 2'd0) begin
      assert (head_index < 6'd60);
      assert (reload == retired[1]);
      assert (recount == retired[2]);
      assert (gold_last == gate_last || retired[3]);
    end
  end

endmodule
