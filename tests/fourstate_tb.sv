// Four-state reset check
`timescale 1ns / 1ps

module fourstate_tb;

  localparam realtime CORE_PERIOD = 1.111;
  localparam realtime REG_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int MOST_FAILURES = 10;
  localparam realtime TIME_LIMIT = 20000.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic in_last = 1'b0;
  wire in_ready;
  wire out_valid;
  wire [63:0] out_data;
  wire out_last;
  logic out_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [39:0] scan_out;

  mvu_top dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid (in_valid),
    .in_data (in_data),
    .in_last (in_last),
    .in_ready (in_ready),
    .out_valid (out_valid),
    .out_data (out_data),
    .out_last (out_last),
    .out_ready (out_ready),
    .reg_clk (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req (reg_req),
    .reg_write (reg_write),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in (40'd0),
    .scan_out (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(3.3);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Checks on every control output
  int failures = 0;
  bit core_checks = 1'b0;
  bit reg_checks = 1'b0;
  int core_checked = 0;
  int reg_checked = 0;
  int words_out = 0;
  bit last_seen = 1'b0;

  task automatic fail(input string message);
    failures++;
    $display("[%10.3f ns] unknown output: %s", $realtime, message);
    if (failures >= MOST_FAILURES) finish_run();
  endtask

  task automatic finish_run();
    $display("%0d core_clk and %0d reg_clk cycles checked, %0d output words", core_checked, reg_checked, words_out);
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d faults", failures);
    end
    $finish(0);
  endtask

  always @(negedge core_clk) begin
    if (core_checks) begin
      core_checked++;
      if ($isunknown(in_ready)) fail($sformatf("in_ready is %b", in_ready));
      if ($isunknown(out_valid)) fail($sformatf("out_valid is %b", out_valid));
      if ($isunknown(out_last)) fail($sformatf("out_last is %b", out_last));
      if ($isunknown(out_data)) fail($sformatf("out_data is %h", out_data));
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        words_out++;
        $display("[%10.3f ns] output word %0d: %h, last %b", $realtime, words_out, out_data, out_last);
        if (out_last === 1'b1) last_seen = 1'b1;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checks) begin
      reg_checked++;
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
      if ($isunknown(reg_rdata)) fail($sformatf("reg_rdata is %h", reg_rdata));
    end
  end

  initial begin
    #(TIME_LIMIT);
    $display("[%10.3f ns] time limit reached", $realtime);
    failures++;
    finish_run();
  end

  // Port drivers

  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int waited = 0;
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > 50) begin
        $display("[%10.3f ns] register access to %h never acknowledged", $realtime, address);
        failures++;
        finish_run();
      end
    end
    value = reg_rdata;
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_wdata = '0;
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
    $display("[%10.3f ns] wrote %h to register %h", $realtime, data, address);
  endtask

  task automatic send_beat(input logic [127:0] data, input logic last);
    int waited = 0;
    in_valid = 1'b1;
    in_data = data;
    in_last = last;
    forever begin
      @(negedge core_clk);
      if (in_ready === 1'b1) break;
      waited++;
      if (waited > 2000) begin
        $display("[%10.3f ns] input beat never accepted", $realtime);
        failures++;
        finish_run();
      end
    end
    @(posedge core_clk);
    #(0.2);
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
  endtask

  function automatic logic [127:0] header(input int kind, input int tile, input int row, input int count);
    return 128'(kind) | (128'(tile) << 8) | (128'(row) << 12) | (128'(count) << 32);
  endfunction

  // Stimulus
  logic [31:0] id_value;
  int tile_rows;

  initial begin
    $display("four-state run of mvu_top: clocks start with both resets high");
    repeat (3) @(posedge reg_clk);

    // Assert both resets and let them act
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    #(2.0);
    reg_rst_n = 1'b0;
    $display("[%10.3f ns] core_rst_n and reg_rst_n low", $realtime);
    fork
      begin
        repeat (4) @(posedge core_clk);
        core_checks = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        reg_checks = 1'b1;
      end
    join
    $display("[%10.3f ns] checking every control output from now on", $realtime);

    // Release both resets
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #(1.0);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    out_ready = 1'b1;
    $display("[%10.3f ns] resets released", $realtime);
    repeat (40) @(posedge core_clk);

    // Read the identity for TILE_ROWS
    register_access(1'b0, 10'h000, '0, id_value);
    tile_rows = id_value[7:0];
    $display("[%10.3f ns] ID %h, TILE_ROWS %0d", $realtime, id_value, tile_rows);
    if ($isunknown(id_value) || tile_rows < 1 || tile_rows > 8) begin
      $display("ID gives no usable TILE_ROWS");
      failures++;
      finish_run();
    end

    // Load one weight word a row and the scales of a dense layer of 4R rows
    for (int tile = 0; tile < 4; tile++) begin
      for (int row = 0; row < tile_rows; row++) begin
        send_beat(header(2, tile, row, 1), 1'b0);
        send_beat(128'(64'h0102_0304_0506_0708 * (4 * row + tile + 1)), 1'b1);
      end
    end
    send_beat(header(3, 0, 0, 2 * tile_rows), 1'b0);
    for (int beat = 0; beat < tile_rows; beat++) begin
      send_beat({2{64'h0000_2000_0000_2000}}, beat == tile_rows - 1);
    end
    $display("[%10.3f ns] weights and scales loaded", $realtime);

    // Run one identity step on a one-word vector
    write_register(10'h003, 32'h5);
    write_register(10'h004, 32'h1);
    write_register(10'h005, 32'(4 * tile_rows));
    write_register(10'h001, 32'h1);
    send_beat(header(1, 0, 0, 1), 1'b0);
    send_beat(128'h0000_0000_0000_0000_7F81_4020_10F8_0402, 1'b1);
    $display("[%10.3f ns] vector sent", $realtime);
    while (!last_seen) @(posedge core_clk);

    // Keep checking a while after the step
    repeat (300) @(posedge core_clk);
    if (words_out != (4 * tile_rows + 7) / 8) begin
      $display("%0d output words came, %0d expected", words_out, (4 * tile_rows + 7) / 8);
      failures++;
    end
    finish_run();
  end

endmodule

// LVT clock gate of ASAP7, which the kit gives no Verilog model for
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

// RVT latch of ASAP7, open while CLK is high
module DHLx1_ASAP7_75t_R (output reg Q, input wire CLK, input wire D);
  always @(CLK or D) if (CLK) Q = D;
endmodule
