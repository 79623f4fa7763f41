module wcomb_miter #(
  parameter int NUM_CHANNELS = 16
) (
  input  logic                 clk_root,
  input  logic                 rst_root,
  input  logic                 rst_half,
`ifdef PACKER
  input  logic                 div_sync,
`else
  input  logic                 half_ahead,
  input  logic                 half_en,
  input  logic                 half_first,
`endif
  input  logic                 scan_en,
  input  logic                 alloc_valid,
  input  logic [7:0]           alloc_buf,
  input  logic [2:0]           alloc_count,
  input  logic                 alloc_read,
  input  logic [45:0]          alloc_addr,
  input  logic                 addr_wr_valid,
  input  logic [7:0]           addr_wr_buf,
  input  logic [45:0]          addr_wr_addr,
  input  logic                 beat_wr_valid,
  input  logic                 beat_wr_bank,
  input  logic [7:0]           beat_wr_buf,
  input  logic [255:0]         beat_wr_data,
  input  logic                 beat_wr_done,
  input  logic                 drop_valid,
  input  logic [7:0]           drop_buf,
  input  logic [2:0]           drop_count,
  input  logic [1:0]           wr_issue,
  input  logic [1:0][4:0]      wr_issue_chan,
  input  logic [1:0][45:0]     wr_issue_next,
`ifdef PACKER
  input  logic [1:0]           cxl_m2s_req_crd,
  input  logic [1:0]           cxl_m2s_rwd_crd,
  input  logic                 link_ready,
  input  logic [NUM_CHANNELS-1:0] tag_ok,
  input  logic [1:0]           ndr_valid,
  input  logic [1:0][7:0]      ndr_buf,
  input  logic                 clr_credit_tgl,
`else
  input  logic                 rd_issue,
  input  logic [4:0]           rd_issue_chan,
  input  logic [45:0]          rd_issue_next,
`endif
  input  logic [255:0]         buf_out,
  input  logic [1:0]           bank_rd_valid,
  input  logic [1:0][7:0]      bank_rd_buf
);

  localparam int N = NUM_CHANNELS;
  localparam int RING = 256 / N;
  localparam int SLOT_W = $clog2(RING);
  localparam int CHAN_W = $clog2(N);
  localparam int LOAD_W = CHAN_W + 1;

`ifdef PACKER
  // divider and packer
  // The divider is the RTL with its own phase counter and div_sync pulses, so half cycles
  // may be lengthened. Its resets are not used, and the two resets of the model stay free.
  logic         half_ahead;
  logic         half_en;
  logic         half_first;
  logic         rd_issue;
  logic [4:0]   rd_issue_chan;
  logic [45:0]  rd_issue_next;
`endif

  logic [N-1:0]        gold_ring_free;
  logic                gold_root_hold;
  logic [N-1:0]        gold_cand_wr;
  logic [N-1:0]        gold_cand_wr_next;
  logic [N-1:0]        gold_cand_rd;
  logic [N-1:0][7:0]   gold_wr_buf;
  logic [N-1:0][45:0]  gold_wr_addr;
  logic [N-1:0][45:0]  gold_rd_addr;
  logic [1:0][255:0]   gold_bank_rd_data;
  logic [N-1:0]        changed_ring_free;
  logic                changed_root_hold;
  logic [N-1:0]        changed_cand_wr;
  logic [N-1:0]        changed_cand_wr_next;
  logic [N-1:0]        changed_cand_rd;
  logic [N-1:0][7:0]   changed_wr_buf;
  logic [N-1:0][45:0]  changed_wr_addr;
  logic [N-1:0][45:0]  changed_rd_addr;
  logic [1:0][255:0]   changed_bank_rd_data;

  wcomb_gold #(.NUM_CHANNELS(N)) gold (.*,
    .ring_free    (gold_ring_free),
    .root_hold    (gold_root_hold),
    .cand_wr      (gold_cand_wr),
    .cand_wr_next (gold_cand_wr_next),
    .cand_rd      (gold_cand_rd),
    .wr_buf       (gold_wr_buf),
    .wr_addr      (gold_wr_addr),
    .rd_addr      (gold_rd_addr),
    .bank_rd_data (gold_bank_rd_data)
  );

`ifdef PACKER
  cxb_clkgen u_clkgen (
    .clk_root          (clk_root),
    .scan_clk          (1'b0),
    .test_mode         (1'b0),
    .rst_root_n        (1'b1),
    .rst_half_n        (1'b1),
    .rst_qtr_n         (1'b1),
    .div_sync          (div_sync),
    .slip_clear_toggle (1'b0),
    .clk_root_int      (),
    .clk_half          (),
    .clk_qtr           (),
    .div_phase         (),
    .half_ahead        (half_ahead),
    .half_en           (half_en),
    .half_first        (half_first),
    .rst_root          (),
    .rst_half          (),
    .rst_qtr           (),
    .phase_slip        ()
  );

  // the half clock's gate enable is half_en, so the packer's registers load in that cycle
  packer_model #(.NUM_CHANNELS(NUM_CHANNELS)) packer (
    .clk_half        (clk_root),
    .half_edge       (half_en),
    .rst_half        (rst_half),
    .scan_en         (scan_en),
    .cxl_m2s_valid   (),
    .cxl_m2s_flit    (),
    .cxl_m2s_req_crd (cxl_m2s_req_crd),
    .cxl_m2s_rwd_crd (cxl_m2s_rwd_crd),
    .link_ready      (link_ready),
    .root_hold       (gold_root_hold),
    .cand_wr         (gold_cand_wr),
    .cand_wr_next    (gold_cand_wr_next),
    .cand_rd         (gold_cand_rd),
    .wr_buf          (gold_wr_buf),
    .wr_addr         (gold_wr_addr),
    .rd_addr         (gold_rd_addr),
    .wr_issue        (),
    .wr_issue_chan   (),
    .wr_issue_next   (),
    .rd_issue        (rd_issue),
    .rd_issue_chan   (rd_issue_chan),
    .rd_issue_tag    (),
    .rd_issue_next   (rd_issue_next),
    .buf_out         (),
    .chan_busy       (),
    .bank_rd_valid   (),
    .bank_rd_buf     (),
    .bank_rd_data    (gold_bank_rd_data),
    .tag_ok          (tag_ok),
    .tag_next        ('0),
    .ndr_valid       (ndr_valid),
    .ndr_buf         (ndr_buf),
    .clr_credit_tgl  (clr_credit_tgl),
    .credit_overflow ()
  );
`endif

`ifdef EQUIVALENCE
  wcomb_changed #(.NUM_CHANNELS(N)) changed (.*,
    .ring_free    (changed_ring_free),
    .root_hold    (changed_root_hold),
    .cand_wr      (changed_cand_wr),
    .cand_wr_next (changed_cand_wr_next),
    .cand_rd      (changed_cand_rd),
    .wr_buf       (changed_wr_buf),
    .wr_addr      (changed_wr_addr),
    .rd_addr      (changed_rd_addr),
    .bank_rd_data (changed_bank_rd_data)
  );
`endif

  // start and first reset
  logic first = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_root) begin
    first <= 1'b0;
    if (rst_root) begin
      reset_seen <= 1'b1;
    end
  end

`ifdef EQUIVALENCE
  // macro read data
  // Both copies read the same macro contents, because their macro inputs are equal (asserted
  // below), so the read data of the cut macros is one free value shared by both.
  always_comb begin
    assume (changed.addr_rdata == gold.addr_rdata);
    assume (changed.data_rdata == gold.data_rdata);
  end

`ifdef RELAXED_FILL
  `include "wcomb_relaxed.svh"
`else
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
                    & (changed.wr_addr_ok == gold.wr_addr_ok)
                    & (changed.rd_addr_ok == gold.rd_addr_ok)
                    & (changed.wr_line_addr == gold.wr_line_addr)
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
    end
  end
`endif
`endif

  // the root reset is asserted in the first cycle
  always_comb begin
    if (first) begin
      assume (rst_root);
    end
  end

  // ingress allocation
  // Entries are taken at the ring head, in arrival order, and only while the ring has them.
  logic [CHAN_W-1:0] alloc_chan;
  logic [SLOT_W-1:0] alloc_slot;
  logic [SLOT_W:0]   alloc_entries;

  assign alloc_chan = alloc_buf[7 -: CHAN_W];
  assign alloc_slot = alloc_buf[SLOT_W-1:0];
  assign alloc_entries = alloc_read ? (SLOT_W+1)'(1) : (SLOT_W+1)'(alloc_count);

  always_comb begin
    if (alloc_valid & ~rst_root) begin
      assume (alloc_slot == gold.tail[alloc_chan] + gold.used[alloc_chan][SLOT_W-1:0]);
      assume ((SLOT_W+2)'(gold.used[alloc_chan]) + (SLOT_W+2)'(alloc_entries) <= (SLOT_W+2)'(RING));
    end
  end

  // divider phase
  // A half period is at least two root cycles, so two half edges are never one root cycle apart.
  logic half_first_q;

  always_ff @(posedge clk_root) begin
    half_first_q <= half_first;
  end

`ifdef PACKER
  // The divider runs from power-up with every reset asserted, so its strobes have settled
  // before the first root reset ends. Its start state is therefore one it reaches after two
  // root cycles, and the rule below is proved from the divider's own registers.
  always_comb begin
    if (first) begin
      assume (u_clkgen.gate_half == half_en);
      assume (~half_en | u_clkgen.phase[0]);
      assume (~(half_en & half_first));
    end
    assert (u_clkgen.gate_half == half_en);
    assert (~half_en | u_clkgen.phase[0]);
    assert (~(half_en & half_first));
    if (~first) begin
      assert (~(half_first & half_first_q));
    end
  end
`else
  always_comb begin
    if (~first) begin
      assume (~(half_first & half_first_q));
    end
  end
`endif

  // packer read issue
  // The packer registers cand_rd at each half edge and chooses from that register in the half
  // cycle after it, with the channel that issued at that edge masked. The choice issues at the
  // next half edge. A root reset drops every read that has not issued.
  logic [N-1:0] cand_rd_q;
  logic [N-1:0] rd_allowed;

  always_ff @(posedge clk_root) begin
    cand_rd_q <= gold_cand_rd;
    if (rst_root) begin
      rd_allowed <= '0;
    end
    else if (half_first) begin
      rd_allowed <= cand_rd_q & ~gold.read_issued;
    end
  end

`ifdef PACKER
  // power-up
  // Both resets are held until the packer has taken the half reset at a half edge, as in
  // the reset sequence. After that each reset is free in every root cycle.
  logic powered_up = 1'b0;

  always_ff @(posedge clk_root) begin
    if (half_en & rst_half & rst_root) begin
      powered_up <= 1'b1;
    end
  end

  always_comb begin
    if (~powered_up) begin
      assume (rst_root & rst_half);
    end
  end

  // the read-issue rule, proved on the packer's own choice
  always_comb begin
    if (rd_issue & half_first & ~rst_root) begin
      assert (6'(rd_issue_chan) < 6'(N));
      assert (rd_allowed[rd_issue_chan[CHAN_W-1:0]]);
    end
  end

  // packer choice against the rule's registers
  // Between a half edge and the next, the packer's registered candidates, less the masked
  // channel, are allowed unless a root reset has fallen since the first root cycle.
  always_comb begin
    if (powered_up) begin
      assert (packer.rd_chosen ? (packer.rd_mask == N'(1) << rd_issue_chan[CHAN_W-1:0]) & (6'(rd_issue_chan) < 6'(N))
                               : (packer.rd_mask == '0));
      if (half_first) begin
        assert ((packer.rd_cand_q & ~cand_rd_q) == '0);
        if (packer.rd_chosen) begin
          assert (rd_allowed[rd_issue_chan[CHAN_W-1:0]]);
        end
      end
      else if (~gold_root_hold) begin
        assert ((packer.rd_cand_q & ~packer.rd_mask & ~rd_allowed) == '0);
      end
    end
  end
`else
  always_comb begin
    if (rd_issue & half_first & ~rst_root & (6'(rd_issue_chan) < 6'(N))) begin
      assume (rd_allowed[rd_issue_chan[CHAN_W-1:0]]);
    end
  end
`endif

  // equivalence
`ifdef EQUIVALENCE
`ifndef RELAXED_FILL
  always_comb begin
    assert (state_same);
    assert (changed_ring_free == gold_ring_free);
    assert (changed_root_hold == gold_root_hold);
    assert (changed_cand_wr == gold_cand_wr);
    assert (changed_cand_wr_next == gold_cand_wr_next);
    assert (changed_cand_rd == gold_cand_rd);
    assert (changed_wr_buf == gold_wr_buf);
    assert (changed_wr_addr == gold_wr_addr);
    assert (changed_rd_addr == gold_rd_addr);
    assert (changed_bank_rd_data == gold_bank_rd_data);
    assert (changed.addr_ce == gold.addr_ce);
    assert (changed.addr_addr == gold.addr_addr);
    assert (changed.bank_write == gold.bank_write);
    assert (changed.bank_read == gold.bank_read);
    assert (changed.bank_addr == gold.bank_addr);
  end
`endif
`endif

  // invariants of the unchanged copy
  // The lemmas task proves them for that copy driven by the divider and the packer. The
  // equivalence task takes them as assumptions, which is sound because every trace of the
  // design meets them.
  `include "wcomb_lemmas.svh"

  // reached behaviour, so that the assumptions are seen to leave the loads and issues possible
`ifndef EQUIVALENCE
  always_comb begin
    if (reset_seen & ~rst_root) begin
      cover (gold.load_fill & gold.load_rd[0]);
      cover (gold.load_fill & ~gold.load_rd[0]);
      cover (|gold.read_issued);
    end
  end
`endif

`ifdef PACKER
  // the packer's choice in a lengthened half cycle, with a root reset in it two or more root
  // cycles before the choice and a read candidate registered before the reset
  logic [2:0] half_age;
  logic [2:0] reset_age;

  always_ff @(posedge clk_root) begin
    if (half_first) begin
      half_age <= 3'd1;
    end
    else if (half_age != 3'd7) begin
      half_age <= half_age + 3'd1;
    end
    if (rst_root) begin
      reset_age <= 3'd0;
    end
    else if (reset_age != 3'd7) begin
      reset_age <= reset_age + 3'd1;
    end
  end

  always_comb begin
    if (powered_up & half_en & ~rst_root) begin
      cover ((reset_age >= 3'd1) & (reset_age < half_age) & |(packer.rd_cand_q & ~packer.rd_mask));
    end
  end
`endif

endmodule

// every macro is cut, and its read data is a free input
(* blackbox *)
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

(* blackbox *)
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

(* blackbox *)
module ICGx4_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

// the cells of the test clock mux are modelled, so that the divider runs on the root clock
module INVx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
