// Batch splitter: command buffer, sequence numbers, link credits and the open gap
//
// Commands wait in a two-entry buffer and leave it strictly in arrival order. A
// descriptor takes the next sequence number s and is issued to partition s mod 4
// when that link holds a credit and that partition has a free batch-table entry.
// A state word goes to the state-bundle FIFO over the same broadcast register and
// counts into the open gap, which the next descriptor takes and clears.
module batch_splitter
  import scamper_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Command front end
  input  logic                                    cmd_valid,
  output logic                                    cmd_ready,
  input  logic                                    cmd_kind,
  input  logic [DESC_WIDTH-1:0]                   cmd_data,

  // Configuration fence
  input  logic                                    fence,
  output logic                                    drained,
  output logic                                    idle,
  output logic                                    retired,

  // Descriptor broadcast
  output logic [ENGINE_COUNT-1:0]                 desc_valid,
  output logic [DESC_WIDTH-1:0]                   desc_data,
  output logic [SEQ_WIDTH-1:0]                    desc_seq,
  output logic [GAP_WIDTH-1:0]                    desc_gap,

  // Partition returns
  input  logic [ENGINE_COUNT-1:0]                 credit_return,
  input  logic [ENGINE_COUNT-1:0]                 batch_retire,

  // State-bundle FIFO, write data on desc_data
  output logic                                    state_write,
  input  logic                                    state_full,
  input  logic                                    state_nearly_full,
  input  logic                                    state_empty,

  // Merge
  input  logic                                    trail_emit,
  output logic                                    gap_open,
  input  logic                                    merge_empty
);

  localparam int CREDIT_WIDTH = $clog2(ENGINE_CREDITS + 1);
  localparam int FREE_WIDTH = $clog2(BATCH_TABLE_DEPTH + 1);

  // Command buffer, entry 0 is the head
  logic [1:0]                  buffer_valid;
  logic [1:0]                  buffer_kind;
  logic [1:0][DESC_WIDTH-1:0]  buffer_data;
  logic                        accept;
  logic                        pop;
  logic                        pop_state;
  logic                        pop_desc;
  logic                        head_load_cmd;
  logic [1:0]                  buffer_valid_next;

  // Issue state
  logic [SEQ_WIDTH-1:0]                       next_seq;
  logic [ENGINE_COUNT-1:0]                    target;
  logic [ENGINE_COUNT-1:0]                    issue;
  logic [ENGINE_COUNT-1:0][CREDIT_WIDTH-1:0]  credit;
  logic [ENGINE_COUNT-1:0][FREE_WIDTH-1:0]    free;
  logic [ENGINE_COUNT-1:0][FREE_WIDTH-1:0]    free_next;
  logic [ENGINE_COUNT-1:0]                    link_open;
  logic                                       fifo_full;
  logic                                       tables_empty_next;

  // Open gap
  logic [GAP_WIDTH-1:0]        gap;
  logic [GAP_WIDTH-1:0]        gap_after_emit;
  logic [GAP_WIDTH-1:0]        gap_next;
  logic                        drained_next;

  // Buffer pops
  assign accept = cmd_valid & cmd_ready;

  // The write issued last cycle is not in the FIFO's count yet.
  assign fifo_full = state_full | (state_nearly_full & state_write);

  always_comb begin
    target = '0;
    target[next_seq[1:0]] = 1'b1;
  end

  always_comb begin
    for (int n = 0; n < ENGINE_COUNT; n++) begin
      link_open[n] = (credit[n] != '0) && (free[n] != '0);
    end
  end

  assign pop_state = buffer_valid[0] & buffer_kind[0] & ~fifo_full;
  assign pop_desc = buffer_valid[0] & ~buffer_kind[0] & |(target & link_open);
  assign pop = pop_state | pop_desc;
  assign issue = target & {ENGINE_COUNT{pop_desc}};

  // Buffer shift
  assign head_load_cmd = accept & ~buffer_valid[1] & (~buffer_valid[0] | pop);
  assign buffer_valid_next[0] = buffer_valid[1] | (buffer_valid[0] & ~pop) | accept;
  assign buffer_valid_next[1] = (buffer_valid[1] & ~pop) | (accept & buffer_valid[0] & ~head_load_cmd);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      cmd_ready <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      cmd_ready <= ~fence & ~buffer_valid_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_valid[1] && pop) begin
      buffer_kind[0] <= buffer_kind[1];
      buffer_data[0] <= buffer_data[1];
    end else if (head_load_cmd) begin
      buffer_kind[0] <= cmd_kind;
      buffer_data[0] <= cmd_data;
    end
    if (accept && !head_load_cmd) begin
      buffer_kind[1] <= cmd_kind;
      buffer_data[1] <= cmd_data;
    end
  end

  // Credits and free batch-table entries
  always_comb begin
    for (int n = 0; n < ENGINE_COUNT; n++) begin
      free_next[n] = free[n] - FREE_WIDTH'(issue[n]) + FREE_WIDTH'(batch_retire[n]);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < ENGINE_COUNT; n++) begin
      if (!rst_n) begin
        credit[n] <= CREDIT_WIDTH'(ENGINE_CREDITS);
        free[n] <= FREE_WIDTH'(BATCH_TABLE_DEPTH);
      end else begin
        credit[n] <= credit[n] - CREDIT_WIDTH'(issue[n]) + CREDIT_WIDTH'(credit_return[n]);
        free[n] <= free_next[n];
      end
    end
  end

  // Sequence number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
    end else if (pop_desc) begin
      next_seq <= next_seq + 1'b1;
    end
  end

  // Open gap
  assign gap_after_emit = gap - GAP_WIDTH'(trail_emit);
  assign gap_next = pop_desc ? '0 : gap_after_emit + GAP_WIDTH'(pop_state);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
      gap_open <= 1'b0;
    end else begin
      gap <= gap_next;
      gap_open <= gap_next != '0;
    end
  end

  // Broadcast register
  // State words ride the descriptor bus to the FIFO at the east end, so the
  // strip carries no second 128-bit bus.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= '0;
      state_write <= 1'b0;
    end else begin
      desc_valid <= issue;
      state_write <= pop_state;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      desc_data <= buffer_data[0];
    end
    if (pop_desc) begin
      desc_seq <= next_seq;
      desc_gap <= gap_after_emit;
    end
  end

  // Drained and idle
  // A command can still be accepted in the first cycle of the fence, so drained
  // also needs cmd_ready low and the buffer empty after this cycle.
  always_comb begin
    tables_empty_next = 1'b1;
    for (int n = 0; n < ENGINE_COUNT; n++) begin
      tables_empty_next &= free_next[n] == FREE_WIDTH'(BATCH_TABLE_DEPTH);
    end
  end

  assign drained_next = fence & ~cmd_ready & ~buffer_valid_next[0] & tables_empty_next;

  // No command, state word or descriptor, left in the input buffer and every
  // issued batch retired, fence or not, for the DRAINED status bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
      idle <= 1'b0;
      retired <= 1'b0;
    end else begin
      drained <= drained_next;
      idle <= drained_next & ~state_write & state_empty & (gap_next == '0) & merge_empty;
      retired <= ~buffer_valid_next[0] & tables_empty_next;
    end
  end

endmodule
