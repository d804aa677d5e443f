// Two-stage synchronizer with a late input, for the crossing testbench only

package crossing_delay_pkg;

  // Input delays are drawn again whenever trial changes
  int unsigned trial;
  int unsigned seed;
  int unsigned delays[string];

  localparam int unsigned MAX_DELAY_PS = 500;

  // Hash of seed, trial and instance path. A quarter of the draws take each
  // end of the range, because the widest skew between two crossings is the
  // one most likely to show a fault.
  function automatic int unsigned delay_ps(string path);
    int unsigned hash;
    hash = 32'h811C_9DC5 ^ seed ^ (trial * 32'h9E37_79B9);
    for (int i = 0; i < path.len(); i++)
      hash = (hash ^ path.getc(i)) * 32'h0100_0193;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    case (hash % 4)
      0: return 0;
      1: return MAX_DELAY_PS;
      default: return (hash / 4) % (MAX_DELAY_PS + 1);
    endcase
  endfunction

endpackage

module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  string path;
  int unsigned input_delay_ps;
  logic data_late;
  logic stage1;
  logic stage2;

  initial path = $sformatf("%m");

  always @(crossing_delay_pkg::trial) begin
    input_delay_ps = crossing_delay_pkg::delay_ps(path);
    crossing_delay_pkg::delays[path] = input_delay_ps;
  end

  // Route from the launching flop
  always @(data_in) data_late <= #(input_delay_ps / 1000.0) data_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= data_late;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
