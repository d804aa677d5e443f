// Port list of the ASAP7 clock gate, kept as a box where gated flops become enabled flops
(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
