// Engine link stage
module reorder_link
  import scamper_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_scan_en,

  // Descriptor broadcast and credit in
  input  logic                  desc_valid,
  input  logic [DESC_WIDTH-1:0] desc_data,
  input  logic [SEQ_WIDTH-1:0]  desc_seq,
  input  logic [GAP_WIDTH-1:0]  desc_gap,
  input  logic                  eng_bat_credit,

  // Descriptor to the engine, also the batch-table allocation
  output logic                  eng_bat_valid,
  output logic [DESC_WIDTH-1:0] eng_bat_data,
  output logic [SEQ_WIDTH-1:0]  eng_bat_seq,
  output logic [GAP_WIDTH-1:0]  bat_gap,
  output logic                  credit_return
);

  logic desc_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_bat_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      eng_bat_valid <= desc_valid;
      credit_return <= eng_bat_credit;
    end
  end

  // Descriptor register
  clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_valid),
    .test_enable (test_scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    eng_bat_data <= desc_data;
    eng_bat_seq <= desc_seq;
    bat_gap <= desc_gap;
  end

endmodule
