`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 128;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int unsigned chain_table [2 * CHAINS];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  bit          pattern [CHAINS][MAX_LENGTH + EXTRA];
  bit          seen [CHAINS][MAX_LENGTH + EXTRA];
  string       table_file;
  int          shifts;
  int          failures;

  // shift mode: test clock through the mux, gates forced open, scan flops on SI
  cxb dut (
    .clk_root        (1'b0),
    .scan_clk        (scan_clk),
    .rst_root_n      (1'b0),
    .rst_half_n      (1'b0),
    .rst_qtr_n       (1'b0),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .div_sync        (1'b0),
    .div_phase       (),
    .ilk_rx_valid    (1'b0),
    .ilk_rx_sop      (1'b0),
    .ilk_rx_eop      (1'b0),
    .ilk_rx_chan     (5'd0),
    .ilk_rx_data     (256'd0),
    .ilk_rx_xoff     (),
    .ilk_tx_valid    (),
    .ilk_tx_sop      (),
    .ilk_tx_eop      (),
    .ilk_tx_err      (),
    .ilk_tx_chan     (),
    .ilk_tx_data     (),
    .ilk_tx_xoff     (32'd0),
    .cxl_m2s_valid   (),
    .cxl_m2s_flit    (),
    .cxl_m2s_req_crd (2'd0),
    .cxl_m2s_rwd_crd (2'd0),
    .cxl_s2m_valid   (1'b0),
    .cxl_s2m_flit    (528'd0),
    .cxl_s2m_ndr_crd (),
    .cxl_s2m_drs_crd (),
    .cxl_bridge_ready(),
    .cxl_link_ready  (1'b0),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (12'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (),
    .reg_rdata       ()
  );

  // chain table: length and inversion of each chain
  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "check-scan: no +chains=FILE");
    end
    $readmemh(table_file, chain_table);
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_table[2 * chain]);
      inverted[chain] = chain_table[2 * chain + 1][0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "check-scan: chain %0d has no usable length (%0d)", chain, length[chain]);
      end
      if (length[chain] + EXTRA > shifts) begin
        shifts = length[chain] + EXTRA;
      end
    end
  end

  // shift
  // scan_in changes on the falling edge, and scan_out is read on the falling edge after each
  // rising edge, so the bit driven before rising edge k is seen after edge k + length - 1.
  initial begin
    #1;
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][edge_count] = 1'($urandom);
        scan_in[chain] = pattern[chain][edge_count];
      end
      #4 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edge_count] = scan_out[chain];
      end
    end

    // arrival: the delay at which every later output matches the input pattern
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      measured = 0;
      for (int delay = 1; delay <= shifts - EXTRA / 2 && measured == 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int edge_count = delay; edge_count <= shifts; edge_count++) begin
          if (seen[chain][edge_count] != (pattern[chain][edge_count - delay + 1] ^ inverted[chain])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          measured = delay;
        end
      end
      if (measured == length[chain]) begin
        $display("check-scan: chain %0d arrived after %0d shifts (length %0d, %s) PASS", chain, measured,
                 length[chain], inverted[chain] ? "inverted" : "true");
      end
      else begin
        failures++;
        $display("check-scan: chain %0d arrived after %0d shifts (length %0d, %s) FAIL", chain, measured,
                 length[chain], inverted[chain] ? "inverted" : "true");
      end
    end
    if (failures != 0) begin
      $fatal(1, "check-scan: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("check-scan: all %0d chains shift PASS", CHAINS);
    $finish;
  end

endmodule
