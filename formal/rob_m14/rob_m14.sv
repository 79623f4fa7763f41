module rob_m14 #(
  parameter int NUM_CHANNELS = 16
) (
  input  logic                    clk_root,
  input  logic                    rst_root,
  input  logic                    rst_half,
  input  logic                    div_sync,
  input  logic                    scan_en,
  input  logic                    rd_issue,
  input  logic [6:0]              rd_issue_tag,
  input  logic [4:0]              rd_issue_chan,
  input  logic                    drs_valid,
  input  logic [6:0]              drs_tag,
  input  logic                    drs_poison,
  input  logic [511:0]            drs_data,
  input  logic [31:0]             ilk_tx_xoff,
  input  logic                    clr_tx_err_tgl,
  input  logic                    clr_poison_tgl,
  input  logic [6:0]              track_tag
);

  localparam int N = NUM_CHANNELS;

  // divider, run on the root clock
  logic half_ahead;
  logic half_en;
  logic half_first;

  cxb_clkgen u_clkgen (
    .clk_root          (clk_root),
    .scan_clk          (1'b0),
    .test_mode         (1'b0),
    .rst_root_n        (1'b1),
    .rst_half_n        (1'b1),
    .rst_qtr_n         (1'b1),
    .div_sync          (div_sync),
    .slip_clear_toggle (1'b0),
    .clk_root_int      (),
    .clk_half          (),
    .clk_qtr           (),
    .div_phase         (),
    .half_ahead        (half_ahead),
    .half_en           (half_en),
    .half_first        (half_first),
    .rst_root          (),
    .rst_half          (),
    .rst_qtr           (),
    .phase_slip        ()
  );

  // reorder tracker and egress
  logic [N-1:0]        tag_ok;
  logic [N-1:0][6:0]   tag_next;
  logic [N-1:0]        head_ready;
  logic [N-1:0][6:0]   head_tag;
  logic [127:0]        tag_err;
  logic [127:0]        tag_poison;
  logic                pop_valid;
  logic [4:0]          pop_chan;
  logic [6:0]          pop_tag;
  logic                line_rd_valid;
  logic                line_rd_beat;
  logic [6:0]          line_rd_tag;
  logic [255:0]        line_rd_data;

  rob_model #(
    .NUM_CHANNELS (N)
  ) u_rob (
    .clk_root      (clk_root),
    .clk_half      (clk_root),
    .rst_root      (rst_root),
    .rst_half      (rst_half),
    .half_first    (half_first),
    .scan_en       (scan_en),
    .half_en       (half_en),
    .half_in_reset (rst_half),
    .rd_issue      (rd_issue),
    .rd_issue_tag  (rd_issue_tag),
    .rd_issue_chan (rd_issue_chan),
    .tag_ok        (tag_ok),
    .tag_next      (tag_next),
    .drs_valid     (drs_valid),
    .drs_tag       (drs_tag),
    .drs_poison    (drs_poison),
    .drs_data      (drs_data),
    .head_ready    (head_ready),
    .head_tag      (head_tag),
    .tag_err       (tag_err),
    .tag_poison    (tag_poison),
    .pop_valid     (pop_valid),
    .pop_chan      (pop_chan),
    .pop_tag       (pop_tag),
    .line_rd_valid (line_rd_valid),
    .line_rd_beat  (line_rd_beat),
    .line_rd_tag   (line_rd_tag),
    .line_rd_data  (line_rd_data)
  );

  cxb_egress #(
    .NUM_CHANNELS (N)
  ) u_egress (
    .clk_root       (clk_root),
    .rst_root       (rst_root),
    .half_first     (half_first),
    .ilk_tx_valid   (),
    .ilk_tx_data    (),
    .ilk_tx_chan    (),
    .ilk_tx_sop     (),
    .ilk_tx_eop     (),
    .ilk_tx_err     (),
    .ilk_tx_xoff    (ilk_tx_xoff),
    .head_ready     (head_ready),
    .head_tag       (head_tag),
    .tag_err        (tag_err),
    .tag_poison     (tag_poison),
    .pop_valid      (pop_valid),
    .pop_chan       (pop_chan),
    .pop_tag        (pop_tag),
    .line_rd_valid  (line_rd_valid),
    .line_rd_beat   (line_rd_beat),
    .line_rd_tag    (line_rd_tag),
    .line_rd_data   (line_rd_data),
    .clr_tx_err_tgl (clr_tx_err_tgl),
    .clr_poison_tgl (clr_poison_tgl),
    .tx_err_count   (),
    .poison_seen    ()
  );

  logic first = 1'b1;
  always_ff @(posedge clk_root) begin
    first <= 1'b0;
  end

  // divider start
  // The divider runs from power-up with every reset asserted, so it starts in a state that
  // it reaches after two root cycles.
  logic half_first_q;
  logic half_en_q;
  always_ff @(posedge clk_root) begin
    half_first_q <= half_first;
    half_en_q <= half_en;
  end

  always_comb begin
    if (first) begin
      assume (u_clkgen.gate_half == half_en);
      assume (~half_en | u_clkgen.phase[0]);
      assume (~(half_en & half_first));
    end
  end

  // power-up
  // Both resets are held until the tracker has taken the half reset at a half edge.
  logic powered_up = 1'b0;
  always_ff @(posedge clk_root) begin
    if (half_en & rst_half & rst_root) begin
      powered_up <= 1'b1;
    end
  end

  always_comb begin
    if (~powered_up) begin
      assume (rst_root & rst_half);
    end
  end

  // functional mode
  always_comb begin
    assume (~scan_en);
  end

  // Half-domain signals change only in the root cycle after a half edge: the half reset, the
  // packer's issue and the unpacker's DRS.
  logic          rst_half_q;
  logic          rd_issue_q;
  logic [6:0]    rd_issue_tag_q;
  logic [4:0]    rd_issue_chan_q;
  logic          drs_valid_q;
  logic [6:0]    drs_tag_q;
  logic          drs_poison_q;
  logic [6:0]    track_tag_q;
  always_ff @(posedge clk_root) begin
    rst_half_q <= rst_half;
    rd_issue_q <= rd_issue;
    rd_issue_tag_q <= rd_issue_tag;
    rd_issue_chan_q <= rd_issue_chan;
    drs_valid_q <= drs_valid;
    drs_tag_q <= drs_tag;
    drs_poison_q <= drs_poison;
    track_tag_q <= track_tag;
  end

  always_comb begin
    if (~first & ~half_en_q) begin
      assume (rst_half == rst_half_q);
      assume (rd_issue == rd_issue_q);
      assume (rd_issue_tag == rd_issue_tag_q);
      assume (rd_issue_chan == rd_issue_chan_q);
      assume (drs_valid == drs_valid_q);
      assume (drs_tag == drs_tag_q);
      assume (drs_poison == drs_poison_q);
    end
  end

  // The packer issues only a tag of the tracker's offer, which is not busy and is not the tag
  // being freed, on a channel of the block.
  always_comb begin
    if (half_first & rd_issue & ~rst_root) begin
      assume (6'(rd_issue_chan) < 6'(N));
      assume (~u_rob.busy[rd_issue_tag]);
      assume (~(u_rob.pop1_valid & (u_rob.pop1_tag == rd_issue_tag)));
    end
  end

  // A DRS names only an outstanding tag, and none arrives while the half domain is in reset.
  always_comb begin
    if (drs_valid) begin
      assume (~rst_half);
      if (half_first) begin
        assume (u_rob.outstanding[drs_tag]);
      end
    end
  end

  // one tracked even tag, the same in every cycle
  always_comb begin
    assume (~track_tag[0]);
    if (~first) begin
      assume (track_tag == track_tag_q);
    end
  end

  `include "rob_lemmas.svh"

endmodule

// every macro is cut, and its read data is a free input
(* blackbox *)
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

(* blackbox *)
module ICGx4_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

// the cells of the test clock mux are modelled, so that the divider runs on the root clock
module INVx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
