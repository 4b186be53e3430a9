// Piecewise-linear function unit
module mvu_pwl #(
  parameter int SUM_WIDTH = 32
) (
  input  logic                 select_clk,
  input  logic                 product_clk,
  input  logic                 result_clk,
  input  logic [SUM_WIDTH-1:0] x_sum,
  input  logic [511:0]         segments,
  input  logic                 identity,
  output logic [15:0]          y
);

  logic        overflow;
  logic [15:0] x;
  logic [3:0]  segment;
  logic [31:0] entry;
  logic [31:0] chosen;
  logic [15:0] slope;
  logic [15:0] intercept;
  logic [15:0] operand;
  logic [31:0] booth_sum;
  logic [31:0] booth_carry;
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [19:0] value;

  // Saturate x to Q3.12
  assign overflow = x_sum[SUM_WIDTH-1:15] != {(SUM_WIDTH-15){x_sum[SUM_WIDTH-1]}};
  assign x = overflow ? {x_sum[SUM_WIDTH-1], {15{~x_sum[SUM_WIDTH-1]}}} : x_sum[15:0];

  // Segment s covers [s-8, s-7), so it is the integer part with its sign bit inverted.
  // Select from the unsaturated bits, and replace the entry by an end segment on overflow,
  // so that the overflow test runs beside the wide select.
  assign segment = {~x_sum[15], x_sum[14:12]};
  assign entry = segments[32*segment +: 32];
  assign chosen = !overflow ? entry : x_sum[SUM_WIDTH-1] ? segments[31:0] : segments[511:480];

  // The identity function is slope 1.0 in Q3.12 and intercept 0
  always_ff @(posedge select_clk) begin
    slope <= identity ? 16'd4096 : chosen[31:16];
    intercept <= identity ? 16'd0 : chosen[15:0];
    operand <= x;
  end

  mvu_booth_product #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH  (16),
    .WIDTH             (32),
    .NEGATE_IN_ADDEND  (1'b0)
  ) u_product (
    .multiplicand(slope),
    .multiplier  (operand),
    .addend      ({{4{intercept[15]}}, intercept, 1'b1, 11'd0}),
    .sum         (booth_sum),
    .carry       (booth_carry)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= booth_sum;
    product_carry <= booth_carry;
  end

  // Final add of bits 31 to 12, saturated to Q1.14 before the register so that y leaves a register
  // for the multipliers that take it
  assign value = 20'((product_sum + product_carry) >> 12);

  always_ff @(posedge result_clk) begin
    y <= value[19:15] == {5{value[19]}} ? value[15:0] : {value[19], {15{~value[19]}}};
  end

endmodule
