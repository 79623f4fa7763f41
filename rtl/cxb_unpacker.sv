module cxb_unpacker (
  input  logic                 clk_half,
  input  logic                 rst_half,

  input  logic                 cxl_s2m_valid,
  input  logic [527:0]         cxl_s2m_flit,
  output logic [1:0]           cxl_s2m_ndr_crd,
  output logic [1:0]           cxl_s2m_drs_crd,
  output logic                 cxl_bridge_ready,
  input  logic                 cxl_link_ready,
  output logic                 link_ready,

  output logic [1:0]           ndr_valid,
  output logic [1:0][7:0]      ndr_buf,

  output logic                 drs_valid,
  output logic [6:0]           drs_tag,
  output logic                 drs_poison,
  output logic [511:0]         drs_data
);

  localparam logic [3:0] OP_NDR = 4'd1;
  localparam logic [3:0] OP_DRS = 4'd2;
  localparam logic [3:0] POOL = 4'd8;

  logic         flit_valid;
  logic [527:0] flit;

  logic         header;
  logic [3:0]   data_slot;
  logic [1:0][63:0] message;
  logic [1:0]   is_ndr;
  logic [1:0]   is_drs;

  logic [1:0]   open_count;
  logic         oldest;
  logic [1:0]   fill;
  logic [3:0][2:0] position;
  logic [2:0]   fill_total;
  logic         line_done;
  logic [1:0]   new_count;
  logic [1:0]   new_buffer;
  logic [1:0][3:0][3:0] quarter_take;

  logic [1:0][511:0] line_data;
  logic [1:0][6:0] line_tag;
  logic [1:0]   line_poison;
  logic         done_buffer;

  logic         granted;
  logic [3:0]   ndr_owed;
  logic [3:0]   drs_owed;
  logic [1:0]   ndr_give;
  logic [1:0]   drs_give;
  logic [1:0]   ndr_used;
  logic         grant_now;

  // boundary registers
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      link_ready <= 1'b0;
      cxl_bridge_ready <= 1'b0;
      flit_valid <= 1'b0;
    end
    else begin
      link_ready <= cxl_link_ready;
      cxl_bridge_ready <= 1'b1;
      flit_valid <= cxl_s2m_valid & link_ready;
    end
  end

  always_ff @(posedge clk_half) begin
    if (cxl_s2m_valid) begin
      flit <= cxl_s2m_flit;
    end
  end

  // slot decode
  assign header = flit_valid & flit[0];
  assign data_slot[0] = flit_valid & flit[1] & ~flit[0];
  assign data_slot[1] = flit_valid & flit[2];
  assign data_slot[2] = flit_valid & flit[3];
  assign data_slot[3] = flit_valid & flit[4];
  assign message[0] = flit[79:16];
  assign message[1] = flit[143:80];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      is_ndr[m] = header & (message[m][3:0] == OP_NDR);
      is_drs[m] = header & (message[m][3:0] == OP_DRS);
    end
  end

  // slot place counted from the oldest line's first empty quarter
  always_comb begin
    logic [2:0] count;
    count = {1'b0, fill};
    for (int i = 0; i < 4; i++) begin
      position[i] = count;
      count = count + {2'b0, data_slot[i]};
    end
    fill_total = count;
  end

  assign line_done = fill_total[2];
  assign new_count = {1'b0, is_drs[0]} + {1'b0, is_drs[1]};

  // new headers take the buffers after the open lines
  assign new_buffer[0] = oldest ^ open_count[0];
  assign new_buffer[1] = oldest ^ open_count[0] ^ is_drs[0];

  // line assembly
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < 4; i++) begin
          quarter_take[b][q][i] = data_slot[i] & (position[i][2] == (oldest ^ 1'(b))) & (position[i][1:0] == 2'(q));
        end
      end
    end
  end

  always_ff @(posedge clk_half) begin
    for (int b = 0; b < 2; b++) begin
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < 4; i++) begin
          if (quarter_take[b][q][i]) begin
            line_data[b][128*q +: 128] <= flit[16+128*i +: 128];
          end
        end
      end
      for (int m = 0; m < 2; m++) begin
        if (is_drs[m] && (new_buffer[m] == 1'(b))) begin
          line_tag[b] <= message[m][10:4];
          line_poison[b] <= message[m][12];
        end
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      open_count <= 2'd0;
      oldest <= 1'b0;
      fill <= 2'd0;
      drs_valid <= 1'b0;
      done_buffer <= 1'b0;
    end
    else begin
      open_count <= open_count + new_count - {1'b0, line_done};
      oldest <= oldest ^ line_done;
      fill <= fill_total[1:0];
      drs_valid <= line_done;
      done_buffer <= oldest;
    end
  end

  assign drs_data = line_data[done_buffer];
  assign drs_tag = line_tag[done_buffer];
  assign drs_poison = line_poison[done_buffer];

  // write completions
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      ndr_valid <= 2'b00;
    end
    else begin
      ndr_valid <= is_ndr;
    end
  end

  always_ff @(posedge clk_half) begin
    ndr_buf[0] <= message[0][11:4];
    ndr_buf[1] <= message[1][11:4];
  end

  // credit returns, initial grant included
  assign grant_now = cxl_bridge_ready & link_ready & ~granted;
  assign ndr_used = {1'b0, is_ndr[0]} + {1'b0, is_ndr[1]};
  assign ndr_give = (granted & link_ready) ? ((ndr_owed > 4'd3) ? 2'd3 : ndr_owed[1:0]) : 2'd0;
  assign drs_give = (granted & link_ready) ? ((drs_owed > 4'd3) ? 2'd3 : drs_owed[1:0]) : 2'd0;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      granted <= 1'b0;
      ndr_owed <= 4'd0;
      drs_owed <= 4'd0;
      cxl_s2m_ndr_crd <= 2'd0;
      cxl_s2m_drs_crd <= 2'd0;
    end
    else begin
      granted <= granted | grant_now;
      ndr_owed <= ndr_owed - {2'b0, ndr_give} + {2'b0, ndr_used} + (grant_now ? POOL : 4'd0);
      drs_owed <= drs_owed - {2'b0, drs_give} + {3'b0, line_done} + (grant_now ? POOL : 4'd0);
      cxl_s2m_ndr_crd <= ndr_give;
      cxl_s2m_drs_crd <= drs_give;
    end
  end

  // The assertions judge nothing until their domain's synchronized reset has acted once, so a
  // start from random register state is not judged before reset. The flags feed only
  // assertions, and synthesis drops them with the assertions.
  logic half_reset_seen = 1'b0;
  always_ff @(posedge clk_half) begin
    if (rst_half) half_reset_seen <= 1'b1;
  end

  // link layer rules
  always_ff @(posedge clk_half) begin
    if (!rst_half && half_reset_seen) begin
      assert ({1'b0, open_count} + {1'b0, new_count} <= 3'd2);
      assert (!(open_count == 2'd0 && fill != 2'd0));
      assert (!(open_count + new_count == 2'd1 && fill_total > 3'd4));
      assert (!(open_count + new_count == 2'd0 && fill_total != 3'd0));
      assert (!(is_drs[0] && message[0][11]));
      assert (!(is_drs[1] && message[1][11]));
      assert (ndr_owed <= POOL);
      assert (drs_owed <= POOL);
    end
  end

endmodule
