// LSTM cell update
module mvu_cell (
  input  logic        product_clk,
  input  logic        forget_clk,
  input  logic        input_clk,
  input  logic        result_clk,
  input  logic        second_pair,
  input  logic [15:0] first_gate,
  input  logic [15:0] second_gate,
  input  logic [15:0] previous,
  output logic [17:0] cell_sum,
  output logic [15:0] cell_state
);

  logic [15:0] input_held;
  logic [15:0] multiplicand;
  logic [15:0] multiplier;
  logic [33:0] addend;
  logic [33:0] booth_sum;
  logic [33:0] booth_carry;
  logic [33:0] product_sum;
  logic [33:0] product_carry;
  logic [33:0] product;
  logic [17:0] forget_part;
  logic [17:0] input_part;

  // Operand select of the shared multiplier. Pair 0 brings i and f, pair 1 brings g and o in the
  // next cycle, so f c' + 2^13 is formed with pair 0 and i g + 2^15 with pair 1, i held between.
  // Every operand comes straight from a register, the select too.
  assign multiplicand = second_pair ? first_gate : previous;
  assign multiplier = second_pair ? input_held : second_gate;
  assign addend = second_pair ? 34'h0_0000_8000 : 34'h0_0000_2000;

  mvu_booth_product #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH  (16),
    .WIDTH             (34)
  ) u_product (
    .multiplicand(multiplicand),
    .multiplier  (multiplier),
    .addend      (addend),
    .sum         (booth_sum),
    .carry       (booth_carry)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= booth_sum;
    product_carry <= booth_carry;
    input_held <= first_gate;
  end

  // Shared final add; each part register takes its own shift, and the sum fits in 18 bits
  assign product = product_sum + product_carry;

  always_ff @(posedge forget_clk) begin
    forget_part <= product[31:14];
  end

  always_ff @(posedge input_clk) begin
    input_part <= product[33:16];
  end

  // Add the parts; cell_state is the sum saturated to Q3.12
  always_ff @(posedge result_clk) begin
    cell_sum <= forget_part + input_part;
  end

  assign cell_state = cell_sum[17:15] == {3{cell_sum[17]}} ? cell_sum[15:0] : {cell_sum[17], {15{~cell_sum[17]}}};

endmodule
