module cxb_egress #(
  parameter int NUM_CHANNELS = 32
) (
  input  logic                                clk_root,
  input  logic                                rst_root,
  input  logic                                half_first,

  output logic                                ilk_tx_valid,
  output logic [255:0]                        ilk_tx_data,
  output logic [4:0]                          ilk_tx_chan,
  output logic                                ilk_tx_sop,
  output logic                                ilk_tx_eop,
  output logic                                ilk_tx_err,
  input  logic [31:0]                         ilk_tx_xoff,

  input  logic [NUM_CHANNELS-1:0]             head_ready,
  input  logic [NUM_CHANNELS-1:0][6:0]        head_tag,
  input  logic [127:0]                        tag_err,
  input  logic [127:0]                        tag_poison,
  output logic                                pop_valid,
  output logic [4:0]                          pop_chan,
  output logic [6:0]                          pop_tag,
  output logic                                line_rd_valid,
  output logic                                line_rd_beat,
  output logic [6:0]                          line_rd_tag,
  input  logic [255:0]                        line_rd_data,

  input  logic                                clr_tx_err_tgl,
  input  logic                                clr_poison_tgl,
  output logic [15:0]                         tx_err_count,
  output logic                                poison_seen
);

  logic [NUM_CHANNELS-1:0] xoff;
  logic [NUM_CHANNELS-1:0] request;
  logic [NUM_CHANNELS-1:0] upper;
  logic [NUM_CHANNELS-1:0] upper_grant;
  logic [NUM_CHANNELS-1:0] any_grant;
  logic [NUM_CHANNELS-1:0] grant;
  logic [NUM_CHANNELS-1:0] after_pick;

  logic                    pick_valid;
  logic [NUM_CHANNELS-1:0] pick;

  logic                    first_valid;
  logic [4:0]              first_chan;
  logic [6:0]              first_tag;
  logic                    second_valid;
  logic [4:0]              second_chan;
  logic                    second_err;
  logic                    second_poison;
  logic                    first_lost;
  logic                    second_lost;

  logic                    clr_tx_err_copy;
  logic                    clr_tx_err_prev;
  logic                    clr_poison_copy;
  logic                    clr_poison_prev;

  // lowest set bit, with a log-depth prefix so the pick closes in one root cycle
  function automatic logic [NUM_CHANNELS-1:0] lowest(input logic [NUM_CHANNELS-1:0] value);
    logic [NUM_CHANNELS-1:0] below;
    below = value << 1;
    for (int step = 1; step < NUM_CHANNELS; step = step * 2) begin
      below = below | (below << step);
    end
    return value & ~below;
  endfunction

  // boundary register
  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      xoff <= '1;
    end
    else begin
      xoff <= ilk_tx_xoff[NUM_CHANNELS-1:0];
    end
  end

  // release arbiter
  // picks are made in the first root cycle of each half cycle, so the beat reads fall
  // in the cycles in which the tracker's macros take no DRS write.
  assign request = head_ready & ~xoff;
  assign upper_grant = lowest(request & upper);
  assign any_grant = lowest(request);
  assign grant = (|(request & upper)) ? upper_grant : any_grant;

  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      pick_valid <= 1'b0;
    end
    else begin
      pick_valid <= half_first & (|request);
    end
  end

  always_ff @(posedge clk_root) begin
    if (half_first) begin
      pick <= grant;
    end
  end

  // round robin pointer, moved in the cycle after a pick
  always_comb begin
    after_pick = pick;
    for (int step = 1; step < NUM_CHANNELS; step = step * 2) begin
      after_pick = after_pick | (after_pick << step);
    end
  end

  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      upper <= '0;
    end
    else if (pick_valid) begin
      upper <= after_pick << 1;
    end
  end

  // pop and beat 0 read
  always_comb begin
    pop_chan = '0;
    pop_tag = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      pop_chan = pop_chan | (pick[c] ? 5'(c) : 5'd0);
      pop_tag = pop_tag | (pick[c] ? head_tag[c] : 7'd0);
    end
  end

  assign pop_valid = pick_valid;

  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      first_valid <= 1'b0;
    end
    else begin
      first_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk_root) begin
    if (pick_valid) begin
      first_chan <= pop_chan;
      first_tag <= pop_tag;
    end
  end

  // beat 1 read
  assign line_rd_valid = pick_valid | first_valid;
  assign line_rd_beat = first_valid;
  assign line_rd_tag = first_valid ? first_tag : pop_tag;

  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      second_valid <= 1'b0;
    end
    else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk_root) begin
    if (first_valid) begin
      second_chan <= first_chan;
      second_err <= tag_err[first_tag];
      second_poison <= tag_poison[first_tag];
      second_lost <= first_lost;
    end
  end

  // a line lost in a half reset was never written, so it is sent as zeros
  assign first_lost = tag_err[first_tag] & ~tag_poison[first_tag];

  // TX boundary registers
  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      ilk_tx_valid <= 1'b0;
      ilk_tx_sop <= 1'b0;
      ilk_tx_eop <= 1'b0;
      ilk_tx_err <= 1'b0;
      ilk_tx_chan <= 5'd0;
    end
    else begin
      ilk_tx_valid <= first_valid | second_valid;
      ilk_tx_sop <= first_valid;
      ilk_tx_eop <= second_valid;
      ilk_tx_err <= second_valid & second_err;
      ilk_tx_chan <= first_valid ? first_chan : (second_valid ? second_chan : 5'd0);
    end
  end

  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      ilk_tx_data <= 256'd0;
    end
    else if (first_valid) begin
      ilk_tx_data <= first_lost ? 256'd0 : line_rd_data;
    end
    else if (second_valid) begin
      ilk_tx_data <= second_lost ? 256'd0 : line_rd_data;
    end
    else begin
      ilk_tx_data <= 256'd0;
    end
  end

  // error count and poison status
  always_ff @(posedge clk_root) begin
    clr_tx_err_copy <= clr_tx_err_tgl;
    clr_tx_err_prev <= clr_tx_err_copy;
    clr_poison_copy <= clr_poison_tgl;
    clr_poison_prev <= clr_poison_copy;
  end

  always_ff @(posedge clk_root) begin
    if (rst_root || (clr_tx_err_copy != clr_tx_err_prev)) begin
      tx_err_count <= 16'd0;
    end
    else if (second_valid && second_err && tx_err_count != 16'hffff) begin
      tx_err_count <= tx_err_count + 16'd1;
    end
  end

  always_ff @(posedge clk_root) begin
    if (rst_root || (clr_poison_copy != clr_poison_prev)) begin
      poison_seen <= 1'b0;
    end
    else if (second_valid && second_poison) begin
      poison_seen <= 1'b1;
    end
  end

  // The assertions judge nothing until their domain's synchronized reset has acted once, so a
  // start from random register state is not judged before reset. The flags feed only
  // assertions, and synthesis drops them with the assertions.
  logic root_reset_seen = 1'b0;
  always_ff @(posedge clk_root) begin
    if (rst_root) root_reset_seen <= 1'b1;
  end

  // pick_valid follows a half_first cycle, which in a lengthened half cycle is not the
  // last root cycle before the half edge
  logic after_first;
  always_ff @(posedge clk_root) begin
    after_first <= half_first;
  end

  // line pacing
  always_ff @(posedge clk_root) begin
    if (!rst_root && root_reset_seen) begin
      assert (!(pick_valid && !after_first));
      assert (!(pick_valid && first_valid));
      assert (!(first_valid && second_valid));
      assert (!(pick_valid && ((pick & (pick - 1)) != 0 || pick == 0)));
    end
  end

endmodule
