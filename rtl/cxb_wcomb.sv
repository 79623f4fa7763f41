module cxb_wcomb #(
  parameter int NUM_CHANNELS = 32
) (
  input  logic                          clk_root,
  input  logic                          rst_root,
  input  logic                          rst_half,
  input  logic                          half_ahead,
  input  logic                          half_en,
  input  logic                          half_first,
  input  logic                          scan_en,

  input  logic                          alloc_valid,
  input  logic [7:0]                    alloc_buf,
  input  logic [2:0]                    alloc_count,
  input  logic                          alloc_read,
  input  logic [45:0]                   alloc_addr,

  input  logic                          addr_wr_valid,
  input  logic [7:0]                    addr_wr_buf,
  input  logic [45:0]                   addr_wr_addr,

  input  logic                          beat_wr_valid,
  input  logic                          beat_wr_bank,
  input  logic [7:0]                    beat_wr_buf,
  input  logic [255:0]                  beat_wr_data,
  input  logic                          beat_wr_done,

  input  logic                          drop_valid,
  input  logic [7:0]                    drop_buf,
  input  logic [2:0]                    drop_count,

  output logic [NUM_CHANNELS-1:0]       ring_free,

  output logic                          root_hold,
  output logic [NUM_CHANNELS-1:0]       cand_wr,
  output logic [NUM_CHANNELS-1:0]       cand_wr_next,
  output logic [NUM_CHANNELS-1:0]       cand_rd,
  output logic [NUM_CHANNELS-1:0][7:0]  wr_buf,
  output logic [NUM_CHANNELS-1:0][45:0] wr_addr,
  output logic [NUM_CHANNELS-1:0][45:0] rd_addr,

  input  logic [1:0]                    wr_issue,
  input  logic [1:0][4:0]               wr_issue_chan,
  input  logic [1:0][45:0]              wr_issue_next,
  input  logic                          rd_issue,
  input  logic [4:0]                    rd_issue_chan,
  input  logic [45:0]                   rd_issue_next,
  input  logic [255:0]                  buf_out,

  input  logic [1:0]                    bank_rd_valid,
  input  logic [1:0][7:0]               bank_rd_buf,
  output logic [1:0][255:0]             bank_rd_data
);

  localparam int RING = 256 / NUM_CHANNELS;
  localparam int SLOT_W = $clog2(RING);
  localparam int CHAN_W = $clog2(NUM_CHANNELS);
  localparam int LOAD_W = CHAN_W + 1;

  // entry state: ent_lines holds the line count less one for a read and the line
  // index within its burst for a write
  logic [255:0]      ent_read;
  logic [255:0]      ent_done;
  logic [255:0]      ent_drop;
  logic [255:0][1:0] ent_lines;
  logic [255:0][3:0] ent_hash;

  // ring pointers
  logic [NUM_CHANNELS-1:0][SLOT_W-1:0] tail;
  logic [NUM_CHANNELS-1:0][RING-1:0]   tail_hot;
  logic [NUM_CHANNELS-1:0][SLOT_W-1:0] next_wr;
  logic [NUM_CHANNELS-1:0][RING-1:0]   next_wr_hot;
  logic [NUM_CHANNELS-1:0][SLOT_W:0]   pending_wr;
  logic [NUM_CHANNELS-1:0][SLOT_W:0]   used;
  logic [NUM_CHANNELS-1:0][2:0]        lines_issued;

  // tail addresses
  logic [NUM_CHANNELS-1:0][45:0] wr_line_addr;
  logic [NUM_CHANNELS-1:0]       wr_addr_ok;
  logic [NUM_CHANNELS-1:0][45:0] rd_line_addr;
  logic [NUM_CHANNELS-1:0]       rd_addr_ok;

  logic hold_seen;

  // decoded events
  logic [CHAN_W-1:0] alloc_chan;
  logic [SLOT_W-1:0] alloc_slot;
  logic [2:0]        alloc_entries;
  logic [CHAN_W-1:0] drop_chan;
  logic [SLOT_W-1:0] drop_slot;
  logic [1:0]        wr_take;
  logic              rd_take;

  // per-channel view of the ring
  logic [NUM_CHANNELS-1:0]             has_wr;
  logic [NUM_CHANNELS-1:0]             wr_is_read;
  logic [NUM_CHANNELS-1:0]             wr_is_drop;
  logic [NUM_CHANNELS-1:0]             wr_is_done;
  logic [NUM_CHANNELS-1:0]             wr_next_cont;
  logic [NUM_CHANNELS-1:0][3:0]        wr_hash;
  logic [NUM_CHANNELS-1:0][RING-1:0]   hash_hit;
  logic [NUM_CHANNELS-1:0]             hash_hold;
  logic [NUM_CHANNELS-1:0]             after_read;
  logic [NUM_CHANNELS-1:0]             after_done;
  logic [NUM_CHANNELS-1:0][3:0]        after_hash;
  logic [NUM_CHANNELS-1:0]             after_hold;
  logic [NUM_CHANNELS-1:0]             tail_valid;
  logic [NUM_CHANNELS-1:0]             tail_read;
  logic [NUM_CHANNELS-1:0]             tail_passed;
  logic [NUM_CHANNELS-1:0]             tail_drop;
  logic [NUM_CHANNELS-1:0]             tail_out;
  logic [NUM_CHANNELS-1:0][1:0]        tail_lines;
  logic [NUM_CHANNELS-1:0]             read_all;
  logic [NUM_CHANNELS-1:0]             skip;
  logic [NUM_CHANNELS-1:0]             issued;
  logic [NUM_CHANNELS-1:0]             advance;
  logic [NUM_CHANNELS-1:0]             free_now;
  logic [NUM_CHANNELS-1:0]             read_issued;
  logic [NUM_CHANNELS-1:0][45:0]       issued_next;
  logic [NUM_CHANNELS-1:0]             alloc_hit;
  logic [RING-1:0]                     alloc_mask;
  logic [RING-1:0][1:0]                alloc_index;
  logic [RING-1:0]                     drop_mask;
  logic [RING-1:0]                     done_slot;
  logic [NUM_CHANNELS-1:0]             drop_chan_hit;
  logic [NUM_CHANNELS-1:0]             done_chan_hit;
  logic [NUM_CHANNELS-1:0]             hash_chan_hit;
  logic [NUM_CHANNELS-1:0]             wr_fill_cmd;
  logic [NUM_CHANNELS-1:0]             rd_fill_cmd;

  // clock gate enables
  logic [NUM_CHANNELS-1:0]             entry_write;
  logic [NUM_CHANNELS-1:0]             wr_line_load;
  logic [NUM_CHANNELS-1:0]             rd_line_load;

  // same-line checks: outstanding entries found to hold another line than the candidate, and
  // one found to hold the candidate's own line
  logic [NUM_CHANNELS-1:0][RING-1:0]   line_differs;
  logic [NUM_CHANNELS-1:0]             same_found;
  logic [NUM_CHANNELS-1:0][SLOT_W-1:0] same_slot;
  logic [NUM_CHANNELS-1:0][RING-1:0]   unchecked;
  logic [NUM_CHANNELS-1:0]             same_wait;
  logic [NUM_CHANNELS-1:0]             check_need;
  logic [NUM_CHANNELS-1:0][SLOT_W-1:0] check_slot;
  logic [NUM_CHANNELS-1:0]             check_hit;
  logic                                check_land;
  logic                                landed_differs;
  logic [45:0]                         check_addr;

  // address macro reads
  logic [2*NUM_CHANNELS-1:0]           load_need;
  logic [2*NUM_CHANNELS-1:0]           need_q;
  logic [NUM_CHANNELS-1:0]             check_q;
  logic [NUM_CHANNELS-1:0]             after_tail_read;
  logic [NUM_CHANNELS-1:0]             rd_ahead;
  logic [NUM_CHANNELS-1:0]             rd_ahead_q;
  logic [NUM_CHANNELS-1:0][SLOT_W-1:0] check_slot_q;
  logic [2*NUM_CHANNELS-1:0]           upper;
  logic [2*NUM_CHANNELS-1:0]           grant;
  logic [2*NUM_CHANNELS-1:0]           landing;
  logic [LOAD_W-1:0]                   load_pointer;
  logic [LOAD_W-1:0]                   load_pick;
  logic [SLOT_W-1:0]                   load_pick_slot;
  logic                                load_go;
  logic                                load_rd_valid;
  logic [LOAD_W-1:0]                   load_rd;
  logic                                load_rd_check;
  logic [SLOT_W-1:0]                   load_rd_slot;
  logic                                load_fill;
  logic [NUM_CHANNELS-1:0]             wr_load_hit;
  logic [NUM_CHANNELS-1:0]             rd_load_hit;
  logic [NUM_CHANNELS-1:0]             load_used;
  logic [45:0]                         fill_addr;

  // macros
  logic [3:0][127:0] data_rdata;
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [1:0]        bank_served;
  logic [1:0]        bank_taken;
  logic [1:0][7:0]   bank_addr;
  logic              addr_ce;
  logic [7:0]        addr_addr;
  logic [63:0]       addr_rdata;

  function automatic logic [3:0] fold(input logic [45:0] line);
    logic [3:0] value;
    value = {2'b00, line[45:44]};
    for (int i = 0; i < 11; i++) begin
      value = value ^ line[4*i +: 4];
    end
    return value;
  endfunction

  // lowest request, by a log-depth prefix OR
  function automatic logic [2*NUM_CHANNELS-1:0] lowest(input logic [2*NUM_CHANNELS-1:0] request);
    logic [2*NUM_CHANNELS-1:0] below;
    below = request << 1;
    for (int d = 1; d < 2 * NUM_CHANNELS; d = d * 2) begin
      below = below | (below << d);
    end
    return request & ~below;
  endfunction

  // index of the lowest set entry, by a tree of pairs
  function automatic logic [SLOT_W-1:0] first_slot(input logic [RING-1:0] set);
    logic [RING-1:0]              any;
    logic [RING-1:0][SLOT_W-1:0] index;
    for (int s = 0; s < RING; s++) begin
      any[s] = set[s];
      index[s] = SLOT_W'(s);
    end
    for (int w = 1; w < RING; w = w * 2) begin
      for (int s = 0; s + w < RING; s = s + 2 * w) begin
        if (~any[s]) begin
          index[s] = index[s+w];
        end
        any[s] = any[s] | any[s+w];
      end
    end
    return index[0];
  endfunction

  function automatic logic [LOAD_W-1:0] encode(input logic [2*NUM_CHANNELS-1:0] hot);
    logic [LOAD_W-1:0] index;
    index = '0;
    for (int r = 0; r < 2 * NUM_CHANNELS; r++) begin
      if (hot[r]) begin
        index = index | LOAD_W'(r);
      end
    end
    return index;
  endfunction

  assign alloc_chan = alloc_buf[7 -: CHAN_W];
  assign alloc_slot = alloc_buf[SLOT_W-1:0];
  assign alloc_entries = alloc_read ? 3'd1 : alloc_count;
  assign drop_chan = drop_buf[7 -: CHAN_W];
  assign drop_slot = drop_buf[SLOT_W-1:0];

  // issue events from the half domain are taken once, in the first root cycle of the half cycle
  assign wr_take = wr_issue & {2{half_first}};
  assign rd_take = rd_issue & half_first;

  // root reset seen in this half cycle
  // The packer reads the hold only at the half edge, and a disagreeing div_sync pulse
  // stretches a half cycle to five root cycles or more. The hold therefore stays up from
  // the reset to the next half edge, so that no candidate registered before a root reset
  // is chosen after it.
  always_ff @(posedge clk_root) begin
    hold_seen <= rst_root | (hold_seen & ~half_first);
  end

  assign root_hold = rst_root | hold_seen;

  // per-channel view
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      has_wr[c] = (pending_wr[c] != '0);
      wr_is_read[c] = 1'b0;
      wr_is_drop[c] = 1'b0;
      wr_is_done[c] = 1'b0;
      wr_next_cont[c] = 1'b0;
      wr_hash[c] = '0;
      after_read[c] = 1'b0;
      after_done[c] = 1'b0;
      after_hash[c] = '0;
      // the tail entry exists while the ring is not empty, and the write pointer has
      // passed it while more entries are in use than wait for it
      tail_valid[c] = (used[c] != '0);
      tail_passed[c] = (used[c] > pending_wr[c]);
      tail_read[c] = 1'b0;
      tail_drop[c] = 1'b0;
      tail_out[c] = 1'b0;
      tail_lines[c] = '0;
      for (int s = 0; s < RING; s++) begin
        if (next_wr_hot[c][s]) begin
          wr_is_read[c] = ent_read[c*RING+s];
          wr_is_drop[c] = ent_drop[c*RING+s];
          wr_is_done[c] = ent_done[c*RING+s];
          wr_next_cont[c] = ~ent_read[c*RING+(s+1)%RING] & (ent_lines[c*RING+(s+1)%RING] != 2'd0);
          wr_hash[c] = ent_hash[c*RING+s];
          after_read[c] = ent_read[c*RING+(s+1)%RING];
          after_done[c] = ent_done[c*RING+(s+1)%RING];
          after_hash[c] = ent_hash[c*RING+(s+1)%RING];
        end
        if (tail_hot[c][s]) begin
          tail_read[c] = ent_read[c*RING+s];
          tail_drop[c] = ent_drop[c*RING+s];
          tail_out[c] = buf_out[c*RING+s];
          tail_lines[c] = ent_lines[c*RING+s];
        end
      end
    end
  end

  // same-line hold
  // The 4-bit hash only selects the outstanding writes of the channel that may hold the
  // candidate's line. Each of them is checked against the candidate's full address in the
  // address macro, and the candidate waits only while one is unchecked or holds its line.
  // Issued writes of the channel are all older, so no age check is needed. The line after
  // the candidate is gated by the hash alone.
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      hash_hold[c] = 1'b0;
      after_hold[c] = (after_hash[c] == wr_hash[c]);
      for (int s = 0; s < RING; s++) begin
        hash_hit[c][s] = buf_out[c*RING+s] & (ent_hash[c*RING+s] == wr_hash[c]);
        if (hash_hit[c][s] & ~line_differs[c][s]) begin
          hash_hold[c] = 1'b1;
        end
        if (buf_out[c*RING+s] & (ent_hash[c*RING+s] == after_hash[c])) begin
          after_hold[c] = 1'b1;
        end
      end
    end
  end

  // candidates for the packer
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      read_all[c] = (lines_issued[c] == {1'b0, tail_lines[c]} + 3'd1);
      cand_wr[c] = ~rst_root & has_wr[c] & ~wr_is_read[c] & wr_is_done[c] & wr_addr_ok[c] & ~hash_hold[c];
      // the line after the candidate, for the cycle in which the candidate has just issued
      cand_wr_next[c] = ~rst_root & (pending_wr[c] > (SLOT_W+1)'(1)) & wr_next_cont[c] & ~after_read[c]
                      & after_done[c] & wr_addr_ok[c] & ~after_hold[c];
      cand_rd[c] = ~rst_root & tail_valid[c] & tail_read[c] & ~read_all[c] & rd_addr_ok[c];
      wr_buf[c] = 8'({CHAN_W'(c), next_wr[c]});
      wr_addr[c] = wr_line_addr[c];
      rd_addr[c] = rd_line_addr[c];
    end
  end

  // pointer movement
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      issued[c] = 1'b0;
      issued_next[c] = '0;
      for (int k = 0; k < 2; k++) begin
        if (wr_take[k] & (wr_issue_chan[k] == 5'(c))) begin
          issued[c] = 1'b1;
          issued_next[c] = wr_issue_next[k];
        end
      end
      read_issued[c] = rd_take & (rd_issue_chan == 5'(c));
      skip[c] = has_wr[c] & (wr_is_read[c] | wr_is_drop[c]);
      advance[c] = skip[c] | issued[c];
      free_now[c] = tail_valid[c] & tail_passed[c]
                  & (tail_read[c] ? read_all[c] : (tail_drop[c] | ~tail_out[c]));
      alloc_hit[c] = alloc_valid & (alloc_chan == CHAN_W'(c));
      // an entry that arrives at an empty ring, or as the next one, takes its address from the command
      wr_fill_cmd[c] = alloc_hit[c] & ~alloc_read & (pending_wr[c] == (SLOT_W+1)'(advance[c]));
      rd_fill_cmd[c] = alloc_hit[c] & alloc_read
                     & (~tail_valid[c] | (free_now[c] & (alloc_slot == tail[c] + SLOT_W'(1))));
      wr_load_hit[c] = load_fill & ~load_rd[0] & (load_rd[LOAD_W-1:1] == CHAN_W'(c))
                     & (load_rd_slot == next_wr[c]) & has_wr[c] & ~wr_addr_ok[c];
      rd_load_hit[c] = load_fill & load_rd[0] & (load_rd[LOAD_W-1:1] == CHAN_W'(c))
                     & (load_rd_slot == tail[c]) & tail_valid[c] & tail_read[c];
      // a landed word is taken where no earlier branch of the address update wins
      load_used[c] = (wr_load_hit[c] & ~issued[c] & ~skip[c]) | (rd_load_hit[c] & ~free_now[c] & ~read_issued[c]);
    end
  end

  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      tail <= '0;
      next_wr <= '0;
      pending_wr <= '0;
      used <= '0;
      lines_issued <= '0;
      wr_addr_ok <= '0;
      rd_addr_ok <= '0;
      ring_free <= '0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        tail_hot[c] <= RING'(1);
        next_wr_hot[c] <= RING'(1);
      end
    end
    else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        ring_free[c] <= free_now[c];

        if (free_now[c]) begin
          tail[c] <= tail[c] + SLOT_W'(1);
          tail_hot[c] <= {tail_hot[c][RING-2:0], tail_hot[c][RING-1]};
          lines_issued[c] <= '0;
        end
        else if (read_issued[c]) begin
          lines_issued[c] <= lines_issued[c] + 3'd1;
        end

        if (rd_fill_cmd[c]) begin
          rd_addr_ok[c] <= 1'b1;
        end
        else if (free_now[c]) begin
          rd_addr_ok[c] <= 1'b0;
        end
        else if (rd_load_hit[c] & ~read_issued[c]) begin
          rd_addr_ok[c] <= 1'b1;
        end

        if (advance[c]) begin
          next_wr[c] <= next_wr[c] + SLOT_W'(1);
          next_wr_hot[c] <= {next_wr_hot[c][RING-2:0], next_wr_hot[c][RING-1]};
        end
        pending_wr[c] <= pending_wr[c] - (SLOT_W+1)'(advance[c])
                       + (alloc_hit[c] ? (SLOT_W+1)'(alloc_entries) : '0);
        used[c] <= used[c] - (SLOT_W+1)'(free_now[c])
                 + (alloc_hit[c] ? (SLOT_W+1)'(alloc_entries) : '0);

        if (wr_fill_cmd[c]) begin
          wr_addr_ok[c] <= 1'b1;
        end
        else if (issued[c]) begin
          wr_addr_ok[c] <= wr_next_cont[c] & (pending_wr[c] > (SLOT_W+1)'(1));
        end
        else if (skip[c]) begin
          wr_addr_ok[c] <= 1'b0;
        end
        else if (wr_load_hit[c]) begin
          wr_addr_ok[c] <= 1'b1;
        end
      end
    end
  end

  // tail addresses, behind a clock gate for each channel
  // Each gate opens exactly on a load of its register, so the register needs no hold path.
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      wr_line_load[c] = ~rst_root & (wr_fill_cmd[c] | issued[c] | (wr_load_hit[c] & ~skip[c]));
      rd_line_load[c] = ~rst_root & (rd_fill_cmd[c] | ((read_issued[c] | rd_load_hit[c]) & ~free_now[c]));
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_line
    logic        wr_clk;
    logic        rd_clk;
    logic [45:0] wr_line_addr_q;
    logic [45:0] rd_line_addr_q;

    cxb_register_gate u_wr_gate (
      .clk         (clk_root),
      .enable      (wr_line_load[c]),
      .test_enable (scan_en),
      .gclk        (wr_clk)
    );

    cxb_register_gate u_rd_gate (
      .clk         (clk_root),
      .enable      (rd_line_load[c]),
      .test_enable (scan_en),
      .gclk        (rd_clk)
    );

    // the next line of the same burst follows at the next address
    always_ff @(posedge wr_clk) begin
      wr_line_addr_q <= (issued[c] & ~wr_fill_cmd[c]) ? issued_next[c] : fill_addr;
    end

    always_ff @(posedge rd_clk) begin
      rd_line_addr_q <= (read_issued[c] & ~rd_fill_cmd[c]) ? rd_issue_next : fill_addr;
    end

    assign wr_line_addr[c] = wr_line_addr_q;
    assign rd_line_addr[c] = rd_line_addr_q;
  end

  // entry state
  // the slot masks are decoded once and shared by every channel.
  always_comb begin
    for (int s = 0; s < RING; s++) begin
      alloc_mask[s] = ({1'b0, SLOT_W'(s) - alloc_slot} < (SLOT_W+1)'(alloc_entries));
      alloc_index[s] = 2'(SLOT_W'(s) - alloc_slot);
      drop_mask[s] = drop_valid & ({1'b0, SLOT_W'(s) - drop_slot} < (SLOT_W+1)'(drop_count));
      done_slot[s] = beat_wr_valid & beat_wr_done & (beat_wr_buf[SLOT_W-1:0] == SLOT_W'(s));
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      drop_chan_hit[c] = (drop_chan == CHAN_W'(c));
      done_chan_hit[c] = (beat_wr_buf[7 -: CHAN_W] == CHAN_W'(c));
      hash_chan_hit[c] = (addr_wr_buf[7 -: CHAN_W] == CHAN_W'(c));
      entry_write[c] = alloc_hit[c] | (beat_wr_valid & beat_wr_done & done_chan_hit[c])
                     | (drop_valid & drop_chan_hit[c]) | (addr_wr_valid & hash_chan_hit[c]);
    end
  end

  // one clock gate for the entries of each channel
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_entry
    logic                 entry_clk;
    logic [RING-1:0]      ent_read_q;
    logic [RING-1:0]      ent_done_q;
    logic [RING-1:0]      ent_drop_q;
    logic [RING-1:0][1:0] ent_lines_q;
    logic [RING-1:0][3:0] ent_hash_q;

    cxb_register_gate u_gate (
      .clk         (clk_root),
      .enable      (entry_write[c]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int s = 0; s < RING; s++) begin
        if (alloc_hit[c] & alloc_mask[s]) begin
          ent_read_q[s] <= alloc_read;
          ent_done_q[s] <= 1'b0;
          ent_drop_q[s] <= 1'b0;
          ent_lines_q[s] <= alloc_read ? 2'(alloc_count - 3'd1) : alloc_index[s];
        end
        else begin
          if (done_chan_hit[c] & done_slot[s]) begin
            ent_done_q[s] <= 1'b1;
          end
          if (drop_chan_hit[c] & drop_mask[s]) begin
            ent_drop_q[s] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge entry_clk) begin
      for (int s = 0; s < RING; s++) begin
        if (addr_wr_valid & (addr_wr_buf == 8'(c*RING+s))) begin
          ent_hash_q[s] <= fold(addr_wr_addr);
        end
      end
    end

    assign ent_read[c*RING +: RING] = ent_read_q;
    assign ent_done[c*RING +: RING] = ent_done_q;
    assign ent_drop[c*RING +: RING] = ent_drop_q;
    assign ent_lines[c*RING +: RING] = ent_lines_q;
    assign ent_hash[c*RING +: RING] = ent_hash_q;
  end

  // same-line checks
  // The candidate's own entry is outstanding from its choice until it advances, so it is never
  // checked. A check that finds the candidate's line parks the channel until that write's NDR.
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      unchecked[c] = hash_hit[c] & ~line_differs[c] & ~next_wr_hot[c];
      same_wait[c] = same_found[c] & buf_out[c*RING + int'(same_slot[c])];
      check_need[c] = has_wr[c] & ~wr_is_read[c] & ~wr_is_drop[c] & wr_addr_ok[c] & (|unchecked[c]) & ~same_wait[c];
      check_slot[c] = first_slot(unchecked[c]);
    end
  end

  // address macro reads
  // Only the first line of a burst is loaded from the macro. Later lines take the issued
  // address plus one, and an entry that arrives at an empty ring takes its address from the
  // command. Each channel has two requesters, the write side (a load or a same-line check)
  // and the read side.
  // A read that follows a read at the tail is loaded ahead, from the issue of the last line
  // of the tail entry. Its word then lands just after the tail moves to it, so that two
  // channels can carry the full read rate. A load ahead that finds the tail not moved is
  // dropped and needed again.
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      after_tail_read[c] = |(ent_read[c*RING +: RING] & {tail_hot[c][RING-2:0], tail_hot[c][RING-1]});
      rd_ahead[c] = read_issued[c] & (lines_issued[c] == {1'b0, tail_lines[c]}) & after_tail_read[c]
                  & (used[c] > (SLOT_W+1)'(1));
      load_need[2*c] = (has_wr[c] & ~wr_is_read[c] & ~wr_is_drop[c] & ~wr_addr_ok[c]) | check_need[c];
      load_need[2*c+1] = (tail_valid[c] & tail_read[c] & ~read_all[c] & ~rd_addr_ok[c]) | rd_ahead[c];
    end
    for (int r = 0; r < 2 * NUM_CHANNELS; r++) begin
      landing[r] = load_rd_valid & (load_rd == LOAD_W'(r));
    end
  end

  // The needs are registered, so the arbiter starts from flops. A requester that is picked,
  // or whose word lands, is masked from the register until its result shows in its state.
  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      need_q <= '0;
    end
    else begin
      need_q <= load_need & ~(grant & {(2*NUM_CHANNELS){load_go}}) & ~landing;
    end
  end

  always_ff @(posedge clk_root) begin
    check_q <= check_need;
    rd_ahead_q <= rd_ahead;
    check_slot_q <= check_slot;
  end

  // round robin from the pointer; command writes to the macro take the cycle first
  always_comb begin
    for (int r = 0; r < 2 * NUM_CHANNELS; r++) begin
      upper[r] = (LOAD_W'(r) >= load_pointer);
    end
    grant = lowest(need_q & upper) | (lowest(need_q) & {(2*NUM_CHANNELS){~|(need_q & upper)}});
    load_go = (|need_q) & ~addr_wr_valid;
    load_pick = encode(grant);
    load_pick_slot = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (grant[2*c]) begin
        load_pick_slot = load_pick_slot | (check_q[c] ? check_slot_q[c] : next_wr[c]);
      end
      if (grant[2*c+1]) begin
        load_pick_slot = load_pick_slot | (tail[c] + SLOT_W'(rd_ahead_q[c]));
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      load_pointer <= '0;
      load_rd_valid <= 1'b0;
    end
    else begin
      if (load_go) begin
        load_pointer <= load_pick + LOAD_W'(1);
      end
      load_rd_valid <= load_go;
    end
  end

  always_ff @(posedge clk_root) begin
    if (load_go) begin
      load_rd <= load_pick;
      load_rd_check <= ~load_pick[0] & check_q[load_pick[LOAD_W-1:1]];
      load_rd_slot <= load_pick_slot;
    end
  end

  // A command and a macro load share one path into the address registers. The command wins,
  // and a load that loses is needed again.
  assign fill_addr = alloc_valid ? alloc_addr : addr_rdata[45:0];
  assign load_fill = load_rd_valid & ~load_rd_check & ~alloc_valid;

  // A landed word is compared with the candidate in place when it lands, which may be a later
  // one than it was read for. The result is true of that candidate, and its move clears it.
  assign check_land = load_rd_valid & load_rd_check;
  assign check_addr = wr_line_addr[load_rd[LOAD_W-1:1]];
  assign landed_differs = (addr_rdata[45:0] != check_addr);

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      check_hit[c] = check_land & (load_rd[LOAD_W-1:1] == CHAN_W'(c)) & wr_addr_ok[c] & ~advance[c];
    end
  end

  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      line_differs <= '0;
      same_found <= '0;
    end
    else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (advance[c]) begin
          line_differs[c] <= '0;
          same_found[c] <= 1'b0;
        end
        else if (check_hit[c] & landed_differs) begin
          line_differs[c][load_rd_slot] <= 1'b1;
        end
        else if (check_hit[c]) begin
          same_found[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_root) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (check_hit[c] & ~landed_differs) begin
        same_slot[c] <= load_rd_slot;
      end
    end
  end

  assign addr_ce = addr_wr_valid | load_go;
  assign addr_addr = addr_wr_valid ? addr_wr_buf : 8'({load_pick[LOAD_W-1:1], load_pick_slot});

  cxb_sram_256x64 u_addr (
    .clk   (clk_root),
    .ce    (addr_ce),
    .we    (addr_wr_valid),
    .addr  (addr_addr),
    .wdata ({18'd0, addr_wr_addr}),
    .rdata (addr_rdata)
  );

  // bank scheduler
  // writes from the west take a bank first. Consecutive west beats alternate banks, so
  // a packer read finds its bank free in one of the last two root cycles of its half cycle.
  // Reads wait for those two cycles, because the packer takes the data that lands from
  // them at the following half edge, and in a half cycle that a disagreeing div_sync
  // pulse lengthens an earlier read would overwrite data that the packer still holds.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = beat_wr_valid & (beat_wr_bank == 1'(b));
      bank_read[b] = bank_rd_valid[b] & ~bank_write[b] & (half_ahead | (half_en & ~bank_served[b]));
      bank_addr[b] = bank_write[b] ? beat_wr_buf : bank_rd_buf[b];
    end
  end

  always_ff @(posedge clk_root) begin
    if (rst_half) begin
      bank_served <= '0;
      bank_taken <= '0;
    end
    else begin
      bank_served <= bank_read & {2{half_ahead}};
      bank_taken <= bank_read;
    end
  end

  always_ff @(posedge clk_root) begin
    if (bank_taken[0]) begin
      bank_rd_data[0] <= {data_rdata[1], data_rdata[0]};
    end
    if (bank_taken[1]) begin
      bank_rd_data[1] <= {data_rdata[3], data_rdata[2]};
    end
  end

  cxb_sram_256x128 u_wdata0 (
    .clk   (clk_root),
    .ce    (bank_write[0] | bank_read[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (beat_wr_data[127:0]),
    .rdata (data_rdata[0])
  );

  cxb_sram_256x128 u_wdata1 (
    .clk   (clk_root),
    .ce    (bank_write[0] | bank_read[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (beat_wr_data[255:128]),
    .rdata (data_rdata[1])
  );

  cxb_sram_256x128 u_wdata2 (
    .clk   (clk_root),
    .ce    (bank_write[1] | bank_read[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (beat_wr_data[127:0]),
    .rdata (data_rdata[2])
  );

  cxb_sram_256x128 u_wdata3 (
    .clk   (clk_root),
    .ce    (bank_write[1] | bank_read[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (beat_wr_data[255:128]),
    .rdata (data_rdata[3])
  );

  // The assertions judge nothing until the synchronized resets that they read have acted once, so a
  // start from random register state is not judged before reset. The flags feed only
  // assertions, and synthesis drops them with the assertions.
  logic root_reset_seen = 1'b0;
  logic half_reset_seen = 1'b0;
  always_ff @(posedge clk_root) begin
    if (rst_root) root_reset_seen <= 1'b1;
    if (rst_half) half_reset_seen <= 1'b1;
  end

  // line addresses as written, for the same-line checks below. Like the flags, the copy feeds
  // only assertions, and synthesis drops it.
  logic [45:0] line_shadow [256];
  always_ff @(posedge clk_root) begin
    if (addr_wr_valid) line_shadow[addr_wr_buf] <= addr_wr_addr;
  end

  // same-line checks
  always_ff @(posedge clk_root) begin
    if (~rst_root & root_reset_seen) begin
      assert (~load_rd_valid | (addr_rdata[45:0] == line_shadow[{load_rd[LOAD_W-1:1], load_rd_slot}]))
        else $error("address word of buffer %0d differs from the address written", {load_rd[LOAD_W-1:1], load_rd_slot});
    end
    if (~rst_root & root_reset_seen & half_reset_seen) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        assert (~cand_wr[c] | (wr_line_addr[c] == line_shadow[c*RING + int'(next_wr[c])]))
          else $error("write candidate of channel %0d offered with another line's address", c);
        for (int s = 0; s < RING; s++) begin
          assert (~(cand_wr[c] & buf_out[c*RING+s] & (SLOT_W'(s) != next_wr[c])
                    & (line_shadow[c*RING+s] == wr_line_addr[c])))
            else $error("write on channel %0d offered while buffer %0d holds its line without an NDR", c, c*RING+s);
          assert (~(cand_wr_next[c] & buf_out[c*RING+s] & (SLOT_W'(s) != next_wr[c])
                    & (line_shadow[c*RING+s] == wr_line_addr[c] + 46'd1)))
            else $error("next write on channel %0d offered while buffer %0d holds its line without an NDR", c, c*RING+s);
          assert (~(wr_addr_ok[c] & buf_out[c*RING+s] & line_differs[c][s] & (line_shadow[c*RING+s] == wr_line_addr[c])))
            else $error("buffer %0d marked as another line than the candidate of channel %0d, which it holds", c*RING+s, c);
        end
        assert (~(wr_addr_ok[c] & same_wait[c] & (line_shadow[c*RING + int'(same_slot[c])] != wr_line_addr[c])))
          else $error("channel %0d waits for buffer %0d, which holds another line", c, c*RING + int'(same_slot[c]));
      end
    end
  end

  // ordering checks
  always_ff @(posedge clk_root) begin
    // the upper bits of an address word are written as zero
    if (~rst_root & root_reset_seen) begin
      assert (~(|load_used) | (addr_rdata[63:46] == '0))
        else $error("address word read back with nonzero upper bits");
    end
    if (~rst_half & half_reset_seen) begin
      for (int b = 0; b < 2; b++) begin
        assert (~(bank_rd_valid[b] & half_en & ~bank_served[b] & bank_write[b]))
          else $error("bank %0d read missed its half cycle", b);
      end
    end
    if (~rst_root & root_reset_seen) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        assert (~(issued[c] & ~(has_wr[c] & ~wr_is_read[c] & wr_is_done[c] & wr_addr_ok[c])))
          else $error("write issued on channel %0d without a complete line", c);
        assert (~(read_issued[c] & ~(tail_valid[c] & tail_read[c])))
          else $error("read issued on channel %0d without a read at the ring tail", c);
        assert (~(read_issued[c] & read_all[c]))
          else $error("read issued on channel %0d after every line of its entry had issued", c);
      end
    end
    // every load behind a register gate opens the gate in the same cycle
    if (~rst_root & root_reset_seen) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        for (int s = 0; s < RING; s++) begin
          assert (entry_write[c] | ~((alloc_hit[c] & alloc_mask[s]) | (done_chan_hit[c] & done_slot[s])
                                     | (drop_chan_hit[c] & drop_mask[s])
                                     | (addr_wr_valid & (addr_wr_buf == 8'(c*RING+s)))))
            else $error("entry %0d of channel %0d loaded behind a closed gate", s, c);
        end
        assert (wr_line_load[c] | ~(wr_fill_cmd[c] | issued[c] | (wr_load_hit[c] & ~skip[c])))
          else $error("write line address of channel %0d loaded behind a closed gate", c);
        assert (rd_line_load[c] | ~(rd_fill_cmd[c] | ((read_issued[c] | rd_load_hit[c]) & ~free_now[c])))
          else $error("read line address of channel %0d loaded behind a closed gate", c);
      end
    end
  end

endmodule
