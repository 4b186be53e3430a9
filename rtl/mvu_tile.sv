// Dot-product tile
module mvu_tile
  import mvu_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    bcast_valid,
  input  logic [63:0]             bcast_data,
  input  logic [8:0]              ctl_addr,
  input  logic                    ctl_first,
  input  logic                    ctl_last,
  input  logic                    ctl_write,
  input  logic [2:0]              ctl_row,
  output logic                    psum_valid,
  output logic [32*TILE_ROWS-1:0] psum_data,
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    scan_mode,
  input  logic [7:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]              scan_out
);

  logic        pin_write;
  logic [2:0]  pin_row;
  logic [8:0]  pin_address;
  logic [63:0] pin_data;
  logic [6:0]  stage_valid;
  logic [5:0]  stage_first;
  logic [6:0]  stage_last;
  logic        read_bank;
  logic [63:0] read_chunk;
  logic [63:0] chunk;
  logic [7:1]  stage_enable;
  logic [7:1]  stage_clk;
  logic [TILE_ROWS-1:0][31:0] accumulator;

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // T0 pin registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_first[0] <= 1'b0;
      stage_last[0] <= 1'b0;
    end else begin
      stage_valid[0] <= bcast_valid;
      stage_first[0] <= ctl_first;
      stage_last[0] <= ctl_last;
    end
  end

  // Keep weight writes through a reset, so that a packet that the top
  // received whole before it reaches its memory
  always_ff @(posedge core_clk) begin
    pin_write <= ctl_write;
    pin_row <= ctl_row;
    pin_address <= ctl_addr;
    pin_data <= bcast_data;
  end

  // Pass flags follow the chunk down the pipeline
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid[6:1] <= 6'd0;
      stage_first[5:1] <= 5'd0;
      stage_last[6:1] <= 6'd0;
      read_bank <= 1'b0;
      psum_valid <= 1'b0;
    end else begin
      stage_valid[6:1] <= stage_valid[5:0];
      stage_first[5:1] <= stage_first[4:0];
      stage_last[6:1] <= stage_last[5:0];
      read_bank <= pin_address[8];
      psum_valid <= stage_valid[6] & stage_last[6];
    end
  end

  // Clock gates, held open in reset so that gated registers reset too
  assign stage_enable[6:1] = stage_valid[5:0];
  assign stage_enable[7] = stage_valid[6] & stage_last[6];

  for (genvar stage = 1; stage <= 7; stage++) begin : g_gate
    mvu_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (stage_enable[stage] | ~core_rst_n),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  // T1 chunk waits for the weight read
  always_ff @(posedge stage_clk[1]) begin
    read_chunk <= pin_data;
  end

  // T2 chunk beside the multipliers
  always_ff @(posedge stage_clk[2]) begin
    chunk <= read_chunk;
  end

  // Rows; a read enables the selected bank of every row, a write one memory
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
    logic access;

    assign access = stage_valid[0] | (pin_write & (pin_row == 3'(row)));

    mvu_dot_row u_row (
      .core_clk         (core_clk),
      .weight_clk       (stage_clk[2]),
      .partial_clk      (stage_clk[3]),
      .tree_clk         (stage_clk[4]),
      .sum_clk          (stage_clk[5]),
      .accumulator_clk  (stage_clk[6]),
      .bank_a_enable    (access & ~pin_address[8]),
      .bank_b_enable    (access & pin_address[8]),
      .memory_write     (pin_write),
      .memory_address   (pin_address[7:0]),
      .memory_write_data(pin_data),
      .read_bank        (read_bank),
      .chunk            (chunk),
      .sum_first        (stage_first[5]),
      .accumulator      (accumulator[row])
    );
  end

  // T7 partial sums at the pins
  always_ff @(posedge stage_clk[7]) begin
    if (!core_rst_n) begin
      psum_data <= '0;
    end else begin
      psum_data <= accumulator;
    end
  end

endmodule
