module packer_check #(
  parameter int NUM_CHANNELS = 16,
  parameter int QUEUE_MAX = 3
) (
  input  logic                          clk_half,
  input  logic                          rst_half,
  input  logic                          scan_en,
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
  input  logic [1:0][255:0]             bank_rd_data,
  input  logic [NUM_CHANNELS-1:0]       tag_ok,
  input  logic [NUM_CHANNELS-1:0][6:0]  tag_next,
  input  logic [1:0]                    ndr_valid,
  input  logic [1:0][7:0]               ndr_buf,
  input  logic                          clr_credit_tgl
);

  localparam int N = NUM_CHANNELS;

  logic                cxl_m2s_valid;
  logic [527:0]        cxl_m2s_flit;
  logic [1:0]          wr_issue;
  logic [1:0][4:0]     wr_issue_chan;
  logic [1:0][45:0]    wr_issue_next;
  logic                rd_issue;
  logic [4:0]          rd_issue_chan;
  logic [6:0]          rd_issue_tag;
  logic [45:0]         rd_issue_next;
  logic [255:0]        buf_out;
  logic [N-1:0]        chan_busy;
  logic [1:0]          bank_rd_valid;
  logic [1:0][7:0]     bank_rd_buf;
  logic                clr_credit_done;
  logic                credit_overflow;

  packer_copy #(.NUM_CHANNELS(N)) packer (.*);

  // start and first reset
  logic first = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_half) begin
    first <= 1'b0;
    if (rst_half) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      assume (rst_half);
    end
  end

  `include "packer_lemmas.svh"

`ifdef REACH
  // the bound is reached
  always_comb begin
    if (reset_seen & ~rst_half) begin
      cover (packer.queue_count == 3'(QUEUE_MAX));
    end
  end
`endif

`ifdef CHANGE
  // changed view and its registers
  // Queue entries at and above queue_count are never read, and neither copy resets them.
  logic queue_same;

  always_comb begin
    queue_same = 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (3'(q) < packer.queue_count) begin
        queue_same &= (packer.queue_changed[q] == packer.queue[q]);
      end
    end
  end

  // both copies power up alike
  always_comb begin
    if (first) begin
      assume (packer.queue_changed == packer.queue);
      assume (packer.bank_rd_buf_changed == bank_rd_buf);
    end
    else begin
      assert (queue_same);
      assert (packer.lines_all_changed == packer.lines_all);
      assert (packer.bank_rd_buf_changed == bank_rd_buf);
    end
  end
`endif

endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
