module cxb_packer #(
  parameter int NUM_CHANNELS = 32
) (
  input  logic                          clk_half,
  input  logic                          rst_half,
  input  logic                          scan_en,

  output logic                          cxl_m2s_valid,
  output logic [527:0]                  cxl_m2s_flit,
  input  logic [1:0]                    cxl_m2s_req_crd,
  input  logic [1:0]                    cxl_m2s_rwd_crd,
  input  logic                          link_ready,

  input  logic                          root_hold,
  input  logic [NUM_CHANNELS-1:0]       cand_wr,
  input  logic [NUM_CHANNELS-1:0]       cand_wr_next,
  input  logic [NUM_CHANNELS-1:0]       cand_rd,
  input  logic [NUM_CHANNELS-1:0][7:0]  wr_buf,
  input  logic [NUM_CHANNELS-1:0][45:0] wr_addr,
  input  logic [NUM_CHANNELS-1:0][45:0] rd_addr,

  output logic [1:0]                    wr_issue,
  output logic [1:0][4:0]               wr_issue_chan,
  output logic [1:0][45:0]              wr_issue_next,
  output logic                          rd_issue,
  output logic [4:0]                    rd_issue_chan,
  output logic [6:0]                    rd_issue_tag,
  output logic [45:0]                   rd_issue_next,
  output logic [255:0]                  buf_out,
  output logic [NUM_CHANNELS-1:0]       chan_busy,

  output logic [1:0]                    bank_rd_valid,
  output logic [1:0][7:0]               bank_rd_buf,
  input  logic [1:0][255:0]             bank_rd_data,

  input  logic [NUM_CHANNELS-1:0]       tag_ok,
  input  logic [NUM_CHANNELS-1:0][6:0]  tag_next,

  input  logic [1:0]                    ndr_valid,
  input  logic [1:0][7:0]               ndr_buf,

  input  logic                          clr_credit_tgl,
  output logic                          clr_credit_done,
  output logic                          credit_overflow
);

  localparam int N = NUM_CHANNELS;
  localparam int RING = 256 / NUM_CHANNELS;
  localparam int CHAN_W = $clog2(NUM_CHANNELS);

  // data slot store: slots requested from the banks and not yet sent
  localparam int STORE = 8;
  localparam int STORE_W = 3;

  // headers sent ahead of their data, in lines
  localparam int AHEAD = 4;

  localparam logic [3:0] OP_MEMRD = 4'd1;
  localparam logic [3:0] OP_MEMWR = 4'd2;

  // link state and credits
  logic       active;
  logic       go;
  logic       req_ok;
  logic       rwd_one;
  logic       rwd_two;

  // candidates
  logic [N-1:0]      wr_cand_q;
  logic [N-1:0]      wr_next_q;
  logic [N-1:0]      rd_cand_q;
  logic [N-1:0]      wr_mask;
  logic [N-1:0]      rd_mask;
  logic [CHAN_W-1:0] wr_ptr;
  logic [CHAN_W-1:0] rd_ptr;

  // choice
  logic [N-1:0]      wr_req;
  logic [N-1:0]      rd_req;
  logic [1:0][N-1:0] wr_grant;
  logic [N-1:0]      wr_first;
  logic [N-1:0]      wr_second;
  logic [N-1:0]      rd_grant;
  logic              wr_first_any;
  logic              wr_second_any;
  logic              rd_any;
  logic [2:0]        room;
  logic              take_rd;
  logic              take_w0;
  logic              take_w1;
  logic [N-1:0]      w0_hot;
  logic [N-1:0]      w1_hot;
  logic [7:0]        w0_buf;
  logic [7:0]        w1_buf;
  logic [45:0]       w0_addr;
  logic [45:0]       w1_addr;
  logic [6:0]        r_tag;
  logic [45:0]       r_addr;
  logic [CHAN_W-1:0] w0_chan;
  logic [CHAN_W-1:0] w1_chan;
  logic [CHAN_W-1:0] r_chan;
  logic [1:0][63:0]  msg_next;
  logic [1:0]        line_valid;
  logic [1:0][7:0]   line_buf;
  logic [1:0]        line_count;

  // header stage
  logic             hdr_any;
  logic             hdr_live;
  logic [1:0]       wr_chosen;
  logic             rd_chosen;
  logic [1:0][63:0] hdr_msg;
  logic [1:0][45:0] wr_issue_addr;
  logic [45:0]      rd_issue_addr;

  // lines with a header and incomplete data
  logic [2:0] ahead;

  // line queue for bank reads
  logic [3:0][7:0] queue;
  logic [2:0]      queue_count;
  logic            queue_half;
  logic [5:0][7:0] lines_all;
  logic [2:0]      lines_total;
  logic [3:0]      half_lines;
  logic [1:0]      req_count;
  logic [1:0]      pops;
  logic [2:0]      queue_after;

  // arrivals
  logic [1:0] arrive_count;
  logic       arrive_bank;
  logic [1:0] land_count;
  logic       land_bank;

  // slot store
  logic [STORE-1:0][127:0] store;
  logic [STORE_W-1:0]      store_rd;
  logic [STORE_W-1:0]      store_wr;
  logic [STORE_W-1:0]      store_count;
  logic [STORE-1:0]        store_load;
  logic [STORE_W:0]        pledged;
  logic [STORE_W:0]        pledged_after;

  // flit assembly
  logic [3:0][127:0] arrival;
  logic [2:0]        arrival_count;
  logic [STORE_W:0]  avail;
  logic [2:0]        cap;
  logic [2:0]        sent;
  logic [3:0][127:0] stream;
  logic [1:0]        phase;
  logic [2:0]        phase_sum;
  logic              line_end;
  logic [STORE_W:0]  next_avail;
  logic [2:0]        next_sent;
  logic [1:0]        hdr_lines;
  logic              next_end;
  logic [2:0]        ahead_net;
  logic [527:0]      flit_next;
  logic [3:0]        data_mask;

  function automatic logic [STORE_W-1:0] wrap(input logic [STORE_W:0] value);
    return (value >= (STORE_W+1)'(STORE)) ? STORE_W'(value - (STORE_W+1)'(STORE)) : STORE_W'(value);
  endfunction

  function automatic logic [1:0] add_sat(input logic [1:0] a, input logic [1:0] b);
    return (a[1] | b[1] | (a[0] & b[0])) ? 2'd2 : (a | b);
  endfunction

  // prefix count, saturated at two, of the requests below each channel. Entry N is
  // the total. It is a log-depth network, so both picks over all channels close in
  // one cycle.
  function automatic logic [N:0][1:0] rank(input logic [N-1:0] request);
    logic [N-1:0][1:0] sum;
    logic [N:0][1:0]   prior;
    for (int i = 0; i < N; i++) begin
      sum[i] = {1'b0, request[i]};
    end
    for (int d = 1; d < N; d = d * 2) begin
      for (int i = N-1; i >= d; i--) begin
        sum[i] = add_sat(sum[i], sum[i-d]);
      end
    end
    prior[0] = 2'd0;
    for (int i = 1; i <= N; i++) begin
      prior[i] = sum[i-1];
    end
    return prior;
  endfunction

  // first and second request at or after the pointer, wrapping around
  function automatic logic [1:0][N-1:0] pick(input logic [N-1:0] request, input logic [CHAN_W-1:0] pointer);
    logic [N-1:0]      upper;
    logic [N:0][1:0]   prior_upper;
    logic [N:0][1:0]   prior_lower;
    logic [1:0]        lower_rank;
    logic [1:0][N-1:0] grant;
    for (int j = 0; j < N; j++) begin
      upper[j] = (CHAN_W'(j) >= pointer);
    end
    prior_upper = rank(request & upper);
    prior_lower = rank(request & ~upper);
    for (int j = 0; j < N; j++) begin
      lower_rank = add_sat(prior_upper[N], prior_lower[j]);
      for (int p = 0; p < 2; p++) begin
        grant[p][j] = (request[j] & upper[j] & (prior_upper[j] == 2'(p)))
                    | (request[j] & ~upper[j] & (lower_rank == 2'(p)));
      end
    end
    return grant;
  endfunction

  function automatic logic [N-1:0] pick_one(input logic [N-1:0] request, input logic [CHAN_W-1:0] pointer);
    logic [N-1:0] upper;
    logic [N-1:0] upper_before;
    logic [N-1:0] lower_before;
    logic         upper_any;
    logic [N-1:0] grant;
    for (int j = 0; j < N; j++) begin
      upper[j] = (CHAN_W'(j) >= pointer);
    end
    upper_any = |(request & upper);
    for (int j = 0; j < N; j++) begin
      upper_before[j] = |(request & upper & ((N'(1) << j) - N'(1)));
      lower_before[j] = |(request & ~upper & ((N'(1) << j) - N'(1)));
      grant[j] = request[j] & (upper[j] ? ~upper_before[j] : (~upper_any & ~lower_before[j]));
    end
    return grant;
  endfunction

  function automatic logic [CHAN_W-1:0] encode(input logic [N-1:0] hot);
    logic [CHAN_W-1:0] index;
    index = '0;
    for (int j = 0; j < N; j++) begin
      if (hot[j]) begin
        index = index | CHAN_W'(j);
      end
    end
    return index;
  endfunction

  // link boundary
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      active <= 1'b0;
    end
    else begin
      active <= 1'b1;
    end
  end

  // a header chosen in one cycle leaves at the end of the next, and only if go holds
  // there. The link layer lowers its ready only while the half reset is asserted, so a
  // header that cannot leave is dropped, and that reset clears the rest of its choice.
  assign go = active & link_ready & ~rst_half;
  assign hdr_live = hdr_any & go;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      wr_cand_q <= '0;
      wr_next_q <= '0;
      rd_cand_q <= '0;
    end
    else begin
      wr_cand_q <= cand_wr;
      wr_next_q <= cand_wr_next;
      rd_cand_q <= cand_rd;
    end
  end

  // flit data: store slots first, then the bank data that lands this cycle
  always_comb begin
    arrival_count = {land_count, 1'b0};
    if (land_bank) begin
      arrival[0] = bank_rd_data[1][127:0];
      arrival[1] = bank_rd_data[1][255:128];
      arrival[2] = bank_rd_data[0][127:0];
      arrival[3] = bank_rd_data[0][255:128];
    end
    else begin
      arrival[0] = bank_rd_data[0][127:0];
      arrival[1] = bank_rd_data[0][255:128];
      arrival[2] = bank_rd_data[1][127:0];
      arrival[3] = bank_rd_data[1][255:128];
    end
    avail = (STORE_W+1)'(store_count) + (STORE_W+1)'(arrival_count);
    cap = hdr_any ? 3'd3 : 3'd4;
    if (~go) begin
      sent = 3'd0;
    end
    else if (avail < (STORE_W+1)'(cap)) begin
      sent = 3'(avail);
    end
    else begin
      sent = cap;
    end
    for (int i = 0; i < 4; i++) begin
      stream[i] = '0;
      if (STORE_W'(i) < store_count) begin
        stream[i] = store[wrap((STORE_W+1)'(store_rd) + (STORE_W+1)'(i))];
      end
      else begin
        for (int j = 0; j < 4; j++) begin
          if (STORE_W'(j) == STORE_W'(i) - store_count) begin
            stream[i] = arrival[j];
          end
        end
      end
    end
    phase_sum = {1'b0, phase} + sent;
    line_end = phase_sum[2];

    // the flit after this one sends at least three slots of what it will hold, so a
    // line that it is sure to finish is not counted against the lines ahead.
    next_avail = avail - (STORE_W+1)'(sent) + (STORE_W+1)'({arrive_count, 1'b0});
    next_sent = (next_avail < (STORE_W+1)'(3)) ? 3'(next_avail) : 3'd3;
    next_end = ({1'b0, phase_sum[1:0]} + next_sent) >= 3'd4;
  end

  always_comb begin
    flit_next = '0;
    data_mask = '0;
    flit_next[0] = hdr_live;
    if (hdr_live) begin
      flit_next[16 +: 128] = {hdr_msg[1], hdr_msg[0]};
      for (int i = 1; i < 4; i++) begin
        if (3'(i) <= sent) begin
          data_mask[i] = 1'b1;
          flit_next[16 + 128*i +: 128] = stream[i-1];
        end
      end
    end
    else begin
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < sent) begin
          data_mask[i] = 1'b1;
          flit_next[16 + 128*i +: 128] = stream[i];
        end
      end
    end
    flit_next[4:1] = data_mask;
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      cxl_m2s_valid <= 1'b0;
    end
    else begin
      cxl_m2s_valid <= go & (hdr_any | (sent != 3'd0));
    end
  end

  always_ff @(posedge clk_half) begin
    cxl_m2s_flit <= flit_next;
  end

  // slot store, behind a clock gate for each entry
  always_comb begin
    for (int e = 0; e < STORE; e++) begin
      store_load[e] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if ((3'(j) < arrival_count) & (wrap((STORE_W+1)'(store_wr) + (STORE_W+1)'(j)) == STORE_W'(e))) begin
          store_load[e] = 1'b1;
        end
      end
    end
  end

  for (genvar e = 0; e < STORE; e++) begin : g_store
    logic         store_clk;
    logic [127:0] store_q;

    cxb_register_gate u_gate (
      .clk         (clk_half),
      .enable      (store_load[e]),
      .test_enable (scan_en),
      .gclk        (store_clk)
    );

    // the gate opens exactly when a slot lands here, so the entry takes that slot and needs no hold path
    logic [127:0] store_next;

    always_comb begin
      store_next = arrival[0];
      for (int j = 1; j < 4; j++) begin
        if ((3'(j) < arrival_count) & (wrap((STORE_W+1)'(store_wr) + (STORE_W+1)'(j)) == STORE_W'(e))) begin
          store_next = arrival[j];
        end
      end
    end

    always_ff @(posedge store_clk) begin
      store_q <= store_next;
    end

    assign store[e] = store_q;
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      store_rd <= '0;
      store_wr <= '0;
      store_count <= '0;
      phase <= '0;
    end
    else begin
      store_wr <= wrap((STORE_W+1)'(store_wr) + (STORE_W+1)'(arrival_count));
      store_rd <= wrap((STORE_W+1)'(store_rd) + (STORE_W+1)'(sent));
      store_count <= STORE_W'(avail - (STORE_W+1)'(sent));
      phase <= phase_sum[1:0];
    end
  end

  // bank read requests
  // half lines are read in stream order, beat 0 then beat 1 of each line, so the two
  // reads of one half cycle are always one in each bank.
  always_comb begin
    // lines chosen in this cycle join the queue view, so their reads can start at once
    lines_all = '0;
    for (int i = 0; i < 6; i++) begin
      if (3'(i) < queue_count) begin
        lines_all[i] = queue[i % 4];
      end
      else if (3'(i) == queue_count) begin
        lines_all[i] = line_buf[0];
      end
      else if (3'(i) == queue_count + 3'd1) begin
        lines_all[i] = line_buf[1];
      end
    end
    lines_total = queue_count + 3'(line_count);
    half_lines = {lines_total, 1'b0} - 4'(queue_half);
    pledged_after = pledged - (STORE_W+1)'(sent);
    if ((half_lines >= 4'd2) & (pledged_after + (STORE_W+1)'(4) <= (STORE_W+1)'(STORE))) begin
      req_count = 2'd2;
    end
    else if ((half_lines != 4'd0) & (pledged_after + (STORE_W+1)'(2) <= (STORE_W+1)'(STORE))) begin
      req_count = 2'd1;
    end
    else begin
      req_count = 2'd0;
    end
    if (req_count == 2'd2) begin
      pops = 2'd1;
    end
    else if ((req_count == 2'd1) & queue_half) begin
      pops = 2'd1;
    end
    else begin
      pops = 2'd0;
    end
    queue_after = lines_total - 3'(pops);
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      bank_rd_valid <= '0;
      arrive_count <= '0;
      land_count <= '0;
      queue_count <= '0;
      queue_half <= 1'b0;
      pledged <= '0;
    end
    else begin
      bank_rd_valid[0] <= (req_count == 2'd2) | ((req_count == 2'd1) & ~queue_half);
      bank_rd_valid[1] <= (req_count == 2'd2) | ((req_count == 2'd1) & queue_half);
      arrive_count <= req_count;
      land_count <= arrive_count;
      pledged <= pledged_after + (STORE_W+1)'({req_count, 1'b0});
      if (req_count == 2'd1) begin
        queue_half <= ~queue_half;
      end
      queue_count <= queue_after;
    end
  end

  always_ff @(posedge clk_half) begin
    arrive_bank <= queue_half;
    land_bank <= arrive_bank;
    bank_rd_buf[0] <= queue_half ? lines_all[1] : lines_all[0];
    bank_rd_buf[1] <= lines_all[0];
    for (int q = 0; q < 4; q++) begin
      queue[q] <= (pops != 2'd0) ? lines_all[q+1] : lines_all[q];
    end
  end

  // credits
  cxb_m2s_credits u_credits (
    .clk_half        (clk_half),
    .rst_half        (rst_half),
    .cxl_m2s_req_crd (cxl_m2s_req_crd),
    .cxl_m2s_rwd_crd (cxl_m2s_rwd_crd),
    .link_ready      (link_ready),
    .take_rd         (take_rd),
    .line_count      (line_count),
    .req_ok          (req_ok),
    .rwd_one         (rwd_one),
    .rwd_two         (rwd_two),
    .clr_credit_tgl  (clr_credit_tgl),
    .clr_credit_done (clr_credit_done),
    .credit_overflow (credit_overflow)
  );

  // slot choice
  // the candidate registers are one cycle old, so a channel that issued at the last
  // edge is masked here. Its registers are current again at the next edge. A write
  // channel that issued may still offer the following line of its burst, whose buffer
  // and address the write combiner has already moved to.
  always_comb begin
    wr_req = (wr_cand_q & ~wr_mask) | (wr_next_q & wr_mask);
    rd_req = rd_cand_q & ~rd_mask & tag_ok;
    wr_grant = pick(wr_req, wr_ptr);
    wr_first = wr_grant[0];
    wr_second = wr_grant[1];
    rd_grant = pick_one(rd_req, rd_ptr);
    wr_first_any = |wr_req;
    wr_second_any = |wr_second;
    rd_any = |rd_req;

    ahead_net = ahead - 3'(line_end) - 3'(next_end);
    if (ahead_net >= 3'(AHEAD)) begin
      room = 3'd0;
    end
    else begin
      room = 3'(AHEAD) - ahead_net;
    end

    take_rd = go & ~root_hold & rd_any & req_ok;
    // a lone write header is held back for a cycle while a second one is waiting and
    // the data on hand fills an all-data flit, so that headers go out in pairs.
    take_w0 = go & ~root_hold & wr_first_any & rwd_one & (room != 3'd0)
            & (rd_any | ~wr_second_any | ((room >= 3'd2) & rwd_two) | (avail < (STORE_W+1)'(4)));
    take_w1 = go & ~root_hold & ~take_rd & wr_second_any & rwd_two & (room >= 3'd2);

    w0_hot = wr_first & {N{take_w0}};
    w1_hot = wr_second & {N{take_w1}};
    w0_buf = '0;
    w1_buf = '0;
    w0_addr = '0;
    w1_addr = '0;
    r_tag = '0;
    r_addr = '0;
    for (int j = 0; j < N; j++) begin
      w0_buf = w0_buf | (wr_buf[j] & {8{wr_first[j]}});
      w1_buf = w1_buf | (wr_buf[j] & {8{wr_second[j]}});
      w0_addr = w0_addr | (wr_addr[j] & {46{wr_first[j]}});
      w1_addr = w1_addr | (wr_addr[j] & {46{wr_second[j]}});
      r_tag = r_tag | (tag_next[j] & {7{rd_grant[j]}});
      r_addr = r_addr | (rd_addr[j] & {46{rd_grant[j]}});
    end
    w0_chan = encode(wr_first);
    w1_chan = encode(wr_second);
    r_chan = encode(rd_grant);

    msg_next = '0;
    line_valid = '0;
    line_buf = '0;
    if (take_rd) begin
      msg_next[0] = {6'd0, r_addr, 1'b0, r_tag, OP_MEMRD};
      if (take_w0) begin
        msg_next[1] = {6'd0, w0_addr, w0_buf, OP_MEMWR};
        line_valid[0] = 1'b1;
        line_buf[0] = w0_buf;
      end
    end
    else if (take_w0) begin
      msg_next[0] = {6'd0, w0_addr, w0_buf, OP_MEMWR};
      line_valid[0] = 1'b1;
      line_buf[0] = w0_buf;
      if (take_w1) begin
        msg_next[1] = {6'd0, w1_addr, w1_buf, OP_MEMWR};
        line_valid[1] = 1'b1;
        line_buf[1] = w1_buf;
      end
    end
    line_count = {1'b0, line_valid[0]} + {1'b0, line_valid[1]};
  end

  // header stage and issue events
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      hdr_any <= 1'b0;
      hdr_lines <= '0;
      wr_chosen <= '0;
      rd_chosen <= 1'b0;
      wr_mask <= '0;
      rd_mask <= '0;
      wr_ptr <= '0;
      rd_ptr <= '0;
      ahead <= '0;
    end
    else begin
      hdr_any <= take_rd | take_w0;
      hdr_lines <= line_count;
      wr_chosen <= line_valid;
      rd_chosen <= take_rd;
      wr_mask <= w0_hot | w1_hot;
      rd_mask <= rd_grant & {N{take_rd}};
      if (take_w1) begin
        wr_ptr <= w1_chan + CHAN_W'(1);
      end
      else if (take_w0) begin
        wr_ptr <= w0_chan + CHAN_W'(1);
      end
      if (take_rd) begin
        rd_ptr <= r_chan + CHAN_W'(1);
      end
      ahead <= ahead - 3'(line_end) + 3'(line_count);
    end
  end

  always_ff @(posedge clk_half) begin
    if (go) begin
      hdr_msg <= msg_next;
    end
    wr_issue_chan[0] <= 5'(w0_chan);
    wr_issue_chan[1] <= 5'(w1_chan);
    wr_issue_addr[0] <= w0_addr;
    wr_issue_addr[1] <= w1_addr;
    rd_issue_chan <= 5'(r_chan);
    rd_issue_tag <= r_tag;
    rd_issue_addr <= r_addr;
  end

  // issue events name exactly the messages of the flit that leaves at the next edge
  assign wr_issue = wr_chosen & {2{go}};
  assign rd_issue = rd_chosen & go;

  assign wr_issue_next[0] = wr_issue_addr[0] + 46'd1;
  assign wr_issue_next[1] = wr_issue_addr[1] + 46'd1;
  assign rd_issue_next = rd_issue_addr + 46'd1;

  // buffer outstanding bits
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      buf_out <= '0;
    end
    else begin
      for (int b = 0; b < 256; b++) begin
        if ((line_valid[0] & (line_buf[0] == 8'(b))) | (line_valid[1] & (line_buf[1] == 8'(b)))) begin
          buf_out[b] <= 1'b1;
        end
        else if ((ndr_valid[0] & (ndr_buf[0] == 8'(b))) | (ndr_valid[1] & (ndr_buf[1] == 8'(b)))) begin
          buf_out[b] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < N; c++) begin
      chan_busy[c] = |buf_out[c*RING +: RING];
    end
  end

  // The assertions judge nothing until their domain's synchronized reset has acted once, so a
  // start from random register state is not judged before reset. The flags feed only
  // assertions, and synthesis drops them with the assertions.
  logic half_reset_seen = 1'b0;
  always_ff @(posedge clk_half) begin
    if (rst_half) half_reset_seen <= 1'b1;
  end

  // ordering checks
  always_ff @(posedge clk_half) begin
    if (~rst_half & half_reset_seen) begin
      assert (~(line_valid[0] & buf_out[line_buf[0]]))
        else $error("buffer %0d issued while outstanding", line_buf[0]);
      assert (~(line_valid[1] & buf_out[line_buf[1]]))
        else $error("buffer %0d issued while outstanding", line_buf[1]);
      assert (~(take_rd & rd_mask[r_chan]))
        else $error("read issued on channel %0d in the cycle after its last issue", r_chan);
      assert (pledged <= (STORE_W+1)'(STORE))
        else $error("slot store overflow");
      assert (ahead - 3'(hdr_lines) <= 3'(AHEAD))
        else $error("more than %0d lines ahead of their data", AHEAD);
    end
  end

endmodule
