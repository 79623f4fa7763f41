  // pins as the synchronizer and the ready register see them
  logic meta_prev;
  logic reset_prev;
  always_ff @(posedge clk_half) begin
    meta_prev <= u_rst_half.u_sync.meta;
    reset_prev <= rst_half;
  end

  logic reset_due;
  assign reset_due = rst_half | (~link_ready & ~u_rst_half.u_sync.meta);

  // entry 0 of the store holds the first slot of an arrival
  logic entry0_first;
  always_ff @(posedge clk_half) begin
    if (u_packer.store_load[0]) begin
      entry0_first <= (u_packer.store_wr == 3'd0);
    end
  end

  logic [2:0] entry0_offset;
  logic       entry0_live;
  logic       entry0_sent;

  assign entry0_offset = 3'd0 - u_packer.store_rd;
  assign entry0_live = entry0_offset < u_packer.store_count;
  assign entry0_sent = u_packer.go & entry0_live & (entry0_offset < u_packer.sent);

  always_comb begin
`ifndef CLAIM_ONLY
    if (~first) begin
      // sampled pins
      assert (u_rst_half.u_sync.meta == reset_in_prev);
      assert (rst_half == ~meta_prev);
      assert (link_ready == (ready_prev & ~reset_prev));

      // store pointers and pledged slots
      assert (u_packer.store_wr == u_packer.store_rd + u_packer.store_count);
      assert (u_packer.pledged == 4'(u_packer.store_count) + 4'({u_packer.land_count, 1'b0})
                                  + 4'({u_packer.arrive_count, 1'b0}));
      assert (u_packer.pledged <= 4'd8);

      // nothing is under way while the link is down outside a reset
      if (~u_packer.go & ~reset_due) begin
        assert (u_packer.pledged == 4'd0);
        assert (~u_packer.hdr_any & (u_packer.wr_chosen == 2'd0) & ~u_packer.rd_chosen);
        assert ((u_packer.queue_count == 3'd0) & ~u_packer.queue_half & (u_packer.ahead == 3'd0));
      end

      // a first slot waits in entry 0 only ahead of a reset
      assert (~(entry0_first & entry0_live) | reset_due);
    end
`endif

    // the claim: a first slot never leaves from entry 0
    if (~first) begin
      assert (~(entry0_first & entry0_sent));
    end
  end

  // cases that the assumptions must leave possible
  always_comb begin
    if (~first) begin
      cover (u_packer.go & u_packer.store_load[0] & (u_packer.store_wr == 3'd0));
      cover (entry0_sent & ~entry0_first);
      cover (entry0_first & entry0_live);
    end
  end
