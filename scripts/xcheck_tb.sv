// Four-state reset check of the scamper_top netlist
`timescale 1ns/1ps
module xcheck_tb;

  localparam int RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 400;

  // Clocks. The APB edges are offset so that they never meet a clk edge.
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  always #0.5 clk = ~clk;
  initial begin
    #0.25;
    forever #5 apb_pclk = ~apb_pclk;
  end

  // Inputs, every one at a known value from time zero
  logic          rst_n = 1'b0;
  logic          apb_presetn = 1'b0;
  logic          cmd_valid = 1'b0;
  logic          cmd_kind = 1'b0;
  logic [127:0]  cmd_data = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [3:0]    eng_bat_credit = '0;
  logic [3:0]    eng_prim_valid = '0;
  logic [255:0]  eng_prim_data = '0;
  logic [9:0]    eng_prim_seq = '0;
  logic [3:0]    eng_prim_last = '0;
  logic [3:0]    eng_prim_empty = '0;
  logic          rast_ready = 1'b1;
  logic          test_mode = 1'b0;
  logic          test_scan_en = 1'b0;
  logic [16:0]   test_scan_in = '0;
  logic          test_bist_mode = 1'b0;
  logic          test_bist_start = 1'b0;

  // Outputs
  logic          cmd_ready;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [3:0]    eng_bat_valid;
  logic [127:0]  eng_bat_data [4];
  logic [9:0]    eng_bat_seq [4];
  logic [3:0]    eng_prim_ready;
  logic          rast_valid;
  logic          rast_kind;
  logic [1:0]    rast_lane_valid;
  logic [511:0]  rast_data;
  logic [9:0]    rast_seq;
  logic [16:0]   test_scan_out;
  logic          test_bist_done;
  logic          test_bist_fail;

  scamper_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_kind         (cmd_kind),
    .cmd_data         (cmd_data),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .eng0_bat_valid   (eng_bat_valid[0]),
    .eng0_bat_data    (eng_bat_data[0]),
    .eng0_bat_seq     (eng_bat_seq[0]),
    .eng0_bat_credit  (eng_bat_credit[0]),
    .eng0_prim_valid  (eng_prim_valid[0]),
    .eng0_prim_ready  (eng_prim_ready[0]),
    .eng0_prim_data   (eng_prim_data),
    .eng0_prim_seq    (eng_prim_seq),
    .eng0_prim_last   (eng_prim_last[0]),
    .eng0_prim_empty  (eng_prim_empty[0]),
    .eng1_bat_valid   (eng_bat_valid[1]),
    .eng1_bat_data    (eng_bat_data[1]),
    .eng1_bat_seq     (eng_bat_seq[1]),
    .eng1_bat_credit  (eng_bat_credit[1]),
    .eng1_prim_valid  (eng_prim_valid[1]),
    .eng1_prim_ready  (eng_prim_ready[1]),
    .eng1_prim_data   (eng_prim_data),
    .eng1_prim_seq    (eng_prim_seq),
    .eng1_prim_last   (eng_prim_last[1]),
    .eng1_prim_empty  (eng_prim_empty[1]),
    .eng2_bat_valid   (eng_bat_valid[2]),
    .eng2_bat_data    (eng_bat_data[2]),
    .eng2_bat_seq     (eng_bat_seq[2]),
    .eng2_bat_credit  (eng_bat_credit[2]),
    .eng2_prim_valid  (eng_prim_valid[2]),
    .eng2_prim_ready  (eng_prim_ready[2]),
    .eng2_prim_data   (eng_prim_data),
    .eng2_prim_seq    (eng_prim_seq),
    .eng2_prim_last   (eng_prim_last[2]),
    .eng2_prim_empty  (eng_prim_empty[2]),
    .eng3_bat_valid   (eng_bat_valid[3]),
    .eng3_bat_data    (eng_bat_data[3]),
    .eng3_bat_seq     (eng_bat_seq[3]),
    .eng3_bat_credit  (eng_bat_credit[3]),
    .eng3_prim_valid  (eng_prim_valid[3]),
    .eng3_prim_ready  (eng_prim_ready[3]),
    .eng3_prim_data   (eng_prim_data),
    .eng3_prim_seq    (eng_prim_seq),
    .eng3_prim_last   (eng_prim_last[3]),
    .eng3_prim_empty  (eng_prim_empty[3]),
    .rast_valid       (rast_valid),
    .rast_ready       (rast_ready),
    .rast_kind        (rast_kind),
    .rast_lane_valid  (rast_lane_valid),
    .rast_data        (rast_data),
    .rast_seq         (rast_seq),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .test_scan_in     (test_scan_in),
    .test_scan_out    (test_scan_out),
    .test_bist_mode   (test_bist_mode),
    .test_bist_start  (test_bist_start),
    .test_bist_done   (test_bist_done),
    .test_bist_fail   (test_bist_fail)
  );

  // Control outputs, one bit each, under the names that the report uses
  localparam int CONTROL_COUNT = 34;
  wire [CONTROL_COUNT-1:0] control = {
    cmd_ready, eng_bat_valid, eng_prim_ready, rast_valid, rast_kind, rast_lane_valid,
    apb_pready, apb_pslverr, test_bist_done, test_bist_fail, test_scan_out};

  function automatic string control_name(int index);
    if (index < 17) return $sformatf("test_scan_out[%0d]", index);
    case (index)
      17: return "test_bist_fail";
      18: return "test_bist_done";
      19: return "apb_pslverr";
      20: return "apb_pready";
      21: return "rast_lane_valid[0]";
      22: return "rast_lane_valid[1]";
      23: return "rast_kind";
      24: return "rast_valid";
      default: ;
    endcase
    if (index < 29) return $sformatf("eng%0d_prim_ready", index - 25);
    if (index < 33) return $sformatf("eng%0d_bat_valid", index - 29);
    return "cmd_ready";
  endfunction

  // Checks at every falling clk edge once both resets are released
  logic checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  logic [CONTROL_COUNT-1:0] reported = '0;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ((^control) === 1'bx) begin
        unknown_samples++;
        for (int i = 0; i < CONTROL_COUNT; i++) begin
          if ((control[i] === 1'bx || control[i] === 1'bz) && !reported[i]) begin
            reported[i] = 1'b1;
            $display("xcheck: %s is %b at %0t ps, %0d cycles after reset", control_name(i), control[i],
                     $time, samples - 1);
          end
        end
      end
    end
  end

  // Both resets low together, APB released first
  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    #1 apb_presetn = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3 rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(posedge clk);
    $display("xcheck: %0d control outputs over %0d cycles after reset, %0d cycles with an unknown output, %0d outputs unknown",
             CONTROL_COUNT, samples, unknown_samples, $countones(reported));
    if (samples == RUN_CYCLES + 1 && unknown_samples == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
