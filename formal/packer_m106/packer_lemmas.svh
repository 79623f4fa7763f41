  // line and slot counters
  logic [5:0] slots_ahead;
  logic [5:0] slots_known;
  logic [4:0] slots_pledged;

  assign slots_ahead = {packer.ahead, 2'b00};
  assign slots_known = 6'(packer.phase) + 6'(packer.pledged) + {1'b0, packer.queue_count, 2'b00} - {4'd0, packer.queue_half, 1'b0};
  assign slots_pledged = 5'(packer.store_count) + {2'd0, packer.land_count, 1'b0} + {2'd0, packer.arrive_count, 1'b0};

  always_comb begin
    assert (first | reset_seen);
    if (reset_seen) begin
      assert (packer.pledged <= 4'd8);
      assert (packer.arrive_count <= 2'd2);

      // The store count wraps to 0 when all eight slots wait while go is low, which takes a
      // link ready that falls outside a half reset. The lemma allows it.
      assert ((5'(packer.pledged) == slots_pledged) | ((packer.pledged == 4'd8) & (slots_pledged == 5'd0)));

      // every slot of a line ahead of its data is in the line being sent, pledged, or still queued
      assert (slots_ahead == slots_known);
      assert (~packer.queue_half | (packer.queue_count != 3'd0));

      // line queue bound
      assert (packer.queue_count <= 3'(QUEUE_MAX));
    end
  end
