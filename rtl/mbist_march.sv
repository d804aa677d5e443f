// March C- memory BIST for a group of two-port macros
//
// Every macro of the group sees the same writes and reads: ascending write 0,
// ascending read 0 and write 1, ascending read 1 and write 0, descending read 0
// and write 1, descending read 1 and write 0, ascending read 0. An address is
// read on the read port and written on the write port one cycle later, while
// the next address is read, so each element takes one cycle an address. One
// idle cycle between elements keeps the first read of an element off the edge
// of the last write, which matters where the direction turns. The whole test
// takes 6 x 129 cycles plus three to drain.
module mbist_march #(
  parameter int MACROS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic                 wr_en,
  output logic [6:0]           wr_addr,
  output logic [63:0]          wr_data,
  output logic                 rd_en,
  output logic [6:0]           rd_addr,
  input  logic [MACROS*64-1:0] rd_data,
  output logic [MACROS-1:0]    fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] FINISHED = 3'd6;

  logic [2:0] element;
  logic [6:0] step;
  logic       pause;
  logic       issue;
  logic       descending;
  logic       write_pending;
  logic       write_bit_pending;
  logic       read_expect;
  logic       write_bit;
  logic       check;
  logic       check_expect;

  assign issue = busy & ~pause & (element != FINISHED);
  assign descending = (element == 3'd3) | (element == 3'd4);

  // Element sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      element <= '0;
      step <= '0;
      pause <= 1'b0;
    end else begin
      if (!busy && !done && start) begin
        busy <= 1'b1;
        element <= '0;
        step <= '0;
        pause <= 1'b0;
      end else if (issue) begin
        step <= step + 1'b1;
        if (step == 7'd127) begin
          element <= element + 1'b1;
          pause <= 1'b1;
        end
      end else begin
        pause <= 1'b0;
      end
      if (busy && element == FINISHED && !pause && !rd_en && !write_pending && !wr_en && !check) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Read, then write of the same address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      write_pending <= 1'b0;
      write_bit_pending <= 1'b0;
      read_expect <= 1'b0;
      wr_en <= 1'b0;
      wr_addr <= '0;
      write_bit <= 1'b0;
    end else begin
      rd_en <= issue & (element != 3'd0);
      rd_addr <= descending ? ~step : step;
      write_pending <= issue & (element != LAST_ELEMENT);
      write_bit_pending <= element[0];
      read_expect <= ~element[0];
      wr_en <= write_pending;
      wr_addr <= rd_addr;
      write_bit <= write_bit_pending;
    end
  end

  assign wr_data = {64{write_bit}};

  // Compare, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      check_expect <= 1'b0;
      fail <= '0;
    end else begin
      check <= rd_en;
      check_expect <= read_expect;
      for (int m = 0; m < MACROS; m++)
        fail[m] <= fail[m] | (check & (|(rd_data[m*64 +: 64] ^ {64{check_expect}})));
    end
  end

endmodule
