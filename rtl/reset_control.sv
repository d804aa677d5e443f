// Reset synchronizers and the core reset pipeline
module reset_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_pclk,
  input  logic       apb_presetn,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic [3:0] part_rst_n,
  output logic       apb_rst_n
);

  logic core_sync_n;
  logic apb_sync_n;

  // Core synchronizer
  // ASAP7 scan flops have no asynchronous reset, so the raw pin goes to the
  // data input of the synchronizer and assertion waits for the clock as well.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (core_sync_n)
  );

  // Equal-depth pipeline
  // One register per destination, to be placed beside it. Keep stops synthesis
  // from merging the five copies. The core leaves reset three cycles after
  // rst_n rises.
  logic core_stage_n;
  logic [3:0] part_stage_n;

  (* keep *)
  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
  end

  for (genvar part = 0; part < 4; part++) begin : g_part_stage
    (* keep *)
    always_ff @(posedge clk) begin
      part_stage_n[part] <= core_sync_n;
    end
  end

  // APB synchronizer
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_apb_sync (
    .clk      (apb_pclk),
    .rst_n    (1'b1),
    .data_in  (apb_presetn),
    .data_out (apb_sync_n)
  );

  // Scan bypass, so that the pins control reset during capture
  assign core_rst_n = test_mode ? rst_n : core_stage_n;
  assign part_rst_n = test_mode ? {4{rst_n}} : part_stage_n;
  assign apb_rst_n = test_mode ? apb_presetn : apb_sync_n;

endmodule
