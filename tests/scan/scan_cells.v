// The kit's clock gates and scan flops keep their state in primitives, which the simulator
// updates in the active region. A register then can take its neighbour's new value, and a
// chain shifts through several flops on one edge. These models update on nonblocking
// assignments and are read before the kit's.
module scan_clock_gate (
  output logic gclk,
  input  logic enable,
  input  logic test_enable,
  input  logic clk
);

  logic open;

  always_latch begin
    if (!clk) open = enable | test_enable;
  end

  assign gclk = clk & open;

endmodule

module scan_flop #(
  parameter bit FALLING = 1'b0
) (
  output logic qn,
  input  logic d,
  input  logic scan_enable,
  input  logic scan_input,
  input  logic clk
);

  logic sample_clock;

  assign sample_clock = clk ^ FALLING;

  always_ff @(posedge sample_clock) begin
    qn <= ~(scan_enable ? scan_input : d);
  end

endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  scan_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test_enable(SE), .clk(CLK));
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  scan_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test_enable(SE), .clk(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  scan_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test_enable(SE), .clk(CLK));
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  scan_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test_enable(SE), .clk(CLK));
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  scan_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test_enable(SE), .clk(CLK));
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  scan_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test_enable(SE), .clk(CLK));
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  scan_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test_enable(SE), .clk(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  scan_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test_enable(SE), .clk(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  scan_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test_enable(SE), .clk(CLK));
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  scan_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test_enable(SE), .clk(CLK));
endmodule

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  scan_flop #(.FALLING(1'b0)) u_flop (.qn(QN), .d(D), .scan_enable(SE), .scan_input(SI), .clk(CLK));
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  scan_flop #(.FALLING(1'b0)) u_flop (.qn(QN), .d(D), .scan_enable(SE), .scan_input(SI), .clk(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  scan_flop #(.FALLING(1'b0)) u_flop (.qn(QN), .d(D), .scan_enable(SE), .scan_input(SI), .clk(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  scan_flop #(.FALLING(1'b0)) u_flop (.qn(QN), .d(D), .scan_enable(SE), .scan_input(SI), .clk(CLK));
endmodule

module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  scan_flop #(.FALLING(1'b1)) u_flop (.qn(QN), .d(D), .scan_enable(SE), .scan_input(SI), .clk(CLK));
endmodule

module SDFLx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  scan_flop #(.FALLING(1'b1)) u_flop (.qn(QN), .d(D), .scan_enable(SE), .scan_input(SI), .clk(CLK));
endmodule

module SDFLx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  scan_flop #(.FALLING(1'b1)) u_flop (.qn(QN), .d(D), .scan_enable(SE), .scan_input(SI), .clk(CLK));
endmodule

module SDFLx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  scan_flop #(.FALLING(1'b1)) u_flop (.qn(QN), .d(D), .scan_enable(SE), .scan_input(SI), .clk(CLK));
endmodule
