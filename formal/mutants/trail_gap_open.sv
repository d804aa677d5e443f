// Top level against its mutant, after the required resets and in functional mode
`define UNIT_PORTS(out) \
    .clk (clk), \
    .rst_n (rst_n), \
    .cmd_valid (cmd_valid), \
    .cmd_ready (out[0]), \
    .cmd_kind (cmd_kind), \
    .cmd_data (cmd_data), \
    .apb_pclk (apb_pclk), \
    .apb_presetn (apb_presetn), \
    .apb_psel (apb_psel), \
    .apb_penable (apb_penable), \
    .apb_pwrite (apb_pwrite), \
    .apb_paddr (apb_paddr), \
    .apb_pwdata (apb_pwdata), \
    .apb_prdata (out[32:1]), \
    .apb_pready (out[33]), \
    .apb_pslverr (out[34]), \
    .eng0_bat_valid (out[35]), \
    .eng0_bat_data (out[163:36]), \
    .eng0_bat_seq (out[173:164]), \
    .eng0_bat_credit (eng0_bat_credit), \
    .eng0_prim_valid (eng0_prim_valid), \
    .eng0_prim_ready (out[174]), \
    .eng0_prim_data (eng0_prim_data), \
    .eng0_prim_seq (eng0_prim_seq), \
    .eng0_prim_last (eng0_prim_last), \
    .eng0_prim_empty (eng0_prim_empty), \
    .eng1_bat_valid (out[175]), \
    .eng1_bat_data (out[303:176]), \
    .eng1_bat_seq (out[313:304]), \
    .eng1_bat_credit (eng1_bat_credit), \
    .eng1_prim_valid (eng1_prim_valid), \
    .eng1_prim_ready (out[314]), \
    .eng1_prim_data (eng1_prim_data), \
    .eng1_prim_seq (eng1_prim_seq), \
    .eng1_prim_last (eng1_prim_last), \
    .eng1_prim_empty (eng1_prim_empty), \
    .eng2_bat_valid (out[315]), \
    .eng2_bat_data (out[443:316]), \
    .eng2_bat_seq (out[453:444]), \
    .eng2_bat_credit (eng2_bat_credit), \
    .eng2_prim_valid (eng2_prim_valid), \
    .eng2_prim_ready (out[454]), \
    .eng2_prim_data (eng2_prim_data), \
    .eng2_prim_seq (eng2_prim_seq), \
    .eng2_prim_last (eng2_prim_last), \
    .eng2_prim_empty (eng2_prim_empty), \
    .eng3_bat_valid (out[455]), \
    .eng3_bat_data (out[583:456]), \
    .eng3_bat_seq (out[593:584]), \
    .eng3_bat_credit (eng3_bat_credit), \
    .eng3_prim_valid (eng3_prim_valid), \
    .eng3_prim_ready (out[594]), \
    .eng3_prim_data (eng3_prim_data), \
    .eng3_prim_seq (eng3_prim_seq), \
    .eng3_prim_last (eng3_prim_last), \
    .eng3_prim_empty (eng3_prim_empty), \
    .rast_valid (out[595]), \
    .rast_ready (rast_ready), \
    .rast_kind (out[596]), \
    .rast_lane_valid (out[598:597]), \
    .rast_data (out[1110:599]), \
    .rast_seq (out[1120:1111]), \
    .test_mode (test_mode), \
    .test_scan_en (test_scan_en), \
    .test_scan_in (test_scan_in), \
    .test_scan_out (out[1137:1121]), \
    .test_bist_mode (test_bist_mode), \
    .test_bist_start (test_bist_start), \
    .test_bist_done (out[1138]), \
    .test_bist_fail (out[1139])

module check (
  input logic clk,
  input logic rst_n,
  input logic cmd_valid,
  input logic cmd_kind,
  input logic [127:0] cmd_data,
  input logic apb_pclk,
  input logic apb_presetn,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic eng0_bat_credit,
  input logic eng0_prim_valid,
  input logic [255:0] eng0_prim_data,
  input logic [9:0] eng0_prim_seq,
  input logic eng0_prim_last,
  input logic eng0_prim_empty,
  input logic eng1_bat_credit,
  input logic eng1_prim_valid,
  input logic [255:0] eng1_prim_data,
  input logic [9:0] eng1_prim_seq,
  input logic eng1_prim_last,
  input logic eng1_prim_empty,
  input logic eng2_bat_credit,
  input logic eng2_prim_valid,
  input logic [255:0] eng2_prim_data,
  input logic [9:0] eng2_prim_seq,
  input logic eng2_prim_last,
  input logic eng2_prim_empty,
  input logic eng3_bat_credit,
  input logic eng3_prim_valid,
  input logic [255:0] eng3_prim_data,
  input logic [9:0] eng3_prim_seq,
  input logic eng3_prim_last,
  input logic eng3_prim_empty,
  input logic rast_ready,
  input logic test_mode,
  input logic test_scan_en,
  input logic [16:0] test_scan_in,
  input logic test_bist_mode,
  input logic test_bist_start
);

  logic [1139:0] gold_out;
  logic [1139:0] gate_out;

  gold gold (`UNIT_PORTS(gold_out));

  gate gate (`UNIT_PORTS(gate_out));
  // Rising edges of each clock, and the APB3 phases
  wire apb_pready_seen = gold_out[33];

`include "apb_phases.svh"

  logic clk_q = 1'b1;
  logic clk_edge;

  assign clk_edge = clk & ~clk_q;

  // Both resets held low from power-up for two rising edges of their own clock
  logic [1:0] core_edges = 2'd0;
  logic [1:0] apb_edges = 2'd0;

  always @($global_clock) begin
    clk_q <= clk;
    if (clk_edge && core_edges != 2'd2)
      core_edges <= core_edges + 2'd1;
    if (apb_edge && apb_edges != 2'd2)
      apb_edges <= apb_edges + 2'd1;
  end

  always @* begin
    if (core_edges != 2'd2)
      assume (!rst_n);
    if (apb_edges != 2'd2)
      assume (!apb_presetn);
  end

  // Functional mode, with scan off
  always @* begin
    assume (!test_mode);
    assume (!test_scan_en);
  end

  always @* begin
    ports_equal: assert (gold_out == gate_out);
  end

endmodule
