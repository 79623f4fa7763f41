module cxb #(
  parameter int NUM_CHANNELS = 16
) (
  input  logic         clk_root,
  input  logic         scan_clk,
  input  logic         rst_root_n,
  input  logic         rst_half_n,
  input  logic         rst_qtr_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         div_sync,
  output logic [1:0]   div_phase,
  input  logic         ilk_rx_valid,
  input  logic         ilk_rx_sop,
  input  logic         ilk_rx_eop,
  input  logic [4:0]   ilk_rx_chan,
  input  logic [255:0] ilk_rx_data,
  output logic [31:0]  ilk_rx_xoff,
  output logic         ilk_tx_valid,
  output logic         ilk_tx_sop,
  output logic         ilk_tx_eop,
  output logic         ilk_tx_err,
  output logic [4:0]   ilk_tx_chan,
  output logic [255:0] ilk_tx_data,
  input  logic [31:0]  ilk_tx_xoff,
  output logic         cxl_m2s_valid,
  output logic [527:0] cxl_m2s_flit,
  input  logic [1:0]   cxl_m2s_req_crd,
  input  logic [1:0]   cxl_m2s_rwd_crd,
  input  logic         cxl_s2m_valid,
  input  logic [527:0] cxl_s2m_flit,
  output logic [1:0]   cxl_s2m_ndr_crd,
  output logic [1:0]   cxl_s2m_drs_crd,
  output logic         cxl_bridge_ready,
  input  logic         cxl_link_ready,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // clocks and resets
  logic clk_root_int;
  logic clk_half;
  logic clk_qtr;
  logic half_ahead;
  logic half_en;
  logic half_first;
  logic rst_root;
  logic rst_half;
  logic rst_qtr;

  // configuration and status
  logic [31:0] cfg_chan_en;
  logic [4:0]  cfg_xoff_thresh;
  logic        phase_slip;
  logic        status_malformed;
  logic        status_overflow;
  logic        credit_overflow;
  logic        clr_credit_done;
  logic        poison_seen;
  logic [15:0] cnt_drop_cmd;
  logic [15:0] cnt_drop_len;
  logic [15:0] tx_err_count;
  logic [4:0]  clr_status_tgl;
  logic        clr_drop_cmd_tgl;
  logic        clr_drop_len_tgl;
  logic        clr_tx_err_tgl;

  // ingress to write combiner
  logic                    alloc_valid;
  logic [7:0]              alloc_buf;
  logic [2:0]              alloc_count;
  logic                    alloc_read;
  logic [45:0]             alloc_addr;
  logic                    addr_wr_valid;
  logic [7:0]              addr_wr_buf;
  logic [45:0]             addr_wr_addr;
  logic                    beat_wr_valid;
  logic                    beat_wr_bank;
  logic [7:0]              beat_wr_buf;
  logic [255:0]            beat_wr_data;
  logic                    beat_wr_done;
  logic                    drop_valid;
  logic [7:0]              drop_buf;
  logic [2:0]              drop_count;
  logic [NUM_CHANNELS-1:0] ring_free;
  logic [NUM_CHANNELS-1:0] chan_busy;

  // write combiner and packer
  logic                          root_hold;
  logic [NUM_CHANNELS-1:0]       cand_wr;
  logic [NUM_CHANNELS-1:0]       cand_wr_next;
  logic [NUM_CHANNELS-1:0]       cand_rd;
  logic [NUM_CHANNELS-1:0][7:0]  wr_buf;
  logic [NUM_CHANNELS-1:0][45:0] wr_addr;
  logic [NUM_CHANNELS-1:0][45:0] rd_addr;
  logic [1:0]                    wr_issue;
  logic [1:0][4:0]               wr_issue_chan;
  logic [1:0][45:0]              wr_issue_next;
  logic                          rd_issue;
  logic [4:0]                    rd_issue_chan;
  logic [6:0]                    rd_issue_tag;
  logic [45:0]                   rd_issue_next;
  logic [255:0]                  buf_out;
  logic [1:0]                    bank_rd_valid;
  logic [1:0][7:0]               bank_rd_buf;
  logic [1:0][255:0]             bank_rd_data;

  // unpacker, packer and reorder tracker
  logic                         link_ready;
  logic [1:0]                   ndr_valid;
  logic [1:0][7:0]              ndr_buf;
  logic                         drs_valid;
  logic [6:0]                   drs_tag;
  logic                         drs_poison;
  logic [511:0]                 drs_data;
  logic [NUM_CHANNELS-1:0]      tag_ok;
  logic [NUM_CHANNELS-1:0][6:0] tag_next;

  // reorder tracker and egress
  logic [NUM_CHANNELS-1:0]      head_ready;
  logic [NUM_CHANNELS-1:0][6:0] head_tag;
  logic [127:0]                 tag_err;
  logic [127:0]                 tag_poison;
  logic                         pop_valid;
  logic [4:0]                   pop_chan;
  logic [6:0]                   pop_tag;
  logic                         line_rd_valid;
  logic                         line_rd_beat;
  logic [6:0]                   line_rd_tag;
  logic [255:0]                 line_rd_data;

  // scan chains are stitched in the layout
  assign scan_out = 16'b0;

  cxb_clkgen u_clkgen (
    .clk_root          (clk_root),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .rst_root_n        (rst_root_n),
    .rst_half_n        (rst_half_n),
    .rst_qtr_n         (rst_qtr_n),
    .div_sync          (div_sync),
    .slip_clear_toggle (clr_status_tgl[0]),
    .clk_root_int      (clk_root_int),
    .clk_half          (clk_half),
    .clk_qtr           (clk_qtr),
    .div_phase         (div_phase),
    .half_ahead        (half_ahead),
    .half_en           (half_en),
    .half_first        (half_first),
    .rst_root          (rst_root),
    .rst_half          (rst_half),
    .rst_qtr           (rst_qtr),
    .phase_slip        (phase_slip)
  );

  cxb_ingress #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_ingress (
    .clk_root          (clk_root_int),
    .rst_root          (rst_root),
    .ilk_rx_valid      (ilk_rx_valid),
    .ilk_rx_data       (ilk_rx_data),
    .ilk_rx_chan       (ilk_rx_chan),
    .ilk_rx_sop        (ilk_rx_sop),
    .ilk_rx_eop        (ilk_rx_eop),
    .ilk_rx_xoff       (ilk_rx_xoff),
    .cfg_chan_en       (cfg_chan_en),
    .cfg_xoff_thresh   (cfg_xoff_thresh),
    .cnt_drop_cmd      (cnt_drop_cmd),
    .cnt_drop_len      (cnt_drop_len),
    .status_malformed  (status_malformed),
    .status_overflow   (status_overflow),
    .clr_drop_cmd_tgl  (clr_drop_cmd_tgl),
    .clr_drop_len_tgl  (clr_drop_len_tgl),
    .clr_malformed_tgl (clr_status_tgl[1]),
    .clr_overflow_tgl  (clr_status_tgl[2]),
    .ring_free         (ring_free),
    .chan_busy         (chan_busy),
    .alloc_valid       (alloc_valid),
    .alloc_buf         (alloc_buf),
    .alloc_count       (alloc_count),
    .alloc_read        (alloc_read),
    .alloc_addr        (alloc_addr),
    .addr_wr_valid     (addr_wr_valid),
    .addr_wr_buf       (addr_wr_buf),
    .addr_wr_addr      (addr_wr_addr),
    .beat_wr_valid     (beat_wr_valid),
    .beat_wr_bank      (beat_wr_bank),
    .beat_wr_buf       (beat_wr_buf),
    .beat_wr_data      (beat_wr_data),
    .beat_wr_done      (beat_wr_done),
    .drop_valid        (drop_valid),
    .drop_buf          (drop_buf),
    .drop_count        (drop_count)
  );

  cxb_wcomb #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_wcomb (
    .clk_root      (clk_root_int),
    .rst_root      (rst_root),
    .rst_half      (rst_half),
    .half_ahead    (half_ahead),
    .half_en       (half_en),
    .half_first    (half_first),
    .scan_en       (scan_en),
    .alloc_valid   (alloc_valid),
    .alloc_buf     (alloc_buf),
    .alloc_count   (alloc_count),
    .alloc_read    (alloc_read),
    .alloc_addr    (alloc_addr),
    .addr_wr_valid (addr_wr_valid),
    .addr_wr_buf   (addr_wr_buf),
    .addr_wr_addr  (addr_wr_addr),
    .beat_wr_valid (beat_wr_valid),
    .beat_wr_bank  (beat_wr_bank),
    .beat_wr_buf   (beat_wr_buf),
    .beat_wr_data  (beat_wr_data),
    .beat_wr_done  (beat_wr_done),
    .drop_valid    (drop_valid),
    .drop_buf      (drop_buf),
    .drop_count    (drop_count),
    .ring_free     (ring_free),
    .root_hold     (root_hold),
    .cand_wr       (cand_wr),
    .cand_wr_next  (cand_wr_next),
    .cand_rd       (cand_rd),
    .wr_buf        (wr_buf),
    .wr_addr       (wr_addr),
    .rd_addr       (rd_addr),
    .wr_issue      (wr_issue),
    .wr_issue_chan (wr_issue_chan),
    .wr_issue_next (wr_issue_next),
    .rd_issue      (rd_issue),
    .rd_issue_chan (rd_issue_chan),
    .rd_issue_next (rd_issue_next),
    .buf_out       (buf_out),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_buf   (bank_rd_buf),
    .bank_rd_data  (bank_rd_data)
  );

  cxb_packer #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_packer (
    .clk_half        (clk_half),
    .rst_half        (rst_half),
    .scan_en         (scan_en),
    .cxl_m2s_valid   (cxl_m2s_valid),
    .cxl_m2s_flit    (cxl_m2s_flit),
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
    .wr_issue        (wr_issue),
    .wr_issue_chan   (wr_issue_chan),
    .wr_issue_next   (wr_issue_next),
    .rd_issue        (rd_issue),
    .rd_issue_chan   (rd_issue_chan),
    .rd_issue_tag    (rd_issue_tag),
    .rd_issue_next   (rd_issue_next),
    .buf_out         (buf_out),
    .chan_busy       (chan_busy),
    .bank_rd_valid   (bank_rd_valid),
    .bank_rd_buf     (bank_rd_buf),
    .bank_rd_data    (bank_rd_data),
    .tag_ok          (tag_ok),
    .tag_next        (tag_next),
    .ndr_valid       (ndr_valid),
    .ndr_buf         (ndr_buf),
    .clr_credit_tgl  (clr_status_tgl[4]),
    .clr_credit_done (clr_credit_done),
    .credit_overflow (credit_overflow)
  );

  cxb_unpacker u_unpacker (
    .clk_half         (clk_half),
    .rst_half         (rst_half),
    .cxl_s2m_valid    (cxl_s2m_valid),
    .cxl_s2m_flit     (cxl_s2m_flit),
    .cxl_s2m_ndr_crd  (cxl_s2m_ndr_crd),
    .cxl_s2m_drs_crd  (cxl_s2m_drs_crd),
    .cxl_bridge_ready (cxl_bridge_ready),
    .cxl_link_ready   (cxl_link_ready),
    .link_ready       (link_ready),
    .ndr_valid        (ndr_valid),
    .ndr_buf          (ndr_buf),
    .drs_valid        (drs_valid),
    .drs_tag          (drs_tag),
    .drs_poison       (drs_poison),
    .drs_data         (drs_data)
  );

  cxb_rob #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_rob (
    .clk_root      (clk_root_int),
    .clk_half      (clk_half),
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
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_egress (
    .clk_root       (clk_root_int),
    .rst_root       (rst_root),
    .half_first     (half_first),
    .ilk_tx_valid   (ilk_tx_valid),
    .ilk_tx_data    (ilk_tx_data),
    .ilk_tx_chan    (ilk_tx_chan),
    .ilk_tx_sop     (ilk_tx_sop),
    .ilk_tx_eop     (ilk_tx_eop),
    .ilk_tx_err     (ilk_tx_err),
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
    .clr_poison_tgl (clr_status_tgl[3]),
    .tx_err_count   (tx_err_count),
    .poison_seen    (poison_seen)
  );

  cxb_regs #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_regs (
    .clk_qtr           (clk_qtr),
    .rst_qtr           (rst_qtr),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .cfg_chan_en       (cfg_chan_en),
    .cfg_xoff_thresh   (cfg_xoff_thresh),
    .status_phase_slip (phase_slip),
    .status_malformed  (status_malformed),
    .status_overflow   (status_overflow),
    .status_poison     (poison_seen),
    .status_credit     (credit_overflow),
    .clr_credit_done   (clr_credit_done),
    .cnt_drop_cmd      (cnt_drop_cmd),
    .cnt_drop_len      (cnt_drop_len),
    .cnt_tx_err        (tx_err_count),
    .clr_status_tgl    (clr_status_tgl),
    .clr_drop_cmd_tgl  (clr_drop_cmd_tgl),
    .clr_drop_len_tgl  (clr_drop_len_tgl),
    .clr_tx_err_tgl    (clr_tx_err_tgl)
  );

endmodule
