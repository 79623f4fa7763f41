module cxb_ingress #(
  parameter int NUM_CHANNELS = 32
) (
  input  logic                          clk_root,
  input  logic                          rst_root,

  input  logic                          ilk_rx_valid,
  input  logic [255:0]                  ilk_rx_data,
  input  logic [4:0]                    ilk_rx_chan,
  input  logic                          ilk_rx_sop,
  input  logic                          ilk_rx_eop,
  output logic [31:0]                   ilk_rx_xoff,

  input  logic [31:0]                   cfg_chan_en,
  input  logic [4:0]                    cfg_xoff_thresh,

  output logic [15:0]                   cnt_drop_cmd,
  output logic [15:0]                   cnt_drop_len,
  output logic                          status_malformed,
  output logic                          status_overflow,
  input  logic                          clr_drop_cmd_tgl,
  input  logic                          clr_drop_len_tgl,
  input  logic                          clr_malformed_tgl,
  input  logic                          clr_overflow_tgl,

  input  logic [NUM_CHANNELS-1:0]       ring_free,
  input  logic [NUM_CHANNELS-1:0]       chan_busy,

  output logic                          alloc_valid,
  output logic [7:0]                    alloc_buf,
  output logic [2:0]                    alloc_count,
  output logic                          alloc_read,
  output logic [45:0]                   alloc_addr,

  output logic                          addr_wr_valid,
  output logic [7:0]                    addr_wr_buf,
  output logic [45:0]                   addr_wr_addr,

  output logic                          beat_wr_valid,
  output logic                          beat_wr_bank,
  output logic [7:0]                    beat_wr_buf,
  output logic [255:0]                  beat_wr_data,
  output logic                          beat_wr_done,

  output logic                          drop_valid,
  output logic [7:0]                    drop_buf,
  output logic [2:0]                    drop_count
);

  localparam int RING = 256 / NUM_CHANNELS;
  localparam int SLOT_W = $clog2(RING);
  localparam int CHAN_W = $clog2(NUM_CHANNELS);

  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;

  // boundary registers
  logic         rx_valid_q;
  logic [255:0] rx_data_q;
  logic [4:0]   rx_chan_q;
  logic         rx_sop_q;
  logic         rx_eop_q;

  // configuration copies
  logic [31:0]     chan_en_q;
  logic [4:0][6:0] thresh_plus;

  // ring occupancy
  logic [NUM_CHANNELS-1:0][SLOT_W-1:0] head;
  logic [NUM_CHANNELS-1:0][SLOT_W:0]   free_count;
  logic [NUM_CHANNELS-1:0]             closed;
  logic [NUM_CHANNELS-1:0]             busy_q;

  // open burst
  logic              burst_open;
  logic              burst_skip;
  logic [CHAN_W-1:0] burst_chan;
  logic [SLOT_W-1:0] burst_slot;
  logic [1:0]        burst_lines;
  logic [2:0]        burst_beat;
  logic [45:0]       burst_addr;

  // command decode
  logic              beat;
  logic              sop;
  logic              data_beat;
  logic [3:0]        opcode;
  logic [3:0]        length;
  logic [45:0]       cmd_addr;
  logic              is_read;
  logic              is_write;
  logic              length_ok;
  logic              chan_ok;
  logic [CHAN_W-1:0] cmd_chan;
  logic [2:0]        need;
  logic              format_bad;
  logic              framing_bad;
  logic              fits;
  logic              accept;

  // data beat decode
  logic              line_odd;
  logic [1:0]        line_index;
  logic              last_beat;
  logic              early_eop;
  logic              missing_eop;
  logic              beat_ok;
  logic              cut_open;
  logic [1:0]        cut_line;
  logic [SLOT_W-1:0] line_slot;
  logic [SLOT_W-1:0] cut_slot;
  logic [2:0]        cut_count;

  // events
  logic       drop_cmd_event;
  logic [1:0] drop_len_events;
  logic       drop_len_stray;
  logic       drop_len_framing;
  logic       malformed_event;
  logic       overflow_event;

  // clear toggles
  logic [3:0] clear_copy;
  logic [3:0] clear_prev;
  logic [3:0] clear_now;

  // per-channel accounting
  logic [NUM_CHANNELS-1:0]             chan_hit;
  logic [NUM_CHANNELS-1:0][SLOT_W:0]   free_kept;
  logic [NUM_CHANNELS-1:0][SLOT_W:0]   free_taken;
  logic [NUM_CHANNELS-1:0][SLOT_W:0]   free_next;
  logic [NUM_CHANNELS-1:0]             fits_chan;
  logic [NUM_CHANNELS-1:0][SLOT_W+1:0] free_plus;
  logic [NUM_CHANNELS-1:0][4:0]        below;
  logic [31:0]                         xoff_next;

  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      rx_valid_q <= 1'b0;
    end
    else begin
      rx_valid_q <= ilk_rx_valid;
    end
  end

  always_ff @(posedge clk_root) begin
    rx_data_q <= ilk_rx_data;
    rx_chan_q <= ilk_rx_chan;
    rx_sop_q <= ilk_rx_sop;
    rx_eop_q <= ilk_rx_eop;
  end

  always_ff @(posedge clk_root) begin
    chan_en_q <= cfg_chan_en;
    for (int k = 0; k < 5; k++) begin
      thresh_plus[k] <= 7'(cfg_xoff_thresh) + 7'(k);
    end
    busy_q <= chan_busy;
  end

  // command beat
  assign beat = rx_valid_q;
  assign sop = beat & rx_sop_q;
  assign data_beat = beat & ~rx_sop_q;
  assign opcode = rx_data_q[63:60];
  assign length = rx_data_q[59:56];
  assign cmd_addr = rx_data_q[45:0];
  assign cmd_chan = rx_chan_q[CHAN_W-1:0];
  assign is_read = (opcode == OP_READ);
  assign is_write = (opcode == OP_WRITE);
  assign length_ok = (length == 4'd2) | (length == 4'd4) | (length == 4'd6) | (length == 4'd8);
  assign chan_ok = (32'(rx_chan_q) < NUM_CHANNELS) & chan_en_q[rx_chan_q];
  assign need = is_read ? 3'd1 : length[3:1];
  assign format_bad = ~(is_read | is_write) | ~length_ok | ~chan_ok;
  assign framing_bad = (is_read & ~rx_eop_q) | (is_write & rx_eop_q);

  assign fits = fits_chan[cmd_chan];

  assign accept = sop & ~format_bad & ~framing_bad & fits;

  // data beat of the open burst
  assign line_odd = burst_beat[0];
  assign line_index = burst_beat[2:1];
  assign last_beat = (burst_beat == {burst_lines, 1'b1});
  assign early_eop = rx_eop_q & ~last_beat;
  assign missing_eop = ~rx_eop_q & last_beat;
  assign beat_ok = data_beat & burst_open & ~early_eop & ~missing_eop;
  assign line_slot = burst_slot + SLOT_W'(line_index);

  // a burst that ends short drops the line in progress and every later one. The
  // lines before it stay valid and are sent.
  assign cut_open = burst_open & (sop | (data_beat & (early_eop | missing_eop)));
  assign cut_line = line_index;
  assign cut_slot = burst_slot + SLOT_W'(cut_line);
  assign cut_count = 3'({1'b0, burst_lines} - {1'b0, cut_line}) + 3'd1;

  // counted events
  assign drop_cmd_event = sop & (format_bad | (~framing_bad & ~fits));
  assign drop_len_stray = data_beat & ~burst_open & ~burst_skip;
  assign drop_len_framing = sop & ~format_bad & framing_bad;
  assign drop_len_events = {1'b0, cut_open} + {1'b0, drop_len_framing} + {1'b0, drop_len_stray};
  assign malformed_event = (drop_len_events != 2'd0) | (sop & (~(is_read | is_write) | ~length_ok));
  assign overflow_event = sop & ~format_bad & ~framing_bad & ~fits;

  // burst state
  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      burst_open <= 1'b0;
      burst_skip <= 1'b0;
    end
    else if (sop) begin
      burst_open <= accept & is_write;
      burst_skip <= ~rx_eop_q & ~accept;
    end
    else if (data_beat) begin
      if (burst_open) begin
        burst_open <= ~last_beat & ~early_eop;
        burst_skip <= missing_eop;
      end
      else if (burst_skip) begin
        burst_skip <= ~rx_eop_q;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (sop) begin
      burst_chan <= cmd_chan;
      burst_slot <= head[cmd_chan];
      burst_lines <= 2'(need - 3'd1);
      burst_beat <= 3'd0;
      burst_addr <= cmd_addr + 46'd1;
    end
    else if (data_beat & burst_open) begin
      burst_beat <= burst_beat + 3'd1;
      if (~line_odd & (line_index != 2'd0)) begin
        burst_addr <= burst_addr + 46'd1;
      end
    end
  end

  // ring heads, free counts and closing after reset
  // both outcomes of the count are formed beside the decode, so that the accept
  // decision only selects between them.
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      chan_hit[c] = accept & (cmd_chan == CHAN_W'(c));
      free_kept[c] = free_count[c] + (SLOT_W+1)'(ring_free[c]);
      free_taken[c] = free_kept[c] - (SLOT_W+1)'(need);
      free_next[c] = chan_hit[c] ? free_taken[c] : free_kept[c];
      fits_chan[c] = ~closed[c] & (free_count[c] >= (SLOT_W+1)'(need));
    end
  end

  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      head <= '0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        free_count[c] <= (SLOT_W+1)'(RING);
      end
      closed <= '1;
    end
    else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (chan_hit[c]) begin
          head[c] <= head[c] + SLOT_W'(need);
        end
        free_count[c] <= free_next[c];
        if (~busy_q[c]) begin
          closed[c] <= 1'b0;
        end
      end
    end
  end

  // xoff
  // the comparison for every possible command size runs beside the decode, so that a
  // command is counted in the xoff bits of the next edge.
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      free_plus[c] = (SLOT_W+2)'(free_count[c]) + (SLOT_W+2)'(ring_free[c]);
      for (int k = 0; k < 5; k++) begin
        below[c][k] = 7'(free_plus[c]) < thresh_plus[k];
      end
    end
    xoff_next = '1;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      xoff_next[c] = ~chan_en_q[c] | closed[c] | (chan_hit[c] ? below[c][need] : below[c][0]);
    end
  end

  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      ilk_rx_xoff <= '1;
    end
    else begin
      ilk_rx_xoff <= xoff_next;
    end
  end

  // entry allocation and address writes
  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      alloc_valid <= 1'b0;
      addr_wr_valid <= 1'b0;
    end
    else begin
      alloc_valid <= accept;
      addr_wr_valid <= accept | (beat_ok & ~line_odd & (line_index != 2'd0));
    end
  end

  always_ff @(posedge clk_root) begin
    alloc_buf <= 8'({cmd_chan, head[cmd_chan]});
    alloc_count <= length[3:1];
    alloc_read <= is_read;
    alloc_addr <= cmd_addr;
    if (sop) begin
      addr_wr_buf <= 8'({cmd_chan, head[cmd_chan]});
      addr_wr_addr <= cmd_addr;
    end
    else begin
      addr_wr_buf <= 8'({burst_chan, line_slot});
      addr_wr_addr <= burst_addr;
    end
  end

  // beat steering
  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      beat_wr_valid <= 1'b0;
      beat_wr_done <= 1'b0;
    end
    else begin
      beat_wr_valid <= beat_ok;
      beat_wr_done <= beat_ok & line_odd;
    end
  end

  always_ff @(posedge clk_root) begin
    beat_wr_bank <= line_odd;
    beat_wr_buf <= 8'({burst_chan, line_slot});
    beat_wr_data <= rx_data_q;
  end

  // dropped lines of a short burst
  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      drop_valid <= 1'b0;
    end
    else begin
      drop_valid <= cut_open;
    end
  end

  always_ff @(posedge clk_root) begin
    drop_buf <= 8'({burst_chan, cut_slot});
    drop_count <= cut_count;
  end

  // counters and status
  always_ff @(posedge clk_root) begin
    clear_copy <= {clr_overflow_tgl, clr_malformed_tgl, clr_drop_len_tgl, clr_drop_cmd_tgl};
    clear_prev <= clear_copy;
  end

  assign clear_now = clear_copy ^ clear_prev;

  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      cnt_drop_cmd <= '0;
      cnt_drop_len <= '0;
      status_malformed <= 1'b0;
      status_overflow <= 1'b0;
    end
    else begin
      if (clear_now[0]) begin
        cnt_drop_cmd <= '0;
      end
      else if (drop_cmd_event & (cnt_drop_cmd != 16'hFFFF)) begin
        cnt_drop_cmd <= cnt_drop_cmd + 16'd1;
      end
      if (clear_now[1]) begin
        cnt_drop_len <= '0;
      end
      else if (17'(cnt_drop_len) + 17'(drop_len_events) > 17'h0FFFF) begin
        cnt_drop_len <= 16'hFFFF;
      end
      else begin
        cnt_drop_len <= cnt_drop_len + 16'(drop_len_events);
      end
      if (clear_now[2]) begin
        status_malformed <= 1'b0;
      end
      else if (malformed_event) begin
        status_malformed <= 1'b1;
      end
      if (clear_now[3]) begin
        status_overflow <= 1'b0;
      end
      else if (overflow_event) begin
        status_overflow <= 1'b1;
      end
    end
  end

endmodule
