// Core reset at the register port in scan capture
`timescale 1ns / 1ps

module scan_reset_tb;

  localparam int PHASES = 8;
  localparam int MOST_ERRORS = 8;
  localparam int ACK_LIMIT = 40;
  localparam int RESET_EDGES = 6;
  localparam int SETTLE_EDGES = 6;
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [31:0] ID_VALUE = 32'h4D560105;
  localparam realtime REG_PERIOD = 10.0;
  localparam realtime REG_START = 3.3;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime SAMPLE_DELAY = 0.5;
  localparam realtime TIME_LIMIT = 40000.0;

  // Clocks, resets and pins
  realtime core_period = 1.111;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  wire in_ready;
  wire out_valid;
  wire [63:0] out_data;
  wire out_last;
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
    .in_valid (1'b0),
    .in_data (128'd0),
    .in_last (1'b0),
    .in_ready (in_ready),
    .out_valid (out_valid),
    .out_data (out_data),
    .out_last (out_last),
    .out_ready (1'b1),
    .reg_clk (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req (reg_req),
    .reg_write (reg_write),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en (1'b0),
    .scan_mode (1'b1),
    .scan_in (40'd0),
    .scan_out (scan_out)
  );

  // Run state
  int errors = 0;
  int seed = 1;
  bit checks_on = 1'b0;
  bit align_request = 1'b0;
  realtime align_offset = 0.0;
  realtime reg_edge_time = 0.0;
  bit ack_previous = 1'b0;
  int ack_count = 0;

  // Reporting

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
    // The time step still completes after $finish, so park the caller to keep it from running on
    forever @(posedge core_clk);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= MOST_ERRORS) finish_run();
  endtask

  task automatic progress(input string message);
    $display("[%10.3f ns] %s", $realtime, message);
  endtask

  // Clocks

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  // A requested alignment stretches one low phase of reg_clk, so that its
  // next rising edge comes align_offset after a rising edge of core_clk.
  // The two clocks drift by only 1 ps a cycle at 1.111 ns, so without this
  // every access would see nearly the same phase.
  task automatic run_reg_clock();
    #(REG_START);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
      if (align_request) begin
        @(posedge core_clk);
        #(align_offset);
        align_request = 1'b0;
      end
    end
  endtask

  // Return at the rising edge of reg_clk placed at the given phase
  task automatic align_reg_clock(input realtime offset);
    align_offset = offset;
    align_request = 1'b1;
    @(posedge reg_clk);
    if (align_request) fail("reg_clk was not aligned to core_clk");
  endtask

  task automatic next_reg_step();
    @(posedge reg_clk);
    #(DRIVE_DELAY);
  endtask

  // Pin checks

  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;
    #(SAMPLE_DELAY);
    if (checks_on) begin
      if (reg_ack && !core_rst_n) fail("reg_ack is high while core_rst_n is low");
      if (reg_ack && ack_previous) fail("reg_ack is high for more than one cycle");
      if (reg_ack && !reg_req) fail("reg_ack came with no request waiting");
      if (!reg_ack && reg_rdata != '0) fail($sformatf("reg_rdata is %h outside an acknowledge", reg_rdata));
    end
    if (reg_ack) ack_count++;
    ack_previous = reg_ack;
  end

  // reg_ack may change only at a rising edge of reg_clk, or fall with a reset pin
  always @(reg_ack) begin
    if (checks_on && $realtime != reg_edge_time && (reg_ack || (core_rst_n && reg_rst_n))) begin
      fail($sformatf("reg_ack changed to %0d between reg_clk edges, %0.3f ns after the last", reg_ack,
                     $realtime - reg_edge_time));
    end
  end

  always @(posedge core_clk) begin
    #(core_period * 0.5);
    if (checks_on && !core_rst_n) begin
      if (in_ready) fail("in_ready is high while core_rst_n is low");
      if (out_valid) fail("out_valid is high while core_rst_n is low");
    end
  end

  // Watchdog
  initial begin
    #(TIME_LIMIT);
    fail($sformatf("watchdog: no end after %0.0f ns", TIME_LIMIT));
    finish_run();
  end

  // Register port accesses

  task automatic present_id_read();
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    reg_wdata = '0;
  endtask

  // Count reg_clk edges from the current step to the one that raises reg_ack
  task automatic wait_ack(input string name, output int edges);
    edges = 0;
    do begin
      next_reg_step();
      edges++;
    end while (!reg_ack && edges < ACK_LIMIT);
    if (!reg_ack) begin
      fail($sformatf("%s: no reg_ack within %0d reg_clk edges", name, ACK_LIMIT));
    end else if (reg_rdata != ID_VALUE) begin
      fail($sformatf("%s: ID reads %h, expected %h", name, reg_rdata, ID_VALUE));
    end
  endtask

  task automatic end_access();
    reg_req = 1'b0;
    reg_addr = 10'h3FF;
    reg_wdata = 32'hFFFFFFFF;
    repeat (SETTLE_EDGES) next_reg_step();
  endtask

  task automatic check_acks(input string name, input int first_count, input int expected);
    if (ack_count - first_count != expected) begin
      fail($sformatf("%s: %0d acknowledges, expected %0d", name, ack_count - first_count, expected));
    end
  endtask

  // Read ID from an idle port at the given phase
  task automatic idle_read(input string name, input realtime offset, output int edges);
    int first_count = ack_count;
    align_reg_clock(offset);
    #(DRIVE_DELAY);
    present_id_read();
    wait_ack(name, edges);
    end_access();
    check_acks(name, first_count, 1);
  endtask

  // Hold a read behind core_rst_n, then release it just after the aligned edge
  task automatic read_through_reset(input string name, input realtime offset, output int edges);
    int first_count = ack_count;
    next_reg_step();
    core_rst_n = 1'b0;
    next_reg_step();
    present_id_read();
    repeat (RESET_EDGES) next_reg_step();
    align_reg_clock(offset);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    wait_ack(name, edges);
    end_access();
    check_acks(name, first_count, 1);
  endtask

  // Drop core_rst_n in the acknowledge cycle and keep the request up
  task automatic reset_at_ack(input string name, input realtime offset, output int first_edges,
                              output int edges);
    int first_count = ack_count;
    align_reg_clock(offset);
    #(DRIVE_DELAY);
    present_id_read();
    wait_ack({name, ", first acknowledge"}, first_edges);
    core_rst_n = 1'b0;
    #(0.05);
    if (reg_ack) fail($sformatf("%s: reg_ack did not fall with core_rst_n", name));
    if (reg_rdata != '0) fail($sformatf("%s: reg_rdata is %h after core_rst_n fell", name, reg_rdata));
    repeat (RESET_EDGES) next_reg_step();
    align_reg_clock(offset);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    wait_ack(name, edges);
    end_access();
    check_acks(name, first_count, 2);
  endtask

  initial begin
    real base;
    int idle_edges;
    int reset_edges;
    int again_edges;
    int ack_edges;
    int before_edges;
    realtime offset;

    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    base = real'((seed * 37) % 80 + 10) / 100.0;
    progress($sformatf("scan capture, core_clk period %0.3f ns, seed %0d, %0d phases", core_period, seed, PHASES));

    fork
      run_core_clock();
      run_reg_clock();
    join_none

    // Reset both domains with the pins acting directly
    repeat (5) next_reg_step();
    checks_on = 1'b1;
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (SETTLE_EDGES) next_reg_step();

    // Compare each read after a reset with an idle read at the same phase
    for (int phase = 0; phase < PHASES; phase++) begin
      offset = (real'(phase) + base) / real'(PHASES) * core_period;

      idle_read("idle read", offset, idle_edges);

      read_through_reset("read held in reset", offset, reset_edges);
      if (reset_edges != idle_edges) begin
        fail($sformatf("read held in reset: reg_ack came %0d reg_clk edges after core_rst_n rose, expected %0d as from idle",
                       reset_edges, idle_edges));
      end

      reset_at_ack("reset at acknowledge", offset, before_edges, ack_edges);
      if (before_edges != idle_edges) begin
        fail($sformatf("reset at acknowledge: the first reg_ack came after %0d reg_clk edges, the idle read after %0d",
                       before_edges, idle_edges));
      end
      if (ack_edges != idle_edges) begin
        fail($sformatf("reset at acknowledge: reg_ack came %0d reg_clk edges after core_rst_n rose, expected %0d as from idle",
                       ack_edges, idle_edges));
      end

      idle_read("idle read again", offset, again_edges);
      if (again_edges != idle_edges) begin
        fail($sformatf("idle read again: %0d reg_clk edges, %0d before at the same phase", again_edges, idle_edges));
      end

      progress($sformatf("phase %0d of %0d, reg_clk %0.3f ns after core_clk: idle %0d edges, held in reset %0d, reset at acknowledge %0d",
                         phase + 1, PHASES, offset, idle_edges, reset_edges, ack_edges));
    end

    finish_run();
  end

endmodule
