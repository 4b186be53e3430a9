// Reset gate latch

module mvu_reset_gate (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // Follow the reset while clk is high, hold it while clk is low
  DHLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (reset_n_in),
    .Q   (reset_n_out)
  );

endmodule
