// Control block against its mutant, after the required reset of one clock domain
`define UNIT_PORTS(out) \
    .clk (clk), .core_rst_n (core_rst_n), .apb_pclk (apb_pclk), .apb_rst_n (apb_rst_n), \
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), \
    .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata), \
    .apb_prdata (out[31:0]), .apb_pready (out[32]), .apb_pslverr (out[33]), \
    .fence (out[34]), .drained (drained), .idle (idle), .retired (retired), \
    .cfg_scissor_xmin (out[50:35]), .cfg_scissor_xmax (out[66:51]), \
    .cfg_scissor_ymin (out[82:67]), .cfg_scissor_ymax (out[98:83]), \
    .cfg_tile_shift (out[102:99]), .seq_error (seq_error), \
    .test_bist_mode (test_bist_mode), .test_bist_start (test_bist_start), \
    .test_bist_done (out[103]), .test_bist_fail (out[104]), \
    .bist_mode (out[105]), .bist_start (out[106]), \
    .part_bist_done (part_bist_done), .part_bist_fail (part_bist_fail), \
    .fifo_bist_done (fifo_bist_done), .fifo_bist_fail (fifo_bist_fail)

module check (
  input logic        clk,
  input logic        core_rst_n,
  input logic        apb_pclk,
  input logic        apb_rst_n,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic        drained,
  input logic        idle,
  input logic        retired,
  input logic [3:0]  seq_error,
  input logic        test_bist_mode,
  input logic        test_bist_start,
  input logic [3:0]  part_bist_done,
  input logic [31:0] part_bist_fail,
  input logic        fifo_bist_done,
  input logic [3:0]  fifo_bist_fail
);

  logic [106:0] gold_out;
  logic [106:0] gate_out;

  gold gold (`UNIT_PORTS(gold_out));

  gate gate (`UNIT_PORTS(gate_out));

`ifdef APB_PHASES
  // APB reset held for the first two rising edges of apb_pclk
  wire apb_pready_seen = gold_out[32];

`include "apb_phases.svh"

  logic [1:0] apb_edges = 2'd0;

  always @($global_clock) begin
    if (apb_edge && apb_edges != 2'd2)
      apb_edges <= apb_edges + 2'd1;
  end

  always @* begin
    if (apb_edges != 2'd2)
      assume (!apb_rst_n);
  end
`else
  // Core reset held for the first two rising edges of clk
  logic       clk_q = 1'b1;
  logic [1:0] core_edges = 2'd0;

  always @($global_clock) begin
    clk_q <= clk;
    if (clk && !clk_q && core_edges != 2'd2)
      core_edges <= core_edges + 2'd1;
  end

  always @* begin
    if (core_edges != 2'd2)
      assume (!core_rst_n);
  end
`endif

  always @* begin
    ports_equal: assert (gold_out == gate_out);
  end

endmodule
