module credit_miter (
  input logic       clk_half,
  input logic       rst_half,
  input logic [1:0] cxl_m2s_req_crd,
  input logic [1:0] cxl_m2s_rwd_crd,
  input logic       link_ready,
  input logic       take_rd,
  input logic [1:0] line_count,
  input logic       clr_credit_tgl
);

  logic gold_req_ok;
  logic gold_rwd_one;
  logic gold_rwd_two;
  logic gold_credit_overflow;
  logic changed_req_ok;
  logic changed_rwd_one;
  logic changed_rwd_two;
  logic changed_credit_overflow;

  cxb_m2s_credits gold (
    .clk_half        (clk_half),
    .rst_half        (rst_half),
    .cxl_m2s_req_crd (cxl_m2s_req_crd),
    .cxl_m2s_rwd_crd (cxl_m2s_rwd_crd),
    .link_ready      (link_ready),
    .take_rd         (take_rd),
    .line_count      (line_count),
    .req_ok          (gold_req_ok),
    .rwd_one         (gold_rwd_one),
    .rwd_two         (gold_rwd_two),
    .clr_credit_tgl  (clr_credit_tgl),
    .credit_overflow (gold_credit_overflow)
  );

  credits_changed changed (
    .clk_half        (clk_half),
    .rst_half        (rst_half),
    .cxl_m2s_req_crd (cxl_m2s_req_crd),
    .cxl_m2s_rwd_crd (cxl_m2s_rwd_crd),
    .link_ready      (link_ready),
    .take_rd         (take_rd),
    .line_count      (line_count),
    .req_ok          (changed_req_ok),
    .rwd_one         (changed_rwd_one),
    .rwd_two         (changed_rwd_two),
    .clr_credit_tgl  (clr_credit_tgl),
    .credit_overflow (changed_credit_overflow)
  );

  logic first = 1'b1;

  always_ff @(posedge clk_half) begin
    first <= 1'b0;
  end

  // start: the first cycle of a half reset, with the copies' registers alike apart from the
  // toggle's previous value and the status bit, which the change may already have moved
  always_comb begin
    if (first) begin
      assume (rst_half);
      assume (changed.req_return == gold.req_return);
      assume (changed.rwd_return == gold.rwd_return);
      assume (changed.req_credit == gold.req_credit);
      assume (changed.rwd_credit == gold.rwd_credit);
      assume (changed.clr_credit_copy == gold.clr_credit_copy);
    end
  end

  // outputs after the first cycle, and the state relation that carries the induction
  always_comb begin
    if (~first) begin
      assert (changed_req_ok == gold_req_ok);
      assert (changed_rwd_one == gold_rwd_one);
      assert (changed_rwd_two == gold_rwd_two);
      assert (changed_credit_overflow == gold_credit_overflow);
      assert (changed.req_credit == gold.req_credit);
      assert (changed.rwd_credit == gold.rwd_credit);
      assert (changed.req_return == gold.req_return);
      assert (changed.rwd_return == gold.rwd_return);
      assert (changed.clr_credit_copy == gold.clr_credit_copy);
`ifndef NO_RELATION
      assert (changed.clr_credit_prev == ~gold.clr_credit_prev);
`endif
    end
  end

  // both clear paths are seen to act
  always_comb begin
    if (~first & ~rst_half) begin
      cover (gold_credit_overflow & (gold.clr_credit_copy != gold.clr_credit_prev));
    end
  end

endmodule
