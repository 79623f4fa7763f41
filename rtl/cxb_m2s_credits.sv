module cxb_m2s_credits (
  input  logic       clk_half,
  input  logic       rst_half,

  input  logic [1:0] cxl_m2s_req_crd,
  input  logic [1:0] cxl_m2s_rwd_crd,
  input  logic       link_ready,

  input  logic       take_rd,
  input  logic [1:0] line_count,

  output logic       req_ok,
  output logic       rwd_one,
  output logic       rwd_two,

  input  logic       clr_credit_tgl,
  output logic       clr_credit_done,
  output logic       credit_overflow
);

  logic [1:0] req_return;
  logic [1:0] rwd_return;
  logic [7:0] req_credit;
  logic [7:0] rwd_credit;
  logic [8:0] req_next;
  logic [8:0] rwd_next;
  logic       clr_credit_copy;
  logic       clr_credit_prev;

  // returns at the pins
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      req_return <= '0;
      rwd_return <= '0;
    end
    else begin
      req_return <= cxl_m2s_req_crd;
      rwd_return <= cxl_m2s_rwd_crd;
    end
  end

  // counters
  // A message is chosen only against a credit on hand, so the sum never goes below zero,
  // and bit 8 is set exactly when a return takes the count past 255.
  assign req_next = {1'b0, req_credit} + (link_ready ? 9'(req_return) : 9'd0) - 9'(take_rd);
  assign rwd_next = {1'b0, rwd_credit} + (link_ready ? 9'(rwd_return) : 9'd0) - 9'(line_count);

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      req_credit <= '0;
      rwd_credit <= '0;
    end
    else begin
      req_credit <= req_next[7:0];
      rwd_credit <= rwd_next[7:0];
    end
  end

  assign req_ok = (req_credit != 8'd0);
  assign rwd_one = (rwd_credit != 8'd0);
  assign rwd_two = (rwd_credit > 8'd1);

  // overflow status
  always_ff @(posedge clk_half) begin
    clr_credit_copy <= clr_credit_tgl;
    clr_credit_prev <= clr_credit_copy;
  end

  always_ff @(posedge clk_half) begin
    if (rst_half || (clr_credit_copy != clr_credit_prev)) begin
      credit_overflow <= 1'b0;
    end
    else if (req_next[8] || rwd_next[8]) begin
      credit_overflow <= 1'b1;
    end
  end

  assign clr_credit_done = clr_credit_prev;

  // The assertions judge nothing until the half reset has acted once, so a start from
  // random register state is not judged before reset.
  logic half_reset_seen = 1'b0;
  always_ff @(posedge clk_half) begin
    if (rst_half) half_reset_seen <= 1'b1;
  end

  // credit checks
  always_ff @(posedge clk_half) begin
    if (~rst_half & half_reset_seen) begin
      assert (~take_rd | (req_credit != 8'd0))
        else $error("MemRd chosen without a Req credit");
      assert (8'(line_count) <= rwd_credit)
        else $error("%0d MemWr chosen against %0d RwD credits", line_count, rwd_credit);
    end
  end

endmodule
