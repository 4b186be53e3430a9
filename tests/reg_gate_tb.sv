// Core reset across a register access
`timescale 1ns / 1ps

module reg_gate_tb;

  typedef enum int {
    READ_ID,
    READ_LAYER_X,
    WRITE_LAYER_X
  } access_kind_t;

  localparam int KINDS = 3;
  localparam int PHASES = 7;
  localparam int MOST_ERRORS = 8;
  localparam int ACK_LIMIT = 40;
  localparam int SETTLE_EDGES = 3;
  localparam int QUIET_EDGES = 14;
  localparam int RELEASE_EDGES = 4;
  localparam int SHORT_HOLD = 4;
  localparam int LONG_HOLD = 40;
  localparam int CYCLES_BEFORE = 5;
  localparam int STEPS = 20;
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_LAYER_X = 10'h004;
  localparam logic [31:0] ID_VALUE = 32'h4D560105;
  localparam logic [31:0] LAYER_X_RESET = 32'd1;
  localparam logic [31:0] WDATA_FILL = 32'hA5A5A500;
  localparam realtime REG_PERIOD = 10.0;
  localparam realtime REG_START = 3.3;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime SAMPLE_LEAD = 0.01;
  localparam realtime RISE_DELAY = 0.1;
  localparam realtime EDGE_GUARD = 0.05;
  localparam realtime TIME_LIMIT = 100000.0;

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
    .scan_mode (1'b0),
    .scan_in (40'd0),
    .scan_out (scan_out)
  );

  // Run state
  int errors = 0;
  int seed = 1;
  bit checks_on = 1'b0;
  bit align_request = 1'b0;
  realtime align_offset = 0.0;
  realtime reg_rise_time = 0.0;
  realtime ack_rise_time = 0.0;
  realtime offsets[PHASES];
  int latency_edges[KINDS][PHASES];
  int iterations = 0;
  int write_count = 0;
  logic [31:0] layer_x = LAYER_X_RESET;
  int again_first = 0;
  int again_last = 0;

  // Master capture, taken SAMPLE_LEAD before each rising edge of reg_clk
  int edge_count = 0;
  bit ack_sample = 1'b0;
  bit request_sample = 1'b0;
  logic [31:0] rdata_sample = '0;
  int ack_count = 0;
  int ack_edge = 0;
  logic [31:0] ack_data = '0;

  // Core reset pulse
  bit reset_done = 1'b1;
  int fall_edge = 0;
  int rise_edge = 0;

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

  function automatic string kind_name(input access_kind_t kind);
    case (kind)
      READ_ID: return "ID read";
      READ_LAYER_X: return "LAYER_X read";
      default: return "LAYER_X write";
    endcase
  endfunction

  // Clocks

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  // Capture the outputs as the master's register would, a little before the
  // edge. Sampling in the edge's own time step would race the zero-delay
  // flops that drive them.
  task automatic capture_outputs();
    edge_count++;
    ack_sample = reg_ack;
    rdata_sample = reg_rdata;
    request_sample = reg_req;
    if (ack_sample) begin
      ack_count++;
      ack_edge = edge_count;
      ack_data = rdata_sample;
    end
  endtask

  // Stretch one low phase of reg_clk on request, to place its next rising
  // edge align_offset after a rising edge of core_clk. The clocks drift by
  // about 1 ps a cycle, too little to move the phase between accesses.
  task automatic run_reg_clock();
    #(REG_START - SAMPLE_LEAD);
    forever begin
      capture_outputs();
      #(SAMPLE_LEAD);
      reg_clk = 1'b1;
      reg_rise_time = $realtime;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0 - SAMPLE_LEAD);
      if (align_request) begin
        @(posedge core_clk);
        #(align_offset - SAMPLE_LEAD);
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
    if (checks_on) begin
      if (ack_sample && !request_sample) fail("reg_ack captured with no request up");
      if (!ack_sample && rdata_sample != '0) fail($sformatf("reg_rdata captured as %h without reg_ack", rdata_sample));
    end
  end

  // The outputs may change only while reg_clk is high
  bit ack_last = 1'b0;
  logic [31:0] rdata_last = '0;

  always @(reg_ack or reg_rdata) begin
    if (checks_on && !reg_clk) begin
      fail($sformatf("reg_ack %0d to %0d, reg_rdata %h to %h while reg_clk is low, %0.3f ns after its rising edge",
                     ack_last, reg_ack, rdata_last, reg_rdata, $realtime - reg_rise_time));
    end
    ack_last = reg_ack;
    rdata_last = reg_rdata;
  end

  always @(posedge reg_ack) ack_rise_time = $realtime;

  // Watchdog
  initial begin
    #(TIME_LIMIT);
    fail($sformatf("watchdog: no end after %0.0f ns", TIME_LIMIT));
    finish_run();
  end

  // Register port accesses

  function automatic logic [7:0] fresh_value();
    write_count++;
    return 8'(2 + (write_count * 97) % 254);
  endfunction

  task automatic present(input access_kind_t kind, input logic [7:0] value);
    reg_req = 1'b1;
    reg_write = (kind == WRITE_LAYER_X);
    reg_addr = (kind == READ_ID) ? ADDRESS_ID : ADDRESS_LAYER_X;
    reg_wdata = (kind == WRITE_LAYER_X) ? (WDATA_FILL | 32'(value)) : '0;
  endtask

  task automatic end_access();
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 10'h3FF;
    reg_wdata = 32'hFFFFFFFF;
    repeat (SETTLE_EDGES) next_reg_step();
  endtask

  // Step until the master captures reg_ack, and check its data
  task automatic wait_ack(input string name, input logic [31:0] expected);
    int first_count = ack_count;
    int edges = 0;
    while (ack_count == first_count && edges < ACK_LIMIT) begin
      next_reg_step();
      edges++;
    end
    if (ack_count == first_count) begin
      fail($sformatf("%s: no reg_ack within %0d reg_clk edges", name, ACK_LIMIT));
    end else if (ack_data != expected) begin
      fail($sformatf("%s: reg_rdata %h with reg_ack, expected %h", name, ack_data, expected));
    end
  endtask

  task automatic write_layer_x(input string name, input logic [7:0] value);
    present(WRITE_LAYER_X, value);
    wait_ack(name, '0);
    end_access();
    layer_x = 32'(value);
  endtask

  task automatic read_layer_x(input string name);
    present(READ_LAYER_X, '0);
    wait_ack(name, layer_x);
    end_access();
  endtask

  // Count reg_clk edges from the edge after alignment to the one that raises reg_ack
  task automatic measure_latency(input access_kind_t kind, input int phase);
    logic [7:0] value = fresh_value();
    int edges = 0;
    logic [31:0] expected = (kind == READ_ID) ? ID_VALUE : (kind == READ_LAYER_X) ? layer_x : '0;
    string name = $sformatf("%s at phase %0d", kind_name(kind), phase);
    align_reg_clock(offsets[phase]);
    next_reg_step();
    present(kind, value);
    do begin
      next_reg_step();
      edges++;
    end while (!reg_ack && edges < ACK_LIMIT);
    latency_edges[kind][phase] = edges;
    wait_ack(name, expected);
    end_access();
    if (kind == WRITE_LAYER_X) layer_x = 32'(value);
  endtask

  // Drop core_rst_n after the given delay, hold it, and raise it a little
  // after a core_clk edge that is clear of a reg_clk edge
  task automatic pulse_core_reset(input realtime delay, input int hold_cycles, input bit ack_expected,
                                  input realtime ack_time, input string name);
    realtime since_edge;
    #(delay);
    if (ack_expected && !(reg_ack && ack_rise_time > ack_time - 0.001 && ack_rise_time < ack_time + 0.001)) begin
      fail($sformatf("%s: reg_ack did not rise at %0.3f ns as at the same phase without reset", name, ack_time));
    end else if (!ack_expected && reg_ack) begin
      fail($sformatf("%s: reg_ack is already high at the fall, earlier than without reset", name));
    end
    core_rst_n = 1'b0;
    fall_edge = edge_count;
    #(hold_cycles * core_period);
    do begin
      @(posedge core_clk);
      #(RISE_DELAY);
      since_edge = $realtime - reg_rise_time;
    end while (since_edge < EDGE_GUARD || REG_PERIOD - since_edge < EDGE_GUARD);
    core_rst_n = 1'b1;
    rise_edge = edge_count;
    reset_done = 1'b1;
  endtask

  // Run one access with core_rst_n falling at the given phase of a reg_clk
  // cycle, counted back from the edge at which reg_ack rises
  task automatic reset_during_access(input access_kind_t kind, input int cycles_before, input realtime phase);
    int phase_index = iterations % PHASES;
    int hold_cycles = (iterations % 4 == 3) ? LONG_HOLD : SHORT_HOLD;
    int latency = latency_edges[kind][phase_index];
    bit served_before = (cycles_before == 0) && (phase > REG_PERIOD / 2.0);
    logic [7:0] value = fresh_value();
    logic [31:0] before_data;
    logic [31:0] after_data;
    logic [31:0] expected;
    realtime start_time;
    realtime delay;
    int start_edge;
    int first_count;
    int edges;
    string name;

    iterations++;
    name = $sformatf("%s, fall %0.2f ns into %s, hold %0d core_clk cycles", kind_name(kind), phase,
                     (cycles_before == 0) ? "the reg_ack cycle" : $sformatf("cycle -%0d", cycles_before), hold_cycles);

    // Give LAYER_X a value that a reset would change
    if (kind == READ_LAYER_X) write_layer_x({name, ", setup write"}, fresh_value());

    case (kind)
      READ_ID: begin
        before_data = ID_VALUE;
        after_data = ID_VALUE;
      end
      READ_LAYER_X: begin
        before_data = layer_x;
        after_data = LAYER_X_RESET;
      end
      default: begin
        before_data = '0;
        after_data = '0;
      end
    endcase

    // Start the pulse timed from the aligned edge
    align_reg_clock(offsets[phase_index]);
    start_time = $realtime;
    start_edge = edge_count;
    first_count = ack_count;
    delay = REG_PERIOD * real'(1 + latency - cycles_before) + phase;
    reset_done = 1'b0;
    fork
      pulse_core_reset(delay, hold_cycles, cycles_before == 0, start_time + REG_PERIOD * real'(1 + latency), name);
    join_none

    next_reg_step();
    present(kind, value);
    edges = 0;
    while (ack_count == first_count && edges < ACK_LIMIT) begin
      next_reg_step();
      edges++;
    end

    // Check where the acknowledge was captured
    if (ack_count == first_count) begin
      fail($sformatf("%s: no reg_ack within %0d reg_clk edges", name, ACK_LIMIT));
    end else if (served_before) begin
      expected = before_data;
      if (ack_edge != start_edge + latency + 2) begin
        fail($sformatf("%s: reg_ack captured %0d edges after the fall and %0d after core_rst_n rose, expected at the next edge",
                       name, ack_edge - fall_edge, ack_edge - rise_edge));
      end else if (ack_data != expected) begin
        fail($sformatf("%s: reg_rdata %h at the edge after the fall, expected %h", name, ack_data, expected));
      end
    end else begin
      expected = after_data;
      if (!reset_done) begin
        fail($sformatf("%s: reg_ack captured %0d edges after the fall, while core_rst_n is low", name,
                       ack_edge - fall_edge));
      end else if (ack_edge <= rise_edge + RELEASE_EDGES) begin
        fail($sformatf("%s: reg_ack captured %0d edges after core_rst_n rose, earliest allowed is %0d", name,
                       ack_edge - rise_edge, RELEASE_EDGES + 1));
      end else if (ack_data != expected) begin
        fail($sformatf("%s: reg_rdata %h after the reset, expected %h", name, ack_data, expected));
      end
      if (again_first == 0 || ack_edge - rise_edge < again_first) again_first = ack_edge - rise_edge;
      if (ack_edge - rise_edge > again_last) again_last = ack_edge - rise_edge;
    end

    // Let the reset end, then check that nothing more was acknowledged
    end_access();
    wait (reset_done);
    while (edge_count < rise_edge + QUIET_EDGES) next_reg_step();
    if (ack_count - first_count != 1) begin
      fail($sformatf("%s: %0d acknowledges, expected 1", name, ack_count - first_count));
    end

    // Read a write back: made again after the reset, or erased by it
    layer_x = LAYER_X_RESET;
    if (kind == WRITE_LAYER_X) begin
      if (!served_before) layer_x = 32'(value);
      read_layer_x({name, ", read back"});
    end
  endtask

  function automatic string served_again();
    string text = $sformatf("served again %0d to %0d reg_clk edges after core_rst_n rose", again_first, again_last);
    if (again_first == again_last) text = $sformatf("served again %0d reg_clk edges after core_rst_n rose", again_first);
    again_first = 0;
    again_last = 0;
    return text;
  endfunction

  initial begin
    real base;
    realtime falls[$];
    string latencies;
    string outcome;

    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    base = real'((seed * 37) % 80 + 10) / 100.0;
    for (int phase = 0; phase < PHASES; phase++) begin
      offsets[phase] = 0.05 + (real'(phase) + base) / real'(PHASES) * core_period;
    end

    // Fall phases in the reg_ack cycle, clear of the clock edges
    falls.push_back(0.05);
    for (int step = 0; step < STEPS / 2; step++) falls.push_back(0.25 + 0.5 * step);
    falls.push_back(4.9);
    falls.push_back(5.1);
    for (int step = STEPS / 2; step < STEPS; step++) falls.push_back(0.25 + 0.5 * step);
    falls.push_back(9.9);

    progress($sformatf("core_clk period %0.3f ns, seed %0d, %0d phases of core_clk, %0d accesses",
                       core_period, seed, PHASES, falls.size() * KINDS + CYCLES_BEFORE * STEPS));

    fork
      run_core_clock();
      run_reg_clock();
    join_none

    // Reset both domains
    repeat (5) next_reg_step();
    checks_on = 1'b1;
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (QUIET_EDGES) next_reg_step();

    // Measure the latency of each access without a reset
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int kind = 0; kind < KINDS; kind++) measure_latency(access_kind_t'(kind), phase);
    end
    latencies = "";
    for (int phase = 0; phase < PHASES; phase++) begin
      latencies = {latencies, $sformatf(" %0d/%0d/%0d", latency_edges[READ_ID][phase],
                                        latency_edges[READ_LAYER_X][phase], latency_edges[WRITE_LAYER_X][phase])};
    end
    progress($sformatf("reg_clk edges to reg_ack by phase (ID/LAYER_X read/write):%s", latencies));

    // Falls in the reg_ack cycle
    foreach (falls[index]) begin
      for (int kind = 0; kind < KINDS; kind++) reset_during_access(access_kind_t'(kind), 0, falls[index]);
      outcome = "acknowledged at the next edge";
      if (falls[index] < REG_PERIOD / 2.0) outcome = served_again();
      progress($sformatf("fall %0.2f ns after reg_ack rose: %0d accesses %s", falls[index], KINDS, outcome));
    end

    // Falls in the cycles before reg_ack
    for (int cycles = CYCLES_BEFORE; cycles >= 1; cycles--) begin
      for (int step = 0; step < STEPS; step++) begin
        reset_during_access(access_kind_t'(iterations % KINDS), cycles, 0.25 + 0.5 * step);
      end
      progress($sformatf("falls in cycle -%0d before reg_ack: %0d accesses %s", cycles, STEPS, served_again()));
    end

    finish_run();
  end

endmodule
