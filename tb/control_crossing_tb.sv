// BIST status across the clk to apb_pclk crossing of scamper_control
module control_crossing_tb;
  import scamper_pkg::*;

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam int MACRO_COUNT = 36;
  localparam int PRINT_LIMIT = 40;

  // A read shows the core as it was up to four apb_pclk cycles earlier, and
  // a crossing may take up to 1 ns more
  localparam realtime STATUS_LAG = 41.0;

  // Clocks
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  int unsigned apb_shift_ps = 0;

  always #0.5 clk = ~clk;

  initial begin
    forever begin
      #5 apb_pclk = 1'b1;
      #5 apb_pclk = 1'b0;
      if (apb_shift_ps != 0) begin
        #(apb_shift_ps / 1000.0);
        apb_shift_ps = 0;
      end
    end
  end

  // Device under test
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic fence;
  logic [COORD_WIDTH-1:0] cfg_scissor_xmin;
  logic [COORD_WIDTH-1:0] cfg_scissor_xmax;
  logic [COORD_WIDTH-1:0] cfg_scissor_ymin;
  logic [COORD_WIDTH-1:0] cfg_scissor_ymax;
  logic [TILE_SHIFT_WIDTH-1:0] cfg_tile_shift;
  logic test_bist_done;
  logic test_bist_fail;
  logic bist_mode;
  logic bist_start;
  logic [3:0] part_bist_done = '0;
  logic [31:0] part_bist_fail = '0;
  logic fifo_bist_done = 1'b0;
  logic [3:0] fifo_bist_fail = '0;

  scamper_control u_control (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .apb_pclk         (apb_pclk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .fence            (fence),
    .drained          (1'b1),
    .idle             (1'b1),
    .retired          (1'b1),
    .cfg_scissor_xmin (cfg_scissor_xmin),
    .cfg_scissor_xmax (cfg_scissor_xmax),
    .cfg_scissor_ymin (cfg_scissor_ymin),
    .cfg_scissor_ymax (cfg_scissor_ymax),
    .cfg_tile_shift   (cfg_tile_shift),
    .seq_error        ('0),
    .test_bist_mode   (1'b0),
    .test_bist_start  (1'b0),
    .test_bist_done   (test_bist_done),
    .test_bist_fail   (test_bist_fail),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .part_bist_done   (part_bist_done),
    .part_bist_fail   (part_bist_fail),
    .fifo_bist_done   (fifo_bist_done),
    .fifo_bist_fail   (fifo_bist_fail)
  );

  // Trial state
  int trial;
  int violations = 0;
  int reads = 0;
  bit trial_reported;
  bit [MACRO_COUNT-1:0] expected_map;
  bit expect_fail;
  bit core_reset_taken;
  bit bist_responding;
  realtime done_time;
  int unsigned apb_phase_ps;

  function automatic string macro_list();
    string text;
    text = "";
    for (int macro = 0; macro < MACRO_COUNT; macro++)
      if (expected_map[macro])
        text = {text, (text.len() == 0) ? "" : " ", $sformatf("%0d", macro)};
    return (text.len() == 0) ? "none" : text;
  endfunction

  int kind_count[string];

  function automatic void violation(string where, string kind);
    violations++;
    kind_count[kind]++;
    if (violations > PRINT_LIMIT)
      return;
    $display("control-crossing: FAIL trial %0d, %s%s", trial, where, kind);
    if (!trial_reported) begin
      string line;
      trial_reported = 1'b1;
      line = $sformatf("control-crossing:   trial %0d had apb_pclk %0d ps after clk, failing macros %s, BIST synchronizer delays",
                       trial, apb_phase_ps, macro_list());
      foreach (crossing_delay_pkg::delays[path])
        if (is_bist_path(path))
          line = {line, $sformatf(" %s %0d ps", leaf(path), crossing_delay_pkg::delays[path])};
      $display("%s", line);
    end
  endfunction

  function automatic bit is_bist_path(string path);
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "bist")
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string leaf(string path);
    for (int i = path.len() - 1; i >= 0; i--)
      if (path.getc(i) == ".")
        return path.substr(i + 1, path.len() - 1);
    return path;
  endfunction

  // APB master
  // The bench drives and samples at falling edges, so nothing it does can
  // race the rising edge that the block samples on. A transfer starts at a
  // falling edge and returns at the falling edge after its last rising edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output realtime setup_time);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    setup_time = $realtime - 5.0;
    apb_penable = 1'b1;
    while (!apb_pready)
      @(negedge apb_pclk);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // STATUS checks
  bit seen_running;

  task automatic read_status(output logic [31:0] status, output bit error);
    realtime setup_time;
    bit running;
    bit done;
    bit fail;
    string where;

    apb_transfer(1'b0, ADDR_STATUS, '0, status, error, setup_time);
    if (error)
      return;
    reads++;
    running = status[2];
    done = status[3];
    fail = status[4];
    where = $sformatf("STATUS read at %0.3f ns reads 0x%02h, ", setup_time, status);

    if (done && !fail && expect_fail)
      violation(where, "BIST_DONE without BIST_FAIL after a failing BIST");
    if (running && done)
      violation(where, "BIST_RUNNING and BIST_DONE together");
    if (seen_running && !running && !done && !core_reset_taken)
      violation(where, "neither BIST_RUNNING nor BIST_DONE after BIST_RUNNING was read");
    if (running && core_reset_taken)
      violation(where, "BIST_RUNNING after a core reset that followed BIST_DONE");
    if (fail && !expect_fail)
      violation(where, "BIST_FAIL after a passing BIST");
    if (done_time > 0 && setup_time > done_time + STATUS_LAG && !core_reset_taken) begin
      if (!done || fail != expect_fail)
        violation($sformatf("%s%0.3f ns after test_bist_done, ", where, setup_time - done_time),
                  "no BIST_DONE with the right BIST_FAIL once done has crossed");
    end
    if (running && !core_reset_taken)
      seen_running = 1'b1;
  endtask

  // BIST responder
  // Each partition and the FIFO finish on a cycle of their own, and their
  // fail bits come up with their done bit.
  task automatic respond_bist(int length);
    int finish_cycle[5];
    for (int unit = 0; unit < 5; unit++)
      finish_cycle[unit] = length + $urandom_range(0, 12);
    @(negedge clk iff bist_start);
    for (int cycle = 0; cycle <= length + 12; cycle++) begin
      @(negedge clk);
      for (int unit = 0; unit < 4; unit++)
        if (cycle == finish_cycle[unit]) begin
          part_bist_done[unit] = 1'b1;
          part_bist_fail[8 * unit +: 8] = expected_map[8 * unit +: 8];
        end
      if (cycle == finish_cycle[4]) begin
        fifo_bist_done = 1'b1;
        fifo_bist_fail = expected_map[35:32];
      end
    end
  endtask

  // Done and fail pins
  always @(negedge clk) begin
    if (core_rst_n && bist_responding && test_bist_done && done_time == 0) begin
      done_time = $realtime - 0.5;
      if (test_bist_fail != expect_fail)
        violation($sformatf("test_bist_done rose at %0.3f ns, ", done_time), "wrong test_bist_fail");
      if (!(&part_bist_done) || !fifo_bist_done)
        violation($sformatf("test_bist_done rose at %0.3f ns, ", done_time), "before every macro had finished");
    end
  end

  // Trials
  initial begin
    int trials;
    int seed;
    int done_reads;
    bit take_core_reset;
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    realtime setup_time;
    realtime now;

    if (!$value$plusargs("trials=%d", trials))
      trials = 3000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    crossing_delay_pkg::seed = seed;

    for (trial = 1; trial <= trials; trial++) begin
      trial_reported = 1'b0;
      seen_running = 1'b0;
      core_reset_taken = 1'b0;
      bist_responding = 1'b0;
      done_time = 0;

      // Failing macros
      expected_map = '0;
      if ($urandom_range(0, 9) >= 4) begin
        int count;
        count = $urandom_range(1, 3);
        for (int i = 0; i < count; i++)
          expected_map[$urandom_range(0, MACRO_COUNT - 1)] = 1'b1;
      end
      expect_fail = |expected_map;
      take_core_reset = $urandom_range(0, 1);

      // Both resets, a new clock phase and new crossing delays
      @(negedge apb_pclk);
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      part_bist_done = '0;
      part_bist_fail = '0;
      fifo_bist_done = 1'b0;
      fifo_bist_fail = '0;
      apb_shift_ps = $urandom_range(1, 9999);
      crossing_delay_pkg::trial = trial;
      repeat (3) @(negedge apb_pclk);
      // The fraction of $realtime is lost in a product under Verilator 5.046,
      // so the time is copied to a variable first
      now = $realtime;
      apb_phase_ps = (longint'(now * 1000.0) - 5000 + 500) % 1000;
      if ($urandom_range(0, 1)) begin
        apb_rst_n = 1'b1;
        repeat ($urandom_range(0, 20)) @(negedge clk);
        core_rst_n = 1'b1;
      end else begin
        core_rst_n = 1'b1;
        repeat ($urandom_range(0, 2)) @(negedge apb_pclk);
        apb_rst_n = 1'b1;
      end
      @(negedge apb_pclk);

      // Wait for the core, then start the BIST
      error = 1'b1;
      for (int attempt = 0; attempt < 20 && error; attempt++)
        read_status(status, error);
      if (error) begin
        violation("", "STATUS never read without an error after reset");
        continue;
      end
      bist_responding = 1'b1;
      fork
        respond_bist($urandom_range(2, 40));
      join_none
      apb_transfer(1'b1, ADDR_CONTROL, 32'h2, unused, error, setup_time);
      if (error)
        violation("", "BIST_START write took an error");

      // Reads until done has settled
      done_reads = 0;
      for (int count = 0; count < 200 && done_reads < 4; count++) begin
        read_status(status, error);
        if (done_time > 0 && $realtime > done_time + STATUS_LAG + 20.0)
          done_reads++;
      end
      if (done_time == 0)
        violation("", "test_bist_done never rose");
      else if (!status[3])
        violation("", "STATUS never showed BIST_DONE");

      // Core reset at a random clk edge while reads go on
      if (take_core_reset) begin
        fork
          begin
            repeat ($urandom_range(0, 25)) @(negedge clk);
            core_rst_n = 1'b0;
            core_reset_taken = 1'b1;
            repeat ($urandom_range(2, 30)) @(negedge clk);
            core_rst_n = 1'b1;
          end
        join_none
        for (int count = 0; count < 12; count++)
          read_status(status, error);
      end

      disable fork;
      bist_responding = 1'b0;
    end

    foreach (kind_count[kind])
      $display("control-crossing: %0d x %s", kind_count[kind], kind);
    if (violations == 0)
      $display("CONTROL CROSSING PASS (%0d trials, %0d STATUS reads)", trials, reads);
    else
      $display("CONTROL CROSSING FAIL (%0d violations in %0d trials, %0d STATUS reads)", violations, trials, reads);
    $finish;
  end

endmodule
