module cxb_clkgen (
  input  logic       clk_root,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_root_n,
  input  logic       rst_half_n,
  input  logic       rst_qtr_n,
  input  logic       div_sync,
  input  logic       slip_clear_toggle,
  output logic       clk_root_int,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic [1:0] div_phase,
  output logic       half_ahead,
  output logic       half_en,
  output logic       half_first,
  output logic       rst_root,
  output logic       rst_half,
  output logic       rst_qtr,
  output logic       phase_slip
);

  logic       div_sync_q;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       disagree;
  logic       hold;
  logic       block;
  logic       gate_half;
  logic       gate_qtr;
  logic       clear_copy;
  logic       clear_prev;

  // test clock mux
  cxb_clock_mux u_mux (
    .clk_func  (clk_root),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_root_int)
  );

  // divider phase
  // The counter has no reset, because a functional reset must never shorten a divided
  // period. div_sync loads it, and both divided clocks rise at the second root edge
  // after the pulse is captured.
  assign disagree = div_sync_q & (phase != 2'd2);
  assign phase_next = div_sync_q ? 2'd3 : phase + 2'd1;

  // A disagreeing pulse closes both gates at the next two half edges, so the first
  // divided edges come six root edges after the pulse was captured.
  assign block = disagree | hold;

  always_ff @(posedge clk_root_int) begin
    div_sync_q <= div_sync;
    phase <= phase_next;
    hold <= disagree | (hold & (phase_next != 2'd2));
  end

  // phase copy at the port
  always_ff @(posedge clk_root_int) begin
    div_phase <= phase_next;
  end

  // gate enables
  always_ff @(posedge clk_root_int) begin
    gate_half <= phase_next[0] & ~block;
    gate_qtr <= (phase_next == 2'd3) & ~block;
  end

  // half edge strobes for the root units
  // half_ahead marks the root cycle two edges before a half edge, half_en the cycle just
  // before it and half_first the cycle after it. They differ only in a lengthened half cycle.
  assign half_ahead = phase_next[0] & ~block;

  always_ff @(posedge clk_root_int) begin
    half_en <= half_ahead;
    half_first <= half_en;
  end

  // divided clocks
  cxb_clock_gate u_gate_half (
    .clk         (clk_root_int),
    .enable      (gate_half),
    .test_enable (test_mode),
    .gclk        (clk_half)
  );

  cxb_clock_gate u_gate_qtr (
    .clk         (clk_root_int),
    .enable      (gate_qtr),
    .test_enable (test_mode),
    .gclk        (clk_qtr)
  );

  // phase slip status
  // It is a register bit, so the quarter reset clears it, and a pulse that aligns the
  // divider during that reset is not reported.
  always_ff @(posedge clk_root_int) begin
    clear_copy <= slip_clear_toggle;
    clear_prev <= clear_copy;
  end

  always_ff @(posedge clk_root_int) begin
    if (rst_qtr) begin
      phase_slip <= 1'b0;
    end
    else if (clear_copy != clear_prev) begin
      phase_slip <= 1'b0;
    end
    else if (disagree) begin
      phase_slip <= 1'b1;
    end
  end

  // reset synchronizers
  cxb_reset_sync u_rst_root (
    .clk      (clk_root_int),
    .rst_in_n (rst_root_n),
    .rst      (rst_root)
  );

  cxb_reset_sync u_rst_half (
    .clk      (clk_half),
    .rst_in_n (rst_half_n),
    .rst      (rst_half)
  );

  cxb_reset_sync u_rst_qtr (
    .clk      (clk_qtr),
    .rst_in_n (rst_qtr_n),
    .rst      (rst_qtr)
  );

endmodule
