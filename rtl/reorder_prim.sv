// Primitive pipeline of the reorder partition
//
// Beats from the engine are checked against the oldest unfinished batch, culled
// against the scissor rectangle and given their tile mask over three stages, and
// the survivors take consecutive buffer entries. The ready to the engine is a
// credit count of free entries that charges every beat in flight, so the
// pipeline never stalls. A commit stage one cycle after the macro write tells
// the table and read control which entries and completions are now readable.
module reorder_prim
  import scamper_pkg::*;
#(
  parameter int DEPTH = scamper_pkg::BATCH_TABLE_DEPTH
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_scan_en,

  // Engine return
  input  logic                         eng_prim_valid,
  output logic                         eng_prim_ready,
  input  logic [PRIM_WIDTH-5:0]        eng_prim_body,
  input  logic [SEQ_WIDTH-1:0]         eng_prim_seq,
  input  logic                         eng_prim_last,
  input  logic                         eng_prim_empty,

  // Configuration
  input  logic [COORD_WIDTH-1:0]       cfg_scissor_xmin,
  input  logic [COORD_WIDTH-1:0]       cfg_scissor_xmax,
  input  logic [COORD_WIDTH-1:0]       cfg_scissor_ymin,
  input  logic [COORD_WIDTH-1:0]       cfg_scissor_ymax,
  input  logic [TILE_SHIFT_WIDTH-1:0]  cfg_tile_shift,

  // Batch allocation and entries freed by reads
  input  logic                         alloc,
  input  logic [SEQ_WIDTH-1:0]         alloc_seq,
  input  logic [1:0]                   freed,
  output logic                         seq_error,

  // Write registers at the macro pins
  output logic                         wr0_en,
  output logic [MACRO_ADDR_WIDTH-1:0]  wr0_addr,
  output logic [PRIM_WIDTH-1:0]        wr0_data,
  output logic                         wr1_en,
  output logic [MACRO_ADDR_WIDTH-1:0]  wr1_addr,
  output logic [PRIM_WIDTH-1:0]        wr1_data,

  // Commit, one cycle after the write
  output logic                         commit_fire,
  output logic                         commit_done,
  output logic [BUFFER_ADDR_WIDTH:0]   commit_ptr
);

  localparam int BODY_WIDTH = PRIM_WIDTH - 4;
  localparam int ENTRY_WIDTH = BUFFER_ADDR_WIDTH + 1;
  localparam int CHECK_WIDTH = $clog2(DEPTH + 1);

  typedef logic signed [COORD_WIDTH-1:0] coord_t;

  // Configuration registers
  coord_t                        scissor_xmin;
  coord_t                        scissor_xmax;
  coord_t                        scissor_ymin;
  coord_t                        scissor_ymax;
  logic [TILE_SHIFT_WIDTH-1:0]   tile_shift;
  logic                          scissor_empty;
  logic [COORD_WIDTH-1:0]        tile_low_bits;
  logic [COORD_WIDTH-1:0]        tile_parity_bit;

  always_ff @(posedge clk) begin
    scissor_xmin <= cfg_scissor_xmin;
    scissor_xmax <= cfg_scissor_xmax;
    scissor_ymin <= cfg_scissor_ymin;
    scissor_ymax <= cfg_scissor_ymax;
    tile_shift <= cfg_tile_shift;
    scissor_empty <= (scissor_xmin > scissor_xmax) | (scissor_ymin > scissor_ymax);
    for (int i = 0; i < COORD_WIDTH; i++) begin
      tile_low_bits[i] <= i < int'(tile_shift);
      tile_parity_bit[i] <= i == int'(tile_shift);
    end
  end

  // Input register
  logic                  in_take;
  logic                  in_clk;
  logic                  in_valid;
  logic [BODY_WIDTH-1:0] in_body;
  logic [SEQ_WIDTH-1:0]  in_seq;
  logic                  in_last;
  logic                  in_empty;

  assign in_take = eng_prim_valid & eng_prim_ready;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_take),
    .test_enable (test_scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_body <= eng_prim_body;
    in_seq <= eng_prim_seq;
    in_last <= eng_prim_last;
    in_empty <= eng_prim_empty;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= in_take;
  end

  // Sequence check
  logic [SEQ_WIDTH-1:0]   expect_seq;
  logic [CHECK_WIDTH-1:0] unchecked;
  logic                   expect_valid;
  logic                   seq_match;
  logic                   check_done;

  assign expect_valid = unchecked != '0;
  assign seq_match = expect_valid & (in_seq == expect_seq);
  assign check_done = in_valid & seq_match & in_last;

  // Batches of one partition are numbered s, s + 4, s + 8 and so on, so the
  // expected number steps by four and is reloaded only from an empty table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unchecked <= '0;
      expect_seq <= '0;
      seq_error <= 1'b0;
    end else begin
      unchecked <= unchecked + CHECK_WIDTH'(alloc) - CHECK_WIDTH'(check_done);
      if (check_done)
        expect_seq <= expect_seq + SEQ_WIDTH'(ENGINE_COUNT);
      else if (alloc && !expect_valid)
        expect_seq <= alloc_seq;
      seq_error <= in_valid & ~seq_match;
    end
  end

  // Scissor and order compares
  coord_t     in_x [3];
  coord_t     in_y [3];
  logic [2:0] x_below;
  logic [2:0] x_above;
  logic [2:0] y_below;
  logic [2:0] y_above;
  logic [2:0] x_order;
  logic [2:0] y_order;
  logic       in_cull;
  logic       in_keep;

  assign in_x[0] = in_body[23:8];
  assign in_y[0] = in_body[47:32];
  assign in_x[1] = in_body[103:88];
  assign in_y[1] = in_body[127:112];
  assign in_x[2] = in_body[183:168];
  assign in_y[2] = in_body[207:192];

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      x_below[v] = in_x[v] < scissor_xmin;
      x_above[v] = in_x[v] > scissor_xmax;
      y_below[v] = in_y[v] < scissor_ymin;
      y_above[v] = in_y[v] > scissor_ymax;
    end
  end

  assign x_order[0] = in_x[0] < in_x[1];
  assign x_order[1] = in_x[0] < in_x[2];
  assign x_order[2] = in_x[1] < in_x[2];
  assign y_order[0] = in_y[0] < in_y[1];
  assign y_order[1] = in_y[0] < in_y[2];
  assign y_order[2] = in_y[1] < in_y[2];

  assign in_cull = scissor_empty | (&x_below) | (&x_above) | (&y_below) | (&y_above);
  assign in_keep = in_valid & seq_match & ~in_empty & ~in_cull;

  // Stage 1
  logic                  stage1_clk;
  logic                  stage1_keep;
  logic                  stage1_done;
  logic                  stage1_drop;
  logic [BODY_WIDTH-1:0] stage1_body;
  logic                  stage1_x_below;
  logic                  stage1_x_above;
  logic                  stage1_y_below;
  logic                  stage1_y_above;
  logic [2:0]            stage1_x_order;
  logic [2:0]            stage1_y_order;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_body <= in_body;
    stage1_x_below <= |x_below;
    stage1_x_above <= |x_above;
    stage1_y_below <= |y_below;
    stage1_y_above <= |y_above;
    stage1_x_order <= x_order;
    stage1_y_order <= y_order;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_keep <= 1'b0;
      stage1_done <= 1'b0;
      stage1_drop <= 1'b0;
    end else begin
      stage1_keep <= in_keep;
      stage1_done <= check_done;
      stage1_drop <= in_valid & ~in_keep;
    end
  end

  // Bounding box clipped to the scissor
  coord_t stage1_x [3];
  coord_t stage1_y [3];
  coord_t x_least;
  coord_t x_most;
  coord_t y_least;
  coord_t y_most;
  coord_t clip_xl;
  coord_t clip_xh;
  coord_t clip_yl;
  coord_t clip_yh;

  assign stage1_x[0] = stage1_body[23:8];
  assign stage1_y[0] = stage1_body[47:32];
  assign stage1_x[1] = stage1_body[103:88];
  assign stage1_y[1] = stage1_body[127:112];
  assign stage1_x[2] = stage1_body[183:168];
  assign stage1_y[2] = stage1_body[207:192];

  always_comb begin
    if (stage1_x_order[0] && stage1_x_order[1])
      x_least = stage1_x[0];
    else if (!stage1_x_order[0] && stage1_x_order[2])
      x_least = stage1_x[1];
    else
      x_least = stage1_x[2];

    if (!stage1_x_order[0] && !stage1_x_order[1])
      x_most = stage1_x[0];
    else if (stage1_x_order[0] && !stage1_x_order[2])
      x_most = stage1_x[1];
    else
      x_most = stage1_x[2];

    if (stage1_y_order[0] && stage1_y_order[1])
      y_least = stage1_y[0];
    else if (!stage1_y_order[0] && stage1_y_order[2])
      y_least = stage1_y[1];
    else
      y_least = stage1_y[2];

    if (!stage1_y_order[0] && !stage1_y_order[1])
      y_most = stage1_y[0];
    else if (stage1_y_order[0] && !stage1_y_order[2])
      y_most = stage1_y[1];
    else
      y_most = stage1_y[2];
  end

  // A vertex below the minimum means the least coordinate is below it too
  assign clip_xl = stage1_x_below ? scissor_xmin : x_least;
  assign clip_xh = stage1_x_above ? scissor_xmax : x_most;
  assign clip_yl = stage1_y_below ? scissor_ymin : y_least;
  assign clip_yh = stage1_y_above ? scissor_ymax : y_most;

  // Stage 2
  logic                  stage2_clk;
  logic                  stage2_keep;
  logic                  stage2_done;
  logic [BODY_WIDTH-1:0] stage2_body;
  coord_t                stage2_xl;
  coord_t                stage2_xh;
  coord_t                stage2_yl;
  coord_t                stage2_yh;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_keep),
    .test_enable (test_scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_body <= stage1_body;
    stage2_xl <= clip_xl;
    stage2_xh <= clip_xh;
    stage2_yl <= clip_yl;
    stage2_yh <= clip_yh;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_keep <= 1'b0;
      stage2_done <= 1'b0;
    end else begin
      stage2_keep <= stage1_keep;
      stage2_done <= stage1_done;
    end
  end

  // Tile mask
  logic       x_split;
  logic       y_split;
  logic       x_parity;
  logic       y_parity;
  logic [1:0] x_has;
  logic [1:0] y_has;
  logic [3:0] tile_mask;

  assign x_split = |((stage2_xl ^ stage2_xh) & ~tile_low_bits);
  assign y_split = |((stage2_yl ^ stage2_yh) & ~tile_low_bits);
  assign x_parity = |(stage2_xl & tile_parity_bit);
  assign y_parity = |(stage2_yl & tile_parity_bit);
  assign x_has[0] = x_split | ~x_parity;
  assign x_has[1] = x_split | x_parity;
  assign y_has[0] = y_split | ~y_parity;
  assign y_has[1] = y_split | y_parity;
  assign tile_mask[0] = x_has[0] & y_has[0];
  assign tile_mask[1] = x_has[1] & y_has[0];
  assign tile_mask[2] = x_has[0] & y_has[1];
  assign tile_mask[3] = x_has[1] & y_has[1];

  // Write address and bank registers
  logic [ENTRY_WIDTH-1:0] write_ptr;
  logic                   write_done;
  logic                   load0;
  logic                   load1;
  logic                   wr0_clk;
  logic                   wr1_clk;

  assign load0 = stage2_keep & ~write_ptr[0];
  assign load1 = stage2_keep & write_ptr[0];

  clock_gate u_wr0_gate (
    .clk         (clk),
    .enable      (load0),
    .test_enable (test_scan_en),
    .gated_clk   (wr0_clk)
  );

  clock_gate u_wr1_gate (
    .clk         (clk),
    .enable      (load1),
    .test_enable (test_scan_en),
    .gated_clk   (wr1_clk)
  );

  always_ff @(posedge wr0_clk) begin
    wr0_addr <= write_ptr[BUFFER_ADDR_WIDTH-1:1];
    wr0_data <= {tile_mask, stage2_body};
  end

  always_ff @(posedge wr1_clk) begin
    wr1_addr <= write_ptr[BUFFER_ADDR_WIDTH-1:1];
    wr1_data <= {tile_mask, stage2_body};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      write_done <= 1'b0;
      wr0_en <= 1'b0;
      wr1_en <= 1'b0;
    end else begin
      write_ptr <= write_ptr + ENTRY_WIDTH'(stage2_keep);
      write_done <= stage2_done;
      wr0_en <= load0;
      wr1_en <= load1;
    end
  end

  // Commit stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_fire <= 1'b0;
      commit_done <= 1'b0;
      commit_ptr <= '0;
    end else begin
      commit_fire <= wr0_en | wr1_en;
      commit_done <= write_done;
      commit_ptr <= write_ptr;
    end
  end

  // Free-entry credits and ready
  logic [ENTRY_WIDTH-1:0] room;
  logic [ENTRY_WIDTH-1:0] room_gain;
  logic [ENTRY_WIDTH-1:0] room_next;

  assign room_gain = ENTRY_WIDTH'(stage1_drop) + ENTRY_WIDTH'(freed[1]) + ENTRY_WIDTH'(freed[0]);
  assign room_next = room + room_gain - ENTRY_WIDTH'(in_valid);

  // room_next does not count a beat taken at the end of this cycle, so the
  // next cycle's ready needs two free entries after a take and one without.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= ENTRY_WIDTH'(BUFFER_ENTRIES);
      eng_prim_ready <= 1'b0;
    end else begin
      room <= room_next;
      eng_prim_ready <= (|room_next[ENTRY_WIDTH-1:1]) | (room_next[0] & ~in_take);
    end
  end

endmodule
