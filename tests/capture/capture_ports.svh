  // test controls and ports
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         rst_root_n;
  logic         rst_half_n;
  logic         rst_qtr_n;
  logic         div_sync;
  logic         ilk_rx_valid;
  logic         ilk_rx_sop;
  logic         ilk_rx_eop;
  logic [4:0]   ilk_rx_chan;
  logic [255:0] ilk_rx_data;
  logic [31:0]  ilk_tx_xoff;
  logic [1:0]   cxl_m2s_req_crd;
  logic [1:0]   cxl_m2s_rwd_crd;
  logic         cxl_s2m_valid;
  logic [527:0] cxl_s2m_flit;
  logic         cxl_link_ready;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;

  logic [1:0]   div_phase;
  logic [31:0]  ilk_rx_xoff;
  logic         ilk_tx_valid;
  logic         ilk_tx_sop;
  logic         ilk_tx_eop;
  logic         ilk_tx_err;
  logic [4:0]   ilk_tx_chan;
  logic [255:0] ilk_tx_data;
  logic         cxl_m2s_valid;
  logic [527:0] cxl_m2s_flit;
  logic [1:0]   cxl_s2m_ndr_crd;
  logic [1:0]   cxl_s2m_drs_crd;
  logic         cxl_bridge_ready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // every input but the clocks and test controls, in one vector
  localparam int INPUT_BITS = 3 + 1 + 3 + 5 + 256 + 32 + 2 + 2 + 1 + 528 + 1 + 2 + 12 + 32;
  logic [INPUT_BITS-1:0] inputs = '0;

  assign {rst_root_n, rst_half_n, rst_qtr_n, div_sync, ilk_rx_valid, ilk_rx_sop, ilk_rx_eop, ilk_rx_chan,
          ilk_rx_data, ilk_tx_xoff, cxl_m2s_req_crd, cxl_m2s_rwd_crd, cxl_s2m_valid, cxl_s2m_flit,
          cxl_link_ready, reg_req, reg_we, reg_addr, reg_wdata} = inputs;

  // every output, scan_out included, in one vector
  logic [16 + 2 + 32 + 4 + 5 + 256 + 1 + 528 + 2 + 2 + 1 + 1 + 32 - 1:0] outputs;
  assign outputs = {scan_out, div_phase, ilk_rx_xoff, ilk_tx_valid, ilk_tx_sop, ilk_tx_eop, ilk_tx_err, ilk_tx_chan,
                    ilk_tx_data, cxl_m2s_valid, cxl_m2s_flit, cxl_s2m_ndr_crd, cxl_s2m_drs_crd, cxl_bridge_ready,
                    reg_ack, reg_rdata};

  cxb dut (
    .clk_root        (1'b0),
    .scan_clk        (scan_clk),
    .rst_root_n      (rst_root_n),
    .rst_half_n      (rst_half_n),
    .rst_qtr_n       (rst_qtr_n),
    .test_mode       (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .div_sync        (div_sync),
    .div_phase       (div_phase),
    .ilk_rx_valid    (ilk_rx_valid),
    .ilk_rx_sop      (ilk_rx_sop),
    .ilk_rx_eop      (ilk_rx_eop),
    .ilk_rx_chan     (ilk_rx_chan),
    .ilk_rx_data     (ilk_rx_data),
    .ilk_rx_xoff     (ilk_rx_xoff),
    .ilk_tx_valid    (ilk_tx_valid),
    .ilk_tx_sop      (ilk_tx_sop),
    .ilk_tx_eop      (ilk_tx_eop),
    .ilk_tx_err      (ilk_tx_err),
    .ilk_tx_chan     (ilk_tx_chan),
    .ilk_tx_data     (ilk_tx_data),
    .ilk_tx_xoff     (ilk_tx_xoff),
    .cxl_m2s_valid   (cxl_m2s_valid),
    .cxl_m2s_flit    (cxl_m2s_flit),
    .cxl_m2s_req_crd (cxl_m2s_req_crd),
    .cxl_m2s_rwd_crd (cxl_m2s_rwd_crd),
    .cxl_s2m_valid   (cxl_s2m_valid),
    .cxl_s2m_flit    (cxl_s2m_flit),
    .cxl_s2m_ndr_crd (cxl_s2m_ndr_crd),
    .cxl_s2m_drs_crd (cxl_s2m_drs_crd),
    .cxl_bridge_ready(cxl_bridge_ready),
    .cxl_link_ready  (cxl_link_ready),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );
