// Merge read spacing, with no read of a partition in the three cycles after its retire
module check (
  input logic          clk,
  input logic          rst_n,
  input logic          test_scan_en,
  input logic [3:0]    pair_ready,
  input logic [3:0]    last_pair,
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

  logic [3:0] rd_en;

  gold gold (
    .clk (clk), .rst_n (rst_n), .test_scan_en (test_scan_en),
    .rd_en (rd_en), .pair_ready (pair_ready), .last_pair (last_pair), .head_valid (head_valid),
    .head_gap (head_gap), .rd_lane_valid (rd_lane_valid), .rd_data (rd_data),
    .batch_issued (batch_issued), .gap_open (gap_open), .trail_emit (), .empty (),
    .state_ready (state_ready), .state_read (), .state_word (state_word),
    .rast_valid (), .rast_ready (rast_ready), .rast_kind (), .rast_lane_valid (), .rast_data (), .rast_seq ()
  );

  // Core reset held for the first two cycles
  logic [1:0] reset_cycles = 2'd0;

  always @(posedge clk) begin
    if (reset_cycles != 2'd2)
      reset_cycles <= reset_cycles + 2'd1;
  end

  always @* begin
    if (reset_cycles != 2'd2)
      assume (!rst_n);
  end

  // Retires of each partition in the last three cycles
  logic [3:0] retired1 = 4'b0000;
  logic [3:0] retired2 = 4'b0000;
  logic [3:0] retired3 = 4'b0000;

  always @(posedge clk) begin
    retired1 <= rst_n ? rd_en & last_pair : 4'b0000;
    retired2 <= rst_n ? retired1 : 4'b0000;
    retired3 <= rst_n ? retired2 : 4'b0000;
  end

  always @* begin
    if (reset_cycles != 2'd0)
      spacing: assert ((rd_en & (retired1 | retired2 | retired3)) == 4'b0000);
  end

  // Invariants, with a one-hot head that moved on at each retire
  (* probe = "gold.head" *) wire [3:0] head;

  function automatic [3:0] rotate(input [3:0] value, input integer steps);
    rotate = (value << steps) | (value >> (4 - steps));
  endfunction

  always @* begin
    if (reset_cycles != 2'd0)
      assert (head == 4'b0001 || head == 4'b0010 || head == 4'b0100 || head == 4'b1000);
  end

  for (genvar part = 0; part < 4; part++) begin : g_part
    wire [3:0] own = 4'b0001 << part;

    always @* begin
      if (reset_cycles != 2'd0) begin
        if (retired1[part])
          assert (head == rotate(own, 1));
        if (retired2[part])
          assert (head == rotate(own, 1) || head == rotate(own, 2));
        if (retired3[part])
          assert (head == rotate(own, 1) || head == rotate(own, 2) || head == rotate(own, 3));
      end
    end
  end

endmodule
