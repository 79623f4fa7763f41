module cxb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst
);

  logic released;

  // assertion and release both pass the two flops
  cxb_sync u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (released)
  );

  assign rst = ~released;

endmodule
