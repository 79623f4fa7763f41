module cxb_rob #(
  parameter int NUM_CHANNELS = 32
) (
  input  logic                                clk_root,
  input  logic                                clk_half,
  input  logic                                rst_root,
  input  logic                                rst_half,
  input  logic                                half_first,
  input  logic                                half_en,
  input  logic                                half_in_reset,
  input  logic                                scan_en,

  input  logic                                rd_issue,
  input  logic [6:0]                          rd_issue_tag,
  input  logic [4:0]                          rd_issue_chan,
  output logic [NUM_CHANNELS-1:0]             tag_ok,
  output logic [NUM_CHANNELS-1:0][6:0]        tag_next,

  input  logic                                drs_valid,
  input  logic [6:0]                          drs_tag,
  input  logic                                drs_poison,
  input  logic [511:0]                        drs_data,

  output logic [NUM_CHANNELS-1:0]             head_ready,
  output logic [NUM_CHANNELS-1:0][6:0]        head_tag,
  output logic [127:0]                        tag_err,
  output logic [127:0]                        tag_poison,
  input  logic                                pop_valid,
  input  logic [4:0]                          pop_chan,
  input  logic [6:0]                          pop_tag,
  input  logic                                line_rd_valid,
  input  logic                                line_rd_beat,
  input  logic [6:0]                          line_rd_tag,
  output logic [255:0]                        line_rd_data
);

  localparam int RESERVE = 64 / NUM_CHANNELS;
  localparam logic [4:0] SHARED_CAP = 5'd16;

  // tag state, root domain
  // these bits take no plain reset. a root reset frees every tag that has its line and
  // turns outstanding tags into orphans, freed by their late DRS. a half reset ends every
  // outstanding read as a lost line, because the link layer drops its responses.
  logic [127:0] busy;
  logic [127:0] outstanding;
  logic [127:0] orphan;
  logic [127:0] ready;
  logic [127:0] lost;
  logic [127:0] pending;
  logic [127:0] outstanding_next;
  logic [127:0] issue_vec;
  logic [127:0] set_vec;
  logic [127:0] free_vec;
  logic [127:0][6:0] successor;

  logic         issue;
  logic         write_first;
  logic         write_second;

  logic [NUM_CHANNELS-1:0]      head_valid;
  logic [NUM_CHANNELS-1:0][6:0] tail;
  logic [NUM_CHANNELS-1:0][4:0] shared_count;
  logic [NUM_CHANNELS-1:0]      push_here;
  logic [NUM_CHANNELS-1:0]      pop_here;
  logic [NUM_CHANNELS-1:0]      empties;
  logic [NUM_CHANNELS-1:0]      kept;
  logic                         link_push;
  logic [6:0]                   issue_tail;
  logic                         empty_push;
  logic [15:0]                  successor_load;

  logic         pop1_valid;
  logic [4:0]   pop1_chan;
  logic [6:0]   pop1_tag;
  logic         pop2_valid;
  logic [4:0]   pop2_chan;
  logic [6:0]   refresh_tag;
  logic [6:0]   pop_successor;
  logic         refresh_ready;

  // tag offer, half domain
  logic [63:0]  shared_free;
  logic         shared_found;
  logic [5:0]   shared_pick;
  logic         shared_prev_valid;
  logic [5:0]   shared_prev;
  logic [NUM_CHANNELS-1:0]      offer_ok;
  logic [NUM_CHANNELS-1:0][6:0] offer_tag;

  // macros
  logic [1:0]   first_write;
  logic [1:0]   first_read;
  logic [1:0]   second_write;
  logic [1:0]   second_read;
  logic [5:0]   first_addr;
  logic [5:0]   second_addr;
  logic [1:0][255:0] first_data;
  logic [1:0][255:0] second_data;
  logic         read_beat;
  logic         read_pair;

  // events
  // half-domain events act once: issue and beat 0 write in the first root cycle of the
  // half cycle, beat 1 write and the ready bit in the second
  assign issue = half_first & rd_issue;
  assign write_first = half_first & drs_valid;
  assign write_second = half_en & drs_valid;

  always_comb begin
    issue_vec = '0;
    set_vec = '0;
    free_vec = '0;
    issue_vec[rd_issue_tag] = issue;
    set_vec[drs_tag] = write_second;
    free_vec[pop1_tag] = pop1_valid;
  end

  // tag state
  assign pending = outstanding | issue_vec;
  assign lost = half_in_reset ? (pending & ~orphan) : '0;
  assign outstanding_next = pending & ~set_vec & {128{~half_in_reset}};

  // A DRS taken in the first half cycle of a half reset sets its bit in the second root
  // cycle, after the reset has cleared outstanding and freed the orphans. Only an outstanding
  // tag is made ready, so a freed tag never comes back with its ready bit set.
  always_ff @(posedge clk_root) begin
    outstanding <= outstanding_next;
    if (rst_root) begin
      busy <= outstanding_next;
      orphan <= outstanding_next;
      ready <= '0;
    end
    else begin
      busy <= (busy | issue_vec) & ~free_vec & ~(set_vec & orphan) & ~({128{half_in_reset}} & orphan);
      orphan <= orphan & outstanding_next;
      ready <= (ready & ~free_vec) | (set_vec & outstanding & ~orphan) | lost;
    end
  end

  always_ff @(posedge clk_root) begin
    tag_err <= (tag_err & ~issue_vec) | (set_vec & {128{drs_poison}}) | lost;
    tag_poison <= (tag_poison & ~issue_vec) | (set_vec & {128{drs_poison}});
  end

  // tag lists
  // the lists are kept in the root domain beside the egress, so a pop moves the head one
  // cycle after the pick with no crossing, and a half reset leaves them intact.
  always_comb begin
    issue_tail = '0;
    link_push = 1'b0;
    empty_push = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      push_here[c] = issue & ~rst_root & (rd_issue_chan == 5'(c));
      pop_here[c] = pop1_valid & (pop1_chan == 5'(c));
      empties[c] = pop_here[c] & (pop1_tag == tail[c]);
      kept[c] = head_valid[c] & ~empties[c];
      issue_tail = issue_tail | (push_here[c] ? tail[c] : 7'd0);
      link_push = link_push | (push_here[c] & kept[c]);
      empty_push = empty_push | (push_here[c] & empties[c]);
    end
  end

  assign pop_successor = successor[pop1_tag];

  // successors behind a clock gate for each block of 8 tags
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      successor_load[b] = link_push & (issue_tail[6:3] == 4'(b));
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_successor
    logic            successor_clk;
    logic [7:0][6:0] successor_q;

    cxb_register_gate u_gate (
      .clk         (clk_root),
      .enable      (successor_load[b]),
      .test_enable (scan_en),
      .gclk        (successor_clk)
    );

    always_ff @(posedge successor_clk) begin
      for (int t = 0; t < 8; t++) begin
        if (link_push & (issue_tail == 7'(8*b+t))) begin
          successor_q[t] <= rd_issue_tag;
        end
      end
    end

    assign successor[8*b +: 8] = successor_q;
  end

  always_ff @(posedge clk_root) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst_root) begin
        head_valid[c] <= 1'b0;
      end
      else if (push_here[c]) begin
        head_valid[c] <= 1'b1;
      end
      else if (pop_here[c]) begin
        head_valid[c] <= ~empties[c];
      end

      if (push_here[c] && !kept[c]) begin
        head_tag[c] <= rd_issue_tag;
      end
      else if (pop_here[c] && !empties[c]) begin
        head_tag[c] <= pop_successor;
      end

      if (push_here[c]) begin
        tail[c] <= rd_issue_tag;
      end
    end
  end

  // shared pool use per channel
  always_ff @(posedge clk_root) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst_root) begin
        shared_count[c] <= 5'd0;
      end
      else begin
        shared_count[c] <= shared_count[c] + {4'd0, push_here[c] & rd_issue_tag[6]} - {4'd0, pop_here[c] & pop1_tag[6]};
      end
    end
  end

  // pop pipeline
  // the head moves one cycle after the pop and its ready bit is read one cycle later.
  // the channel shows not ready until then, so one line is never picked twice.
  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      pop1_valid <= 1'b0;
      pop2_valid <= 1'b0;
    end
    else begin
      pop1_valid <= pop_valid;
      pop2_valid <= pop1_valid;
    end
  end

  always_ff @(posedge clk_root) begin
    pop1_chan <= pop_chan;
    pop1_tag <= pop_tag;
    pop2_chan <= pop1_chan;
    refresh_tag <= empty_push ? rd_issue_tag : pop_successor;
  end

  assign refresh_ready = ready[refresh_tag] | (write_second & (drs_tag == refresh_tag)) | half_in_reset;

  always_ff @(posedge clk_root) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst_root) begin
        head_ready[c] <= 1'b0;
      end
      else if ((pop_valid && pop_chan == 5'(c)) || pop_here[c]) begin
        head_ready[c] <= 1'b0;
      end
      else if (pop2_valid && pop2_chan == 5'(c)) begin
        head_ready[c] <= head_valid[c] & refresh_ready;
      end
      else if (head_valid[c] && ((write_second && head_tag[c] == drs_tag) || half_in_reset)) begin
        head_ready[c] <= 1'b1;
      end
    end
  end

  // tag offer
  // an offer never repeats the tag offered at the edge before, because the packer may
  // issue that tag at this edge and busy shows it only one root cycle later.
  always_comb begin
    shared_free = ~busy[127:64];
    if (shared_prev_valid) begin
      shared_free[shared_prev] = 1'b0;
    end
    shared_found = |shared_free;
    shared_pick = '0;
    for (int s = 63; s >= 0; s--) begin
      if (shared_free[s]) begin
        shared_pick = 6'(s);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      logic reserve_found;
      logic [6:0] reserve_pick;
      logic [5:0] shared_use;
      reserve_found = 1'b0;
      reserve_pick = '0;
      for (int i = RESERVE - 1; i >= 0; i--) begin
        if (!busy[c*RESERVE+i] && !(tag_ok[c] && tag_next[c] == 7'(c*RESERVE+i))) begin
          reserve_found = 1'b1;
          reserve_pick = 7'(c*RESERVE+i);
        end
      end
      shared_use = {1'b0, shared_count[c]} + {5'd0, tag_ok[c] & tag_next[c][6]};
      offer_ok[c] = reserve_found | (shared_found & (shared_use < {1'b0, SHARED_CAP}));
      offer_tag[c] = reserve_found ? reserve_pick : {1'b1, shared_pick};
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      tag_ok <= '0;
      shared_prev_valid <= 1'b0;
    end
    else begin
      tag_ok <= offer_ok & {NUM_CHANNELS{~rst_root}};
      shared_prev_valid <= shared_found;
    end
  end

  always_ff @(posedge clk_half) begin
    tag_next <= offer_tag;
    shared_prev <= shared_pick;
  end

  // read-line macros
  // writes take beat 0 in first cycles and beat 1 in second cycles, reads the other way
  // round, so a write and a read never meet on one macro.
  assign first_addr = half_first ? drs_tag[6:1] : line_rd_tag[6:1];
  assign second_addr = half_en ? drs_tag[6:1] : line_rd_tag[6:1];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      first_write[p] = write_first & (drs_tag[0] == 1'(p));
      second_write[p] = write_second & (drs_tag[0] == 1'(p));
      first_read[p] = line_rd_valid & ~line_rd_beat & (line_rd_tag[0] == 1'(p));
      second_read[p] = line_rd_valid & line_rd_beat & (line_rd_tag[0] == 1'(p));
    end
  end

  cxb_sram_64x256 u_line0a (
    .clk   (clk_root),
    .ce    (first_write[0] | first_read[0]),
    .we    (first_write[0]),
    .addr  (first_addr),
    .wdata (drs_data[255:0]),
    .rdata (first_data[0])
  );

  cxb_sram_64x256 u_line0b (
    .clk   (clk_root),
    .ce    (second_write[0] | second_read[0]),
    .we    (second_write[0]),
    .addr  (second_addr),
    .wdata (drs_data[511:256]),
    .rdata (second_data[0])
  );

  cxb_sram_64x256 u_line1a (
    .clk   (clk_root),
    .ce    (first_write[1] | first_read[1]),
    .we    (first_write[1]),
    .addr  (first_addr),
    .wdata (drs_data[255:0]),
    .rdata (first_data[1])
  );

  cxb_sram_64x256 u_line1b (
    .clk   (clk_root),
    .ce    (second_write[1] | second_read[1]),
    .we    (second_write[1]),
    .addr  (second_addr),
    .wdata (drs_data[511:256]),
    .rdata (second_data[1])
  );

  always_ff @(posedge clk_root) begin
    if (line_rd_valid) begin
      read_beat <= line_rd_beat;
      read_pair <= line_rd_tag[0];
    end
  end

  assign line_rd_data = read_beat ? second_data[read_pair] : first_data[read_pair];

  // The assertions judge nothing until the synchronized resets of both domains have acted once, so a
  // start from random register state is not judged before reset. The flags feed only
  // assertions, and synthesis drops them with the assertions.
  logic root_reset_seen = 1'b0;
  always_ff @(posedge clk_root) begin
    if (rst_root) root_reset_seen <= 1'b1;
  end

  logic half_reset_seen = 1'b0;
  always_ff @(posedge clk_half) begin
    if (rst_half) half_reset_seen <= 1'b1;
  end

  // ordering and reuse rules
  always_ff @(posedge clk_root) begin
    if (!rst_root && root_reset_seen && half_reset_seen) begin
      assert (!(issue && busy[rd_issue_tag]));
      assert (!(issue && pop1_valid && pop1_tag == rd_issue_tag));
      assert (!(write_second && !half_in_reset && !outstanding[drs_tag]));
      assert ((ready & ~busy) == '0);
      assert ((first_write & first_read) == 2'b00);
      assert ((second_write & second_read) == 2'b00);
      // a beat read never falls in a cycle that gives its macros the DRS address
      assert (!(line_rd_valid && !line_rd_beat && half_first));
      assert (!(line_rd_valid && line_rd_beat && half_en));
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        assert (shared_count[c] <= SHARED_CAP);
        assert (!(pop_valid && pop_chan == 5'(c) && (!head_ready[c] || head_tag[c] != pop_tag)));
      end
    end
  end

endmodule
