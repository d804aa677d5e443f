// State-bundle FIFO: 256 render-state words in four 128 x 64 macros
//
// Row 0 holds words 0 to 127 and row 1 words 128 to 255, and each row is two
// macros wide. A read requested in cycle t reaches the word register in cycle
// t + 3, where the merge slots it into the beat it reserved in cycle t. A word
// can be read from the cycle after its macro write, so the two ports never meet
// on one address.
module state_fifo
  import scamper_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Write side, from the broadcast register
  input  logic                     write,
  input  logic [STATE_WIDTH-1:0]   write_data,
  output logic                     full,
  output logic                     nearly_full,
  output logic                     empty,

  // Read side, to the merge
  input  logic                     read,
  output logic                     word_ready,
  output logic [STATE_WIDTH-1:0]   word,

  // Memory BIST
  input  logic                     bist_mode,
  input  logic                     bist_start,
  output logic                     bist_done,
  output logic [3:0]               bist_fail
);

  localparam int ADDR_WIDTH = $clog2(STATE_FIFO_ENTRIES);
  localparam int COUNT_WIDTH = ADDR_WIDTH + 1;

  logic [ADDR_WIDTH-1:0]        write_ptr;
  logic [ADDR_WIDTH-1:0]        read_ptr;
  logic [COUNT_WIDTH-1:0]       used;
  logic [COUNT_WIDTH-1:0]       used_next;
  logic [COUNT_WIDTH-1:0]       readable;

  // Registers beside the macros
  logic [1:0]                   macro_wr_en;
  logic [MACRO_ADDR_WIDTH-1:0]  macro_wr_addr;
  logic [STATE_WIDTH-1:0]       macro_wr_data;
  logic [1:0]                   macro_rd_en;
  logic [MACRO_ADDR_WIDTH-1:0]  macro_rd_addr;
  logic                         row1_selected;

  logic [MACRO_BITS-1:0]        row0_slice0_data;
  logic [MACRO_BITS-1:0]        row0_slice1_data;
  logic [MACRO_BITS-1:0]        row1_slice0_data;
  logic [MACRO_BITS-1:0]        row1_slice1_data;

  // BIST port
  logic                         bist_wr_en;
  logic [MACRO_ADDR_WIDTH-1:0]  bist_wr_addr;
  logic [MACRO_BITS-1:0]        bist_wr_data;
  logic                         bist_rd_en;
  logic [MACRO_ADDR_WIDTH-1:0]  bist_rd_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                         bist_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  // Occupancy
  assign used_next = used + COUNT_WIDTH'(write) - COUNT_WIDTH'(read);
  assign word_ready = readable != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      readable <= '0;
      full <= 1'b0;
      nearly_full <= 1'b0;
      empty <= 1'b1;
    end else begin
      used <= used_next;
      readable <= readable + COUNT_WIDTH'(|macro_wr_en) - COUNT_WIDTH'(read);
      full <= used_next == COUNT_WIDTH'(STATE_FIFO_ENTRIES);
      nearly_full <= used_next >= COUNT_WIDTH'(STATE_FIFO_ENTRIES - 1);
      empty <= used_next == '0;
    end
  end

  // Write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      macro_wr_en <= '0;
    end else begin
      macro_wr_en[0] <= write & ~write_ptr[ADDR_WIDTH-1];
      macro_wr_en[1] <= write & write_ptr[ADDR_WIDTH-1];
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      macro_wr_addr <= write_ptr[MACRO_ADDR_WIDTH-1:0];
      macro_wr_data <= write_data;
    end
  end

  // Read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      macro_rd_en <= '0;
      row1_selected <= 1'b0;
    end else begin
      macro_rd_en[0] <= read & ~read_ptr[ADDR_WIDTH-1];
      macro_rd_en[1] <= read & read_ptr[ADDR_WIDTH-1];
      if (read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (|macro_rd_en) begin
        row1_selected <= macro_rd_en[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      macro_rd_addr <= read_ptr[MACRO_ADDR_WIDTH-1:0];
    end
  end

  // Word register, one row mux behind the macros
  always_ff @(posedge clk) begin
    word <= row1_selected ? {row1_slice1_data, row1_slice0_data} : {row0_slice1_data, row0_slice0_data};
  end

  // Macros
  sram_2p_wrap u_row0_slice0 (
    .clk          (clk),
    .wr_en        (macro_wr_en[0]),
    .wr_addr      (macro_wr_addr),
    .wr_data      (macro_wr_data[MACRO_BITS-1:0]),
    .rd_en        (macro_rd_en[0]),
    .rd_addr      (macro_rd_addr),
    .rd_data      (row0_slice0_data),
    .bist_mode    (bist_mode),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_wrap u_row0_slice1 (
    .clk          (clk),
    .wr_en        (macro_wr_en[0]),
    .wr_addr      (macro_wr_addr),
    .wr_data      (macro_wr_data[2*MACRO_BITS-1:MACRO_BITS]),
    .rd_en        (macro_rd_en[0]),
    .rd_addr      (macro_rd_addr),
    .rd_data      (row0_slice1_data),
    .bist_mode    (bist_mode),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_wrap u_row1_slice0 (
    .clk          (clk),
    .wr_en        (macro_wr_en[1]),
    .wr_addr      (macro_wr_addr),
    .wr_data      (macro_wr_data[MACRO_BITS-1:0]),
    .rd_en        (macro_rd_en[1]),
    .rd_addr      (macro_rd_addr),
    .rd_data      (row1_slice0_data),
    .bist_mode    (bist_mode),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_wrap u_row1_slice1 (
    .clk          (clk),
    .wr_en        (macro_wr_en[1]),
    .wr_addr      (macro_wr_addr),
    .wr_data      (macro_wr_data[2*MACRO_BITS-1:MACRO_BITS]),
    .rd_en        (macro_rd_en[1]),
    .rd_addr      (macro_rd_addr),
    .rd_data      (row1_slice1_data),
    .bist_mode    (bist_mode),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  // BIST, macro order as in the BIST fail map
  mbist_march #(
    .MACROS (4)
  ) u_bist (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (bist_start),
    .busy    (bist_busy),
    .done    (bist_done),
    .wr_en   (bist_wr_en),
    .wr_addr (bist_wr_addr),
    .wr_data (bist_wr_data),
    .rd_en   (bist_rd_en),
    .rd_addr (bist_rd_addr),
    .rd_data ({row1_slice1_data, row1_slice0_data, row0_slice1_data, row0_slice0_data}),
    .fail    (bist_fail)
  );

  // BIST select check
  // The paths from bist_mode through the BIST muxes are timed over two
  // cycles, so no macro port may be used in the cycle after it changes.
`ifndef SYNTHESIS
  always @(posedge clk) begin
    assert (!(rst_n && $past(rst_n) && bist_mode != $past(bist_mode))
            || !(macro_wr_en != '0 || macro_rd_en != '0 || bist_wr_en || bist_rd_en));
  end
`endif

endmodule
