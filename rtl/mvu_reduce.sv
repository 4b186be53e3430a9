// Partial-sum capture, reduce and hand-out
module mvu_reduce
  import mvu_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      step_start,
  input  logic [9:0]                step_rows,
  input  logic [7:0]                step_units,
  input  logic                      col_split,
  input  logic [3:0]                tile_psum_valid,
  input  logic [4*32*TILE_ROWS-1:0] tile_psum_data,
  output logic                      psums_done,
  output logic                      pair_next,
  output logic                      pair_valid,
  output logic [1:0][31:0]          pair_data,
  output logic [6:0]                pair_unit,
  output logic                      pair_index
);

  localparam int ROW_PASS_ROWS = 4 * TILE_ROWS;
  localparam int COLUMN_UNITS = (TILE_ROWS + 6) / 4;
  localparam int WINDOW_ROWS = 4 * COLUMN_UNITS;
  localparam int COLUMN_PAIR_WIDTH = $clog2(2 * COLUMN_UNITS);
  localparam int INDEX_WIDTH = $clog2(TILE_ROWS > COLUMN_UNITS ? TILE_ROWS : COLUMN_UNITS);
  localparam int PAIR_WIDTH = INDEX_WIDTH + 1;
  localparam logic [PAIR_WIDTH-1:0] ROW_LAST_PAIR = PAIR_WIDTH'(2 * TILE_ROWS - 1);
  localparam logic [PAIR_WIDTH-1:0] COLUMN_LAST_PAIR = PAIR_WIDTH'(2 * COLUMN_UNITS - 1);
  localparam logic [PAIR_WIDTH-1:0] COLUMN_KEEP_PAIR = PAIR_WIDTH'(2 * COLUMN_UNITS - 2);

  logic [3:0]                       capture_valid;
  logic [3:0]                       capture_clk;
  logic [3:0][TILE_ROWS-1:0][31:0]  capture_data;
  logic [2*TILE_ROWS-1:0][63:0]     pass_pairs;
  logic                             arrived;
  logic [1:0]                       arriving_tile;
  logic [1:0]                       arrival_count;
  logic                             pass_complete;
  logic                             final_pass;
  logic [9:0]                       rows_left;
  logic [7:0]                       units_left;
  logic [6:0]                       units_handed;

  logic                             column_clk;
  logic [TILE_ROWS-1:0][31:0]       column_part;
  logic                             column_valid;
  logic                             column_first;
  logic                             column_last;
  logic                             column_final;
  logic                             sum_clk;
  logic [TILE_ROWS-1:0][31:0]       column_sum;
  logic                             column_ready;
  logic                             column_ready_final;
  logic [1:0]                       leftover_count;
  logic [1:0]                       leftover_next_count;
  logic [2:0][31:0]                 leftover;
  logic [WINDOW_ROWS-1:0][31:0]     window;
  logic [2*COLUMN_UNITS-1:0][63:0]  window_pairs;
  logic                             keep_clk;
  logic                             keep_now;
  logic [63:0]                      column_last_pair;
  logic [INDEX_WIDTH:0]             column_units_now;
  logic [INDEX_WIDTH:0]             column_units;

  logic                             row_start;
  logic                             burst_start;
  logic                             burst_active;
  logic                             handout_busy;
  logic [PAIR_WIDTH-1:0]            handout_pair;
  logic [PAIR_WIDTH-1:0]            current_pair;
  logic [INDEX_WIDTH-1:0]           current_unit;
  logic                             current_index;
  logic [PAIR_WIDTH-1:0]            last_pair;
  logic                             unit_in_pass;
  logic                             pair_clk;

  // Capture each tile's sums in registers of their own
  for (genvar tile = 0; tile < 4; tile++) begin : g_capture
    logic [TILE_ROWS-1:0][31:0] sums;

    mvu_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (tile_psum_valid[tile] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (capture_clk[tile])
    );

    always_ff @(posedge capture_clk[tile]) begin
      sums <= tile_psum_data[32*TILE_ROWS*tile +: 32*TILE_ROWS];
    end

    assign capture_data[tile] = sums;
  end

  // Row R t + r of a row-split pass sits in tile t, row r, so pair p is rows 2p and 2p+1
  assign pass_pairs = capture_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
    end else begin
      capture_valid <= tile_psum_valid;
    end
  end

  // Count arrivals; a column-split pass is complete with its fourth partial sum.
  // Column-split tiles finish their quarters in different cycles, so one arrives at a time.
  assign arrived = |capture_valid;
  assign arriving_tile = {capture_valid[3] | capture_valid[2], capture_valid[3] | capture_valid[1]};
  assign pass_complete = arrived & (~col_split | (arrival_count == 2'd3));
  assign final_pass = col_split ? rows_left <= 10'(TILE_ROWS) : rows_left <= 10'(ROW_PASS_ROWS);
  assign psums_done = pass_complete & final_pass;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      arrival_count <= 2'd0;
      rows_left <= 10'd0;
    end else if (step_start) begin
      arrival_count <= 2'd0;
      rows_left <= step_rows;
    end else if (arrived) begin
      arrival_count <= col_split ? arrival_count + 2'd1 : 2'd0;
      if (pass_complete) begin
        rows_left <= rows_left - (col_split ? 10'(TILE_ROWS) : 10'(ROW_PASS_ROWS));
      end
    end
  end

  // Stage a column-split partial sum, so that its add has a cycle of its own
  mvu_clock_gate u_column_gate (
    .clk        (core_clk),
    .enable     ((arrived & col_split) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_part <= capture_data[arriving_tile];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_first <= 1'b0;
      column_last <= 1'b0;
      column_final <= 1'b0;
      column_ready <= 1'b0;
      column_ready_final <= 1'b0;
    end else begin
      column_valid <= arrived & col_split;
      column_first <= arrival_count == 2'd0;
      column_last <= arrival_count == 2'd3;
      column_final <= final_pass;
      column_ready <= column_valid & column_last;
      column_ready_final <= column_final;
    end
  end

  // Add the four partial sums of each row, selecting the first one after the add
  mvu_clock_gate u_sum_gate (
    .clk        (core_clk),
    .enable     (column_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_column
    logic [31:0] total;

    assign total = column_sum[row] + column_part[row];

    always_ff @(posedge sum_clk) begin
      column_sum[row] <= column_first ? column_part[row] : total;
    end
  end

  // Order the column-split rows as in the step, the rows left over from the last pass first. Every pass
  // starts where the last one stopped, so units start on every fourth row of this window.
  for (genvar row = 0; row < WINDOW_ROWS; row++) begin : g_window
    logic [3:0][31:0] choice;

    for (genvar count = 0; count < 4; count++) begin : g_count
      if (row < count) begin : g_leftover
        assign choice[count] = leftover[row];
      end else if (row - count < TILE_ROWS) begin : g_sum
        assign choice[count] = column_sum[row-count];
      end else begin : g_beyond
        assign choice[count] = 32'd0;
      end
    end

    assign window[row] = choice[leftover_count];
  end

  assign window_pairs = window;

  // Hand out a column-split pass's complete units, and on the last pass the one it ends in too
  assign column_units_now = (INDEX_WIDTH+1)'((4'(leftover_count) + 4'(TILE_ROWS) + (column_ready_final ? 4'd3 : 4'd0)) >> 2);

  // Keep the rows left over and the burst's last pair while its third pair leaves. The next pass's
  // first partial sum can replace column_sum right after that edge (C = 12 gives the shortest gap),
  // and a burst of two units leaves no rows over, so the two never need column_sum at once.
  assign leftover_next_count = 2'(leftover_count + 2'(TILE_ROWS));
  assign keep_now = col_split & burst_active & (current_pair == COLUMN_KEEP_PAIR);

  mvu_clock_gate u_keep_gate (
    .clk        (core_clk),
    .enable     (keep_now | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (keep_clk)
  );

  for (genvar row = 0; row < 3; row++) begin : g_leftover
    logic [3:0][31:0] choice;

    for (genvar count = 0; count < 4; count++) begin : g_count
      if (row < count) begin : g_kept
        assign choice[count] = column_sum[TILE_ROWS-count+row];
      end else begin : g_unused
        assign choice[count] = 32'd0;
      end
    end

    always_ff @(posedge keep_clk) begin
      leftover[row] <= choice[leftover_next_count];
    end
  end

  always_ff @(posedge keep_clk) begin
    column_last_pair <= window_pairs[2*COLUMN_UNITS-1];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || step_start) begin
      leftover_count <= 2'd0;
    end else if (keep_now) begin
      leftover_count <= leftover_next_count;
    end
  end

  // Hand out one pair of rows a cycle, rows 0 and 1 of a unit and then rows 2 and 3. A row-split
  // burst starts as the sums arrive, a column-split one once they are added.
  assign row_start = arrived & ~col_split;
  assign burst_start = row_start | column_ready;
  assign burst_active = burst_start | handout_busy;
  assign current_pair = burst_start ? '0 : handout_pair;
  assign current_unit = current_pair[PAIR_WIDTH-1:1];
  assign current_index = current_pair[0];
  assign last_pair = col_split ? COLUMN_LAST_PAIR : ROW_LAST_PAIR;
  assign unit_in_pass = ~col_split | ((INDEX_WIDTH+1)'(current_unit) < (burst_start ? column_units_now : column_units));
  assign pair_next = burst_active & unit_in_pass & (units_left != 8'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      handout_busy <= 1'b0;
      handout_pair <= '0;
      column_units <= '0;
    end else if (burst_start) begin
      handout_busy <= 1'b1;
      handout_pair <= PAIR_WIDTH'(1);
      column_units <= column_units_now;
    end else if (handout_busy) begin
      handout_busy <= handout_pair != last_pair;
      handout_pair <= handout_pair + PAIR_WIDTH'(1);
    end
  end

  mvu_clock_gate u_pair_gate (
    .clk        (core_clk),
    .enable     (pair_next | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  // The window's last pair is taken from its copy
  always_ff @(posedge pair_clk) begin
    if (!col_split) begin
      pair_data <= pass_pairs[current_pair];
    end else if (current_pair == COLUMN_LAST_PAIR) begin
      pair_data <= column_last_pair;
    end else begin
      pair_data <= window_pairs[current_pair[COLUMN_PAIR_WIDTH-1:0]];
    end
  end

  // Units past the layer are never handed out; both pairs of a unit leave in consecutive cycles
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_unit <= 7'd0;
      pair_index <= 1'b0;
      units_handed <= 7'd0;
      units_left <= 8'd0;
    end else begin
      pair_valid <= pair_next;
      if (step_start) begin
        units_handed <= 7'd0;
        units_left <= step_units;
      end else if (pair_next) begin
        pair_unit <= units_handed;
        pair_index <= current_index;
        if (current_index) begin
          units_handed <= units_handed + 7'd1;
          units_left <= units_left - 8'd1;
        end
      end
    end
  end

`ifndef SYNTHESIS
`ifndef MVU_NO_ASSERTIONS
  // Check only after the core reset has been seen at an edge, because the reset synchronizer
  // holds whatever value the simulator gave it until the first edge
  logic checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  // A row-split pass's sums replace the capture registers no earlier than the edge that takes the
  // last pair of the pass before. Passes begin at least 2R cycles apart, and a burst takes 2R pairs.
  assert property (@(posedge core_clk) disable iff (!rst_n || !checks_on)
                   (|tile_psum_valid && !col_split && burst_active) |-> current_pair == ROW_LAST_PAIR)
    else $error("capture registers replaced before pair %0d of their pass was handed out", current_pair);

  // The next pass's first partial sum replaces column_sum no earlier than the burst's third pair
  assert property (@(posedge core_clk) disable iff (!rst_n || !checks_on)
                   (column_valid && column_first && burst_active) |-> current_pair >= COLUMN_KEEP_PAIR)
    else $error("column sums replaced before pair %0d of their pass was handed out", current_pair);

  // A step starts only once the last burst of the step before has walked its pairs. Its last
  // result leaves the loop 2R - 2 cycles after its last pair at the earliest.
  assert property (@(posedge core_clk) disable iff (!rst_n || !checks_on) (step_start && burst_active) |-> current_pair == last_pair)
    else $error("step started while pair %0d of the last burst was still to come", current_pair);

  // Column-split tiles return their sums one at a time
  assert property (@(posedge core_clk) disable iff (!rst_n || !checks_on) col_split |-> $onehot0(tile_psum_valid))
    else $error("two column-split partial sums arrived in one cycle");

`endif
`endif

endmodule
