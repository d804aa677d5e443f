// The merge against itself, with last_pair changed wherever rd_en is low
`define UNIT_PORTS(out, last) \
    .clk (clk), .rst_n (rst_n), .test_scan_en (test_scan_en), \
    .rd_en (out[3:0]), .pair_ready (pair_ready), .last_pair (last), .head_valid (head_valid), \
    .head_gap (head_gap), .rd_lane_valid (rd_lane_valid), .rd_data (rd_data), \
    .batch_issued (batch_issued), .gap_open (gap_open), .trail_emit (out[4]), .empty (out[5]), \
    .state_ready (state_ready), .state_read (out[6]), .state_word (state_word), \
    .rast_valid (out[7]), .rast_ready (rast_ready), .rast_kind (out[8]), \
    .rast_lane_valid (out[10:9]), .rast_data (out[522:11]), .rast_seq (out[532:523])

module check (
  input logic          clk,
  input logic          rst_n,
  input logic          test_scan_en,
  input logic [3:0]    pair_ready,
  input logic [3:0]    last_pair,
  input logic [3:0]    other_last_pair,
  input logic [3:0]    head_valid,
  input logic [35:0]   head_gap,
  input logic [7:0]    rd_lane_valid,
  input logic [2047:0] rd_data,
  input logic          batch_issued,
  input logic          gap_open,
  input logic          state_ready,
  input logic [127:0]  state_word,
  input logic          rast_ready
);

  logic [532:0] gold_out;
  logic [532:0] gate_out;
  logic [3:0]   gate_last_pair;

  assign gate_last_pair = (gold_out[3:0] & last_pair) | (~gold_out[3:0] & other_last_pair);

  gold gold (`UNIT_PORTS(gold_out, last_pair));

  gate gate (`UNIT_PORTS(gate_out, gate_last_pair));

  // Core reset held for the first two cycles, and scan off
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

  always @* begin
    ports_equal: assert (gold_out == gate_out);
  end

endmodule
