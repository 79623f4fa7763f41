module cxb_regs #(
  parameter int NUM_CHANNELS = 32
) (
  input  logic        clk_qtr,
  input  logic        rst_qtr,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [31:0] cfg_chan_en,
  output logic [4:0]  cfg_xoff_thresh,
  input  logic        status_phase_slip,
  input  logic        status_malformed,
  input  logic        status_overflow,
  input  logic        status_poison,
  input  logic        status_credit,
  input  logic        clr_credit_done,
  input  logic [15:0] cnt_drop_cmd,
  input  logic [15:0] cnt_drop_len,
  input  logic [15:0] cnt_tx_err,
  output logic [4:0]  clr_status_tgl,
  output logic        clr_drop_cmd_tgl,
  output logic        clr_drop_len_tgl,
  output logic        clr_tx_err_tgl
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CHAN_EN = 12'h004;
  localparam logic [11:0] ADDR_XOFF_THRESH = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_DROP_CMD = 12'h010;
  localparam logic [11:0] ADDR_DROP_LEN = 12'h014;
  localparam logic [11:0] ADDR_TX_ERR = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'hCB04_0000 | 32'(NUM_CHANNELS);
  localparam logic [31:0] CHAN_MASK = (NUM_CHANNELS >= 32) ? 32'hFFFF_FFFF : ((32'd1 << NUM_CHANNELS) - 32'd1);
  localparam logic [4:0] XOFF_THRESH_DEFAULT = 5'd7;

  logic        req_q;
  logic        req_prev;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        access;
  logic        write;
  logic        started;
  logic [31:0] read_value;
  logic [4:0]  status_q;
  logic        credit_live;
  logic [15:0] drop_cmd_q;
  logic [15:0] drop_len_q;
  logic [15:0] tx_err_q;

  // port boundary
  always_ff @(posedge clk_qtr) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // A request is taken on the cycle in which req_q rises, so a request that is still
  // held after its acknowledge is not taken twice.
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      req_q <= 1'b0;
      req_prev <= 1'b0;
    end
    else begin
      req_q <= reg_req;
      req_prev <= req_q;
    end
  end

  assign access = req_q & ~req_prev;
  assign write = access & we_q;

  // configuration
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      cfg_chan_en <= CHAN_MASK;
      cfg_xoff_thresh <= XOFF_THRESH_DEFAULT;
    end
    else if (write) begin
      if (addr_q == ADDR_CHAN_EN) begin
        cfg_chan_en <= wdata_q & CHAN_MASK;
      end
      if (addr_q == ADDR_XOFF_THRESH) begin
        cfg_xoff_thresh <= wdata_q[4:0];
      end
    end
  end

  // clear toggles
  // Status bits and counters are kept in the domain that sets them. Every toggle flips
  // once in the first cycle after the quarter reset, so they all clear whatever state
  // the reset left the toggles in.
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      started <= 1'b0;
      clr_status_tgl <= 5'b0;
      clr_drop_cmd_tgl <= 1'b0;
      clr_drop_len_tgl <= 1'b0;
      clr_tx_err_tgl <= 1'b0;
    end
    else if (!started) begin
      started <= 1'b1;
      clr_status_tgl <= ~clr_status_tgl;
      clr_drop_cmd_tgl <= ~clr_drop_cmd_tgl;
      clr_drop_len_tgl <= ~clr_drop_len_tgl;
      clr_tx_err_tgl <= ~clr_tx_err_tgl;
    end
    else if (write) begin
      if (addr_q == ADDR_STATUS) begin
        clr_status_tgl <= clr_status_tgl ^ wdata_q[4:0];
      end
      if (addr_q == ADDR_DROP_CMD) begin
        clr_drop_cmd_tgl <= ~clr_drop_cmd_tgl;
      end
      if (addr_q == ADDR_DROP_LEN) begin
        clr_drop_len_tgl <= ~clr_drop_len_tgl;
      end
      if (addr_q == ADDR_TX_ERR) begin
        clr_tx_err_tgl <= ~clr_tx_err_tgl;
      end
    end
  end

  // status and counter copies
  // The copies read as zero until the clears that follow the quarter reset have reached the
  // counting domains, so a read in the first cycle after the reset gives the defaults.
  // The half domain takes a clear of bit 4 at its second half edge after the toggle moves,
  // which is the next quarter edge or later, so bit 4 is copied as 0 until the credit unit
  // shows that toggle value back.
  assign credit_live = (clr_credit_done == clr_status_tgl[4]);

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr | ~started) begin
      status_q <= 5'b0;
      drop_cmd_q <= 16'b0;
      drop_len_q <= 16'b0;
      tx_err_q <= 16'b0;
    end
    else begin
      status_q <= {status_credit & credit_live, status_poison, status_overflow, status_malformed, status_phase_slip};
      drop_cmd_q <= cnt_drop_cmd;
      drop_len_q <= cnt_drop_len;
      tx_err_q <= cnt_tx_err;
    end
  end

  // read data
  always_comb begin
    case (addr_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CHAN_EN: read_value = cfg_chan_en;
      ADDR_XOFF_THRESH: read_value = {27'b0, cfg_xoff_thresh};
      ADDR_STATUS: read_value = {27'b0, status_q};
      ADDR_DROP_CMD: read_value = {16'b0, drop_cmd_q};
      ADDR_DROP_LEN: read_value = {16'b0, drop_len_q};
      ADDR_TX_ERR: read_value = {16'b0, tx_err_q};
      default: read_value = 32'b0;
    endcase
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'b0;
    end
    else begin
      reg_ack <= access;
      reg_rdata <= (access & ~we_q) ? read_value : 32'b0;
    end
  end

endmodule
