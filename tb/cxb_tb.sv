`timescale 1ps/1ps

module cxb_tb;

  localparam int MAXCH = 32;
  localparam int NDR_POOL = 8;
  localparam int DRS_POOL = 8;

  localparam int F_NONE = 0;
  localparam int F_BADOP = 1;
  localparam int F_BADLEN = 2;
  localparam int F_EARLY = 3;
  localparam int F_MISSING = 4;
  localparam int F_SOPIN = 5;
  localparam int F_NOEOP = 6;
  localparam int F_WREOP = 7;

  localparam int M_EXACT = 0;
  localparam int M_EITHER = 1;
  localparam int M_OPTIONAL = 2;
  localparam int M_ANYDATA = 3;
  localparam int M_ERR = 4;

  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_CHAN_EN = 12'h004;
  localparam logic [11:0] R_XOFF_THRESH = 12'h008;
  localparam logic [11:0] R_STATUS = 12'h00C;
  localparam logic [11:0] R_DROP_CMD = 12'h010;
  localparam logic [11:0] R_DROP_LEN = 12'h014;
  localparam logic [11:0] R_TX_ERR = 12'h018;
  localparam logic [31:0] ID_BASE = 32'hCB04_0000;
  localparam logic [31:0] CREDIT_OVERFLOW = 32'h10;

  // dut ports
  logic         clk_root = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_root_n = 1'b0;
  logic         rst_half_n = 1'b0;
  logic         rst_qtr_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         div_sync = 1'b0;
  wire  [1:0]   div_phase;
  logic         ilk_rx_valid = 1'b0;
  logic         ilk_rx_sop = 1'b0;
  logic         ilk_rx_eop = 1'b0;
  logic [4:0]   ilk_rx_chan = '0;
  logic [255:0] ilk_rx_data = '0;
  wire  [31:0]  ilk_rx_xoff;
  wire          ilk_tx_valid;
  wire          ilk_tx_sop;
  wire          ilk_tx_eop;
  wire          ilk_tx_err;
  wire  [4:0]   ilk_tx_chan;
  wire  [255:0] ilk_tx_data;
  logic [31:0]  ilk_tx_xoff = '0;
  wire          cxl_m2s_valid;
  wire  [527:0] cxl_m2s_flit;
  logic [1:0]   cxl_m2s_req_crd = '0;
  logic [1:0]   cxl_m2s_rwd_crd = '0;
  logic         cxl_s2m_valid = 1'b0;
  logic [527:0] cxl_s2m_flit = '0;
  wire  [1:0]   cxl_s2m_ndr_crd;
  wire  [1:0]   cxl_s2m_drs_crd;
  wire          cxl_bridge_ready;
  logic         cxl_link_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  cxb dut (
    .clk_root(clk_root),
    .scan_clk(scan_clk),
    .rst_root_n(rst_root_n),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .div_sync(div_sync),
    .div_phase(div_phase),
    .ilk_rx_valid(ilk_rx_valid),
    .ilk_rx_sop(ilk_rx_sop),
    .ilk_rx_eop(ilk_rx_eop),
    .ilk_rx_chan(ilk_rx_chan),
    .ilk_rx_data(ilk_rx_data),
    .ilk_rx_xoff(ilk_rx_xoff),
    .ilk_tx_valid(ilk_tx_valid),
    .ilk_tx_sop(ilk_tx_sop),
    .ilk_tx_eop(ilk_tx_eop),
    .ilk_tx_err(ilk_tx_err),
    .ilk_tx_chan(ilk_tx_chan),
    .ilk_tx_data(ilk_tx_data),
    .ilk_tx_xoff(ilk_tx_xoff),
    .cxl_m2s_valid(cxl_m2s_valid),
    .cxl_m2s_flit(cxl_m2s_flit),
    .cxl_m2s_req_crd(cxl_m2s_req_crd),
    .cxl_m2s_rwd_crd(cxl_m2s_rwd_crd),
    .cxl_s2m_valid(cxl_s2m_valid),
    .cxl_s2m_flit(cxl_s2m_flit),
    .cxl_s2m_ndr_crd(cxl_s2m_ndr_crd),
    .cxl_s2m_drs_crd(cxl_s2m_drs_crd),
    .cxl_bridge_ready(cxl_bridge_ready),
    .cxl_link_ready(cxl_link_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // a channel count other than the default of the top level
`ifdef CXB_NUM_CHANNELS
  defparam dut.NUM_CHANNELS = `CXB_NUM_CHANNELS;
`endif

  typedef struct packed {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic         first;
    logic         last;
    logic         ignore_xoff;
    logic         last_data;
    logic         line_end;
    logic [7:0]   gap;
    logic [3:0]   entries;
    logic         cut;
  } beat_t;

  typedef struct packed {
    logic [45:0]  addr;
    logic [511:0] data;
    logic [31:0]  seq;
    logic         opt;
  } wexp_t;

  typedef struct packed {
    logic [45:0]  addr;
    logic [31:0]  need;
    logic [31:0]  id;
    logic         last;
    logic         opt;
  } rexp_t;

  typedef struct packed {
    logic [45:0]  addr;
    logic [511:0] data;
    logic         err;
    logic [31:0]  id;
    logic [2:0]   mode;
    logic         issued;
  } texp_t;

  typedef struct packed {
    logic [7:0]   bufi;
    logic [45:0]  addr;
    logic [511:0] data;
    logic [511:0] exp;
    logic         check;
    logic [2:0]   slots;
    logic [31:0]  seq;
    logic [5:0]   chan;
    logic [63:0]  ready;
    logic         live;
  } wline_t;

  typedef struct packed {
    logic [6:0]   tag;
    logic [45:0]  addr;
    logic [63:0]  ready;
    logic         poison;
  } rop_t;

  typedef struct packed {
    logic         drs;
    logic [7:0]   tag;
    logic [45:0]  addr;
    logic         poison;
    logic [511:0] data;
    logic [31:0]  seq;
    logic [5:0]   chan;
  } smsg_t;

  typedef struct packed {
    logic [6:0]   tag;
    logic [511:0] data;
  } open_t;

  typedef struct packed {
    logic         we;
    logic [11:0]  addr;
    logic [31:0]  wdata;
    logic [31:0]  exp;
    logic [31:0]  mask;
  } rreq_t;

  // run control
  // the test program writes these from a class, so the simulator must not drop stores it takes as dead
  string        test_name /*verilator public_flat_rw*/;
  int           seed /*verilator public_flat_rw*/ = 1;
  real          period_ns /*verilator public_flat_rw*/ = 0.888889;
  longint       slot /*verilator public_flat_rw*/ = 0;
  int           errors /*verilator public_flat_rw*/ = 0;
  bit           reported [16];
  int           printed /*verilator public_flat_rw*/ = 0;
  int           nch /*verilator public_flat_rw*/ = 32;
  int           ring /*verilator public_flat_rw*/ = 8;
  int           thresh /*verilator public_flat_rw*/ = 7;
  logic [31:0]  chan_en /*verilator public_flat_rw*/ = 32'hFFFF_FFFF;
  longint       cfg_slot /*verilator public_flat_rw*/ = 0;
  logic [31:0]  rng_state /*verilator public_flat_rw*/ = 32'h1234_5678;
  bit           model_mode /*verilator public_flat_rw*/ = 0;
  bit           ended /*verilator public_flat_rw*/ = 0;

  // divider model
  bit           phase_known /*verilator public_flat_rw*/ = 0;
  logic [1:0]   p_exp /*verilator public_flat_rw*/ = '0;
  bit           sync_d1 /*verilator public_flat_rw*/ = 0;
  bit           sync_want /*verilator public_flat_rw*/ = 0;
  longint       hold_a /*verilator public_flat_rw*/ = -1;
  longint       hold_b /*verilator public_flat_rw*/ = -1;
  bit           half_edge /*verilator public_flat_rw*/ = 0;
  bit           qtr_edge /*verilator public_flat_rw*/ = 0;
  longint       last_half_slot /*verilator public_flat_rw*/ = -100;
  longint       prior_half_slot /*verilator public_flat_rw*/ = -100;
  longint       last_qtr_slot /*verilator public_flat_rw*/ = -100;
  longint       half_idx /*verilator public_flat_rw*/ = 0;
  int           slips_expected /*verilator public_flat_rw*/ = 0;
  int           sync_mode /*verilator public_flat_rw*/ = 0;
  int           sync_target /*verilator public_flat_rw*/ = 0;

  // resets
  bit           rst_root_want /*verilator public_flat_rw*/ = 0;
  bit           rst_half_want /*verilator public_flat_rw*/ = 0;
  bit           rst_qtr_want /*verilator public_flat_rw*/ = 0;
  longint       root_assert_slot /*verilator public_flat_rw*/ = -1000;
  longint       root_release_slot /*verilator public_flat_rw*/ = -1000;
  longint       half_assert_slot /*verilator public_flat_rw*/ = -1000;
  longint       half_release_slot /*verilator public_flat_rw*/ = -1000;
  longint       half_assert_hidx /*verilator public_flat_rw*/ = -1000;
  longint       half_release_hidx /*verilator public_flat_rw*/ = -1000;
  longint       qtr_assert_slot /*verilator public_flat_rw*/ = -1000;
  longint       qtr_release_slot /*verilator public_flat_rw*/ = -1000;
  bit           ready_rise_checked /*verilator public_flat_rw*/ = 1;
  bit           root_win_open /*verilator public_flat_rw*/ = 0;
  bit           closed_check [MAXCH];
  bit           outputs_live /*verilator public_flat_rw*/ = 0;
  bit           root_clock_on /*verilator public_flat_rw*/ = 1;

  // root reset inside a half cycle that a disagreeing div_sync pulse lengthens
  bit           slip_armed /*verilator public_flat_rw*/ = 0;
  logic [45:0]  slip_addr /*verilator public_flat_rw*/ = '0;
  int           slip_lines /*verilator public_flat_rw*/ = 0;
  int           slip_seen /*verilator public_flat_rw*/ = 0;
  int           slip_pending /*verilator public_flat_rw*/ = 0;
  int           slip_offset /*verilator public_flat_rw*/ = 3;
  longint       slip_line0_slot /*verilator public_flat_rw*/ = -1;
  longint       slip_rst_slot /*verilator public_flat_rw*/ = -1;
  longint       slip_edge_a /*verilator public_flat_rw*/ = -1;
  longint       slip_edge_b /*verilator public_flat_rw*/ = -1;
  bit           slip_done /*verilator public_flat_rw*/ = 0;
  bit           slip_sync /*verilator public_flat_rw*/ = 1;
  bit           slip_write /*verilator public_flat_rw*/ = 0;
  int           slip_sync_at /*verilator public_flat_rw*/ = 2;
  int           slip_width /*verilator public_flat_rw*/ = 1;
  int           slip_other /*verilator public_flat_rw*/ = 0;
  int           slip_other_at /*verilator public_flat_rw*/ = 0;
  int           slip_other_width /*verilator public_flat_rw*/ = 0;
  bit           slip_pair /*verilator public_flat_rw*/ = 0;
  int           slip_pairs /*verilator public_flat_rw*/ = 0;
  int           slip_stale /*verilator public_flat_rw*/ = 0;
  logic [45:0]  slip_arrive_addr /*verilator public_flat_rw*/ = '0;
  int           slip_arrive_lines /*verilator public_flat_rw*/ = 0;
  int           slip_pick /*verilator public_flat_rw*/ = -1;

  // west RX model
  beat_t        rxq [MAXCH][$];
  beat_t        bld [$];
  int           rx_cur /*verilator public_flat_rw*/ = -1;
  int           rx_rr /*verilator public_flat_rw*/ = 0;
  int           rx_idle /*verilator public_flat_rw*/ = 0;
  int           rx_group /*verilator public_flat_rw*/ = 1;
  int           rx_group_left /*verilator public_flat_rw*/ = 0;
  int           rx_last /*verilator public_flat_rw*/ = 0;
  // a write burst cut short takes all its entries at the command beat and frees the dropped ones
  // in ring order, so the next command of its channel waits until XOFF counts it
  longint       cut_clear [32] = '{default: 0};
  bit           rx_pause /*verilator public_flat_rw*/ = 0;
  bit           rx_resume_on_root /*verilator public_flat_rw*/ = 0;
  bit           rx_garbage /*verilator public_flat_rw*/ = 0;
  logic [31:0]  xoff_h0 /*verilator public_flat_rw*/ = '1;
  logic [31:0]  xoff_h1 /*verilator public_flat_rw*/ = '1;
  logic [31:0]  xoff_h2 /*verilator public_flat_rw*/ = '1;
  longint       last_wdata_slot /*verilator public_flat_rw*/ = 0;
  bit           meas_line_latency /*verilator public_flat_rw*/ = 0;
  longint       line_end_slots [MAXCH][$];
  int           line_lat_max /*verilator public_flat_rw*/ = 0;
  int           line_lat_n /*verilator public_flat_rw*/ = 0;
  int           inuse_lb [MAXCH];
  int           inuse_ub [MAXCH];
  longint       chan_quiet [MAXCH];
  int           cmd_c0 /*verilator public_flat_rw*/ = -1;
  int           cmd_e0 /*verilator public_flat_rw*/ = 0;
  int           cmd_c1 /*verilator public_flat_rw*/ = -1;
  int           cmd_e1 /*verilator public_flat_rw*/ = 0;
  bit           xoff_check_on /*verilator public_flat_rw*/ = 0;
  bit           xoff_exact_on /*verilator public_flat_rw*/ = 0;
  bit           stop_count_on /*verilator public_flat_rw*/ = 0;
  int           xoff_stops /*verilator public_flat_rw*/ = 0;

  // expectations
  wexp_t        mw_exp [MAXCH][$];
  rexp_t        mr_exp [MAXCH][$];
  texp_t        tx_exp [MAXCH][$];
  int           wr_seq [MAXCH];
  int           wr_prefix [MAXCH];
  bit           wr_done [longint];
  int           serial /*verilator public_flat_rw*/ = 1;
  int           exp_id /*verilator public_flat_rw*/ = 1;
  logic [511:0] shadow [logic [45:0]];
  bit           shadow_x [logic [45:0]];
  int           enq_rdcnt [logic [45:0]];
  int           exp_drop_cmd /*verilator public_flat_rw*/ = 0;
  int           exp_drop_len /*verilator public_flat_rw*/ = 0;
  int           exp_tx_err /*verilator public_flat_rw*/ = 0;
  int           file_drop_cmd /*verilator public_flat_rw*/ = -1;
  int           file_drop_len /*verilator public_flat_rw*/ = -1;
  int           file_tx_err /*verilator public_flat_rw*/ = -1;

  // west TX monitor
  bit           tx_in_line /*verilator public_flat_rw*/ = 0;
  int           tx_line_chan /*verilator public_flat_rw*/ = 0;
  logic [255:0] tx_beat0 /*verilator public_flat_rw*/ = '0;
  longint       tx_sop_slot /*verilator public_flat_rw*/ = 0;
  logic [31:0]  tx_xoff_want /*verilator public_flat_rw*/ = '0;
  longint       tx_xoff_rise [MAXCH];
  int           tx_lines /*verilator public_flat_rw*/ = 0;
  int           tx_err_lines /*verilator public_flat_rw*/ = 0;
  longint       tx_sop_slots [$];

  // east link and device model
  logic [511:0] dmem [logic [45:0]];
  int           dev_rdcnt [logic [45:0]];
  bit           buf_busy [256];
  logic [45:0]  buf_addr [256];
  logic [31:0]  buf_seq [256];
  bit           tag_busy [128];
  wline_t       m2s_wait [$];
  wline_t       wr_ops [$];
  rop_t         rd_ops [$];
  smsg_t        s2m_q [$];
  open_t        drs_open [$];
  int           drs_head_sent /*verilator public_flat_rw*/ = 0;
  int           ndr_crd /*verilator public_flat_rw*/ = 0;
  int           drs_crd /*verilator public_flat_rw*/ = 0;
  longint       ndr_recv /*verilator public_flat_rw*/ = 0;
  longint       drs_recv /*verilator public_flat_rw*/ = 0;
  longint       ndr_sent /*verilator public_flat_rw*/ = 0;
  longint       drs_done /*verilator public_flat_rw*/ = 0;
  int           req_pool /*verilator public_flat_rw*/ = 16;
  int           rwd_pool /*verilator public_flat_rw*/ = 16;
  int           req_free /*verilator public_flat_rw*/ = 16;
  int           rwd_free /*verilator public_flat_rw*/ = 16;
  longint       req_granted /*verilator public_flat_rw*/ = 0;
  longint       rwd_granted /*verilator public_flat_rw*/ = 0;
  longint       req_used /*verilator public_flat_rw*/ = 0;
  longint       rwd_used /*verilator public_flat_rw*/ = 0;
  longint       grant_limit /*verilator public_flat_rw*/ = -1;
  bit           m2s_starve /*verilator public_flat_rw*/ = 0;
  bit           crd_random /*verilator public_flat_rw*/ = 0;
  bit           link_ready_drv /*verilator public_flat_rw*/ = 0;
  bit           link_auto /*verilator public_flat_rw*/ = 1;
  bit           link_want /*verilator public_flat_rw*/ = 0;
  longint       link_up_hidx /*verilator public_flat_rw*/ = 1 << 40;
  bit           bready_h0 /*verilator public_flat_rw*/ = 0;
  bit           bready_h1 /*verilator public_flat_rw*/ = 0;
  int           lat_min /*verilator public_flat_rw*/ = 20;
  int           lat_max /*verilator public_flat_rw*/ = 20;
  int           dev_order /*verilator public_flat_rw*/ = 0;
  longint       tag_mr_slot [128];
  longint       rt_done_slots [$];
  int           rt_seen [$];
  bit           hold_on = 0;
  longint       hold_mr [int][$];
  int           hold_seen [$];
  bit           drs_gaps /*verilator public_flat_rw*/ = 0;
  bit           drs_pack /*verilator public_flat_rw*/ = 0;
  int           drs_shape /*verilator public_flat_rw*/ = 0;
  bit           hdr_skip /*verilator public_flat_rw*/ = 0;
  bit           poison_hash_on /*verilator public_flat_rw*/ = 0;
  longint       last_drs_slot /*verilator public_flat_rw*/ = 0;
  int           memwr_seen /*verilator public_flat_rw*/ = 0;
  int           memrd_seen /*verilator public_flat_rw*/ = 0;
  longint       mw_hdr_slots [$];
  int           tag_chan [128];
  logic [31:0]  tag_id [128];
  longint       line_done [int];
  longint       carried [longint];
  int           rd_inflight [MAXCH];
  int           rd_inflight_max [MAXCH];
  longint       ndr_slot_chan [MAXCH];
  bit           tag_count_on /*verilator public_flat_rw*/ = 0;
  bit           hdr_ahead_seen /*verilator public_flat_rw*/ = 0;
  bit           rst_root_on_hdr_ahead /*verilator public_flat_rw*/ = 0;
  bit           meas_latency /*verilator public_flat_rw*/ = 0;
  int           wlat_max /*verilator public_flat_rw*/ = 0;
  int           rlat_max /*verilator public_flat_rw*/ = 0;
  int           wlat_n /*verilator public_flat_rw*/ = 0;
  int           rlat_n /*verilator public_flat_rw*/ = 0;
  bit           read_meas_armed /*verilator public_flat_rw*/ = 0;

  // S2M messages held by the device, and a half reset placed against the flit that carries one
  bit           drs_wait [128];
  bit           ndr_wait [256];
  int           race_armed /*verilator public_flat_rw*/ = 0;
  longint       race_slot /*verilator public_flat_rw*/ = -1;
  int           race_tag /*verilator public_flat_rw*/ = -1;
  int           race_buf /*verilator public_flat_rw*/ = -1;
  int           race_half_at /*verilator public_flat_rw*/ = 0;
  int           race_root_at /*verilator public_flat_rw*/ = 0;
  int           race_root_width /*verilator public_flat_rw*/ = 0;
  int           link_lag /*verilator public_flat_rw*/ = 0;
  int           lag_left /*verilator public_flat_rw*/ = 0;

  // M2S credits past 255, returned on purpose
  int           fill_class /*verilator public_flat_rw*/ = -1;
  int           fill_target /*verilator public_flat_rw*/ = 255;
  longint       over_slot /*verilator public_flat_rw*/ = -1;
  int           over_amount /*verilator public_flat_rw*/ = 1;
  longint       over_date /*verilator public_flat_rw*/ = -1;
  bit           over_live /*verilator public_flat_rw*/ = 0;
  bit           over_wraps /*verilator public_flat_rw*/ = 1;
  longint       last_sop_slot /*verilator public_flat_rw*/ = 0;
  bit           spurious_returns /*verilator public_flat_rw*/ = 0;
  longint       req_issue_slot /*verilator public_flat_rw*/ = -1;
  longint       rwd_issue_slot /*verilator public_flat_rw*/ = -1;

  // M2S credit counters as Interface, "Credits and ready", gives them, one step a half edge
  bit           crd_valid /*verilator public_flat_rw*/ = 0;
  int           crd_count [2];
  int           crd_return [2][8];
  bit           crd_ready [8];
  bit           crd_in_reset [8];
  longint       crd_slot [8];
  longint       crd_reset_slot /*verilator public_flat_rw*/ = -1000;
  int           flit_msgs [2];
  longint       crd_events [$];
  int           crd_sets /*verilator public_flat_rw*/ = 0;
  bit           crd_drop_return /*verilator public_flat_rw*/ = 0;
  typedef struct {
    longint     cleared_to;
    longint     kept_from;
    longint     start;
    longint     sure;
  } crd_clear_t;
  crd_clear_t   crd_clears [$];

  // register port model
  rreq_t        reg_q [$];
  bit           reg_active /*verilator public_flat_rw*/ = 0;
  rreq_t        reg_cur;
  int           reg_low /*verilator public_flat_rw*/ = 2;
  int           reg_wait /*verilator public_flat_rw*/ = 0;
  bit           reg_late_noted /*verilator public_flat_rw*/ = 0;
  bit           reg_start_in_reset /*verilator public_flat_rw*/ = 0;
  longint       reg_start_at /*verilator public_flat_rw*/ = 0;
  int           reg_issued /*verilator public_flat_rw*/ = 0;
  int           reg_done /*verilator public_flat_rw*/ = 0;
  logic [31:0]  reg_last /*verilator public_flat_rw*/ = '0;
  longint       reg_ack_slot /*verilator public_flat_rw*/ = 0;

  // previous outputs for edge checks
  logic         m2s_valid_prev /*verilator public_flat_rw*/ = 0;
  logic [527:0] m2s_flit_prev /*verilator public_flat_rw*/ = '0;
  logic [1:0]   ndr_crd_prev /*verilator public_flat_rw*/ = '0;
  logic [1:0]   drs_crd_prev /*verilator public_flat_rw*/ = '0;
  logic         bready_prev /*verilator public_flat_rw*/ = 0;
  logic         reg_ack_prev /*verilator public_flat_rw*/ = 0;
  logic [31:0]  reg_rdata_prev /*verilator public_flat_rw*/ = '0;

  function automatic logic [31:0] mix32(logic [31:0] v);
    v = v ^ (v >> 16);
    v = v * 32'h85eb_ca6b;
    v = v ^ (v >> 13);
    v = v * 32'hc2b2_ae35;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int urange(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic logic [511:0] init_line(logic [45:0] a);
    logic [511:0] d;
    for (int i = 0; i < 16; i++) begin
      d[32*i +: 32] = mix32(mix32(a[31:0] + 32'h9e37_79b9 * i) ^ {18'b0, a[45:32]} ^ 32'h3c6e_f372);
    end
    return d;
  endfunction

  function automatic logic [511:0] seed_line(logic [31:0] s, int line);
    logic [511:0] d;
    for (int i = 0; i < 16; i++) begin
      d[32*i +: 32] = mix32(s ^ mix32(line * 16 + i + 32'h7f4a_7c15));
    end
    return d;
  endfunction

  function automatic bit poison_of(logic [45:0] a, int n);
    if (a[45:44] == 2'b11) return 1;
    if (!poison_hash_on) return 0;
    return (mix32(a[31:0] ^ mix32(n ^ {18'b0, a[45:32]} ^ 32'h51ed_270b)) & 32'hF) == 0;
  endfunction

  function automatic logic [3:0] addr_hash(logic [45:0] a);
    logic [3:0] h = '0;
    for (int i = 0; i < 11; i++) h = h ^ a[4*i +: 4];
    h = h ^ {2'b00, a[45:44]};
    return h;
  endfunction

  function automatic logic [511:0] mem_value(logic [45:0] a);
    if (dmem.exists(a)) return dmem[a];
    return init_line(a);
  endfunction

  // a region and channel base, with bits 43:36, 31:22 and 15:8 filled so that every
  // line address bit toggles across the runs
  function automatic logic [45:0] abase(int region, int c);
    logic [31:0] h = mix32(32'(region * 64 + c) ^ 32'h5bd1_e995);
    return (46'(region) << 32) | (46'(c) << 16) | (46'(h[7:0]) << 8) | (46'(h[17:8]) << 22) | (46'(h[25:18]) << 36);
  endfunction

  // errors and end of run
  task automatic finish_run();
    if (ended) return;
    ended = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $fatal(1, "bench failed");
    end
  endtask

  task automatic fail(string msg);
    errors++;
    printed++;
    $display("ERROR slot %0d (%0t): %s", slot, $time, msg);
    if (printed >= 20) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  // a check that repeats every cycle reports its first failure only
  task automatic fail_once(int kind, string msg);
    if (reported[kind]) begin
      errors++;
      return;
    end
    reported[kind] = 1;
    fail({msg, " (reported once)"});
  endtask

  task automatic fatal(string msg);
    fail(msg);
    finish_run();
  endtask

  // divider model, one call a root slot
  task automatic phase_update();
    bit sd2;
    logic [1:0] old_next;
    sd2 = sync_d1;
    sync_d1 = div_sync;
    half_edge = 0;
    qtr_edge = 0;
    if (sd2) begin
      // the gates were opened from the old phase, so edge s+1 still follows it
      if (phase_known) begin
        old_next = p_exp + 2'd1;
        if (old_next[0] == 1'b0) begin
          half_edge = 1;
          if (old_next == 2'd0) qtr_edge = 1;
        end
      end
      if (phase_known && p_exp != 2'd2) begin
        hold_a = slot + 1;
        hold_b = slot + 3;
        slips_expected++;
      end
      p_exp = 2'd3;
      phase_known = 1;
    end else if (phase_known) begin
      p_exp = p_exp + 2'd1;
    end
    if (phase_known && p_exp[0] == 1'b0 && slot != hold_a && slot != hold_b) begin
      half_edge = 1;
      if (p_exp == 2'd0) qtr_edge = 1;
    end
    if (half_edge) begin
      if (slot - last_half_slot < 2) fail("divided half period shorter than two root cycles in the reference schedule");
      prior_half_slot = last_half_slot;
      last_half_slot = slot;
    end
    if (qtr_edge) begin
      if (slot - last_qtr_slot < 4) fail("divided quarter period shorter than four root cycles in the reference schedule");
      last_qtr_slot = slot;
    end
  endtask

  // every output, every slot
  task automatic check_outputs();
    if (!outputs_live) return;
    if (slot > root_release_slot + 24 && slot > half_release_slot + 24 && slot > qtr_release_slot + 24 &&
        $isunknown({scan_out, div_phase, ilk_rx_xoff, ilk_tx_valid, ilk_tx_sop, ilk_tx_eop, ilk_tx_err, ilk_tx_chan,
                    cxl_m2s_valid, cxl_s2m_ndr_crd, cxl_s2m_drs_crd, cxl_bridge_ready, reg_ack}))
      fail_once(6, $sformatf("unknown value on a control output: scan_out %h div_phase %b rx_xoff %h tx %b%b%b%b chan %h m2s_valid %b crd %b %b ready %b reg_ack %b",
                             scan_out, div_phase, ilk_rx_xoff, ilk_tx_valid, ilk_tx_sop, ilk_tx_eop, ilk_tx_err, ilk_tx_chan,
                             cxl_m2s_valid, cxl_s2m_ndr_crd, cxl_s2m_drs_crd, cxl_bridge_ready, reg_ack));
    if (scan_out != '0) fail_once(5, $sformatf("scan_out %h not zero in functional mode", scan_out));
    if (phase_known && div_phase != p_exp) fail_once(1, $sformatf("div_phase %0d, expected %0d", div_phase, p_exp));
    if (!ilk_tx_valid && (ilk_tx_data != '0 || ilk_tx_chan != '0 || ilk_tx_sop || ilk_tx_eop || ilk_tx_err))
      fail_once(2, $sformatf("ilk_tx fields not zero while ilk_tx_valid is 0: chan %0d sop %0b eop %0b err %0b data %h...",
                     ilk_tx_chan, ilk_tx_sop, ilk_tx_eop, ilk_tx_err, ilk_tx_data[63:0]));
    if (!cxl_m2s_valid && cxl_m2s_flit != '0) fail_once(3, $sformatf("cxl_m2s_flit not zero while cxl_m2s_valid is 0: header %h, message 0 %h, message 1 %h", cxl_m2s_flit[15:0], cxl_m2s_flit[79:16], cxl_m2s_flit[143:80]));
    if (!reg_ack && reg_rdata != '0) fail_once(4, $sformatf("reg_rdata %h not zero outside an ack", reg_rdata));
    if (!half_edge) begin
      if (cxl_m2s_valid != m2s_valid_prev || cxl_m2s_flit != m2s_flit_prev || cxl_s2m_ndr_crd != ndr_crd_prev ||
          cxl_s2m_drs_crd != drs_crd_prev || cxl_bridge_ready != bready_prev)
        fail_once(7, $sformatf("half-rate output changed at root edge %0d, which is not a clk_half edge (phase %0d)", slot, p_exp));
    end
    if (!qtr_edge) begin
      if (reg_ack != reg_ack_prev || reg_rdata != reg_rdata_prev)
        fail_once(8, $sformatf("register port output changed at root edge %0d, which is not a clk_qtr edge", slot));
    end
    for (int c = nch; c < MAXCH; c++) begin
      if (!ilk_rx_xoff[c] && slot > root_release_slot + 8) fail($sformatf("ilk_rx_xoff[%0d] low for a channel above NUM_CHANNELS", c));
    end
    for (int c = 0; c < nch; c++) begin
      if (!chan_en[c] && !ilk_rx_xoff[c] && rst_qtr_n && slot > root_release_slot + 8 && slot > qtr_release_slot + 40 && slot > cfg_slot + 16)
        fail($sformatf("ilk_rx_xoff[%0d] low for a disabled channel", c));
    end
    if (!rst_root_n && slot >= root_assert_slot + 5) begin
      if (ilk_rx_xoff != '1) fail($sformatf("ilk_rx_xoff %h not all ones during the root reset", ilk_rx_xoff));
      if (ilk_tx_valid) fail("ilk_tx_valid during the root reset");
    end
    if (rst_root_n && slot <= root_release_slot + 2 && slot >= root_assert_slot + 5) begin
      if (ilk_rx_xoff != '1) fail($sformatf("ilk_rx_xoff %h not all ones during the root reset", ilk_rx_xoff));
    end
    if (root_win_open && slot > root_release_slot + 3) begin
      for (int c = 0; c < nch; c++) begin
        bit busy = 0;
        if (!closed_check[c]) continue;
        for (int b = c * ring; b < (c + 1) * ring; b++) busy |= buf_busy[b];
        if (!busy) closed_check[c] = 0;
        else if (!ilk_rx_xoff[c]) fail($sformatf("ilk_rx_xoff[%0d] low after the root reset while a buffer of the channel is outstanding", c));
      end
    end
    // XOFF low while a channel surely has the entries: the in-use bound counts every
    // command since the channel was last seen idle
    for (int c = 0; c < nch; c++) begin
      bit idle = rxq[c].size() == 0 && rx_cur != c && mw_exp[c].size() == 0 && mr_exp[c].size() == 0 &&
                 slot - chan_quiet[c] > 24;
      for (int b = c * ring; b < (c + 1) * ring && idle; b++) if (buf_busy[b]) idle = 0;
      if (idle) inuse_ub[c] = 0;
      if (ilk_rx_xoff[c] && inuse_ub[c] <= ring - thresh && chan_en[c] && rst_root_n && rst_half_n && rst_qtr_n &&
          slot > root_release_slot + 24 && slot > half_release_slot + 24 && slot > qtr_release_slot + 40 &&
          slot > cfg_slot + 16 && !(root_win_open && closed_check[c]))
        fail($sformatf("ilk_rx_xoff[%0d] high with at most %0d of %0d ring entries in use (threshold %0d)", c, inuse_ub[c], ring, thresh));
    end
    // with every entry held and counted, XOFF must show the count, except shortly after an NDR
    if (xoff_exact_on) begin
      for (int c = 0; c < nch; c++) begin
        if (ilk_rx_xoff[c] && inuse_lb[c] <= ring - thresh && chan_en[c] && slot > ndr_slot_chan[c] + 12 &&
            slot > cfg_slot + 16 && slot > root_release_slot + 24 && rst_qtr_n)
          fail($sformatf("ilk_rx_xoff[%0d] high with %0d of %0d ring entries in use (threshold %0d)", c, inuse_lb[c], ring, thresh));
      end
    end
    if (xoff_check_on) begin
      for (int c = 0; c < nch; c++) begin
        int lb = inuse_lb[c] - ((cmd_c1 == c) ? cmd_e1 : 0);
        if (lb > ring - thresh && !ilk_rx_xoff[c])
          fail($sformatf("ilk_rx_xoff[%0d] low with at least %0d of %0d ring entries in use (threshold %0d)", c, lb, ring, thresh));
      end
    end
  endtask

  // west TX monitor
  task automatic tx_monitor();
    texp_t t;
    logic [511:0] line;
    int c;
    bit ok;
    if (!outputs_live) return;
    if (!ilk_tx_valid) begin
      if (tx_in_line) begin
        if (rst_root_n && slot > root_release_slot + 2) fail($sformatf("TX line on channel %0d: beat 1 not on the cycle after beat 0", tx_line_chan));
        tx_in_line = 0;
      end
      return;
    end
    c = ilk_tx_chan;
    if (!tx_in_line) begin
      if (!ilk_tx_sop || ilk_tx_eop || ilk_tx_err) fail($sformatf("TX beat 0 on channel %0d has sop %0b eop %0b err %0b", c, ilk_tx_sop, ilk_tx_eop, ilk_tx_err));
      if (c >= nch) fail($sformatf("TX line on channel %0d at or above NUM_CHANNELS", c));
      if (ilk_tx_xoff[c] && slot >= tx_xoff_rise[c] + 4)
        fail($sformatf("TX SOP on channel %0d, %0d cycles after ilk_tx_xoff rose", c, slot - tx_xoff_rise[c]));
      tx_in_line = 1;
      tx_line_chan = c;
      tx_beat0 = ilk_tx_data;
      tx_sop_slot = slot;
      tx_sop_slots.push_back(slot);
      // lines of a channel leave in the order of their MemRds: a tag's hold, MemRd to beat 0
      if (hold_on) hold_seen.push_back(hold_mr[c].size() ? int'(slot - hold_mr[c].pop_front()) : -1);
      if (tag_count_on && rd_inflight[c] > 0) rd_inflight[c]--;
      if (meas_latency && read_meas_armed) begin
        int l = int'(slot - last_drs_slot);
        rlat_n++;
        if (l > rlat_max) rlat_max = l;
        $display("sample read latency %0d root cycles", l);
        read_meas_armed = 0;
      end
      return;
    end
    if (ilk_tx_sop || !ilk_tx_eop || c != tx_line_chan)
      fail($sformatf("TX beat 1 has sop %0b eop %0b chan %0d (line on channel %0d)", ilk_tx_sop, ilk_tx_eop, c, tx_line_chan));
    tx_in_line = 0;
    line = {ilk_tx_data, tx_beat0};
    tx_lines++;
    if (ilk_tx_err) tx_err_lines++;
    while (tx_exp[c].size() > 0 && tx_exp[c][0].mode == 3'(M_OPTIONAL) &&
           !(tx_exp[c][0].data == line && tx_exp[c][0].err == ilk_tx_err))
      void'(tx_exp[c].pop_front());
    if (tx_exp[c].size() == 0) begin
      fail($sformatf("unexpected TX line on channel %0d (err %0b, data %h...)", c, ilk_tx_err, line[63:0]));
      return;
    end
    t = tx_exp[c].pop_front();
    carried[(64'd1 << 40) | longint'(t.id)] = slot;
    ok = 1;
    case (int'(t.mode))
      M_EXACT, M_OPTIONAL: ok = (line == t.data) && (ilk_tx_err == t.err);
      M_EITHER: ok = ilk_tx_err || (line == t.data && !t.err);
      M_ANYDATA: ok = (ilk_tx_err == t.err);
      M_ERR: ok = ilk_tx_err;
      default: ok = 0;
    endcase
    if (!ok)
      fail($sformatf("TX line on channel %0d for address %h: err %0b data %h..., expected err %0b data %h... (mode %0d)",
                     c, t.addr, ilk_tx_err, line[127:0], t.err, t.data[127:0], t.mode));
    // a line sent without the error carries its own DRS, so that DRS must have come in first
    if (!ilk_tx_err && !(line_done.exists(int'(t.id)) && line_done[int'(t.id)] < tx_sop_slot))
      fail($sformatf("TX line on channel %0d for address %h left west at slot %0d before the last DRS slot of its own MemRd",
                     c, t.addr, tx_sop_slot));
  endtask

  // ordering bookkeeping
  task automatic mark_done(int c, int s);
    wr_done[longint'(c) * 64'h1_0000_0000 + longint'(s)] = 1;
    while (wr_done.exists(longint'(c) * 64'h1_0000_0000 + longint'(wr_prefix[c]))) begin
      wr_done.delete(longint'(c) * 64'h1_0000_0000 + longint'(wr_prefix[c]));
      wr_prefix[c]++;
    end
  endtask

  // the half reset reaches the logic through its synchronizer, so the bridge may still send for a few half edges
  function automatic bit half_reset_settling();
    return !rst_half_n && half_idx < half_assert_hidx + 4;
  endfunction

  // a lagging link layer goes on for lag_left half edges after rst_half_n falls
  function automatic bit link_blocked();
    return !link_ready_drv || (!rst_half_n && lag_left == 0);
  endfunction

  // m2s flit receiver
  task automatic m2s_rx();
    logic [527:0] f;
    logic [63:0] m;
    logic [3:0] mask;
    int nrd;
    f = cxl_m2s_flit;
    if (!cxl_m2s_valid) return;
    if (!cxl_bridge_ready) fail("M2S flit sent while cxl_bridge_ready is 0");
    if (half_idx - link_up_hidx < 2 && !half_reset_settling())
      fail("M2S flit sent before the bridge could have sampled cxl_link_ready");
    if (f[15:5] != '0) fail($sformatf("M2S flit header reserved bits %h not zero", f[15:5]));
    mask = f[4:1];
    if (f[0] && mask[0]) fail("M2S flit marks slot 0 as both header and data");
    if (!f[0] && mask == 4'h0) fail("M2S flit sent valid with no header and no data");
    nrd = 0;
    if (f[0]) begin
      if (f[19:16] == 4'h0 && f[83:80] != 4'h0) fail("M2S header slot fills message 1 before message 0");
      if (f[19:16] == 4'h0 && f[83:80] == 4'h0) fail("M2S header slot holds no message");
      for (int i = 0; i < 2; i++) begin
        m = f[16 + 64 * i +: 64];
        if (m[3:0] == 4'h0) begin
          if (m != '0) fail("M2S empty message with nonzero fields");
          continue;
        end
        if (m[63:58] != '0) fail($sformatf("M2S message bits 63:58 not zero: %h", m));
        if (m[3:0] == 4'h1) begin
          nrd++;
          flit_msgs[0]++;
          m2s_memrd(m);
        end else if (m[3:0] == 4'h2) begin
          flit_msgs[1]++;
          m2s_memwr(m);
        end else begin
          fail($sformatf("M2S message with opcode %0d", m[3:0]));
        end
      end
      if (nrd > 1) fail("more than one MemRd in an M2S flit");
      if (f[19:16] == 4'h2 && f[83:80] == 4'h2 && slip_armed) begin
        slip_pairs++;
        if (slip_pair && slip_line0_slot < 0) slip_line0_slot = slot;
      end
    end
    for (int s = 0; s < 4; s++) begin
      wline_t w;
      if (!mask[s] && !(s == 0 && f[0]) && f[16 + 128 * s +: 128] != '0) fail($sformatf("M2S slot %0d unused but not zero", s));
      if (!mask[s]) continue;
      if (m2s_wait.size() == 0) begin
        if (!(half_assert_slot > half_release_slot || slot < half_release_slot + 4)) fail($sformatf("M2S data slot %0d with no MemWr waiting for data", s));
        continue;
      end
      w = m2s_wait.pop_front();
      w.data[128 * w.slots +: 128] = f[16 + 128 * s +: 128];
      w.slots = w.slots + 3'd1;
      if (w.slots == 3'd4) begin
        if (w.check) carried[(longint'(w.chan) << 32) | longint'(w.seq)] = slot;
        if (w.check && w.data != w.exp)
          fail($sformatf("MemWr data for buffer %0d address %h: %h..., expected %h...", w.bufi, w.addr, w.data[127:0], w.exp[127:0]));
        if (w.live && !link_blocked()) begin
          w.ready = (w.ready > 64'(slot)) ? w.ready : 64'(slot);
          wr_ops.push_back(w);
        end
      end else begin
        m2s_wait.push_front(w);
      end
    end
    if (m2s_wait.size() > 4) fail($sformatf("%0d MemWr lines have their header sent and data incomplete (at most 4)", m2s_wait.size()));
    if (m2s_wait.size() > 0) begin
      hdr_ahead_seen = 1;
      if (rst_root_on_hdr_ahead) begin
        rst_root_on_hdr_ahead = 0;
        rst_root_want = 0;
        $display("note: root reset requested with a MemWr header ahead of its data at slot %0d", slot);
      end
    end
  endtask

  // the header of a flit was chosen at the half edge before its launch. rst_root_n rises
  // between release edges 0 and 1, so a choice at edge 3 or later was made after the reset.
  task automatic slip_probe(string what, logic [45:0] a);
    string kind = slip_write ? "write" : "read";
    if (!slip_armed || (a - slip_addr >= 46'(slip_lines) && a - slip_arrive_addr >= 46'(slip_arrive_lines))) return;
    $display("note: %s for line %0d of the probed %s chosen at slot %0d, launched at slot %0d",
             what, a - slip_addr, kind, prior_half_slot, slot);
    if (slip_rst_slot >= 0 && prior_half_slot >= slip_rst_slot + slip_width + 3)
      fail($sformatf("%s for line %0d of a %s dropped by the root reset: chosen at slot %0d and launched at slot %0d, after rst_root_n fell at slot %0d and rose at slot %0d",
                     what, a - slip_addr, kind, prior_half_slot, slot, slip_rst_slot, slip_rst_slot + slip_width));
    else if (slip_rst_slot >= 0 && prior_half_slot > slip_rst_slot) begin
      slip_pending++;
    end
    else begin
      if (slip_seen == 0) slip_line0_slot = slot;
      slip_seen++;
    end
  endtask

  // any line accepted before the probed root reset and chosen after it ended
  task automatic slip_drop_check(string what, logic [45:0] a, int c, bit accepted_before);
    if (!slip_armed || slip_rst_slot < 0 || !accepted_before || prior_half_slot < slip_rst_slot + slip_width + 3) return;
    slip_stale++;
    fail($sformatf("%s address %h on channel %0d: work accepted before rst_root_n fell at slot %0d, chosen at slot %0d after it rose at slot %0d",
                   what, a, c, slip_rst_slot, prior_half_slot, slip_rst_slot + slip_width));
  endtask

  task automatic m2s_memwr(logic [63:0] m);
    logic [7:0] b;
    logic [45:0] a;
    int c;
    wexp_t e;
    wline_t w;
    bit matched;
    b = m[11:4];
    a = m[57:12];
    c = b / ring;
    memwr_seen++;
    if (slip_write) slip_probe($sformatf("MemWr buffer %0d", b), a);
    chan_quiet[c] = slot;
    if (!(half_assert_slot > half_release_slot)) begin
      if (rwd_used + 1 > rwd_granted) fail("MemWr sent without an RwD credit");
    end
    // a flit in the first half cycles of a half reset belongs to the link's epoch before it
    if (!(half_assert_slot > half_release_slot)) begin
      rwd_used++;
      rwd_free++;
    end
    rwd_issue_slot = slot;
    if (buf_busy[b]) fail($sformatf("MemWr names buffer %0d while it is outstanding", b));
    for (int i = c * ring; i < (c + 1) * ring; i++) begin
      if (buf_busy[i] && buf_addr[i] == a)
        fail($sformatf("MemWr to %h on channel %0d while buffer %0d of the same line awaits its NDR", a, c, i));
    end
    if (meas_latency) begin
      int l = int'(slot - last_wdata_slot);
      wlat_n++;
      if (l > wlat_max) wlat_max = l;
      $display("sample write latency %0d root cycles", l);
    end
    if (meas_line_latency) begin
      if (line_end_slots[c].size() == 0) begin
        fail($sformatf("MemWr for buffer %0d on channel %0d before the last beat of its line", b, c));
      end else begin
        int l = int'(slot - line_end_slots[c].pop_front());
        line_lat_n++;
        if (l > line_lat_max) line_lat_max = l;
        if (l > 9)
          fail($sformatf("MemWr for buffer %0d on channel %0d launched %0d root cycles after the last beat of its line, planned path at most 9", b, c, l));
      end
    end
    mw_hdr_slots.push_back(slot);
    while (mw_exp[c].size() > 0 && mw_exp[c][0].opt && mw_exp[c][0].addr != a) begin
      e = mw_exp[c].pop_front();
      mark_done(c, e.seq);
    end
    matched = 0;
    if (mw_exp[c].size() == 0) begin
      fail($sformatf("unexpected MemWr on channel %0d buffer %0d address %h", c, b, a));
      e.seq = 32'hFFFF_FFFF;
      e.data = '0;
    end else begin
      e = mw_exp[c].pop_front();
      matched = 1;
      if (e.addr != a) fail($sformatf("MemWr on channel %0d: address %h, expected %h (order within the channel)", c, a, e.addr));
      slip_drop_check($sformatf("MemWr buffer %0d", b), a, c, e.opt);
    end
    buf_busy[b] = 1;
    buf_addr[b] = a;
    buf_seq[b] = e.seq;
    w.bufi = b;
    w.addr = a;
    w.data = '0;
    w.exp = e.data;
    w.check = matched;
    w.slots = '0;
    w.seq = e.seq;
    w.chan = 6'(c);
    w.ready = 64'(slot + urange(lat_min, lat_max));
    w.live = !link_blocked();
    if (link_blocked()) begin
      if (e.seq != 32'hFFFF_FFFF) mark_done(c, e.seq);
      buf_busy[b] = 0;
      shadow_x[a] = 1;
    end
    m2s_wait.push_back(w);
  endtask

  task automatic m2s_memrd(logic [63:0] m);
    logic [6:0] t;
    logic [45:0] a;
    int c;
    rexp_t r;
    rop_t o;
    int n;
    t = m[10:4];
    a = m[57:12];
    memrd_seen++;
    if (!slip_write) slip_probe($sformatf("MemRd tag %0d", t), a);
    if (m[11]) fail("MemRd tag bit 7 set");
    if (!(half_assert_slot > half_release_slot)) begin
      if (req_used + 1 > req_granted) fail("MemRd sent without a Req credit");
    end
    // a flit in the first half cycles of a half reset belongs to the link's epoch before it
    if (!(half_assert_slot > half_release_slot)) begin
      req_used++;
      req_free++;
    end
    req_issue_slot = slot;
    if (tag_busy[t]) fail($sformatf("MemRd names read tag %0d while it is outstanding", t));
    c = -1;
    for (int i = 0; i < MAXCH; i++) begin
      if (mr_exp[i].size() > 0 && mr_exp[i][0].addr == a) begin
        c = i;
        break;
      end
    end
    // reads dropped by a root reset may still head the list, ahead of reads accepted after it
    for (int i = 0; i < MAXCH && c < 0; i++) begin
      for (int j = 0; j < mr_exp[i].size() && mr_exp[i][j].opt; j++) begin
        if (j + 1 < mr_exp[i].size() && mr_exp[i][j + 1].addr == a) begin
          c = i;
          repeat (j + 1) void'(mr_exp[i].pop_front());
          break;
        end
      end
    end
    if (c < 0) begin
      fail($sformatf("unexpected MemRd tag %0d address %h (no channel expects it next)", t, a));
      return;
    end
    r = mr_exp[c].pop_front();
    slip_drop_check($sformatf("MemRd tag %0d", t), a, c, r.opt);
    chan_quiet[c] = slot;
    if (r.need > 32'(wr_prefix[c]))
      fail($sformatf("MemRd %h on channel %0d passed an earlier write: %0d writes must have NDR, %0d have", a, c, r.need, wr_prefix[c]));
    for (int i = 0; i < tx_exp[c].size(); i++) begin
      if (tx_exp[c][i].id == r.id) begin
        texp_t x = tx_exp[c][i];
        x.issued = 1'b1;
        if (link_blocked() && x.mode != 3'(M_OPTIONAL)) x.mode = 3'(M_ERR);
        tx_exp[c][i] = x;
      end
    end
    tag_chan[t] = c;
    tag_id[t] = r.id;
    if (r.last) inuse_lb[c]--;
    if (link_blocked()) return;
    // a tag is held from its MemRd until its line leaves west
    if (tag_count_on) begin
      rd_inflight[c]++;
      if (rd_inflight[c] > rd_inflight_max[c]) rd_inflight_max[c] = rd_inflight[c];
      if (rd_inflight[c] > 64 / nch + 16)
        fail($sformatf("channel %0d holds %0d read tags, more than its %0d reserved and 16 shared", c, rd_inflight[c], 64 / nch));
    end
    tag_busy[t] = 1;
    tag_mr_slot[t] = slot;
    if (hold_on) hold_mr[c].push_back(slot);
    if (dev_rdcnt.exists(a)) n = dev_rdcnt[a];
    else n = 0;
    dev_rdcnt[a] = n + 1;
    o.tag = t;
    o.addr = a;
    o.ready = 64'(slot + urange(lat_min, lat_max));
    o.poison = poison_of(a, n);
    rd_ops.push_back(o);
  endtask

  // device completions, in the chosen order
  task automatic device_complete();
    int idx [$];
    int pick;
    smsg_t s;
    forever begin
      idx.delete();
      for (int i = 0; i < wr_ops.size(); i++) if (wr_ops[i].ready <= 64'(slot) && !ndr_wait[wr_ops[i].bufi]) idx.push_back(i);
      for (int i = 0; i < rd_ops.size(); i++) if (rd_ops[i].ready <= 64'(slot) && !drs_wait[rd_ops[i].tag]) idx.push_back(1000 + i);
      if (idx.size() == 0) break;
      if (dev_order == 1) pick = 0;
      else if (dev_order == 2) pick = 0;
      else pick = urange(0, idx.size() - 1);
      if (dev_order == 2) begin
        int best = 0;
        for (int i = 1; i < idx.size(); i++) begin
          longint ri = (idx[i] >= 1000) ? longint'(rd_ops[idx[i] - 1000].ready) : longint'(wr_ops[idx[i]].ready);
          longint rb = (idx[best] >= 1000) ? longint'(rd_ops[idx[best] - 1000].ready) : longint'(wr_ops[idx[best]].ready);
          if (ri >= rb) best = i;
        end
        pick = best;
      end
      if (dev_order == 1) begin
        int best = 0;
        for (int i = 1; i < idx.size(); i++) begin
          longint ri = (idx[i] >= 1000) ? longint'(rd_ops[idx[i] - 1000].ready) : longint'(wr_ops[idx[i]].ready);
          longint rb = (idx[best] >= 1000) ? longint'(rd_ops[idx[best] - 1000].ready) : longint'(wr_ops[idx[best]].ready);
          if (ri < rb) best = i;
        end
        pick = best;
      end
      s = '0;
      if (idx[pick] >= 1000) begin
        rop_t o = rd_ops[idx[pick] - 1000];
        rd_ops.delete(idx[pick] - 1000);
        s.drs = 1'b1;
        s.tag = {1'b0, o.tag};
        s.addr = o.addr;
        s.poison = o.poison;
      end else begin
        wline_t w = wr_ops[idx[pick]];
        wr_ops.delete(idx[pick]);
        s.drs = 1'b0;
        s.tag = w.bufi;
        s.addr = w.addr;
        s.data = w.data;
        s.seq = w.seq;
        s.chan = w.chan;
      end
      s2m_q.push_back(s);
    end
  endtask

  // s2m flit builder
  // With drs_pack set, no DRS header is sent while the one open line still needs all four
  // data slots, because that header would get no slot in its flit. Under the rule of two open
  // lines this carries five lines in six flits (30 GB/s), against four in five (28.8 GB/s).
  task automatic s2m_build();
    logic [527:0] f;
    smsg_t s;
    open_t o;
    int nh;
    int open0;
    int newdrs;
    int i;
    int first_data;
    f = '0;
    nh = 0;
    newdrs = 0;
    open0 = drs_open.size();
    cxl_s2m_valid = 1'b0;
    cxl_s2m_flit = '0;
    if (link_blocked()) return;
    if (!(hdr_skip && (rnd() % 4) == 0)) begin
      i = 0;
      while (i < s2m_q.size() && nh < 2) begin
        s = s2m_q[i];
        if (!s.drs && ndr_crd > 0) begin
          f[16 + 64 * nh +: 64] = {51'b0, 1'b0, s.tag, 4'h1};
          if (race_armed == 2) begin
            race_armed = 0;
            race_slot = slot;
            race_buf = int'(s.tag);
          end
          ndr_crd--;
          ndr_sent++;
          dmem[s.addr] = s.data;
          if (s.seq != 32'hFFFF_FFFF) mark_done(int'(s.chan), int'(s.seq));
          buf_busy[s.tag] = 0;
          ndr_slot_chan[s.chan] = slot;
          inuse_lb[s.chan]--;
          chan_quiet[s.chan] = slot;
          nh++;
          s2m_q.delete(i);
        end else if (s.drs && drs_crd > 0 && open0 + newdrs < 2 && !(drs_pack && open0 == 1 && drs_head_sent == 0)) begin
          f[16 + 64 * nh +: 64] = {51'b0, s.poison, s.tag, 4'h2};
          drs_crd--;
          o.tag = s.tag[6:0];
          o.data = mem_value(s.addr);
          drs_open.push_back(o);
          newdrs++;
          nh++;
          s2m_q.delete(i);
        end else begin
          i++;
        end
      end
    end
    if (nh > 0) f[0] = 1'b1;
    first_data = (nh > 0) ? 1 : 0;
    if (drs_shape == 1 && newdrs > 0) first_data = 4;
    for (int sl = first_data; sl < 4; sl++) begin
      if (drs_open.size() == 0) break;
      if (drs_gaps && (rnd() % 6) == 0) continue;
      if (drs_shape == 2 && sl == 2) continue;
      f[16 + 128 * sl +: 128] = drs_open[0].data[128 * drs_head_sent +: 128];
      f[1 + sl] = 1'b1;
      drs_head_sent++;
      if (drs_head_sent == 4) begin
        o = drs_open.pop_front();
        drs_head_sent = 0;
        drs_done++;
        tag_busy[o.tag] = 0;
        // the round trip R of Interface, "RX flow control", as the link layer serves it
        rt_done_slots.push_back(slot);
        rt_seen.push_back(int'(slot - tag_mr_slot[o.tag]));
        line_done[int'(tag_id[o.tag])] = slot;
        if (race_armed == 1) begin
          race_armed = 0;
          race_slot = slot;
          race_tag = int'(o.tag);
        end
        last_drs_slot = slot;
        if (meas_latency) read_meas_armed = 1;
      end
    end
    if (f != '0) begin
      cxl_s2m_valid = 1'b1;
      cxl_s2m_flit = f;
    end
  endtask

  task automatic s2m_credits_rx();
    if ((cxl_s2m_ndr_crd != 0 || cxl_s2m_drs_crd != 0)) begin
      if (!cxl_bridge_ready) fail("S2M credit returned while cxl_bridge_ready is 0");
      if (half_idx - link_up_hidx < 2 && !half_reset_settling())
        fail("S2M credit returned before the bridge could have sampled cxl_link_ready");
    end
    if (link_blocked()) return;
    ndr_crd += cxl_s2m_ndr_crd;
    drs_crd += cxl_s2m_drs_crd;
    ndr_recv += cxl_s2m_ndr_crd;
    drs_recv += cxl_s2m_drs_crd;
    if (ndr_recv > NDR_POOL + ndr_sent) fail($sformatf("bridge granted %0d NDR credits for %0d NDR sent (pool %0d)", ndr_recv, ndr_sent, NDR_POOL));
    if (drs_recv > DRS_POOL + drs_done) fail($sformatf("bridge granted %0d DRS credits for %0d DRS lines done (pool %0d)", drs_recv, drs_done, DRS_POOL));
  endtask

  task automatic m2s_grant();
    int g;
    int h;
    cxl_m2s_req_crd = '0;
    cxl_m2s_rwd_crd = '0;
    // returns while cxl_link_ready is low, which the bridge must ignore
    if (spurious_returns && !link_ready_drv && rst_half_n) begin
      cxl_m2s_req_crd = 2'd3;
      cxl_m2s_rwd_crd = 2'd3;
    end
    // a return of 3 launched with cxl_link_ready falling at the edge at which rst_half_n falls
    if (crd_drop_return && !rst_half_want && rst_half_n) begin
      crd_drop_return = 0;
      cxl_m2s_req_crd = 2'd3;
      cxl_m2s_rwd_crd = 2'd3;
      $display("note: returns of 3 launched with cxl_link_ready and rst_half_n falling at slot %0d", slot);
      return;
    end
    if (link_blocked() || !bready_h1 || half_idx - link_up_hidx < 1 || m2s_starve) return;
    g = (req_free > 3) ? 3 : req_free;
    h = (rwd_free > 3) ? 3 : rwd_free;
    if (crd_random) begin
      g = urange(0, g);
      h = urange(0, h);
    end
    if (grant_limit >= 0) begin
      if (req_granted + g > grant_limit) g = int'(grant_limit - req_granted);
      if (rwd_granted + h > grant_limit) h = int'(grant_limit - rwd_granted);
      if (g < 0) g = 0;
      if (h < 0) h = 0;
    end
    // one class filled to its target past the pool, and at over_slot taken past 255. After a
    // fill the pool is overdrawn and returns nothing until the bridge has used the excess.
    if (g < 0) g = 0;
    if (h < 0) h = 0;
    if (fill_class >= 0) begin
      longint held = (fill_class == 0) ? req_granted - req_used : rwd_granted - rwd_used;
      longint want = (slot == over_slot) ? held + over_amount : longint'(fill_target);
      int f = (want - held > 3) ? 3 : ((want < held) ? 0 : int'(want - held));
      if (fill_class == 0) g = f;
      else h = f;
      if (slot == over_slot) begin
        if (held + f <= 255) fail($sformatf("link model: return of %0d on %0d held credits does not pass 255", f, held));
        over_date = slot;
        over_live = 1;
      end
    end
    cxl_m2s_req_crd = 2'(g);
    cxl_m2s_rwd_crd = 2'(h);
    req_free -= g;
    rwd_free -= h;
    req_granted += g;
    rwd_granted += h;
    // the bridge's counter wraps, so the link forgets 256 credits. A return that is meant to
    // meet an issue at the counter stays counted until the issue.
    if (req_granted - req_used > 255) begin
      if (fill_class != 0) fail($sformatf("link model: %0d Req credits held by the bridge", req_granted - req_used));
      else if (slot == over_slot && over_wraps) credit_wrap(0);
    end
    if (rwd_granted - rwd_used > 255) begin
      if (fill_class != 1) fail($sformatf("link model: %0d RwD credits held by the bridge", rwd_granted - rwd_used));
      else if (slot == over_slot && over_wraps) credit_wrap(1);
    end
  endtask

  task automatic credit_wrap(int cls);
    if (cls == 0) begin
      req_granted -= 256;
      req_free += 256;
    end else begin
      rwd_granted -= 256;
      rwd_free += 256;
    end
  endtask

  task automatic link_reset();
    wline_t w;
    for (int i = 0; i < m2s_wait.size(); i++) begin
      w = m2s_wait[i];
      w.live = 1'b0;
      m2s_wait[i] = w;
    end
    for (int i = 0; i < 256; i++) begin
      if (buf_busy[i]) begin
        mark_done(i / ring, int'(buf_seq[i]));
        shadow_x[buf_addr[i]] = 1;
        inuse_lb[i / ring]--;
      end
      buf_busy[i] = 0;
    end
    for (int i = 0; i < 128; i++) tag_busy[i] = 0;
    for (int c = 0; c < MAXCH; c++) begin
      inuse_ub[c] = 1000;
      for (int i = 0; i < tx_exp[c].size(); i++) begin
        texp_t x = tx_exp[c][i];
        if (x.issued && x.mode != 3'(M_OPTIONAL)) begin
          if (!line_done.exists(int'(x.id))) x.mode = 3'(M_ERR);
          else if (line_done[int'(x.id)] > slot - 12) x.mode = 3'(M_EITHER);
        end
        tx_exp[c][i] = x;
      end
    end
    wr_ops.delete();
    rd_ops.delete();
    s2m_q.delete();
    drs_open.delete();
    drs_head_sent = 0;
    ndr_crd = 0;
    drs_crd = 0;
    ndr_recv = 0;
    drs_recv = 0;
    ndr_sent = 0;
    drs_done = 0;
    req_free = req_pool;
    rwd_free = rwd_pool;
    req_granted = 0;
    rwd_granted = 0;
    req_used = 0;
    rwd_used = 0;
  endtask

  task automatic link_step();
    bit up;
    half_idx++;
    bready_h1 = bready_h0;
    bready_h0 = cxl_bridge_ready;
    if (outputs_live && !rst_half_n && half_idx >= half_assert_hidx + 4) begin
      if (cxl_m2s_valid || cxl_s2m_ndr_crd != 0 || cxl_s2m_drs_crd != 0 || cxl_bridge_ready)
        fail("east outputs active while the half domain is in reset");
    end
    if (!ready_rise_checked && rst_half_n) begin
      longint d = half_idx - half_release_hidx;
      if (cxl_bridge_ready) begin
        ready_rise_checked = 1;
        $display("cxl_bridge_ready rose at half edge %0d after the reset release", d);
        if (d != 3) fail($sformatf("cxl_bridge_ready launched at 1 at half edge %0d after rst_half_n rose, expected edge 3", d));
      end else if (d > 3) begin
        ready_rise_checked = 1;
        fail("cxl_bridge_ready not launched at 1 at half edge 3 after rst_half_n rose");
      end
    end
    flit_msgs[0] = 0;
    flit_msgs[1] = 0;
    if (outputs_live) begin
      m2s_rx();
      s2m_credits_rx();
    end
    credit_model_step();
    device_complete();
    s2m_build();
    m2s_grant();
    up = link_auto ? (rst_half_n && rst_half_want) : link_want;
    if (!rst_half_n && link_auto) up = 0;
    if (lag_left > 0) begin
      up = link_ready_drv;
      lag_left--;
      if (lag_left == 0) link_reset();
    end
    if (up && !link_ready_drv) link_up_hidx = half_idx;
    if (!up) link_up_hidx = 1 << 40;
    link_ready_drv = up;
    cxl_link_ready = up;
    crd_return[0][half_idx % 8] = int'(cxl_m2s_req_crd);
    crd_return[1][half_idx % 8] = int'(cxl_m2s_rwd_crd);
    crd_ready[half_idx % 8] = cxl_link_ready;
    crd_in_reset[half_idx % 8] = !rst_half_n || !rst_half_want;
    crd_slot[half_idx % 8] = slot;
  endtask

  // Edge u has just launched its flit, so edge h = u-1 is complete: the return launched at
  // h-2 counts if cxl_link_ready was launched at 1 with it, and the messages of the flit at u
  // took their credits at h. A sum past 255 sets STATUS bit 4, dated by the return's launch.
  // The half reset clears the counters, and returns launched while it is asserted are ignored.
  task automatic credit_model_step();
    longint t = half_idx - 3;
    if (test_mode) crd_valid = 0;
    if (!rst_half_n) begin
      if (!test_mode) crd_valid = 1;
      crd_count[0] = 0;
      crd_count[1] = 0;
      return;
    end
    if (!crd_valid || t < 0 || crd_in_reset[t % 8] || crd_slot[t % 8] <= half_assert_slot + 1) begin
      crd_count[0] = 0;
      crd_count[1] = 0;
      return;
    end
    for (int cls = 0; cls < 2; cls++) begin
      int sum = crd_count[cls] + (crd_ready[t % 8] ? crd_return[cls][t % 8] : 0) - flit_msgs[cls];
      if (sum > 255) begin
        crd_events.push_back(crd_slot[t % 8]);
        crd_sets++;
        $display("note: %s counter past 255 (%0d) at the half edge after slot %0d, return launched at slot %0d",
                 (cls == 0) ? "Req" : "RwD", sum, crd_slot[(t + 2) % 8], crd_slot[t % 8]);
      end
      if (sum < 0) fail($sformatf("%s message issued with no credit by the counting rule", (cls == 0) ? "MemRd" : "MemWr"));
      crd_count[cls] = sum % 256;
    end
  endtask

  // a clear that takes events dated up to cleared_to for reads captured at sure or later, may
  // take them for reads from start, and keeps events from kept_from
  task automatic credit_clear(longint cleared_to, longint kept_from, longint start, longint sure);
    crd_clear_t k;
    k.cleared_to = cleared_to;
    k.kept_from = kept_from;
    k.start = start;
    k.sure = sure;
    crd_clears.push_back(k);
  endtask

  // STATUS bit 4 read at capture edge q: 1 if an event dated at q-8 or earlier stands, 0 if
  // every event before q is cleared, either otherwise
  task automatic credit_model_read(longint q, bit seen);
    bit must_set = 0;
    bit must_clear = 1;
    if (!crd_valid) return;
    foreach (crd_events[i]) begin
      longint e = crd_events[i];
      bit gone = 0;
      bit maybe = 0;
      if (e >= q) continue;
      foreach (crd_clears[j]) begin
        crd_clear_t k = crd_clears[j];
        if (k.start > q) continue;
        if (e <= k.cleared_to && q >= k.sure) gone = 1;
        else if (e < k.kept_from) maybe = 1;
      end
      if (gone) continue;
      must_clear = 0;
      if (!maybe && e <= q - 8) must_set = 1;
    end
    if (seen && must_clear)
      fail($sformatf("STATUS read captured at slot %0d has credit_overflow set, and no return that the counting rule takes past 255 stands", q));
    if (!seen && must_set)
      fail($sformatf("STATUS read captured at slot %0d has credit_overflow clear after a return that the counting rule takes past 255", q));
  endtask


  // register port, one call a quarter edge
  task automatic reg_step();
    if (reg_ack) begin
      if (!reg_active) begin
        fail($sformatf("reg_ack with no request pending (last ack at slot %0d)", reg_ack_slot));
      end else if (!rst_qtr_n) begin
        fail("reg_ack during the quarter reset");
      end else begin
        if (reg_wait != 1) fail($sformatf("reg_ack for register %h at quarter edge %0d after the capturing one, expected the next", reg_cur.addr, reg_wait));
        if (reg_cur.we && reg_rdata != '0) fail($sformatf("reg_rdata %h not zero in a write ack", reg_rdata));
        if (!reg_cur.we && ((reg_rdata ^ reg_cur.exp) & reg_cur.mask) != '0)
          fail($sformatf("register %h read %h, expected %h (mask %h)", reg_cur.addr, reg_rdata, reg_cur.exp, reg_cur.mask));
        if (!reg_cur.we && reg_cur.addr == R_STATUS && (reg_rdata & CREDIT_OVERFLOW) != '0 && !over_live)
          fail($sformatf("STATUS %h has credit_overflow set with no M2S credit return past 255", reg_rdata));
        if (!reg_cur.we && reg_cur.addr == R_STATUS) credit_model_read(slot - 4, (reg_rdata & CREDIT_OVERFLOW) != '0);
        if (reg_cur.we && reg_cur.addr == R_STATUS && (reg_cur.wdata & CREDIT_OVERFLOW) != '0)
          credit_clear(slot - 4, slot + 8, slot - 3, slot - 3);
        reg_last = reg_rdata;
        reg_active = 0;
        reg_done++;
        reg_low = 0;
        reg_ack_slot = slot;
      end
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
      return;
    end
    if (reg_active) begin
      reg_wait++;
      if (reg_wait > 1 && rst_qtr_n && !reg_late_noted) begin
        reg_late_noted = 1;
        fail($sformatf("no reg_ack at the quarter edge after the one that captured the request for register %h", reg_cur.addr));
      end
      if (reg_wait > 64) fatal($sformatf("no reg_ack within 64 quarter cycles for %s of register %h",
                                         reg_cur.we ? "a write" : "a read", reg_cur.addr));
      return;
    end
    reg_low++;
    if (reg_q.size() > 0 && reg_low >= 1 && (rst_qtr_n || reg_start_in_reset) && slot >= reg_start_at) begin
      reg_cur = reg_q.pop_front();
      reg_active = 1;
      reg_wait = 0;
      reg_late_noted = 0;
      reg_req = 1'b1;
      reg_we = reg_cur.we;
      reg_addr = reg_cur.addr;
      reg_wdata = reg_cur.wdata;
    end
  endtask

  // west RX driver
  task automatic rx_step();
    beat_t b;
    int c;
    if (rx_garbage) begin
      ilk_rx_data = {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
      ilk_rx_chan = 5'(rnd());
      ilk_rx_sop = rnd() % 2 == 0;
      ilk_rx_eop = rnd() % 2 == 0;
    end else begin
      ilk_rx_data = '0;
      ilk_rx_chan = '0;
      ilk_rx_sop = 1'b0;
      ilk_rx_eop = 1'b0;
    end
    ilk_rx_valid = 1'b0;
    // a cycle in which XOFF holds back a command that the neighbour has ready
    if (stop_count_on) begin
      for (int i = 0; i < MAXCH; i++) begin
        if (rxq[i].size() > 0 && rxq[i][0].sop && !rxq[i][0].ignore_xoff && xoff_h2[i]) begin
          xoff_stops++;
          break;
        end
      end
    end
    if (rx_resume_on_root && rst_root_n && slot >= root_release_slot + 2) begin
      rx_resume_on_root = 0;
      rx_pause = 0;
    end
    if (rx_cur < 0) begin
      if (rx_pause) return;
      if (rx_idle > 0) begin
        rx_idle--;
        return;
      end
      // a group of bursts goes to one channel back to back, within its XOFF
      if (rx_group_left > 0 && rxq[rx_last].size() > 0) begin
        b = rxq[rx_last][0];
        if (b.gap == 0 && !(b.sop && !b.ignore_xoff && (xoff_h2[rx_last] || slot < cut_clear[rx_last]))) begin
          rx_cur = rx_last;
          rx_group_left--;
        end
      end
      for (int i = 0; i < MAXCH && rx_cur < 0; i++) begin
        c = (rx_rr + i) % MAXCH;
        if (rxq[c].size() == 0) continue;
        b = rxq[c][0];
        if (b.sop && !b.ignore_xoff && (xoff_h2[c] || slot < cut_clear[c])) continue;
        if (b.gap != 0) begin
          b = rxq[c].pop_front();
          rx_idle = int'(b.gap) - 1;
          b.gap = 0;
          rxq[c].push_front(b);
          return;
        end
        rx_cur = c;
        rx_rr = (c + 1) % MAXCH;
        rx_last = c;
        rx_group_left = rx_group - 1;
        break;
      end
      if (rx_cur < 0) return;
    end else begin
      b = rxq[rx_cur].pop_front();
      if (b.gap != 0) begin
        b.gap = b.gap - 8'd1;
        rxq[rx_cur].push_front(b);
        return;
      end
      rxq[rx_cur].push_front(b);
    end
    b = rxq[rx_cur].pop_front();
    ilk_rx_valid = 1'b1;
    ilk_rx_data = b.data;
    ilk_rx_chan = 5'(rx_cur);
    ilk_rx_sop = b.sop;
    ilk_rx_eop = b.eop;
    chan_quiet[rx_cur] = slot;
    if (b.sop) begin
      inuse_ub[rx_cur] += (b.data[63:60] == 4'h1) ? 1 : ((b.data[63:60] == 4'h2) ? 4 : 0);
      inuse_lb[rx_cur] += int'(b.entries);
      cmd_c0 = rx_cur;
      cmd_e0 = int'(b.entries);
    end
    if (b.last_data) last_wdata_slot = slot;
    if (b.sop) last_sop_slot = slot;
    if (b.sop && b.cut) cut_clear[rx_cur] = slot + 4;
    if (b.line_end && meas_line_latency) line_end_slots[rx_cur].push_back(slot);
    if (b.last || rxq[rx_cur].size() == 0) rx_cur = -1;
  endtask

  // reset side effects on the expectations
  task automatic on_root_reset();
    wexp_t e;
    rexp_t r;
    texp_t t;
    root_assert_slot = slot;
    root_win_open = 0;
    exp_drop_cmd = 0;
    exp_drop_len = 0;
    tx_err_lines = 0;
    for (int c = 0; c < MAXCH; c++) begin
      rxq[c].delete();
      for (int i = 0; i < mw_exp[c].size(); i++) begin
        e = mw_exp[c][i];
        e.opt = 1'b1;
        mw_exp[c][i] = e;
        shadow_x[e.addr] = 1;
      end
      for (int i = 0; i < mr_exp[c].size(); i++) begin
        r = mr_exp[c][i];
        r.opt = 1'b1;
        mr_exp[c][i] = r;
      end
      for (int i = 0; i < tx_exp[c].size(); i++) begin
        t = tx_exp[c][i];
        t.mode = 3'(M_OPTIONAL);
        tx_exp[c][i] = t;
      end
      inuse_lb[c] = 0;
      inuse_ub[c] = 1000;
    end
    rx_cur = -1;
    rx_idle = 0;
  endtask

  task automatic close_root_window();
    wexp_t e;
    for (int c = 0; c < MAXCH; c++) begin
      while (mw_exp[c].size() > 0 && mw_exp[c][0].opt) begin
        e = mw_exp[c].pop_front();
        mark_done(c, int'(e.seq));
      end
      while (mr_exp[c].size() > 0 && mr_exp[c][0].opt) void'(mr_exp[c].pop_front());
      while (tx_exp[c].size() > 0 && tx_exp[c][0].mode == 3'(M_OPTIONAL)) void'(tx_exp[c].pop_front());
    end
  endtask

  // root slot
  task automatic tick();
    if (ended) return;
    slot++;
    phase_update();
    xoff_h2 = xoff_h1;
    xoff_h1 = xoff_h0;
    xoff_h0 = ilk_rx_xoff;
    cmd_c1 = cmd_c0;
    cmd_e1 = cmd_e0;
    cmd_c0 = -1;
    cmd_e0 = 0;
    check_outputs();
    tx_monitor();
    if (half_edge) link_step();
    // a netlist starts from random state, so the port is judged only once the first reset has acted
    if (qtr_edge && slot >= 16) reg_step();
    rx_step();
    if (slot == root_assert_slot + 16) close_root_window();

    // probed case: line 0 of the burst (or the first flit with two MemWr) leaves at half edge j.
    // A pulse driven at j+sync_at is captured at the next root edge s, which has an odd phase, so
    // it disagrees and the half cycle from s+1 lasts to s+6. rst_root_n is low from j+offset for
    // slip_width slots, and a half or quarter reset may overlap it.
    if (slip_line0_slot >= 0) begin
      if (slot == slip_line0_slot + slip_sync_at && slip_sync) begin
        sync_mode = 0;
        sync_want = 1;
      end
      if (slot == slip_line0_slot + slip_offset && slip_width > 0) begin
        rst_root_want = 0;
        slip_rst_slot = slot;
      end
      if (slot == slip_line0_slot + slip_offset + slip_width && slip_width > 0) rst_root_want = 1;
      if (slip_other == 1 && slot == slip_line0_slot + slip_other_at) rst_half_want = 0;
      if (slip_other == 1 && slot == slip_line0_slot + slip_other_at + slip_other_width) rst_half_want = 1;
      if (slip_other == 2 && slot == slip_line0_slot + slip_other_at) rst_qtr_want = 0;
      if (slip_other == 2 && slot == slip_line0_slot + slip_other_at + slip_other_width) rst_qtr_want = 1;
      if (half_edge && slot > slip_line0_slot && !slip_done) begin
        if (slip_edge_a < 0 && slot >= slip_line0_slot + slip_sync_at + 2) slip_edge_a = slot;
        else if (slip_edge_a >= 0 && slip_edge_b < 0) begin
          slip_edge_b = slot;
          slip_done = 1;
        end
      end
    end

    // a half reset, and optionally a root reset, dated from the flit that completed the armed
    // DRS line or carried the armed NDR. With race_armed at 3 the half reset falls in the root
    // cycle before the half edge that launches the last slot of the line of race_tag.
    if (race_armed == 3 && !half_edge && drs_open.size() > 0 && int'(drs_open[0].tag) == race_tag && drs_head_sent == 3) begin
      race_armed = 1;
      rst_half_want = 0;
    end
    if (race_slot >= 0) begin
      if (slot == race_slot + race_half_at) rst_half_want = 0;
      if (race_root_width > 0 && slot == race_slot + race_root_at) rst_root_want = 0;
      if (race_root_width > 0 && slot == race_slot + race_root_at + race_root_width) rst_root_want = 1;
    end

    // divider sync requests
    div_sync = 1'b0;
    if (sync_want && phase_known) begin
      if (sync_mode == 0 || p_exp == 2'(sync_target)) begin
        div_sync = 1'b1;
        sync_want = 0;
      end
    end else if (sync_want && sync_mode == 0) begin
      div_sync = 1'b1;
      sync_want = 0;
    end

    // resets
    if (rst_root_n != rst_root_want) begin
      rst_root_n = rst_root_want;
      $display("note: rst_root_n driven %0d at slot %0d", rst_root_want, slot);
      if (!rst_root_want) on_root_reset();
      else begin
        root_release_slot = slot;
        for (int c = 0; c < MAXCH; c++) begin
          bit busy = 0;
          for (int b = c * ring; b < (c + 1) * ring; b++) busy |= buf_busy[b];
          closed_check[c] = busy && outputs_live;
        end
        root_win_open = outputs_live;
      end
    end
    if (rst_half_n != rst_half_want) begin
      rst_half_n = rst_half_want;
      if (!rst_half_want) begin
        $display("note: rst_half_n driven low at slot %0d", slot);
        credit_clear(slot, slot + 1, slot, slot + 24);
        half_assert_slot = slot;
        half_assert_hidx = half_idx;
        lag_left = link_lag;
        if (lag_left == 0) link_reset();
      end else begin
        $display("note: rst_half_n driven high at slot %0d", slot);
        half_release_slot = slot;
        half_release_hidx = half_idx;
        // the link layer left reset with nothing waiting for data
        m2s_wait.delete();
        ready_rise_checked = !outputs_live;
      end
    end
    if (rst_qtr_n != rst_qtr_want) begin
      rst_qtr_n = rst_qtr_want;
      $display("note: rst_qtr_n driven %0d at slot %0d", rst_qtr_want, slot);
      if (!rst_qtr_want) begin
        qtr_assert_slot = slot;
        chan_en = '1;
        thresh = 7;
        exp_drop_cmd = 0;
        exp_drop_len = 0;
        tx_err_lines = 0;
      end else begin
        credit_clear(slot + 8, slot + 16, qtr_assert_slot, slot);
        qtr_release_slot = slot;
        reg_start_at = last_qtr_slot + 8;
        if (reg_active) reg_wait = -2;
      end
    end
    for (int c = 0; c < MAXCH; c++) begin
      if (tx_xoff_want[c] && !ilk_tx_xoff[c]) tx_xoff_rise[c] = slot;
    end
    ilk_tx_xoff = tx_xoff_want;

    m2s_valid_prev = cxl_m2s_valid;
    m2s_flit_prev = cxl_m2s_flit;
    ndr_crd_prev = cxl_s2m_ndr_crd;
    drs_crd_prev = cxl_s2m_drs_crd;
    bready_prev = cxl_bridge_ready;
    reg_ack_prev = reg_ack;
    reg_rdata_prev = reg_rdata;
  endtask

  always @(negedge clk_root) tick();

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888889;
    forever begin
      #(period_ns * 500.0) clk_root = root_clock_on;
      #(period_ns * 500.0) clk_root = 1'b0;
    end
  end

  // test clock: one 10 ns scan_clk period, inputs change while it is low
  task automatic scan_cycle();
    #5000 scan_clk = 1'b1;
    #5000 scan_clk = 1'b0;
  endtask

  task automatic shift_idle_check(int edge_n);
    if (cxl_m2s_valid || cxl_m2s_flit != '0 || cxl_s2m_ndr_crd != '0 || cxl_s2m_drs_crd != '0)
      fail($sformatf("test mode, scan edge %0d: east output active with cxl_link_ready low", edge_n));
    if (ilk_tx_valid || ilk_tx_data != '0 || ilk_tx_chan != '0 || ilk_tx_sop || ilk_tx_eop || ilk_tx_err)
      fail($sformatf("test mode, scan edge %0d: TX output active with no read outstanding", edge_n));
    if (!reg_ack && reg_rdata != '0) fail($sformatf("test mode, scan edge %0d: reg_rdata %h outside an ack", edge_n, reg_rdata));
  endtask

  // test mode, entered with every reset asserted, puts scan_clk on all three trees.
  // scan_en stays 0, so every flop takes its functional input at each scan_clk edge, in
  // the RTL and in a netlist with its chains stitched alike.
  task automatic test_mode_phase();
    logic [1:0] p;
    logic [31:0] all;
    all = (nch >= 32) ? 32'hFFFF_FFFF : ((32'h1 << nch) - 1);
    root_clock_on = 0;
    #(period_ns * 4000.0);
    outputs_live = 0;
    phase_known = 0;
    test_mode = 1'b1;
    repeat (3) scan_cycle();

    // the divider counts scan_clk edges: captured at edge s, p(s+1) = 3 and p(s+2) = 0
    div_sync = 1'b1;
    scan_cycle();
    div_sync = 1'b0;
    p = 2'd3;
    for (int i = 1; i <= 9; i++) begin
      scan_cycle();
      if (div_phase !== p) fail($sformatf("test mode: div_phase %b at scan edge s+%0d after div_sync, expected %0d", div_phase, i, p));
      p = p + 2'd1;
    end

    // resets released between scan edges 0 and 1
    rst_root_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    for (int e = 1; e <= 3; e++) begin
      scan_cycle();
      shift_idle_check(e);
      if (cxl_bridge_ready !== (e >= 3))
        fail($sformatf("test mode: cxl_bridge_ready %b at scan edge %0d after rst_half_n rose, expected it launched at 1 at edge 3", cxl_bridge_ready, e));
    end

    // register read at scan_clk rate: captured at edge 4, acknowledged at edge 5
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = R_ID;
    scan_cycle();
    shift_idle_check(4);
    if (reg_ack) fail("test mode: reg_ack at the scan edge that captured the request");
    scan_cycle();
    shift_idle_check(5);
    if (reg_ack !== 1'b1 || reg_rdata !== (ID_BASE | 32'(nch)))
      fail($sformatf("test mode: reg_ack %b reg_rdata %h at scan edge 5, expected the ID read acknowledged", reg_ack, reg_rdata));
    reg_req = 1'b0;
    reg_addr = '0;
    for (int e = 6; e <= 14; e++) begin
      scan_cycle();
      shift_idle_check(e);
      if (reg_ack || reg_rdata != '0) fail($sformatf("test mode: reg_ack %b reg_rdata %h at scan edge %0d with no request", reg_ack, reg_rdata, e));
      if (!cxl_bridge_ready) fail($sformatf("test mode: cxl_bridge_ready fell at scan edge %0d", e));
    end
    if (ilk_rx_xoff !== ~all) fail($sformatf("test mode: ilk_rx_xoff %h at scan edge 14 after the root reset, expected %h", ilk_rx_xoff, ~all));

    // back to the functional mode through a reset of every domain
    rst_root_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    repeat (4) scan_cycle();
    #5000 test_mode = 1'b0;
    root_clock_on = 1;
  endtask

  class runner;

    // rx stimulus builders
    task automatic push_beat(logic [255:0] d, bit sop, bit eop, bit first, int gap, bit ign, int entries, bit last_data);
      beat_t b;
      b.data = d;
      b.sop = sop;
      b.eop = eop;
      b.first = first;
      b.last = 1'b0;
      b.ignore_xoff = ign;
      b.last_data = last_data;
      b.line_end = 1'b0;
      b.gap = 8'(gap);
      b.entries = 4'(entries);
      b.cut = 1'b0;
      bld.push_back(b);
    endtask

    task automatic commit(int c, bit ends);
      beat_t b;
      if (ends && bld.size() > 0) begin
        b = bld.pop_back();
        b.last = 1'b1;
        bld.push_back(b);
      end
      while (bld.size() > 0) rxq[c].push_back(bld.pop_front());
    endtask

    function automatic logic [255:0] cmd_beat(logic [3:0] op, logic [3:0] len, logic [45:0] a);
      logic [255:0] d;
      for (int i = 0; i < 8; i++) d[32*i +: 32] = rnd();
      d[63:60] = op;
      d[59:56] = len;
      d[45:0] = a;
      return d;
    endfunction

    task automatic expect_write_line(int c, logic [45:0] a, logic [511:0] d);
      wexp_t e;
      if (model_mode) return;
      e.addr = a;
      e.data = d;
      e.seq = wr_seq[c];
      e.opt = 1'b0;
      wr_seq[c]++;
      mw_exp[c].push_back(e);
      shadow[a] = d;
      if (shadow_x.exists(a)) shadow_x.delete(a);
    endtask

    task automatic expect_read_line(int c, logic [45:0] a, bit last);
      rexp_t r;
      texp_t t;
      int n;
      if (model_mode) return;
      if (enq_rdcnt.exists(a)) n = enq_rdcnt[a];
      else n = 0;
      enq_rdcnt[a] = n + 1;
      r.addr = a;
      r.need = wr_seq[c];
      r.id = exp_id;
      r.last = last;
      r.opt = 1'b0;
      mr_exp[c].push_back(r);
      t.addr = a;
      if (shadow.exists(a)) t.data = shadow[a];
      else t.data = init_line(a);
      t.err = poison_of(a, n);
      t.id = exp_id;
      if (shadow_x.exists(a)) t.mode = 3'(M_ANYDATA);
      else t.mode = 3'(M_EXACT);
      t.issued = 1'b0;
      tx_exp[c].push_back(t);
      exp_id++;
    endtask

    // a write burst of n lines; fault and fbeat give a malformed variant
    task automatic wr_full(int c, logic [45:0] a, int n, logic [31:0] dseed, int fault, int fbeat, int gap, bit ign, bit cont);
      int beats = 2 * n;
      int good;
      int sent;
      logic [3:0] op = 4'h2;
      logic [3:0] len = 4'(beats);
      logic [511:0] line;
      if (fault == F_BADOP) op = 4'(fbeat);
      if (fault == F_BADLEN) begin
        len = 4'(fbeat);
        beats = (fbeat >= 1 && fbeat <= 12) ? fbeat : 1;
      end
      good = n;
      sent = beats;
      if (fault == F_BADOP || fault == F_BADLEN) good = 0;
      if (fault == F_EARLY || fault == F_SOPIN) begin
        good = (fbeat - 1) / 2;
        sent = (fault == F_EARLY) ? fbeat : fbeat - 1;
      end
      if (fault == F_MISSING) good = n - 1;
      if (fault == F_WREOP) begin
        good = 0;
        sent = 0;
      end
      push_beat(cmd_beat(op, len, a), 1'b1, fault == F_WREOP, !cont, gap, ign, good, 1'b0);
      if (fault == F_EARLY || fault == F_MISSING) begin
        beat_t e = bld.pop_back();
        e.cut = 1'b1;
        bld.push_back(e);
      end
      for (int b = 1; b <= sent; b++) begin
        line = seed_line(dseed, (b - 1) / 2);
        push_beat(line[256*((b - 1) % 2) +: 256], 1'b0, (b == sent) && fault != F_MISSING && fault != F_SOPIN, 1'b0, 0, 1'b0, 0,
                  fault == F_NONE && b == sent);
        if (fault == F_NONE && b % 2 == 0) begin
          beat_t e = bld.pop_back();
          e.line_end = 1'b1;
          bld.push_back(e);
        end
      end
      if (fault == F_MISSING) push_beat(cmd_beat(4'h0, 4'h0, '0), 1'b0, 1'b1, 1'b0, 0, 1'b0, 0, 1'b0);
      commit(c, fault != F_SOPIN);
      for (int i = 0; i < good; i++) expect_write_line(c, a + 46'(i), seed_line(dseed, i));
      if (fault == F_BADOP || fault == F_BADLEN) exp_drop_cmd++;
      if (fault == F_EARLY || fault == F_MISSING || fault == F_SOPIN || fault == F_WREOP) exp_drop_len++;
    endtask

    // a write burst of n lines with the west idle for pause root cycles before every data beat
    task automatic wr_paused(int c, logic [45:0] a, int n, int pause);
      logic [511:0] line;
      push_beat(cmd_beat(4'h2, 4'(2 * n), a), 1'b1, 1'b0, 1'b1, 0, 1'b0, n, 1'b0);
      for (int b = 1; b <= 2 * n; b++) begin
        line = seed_line(32'(serial), (b - 1) / 2);
        push_beat(line[256*((b - 1) % 2) +: 256], 1'b0, b == 2 * n, 1'b0, pause, 1'b0, 0, b == 2 * n);
        if (b % 2 == 0) begin
          beat_t e = bld.pop_back();
          e.line_end = 1'b1;
          bld.push_back(e);
        end
      end
      commit(c, 1'b1);
      for (int i = 0; i < n; i++) expect_write_line(c, a + 46'(i), seed_line(32'(serial), i));
      serial++;
    endtask

    task automatic rd_full(int c, logic [45:0] a, int n, int fault, int fbeat, int gap, bit ign, bit cont);
      logic [3:0] op = 4'h1;
      logic [3:0] len = 4'(2 * n);
      if (fault == F_BADOP) op = 4'(fbeat);
      if (fault == F_BADLEN) len = 4'(fbeat);
      push_beat(cmd_beat(op, len, a), 1'b1, fault != F_NOEOP, !cont, gap, ign, (fault == F_NONE) ? 1 : 0, 1'b0);
      if (fault == F_NOEOP) push_beat(cmd_beat(4'h0, 4'h0, '0), 1'b0, 1'b1, 1'b0, 0, 1'b0, 0, 1'b0);
      commit(c, 1'b1);
      if (fault == F_NONE) begin
        for (int i = 0; i < n; i++) expect_read_line(c, a + 46'(i), i == n - 1);
      end
      if (fault == F_BADOP || fault == F_BADLEN) exp_drop_cmd++;
      if (fault == F_NOEOP) exp_drop_len++;
    endtask

    task automatic wr(int c, logic [45:0] a, int n);
      wr_full(c, a, n, 32'(serial), F_NONE, 0, 0, 1'b0, 1'b0);
      serial++;
    endtask

    task automatic rd(int c, logic [45:0] a, int n);
      rd_full(c, a, n, F_NONE, 0, 0, 1'b0, 1'b0);
    endtask

    // a beat without SOP while no burst is open
    task automatic stray(int c, bit eop);
      beat_t bb;
      bb = '0;
      bb.data = {8{32'h0BAD_BEA7}};
      bb.first = 1'b1;
      bb.last = 1'b1;
      bb.eop = eop;
      rxq[c].push_back(bb);
      exp_drop_len++;
    endtask

    // the same address with its low nibble changed to give hash h
    function automatic logic [45:0] with_hash(logic [45:0] a, logic [3:0] h);
      return a ^ 46'(addr_hash(a) ^ h);
    endfunction

    // test program helpers, called at root rising edges
    task automatic wslots(int n);
      repeat (n) @(posedge clk_root);
    endtask

    function automatic bit all_done();
      if (rx_cur >= 0 || tx_in_line) return 0;
      for (int c = 0; c < MAXCH; c++) begin
        if (rxq[c].size() != 0) return 0;
        for (int i = 0; i < mw_exp[c].size(); i++) if (!mw_exp[c][i].opt) return 0;
        for (int i = 0; i < mr_exp[c].size(); i++) if (!mr_exp[c][i].opt) return 0;
        for (int i = 0; i < tx_exp[c].size(); i++) if (tx_exp[c][i].mode != 3'(M_OPTIONAL)) return 0;
      end
      if (m2s_wait.size() != 0 || wr_ops.size() != 0 || rd_ops.size() != 0 || s2m_q.size() != 0 || drs_open.size() != 0) return 0;
      if (reg_active || reg_q.size() != 0) return 0;
      return 1;
    endfunction

    task automatic pending_summary();
      int nw = 0;
      int nr = 0;
      int nt = 0;
      int nb = 0;
      for (int c = 0; c < MAXCH; c++) begin
        nw += mw_exp[c].size();
        nr += mr_exp[c].size();
        nt += tx_exp[c].size();
        nb += rxq[c].size();
        if (mw_exp[c].size() + mr_exp[c].size() + tx_exp[c].size() + rxq[c].size() != 0 && c < 8)
          $display("  channel %0d: %0d RX beats unsent, %0d MemWr, %0d MemRd, %0d TX lines expected; ilk_rx_xoff %0b",
                   c, rxq[c].size(), mw_exp[c].size(), mr_exp[c].size(), tx_exp[c].size(), ilk_rx_xoff[c]);
      end
      $display("  pending: %0d RX beats, %0d MemWr, %0d MemRd, %0d TX lines; device: %0d writes waiting for data, %0d writes, %0d reads, %0d S2M messages, %0d open DRS",
               nb, nw, nr, nt, m2s_wait.size(), wr_ops.size(), rd_ops.size(), s2m_q.size(), drs_open.size());
      $display("  seen: %0d MemWr, %0d MemRd, %0d TX lines; M2S credits granted %0d Req %0d RwD, used %0d Req %0d RwD; S2M credits held %0d NDR %0d DRS; cxl_bridge_ready %0b",
               memwr_seen, memrd_seen, tx_lines, req_granted, rwd_granted, req_used, rwd_used, ndr_crd, drs_crd, cxl_bridge_ready);
    endtask

    task automatic wait_done(int limit, string what);
      int n = 0;
      while (!all_done()) begin
        wslots(1);
        n++;
        if (n > limit) begin
          $display("timeout waiting for %s after %0d cycles", what, limit);
          pending_summary();
          fatal($sformatf("traffic did not complete: %s", what));
        end
      end
    endtask

    task automatic reg_push(bit we, logic [11:0] a, logic [31:0] d, logic [31:0] exp, logic [31:0] mask);
      rreq_t r;
      r.we = we;
      r.addr = a;
      r.wdata = d;
      r.exp = exp;
      r.mask = mask;
      reg_q.push_back(r);
      reg_issued++;
    endtask

    task automatic reg_sync();
      int n = 0;
      while (reg_done < reg_issued) begin
        wslots(1);
        n++;
        if (n > 4000) fatal("register requests did not complete");
      end
    endtask

    task automatic reg_wr(logic [11:0] a, logic [31:0] d);
      reg_push(1'b1, a, d, '0, '0);
      reg_sync();
      if (a == R_CHAN_EN) chan_en = d | ~((nch >= 32) ? 32'hFFFF_FFFF : ((32'h1 << nch) - 1));
      cfg_slot = slot;
      if (a == R_XOFF_THRESH) thresh = int'(d[4:0]);
    endtask

    task automatic reg_chk(logic [11:0] a, logic [31:0] exp, logic [31:0] mask);
      reg_push(1'b0, a, '0, exp, mask);
      reg_sync();
    endtask

    task automatic reg_rd(logic [11:0] a, output logic [31:0] d);
      reg_push(1'b0, a, '0, '0, '0);
      reg_sync();
      d = reg_last;
    endtask

    task automatic check_counters(string where);
      logic [31:0] v;
      reg_rd(R_DROP_CMD, v);
      if (v != 32'(exp_drop_cmd)) fail($sformatf("%s: DROP_CMD %0d, expected %0d", where, v, exp_drop_cmd));
      reg_rd(R_DROP_LEN, v);
      if (v != 32'(exp_drop_len)) fail($sformatf("%s: DROP_LEN %0d, expected %0d", where, v, exp_drop_len));
      reg_rd(R_TX_ERR, v);
      if (v != 32'(tx_err_lines)) fail($sformatf("%s: TX_ERR %0d, TX lines seen with ilk_tx_err %0d", where, v, tx_err_lines));
    endtask

    task automatic settle_credits(string where);
      int n = 0;
      while (ndr_crd != NDR_POOL || drs_crd != DRS_POOL) begin
        wslots(1);
        n++;
        if (n > 400) begin
          fail($sformatf("%s: link holds %0d NDR and %0d DRS credits when idle, expected %0d and %0d",
                         where, ndr_crd, drs_crd, NDR_POOL, DRS_POOL));
          return;
        end
      end
    endtask

    function automatic longint held_credits(int cls);
      return (cls == 0) ? req_granted - req_used : rwd_granted - rwd_used;
    endfunction

    // the link tops one class's counter up to target, past its pool
    task automatic credit_fill(int cls, int target);
      int n = 0;
      fill_class = cls;
      fill_target = target;
      while (held_credits(cls) != target) begin
        wslots(1);
        n++;
        if (n > 800) fatal($sformatf("link model: %s credits at the bridge not filled to %0d", (cls == 0) ? "Req" : "RwD", target));
      end
      wslots(12);
    endtask

    // A STATUS access captured at quarter edge q, and a return launched at q + offset that takes
    // the filled counter past 255. The class must have no work then, so that this return is the
    // event and its launch the date.
    task automatic credit_over_at(int cls, int amount, bit we, logic [31:0] wdata, logic [31:0] exp, int offset);
      longint q;
      longint start_saved = reg_start_at;
      longint issue;
      int busy;
      reg_sync();
      q = last_qtr_slot + 24;
      reg_start_at = q - 4;
      over_slot = q + longint'(offset);
      over_amount = amount;
      reg_push(we, R_STATUS, wdata, exp, we ? '0 : CREDIT_OVERFLOW);
      reg_sync();
      while (slot <= over_slot + 8) wslots(1);
      reg_start_at = start_saved;
      issue = (cls == 0) ? req_issue_slot : rwd_issue_slot;
      if (reg_ack_slot != q + 4) fail($sformatf("STATUS access acknowledged at root edge %0d, planned capture at %0d", reg_ack_slot, q));
      if (over_date != over_slot) fail($sformatf("link model: no return past 255 launched at root edge %0d", over_slot));
      if (issue > over_slot) fail($sformatf("%s message issued at root edge %0d, after the return past 255 at %0d", (cls == 0) ? "Req" : "RwD", issue, over_slot));
      busy = 0;
      for (int i = 0; i < 256; i++) busy += int'(buf_busy[i]);
      for (int i = 0; i < 128; i++) busy += int'(tag_busy[i]);
      if (we) $display("%s counter taken past 255 by a return of %0d at root edge %0d, STATUS clear captured at %0d, %0d messages outstanding",
                       (cls == 0) ? "Req" : "RwD", amount, over_slot, q, busy);
      else $display("%s counter taken past 255 by a return of %0d at root edge %0d, STATUS read captured at %0d, %0d messages outstanding",
                    (cls == 0) ? "Req" : "RwD", amount, over_slot, q, busy);
    endtask

    // STATUS bit 4 set while the class is idle
    task automatic credit_over_set(int cls);
      credit_fill(cls, 255);
      credit_over_at(cls, 1, 1'b0, '0, CREDIT_OVERFLOW, -8);
      fill_class = -1;
    endtask

    // traffic of the other class only
    task automatic credit_traffic(int cls, int k);
      for (int c = 0; c < 8; c++) begin
        if (cls == 0) wr(ch(c), abase(14, ch(c)) + 46'(16 * k), 4);
        else rd(ch(8 + c), abase(14, ch(8 + c)) + 46'(16 * k), 4);
      end
    endtask

    // a register access captured at the first quarter edge after a reset input rises in the
    // same root cycle
    task automatic reg_on_release(logic [11:0] a, logic [31:0] exp, logic [31:0] mask);
      int n = 0;
      while (slot + 1 != last_qtr_slot + 4) begin
        wslots(1);
        n++;
        if (n > 8) fatal("no quarter edge found for the access after the reset");
      end
      reg_start_at = slot + 1;
      reg_push(1'b0, a, '0, exp, mask);
    endtask

    task automatic check_memory();
      logic [45:0] a;
      int n = 0;
      if (shadow.first(a)) begin
        do begin
          if (!shadow_x.exists(a)) begin
            n++;
            if (mem_value(a) != shadow[a])
              fail($sformatf("memory at %h holds %h..., expected %h...", a, mem_value(a), shadow[a]));
          end
        end while (shadow.next(a));
      end
      $display("memory check: %0d lines compared", n);
    endtask

    task automatic bring_up();
      logic [31:0] v;
      rst_root_want = 0;
      rst_half_want = 0;
      rst_qtr_want = 0;
      wslots(4);
      sync_mode = 0;
      sync_want = 1;
      wslots(12);
      if (!phase_known) fatal("divider reference did not start");
      rst_root_want = 1;
      rst_half_want = 1;
      rst_qtr_want = 1;
      wslots(2);
      outputs_live = 1;
      ready_rise_checked = 0;
      begin
        int n = 0;
        while (!(bready_h0 && ndr_crd == NDR_POOL && drs_crd == DRS_POOL)) begin
          wslots(1);
          n++;
          if (n > 60) begin
            pending_summary();
            fatal($sformatf("bring-up: cxl_bridge_ready %0b and initial S2M grant %0d NDR %0d DRS (expected %0d and %0d) within 60 cycles of the reset release",
                            cxl_bridge_ready, ndr_crd, drs_crd, NDR_POOL, DRS_POOL));
          end
        end
      end
      reg_rd(R_ID, v);
      if (v[31:8] != ID_BASE[31:8] || (v[7:0] != 8'd16 && v[7:0] != 8'd32)) fatal($sformatf("ID register reads %h", v));
      nch = int'(v[7:0]);
      ring = 256 / nch;
      $display("bridge with %0d channels, ring of %0d entries", nch, ring);
      reg_wr(R_STATUS, 32'h1);
    endtask

    function automatic int ch(int c);
      return c % nch;
    endfunction

    // runs

    // a random line address outside the poisoned region
    function automatic logic [45:0] random_line();
      logic [45:0] a = {14'(rnd()), rnd()};
      if (a[45:44] == 2'b11) a[45] = 1'b0;
      return a;
    endfunction

    // four-line bursts round robin over all channels, one every ten root cycles, each at a
    // random line address. The command of burst k is queued at start + 10 k whatever XOFF
    // shows, so a channel that XOFF holds falls behind the schedule. Lines offered in the
    // window are listed by key with the slot of their offer.
    task automatic paced_bursts(bit reads, int warm, int window, ref longint keys [$], ref longint offered [$]);
      int bursts = (warm + window) / 10;
      xoff_stops = 0;
      stop_count_on = 0;
      keys.delete();
      offered.delete();
      for (int k = 0; k < bursts; k++) begin
        int c = k % nch;
        if (10 * k == warm) stop_count_on = 1;
        for (int i = 0; i < 4 && stop_count_on; i++) begin
          keys.push_back(reads ? ((64'd1 << 40) | longint'(exp_id + i)) : ((longint'(c) << 32) | longint'(wr_seq[c] + i)));
          offered.push_back(slot);
        end
        if (reads) rd(c, random_line(), 4);
        else wr(c, random_line(), 4);
        wslots(10);
      end
      stop_count_on = 0;
    endtask

    // The rate is taken between the mean carriage times of the first and the second half of
    // the window's lines, whose offers lie half a window apart. A line carried late at an end
    // of the window then moves the figure by thousandths of a GB/s, not by a whole line.
    task automatic carried_rate(ref longint keys [$], ref longint offered [$], output real gbps, output int longest);
      int half = keys.size() / 2;
      real first = 0.0;
      real second = 0.0;
      longest = 0;
      foreach (keys[i]) begin
        longint c;
        if (!carried.exists(keys[i])) begin
          fail($sformatf("workload line %0d of the window has no carriage record", i));
          gbps = 0.0;
          return;
        end
        c = carried[keys[i]];
        if (i < half) first += real'(c);
        else second += real'(c);
        if (int'(c - offered[i]) > longest) longest = int'(c - offered[i]);
      end
      gbps = 64.0 * 1.125 * real'(half) / (second / real'(half) - first / real'(half));
    endtask

    // judged as printed, to two decimals, because the bench offers exactly the stated rate
    function automatic bit below_stated(real gbps);
      return $rtoi(gbps * 100.0 + 0.5) < 2880;
    endfunction

    task automatic run_workload();
      int warm = 3000;
      int window = 12000;
      int rtt = (nch == 32) ? 252 : 296;
      int longest;
      longint keys [$];
      longint offered [$];
      real gbps;
      void'($value$plusargs("rtt=%d", rtt));
      void'($value$plusargs("warm=%d", warm));
      void'($value$plusargs("window=%d", window));
      lat_min = rtt;
      lat_max = rtt;
      dev_order = 1;
      req_free += 32 - req_pool;
      rwd_free += 32 - rwd_pool;
      req_pool = 32;
      rwd_pool = 32;
      $display("workload: round trip %0d root cycles, warm-up %0d and window %0d root cycles", rtt, warm, window);

      // writes alone
      paced_bursts(1'b0, warm, window, keys, offered);
      wait_done(window + 8000, "write phase");
      carried_rate(keys, offered, gbps, longest);
      $display("write phase: %0d lines offered in the window, each carried within %0d root cycles, %0d cycles with a command held by XOFF",
               keys.size(), longest, xoff_stops);
      $display("FIGURE write_gbps %0.2f", gbps);
      $display("FIGURE write_xoff_cycles %0d", xoff_stops);
      if (below_stated(gbps)) fail($sformatf("write throughput %0.3f GB/s, below the stated 28.8 GB/s", gbps));
      if (xoff_stops != 0) fail($sformatf("XOFF held a waiting write command in %0d root cycles of the window", xoff_stops));

      // reads alone
      drs_pack = 1;
      paced_bursts(1'b1, warm, window, keys, offered);
      wait_done(window + 8000, "read phase");
      drs_pack = 0;
      carried_rate(keys, offered, gbps, longest);
      $display("read phase: %0d lines offered in the window, each carried within %0d root cycles, %0d cycles with a command held by XOFF",
               keys.size(), longest, xoff_stops);
      $display("FIGURE read_gbps %0.2f", gbps);
      if (below_stated(gbps)) fail($sformatf("read throughput %0.3f GB/s, below the stated 28.8 GB/s", gbps));
      check_counters("workload");
      reg_chk(R_STATUS, 32'h0, 32'h1E);
    endtask

    // four-line read bursts alternating between channels 0 and 8, back to back on RX as XOFF
    // allows, with a device latency of 20 to 60 root cycles and TX never held. Egress gives each
    // channel a line every four root cycles, and the link packs S2M for up to 30 GB/s.
    // +pair_lat_min, +pair_lat_max, +pair_warm and +pair_lines (lines before and in the measured
    // window) give the cases of Interface, "Latency and throughput"; the sign-off figure uses
    // the defaults.
    task automatic run_read_pair();
      int warm = 64;
      int lines = 256;
      int bursts;
      int a;
      int b;
      int rt_max = 0;
      longint rt_sum = 0;
      int rt_n = 0;
      real gbps;
      lat_min = 20;
      lat_max = 60;
      void'($value$plusargs("pair_lat_min=%d", lat_min));
      void'($value$plusargs("pair_lat_max=%d", lat_max));
      void'($value$plusargs("pair_warm=%d", warm));
      void'($value$plusargs("pair_lines=%d", lines));
      a = warm;
      b = warm + lines;
      bursts = (b + 64) / 4;
      $display("two-channel reads: device latency %0d to %0d root cycles, %0d bursts, window lines %0d to %0d",
               lat_min, lat_max, bursts, a, b);
      dev_order = 0;
      req_free += 32 - req_pool;
      rwd_free += 32 - rwd_pool;
      req_pool = 32;
      rwd_pool = 32;
      tx_xoff_want = '0;
      drs_pack = 1;
      tx_sop_slots.delete();
      rt_done_slots.delete();
      rt_seen.delete();
      hold_seen.delete();
      hold_mr.delete();
      hold_on = 1;
      for (int k = 0; k < bursts; k++) rd(ch(8 * (k % 2)), random_line(), 4);
      wait_done((bursts > 96) ? 20 * bursts : 4000, "read bursts on two channels");
      drs_pack = 0;
      hold_on = 0;
      gbps = 64.0 * 1.125 * real'(b - a) / real'(tx_sop_slots[b] - tx_sop_slots[a]);
      begin
        longint hs = 0;
        int hmax = 0;
        for (int i = a; i < b; i++) begin
          if (hold_seen[i] < 0) fail("two-channel reads: a TX line without a MemRd of its channel");
          hs += hold_seen[i];
          if (hold_seen[i] > hmax) hmax = hold_seen[i];
        end
        $display("two-channel reads: MemRd to TX beat 0 in the window %0.1f root cycles on average, at most %0d",
                 real'(hs) / real'(b - a), hmax);
      end
      foreach (rt_seen[i]) begin
        if (rt_done_slots[i] >= tx_sop_slots[a] && rt_done_slots[i] < tx_sop_slots[b]) begin
          rt_n++;
          rt_sum += rt_seen[i];
          if (rt_seen[i] > rt_max) rt_max = rt_seen[i];
        end
      end
      $display("two-channel reads: %0d lines, lines %0d to %0d left west in %0d root cycles", tx_sop_slots.size(), a, b,
               tx_sop_slots[b] - tx_sop_slots[a]);
      if (rt_n > 0)
        $display("two-channel reads: round trip in the window %0.1f root cycles on average, at most %0d, over %0d lines",
                 real'(rt_sum) / real'(rt_n), rt_max, rt_n);
      $display("FIGURE read_pair_gbps %0.2f", gbps);
      if (below_stated(gbps)) fail($sformatf("read throughput on two channels %0.3f GB/s, below the stated 28.8 GB/s", gbps));
    endtask

    task automatic run_latency();
      lat_min = 16;
      lat_max = 16;
      dev_order = 1;
      meas_latency = 1;
      for (int i = 0; i < 8; i++) begin
        int c = ch(i * 5 + 1);
        wr_full(c, abase(2, c) + 46'(i), 1, 32'(serial), F_NONE, 0, i % 4 + 1, 1'b0, 1'b0);
        serial++;
        wait_done(400, "latency write sample");
        wslots(i % 3 + 5);
      end
      for (int i = 0; i < 9; i++) begin
        int c = ch(i * 7 + 2);
        drs_shape = i % 3;
        rd_full(c, abase(2, c) + 46'(i), 1, F_NONE, 0, i % 4 + 1, 1'b0, 1'b0);
        wait_done(400, "latency read sample");
        wslots(i % 3 + 5);
      end
      drs_shape = 0;
      meas_latency = 0;
      if (wlat_n == 0 || rlat_n == 0) fail("latency run took no samples");
      $display("FIGURE write_latency_cycles %0d", wlat_max);
      $display("FIGURE read_latency_cycles %0d", rlat_max);
      if (wlat_max > 14) $display("note: write latency %0d exceeds the bound of 14 root cycles", wlat_max);
      if (rlat_max > 12) $display("note: read latency %0d exceeds the bound of 12 root cycles", rlat_max);
      line_latency_phase();
    endtask

    // lone write bursts on every channel, each line held to the planned write path of 8 to 9
    // root cycles from its own last beat. The lines of a burst complete one a half cycle, so a
    // line that misses the choice right after its predecessor shows as a late header. Bursts
    // of 4, 4, 4, 4, 2, 4, 4, 4 and 4 lines put every pair of neighbouring ring slots inside
    // one burst, wherever the ring starts.
    // Four-line bursts that fill the ring once then have the west idle for 12 root cycles
    // before each data beat. Every entry reuses a ring slot whose earlier line was sent, so a
    // line that is offered to the packer before its own beats have arrived shows as an early
    // header or as data of the slot's earlier line.
    task automatic line_latency_phase();
      int lines [9] = '{4, 4, 4, 4, 2, 4, 4, 4, 4};
      lat_min = 16;
      lat_max = 24;
      dev_order = 1;
      meas_line_latency = 1;
      for (int c = 0; c < nch; c++) begin
        for (int k = 0; k < 9; k++) begin
          wr(c, abase(13, c) + 46'(4 * k), lines[k]);
          wait_done(600, "lone write burst");
          wslots(k % 3 + 3);
        end
        for (int k = 0; k < ring / 4; k++) begin
          wr_paused(c, abase(13, c) + 46'(36 + 4 * k), 4, 12);
          wait_done(600, "write burst with idle beats inside its lines");
          wslots(3);
        end
      end
      meas_line_latency = 0;
      if (line_lat_n != nch * (34 + ring))
        fail($sformatf("line latency taken for %0d lines, expected %0d", line_lat_n, nch * (34 + ring)));
      $display("line write latency: at most %0d root cycles over %0d lines", line_lat_max, line_lat_n);
    endtask

    logic [127:0] stim [0:4095];
    logic [639:0] expd [0:16383];

    task automatic run_random();
      string sf;
      string ef;
      int n;
      int m;
      sf = $sformatf("tests/cases/random_s%0d_stim.hex", seed);
      ef = $sformatf("tests/cases/random_s%0d_expect.hex", seed);
      for (int i = 0; i < 4096; i++) stim[i] = '0;
      for (int i = 0; i < 16384; i++) expd[i] = '0;
      $readmemh(sf, stim);
      $readmemh(ef, expd);
      n = int'(stim[0][31:0]);
      m = int'(expd[0][31:0]);
      if (n <= 0 || m <= 0) fatal($sformatf("random run needs %s and %s from the reference model", sf, ef));
      $display("random run: %0d bursts, %0d expected records", n, m);
      poison_hash_on = 1;
      lat_min = 4;
      lat_max = 160;
      dev_order = 0;
      drs_gaps = 1;
      hdr_skip = 1;
      crd_random = 1;
      rx_garbage = 1;
      model_mode = 1;
      for (int i = 1; i <= m; i++) begin
        logic [639:0] r = expd[i];
        int kind = int'(r[639:632]);
        int c = int'(r[631:624]);
        if (kind == 1) begin
          texp_t t;
          t.addr = r[557:512];
          t.data = r[511:0];
          t.err = r[616];
          t.id = 32'(i);
          t.mode = 3'(M_EXACT);
          t.issued = 1'b0;
          tx_exp[c].push_back(t);
        end else if (kind == 2) begin
          wexp_t e;
          e.addr = r[557:512];
          e.data = r[511:0];
          e.seq = 32'(wr_seq[c]);
          e.opt = 1'b0;
          wr_seq[c]++;
          mw_exp[c].push_back(e);
          shadow[e.addr] = e.data;
        end else if (kind == 3) begin
          rexp_t x;
          x.addr = r[557:512];
          x.need = r[607:576];
          x.id = r[31:0];
          x.last = r[617];
          x.opt = 1'b0;
          mr_exp[c].push_back(x);
        end else if (kind == 4) begin
          file_drop_cmd = int'(r[31:0]);
          file_drop_len = int'(r[63:32]);
          file_tx_err = int'(r[95:64]);
        end else begin
          fatal($sformatf("expected-traffic record %0d has kind %0d", i, kind));
        end
      end
      // link tx ids of reads to their TX lines by order within the channel
      for (int c = 0; c < MAXCH; c++) begin
        for (int i = 0; i < mr_exp[c].size() && i < tx_exp[c].size(); i++) begin
          rexp_t x = mr_exp[c][i];
          x.id = tx_exp[c][i].id;
          mr_exp[c][i] = x;
        end
        if (mr_exp[c].size() != tx_exp[c].size()) fatal($sformatf("expected file: channel %0d has %0d MemRd and %0d TX lines", c, mr_exp[c].size(), tx_exp[c].size()));
      end
      for (int i = 1; i <= n; i++) begin
        logic [127:0] s = stim[i];
        int c = int'(s[71:64]);
        int fault = int'(s[87:80]);
        int fbeat = int'(s[79:72]);
        int gap = int'(s[95:88]);
        logic [3:0] op = s[63:60];
        int len = int'(s[59:56]);
        logic [45:0] a = s[45:0];
        bit cont = s[55];
        int nd = int'(s[54:52]);
        if (c >= nch) fatal("random stimulus names a channel above NUM_CHANNELS");
        if (fault == F_BADOP) begin
          if (nd == 0) rd_full(c, a, 1, F_BADOP, fbeat, gap, 1'b0, cont);
          else wr_full(c, a, nd, s[127:96], F_BADOP, fbeat, gap, 1'b0, cont);
        end else if (op == 4'h2) begin
          wr_full(c, a, (fault == F_BADLEN) ? 1 : len / 2, s[127:96], fault, fbeat, gap, 1'b0, cont);
        end else begin
          rd_full(c, a, (fault == F_BADLEN) ? 1 : len / 2, fault, fbeat, gap, 1'b0, cont);
        end
      end
      exp_drop_cmd = file_drop_cmd;
      exp_drop_len = file_drop_len;
      for (int k = 0; k < 12; k++) begin
        int cc = ch(urange(0, nch - 1));
        wslots(urange(150, 400));
        tx_xoff_want[cc] = ~tx_xoff_want[cc];
        if (all_done()) break;
      end
      tx_xoff_want = '0;
      wait_done(60000, "random traffic");
      if (tx_err_lines != file_tx_err) fail($sformatf("random: %0d TX lines with err, reference model gives %0d", tx_err_lines, file_tx_err));
      check_counters("random");
      reg_chk(R_STATUS, 32'h0, 32'h14);
    endtask

    task automatic run_reset_root();
      int idle = ch(nch - 1);
      lat_min = 60;
      lat_max = 220;
      dev_order = 0;
      drs_gaps = 1;
      // credit_overflow set ahead of the traffic, and kept by the root reset
      credit_over_set(0);
      for (int r = 0; r < 6; r++) begin
        for (int c = 0; c < 12; c++) begin
          if (c % 3 == 2) rd(c, abase(3, c) + 46'(4 * r), 4);
          else wr(c, abase(4, c) + 46'(4 * r), (r % 4) + 1);
        end
      end
      wslots(260);
      rst_root_want = 0;
      wslots(6);
      // beats during the reset are ignored
      model_mode = 1;
      wr_full(ch(20), abase(5, ch(20)), 2, 32'hABCD, F_NONE, 0, 0, 1'b1, 1'b0);
      model_mode = 0;
      wslots(10);
      rx_pause = 1;
      for (int c = 0; c < MAXCH; c++) rxq[c].delete();
      // access in the first cycle after the reset: launched at release + 2, captured at edge 3
      rd_full(idle, abase(6, idle), 2, F_NONE, 0, 0, 1'b1, 1'b0);
      rx_resume_on_root = 1;
      reg_on_release(R_STATUS, CREDIT_OVERFLOW, CREDIT_OVERFLOW);
      rst_root_want = 1;
      wslots(40);
      for (int c = 0; c < 12; c++) begin
        if (c % 3 == 2) rd(c, abase(7, c), 2);
        else begin
          wr(c, abase(8, c), 2);
          rd(c, abase(8, c), 2);
        end
      end
      wait_done(20000, "traffic after the root reset");
      for (int c = 0; c < nch; c++) if (closed_check[c]) fail($sformatf("channel %0d still closed at the end", c));
      reg_chk(R_STATUS, CREDIT_OVERFLOW, CREDIT_OVERFLOW);
      reg_wr(R_STATUS, CREDIT_OVERFLOW);
      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
      over_live = 0;

      // one-cycle pulses of rst_root_n in each divider phase, while reads and writes wait
      // to issue. Work that had not issued is dropped, and no line of a dropped read is
      // sent west.
      lat_min = 80;
      lat_max = 160;
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 12; c++) begin
          if (c % 2 == 0) rd(c, abase(10, c) + 46'(4 * p), 4);
          else wr(c, abase(11, c) + 46'(4 * p), 2);
        end
        wslots(40 + 7 * p);
        while (p_exp != 2'(p)) wslots(1);
        rst_root_want = 0;
        wslots(1);
        rst_root_want = 1;
        wslots(40);
        for (int c = 0; c < 12; c++) rd(c, abase(12, c) + 46'(4 * p), 1);
        wait_done(6000, "traffic after a one-cycle root reset");
      end

      // one-cycle pulses of rst_root_n swept across the two beats of a poisoned line, which
      // ilk_tx_xoff holds until its data is in and releases in one divider phase, since
      // egress picks only in the first root cycle of a half cycle. The pulse that takes
      // effect at the EOP beat cuts the line after beat 0, and ilk_tx_err must stay 0 with
      // ilk_tx_valid.
      lat_min = 30;
      lat_max = 30;
      begin
        int c = ch(5);
        int lead;
        int cut = 0;
        longint t0;
        logic [45:0] a = abase(13, c) | (46'h3 << 44);
        tx_xoff_want[c] = 1'b1;
        rd(c, a, 1);
        wslots(300);
        while (p_exp != 2'd0) wslots(1);
        t0 = slot;
        tx_xoff_want[c] = 1'b0;
        wait_done(400, "a poisoned line released by ilk_tx_xoff");
        lead = int'(tx_sop_slots[$] - t0);
        for (int k = 0; k < 6; k++) begin
          tx_xoff_want[c] = 1'b1;
          rd(c, a + 46'(k + 1), 1);
          wslots(300);
          while (p_exp != 2'd0) wslots(1);
          tx_xoff_want[c] = 1'b0;
          wslots(lead + k - 5);
          rst_root_want = 0;
          wslots(1);
          rst_root_want = 1;
          wslots(40);
          if (tx_sop_slots[$] == root_assert_slot + 2) cut++;
          wait_done(2000, "traffic after a root reset at a TX line");
        end
        $display("note: %0d of 6 root reset pulses took effect between the beats of a TX line", cut);
        if (cut == 0) fail("no root reset took effect between the two beats of a TX line");
      end
    endtask

    task automatic run_reset_half();
      lat_min = 40;
      lat_max = 200;
      dev_order = 0;
      drs_gaps = 1;
      // credit_overflow set ahead of the traffic, and cleared by the half reset
      credit_over_set(1);
      for (int r = 0; r < 6; r++) begin
        for (int c = 0; c < 12; c++) begin
          if (c % 3 == 2) rd(c, abase(3, c) + 46'(4 * r), 4);
          else wr(c, abase(4, c) + 46'(4 * r), (r % 4) + 1);
        end
      end
      wslots(300);
      rst_half_want = 0;
      wslots(3);
      for (int c = 12; c < 16; c++) rd(c, abase(9, c), 2);
      wslots(60);
      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
      wslots(220);
      for (int c = 0; c < MAXCH; c++) begin
        for (int i = 0; i < tx_exp[c].size(); i++) begin
          if (tx_exp[c][i].mode == 3'(M_ERR) && !ilk_tx_xoff[c])
            fail($sformatf("channel %0d: a read cut by the half reset not yet sent west with ilk_tx_err at the end of the reset", c));
        end
      end
      reg_on_release(R_STATUS, 32'h0, CREDIT_OVERFLOW);
      rst_half_want = 1;
      for (int c = 0; c < 12; c++) begin
        if (c % 3 == 2) rd(c, abase(7, c), 2);
        else begin
          wr(c, abase(8, c), 2);
          rd(c, abase(8, c), 2);
        end
      end
      wait_done(20000, "traffic after the half reset");
      over_live = 0;
      $display("TX lines with err after the half reset: %0d", tx_err_lines);
      check_counters("reset_half");

      // a half reset in each root cycle around a lone write's header choice. A write whose
      // header had not left when the reset took effect is issued after it, and its data
      // is read from the buffer again.
      lat_min = 20;
      lat_max = 40;
      for (int k = 0; k < 12; k++) begin
        int c = ch(k + 3);
        longint t0 = slot;
        wr(c, abase(10, c) + 46'(k), 1);
        while (last_wdata_slot <= t0) wslots(1);
        wslots(k);
        rst_half_want = 0;
        wslots(16);
        rst_half_want = 1;
        wait_done(2000, "a write across a half reset");
        rd(c, abase(10, c) + 46'(k), 1);
        wait_done(2000, "a read of that write");
      end

      // S2M messages taken in the first half cycle of the reset
      race_cases();
    endtask

    // Reads of eight lines on three channels issue, and the device holds their DRS. T is the
    // lowest shared-pool tag among them, and only its DRS is sent. The half reset falls half_at
    // root cycles after the flit with its last slot, so the bridge's synchronizer samples the
    // fall at the next half edge and the line reaches the reorder tracker in the first half cycle
    // of the reset. A root reset drops the reads before that DRS (root_before), or pulses for
    // root_width cycles from root_at after the flit. With lag the half reset falls in the root
    // cycle before the flit and the link layer still launches it. New reads of eight lines on
    // every channel follow, with every DRS held until T is named again. A shared tag is never
    // given to the first line of a channel while its reserved tags are free, so T comes back
    // behind another line, and the device holds its DRS until every line ahead of it has left west.
    task automatic race_read(int k, bit root_before, int half_at, int root_at, int root_width, int lag);
      int held = rd_ops.size() + 24;
      int tag = 128;
      int c;
      int n = 0;
      $display("race case %0d: root reset before %0b, half reset at +%0d, root reset at +%0d for %0d, link lag %0d",
               k, root_before, half_at, root_at, root_width, lag);
      for (int t = 0; t < 128; t++) drs_wait[t] = 1'b1;
      for (int i = 0; i < 3; i++) begin
        rd(ch(2 * i + 1), abase(15, ch(2 * i + 1)) + 46'(16 * k), 4);
        rd(ch(2 * i + 1), abase(15, ch(2 * i + 1)) + 46'(16 * k + 4), 4);
      end
      while (rd_ops.size() != held) begin
        wslots(1);
        n++;
        if (n > 800) fatal($sformatf("race case %0d: %0d reads held by the device, expected %0d", k, rd_ops.size(), held));
      end
      foreach (rd_ops[i]) if (rd_ops[i].tag >= 7'd64 && int'(rd_ops[i].tag) < tag) tag = int'(rd_ops[i].tag);
      if (tag == 128) fatal($sformatf("race case %0d: no read took a shared tag", k));
      if (root_before) begin
        rst_root_want = 0;
        wslots(8);
        rst_root_want = 1;
        wslots(40);
      end

      race_tag = tag;
      race_half_at = half_at;
      race_root_at = root_at;
      race_root_width = root_width;
      link_lag = lag;
      race_armed = (lag > 0) ? 3 : 1;
      drs_wait[tag] = 1'b0;
      n = 0;
      while (race_slot < 0) begin
        wslots(1);
        n++;
        if (n > 400) fatal($sformatf("race case %0d: the DRS of tag %0d was not sent", k, tag));
      end
      wslots(30);
      if (rst_half_n) fatal($sformatf("race case %0d: rst_half_n did not fall", k));
      $display("race case %0d: last DRS slot of tag %0d launched at slot %0d, rst_half_n fell at slot %0d",
               k, tag, race_slot, half_assert_slot);
      link_lag = 0;
      race_slot = -1;
      race_root_width = 0;
      for (int t = 0; t < 128; t++) drs_wait[t] = 1'b1;
      rst_half_want = 1;
      wslots(20);

      for (int i = 0; i < nch; i++) begin
        rd(i, abase(16, i) + 46'(16 * k), 4);
        rd(i, abase(16, i) + 46'(16 * k + 4), 4);
      end
      n = 0;
      while (!tag_busy[tag]) begin
        wslots(1);
        n++;
        if (n > 2000) fatal($sformatf("race case %0d: tag %0d not given again", k, tag));
      end
      c = tag_chan[tag];
      if (tx_exp[c].size() == 0 || tx_exp[c][0].id == tag_id[tag])
        fatal($sformatf("race case %0d: tag %0d given again to the first line of channel %0d", k, tag, c));
      for (int t = 0; t < 128; t++) drs_wait[t] = (t == tag);
      n = 0;
      while (!(tx_exp[c].size() > 0 && tx_exp[c][0].id == tag_id[tag] && all_others_sent(c)) && errors == 0) begin
        wslots(1);
        n++;
        if (n > 6000) begin
          pending_summary();
          fatal($sformatf("race case %0d: the lines ahead of tag %0d did not leave west", k, tag));
        end
      end
      if (errors == 0) $display("race case %0d: tag %0d given again on channel %0d, whose earlier lines have left west", k, tag, c);
      wslots(40);
      drs_wait[tag] = 1'b0;
      wait_done(3000, $sformatf("race case %0d", k));
      settle_credits($sformatf("race case %0d", k));
    endtask

    function automatic bit all_others_sent(int c);
      for (int i = 0; i < MAXCH; i++) if (i != c && tx_exp[i].size() != 0) return 0;
      return 1;
    endfunction

    // Writes on three channels have their data sent and the device holds their NDR. The NDR of
    // the first line of channel 3 alone is sent, and the half reset falls half_at root cycles
    // after its flit. New writes on every channel and reads of them follow.
    task automatic race_write(int k, bit root_before, int half_at);
      int c = ch(3);
      int n = 0;
      $display("race case %0d: NDR, root reset before %0b, half reset at +%0d", k, root_before, half_at);
      for (int b = 0; b < 256; b++) ndr_wait[b] = 1'b1;
      for (int i = 0; i < 3; i++) wr(ch(2 * i + 1), abase(17, ch(2 * i + 1)) + 46'(8 * k), 2);
      while (wr_ops.size() != 6) begin
        wslots(1);
        n++;
        if (n > 600) fatal($sformatf("race case %0d: %0d writes held by the device, expected 6", k, wr_ops.size()));
      end
      if (root_before) begin
        rst_root_want = 0;
        wslots(8);
        rst_root_want = 1;
        wslots(40);
      end
      race_half_at = half_at;
      race_armed = 2;
      foreach (wr_ops[i]) begin
        if (int'(wr_ops[i].chan) == c) begin
          ndr_wait[wr_ops[i].bufi] = 1'b0;
          break;
        end
      end
      n = 0;
      while (race_slot < 0) begin
        wslots(1);
        n++;
        if (n > 400) fatal($sformatf("race case %0d: the held NDR was not sent", k));
      end
      wslots(30);
      $display("race case %0d: NDR for buffer %0d launched at slot %0d, rst_half_n fell at slot %0d",
               k, race_buf, race_slot, half_assert_slot);
      race_slot = -1;
      for (int b = 0; b < 256; b++) ndr_wait[b] = 1'b0;
      rst_half_want = 1;
      wslots(20);
      for (int i = 0; i < nch; i++) begin
        wr(i, abase(18, i) + 46'(8 * k), 2);
        rd(i, abase(18, i) + 46'(8 * k), 2);
      end
      wait_done(4000, $sformatf("race case %0d", k));
      settle_credits($sformatf("race case %0d", k));
    endtask

    // +race_case=N runs case N alone
    task automatic race_cases();
      int only = -1;
      int k = 0;
      void'($value$plusargs("race_case=%d", only));
      lat_min = 20;
      lat_max = 40;
      dev_order = 0;
      drs_gaps = 0;
      // the DRS of a read that a root reset dropped, and the same DRS from a lagging link layer
      for (int o = 0; o < 3; o++) begin
        if (only < 0 || only == k) race_read(k, 1'b1, o % 2, 0, 0, o / 2);
        k++;
      end
      // root and half resets together, and a root reset shortly after the half reset
      for (int o = 0; o < 2; o++) begin
        for (int w = 1; w <= 2; w++) begin
          if (only < 0 || only == k) race_read(k, 1'b0, o, o, w, 0);
          k++;
        end
        for (int d = 1; d <= 3; d++) begin
          if (only < 0 || only == k) race_read(k, 1'b0, o, o + d, 1, 0);
          k++;
        end
      end
      // the half reset alone, and two root cycles after the flit
      if (only < 0 || only == k) race_read(k, 1'b0, 0, 0, 0, 0);
      k++;
      if (only < 0 || only == k) race_read(k, 1'b1, 2, 0, 0, 0);
      k++;
      // an NDR, with and without a root reset before it
      for (int o = 0; o < 4; o++) begin
        if (only < 0 || only == k) race_write(k, o / 2 == 1, o % 2);
        k++;
      end
    endtask

    task automatic run_reset_qtr();
      logic [31:0] en;
      int off = ch(7);
      lat_min = 20;
      lat_max = 90;
      en = '1;
      en[off] = 1'b0;
      reg_wr(R_CHAN_EN, en);
      reg_wr(R_XOFF_THRESH, 32'd4);
      reg_chk(R_CHAN_EN, en & ((nch >= 32) ? 32'hFFFF_FFFF : ((32'h1 << nch) - 1)), '1);
      reg_chk(R_XOFF_THRESH, 32'd4, '1);
      wslots(30);
      if (!ilk_rx_xoff[off]) fail($sformatf("ilk_rx_xoff[%0d] low after disabling the channel", off));

      // one event of each kind for the reset to clear
      qtr_events(0);
      credit_over_set(0);
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 10; c++) begin
          if (c == off) continue;
          wr(c, abase(4, c) + 46'(4 * r), 2);
          rd(c, abase(4, c) + 46'(4 * r), 2);
        end
      end
      wslots(150);
      // queued before the reset, acted on at quarter edge 3 after the release
      rst_qtr_want = 0;
      wslots(40);
      // held through the reset, so it counts as captured at quarter edge 3
      reg_start_in_reset = 1;
      reg_push(1'b0, R_CHAN_EN, '0, (nch >= 32) ? 32'hFFFF_FFFF : ((32'h1 << nch) - 1), '1);
      if (ilk_rx_xoff[off]) fail($sformatf("ilk_rx_xoff[%0d] still high during the quarter reset (defaults enable every channel)", off));
      wr(off, abase(5, off), 2);
      rd(off, abase(5, off), 2);
      wslots(60);
      rst_qtr_want = 1;
      wslots(1);
      begin
        int n = 0;
        while (reg_done < reg_issued) begin
          wslots(1);
          n++;
          if (n > 200) fatal("register access after the quarter reset not acknowledged");
        end
      end
      reg_start_in_reset = 0;
      reg_chk(R_STATUS, 32'h0, '1);
      over_live = 0;
      reg_chk(R_DROP_CMD, 32'h0, '1);
      reg_chk(R_DROP_LEN, 32'h0, '1);
      reg_chk(R_TX_ERR, 32'h0, '1);
      reg_chk(R_XOFF_THRESH, 32'd7, '1);
      wait_done(20000, "traffic across the quarter reset");
      check_counters("reset_qtr");

      // a clear moves its toggle, so the reset is repeated with every toggle written
      // once, and counters and STATUS must read 0 after it either way
      reg_wr(R_STATUS, 32'h1F);
      reg_wr(R_DROP_CMD, 32'h0);
      reg_wr(R_DROP_LEN, 32'h0);
      reg_wr(R_TX_ERR, 32'h0);
      exp_drop_cmd = 0;
      exp_drop_len = 0;
      tx_err_lines = 0;
      qtr_events(1);
      credit_over_set(1);
      for (int c = 0; c < 8; c++) begin
        wr(ch(c + 1), abase(8, ch(c + 1)), 2);
        rd(ch(c + 1), abase(8, ch(c + 1)) + 46'h40, 2);
      end
      wslots(80);
      rst_qtr_want = 0;
      wslots(40);
      // a STATUS read held through the reset is taken at quarter edge 3 and reads 0
      reg_start_in_reset = 1;
      reg_push(1'b0, R_STATUS, '0, 32'h0, '1);
      rst_qtr_want = 1;
      wslots(1);
      begin
        int n = 0;
        while (reg_done < reg_issued) begin
          wslots(1);
          n++;
          if (n > 200) fatal("STATUS read after the quarter reset not acknowledged");
        end
      end
      reg_start_in_reset = 0;
      over_live = 0;
      wslots(40);
      reg_chk(R_STATUS, 32'h0, '1);
      reg_chk(R_DROP_CMD, 32'h0, '1);
      reg_chk(R_DROP_LEN, 32'h0, '1);
      reg_chk(R_TX_ERR, 32'h0, '1);
      check_counters("second quarter reset");

      // bit 4 cleared once since the last quarter reset and set again, then read at quarter
      // edges 3, 4 and 5 after a further reset, and at 5 with two pulses moving its clear there
      for (int k = 3; k <= 5; k++) qtr_overflow_read(k, 1'b0);
      qtr_overflow_read(5, 1'b1);
    endtask

    task automatic qtr_events(int k);
      stray(ch(3 + k), 1'b1);
      rd_full(ch(4 + k), abase(2, ch(4 + k)), 1, F_BADOP, 5, 0, 1'b0, 1'b0);
      rd(ch(5 + k), 46'h3000_0000_0100 | abase(k, ch(5 + k)), 1);
      wait_done(2000, "events ahead of the quarter reset");
      check_counters("ahead of the quarter reset");
      reg_chk(R_STATUS, 32'hA, 32'hE);
    endtask

    // With pulses, disagreeing div_sync pulses are captured at quarter edges 3 and 4 after the
    // release, which leaves no half edge between quarter edges 3, 4 and 5. Only bit 4 is
    // checked then, because the pulses set phase_slip.
    task automatic qtr_overflow_read(int k, bit pulses);
      longint edge0;
      longint edge3;
      longint capture;
      int slips0 = slips_expected;
      credit_over_set(0);
      reg_wr(R_STATUS, CREDIT_OVERFLOW);
      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
      over_live = 0;
      credit_over_set(0);
      reg_sync();
      rst_qtr_want = 0;
      wslots(24);
      rst_qtr_want = 1;
      wslots(1);
      edge0 = reg_start_at - 8;
      edge3 = edge0 + 12;
      capture = edge0 + 4 * k;
      if (pulses) begin
        capture = edge3 + 12;
        reg_start_at = edge3 + 6;
        reg_push(1'b0, R_STATUS, '0, 32'h0, CREDIT_OVERFLOW);
        while (slot < edge3 - 2) wslots(1);
        sync_mode = 0;
        sync_want = 1;
        while (slot < edge3 + 4) wslots(1);
        sync_want = 1;
      end else begin
        reg_start_at = capture - 4;
        reg_push(1'b0, R_STATUS, '0, 32'h0, '1);
      end
      reg_sync();
      over_live = 0;
      if (reg_ack_slot != capture + 4)
        fail($sformatf("STATUS read after the quarter reset acknowledged at root edge %0d, planned capture at quarter edge %0d (%0d)",
                       reg_ack_slot, pulses ? 5 : k, capture));
      if (pulses) $display("STATUS read captured at quarter edge 5 after the quarter reset (root edge %0d), pulses captured at quarter edges 3 and 4", capture);
      else $display("STATUS read captured at quarter edge %0d after the quarter reset (root edge %0d)", k, capture);
      if (pulses) begin
        if (slips_expected != slips0 + 2) fail($sformatf("%0d of the two div_sync pulses after the quarter reset disagreed", slips_expected - slips0));
        wslots(20);
        reg_chk(R_STATUS, 32'h1, 32'h1);
        reg_wr(R_STATUS, 32'h1);
      end
      reg_chk(R_STATUS, 32'h0, '1);
    endtask

    task automatic run_malformed();
      int c;
      logic [31:0] en;
      lat_min = 20;
      lat_max = 60;
      for (int k = 0; k < 3; k++) begin
        int bad [3] = '{0, 3, 15};
        c = ch(k);
        wr_full(c, abase(2, c), 2, 32'(serial++), F_BADOP, bad[k], 0, 1'b0, 1'b0);
        wait_done(600, "bad opcode");
        check_counters($sformatf("bad opcode %0d", bad[k]));
      end
      rd_full(ch(3), abase(2, ch(3)), 1, F_BADOP, 7, 0, 1'b0, 1'b0);
      wait_done(600, "bad read opcode");
      check_counters("bad read opcode");
      for (int k = 0; k < 4; k++) begin
        int bl [4] = '{0, 1, 3, 10};
        c = ch(4 + k);
        wr_full(c, abase(2, c), 1, 32'(serial++), F_BADLEN, bl[k], 0, 1'b0, 1'b0);
        wait_done(600, "bad length");
        check_counters($sformatf("bad length %0d", bl[k]));
      end
      rd_full(ch(8), abase(2, ch(8)), 1, F_BADLEN, 9, 0, 1'b0, 1'b0);
      wait_done(600, "bad read length");
      check_counters("bad read length");
      for (int j = 1; j < 8; j++) begin
        c = ch(9 + j);
        wr_full(c, abase(3, c), 4, 32'(serial++), F_EARLY, j, 0, 1'b0, 1'b0);
        wait_done(600, "early EOP");
        check_counters($sformatf("EOP on data beat %0d of 8", j));
      end
      for (int n = 1; n <= 4; n++) begin
        c = ch(16 + n);
        wr_full(c, abase(4, c), n, 32'(serial++), F_MISSING, 0, 0, 1'b0, 1'b0);
        wait_done(600, "missing EOP");
        check_counters($sformatf("missing EOP on a %0d-line write", n));
      end
      c = ch(20);
      wr_full(c, abase(4, c) + 46'h40, 2, 32'(serial++), F_WREOP, 0, 0, 1'b0, 1'b0);
      wait_done(600, "write command with EOP");
      check_counters("write command beat with EOP");
      c = ch(21);
      rd_full(c, abase(4, c), 2, F_NOEOP, 0, 0, 1'b0, 1'b0);
      wait_done(600, "read without EOP");
      check_counters("read without EOP");
      for (int j = 1; j <= 8; j += 3) begin
        c = ch(22 + j / 3);
        wr_full(c, abase(5, c), 4, 32'(serial++), F_SOPIN, j, 0, 1'b0, 1'b0);
        wr_full(c, abase(5, c) + 46'h100, 1, 32'(serial++), F_NONE, 0, 0, 1'b0, 1'b1);
        wait_done(600, "SOP inside a burst");
        check_counters($sformatf("SOP at data beat %0d", j));
      end
      c = ch(26);
      wr_full(c, abase(5, c) + 46'h200, 2, 32'(serial++), F_SOPIN, 4, 0, 1'b0, 1'b0);
      rd_full(c, abase(5, c) + 46'h100, 1, F_NONE, 0, 0, 1'b0, 1'b1);
      wait_done(600, "read command inside a write burst");
      check_counters("read SOP inside a write burst");
      c = ch(27);
      begin
        beat_t bb;
        bb = '0;
        bb.data = {8{32'hDEAD_BEEF}};
        bb.first = 1'b1;
        bb.last = 1'b1;
        bb.eop = 1'b1;
        rxq[c].push_back(bb);
        exp_drop_len++;
        bb.eop = 1'b0;
        rxq[c].push_back(bb);
        exp_drop_len++;
      end
      wait_done(600, "stray beats");
      check_counters("beats without SOP outside a burst");
      // line address wraps at 46 bits
      c = ch(28);
      wr(c, 46'h3FFF_FFFF_FFFF, 2);
      rd(c, 46'h3FFF_FFFF_FFFF, 2);
      wait_done(800, "address wrap");
      // bursts cut short on every channel: four cut at their first data beat drop sixteen
      // entries in a row, so every ring slot holds a dropped line once, and cuts at later
      // beats send the lines completed before the fault
      for (int k = 0; k < 4; k++) begin
        for (int cc = 0; cc < nch; cc++) wr_full(cc, abase(9, cc) + 46'(16 * k), 4, 32'(serial++), F_EARLY, 1, 0, 1'b0, 1'b0);
      end
      for (int k = 0; k < 7; k++) begin
        int cut [7] = '{3, 5, 7, 4, 6, 2, 8};
        for (int cc = 0; cc < nch; cc++) begin
          int j = cut[(k + cc) % 7];
          if (j == 8) wr_full(cc, abase(9, cc) + 46'(64 + 16 * k), 4, 32'(serial++), F_MISSING, 0, 0, 1'b0, 1'b0);
          else wr_full(cc, abase(9, cc) + 46'(64 + 16 * k), 4, 32'(serial++), F_EARLY, j, 0, 1'b0, 1'b0);
        end
      end
      // drops marked while the write pointer waits behind a write held by an earlier write
      // to its line, so the pointer reaches them later; three rounds of ten entries cover
      // every slot
      lat_min = 250;
      lat_max = 250;
      for (int k = 0; k < 3; k++) begin
        for (int cc = 0; cc < nch; cc++) begin
          logic [45:0] a1 = abase(10, cc) + 46'(k << 8);
          wr(cc, a1, 1);
          wr(cc, a1, 1);
          wr_full(cc, abase(10, cc) + 46'(k << 8) + 46'h40, 4, 32'(serial++), F_EARLY, 1, 0, 1'b0, 1'b0);
          wr_full(cc, abase(10, cc) + 46'(k << 8) + 46'h80, 4, 32'(serial++), F_EARLY, 1, 0, 1'b0, 1'b0);
        end
      end
      wait_done(6000, "drops behind a held write");
      lat_min = 20;
      lat_max = 60;
      // the channel still works, sent lines were written once and dropped ones never
      for (int cc = 0; cc < nch; cc++) begin
        wr(cc, abase(9, cc) + 46'h200, 2);
        rd(cc, abase(9, cc) + 46'h200, 2);
        rd(cc, abase(9, cc) + 46'(64 + 16 * (cc % 7)), 4);
        rd(cc, abase(9, cc), 1);
      end
      wait_done(8000, "bursts cut on every ring slot");
      check_counters("bursts cut on every ring slot");
      // disabled channel
      c = ch(29);
      en = '1;
      en[c] = 1'b0;
      reg_wr(R_CHAN_EN, en);
      wslots(30);
      wr_full(c, abase(6, c), 1, 32'(serial++), F_NONE, 0, 0, 1'b1, 1'b0);
      mw_exp[c].delete();
      shadow.delete(abase(6, c));
      exp_drop_cmd++;
      wait_done(600, "disabled channel");
      check_counters("burst to a disabled channel");
      reg_wr(R_CHAN_EN, 32'hFFFF_FFFF);
      wslots(30);
      if (nch < MAXCH) begin
        wr_full(nch, abase(6, 0), 1, 32'(serial++), F_NONE, 0, 0, 1'b1, 1'b0);
        mw_exp[nch].delete();
        shadow.delete(abase(6, 0));
        exp_drop_cmd++;
        wait_done(600, "invalid channel");
        check_counters("burst to a channel above NUM_CHANNELS");
      end
      reg_chk(R_STATUS, 32'h2, 32'h6);
      // ring lacks the entries: writes that ignore XOFF while the device holds its NDRs
      c = ch(30);
      lat_min = 600;
      lat_max = 600;
      wr_full(c, abase(7, c), 4, 32'(serial++), F_NONE, 0, 0, 1'b1, 1'b0);
      wr_full(c, abase(7, c) + 46'h10, 4, 32'(serial++), F_NONE, 0, 0, 1'b1, 1'b0);
      wr_full(c, abase(7, c) + 46'h20, 4, 32'(serial++), F_NONE, 0, 0, 1'b1, 1'b0);
      if (ring == 8) begin
        for (int i = 0; i < 4; i++) begin
          wexp_t e = mw_exp[c].pop_back();
          shadow.delete(e.addr);
        end
        wr_seq[c] -= 4;
        exp_drop_cmd++;
      end
      wait_done(3000, "ring overflow case");
      lat_min = 20;
      lat_max = 60;
      check_counters("bursts that found the ring full");
      if (ring == 8) reg_chk(R_STATUS, 32'h4, 32'h4);
      reg_wr(R_DROP_CMD, 32'h0);
      reg_wr(R_DROP_LEN, 32'h1234);
      exp_drop_cmd = 0;
      exp_drop_len = 0;
      check_counters("after clearing");
      reg_wr(R_STATUS, 32'hF);
      reg_chk(R_STATUS, 32'h0, 32'hF);
    endtask

    task automatic run_flow();
      int held = ch(5);
      int filler = ch(9);
      lat_min = 30;
      lat_max = 120;
      dev_order = 0;
      xoff_check_on = 1;
      // M2S credits starved, then returned
      for (int c = 0; c < 8; c++) begin
        wr(c, abase(1, c), 4);
        rd(c, abase(1, c), 4);
        rd(c, abase(2, c), 2);
      end
      wslots(40);
      m2s_starve = 1;
      begin
        longint u0 = req_used;
        longint w0 = rwd_used;
        wslots(200);
        if (req_used > req_granted || rwd_used > rwd_granted) fail("bridge used more M2S credits than granted while starved");
        $display("starved: %0d MemRd and %0d MemWr sent on the credits left", req_used - u0, rwd_used - w0);
        u0 = req_used;
        w0 = rwd_used;
        wslots(60);
        if (req_used != u0 || rwd_used != w0) fail("M2S messages sent with no credit left");
      end
      m2s_starve = 0;
      wait_done(6000, "traffic after credits returned");
      // one channel held by ilk_tx_xoff asks for more lines than there are tags, while the
      // others read. It may hold its reserved tags and the shared cap, and no more.
      tag_count_on = 1;
      tx_xoff_want[held] = 1'b1;
      wslots(2);
      for (int r = 0; r < 40; r++) rd(held, abase(3, held) + 46'(4 * r), 4);
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 16; c++) begin
          if (c == held || c == filler) continue;
          rd(c, abase(3, c) + 46'(4 * r), 4);
        end
      end
      begin
        int n = 0;
        bit others;
        do begin
          wslots(1);
          n++;
          others = 0;
          for (int c = 0; c < MAXCH; c++) if (c != held && (tx_exp[c].size() != 0 || rxq[c].size() != 0)) others = 1;
        end while (others && n < 1500);
        $display("other channels done %0d root cycles into the hold of channel %0d", n, held);
        if (others) begin
          pending_summary();
          fail($sformatf("other channels' reads not done within 1500 root cycles while ilk_tx_xoff[%0d] was held", held));
        end
        // the held channel takes the shared tags that the others have freed
        wslots(300);
        $display("held channel: at most %0d read tags in flight, %0d lines waiting", rd_inflight_max[held], tx_exp[held].size());
        if (tx_exp[held].size() != 160) fail($sformatf("held channel sent %0d lines during its XOFF", 160 - tx_exp[held].size()));
      end
      tx_xoff_want[held] = 1'b0;
      wait_done(6000, "held channel after release");
      // a read at its ring tail waits for a tag, and for the NDR of the write before it,
      // while eight later writes of its channel complete. It must neither pass the write
      // nor wait on once the NDR has come.
      begin
        int rc = ch(12);
        logic [45:0] ra = abase(11, rc) + 46'h40;
        longint seen0;
        longint ndr_slot;
        int busy;
        int n = 0;
        tx_xoff_want[rc] = 1'b1;
        wslots(2);
        for (int r = 0; r < 5; r++) rd(rc, abase(11, rc) + 46'(4 * r), 4);
        while (mr_exp[rc].size() != 0 && n < 2000) begin
          wslots(1);
          n++;
        end
        if (mr_exp[rc].size() != 0) fail($sformatf("channel %0d: 20 read lines did not all issue on its reserved and shared tags", rc));
        lat_min = 700;
        lat_max = 700;
        seen0 = memwr_seen;
        wr(rc, ra, 1);
        while (memwr_seen == seen0 && n < 4000) begin
          wslots(1);
          n++;
        end
        lat_min = 30;
        lat_max = 60;
        rd(rc, ra, 1);
        for (int k = 0; k < 8; k++) wr(rc, with_hash(abase(11, rc) + 46'(8'h80 + 8'h10 * k), addr_hash(ra) ^ 4'(k + 1)), 1);
        n = 0;
        do begin
          wslots(1);
          n++;
          busy = 0;
          for (int b = rc * ring; b < (rc + 1) * ring; b++) busy += int'(buf_busy[b]);
        end while (!(mw_exp[rc].size() == 0 && busy == 1 && rxq[rc].size() == 0) && n < 600);
        if (!(mw_exp[rc].size() == 0 && busy == 1 && mr_exp[rc].size() == 1))
          fail($sformatf("channel %0d: later writes not complete around a waiting read (%0d MemWr due, %0d buffers busy, %0d MemRd due)",
                         rc, mw_exp[rc].size(), busy, mr_exp[rc].size()));
        tx_xoff_want[rc] = 1'b0;
        n = 0;
        while (busy != 0 && n < 1000) begin
          wslots(1);
          n++;
          busy = 0;
          for (int b = rc * ring; b < (rc + 1) * ring; b++) busy += int'(buf_busy[b]);
        end
        ndr_slot = slot;
        while (mr_exp[rc].size() != 0 && slot - ndr_slot < 100) wslots(1);
        $display("read at the ring tail issued %0d root cycles after the NDR of the write before it", slot - ndr_slot);
        if (mr_exp[rc].size() != 0) fail($sformatf("channel %0d: read still waiting 100 root cycles after the NDR of the write before it", rc));
        wait_done(4000, "read waiting at the ring tail");
      end
      // neighbour at the limit of ilk_rx_xoff: reads and a four-line write in each reaction window
      lat_min = 150;
      lat_max = 260;
      for (int r = 0; r < 6; r++) begin
        for (int k = 0; k < 3; k++) rd(filler, abase(4, filler) + 46'(8 * r + k), 1);
        wr(filler, abase(5, filler) + 46'(8 * r), 4);
        for (int k = 0; k < 4; k++) wr(ch(10), abase(5, ch(10)) + 46'(8 * r + k), 1);
      end
      wait_done(20000, "ring at the XOFF limit");
      xoff_check_on = 0;
      check_counters("flow");
      reg_chk(R_STATUS, 32'h0, 32'h14);
      credit_overflow_phase(0);
      credit_overflow_phase(1);
      credit_meet_issue(0);
      credit_meet_issue(1);
      credit_net_issue(0);
      credit_net_issue(1);
      credit_ready_drop();
    endtask

    // A return launched three half cycles ahead of a lone message's flit is counted at the edge
    // at which the message takes its credit, so with the counter at 253 a return of 3 nets to
    // 255 and sets nothing. Launched four half cycles ahead, it is counted an edge earlier and
    // takes the counter to 256. The first message measures the issue latency, and the credit
    // model judges both reads.
    task automatic credit_net_issue(int cls);
      int c = ch(11);
      longint latency = -1;
      string kind = (cls == 0) ? "MemRd" : "MemWr";
      lat_min = 40;
      lat_max = 40;
      // counters back to 0 through a half reset, so that the fill can reach 253
      wait_done(2000, "traffic before the half reset");
      rst_half_want = 0;
      wslots(30);
      rst_half_want = 1;
      wslots(40);
      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
      credit_fill(cls, 253);
      for (int k = 0; k < 3; k++) begin
        int ahead = (k == 1) ? 4 : 3;
        longint t0;
        longint start;
        longint issue;
        int n = 0;
        if (k == 2) credit_fill(cls, 253);
        while (p_exp != 2'd1) wslots(1);
        t0 = slot;
        if (cls == 0) rd(c, abase(23, c) + 46'(k), 1);
        else wr(c, abase(23, c) + 46'(k), 1);
        if (k > 0) begin
          over_slot = t0 + 1 + latency - 2 * ahead;
          over_amount = 3;
          over_wraps = k == 1;
        end
        while (last_sop_slot <= t0) wslots(1);
        start = last_sop_slot;
        while (((cls == 0) ? req_issue_slot : rwd_issue_slot) <= start) begin
          wslots(1);
          n++;
          if (n > 300) fatal($sformatf("lone %s not issued with %0d credits at the bridge", kind, held_credits(cls)));
        end
        issue = (cls == 0) ? req_issue_slot : rwd_issue_slot;
        wait_done(1000, "lone message with the counter at 253");
        wslots(20);
        if (k == 0) latency = issue - t0 - 1;
        if (start != t0 + 1) fail($sformatf("lone %s: command beat at slot %0d, planned %0d", kind, start, t0 + 1));
        if (k == 2 && issue != start + latency)
          fail($sformatf("lone %s issued %0d root cycles after its command beat, first measured %0d", kind, issue - start, latency));
        if (k == 0) continue;
        $display("%s return of 3 launched at slot %0d on 253 credits, %0d half cycles ahead of the lone %s planned at slot %0d (sent at %0d)",
                 (cls == 0) ? "Req" : "RwD", over_slot, ahead, kind, start + latency, issue);
        reg_chk(R_STATUS, (ahead == 4) ? CREDIT_OVERFLOW : 32'h0, CREDIT_OVERFLOW);
        if (ahead == 4) reg_wr(R_STATUS, CREDIT_OVERFLOW);
        over_wraps = 1;
        over_live = 0;
      end
      fill_class = -1;
    endtask

    // Returns of 3 on a Req counter at 255, launched with cxl_link_ready low at the edge at
    // which rst_half_n falls. They are ignored and set nothing, in whichever phase the reset
    // falls and wherever a STATUS read is captured after it.
    task automatic credit_ready_drop();
      for (int phase = 0; phase < 2; phase++) begin
        for (int r = 0; r < 4; r++) begin
          longint t;
          int n = 0;
          credit_fill(0, 255);
          fill_class = -1;
          while (slot + 1 - last_qtr_slot != ((phase == 0) ? 4 : 2)) begin
            wslots(1);
            n++;
            if (n > 8) fatal("no half edge found for the half reset");
          end
          t = slot + 1;
          reg_start_at = slot + 4 * r;
          reg_push(1'b0, R_STATUS, '0, 32'h0, CREDIT_OVERFLOW);
          crd_drop_return = 1;
          rst_half_want = 0;
          reg_sync();
          $display("half reset at slot %0d, STATUS read captured at slot %0d", t, reg_ack_slot - 4);
          while (slot < t + 30) wslots(1);
          rst_half_want = 1;
          wait_done(2000, "traffic after the half reset");
          settle_credits("half reset with returns past 255 ignored");
        end
      end
    endtask

    // A return launched two half cycles ahead of a message's flit passes the input register
    // and reaches the counter no earlier than that flit's edge, so with the counter at 256
    // less the return the message's credit keeps the count at 255 and nothing is set. Lone
    // messages without such a return come between them, the first measures the edge at
    // which the message issues after its last beat, and each brings the counter back to the
    // fill.
    task automatic credit_meet_issue(int cls);
      int c = ch(11);
      int amount = (cls == 0) ? 1 : 2;
      longint latency = -1;
      lat_min = 40;
      lat_max = 40;
      credit_fill(cls, 256 - amount);
      for (int k = 0; k < 4; k++) begin
        longint t0;
        longint start;
        longint issue;
        int n = 0;
        while (p_exp != 2'd1) wslots(1);
        t0 = slot;
        if (cls == 0) rd(c, abase(15, c) + 46'(k), 1);
        else wr(c, abase(15, c) + 46'(k), 1);
        while (((cls == 0) ? last_sop_slot : last_wdata_slot) <= t0) wslots(1);
        start = (cls == 0) ? last_sop_slot : last_wdata_slot;
        if (k % 2 == 1) begin
          over_slot = start + latency - 4;
          over_amount = amount;
          over_wraps = 0;
        end
        while (((cls == 0) ? req_issue_slot : rwd_issue_slot) <= start) begin
          wslots(1);
          n++;
          if (n > 200) fatal($sformatf("lone %s not issued with %0d credits at the bridge", (cls == 0) ? "MemRd" : "MemWr", held_credits(cls)));
        end
        issue = (cls == 0) ? req_issue_slot : rwd_issue_slot;
        wait_done(1000, "lone message with the counter near 255");
        wslots(20);
        if (k == 0) begin
          latency = issue - start;
          $display("lone %s issued %0d root cycles after its last beat", (cls == 0) ? "MemRd" : "MemWr", latency);
        end
        if (issue != start + latency)
          fail($sformatf("lone %s issued %0d root cycles after its last beat, first measured %0d", (cls == 0) ? "MemRd" : "MemWr", issue - start, latency));
        if (k % 2 == 0) continue;
        $display("%s return of %0d at root edge %0d, two half cycles ahead of the message at %0d, on %0d credits",
                 (cls == 0) ? "Req" : "RwD", amount, over_slot, issue, 256 - amount);
        reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
        over_wraps = 1;
      end
      fill_class = -1;
      over_live = 0;
    endtask

    // Returns past 255 on one class while the other class's traffic runs, with STATUS reads and
    // clears at the edges of their windows
    task automatic credit_overflow_phase(int cls);
      lat_min = 40;
      lat_max = 120;
      dev_order = 0;
      credit_fill(cls, 255);
      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);

      // read window: a return dated q-8 is read, one dated q is not
      credit_traffic(cls, 0);
      wslots(40);
      credit_over_at(cls, 1, 1'b0, '0, CREDIT_OVERFLOW, -8);
      reg_wr(R_STATUS, CREDIT_OVERFLOW);
      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
      over_live = 0;
      credit_fill(cls, 253);
      credit_traffic(cls, 1);
      wslots(40);
      credit_over_at(cls, 3, 1'b0, '0, 32'h0, 0);
      reg_chk(R_STATUS, CREDIT_OVERFLOW, CREDIT_OVERFLOW);

      // clear window: a return dated qc is cleared with the earlier one, one dated qc+12 is kept
      credit_fill(cls, 254);
      credit_traffic(cls, 2);
      wslots(40);
      credit_over_at(cls, 2, 1'b1, CREDIT_OVERFLOW, '0, 0);
      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
      over_live = 0;
      credit_fill(cls, 255);
      credit_traffic(cls, 3);
      wslots(40);
      credit_over_at(cls, 3, 1'b1, CREDIT_OVERFLOW, '0, 12);
      reg_chk(R_STATUS, CREDIT_OVERFLOW, '1);

      // clears of the other bits keep it, its own clear takes it
      reg_wr(R_STATUS, 32'hF);
      reg_chk(R_STATUS, CREDIT_OVERFLOW, '1);
      reg_wr(R_STATUS, CREDIT_OVERFLOW);
      reg_chk(R_STATUS, 32'h0, '1);
      fill_class = -1;
      over_live = 0;
      wait_done(4000, "traffic around the returns past 255");
    endtask

    task automatic sync_pulse(int target);
      sync_mode = 1;
      sync_target = target;
      sync_want = 1;
      while (sync_want) wslots(1);
      wslots(10);
    endtask

    task automatic run_divsync();
      int slips0;
      // a pulse driven at slot j agrees when p_exp(j) is 1, so p is 2 at its capture edge
      int tgt [5] = '{1, 3, 0, 1, 2};
      int slip_targets [3] = '{3, 0, 2};
      lat_min = 20;
      lat_max = 80;
      reg_wr(R_STATUS, 32'h1);
      reg_chk(R_STATUS, 32'h0, 32'h1);
      for (int round = 0; round < 5; round++) begin
        for (int c = 0; c < 8; c++) begin
          wr(c, abase(round + 1, c), 2);
          rd(c, abase(round + 1, c), 2);
        end
        for (int k = 0; k < 4; k++) reg_push(1'b0, R_ID, '0, ID_BASE | 32'(nch), '1);
        wslots(60 + 13 * round);
        slips0 = slips_expected;
        sync_pulse(tgt[round]);
        $display("div_sync pulse %0d: %s", round, (slips_expected != slips0) ? "disagreeing" : "agreeing");
        wslots(30);
        reg_sync();
        if (slips_expected != slips0) begin
          reg_chk(R_STATUS, 32'h1, 32'h1);
          reg_wr(R_STATUS, 32'h1);
        end
        reg_chk(R_STATUS, 32'h0, 32'h1);
        wait_done(4000, "traffic across a div_sync pulse");
      end
      if (slips_expected != 3) fail($sformatf("divsync run made %0d disagreeing pulses, intended 3", slips_expected));

      // A four-line read on each of sixteen channels, then a disagreeing pulse at a later offset
      // each round. Egress keeps picking lines across the long half cycle, and some round puts a
      // pick in its first root cycle.
      for (int round = 0; round < 12; round++) begin
        for (int c = 0; c < 16; c++) rd(ch(c), abase(24, ch(c)) + 46'(4 * round), 4);
        wslots(90 + 3 * round);
        $display("read round %0d: pulse requested at root edge %0d", round, slot);
        slips0 = slips_expected;
        sync_pulse(slip_targets[round % 3]);
        if (slips_expected != slips0 + 1) fail($sformatf("div_sync pulse of read round %0d did not disagree", round));
        wslots(20);
        reg_chk(R_STATUS, 32'h1, 32'h1);
        reg_wr(R_STATUS, 32'h1);
        reg_chk(R_STATUS, 32'h0, 32'h1);
        wait_done(4000, "sixteen four-line reads across a lengthened half cycle");
      end
      if (slips_expected != 15) fail($sformatf("divsync run made %0d disagreeing pulses, intended 15", slips_expected));

      // test mode between two resets of every domain, then traffic again
      rst_root_want = 0;
      rst_half_want = 0;
      rst_qtr_want = 0;
      wslots(8);
      test_mode_phase();
      bring_up();
      for (int c = 0; c < 8; c++) begin
        wr(c, abase(7, c), 2);
        rd(c, abase(7, c), 2);
      end
      wait_done(4000, "traffic after test mode");
      check_counters("after test mode");
    endtask

    // A four-line read issues every second half edge, and its next line is registered as a
    // candidate at the edge between. A disagreeing div_sync pulse lengthens the half cycle that
    // starts at that edge to five root cycles, and a root reset falls inside it. Interface,
    // "Resets": reads and writes that had not issued are dropped and the lines of a dropped read
    // are never sent west, so no MemRd or MemWr may name a line accepted before the reset and
    // chosen after it ended. Every issued write completes, and a later burst on each channel
    // that took part must issue all its lines and return its own data.
    // Kind 0 probes a read, kind 1 a write whose beats come every second root cycle, kind 2
    // full-rate writes on two channels placed on the first flit that carries two MemWr, and
    // kind 3 a full-rate write, whose next line is chosen at the half edge after its own.
    task automatic slip_case(string group, int kind, int idx, int sync_at, int offset, int width, int other, int other_at,
                             int other_width, int arrive, int arrive_lines = 2);
      int c = ch(idx % 12);
      int c2 = ch(12 + idx % 4);
      int ca = (kind == 0) ? c : ch(12 + (idx + 2) % 4);
      int n = 0;
      int slips0 = slips_expected;
      int stale0 = slip_stale;
      int sent0;
      int expect_sent;
      int memwr0;
      int memrd0;
      int tx0;
      int chans [$];
      longint arrived = -1;
      longint stop;
      bit write = kind != 0;
      string kind_name = (kind == 0) ? "read" : ((kind == 1) ? "paced write" : ((kind == 2) ? "paired writes" : "full-rate write"));
      string others = (other == 1) ? "rst_half_n" : "rst_qtr_n";
      logic [45:0] a = abase(17 + kind, c) + 46'(8 * (idx % 32));
      logic [45:0] a2 = abase(17 + kind, c2) + 46'(8 * (idx % 32));
      logic [45:0] aa = abase(21, ca) + 46'(8 * (idx % 32));
      string name = (width > 0) ? $sformatf("%s case %0d (%s on channel %0d, pulse at +%0d, rst_root_n low from +%0d for %0d", group, idx,
                                            kind_name, c, sync_at, offset, width)
                                : $sformatf("%s case %0d (%s on channel %0d, pulse at +%0d, no reset", group, idx, kind_name, c, sync_at);
      if (other != 0) name = {name, $sformatf(", %s low from +%0d for %0d", others, other_at, other_width)};
      if (arrive >= 0) name = {name, $sformatf(", %0d-line read on channel %0d arriving at +%0d", arrive_lines, ca, arrive)};
      name = {name, ")"};
      if (slip_pick >= 0 && idx != slip_pick) return;

      slip_write = write;
      slip_pair = kind == 2;
      slip_addr = a;
      slip_lines = (kind == 2) ? 0 : 4;
      slip_seen = 0;
      slip_pending = 0;
      slip_pairs = 0;
      slip_arrive_lines = 0;
      slip_sync_at = sync_at;
      slip_offset = offset;
      slip_width = width;
      slip_other = other;
      slip_other_at = other_at;
      slip_other_width = other_width;
      slip_line0_slot = -1;
      slip_rst_slot = -1;
      slip_edge_a = -1;
      slip_edge_b = -1;
      slip_done = 0;
      sent0 = write ? memwr_seen : memrd_seen;
      slip_armed = 1;
      case (kind)
        0: rd(c, a, 4);
        1: wr_paused(c, a, 4, 1);
        2: begin
          // lines of both channels wait for RwD credits, so that they leave in pairs once the
          // link returns credits again, three a half cycle
          m2s_starve = 1;
          for (int r = 0; r < 3; r++) begin
            wr(c, a + 46'(4 * r), 4);
            wr(c2, a2 + 46'(4 * r), 4);
          end
          while (held_credits(1) != 0 || slot < rwd_issue_slot + 40 || rwd_free < 8) begin
            wslots(1);
            n++;
            if (n > 1000) fatal($sformatf("%s: RwD credits at the bridge not used up", name));
          end
          n = 0;
          m2s_starve = 0;
        end
        default: wr(c, a, 4);
      endcase
      stop = longint'(offset + width);
      if (arrive > stop) stop = longint'(arrive);
      if (other != 0 && other_at + other_width > stop) stop = longint'(other_at + other_width);
      while (!slip_done || slot < slip_line0_slot + stop + 4) begin
        if (arrive >= 0 && slip_line0_slot >= 0 && slot + 1 == slip_line0_slot + arrive) begin
          rd_full(ca, aa, arrive_lines, F_NONE, 0, 0, 1'b1, 1'b0);
          // a read accepted before the reset is probed with the burst
          if (arrive < offset) begin
            slip_arrive_addr = aa;
            slip_arrive_lines = arrive_lines;
          end
        end
        wslots(1);
        if (arrive >= 0 && arrived < 0 && slip_line0_slot >= 0 && slot == slip_line0_slot + arrive && last_sop_slot == slot) arrived = slot;
        n++;
        if (n > 800) fatal($sformatf("%s: the probed traffic did not reach the reset (anchor at slot %0d)", name, slip_line0_slot));
      end
      $display("%s: anchor at slot %0d, rst_root_n low in slots %0d to %0d, half edges at %0d and %0d (%0d root cycles), %0d flits with two MemWr",
               name, slip_line0_slot, slip_rst_slot, slip_rst_slot + width - 1, slip_edge_a, slip_edge_b, slip_edge_b - slip_edge_a, slip_pairs);
      if (arrive >= 0 && arrived != slip_line0_slot + arrive) fail($sformatf("%s: the read command did not leave at slot %0d", name, slip_line0_slot + arrive));
      if (slip_sync) begin
        if (slips_expected != slips0 + 1) fail($sformatf("%s: the div_sync pulse did not disagree", name));
        if (slip_edge_a != slip_line0_slot + sync_at + 2 || slip_edge_b != slip_line0_slot + sync_at + 7)
          fail($sformatf("%s: half edges at slots %0d and %0d, intended %0d and %0d", name, slip_edge_a, slip_edge_b,
                         slip_line0_slot + sync_at + 2, slip_line0_slot + sync_at + 7));
        if (kind < 2 && other == 0 && width > 0 && slip_seen != 2)
          fail($sformatf("%s: %0d lines of the probed burst chosen before the reset, intended 2", name, slip_seen));
      end
      wslots(200);
      expect_sent = slip_seen + slip_pending + ((kind == 0 && arrive > offset) ? arrive_lines : 0);
      n = (write ? memwr_seen : memrd_seen) - sent0;
      if (kind != 2 && n != expect_sent)
        fail($sformatf("%s: %0d %s after the probed burst started, %0d of its lines chosen before the reset fell and %0d while it was pending",
                       name, n, write ? "MemWr" : "MemRd", slip_seen, slip_pending));
      wait_done(3000, $sformatf("work issued around the reset in %s", name));
      chans.push_back(c);
      if (kind == 2) chans.push_back(c2);
      if (arrive >= 0 && ca != c) chans.push_back(ca);
      if (write && other != 1) begin
        // every issued write had its NDR, so the rings have reopened and the link holds its whole S2M grant
        foreach (chans[i]) if (closed_check[chans[i]]) fail($sformatf("%s: channel %0d still closed after its writes completed", name, chans[i]));
        settle_credits(name);
        if (req_used > req_granted || rwd_used > rwd_granted)
          fail($sformatf("%s: %0d Req and %0d RwD credits used, %0d and %0d granted", name, req_used, rwd_used, req_granted, rwd_granted));
      end
      reg_chk(R_STATUS, (slip_sync && other != 2) ? 32'h1 : 32'h0, 32'h1);
      if (slip_sync) reg_wr(R_STATUS, 32'h1);

      // a later burst on every channel that took part issues all its lines
      memwr0 = memwr_seen;
      memrd0 = memrd_seen;
      tx0 = tx_lines;
      foreach (chans[i]) begin
        if (write) wr(chans[i], abase(22, chans[i]) + 46'(8 * (idx % 32)), 2);
        rd(chans[i], abase(22, chans[i]) + 46'(8 * (idx % 32)), 2);
      end
      wait_done(2000, $sformatf("bursts after the reset in %s", name));
      if (write && memwr_seen != memwr0 + 2 * chans.size())
        fail($sformatf("%s: %0d MemWr for %0d two-line writes after the reset", name, memwr_seen - memwr0, chans.size()));
      if (memrd_seen != memrd0 + 2 * chans.size())
        fail($sformatf("%s: %0d MemRd for %0d two-line reads after the reset", name, memrd_seen - memrd0, chans.size()));
      if (tx_lines != tx0 + 2 * chans.size())
        fail($sformatf("%s: %0d TX lines for %0d two-line reads after the reset", name, tx_lines - tx0, chans.size()));
      if (slip_stale != stale0) $display("%s: %0d stale choices", name, slip_stale - stale0);
      slip_armed = 0;
      slip_pair = 0;
      slip_other = 0;
      slip_write = 0;
    endtask

    // Mode 0 runs the reads and paced writes, mode 1 the paced writes alone, and mode 2 the
    // full-rate and paired writes, whose headers run ahead of their data. +slip_case=GROUP runs
    // one group, +slip_index=N one case, +slip_offset=N one offset of the first group, and
    // +slip_sync=0 every case without the pulse as a control.
    task automatic run_reset_slip(int mode);
      int first = 2;
      int last = 4;
      int n;
      int slip_widths [5] = '{2, 3, 5, 7, 9};
      bit reads = mode == 0;
      bit paced = mode < 2;
      bit burst = mode == 2;
      string only = "";
      if ($value$plusargs("slip_offset=%d", first)) last = first;
      if ($value$plusargs("slip_sync=%d", n)) slip_sync = (n != 0);
      void'($value$plusargs("slip_case=%s", only));
      void'($value$plusargs("slip_index=%d", slip_pick));
      lat_min = 40;
      lat_max = 80;
      dev_order = 0;

      // one-slot resets at each offset
      if (paced && (only == "" || only == "offset")) begin
        for (int k = first; k <= last; k++) begin
          if (reads) slip_case("offset", 0, 2 * k - 4, 2, k, 1, 0, 0, 0, -1);
          slip_case("offset", 1, 2 * k - 3, 2, k, 1, 0, 0, 0, -1);
        end
      end

      // longer resets, to past the end of the long half cycle
      if (paced && (only == "" || only == "width")) begin
        for (int i = 0; i < 5; i++) begin
          if (reads) slip_case("width", 0, 6 + 2 * i, 2, 2, slip_widths[i], 0, 0, 0, -1);
          slip_case("width", 1, 7 + 2 * i, 2, 2, slip_widths[i], 0, 0, 0, -1);
        end
      end

      // two channels' writes in one flit, and a write's next line
      if (burst && (only == "" || only == "pair")) begin
        for (int k = 2; k <= 4; k++) slip_case("pair", 2, 14 + k, 2, k, 1, 0, 0, 0, -1);
        for (int k = 2; k <= 3; k++) slip_case("pair", 2, 17 + k, 0, k, 1, 0, 0, 0, -1);
      end
      if (burst && (only == "" || only == "next")) begin
        for (int k = 2; k <= 4; k++) begin
          slip_case("next", 3, 2 * k + 17, 0, k, 1, 0, 0, 0, -1);
          slip_case("next", 3, 2 * k + 18, 2, k, 1, 0, 0, 0, -1);
        end
      end

      // a new read burst whose command arrives inside the long half cycle, after the reset
      // or before it
      if (paced && (only == "" || only == "arrive")) begin
        for (int k = 5; k <= 8; k++) if (reads) slip_case("arrive", 0, 22 + k, 2, 2, 1, 0, 0, 0, k);
        for (int k = 4; k <= 5; k++) if (reads) slip_case("arrive", 0, 27 + k, 2, 6, 1, 0, 0, 0, k);
        // a one-line read on the probed channel, after the reset
        if (reads) slip_case("arrive", 0, 47, 2, 2, 1, 0, 0, 0, 6, 1);
        slip_case("arrive", 1, 33, 2, 2, 1, 0, 0, 0, 5);
        slip_case("arrive", 1, 34, 2, 2, 1, 0, 0, 0, 7);
      end

      // half and quarter resets overlapping the root reset
      for (int other = 1; other <= 2; other++) begin
        string group = (other == 1) ? "half" : "qtr";
        int base = 31 + 4 * other;
        if (paced && (only == "" || only == group)) begin
          if (reads) slip_case(group, 0, base, 2, 2, 1, other, (other == 1) ? 1 : 0, (other == 1) ? 24 : 16, -1);
          slip_case(group, 1, base + 1, 2, 2, 1, other, (other == 1) ? 1 : 0, (other == 1) ? 24 : 16, -1);
          if (reads) slip_case(group, 0, base + 2, 2, 2, 3, other, 3, 8, -1);
          slip_case(group, 1, base + 3, 2, 2, 3, other, 3, 8, -1);
        end
      end

      // the pulse alone, with no reset. The paired writes use the channels of cases 16 and 19,
      // which are seen to leave in pairs.
      if (only == "" || only == "pulse") begin
        if (reads) slip_case("pulse", 0, 43, 2, 3, 0, 0, 0, 0, -1);
        if (paced) slip_case("pulse", 1, 44, 2, 3, 0, 0, 0, 0, -1);
        if (burst) begin
          slip_case("pulse", 3, 45, 2, 3, 0, 0, 0, 0, -1);
          slip_case("pulse", 3, 46, 0, 3, 0, 0, 0, 0, -1);
          slip_case("pulse", 2, 52, 2, 3, 0, 0, 0, 0, -1);
          slip_case("pulse", 2, 55, 0, 3, 0, 0, 0, 0, -1);
        end
      end
      $display("reset_slip: %0d stale choices in all", slip_stale);
    endtask

    task automatic run_regs();
      logic [31:0] all;
      logic [31:0] v;
      all = (nch >= 32) ? 32'hFFFF_FFFF : ((32'h1 << nch) - 1);
      reg_chk(R_ID, ID_BASE | 32'(nch), '1);
      reg_chk(R_CHAN_EN, all, '1);
      reg_chk(R_XOFF_THRESH, 32'd7, '1);
      reg_chk(R_STATUS, 32'h0, 32'hFFFF_FFFF);
      reg_chk(R_DROP_CMD, 32'h0, '1);
      reg_chk(R_DROP_LEN, 32'h0, '1);
      reg_chk(R_TX_ERR, 32'h0, '1);
      reg_chk(12'h01C, 32'h0, '1);
      reg_chk(12'h800, 32'h0, '1);
      reg_chk(12'hFFC, 32'h0, '1);
      // read-only and unmapped writes are ignored
      reg_wr(R_ID, 32'h0);
      reg_chk(R_ID, ID_BASE | 32'(nch), '1);
      reg_wr(12'h020, 32'hFFFF_FFFF);
      reg_chk(12'h020, 32'h0, '1);
      reg_chk(R_CHAN_EN, all, '1);
      // read-write fields
      reg_wr(R_CHAN_EN, 32'hA5A5_5A5A);
      reg_chk(R_CHAN_EN, 32'hA5A5_5A5A & all, '1);
      wslots(30);
      for (int c = 0; c < nch; c++) begin
        if (ilk_rx_xoff[c] == chan_en[c]) fail($sformatf("ilk_rx_xoff[%0d] %0b with CHAN_EN bit %0b", c, ilk_rx_xoff[c], chan_en[c]));
      end
      reg_wr(R_CHAN_EN, 32'h0000_0000);
      reg_chk(R_CHAN_EN, 32'h0, '1);
      reg_wr(R_CHAN_EN, 32'hFFFF_FFFF);
      reg_chk(R_CHAN_EN, all, '1);
      reg_wr(R_XOFF_THRESH, 32'hFFFF_FFE3);
      reg_chk(R_XOFF_THRESH, 32'h3, '1);
      reg_wr(R_XOFF_THRESH, 32'd31);
      reg_chk(R_XOFF_THRESH, 32'd31, '1);
      wslots(30);
      if (ring < 31 && ilk_rx_xoff[0] != 1'b1) fail("ilk_rx_xoff[0] low with XOFF_THRESH above the ring size");
      // threshold effect: writes held by a slow device
      reg_wr(R_XOFF_THRESH, 32'd3);
      lat_min = 400;
      lat_max = 400;
      wslots(30);
      wr_full(ch(2), abase(1, ch(2)), 4, 32'(serial++), F_NONE, 0, 0, 1'b0, 1'b0);
      wslots(60);
      if (ilk_rx_xoff[ch(2)] != (ring - 4 < 3)) fail($sformatf("ilk_rx_xoff[%0d] %0b with 4 of %0d entries in use and threshold 3", ch(2), ilk_rx_xoff[ch(2)], ring));
      wr_full(ch(2), abase(1, ch(2)) + 46'h10, 2, 32'(serial++), F_NONE, 0, 0, 1'b0, 1'b0);
      wslots(30);
      if (ilk_rx_xoff[ch(2)] != (ring - 6 < 3)) fail($sformatf("ilk_rx_xoff[%0d] %0b with 6 of %0d entries in use and threshold 3", ch(2), ilk_rx_xoff[ch(2)], ring));
      wait_done(3000, "threshold traffic");
      lat_min = 20;
      lat_max = 40;
      reg_wr(R_XOFF_THRESH, 32'd7);
      // status bits and counters
      wr_full(ch(3), abase(2, ch(3)), 2, 32'(serial++), F_EARLY, 2, 0, 1'b0, 1'b0);
      wr_full(ch(3), abase(2, ch(3)), 2, 32'(serial++), F_BADOP, 9, 0, 1'b0, 1'b0);
      rd_full(ch(3), abase(2, ch(3)), 1, F_BADLEN, 5, 0, 1'b0, 1'b0);
      rd(ch(4), 46'h3000_0000_0040, 2);
      wait_done(2000, "status events");
      reg_chk(R_STATUS, 32'hA, 32'hE);
      check_counters("regs");
      reg_wr(R_STATUS, 32'h2);
      reg_chk(R_STATUS, 32'h8, 32'hE);
      reg_wr(R_STATUS, 32'h0);
      reg_chk(R_STATUS, 32'h8, 32'hE);
      reg_wr(R_STATUS, 32'h8);
      reg_chk(R_STATUS, 32'h0, 32'hE);
      reg_wr(R_TX_ERR, 32'h0);
      tx_err_lines = 0;
      reg_wr(R_DROP_CMD, 32'hFFFF);
      exp_drop_cmd = 0;
      check_counters("regs after clear");
      reg_wr(R_DROP_LEN, 32'h1);
      exp_drop_len = 0;
      check_counters("regs after clear");
      // writes elsewhere keep DROP_LEN, its own write clears it, and counting resumes
      stray(ch(6), 1'b0);
      stray(ch(7), 1'b1);
      wait_done(400, "stray beats");
      reg_wr(R_DROP_CMD, 32'h0);
      reg_wr(R_TX_ERR, 32'h0);
      reg_wr(R_STATUS, 32'hF);
      reg_wr(R_CHAN_EN, 32'hFFFF_FFFF);
      reg_wr(R_XOFF_THRESH, 32'd7);
      reg_wr(R_ID, 32'h0);
      reg_wr(12'h01C, 32'hFFFF_FFFF);
      reg_wr(12'h015, 32'hFFFF_FFFF);
      reg_chk(R_DROP_LEN, 32'd2, '1);
      reg_wr(R_DROP_LEN, 32'hFFFF_FFFF);
      exp_drop_len = 0;
      reg_chk(R_DROP_LEN, 32'h0, '1);
      stray(ch(8), 1'b1);
      wait_done(400, "stray beat after the clear");
      check_counters("DROP_LEN counting after its clear");
      // back-to-back requests: each is taken once
      for (int k = 0; k < 6; k++) begin
        reg_push(1'b1, R_XOFF_THRESH, 32'(k + 2), '0, '0);
        reg_push(1'b0, R_XOFF_THRESH, '0, 32'(k + 2), '1);
      end
      reg_sync();
      thresh = 7;
      reg_wr(R_XOFF_THRESH, 32'd7);
      wslots(40);
      if (reg_done != reg_issued) fail("register request count mismatch");
      v = 0;
      xoff_steps();
    endtask

    // every channel steps its ring to eight and then nine entries in use with writes that a
    // slow device holds, the last command of each step a three-line write, so that the XOFF
    // bit after it comes from the count before the command and the command's size
    task automatic xoff_steps();
      int second [2] = '{1, 2};
      lat_min = 300;
      lat_max = 300;
      dev_order = 1;
      xoff_exact_on = 1;
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < nch; c++) begin
          wr(c, abase(14, c) + 46'(16 * r), 4);
          wr(c, abase(14, c) + 46'(16 * r + 4), second[r]);
          wr(c, abase(14, c) + 46'(16 * r + 8), 3);
        end
        wait_done(3000, "writes stepping each ring up to the XOFF threshold");
      end
      xoff_exact_on = 0;
    endtask

    task automatic run_hazard();
      int c = ch(3);
      logic [45:0] a = abase(1, c) + 46'h5;
      logic [45:0] b = a ^ 46'h11;
      // write after write to one line, device completes the newest first
      lat_min = 200;
      lat_max = 200;
      dev_order = 2;
      wr(c, a, 1);
      wr(c, a, 1);
      wr(c, b, 1);
      wr(c, a, 1);
      rd(c, a, 1);
      wait_done(4000, "write after write");
      check_memory();

      // read after write on every channel and ring slot. Each round starts at an empty
      // ring, so the write is at the tail when its read arrives, and the read must wait
      // for the NDR. Three entries a round move the write round all sixteen slots.
      lat_min = 40;
      lat_max = 80;
      dev_order = 0;
      for (int k = 0; k < 16; k++) begin
        for (int cc = 0; cc < nch; cc++) begin
          logic [45:0] a1 = abase(7, cc) + 46'(k);
          wr(cc, a1, 1);
          rd(cc, a1, 1);
          rd(cc, a1 + 46'h100, 1);
        end
        wait_done(1000, "read after write at the ring tail");
      end

      // on every channel, each ring slot in turn holds a write, a read of the same line and
      // a write to another line of the same hash (three entries a round, so the roles move
      // round all sixteen slots). The read waits for the first write's NDR and returns its
      // data. The second write may pass the read, after the address check that its hash
      // asks for has found another line.
      lat_min = 40;
      lat_max = 160;
      dev_order = 0;
      rx_group = 3;
      for (int k = 0; k < 17; k++) begin
        for (int cc = 0; cc < nch; cc++) begin
          logic [45:0] a1 = with_hash(abase(6, cc) + 46'(k << 8), 4'((k + cc) % 15 + 1));
          wr(cc, a1, 1);
          rd(cc, a1, 1);
          wr(cc, a1 ^ 46'h110, 1);
        end
      end
      wait_done(12000, "same-hash writes on every ring slot");
      // line 1 of a two-line burst has the hash of the single write before it, line 0 not,
      // so line 0 may issue and line 1 waits for its address check
      lat_min = 150;
      lat_max = 150;
      rx_group = 2;
      for (int k = 0; k < 16; k++) begin
        for (int cc = 0; cc < nch; cc++) begin
          logic [45:0] a1 = abase(8, cc) + 46'(k << 12);
          logic [45:0] b0 = abase(9, cc) + 46'(k << 12);
          b0[3:0] = 4'h0;
          b0[7:4] = b0[7:4] ^ addr_hash(b0) ^ addr_hash(a1) ^ 4'h1;
          wr(cc, a1, 1);
          wr(cc, b0, 2);
        end
      end
      wait_done(12000, "second line of a burst held by an earlier write");
      same_line_rounds();
      rx_group = 1;
      // two lines of one burst with one hash: the second waits for its address check
      // against the first
      for (int k = 0; k < 3; k++) begin
        for (int cc = 0; cc < nch; cc++) begin
          logic [45:0] a1 = abase(6, cc) + 46'h10_007F + 46'(k << 8);
          wr(cc, a1, 2);
          rd(cc, a1, 2);
        end
      end
      wait_done(4000, "two lines of one hash in a burst");
      check_memory();

      // on every channel, a read command that arrives as the tail entry frees, with a read
      // between them that becomes the tail in that cycle and must keep its own address.
      // The arrival moves across the cycles after the NDR, and three entries a round
      // alternate the parity of the tail slot.
      lat_min = 80;
      lat_max = 80;
      for (int k = 0; k < 16; k++) begin
        longint t0 = slot;
        bit sent [MAXCH];
        int left = nch;
        for (int cc = 0; cc < nch; cc++) begin
          logic [45:0] a1 = abase(12, cc) + 46'(4 * k);
          wr(cc, a1, 1);
          rd(cc, a1 + 46'd1, 1);
          sent[cc] = 0;
        end
        while (left > 0) begin
          wslots(1);
          for (int cc = 0; cc < nch; cc++) begin
            if (!sent[cc] && ndr_slot_chan[cc] > t0 && slot >= ndr_slot_chan[cc] + (k / 2 + cc) % 8) begin
              rd(cc, abase(12, cc) + 46'(4 * k + 2), 1);
              sent[cc] = 1;
              left--;
            end
          end
          if (slot > t0 + 2000) fatal("no NDR for a write ahead of a read");
        end
        wait_done(1000, "read arriving as the tail frees");
      end

      // root reset between a MemWr header and its data
      lat_min = 40;
      lat_max = 80;
      dev_order = 0;
      for (int r = 0; r < 3; r++) begin
        for (int k = 0; k < 8; k++) wr(ch(k), abase(2, ch(k)) + 46'(4 * r), 4);
      end
      rst_root_on_hdr_ahead = 1;
      begin
        int n = 0;
        while (rst_root_on_hdr_ahead && n < 600) begin
          wslots(1);
          n++;
        end
        if (rst_root_on_hdr_ahead) begin
          rst_root_on_hdr_ahead = 0;
          $display("note: no MemWr header ran ahead of its data; root reset applied mid-traffic instead");
          rst_root_want = 0;
        end
      end
      wslots(20);
      rx_pause = 1;
      rx_resume_on_root = 1;
      rst_root_want = 1;
      wait_done(4000, "writes issued before the root reset");
      wslots(40);
      // late responses after a half reset: reads outstanding when it hits
      lat_min = 300;
      lat_max = 300;
      for (int k = 0; k < 6; k++) begin
        wr(ch(10 + k), abase(3, ch(10 + k)), 2);
      end
      wait_done(4000, "setup writes");
      for (int k = 0; k < 6; k++) rd(ch(10 + k), abase(3, ch(10 + k)), 2);
      wslots(80);
      rst_half_want = 0;
      wslots(30);
      rst_half_want = 1;
      lat_min = 20;
      lat_max = 60;
      wslots(40);
      for (int k = 0; k < 6; k++) rd(ch(10 + k), abase(3, ch(10 + k)), 2);
      wait_done(4000, "reads after the half reset");
      if (tx_err_lines == 0) fail("no TX line carried ilk_tx_err for the reads cut by the half reset");
      command_meets_issue();
    endtask

    // same-line rewrites on every ring slot, at line addresses over all 46 bits. A round is a
    // one-line write to line x and a two-line burst to x - 1 and x, so the lone write takes
    // every slot once in ring rounds. Line x of the burst is first the line after a candidate
    // of another hash and then a candidate itself, and must wait for the NDR of the lone write
    // in both. Later passes write the first pass's line into the same slot complemented, which
    // flips every address bit and hash bits 3:2, and with bits 1:0 flipped, which flips hash
    // bits 1:0.
    task automatic same_line_rounds();
      logic [45:0] first_pass [MAXCH][$];
      lat_min = 60;
      lat_max = 60;
      dev_order = 0;
      rx_group = 2;
      for (int pass = 0; pass < 3; pass++) begin
        for (int k = 0; k < ring; k++) begin
          for (int cc = 0; cc < nch; cc++) begin
            logic [45:0] x;
            if (pass == 0) begin
              x = {14'(rnd()), rnd()} | 46'd1;
              first_pass[cc].push_back(x);
            end else if (pass == 1) begin
              x = ~first_pass[cc][k];
            end else begin
              x = first_pass[cc][k] ^ 46'h3;
            end
            wr(cc, x, 1);
            wr(cc, x - 46'd1, 2);
          end
        end
      end
      wait_done(16000, "same-line rewrites on every ring slot");
      rx_group = 1;
    endtask

    // on every channel, a lone one-line write and then a second one whose command follows
    // its last beat after 1 to 8 idle root cycles, so that in some pair the second command
    // takes its entry in the cycle in which the first write issues. The second MemWr must
    // carry its own command's address.
    task automatic command_meets_issue();
      lat_min = 8;
      lat_max = 8;
      dev_order = 1;
      for (int c = 0; c < nch; c++) begin
        for (int g = 1; g <= 8; g++) begin
          logic [45:0] a = abase(15, c) + 46'(g << 8);
          wr(c, a, 1);
          wr_full(c, a ^ 46'h2_0011, 1, 32'(serial), F_NONE, 0, g, 1'b0, 1'b0);
          serial++;
          wait_done(400, "a write command meeting the issue of the write before it");
        end
      end
    endtask

    task automatic run_ready();
      longint u0;
      longint w0;
      lat_min = 20;
      lat_max = 60;
      // link layer up before the bridge
      link_auto = 0;
      link_want = 1;
      rst_half_want = 0;
      wslots(12);
      link_want = 0;
      wslots(6);
      link_want = 1;
      wslots(30);
      rst_half_want = 1;
      wslots(20);
      for (int c = 0; c < 4; c++) begin
        wr(c, abase(1, c), 2);
        rd(c, abase(1, c), 2);
      end
      wait_done(3000, "traffic after an early link ready");
      settle_credits("early link ready");
      // link layer up long after the bridge, with work waiting
      link_want = 0;
      rst_half_want = 0;
      wslots(20);
      rst_half_want = 1;
      for (int c = 4; c < 8; c++) begin
        wr(c, abase(1, c), 2);
        rd(c, abase(1, c), 2);
      end
      // returns of 3 in every half cycle while cxl_link_ready is low would take both counters
      // past 255, and must be ignored
      spurious_returns = 1;
      wslots(200);
      spurious_returns = 0;
      wslots(10);
      if (memwr_seen != 8 || memrd_seen != 8) fail($sformatf("messages sent while cxl_link_ready was low: %0d MemWr %0d MemRd", memwr_seen - 8, memrd_seen - 8));
      link_want = 1;
      wait_done(3000, "traffic after a late link ready");
      settle_credits("late link ready");
      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
      // every granted credit is used: grant a fixed number and queue more work
      link_want = 0;
      rst_half_want = 0;
      wslots(10);
      rst_half_want = 1;
      grant_limit = 12;
      link_want = 1;
      wslots(30);
      u0 = 0;
      w0 = 0;
      for (int c = 0; c < 10; c++) begin
        rd(c, abase(2, c), 2);
        wr(10 + c % 6, abase(3, 10 + c % 6) + 46'(2 * c), 2);
      end
      wslots(400);
      if (req_used != 12 || rwd_used != 12)
        fail($sformatf("with 12 credits of each class granted the bridge sent %0d MemRd and %0d MemWr", req_used, rwd_used));
      grant_limit = -1;
      wait_done(4000, "traffic after the credits resumed");
      settle_credits("fixed grant");
      link_auto = 1;
      tag_cap_rounds();
    endtask

    // three channels at a time held by ilk_tx_xoff, each asking for 24 lines while no other
    // channel reads. Each must take its reserved tags and the shared cap of 16, and no more.
    task automatic tag_cap_rounds();
      lat_min = 30;
      lat_max = 60;
      tag_count_on = 1;
      for (int g = 0; g < nch; g += 3) begin
        int last = (g + 3 < nch) ? g + 3 : nch;
        for (int c = g; c < last; c++) begin
          rd_inflight_max[c] = 0;
          tx_xoff_want[c] = 1'b1;
        end
        wslots(2);
        for (int c = g; c < last; c++) begin
          for (int r = 0; r < 6; r++) rd(c, abase(16, c) + 46'(4 * r), 4);
        end
        wslots(400);
        for (int c = g; c < last; c++) begin
          if (rd_inflight_max[c] != 64 / nch + 16)
            fail($sformatf("channel %0d held by ilk_tx_xoff took %0d read tags, expected its %0d reserved and 16 shared",
                           c, rd_inflight_max[c], 64 / nch));
          tx_xoff_want[c] = 1'b0;
        end
        wait_done(3000, "reads held at the tag cap");
      end
      tag_count_on = 0;
    endtask

    task automatic main();
      int limit;
      string parts [$];
      for (int i = 0; i < MAXCH; i++) begin
        inuse_lb[i] = 0;
        inuse_ub[i] = 0;
        chan_quiet[i] = 0;
        wr_seq[i] = 0;
        wr_prefix[i] = 0;
        tx_xoff_rise[i] = 0;
        closed_check[i] = 0;
        rd_inflight[i] = 0;
        ndr_slot_chan[i] = 0;
        rd_inflight_max[i] = 0;
      end
      for (int i = 0; i < 256; i++) buf_busy[i] = 0;
      for (int i = 0; i < 128; i++) tag_busy[i] = 0;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      void'($value$plusargs("seed=%d", seed));
      rng_state = mix32(32'(seed) ^ 32'h9e37_79b9) | 32'h1;
      // runs joined by + share one bring-up and follow each other
      begin
        int from = 0;
        for (int i = 0; i <= test_name.len(); i++) begin
          if (i == test_name.len() || test_name[i] == "+") begin
            parts.push_back(test_name.substr(from, i - 1));
            from = i + 1;
          end
        end
      end
      limit = 0;
      foreach (parts[i]) begin
        case (parts[i])
          "workload": limit += 80000;
          "random": limit += 80000;
          "reset_slip", "reset_slip_write", "reset_slip_burst": limit += 80000;
          "reset_half": limit += 80000;
          default: limit += 30000;
        endcase
      end
      fork
        begin
          wslots(limit);
          $display("watchdog: run %s passed %0d root cycles", test_name, limit);
          pending_summary();
          fatal("watchdog expired");
        end
      join_none
      bring_up();
      foreach (parts[i]) begin
        if (i > 0) begin
          wait_done(8000, $sformatf("end of %s", parts[i - 1]));
          wslots(60);
        end
        case (parts[i])
          "workload": run_workload();
          "latency": run_latency();
          "random": run_random();
          "reset_root": run_reset_root();
          "reset_half": run_reset_half();
          "reset_qtr": run_reset_qtr();
          "malformed": run_malformed();
          "flow": run_flow();
          "divsync": run_divsync();
          "reset_slip": run_reset_slip(0);
          "reset_slip_write": run_reset_slip(1);
          "reset_slip_burst": run_reset_slip(2);
          "regs": run_regs();
          "hazard": run_hazard();
          "ready": run_ready();
          "read_pair": run_read_pair();
          default: fatal($sformatf("unknown run %s", parts[i]));
        endcase
      end
      wait_done(8000, "end of run");
      wslots(60);
      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
      settle_credits("end of run");
      check_memory();
      $display("run %s: %0d MemWr, %0d MemRd, %0d TX lines (%0d with err)", test_name, memwr_seen, memrd_seen, tx_lines, tx_err_lines);
      finish_run();
    endtask

  endclass

  initial begin
    static runner program_run = new;
    program_run.main();
  end

endmodule
