// Scale memory and read-ahead buffer
module mvu_scale_buffer (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         step_start,
  input  logic [7:0]   scale_base,
  input  logic [8:0]   words_total,
  input  logic         consume,
  input  logic         scale_write,
  input  logic [7:0]   scale_addr,
  input  logic [63:0]  scale_data,
  output logic [63:0]  pair_scales
);

  logic [7:0]       read_address;
  logic [8:0]       words_issued;
  logic [2:0]       words_reserved;
  logic             issue;
  logic             returning;
  logic [1:0]       write_pointer;
  logic [1:0]       head_pointer;
  logic [63:0]      read_data;
  logic [3:0]       word_clk;
  logic [3:0][63:0] words;
  logic             head_clk;

  // Read the step's words in order while the buffer has room
  assign issue = (words_issued != words_total) & (words_reserved != 3'd4) & ~scale_write;

  mvu_sram_256x64 u_memory (
    .clk       (core_clk),
    .enable    (issue | scale_write),
    .write     (scale_write),
    .address   (scale_write ? scale_addr : read_address),
    .write_data(scale_data),
    .read_data (read_data)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_address <= 8'd0;
      words_issued <= 9'd0;
      words_reserved <= 3'd0;
      returning <= 1'b0;
      write_pointer <= 2'd0;
      head_pointer <= 2'd0;
    end else if (step_start) begin
      read_address <= scale_base;
      words_issued <= 9'd0;
      words_reserved <= 3'd0;
      returning <= 1'b0;
      write_pointer <= 2'd0;
      head_pointer <= 2'd0;
    end else begin
      returning <= issue;
      if (issue) begin
        read_address <= read_address + 8'd1;
        words_issued <= words_issued + 9'd1;
      end
      if (returning) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (consume) begin
        head_pointer <= head_pointer + 2'd1;
      end
      words_reserved <= words_reserved + 3'(issue) - 3'(consume);
    end
  end

  // Buffer words, each with its own clock gate. Four words carry a burst of any length, one word a
  // cycle: a full buffer issues again in the cycle after the first word leaves, and that word is
  // back two cycles later, one cycle before the burst needs it.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [63:0] word;

    mvu_clock_gate u_gate (
      .clk        (core_clk),
      .enable     ((returning & (write_pointer == 2'(slot))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (word_clk[slot])
    );

    always_ff @(posedge word_clk[slot]) begin
      word <= read_data;
    end

    assign words[slot] = word;
  end

  // Load a pair's word (rows 0 and 1 of a unit, then rows 2 and 3) with the pair itself
  mvu_clock_gate u_head_gate (
    .clk        (core_clk),
    .enable     (consume | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    pair_scales <= words[head_pointer];
  end

`ifndef SYNTHESIS
`ifndef MVU_NO_ASSERTIONS
  // Check only after the core reset has been seen at an edge, because the reset synchronizer
  // holds whatever value the simulator gave it until the first edge
  logic checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  // A pair takes only a word that is already in the buffer, issued two or more cycles before
  assert property (@(posedge core_clk) disable iff (!rst_n || !checks_on) consume |-> words_reserved > 3'(returning))
    else $error("scale word taken before it returned from the memory");

`endif
`endif

endmodule
