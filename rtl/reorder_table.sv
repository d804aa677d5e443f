// Batch table of the reorder partition
//
// Entries are allocated in order from the descriptor broadcast, completed in
// order by the commit stage and freed in order when the head's last pair is
// read. The entry state lives in two counters, so an entry holds only its
// leading state-word count and the buffer pointer just past its last survivor.
// The head's count and end pointer are copied into registers from the table.
module reorder_table
  import scamper_pkg::*;
#(
  parameter int DEPTH = scamper_pkg::BATCH_TABLE_DEPTH
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_scan_en,

  // Allocation
  input  logic                       alloc,
  input  logic [GAP_WIDTH-1:0]       alloc_gap,

  // Completion from the commit stage
  input  logic                       commit_done,
  input  logic [BUFFER_ADDR_WIDTH:0] commit_ptr,

  // Retire
  input  logic                       rd_en,
  input  logic                       last_pair,
  output logic                       batch_retire,

  // Head batch
  output logic                       head_exists_next,
  output logic                       head_done,
  output logic [GAP_WIDTH-1:0]       head_gap,
  output logic [BUFFER_ADDR_WIDTH:0] head_end
);

  localparam int ENTRY_WIDTH = BUFFER_ADDR_WIDTH + 1;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

  logic [INDEX_WIDTH-1:0] alloc_index;
  logic [INDEX_WIDTH-1:0] done_index;
  logic [INDEX_WIDTH-1:0] head_index;
  logic [INDEX_WIDTH-1:0] head_index_next;
  logic [COUNT_WIDTH-1:0] used_count;
  logic [COUNT_WIDTH-1:0] done_count;
  logic [COUNT_WIDTH-1:0] used_hold;
  logic [COUNT_WIDTH-1:0] used_less;
  logic [COUNT_WIDTH-1:0] done_hold;
  logic [COUNT_WIDTH-1:0] done_less;
  logic                   retire;

  logic [GAP_WIDTH-1:0]   entry_gap [DEPTH];
  logic [ENTRY_WIDTH-1:0] entry_end [DEPTH];

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   gap_clk;
    logic                   end_clk;
    logic [GAP_WIDTH-1:0]   gap;
    logic [ENTRY_WIDTH-1:0] stop;

    clock_gate u_gap_gate (
      .clk         (clk),
      .enable      (alloc && alloc_index == INDEX_WIDTH'(i)),
      .test_enable (test_scan_en),
      .gated_clk   (gap_clk)
    );

    clock_gate u_end_gate (
      .clk         (clk),
      .enable      (commit_done && done_index == INDEX_WIDTH'(i)),
      .test_enable (test_scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge gap_clk) begin
      gap <= alloc_gap;
    end

    always_ff @(posedge end_clk) begin
      stop <= commit_ptr;
    end

    assign entry_gap[i] = gap;
    assign entry_end[i] = stop;
  end

  // Pointers and counts
  assign retire = rd_en & last_pair;
  assign head_index_next = head_index == LAST_INDEX ? '0 : head_index + 1'b1;
  assign used_hold = used_count + COUNT_WIDTH'(alloc);
  assign used_less = used_hold - 1'b1;
  assign done_hold = done_count + COUNT_WIDTH'(commit_done);
  assign done_less = done_hold - 1'b1;

  // rd_en arrives late, so it only selects between values formed beforehand
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_index <= '0;
      done_index <= '0;
      head_index <= '0;
      used_count <= '0;
      done_count <= '0;
      batch_retire <= 1'b0;
    end else begin
      if (alloc)
        alloc_index <= alloc_index == LAST_INDEX ? '0 : alloc_index + 1'b1;
      if (commit_done)
        done_index <= done_index == LAST_INDEX ? '0 : done_index + 1'b1;
      head_index <= retire ? head_index_next : head_index;
      used_count <= retire ? used_less : used_hold;
      done_count <= retire ? done_less : done_hold;
      batch_retire <= retire;
    end
  end

  // Head registers
  logic table_empty;
  logic head_incomplete;

  assign table_empty = used_count == '0;
  assign head_incomplete = done_count == '0;
  assign head_exists_next = ~table_empty | alloc;
  assign head_done = ~head_incomplete;

  // A new head is read from the table, an allocation into an empty table and
  // the completion of an unfinished head are taken from their inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_gap <= '0;
      head_end <= '0;
    end else begin
      if (table_empty)
        head_gap <= alloc ? alloc_gap : '0;
      else
        head_gap <= entry_gap[head_index];
      if (head_incomplete)
        head_end <= commit_ptr;
      else
        head_end <= entry_end[head_index];
    end
  end

  // Protocol checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc && used_count == COUNT_WIDTH'(DEPTH)));
      assert (!(commit_done && used_count == done_count));
      assert (!(retire && head_incomplete));
    end
  end

endmodule
