  // the tracked slot of the beat-0 macro was read since the tag's last beat-0 write
  logic track_read;
  logic track_write;
  logic slot_read = 1'b0;
  logic slot_read_again = 1'b0;

  assign track_read = line_rd_valid & ~line_rd_beat & (line_rd_tag == track_tag);
  assign track_write = half_first & drs_valid & (drs_tag == track_tag);

  always_ff @(posedge clk_root) begin
    if (track_write) begin
      slot_read <= 1'b0;
    end
    else if (track_read) begin
      slot_read <= 1'b1;
    end
    slot_read_again <= track_read & slot_read;
  end

  // a tag is in a list while it is busy and not an orphan
  logic [127:0] member;
  logic         track_lost;
  logic         track_freed;

  assign member = u_rob.busy & ~u_rob.orphan;
  assign track_lost = tag_err[track_tag] & ~tag_poison[track_tag];
  assign track_freed = u_rob.pop1_valid & (u_rob.pop1_tag == track_tag);

  // channel of each listed tag
  logic [127:0][4:0] owner;
  always_ff @(posedge clk_root) begin
    if (half_first & rd_issue & ~rst_root) begin
      owner[rd_issue_tag] <= rd_issue_chan;
    end
  end

  logic [127:0] tail_any;
  always_comb begin
    tail_any = '0;
    for (int c = 0; c < N; c++) begin
      if (u_rob.head_valid[c]) begin
        tail_any[u_rob.tail[c]] = 1'b1;
      end
    end
  end

`ifndef CLAIM_ONLY
  always_comb begin
    if (powered_up) begin
      // divider
      assert (u_clkgen.gate_half == half_en);
      assert (~half_en | u_clkgen.phase[0]);
      assert (~(half_en & half_first));
      assert (half_first == half_en_q);

      // a DRS stays on an outstanding tag for its half cycle
      if (drs_valid & ~half_first) begin
        assert (u_rob.outstanding[drs_tag] & ~rst_half);
        assert (~slot_read | (drs_tag != track_tag));
      end

      // tag state
      for (int x = 0; x < 128; x++) begin
        if (u_rob.outstanding[x]) begin
          assert (u_rob.busy[x] & ~tag_err[x] & ~tag_poison[x]);
        end
        if (u_rob.ready[x]) begin
          assert (member[x] & ~u_rob.outstanding[x]);
        end
        if (member[x]) begin
          assert (u_rob.outstanding[x] | u_rob.ready[x]);
        end
      end

      // lists
      for (int c = 0; c < N; c++) begin
        if (u_rob.head_valid[c]) begin
          assert (member[head_tag[c]] & member[u_rob.tail[c]]);
          assert ((owner[head_tag[c]] == 5'(c)) & (owner[u_rob.tail[c]] == 5'(c)));
          if (head_ready[c]) begin
            assert (u_rob.ready[head_tag[c]]);
          end
        end
        else begin
          assert (~head_ready[c]);
        end
        for (int d = 0; d < N; d++) begin
          if ((c != d) & u_rob.head_valid[c] & u_rob.head_valid[d]) begin
            assert (head_tag[c] != head_tag[d]);
            assert (u_rob.tail[c] != u_rob.tail[d]);
            assert (head_tag[c] != u_rob.tail[d]);
          end
        end
      end
      for (int x = 0; x < 128; x++) begin
        for (int y = x + 1; y < 128; y++) begin
          if (member[x] & member[y] & ~tail_any[x] & ~tail_any[y]) begin
            assert (u_rob.successor[x] != u_rob.successor[y]);
          end
        end
      end
      for (int x = 0; x < 128; x++) begin
        logic is_tail;
        is_tail = 1'b0;
        for (int c = 0; c < N; c++) begin
          is_tail = is_tail | (u_rob.head_valid[c] & (u_rob.tail[c] == 7'(x)));
        end
        if (member[x]) begin
          assert (6'(owner[x]) < 6'(N));
        end
        if (member[x] & ~is_tail) begin
          assert (member[u_rob.successor[x]]);
          assert (owner[u_rob.successor[x]] == owner[x]);
          for (int c = 0; c < N; c++) begin
            assert (~u_rob.head_valid[c] | (head_tag[c] != u_rob.successor[x]));
          end
        end
      end

      // pops
      if (u_egress.pick_valid) begin
        assert ((u_egress.pick & (u_egress.pick - 1'b1)) == '0);
        assert (u_egress.pick != '0);
        assert (u_rob.head_valid[pop_chan] & u_rob.ready[pop_tag] & ~u_rob.pop1_valid);
      end
      if (u_rob.pop1_valid) begin
        assert (6'(u_rob.pop1_chan) < 6'(N));
        assert (u_rob.head_valid[u_rob.pop1_chan] & (head_tag[u_rob.pop1_chan] == u_rob.pop1_tag));
        assert (u_rob.ready[u_rob.pop1_tag] & ~head_ready[u_rob.pop1_chan]);
      end
      if (u_rob.pop2_valid & u_rob.head_valid[u_rob.pop2_chan]) begin
        assert (u_rob.refresh_tag == head_tag[u_rob.pop2_chan]);
      end

      // the tracked slot after a read
      if (slot_read & ~track_freed & ~track_lost) begin
        assert (~u_rob.ready[track_tag]);
        assert (~member[track_tag] | u_rob.outstanding[track_tag]);
      end
      if (slot_read & u_egress.pick_valid & (pop_tag == track_tag)) begin
        assert (track_lost);
      end
      if (u_egress.first_valid & slot_read_again) begin
        assert (track_lost | rst_root);
      end
    end
  end
`endif

  always_comb begin
    if (~first) begin
      // the claim: a beat-0 word that was read before is never sent
      assert (~(u_egress.first_valid & ~rst_root & slot_read_again & ~u_egress.first_lost));
    end
  end

  // cases that the assumptions must leave possible
  always_comb begin
    if (~first & powered_up) begin
      cover (track_write);
      cover (u_egress.first_valid & ~rst_root & (u_egress.first_tag == track_tag) & ~u_egress.first_lost);
      cover (u_egress.first_valid & slot_read_again);
    end
  end
