`timescale 1ps / 1ps

module xprop_tb;

  localparam int HALF_PERIOD = 444;
  localparam int CHECK_CYCLES = 256;

  logic         clk_root = 1'b0;
  logic         rst_root_n = 1'b0;
  logic         rst_half_n = 1'b0;
  logic         rst_qtr_n = 1'b0;
  logic         div_sync = 1'b0;
  logic         cxl_link_ready = 1'b0;

  logic [15:0]  scan_out;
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

  int unknown_bits;
  int power_up_bits;
  int unknown_cycles;
  string first_unknown;

  cxb dut (
    .clk_root        (clk_root),
    .scan_clk        (1'b0),
    .rst_root_n      (rst_root_n),
    .rst_half_n      (rst_half_n),
    .rst_qtr_n       (rst_qtr_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .div_sync        (div_sync),
    .div_phase       (div_phase),
    .ilk_rx_valid    (1'b0),
    .ilk_rx_sop      (1'b0),
    .ilk_rx_eop      (1'b0),
    .ilk_rx_chan     (5'd0),
    .ilk_rx_data     (256'd0),
    .ilk_rx_xoff     (ilk_rx_xoff),
    .ilk_tx_valid    (ilk_tx_valid),
    .ilk_tx_sop      (ilk_tx_sop),
    .ilk_tx_eop      (ilk_tx_eop),
    .ilk_tx_err      (ilk_tx_err),
    .ilk_tx_chan     (ilk_tx_chan),
    .ilk_tx_data     (ilk_tx_data),
    .ilk_tx_xoff     (32'd0),
    .cxl_m2s_valid   (cxl_m2s_valid),
    .cxl_m2s_flit    (cxl_m2s_flit),
    .cxl_m2s_req_crd (2'd0),
    .cxl_m2s_rwd_crd (2'd0),
    .cxl_s2m_valid   (1'b0),
    .cxl_s2m_flit    (528'd0),
    .cxl_s2m_ndr_crd (cxl_s2m_ndr_crd),
    .cxl_s2m_drs_crd (cxl_s2m_drs_crd),
    .cxl_bridge_ready(cxl_bridge_ready),
    .cxl_link_ready  (cxl_link_ready),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (12'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  always #HALF_PERIOD clk_root = ~clk_root;

  // every output but the three data buses
  function automatic void look_all(int cycle);
    look("scan_out", 32'(scan_out), 16, cycle);
    look("div_phase", 32'(div_phase), 2, cycle);
    look("ilk_rx_xoff", ilk_rx_xoff, 32, cycle);
    look("ilk_tx_valid", 32'(ilk_tx_valid), 1, cycle);
    look("ilk_tx_sop", 32'(ilk_tx_sop), 1, cycle);
    look("ilk_tx_eop", 32'(ilk_tx_eop), 1, cycle);
    look("ilk_tx_err", 32'(ilk_tx_err), 1, cycle);
    look("ilk_tx_chan", 32'(ilk_tx_chan), 5, cycle);
    look("cxl_m2s_valid", 32'(cxl_m2s_valid), 1, cycle);
    look("cxl_s2m_ndr_crd", 32'(cxl_s2m_ndr_crd), 2, cycle);
    look("cxl_s2m_drs_crd", 32'(cxl_s2m_drs_crd), 2, cycle);
    look("cxl_bridge_ready", 32'(cxl_bridge_ready), 1, cycle);
    look("reg_ack", 32'(reg_ack), 1, cycle);
  endfunction

  function automatic void look(string name, logic [31:0] value, int width, int cycle);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown_bits++;
        if (first_unknown == "") begin
          $sformat(first_unknown, "%s[%0d] in cycle %0d", name, bit_index, cycle);
        end
      end
    end
  endfunction

  // power-up sequence of the integration notes
  initial begin
    unknown_bits = 0;
    unknown_cycles = 0;
    first_unknown = "";

    // The run starts unknown, so some control output must be unknown before div_sync, or
    // the simulation is not four-state and proves nothing.
    @(negedge clk_root);
    look_all(0);
    power_up_bits = unknown_bits;
    unknown_bits = 0;
    first_unknown = "";
    repeat (8) @(posedge clk_root);

    #100 div_sync = 1'b1;
    @(posedge clk_root);
    #100 div_sync = 1'b0;

    // eight quarter cycles after the pulse, and more
    repeat (40) @(posedge clk_root);
    #100 rst_root_n = 1'b1;
    repeat (3) @(posedge clk_root);
    #100 rst_qtr_n = 1'b1;
    repeat (2) @(posedge clk_root);
    #100 rst_half_n = 1'b1;

    // the link layer is released with the half domain and ready a few cycles later
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      int earlier_bits;
      @(negedge clk_root);
      if (cycle == 4) begin
        cxl_link_ready = 1'b1;
      end
      earlier_bits = unknown_bits;
      look_all(cycle);
      if (unknown_bits != earlier_bits) begin
        unknown_cycles++;
      end
    end

    if (power_up_bits == 0) begin
      $display("check-xprop: no control output unknown at power-up, so the start is not unknown FAIL");
      $error("no unknown start");
    end
    else if (unknown_bits == 0) begin
      $display("check-xprop: 0 unknown control output bits in %0d root cycles after reset, %0d at power-up (limit 0) PASS",
               CHECK_CYCLES, power_up_bits);
    end
    else begin
      $display("check-xprop: %0d unknown control output bits in %0d of %0d root cycles after reset, first %s (limit 0) FAIL",
               unknown_bits, unknown_cycles, CHECK_CYCLES, first_unknown);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
