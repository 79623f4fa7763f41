  logic [CHAN_W-1:0] sel_chan;
  logic [SLOT_W-1:0] sel_slot;
  logic [CHAN_W-1:0] rd_chan;

  assign sel_chan = gold.load_sel[LOAD_W-1:1];
  assign sel_slot = gold.load_sel_buf[SLOT_W-1:0];
  assign rd_chan = gold.load_rd[LOAD_W-1:1];

  always_comb begin
    assert (first | reset_seen);
    if (reset_seen) begin
      // one-hot pointer copies
      for (int c = 0; c < N; c++) begin
        assert (gold.tail_hot[c] == RING'(1) << gold.tail[c]);
        assert (gold.next_wr_hot[c] == RING'(1) << gold.next_wr[c]);
      end

`ifdef RELAXED_FILL
      // the write pointer plus the pending writes ends at the ring head
      for (int c = 0; c < N; c++) begin
        assert (SLOT_W'(gold.next_wr[c] + gold.pending_wr[c][SLOT_W-1:0])
                == SLOT_W'(gold.tail[c] + gold.used[c][SLOT_W-1:0]));
      end
`endif

      // one address load in flight
      assert (~(gold.load_sel_valid & gold.load_rd_valid));

      // a read-address load names the tail of its channel, a read with lines left and no address
      if (gold.load_sel_valid & gold.load_sel[0]) begin
        assert (gold.tail[sel_chan] == sel_slot);
        assert (gold.tail_valid[sel_chan] & gold.tail_read[sel_chan]);
        assert (~gold.read_all[sel_chan] & ~gold.rd_addr_ok[sel_chan]);
      end
      if (gold.load_rd_valid & gold.load_rd[0]) begin
        assert (gold.tail[rd_chan] == gold.load_rd_slot);
        assert (gold.tail_valid[rd_chan] & gold.tail_read[rd_chan]);
        assert (~gold.read_all[rd_chan] & ~gold.rd_addr_ok[rd_chan]);
      end

      // a landing read-address word meets the write pointer only where the pointer skips a read
      for (int c = 0; c < N; c++) begin
        if (gold.load_fill & gold.load_rd[0] & (rd_chan == CHAN_W'(c)) & (gold.load_rd_slot == gold.next_wr[c])
            & gold.has_wr[c]) begin
          assert (gold.skip[c]);
        end
      end

      // a read candidate seen by the packer stays true until the packer can act on it
      for (int c = 0; c < N; c++) begin
        if (cand_rd_q[c] & ~half_first_q) begin
          assert (gold.tail_valid[c] & gold.tail_read[c] & ~gold.read_all[c] & gold.rd_addr_ok[c]);
        end
        if (rd_allowed[c]) begin
          assert (gold.tail_valid[c] & gold.tail_read[c] & ~gold.read_all[c] & gold.rd_addr_ok[c]);
        end
      end
    end
  end

