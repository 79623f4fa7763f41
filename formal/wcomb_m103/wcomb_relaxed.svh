  // write fill of the changed copy alone
  // A read that takes its entry while no write is pending sets the write address flag of
  // the changed copy and loads its own address. In the next cycle the write pointer stands
  // on that read with one entry pending, so the skip clears the flag in both copies unless
  // an issue or another fill reloads the register in both.
  logic [N-1:0] fill_apart = '0;

  always_ff @(posedge clk_root) begin
    fill_apart <= changed.wr_fill_cmd & ~gold.wr_fill_cmd & {N{~rst_root}};
  end

  // write address relation
  // Outside such a cycle the flags are equal, and the registers are equal while the flag is
  // set. A register whose flag is clear may keep the address that the changed copy loaded.
  logic [N-1:0] write_same;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      if (fill_apart[c]) begin
        write_same[c] = (gold.pending_wr[c] == (SLOT_W+1)'(1)) & gold.wr_is_read[c];
      end
      else begin
        write_same[c] = (changed.wr_addr_ok[c] == gold.wr_addr_ok[c])
                      & (~gold.wr_addr_ok[c] | (changed.wr_line_addr[c] == gold.wr_line_addr[c]));
      end
    end
  end

  // state of the two copies
  logic state_same;

  assign state_same = (changed.hold_seen == gold.hold_seen)
                    & (changed.ring_free == gold.ring_free)
                    & (changed.tail == gold.tail)
                    & (changed.tail_hot == gold.tail_hot)
                    & (changed.next_wr == gold.next_wr)
                    & (changed.next_wr_hot == gold.next_wr_hot)
                    & (changed.pending_wr == gold.pending_wr)
                    & (changed.used == gold.used)
                    & (changed.lines_issued == gold.lines_issued)
                    & (&write_same)
                    & (changed.rd_addr_ok == gold.rd_addr_ok)
                    & (changed.rd_line_addr == gold.rd_line_addr)
                    & (changed.ent_read == gold.ent_read)
                    & (changed.ent_done == gold.ent_done)
                    & (changed.ent_drop == gold.ent_drop)
                    & (changed.ent_lines == gold.ent_lines)
                    & (changed.ent_hash == gold.ent_hash)
                    & (changed.load_scan == gold.load_scan)
                    & (changed.load_sel_valid == gold.load_sel_valid)
                    & (changed.load_rd_valid == gold.load_rd_valid)
                    & (changed.load_sel == gold.load_sel)
                    & (changed.load_sel_buf == gold.load_sel_buf)
                    & (changed.load_rd == gold.load_rd)
                    & (changed.load_rd_slot == gold.load_rd_slot)
                    & (changed.bank_served == gold.bank_served)
                    & (changed.bank_taken == gold.bank_taken)
                    & (changed.bank_rd_data == gold.bank_rd_data);

  // both copies power up alike
  always_comb begin
    if (first) begin
      assume (state_same);
      assume (changed.wr_addr_ok == gold.wr_addr_ok);
      assume (changed.wr_line_addr == gold.wr_line_addr);
    end
  end

  // outputs
  // Every output is equal but wr_addr, which is equal for each channel that offers a write
  // line (cand_wr or cand_wr_next).
  always_comb begin
    assert (state_same);
    assert (changed_ring_free == gold_ring_free);
    assert (changed_root_hold == gold_root_hold);
    assert (changed_cand_wr == gold_cand_wr);
    assert (changed_cand_wr_next == gold_cand_wr_next);
    assert (changed_cand_rd == gold_cand_rd);
    assert (changed_wr_buf == gold_wr_buf);
    for (int c = 0; c < N; c++) begin
      if (gold_cand_wr[c] | gold_cand_wr_next[c]) begin
        assert (changed_wr_addr[c] == gold_wr_addr[c]);
      end
    end
    assert (changed_rd_addr == gold_rd_addr);
    assert (changed_bank_rd_data == gold_bank_rd_data);
    assert (changed.addr_ce == gold.addr_ce);
    assert (changed.addr_addr == gold.addr_addr);
    assert (changed.bank_write == gold.bank_write);
    assert (changed.bank_read == gold.bank_read);
    assert (changed.bank_addr == gold.bank_addr);
  end

  // the changed copy fills alone, and wr_addr then differs with both flags clear
  logic [N-1:0] addr_apart;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      addr_apart[c] = ~fill_apart[c] & ~gold.wr_addr_ok[c] & ~changed.wr_addr_ok[c]
                    & (changed_wr_addr[c] != gold_wr_addr[c]);
    end
    if (reset_seen & ~rst_root) begin
      cover (|fill_apart);
      cover (|addr_apart);
    end
  end
