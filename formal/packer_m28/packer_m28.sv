module packer_m28 #(
  parameter int NUM_CHANNELS = 16
) (
  input  logic                          clk_half,
  input  logic                          rst_half_n,
  input  logic                          scan_en,
  input  logic                          cxl_link_ready,
  input  logic                          cxl_s2m_valid,
  input  logic [527:0]                  cxl_s2m_flit,
  input  logic [1:0]                    cxl_m2s_req_crd,
  input  logic [1:0]                    cxl_m2s_rwd_crd,
  input  logic                          root_hold,
  input  logic [NUM_CHANNELS-1:0]       cand_wr,
  input  logic [NUM_CHANNELS-1:0]       cand_wr_next,
  input  logic [NUM_CHANNELS-1:0]       cand_rd,
  input  logic [NUM_CHANNELS-1:0][7:0]  wr_buf,
  input  logic [NUM_CHANNELS-1:0][45:0] wr_addr,
  input  logic [NUM_CHANNELS-1:0][45:0] rd_addr,
  input  logic [1:0][255:0]             bank_rd_data,
  input  logic [NUM_CHANNELS-1:0]       tag_ok,
  input  logic [NUM_CHANNELS-1:0][6:0]  tag_next,
  input  logic [1:0]                    ndr_valid,
  input  logic [1:0][7:0]               ndr_buf,
  input  logic                          clr_credit_tgl
);

  // half reset and link ready as the block takes them at the pins
  logic rst_half;
  logic link_ready;

  cxb_reset_sync u_rst_half (
    .clk      (clk_half),
    .rst_in_n (rst_half_n),
    .rst      (rst_half)
  );

  cxb_unpacker u_unpacker (
    .clk_half         (clk_half),
    .rst_half         (rst_half),
    .cxl_s2m_valid    (cxl_s2m_valid),
    .cxl_s2m_flit     (cxl_s2m_flit),
    .cxl_s2m_ndr_crd  (),
    .cxl_s2m_drs_crd  (),
    .cxl_bridge_ready (),
    .cxl_link_ready   (cxl_link_ready),
    .link_ready       (link_ready),
    .ndr_valid        (),
    .ndr_buf          (),
    .drs_valid        (),
    .drs_tag          (),
    .drs_poison       (),
    .drs_data         ()
  );

  packer_model #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_packer (
    .clk_half        (clk_half),
    .rst_half        (rst_half),
    .scan_en         (scan_en),
    .cxl_m2s_valid   (),
    .cxl_m2s_flit    (),
    .cxl_m2s_req_crd (cxl_m2s_req_crd),
    .cxl_m2s_rwd_crd (cxl_m2s_rwd_crd),
    .link_ready      (link_ready),
    .root_hold       (root_hold),
    .cand_wr         (cand_wr),
    .cand_wr_next    (cand_wr_next),
    .cand_rd         (cand_rd),
    .wr_buf          (wr_buf),
    .wr_addr         (wr_addr),
    .rd_addr         (rd_addr),
    .wr_issue        (),
    .wr_issue_chan   (),
    .wr_issue_next   (),
    .rd_issue        (),
    .rd_issue_chan   (),
    .rd_issue_tag    (),
    .rd_issue_next   (),
    .buf_out         (),
    .chan_busy       (),
    .bank_rd_valid   (),
    .bank_rd_buf     (),
    .bank_rd_data    (bank_rd_data),
    .tag_ok          (tag_ok),
    .tag_next        (tag_next),
    .ndr_valid       (ndr_valid),
    .ndr_buf         (ndr_buf),
    .clr_credit_tgl  (clr_credit_tgl),
    .clr_credit_done (),
    .credit_overflow ()
  );

  // power-up with the half reset asserted
  logic first = 1'b1;
  always_ff @(posedge clk_half) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst_half);
    end
  end

  // functional mode
  always_comb begin
    assume (~scan_en);
  end

  // The pins are sampled at half edges. A fall of cxl_link_ready seen at one edge needs
  // rst_half_n seen low at that edge or at the edge before, which is how a reset that
  // spans the fall shows in the samples.
  logic ready_prev;
  logic reset_in_prev;
  always_ff @(posedge clk_half) begin
    ready_prev <= cxl_link_ready;
    reset_in_prev <= rst_half_n;
  end

`ifndef NO_READY_RULE
  always_comb begin
    if (~first & ready_prev & ~cxl_link_ready) begin
      assume (~rst_half_n | ~reset_in_prev);
    end
  end
`endif

  `include "packer_lemmas.svh"

endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
