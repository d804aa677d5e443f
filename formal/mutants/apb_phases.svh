// APB cycles as sampled at the rising edges of apb_pclk, and the APB3 phases
// with a setup phase of one cycle and an access phase that lasts until
// apb_pready. The includer provides apb_pready_seen.
logic apb_pclk_q = 1'b1;
logic psel_q;
logic penable_q;
logic pready_q;
logic setup_sampled = 1'b0;
logic wait_sampled = 1'b0;
logic apb_edge;

assign apb_edge = apb_pclk & ~apb_pclk_q;

always @($global_clock) begin
  apb_pclk_q <= apb_pclk;
  psel_q <= apb_psel;
  penable_q <= apb_penable;
  pready_q <= apb_pready_seen;
  if (apb_edge) begin
    setup_sampled <= psel_q & ~penable_q;
    wait_sampled <= psel_q & penable_q & ~pready_q;
  end
end

always @* begin
  if (apb_edge && (setup_sampled || wait_sampled))
    assume (psel_q && penable_q);
end
