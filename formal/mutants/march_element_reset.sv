// March BIST against its mutant, at the macro pins as the macros take them
module check (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic [511:0] rd_data
);

  logic [7:0]  gold_fail;
  logic [7:0]  gate_fail;
  logic [1:0]  gold_state;
  logic [1:0]  gate_state;
  logic        gold_wr_en;
  logic        gate_wr_en;
  logic        gold_rd_en;
  logic        gate_rd_en;
  logic [6:0]  gold_wr_addr;
  logic [6:0]  gate_wr_addr;
  logic [6:0]  gold_rd_addr;
  logic [6:0]  gate_rd_addr;
  logic [63:0] gold_wr_data;
  logic [63:0] gate_wr_data;

  gold gold (
    .clk (clk), .rst_n (rst_n), .start (start),
    .busy (gold_state[0]), .done (gold_state[1]),
    .wr_en (gold_wr_en), .wr_addr (gold_wr_addr), .wr_data (gold_wr_data),
    .rd_en (gold_rd_en), .rd_addr (gold_rd_addr), .rd_data (rd_data),
    .fail (gold_fail)
  );

  gate gate (
    .clk (clk), .rst_n (rst_n), .start (start),
    .busy (gate_state[0]), .done (gate_state[1]),
    .wr_en (gate_wr_en), .wr_addr (gate_wr_addr), .wr_data (gate_wr_data),
    .rd_en (gate_rd_en), .rd_addr (gate_rd_addr), .rd_data (rd_data),
    .fail (gate_fail)
  );

  // Partition reset held for the first two clock edges
  logic [1:0] edges = 2'd0;

  always @($global_clock) begin
    if (edges != 2'd2)
      edges <= edges + 2'd1;
  end

  always @* begin
    if (edges != 2'd2)
      assume (!rst_n);
  end

  // A macro ignores its address and write data while the port's enable is low
  always @* begin
    ports_equal_state: assert (gold_state == gate_state && gold_fail == gate_fail);
    ports_equal_enables: assert (gold_wr_en == gate_wr_en && gold_rd_en == gate_rd_en);
    ports_equal_write: assert (!gold_wr_en || (gold_wr_addr == gate_wr_addr && gold_wr_data == gate_wr_data));
    ports_equal_read: assert (!gold_rd_en || gold_rd_addr == gate_rd_addr);
  end

endmodule
