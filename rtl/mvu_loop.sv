// Loop pipeline
module mvu_loop
  import mvu_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      step_start,
  input  logic                      cfg_dense,
  input  logic [1:0]                cfg_function,
  input  logic                      cfg_col_split,
  input  logic [9:0]                cfg_rows,
  input  logic [7:0]                cfg_scale_base,
  input  logic                      cfg_start,
  input  logic [3:0]                tile_psum_valid,
  input  logic [4*32*TILE_ROWS-1:0] tile_psum_data,
  input  logic                      scale_write,
  input  logic [7:0]                scale_addr,
  input  logic [63:0]               scale_data,
  input  logic [511:0]              sigmoid_table,
  input  logic [511:0]              tanh_table,
  output logic                      psums_done,
  output logic                      result_valid,
  output logic [63:0]               result_data,
  output logic [6:0]                result_index,
  output logic                      result_last
);

  // Pipeline stages, numbered by the cycle after the pair register in which they hold a pair:
  //   1 dequantizer product, 2 dequantizer sum, 3 PWL entry, 4 PWL product, 5 PWL sum (dense
  //   results leave from here), 6 cell product (both pairs of a unit), 7 cell parts. From 6 on, the
  //   stage valids and tags follow pair 1 alone, which carries the unit: 8 cell sum, 9 tanh(c)
  //   entry, 10 tanh(c) product, 11 tanh(c) sum, 12 h product, then the result word.

  logic [9:0]         rows_total;
  logic [7:0]         units_total;

  logic               step_dense;
  logic [1:0]         step_function;
  logic               step_col_split;
  logic               step_start_flag;
  logic [8:0]         words_total;
  logic [6:0]         last_unit;
  logic [3:0]         last_row_mask;

  logic               pair_next;
  logic               pair_valid;
  logic [1:0][31:0]   pair_data;
  logic [6:0]         pair_unit;
  logic               pair_index;
  logic [63:0]        pair_scales;
  pair_tag_t          pair_tag;

  logic [12:1]        stage_valid;
  logic [12:1]        stage_enable;
  logic [12:1]        stage_clk;
  pair_tag_t [12:0]   stage_tag;

  logic               identity;
  logic               first_uses_tanh;
  logic [511:0]       main_table;
  logic [511:0]       first_table;
  logic [1:0][31:0]   z_sum;
  logic [1:0][15:0]   y;

  logic               cell_read_enable;
  logic [5:0]         cell_read_address;
  logic [63:0]        cell_read_data;
  logic               cell_write_enable;
  logic [5:0]         cell_write_address;
  logic [15:0]        previous_cell;
  logic               cell_product_enable;
  logic               cell_product_clk;
  logic               forget_valid;
  logic               forget_clk;
  logic [17:0]        cell_sum;
  logic [15:0]        cell_state;
  logic [15:0]        cell_tanh;
  logic [11:5][15:0]  output_gate;
  logic [7:0]         hidden;

  logic               dense_result;
  logic               hidden_result;
  logic               result_clk;
  logic [15:0]        dense_bytes;

  // Derive the step's counts when it starts
  assign rows_total = cfg_dense ? cfg_rows : {cfg_rows[7:0], 2'b00};
  assign units_total = cfg_dense ? 8'((cfg_rows + 10'd3) >> 2) : cfg_rows[7:0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      step_dense <= 1'b0;
      step_function <= 2'd0;
      step_col_split <= 1'b0;
      step_start_flag <= 1'b0;
      words_total <= 9'd0;
      last_unit <= 7'd0;
      last_row_mask <= 4'd0;
    end else if (step_start) begin
      step_dense <= cfg_dense;
      step_function <= cfg_function;
      step_col_split <= cfg_col_split;
      step_start_flag <= cfg_start;
      words_total <= {units_total, 1'b0};
      last_unit <= 7'(units_total - 8'd1);
      last_row_mask <= cfg_dense ? 4'b1111 >> (2'd3 - 2'(cfg_rows - 10'd1)) : 4'b1111;
    end
  end

  // Reduce and hand out one pair of rows a cycle
  mvu_reduce u_reduce (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .step_start     (step_start),
    .step_rows      (rows_total),
    .step_units     (units_total),
    .col_split      (step_col_split),
    .tile_psum_valid(tile_psum_valid),
    .tile_psum_data (tile_psum_data),
    .psums_done     (psums_done),
    .pair_next      (pair_next),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_unit      (pair_unit),
    .pair_index     (pair_index)
  );

  mvu_scale_buffer u_scale_buffer (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .step_start (step_start),
    .scale_base (cfg_scale_base),
    .words_total(words_total),
    .consume    (pair_next),
    .scale_write(scale_write),
    .scale_addr (scale_addr),
    .scale_data (scale_data),
    .pair_scales(pair_scales)
  );

  // Place the pair's results in the output words. A dense unit fills four bytes of a word, two for
  // each pair, and an LSTM unit one byte, given by pair 1.
  assign pair_tag.dense = step_dense;
  assign pair_tag.pair = pair_index;
  assign pair_tag.last = pair_unit == last_unit;
  assign pair_tag.complete = pair_index & ((step_dense ? pair_unit[0] : pair_unit[2:0] == 3'd7) | pair_tag.last);
  assign pair_tag.word = step_dense ? pair_unit[6:1] : {2'b00, pair_unit[6:3]};
  assign pair_tag.lane = step_dense ? {pair_unit[0], pair_index, 1'b0} : pair_unit[2:0];
  assign pair_tag.row_mask = !pair_tag.last ? 2'b11 : pair_index ? last_row_mask[3:2] : last_row_mask[1:0];

  // Stage valids, and clock gates held open in reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      forget_valid <= 1'b0;
    end else begin
      stage_valid[1] <= pair_valid;
      stage_valid[5:2] <= stage_valid[4:1];
      stage_valid[6] <= stage_valid[5] & ~stage_tag[5].dense & stage_tag[5].pair;
      stage_valid[12:7] <= stage_valid[11:6];
      forget_valid <= stage_valid[5] & ~stage_tag[5].dense & ~stage_tag[5].pair;
    end
  end

  assign stage_enable[1] = pair_valid;
  assign stage_enable[5:2] = stage_valid[4:1];
  assign stage_enable[6] = stage_valid[5] & ~stage_tag[5].dense & stage_tag[5].pair;
  assign stage_enable[12:7] = stage_valid[11:6];

  for (genvar stage = 1; stage <= 12; stage++) begin : g_stage
    pair_tag_t tag;

    mvu_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (stage_enable[stage] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      tag <= stage_tag[stage-1];
    end

    assign stage_tag[stage] = tag;
  end

  assign stage_tag[0] = pair_tag;

  // Pick the tables. Slot 0 takes i with pair 0 and g with pair 1, so its table changes with the
  // pair. The select of its table multiplexer is a register of its own, loaded with the pair's
  // dequantizer sum, so that the 512-bit select starts at a flip-flop.
  assign identity = step_dense & step_function[1];
  assign main_table = step_dense && step_function == 2'd1 ? tanh_table : sigmoid_table;
  assign first_table = first_uses_tanh ? tanh_table : sigmoid_table;

  always_ff @(posedge stage_clk[2]) begin
    first_uses_tanh <= stage_tag[1].dense ? step_function == 2'd1 : stage_tag[1].pair;
  end

  // Dequantize and activate the two rows of the pair; slot s of pair h works row 2h + s
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [511:0] segments;

    assign segments = slot == 0 ? first_table : main_table;

    mvu_dequant u_dequant (
      .product_clk(stage_clk[1]),
      .result_clk (stage_clk[2]),
      .accumulator(pair_data[slot]),
      .scale      (pair_scales[32*slot +: 16]),
      .bias       (pair_scales[32*slot+16 +: 16]),
      .z_sum      (z_sum[slot])
    );

    mvu_pwl u_pwl (
      .select_clk (stage_clk[3]),
      .product_clk(stage_clk[4]),
      .result_clk (stage_clk[5]),
      .x_sum      (z_sum[slot]),
      .segments   (segments),
      .identity   (identity),
      .y          (y[slot])
    );
  end

  // Read c(t-1) with pair 0, two cycles ahead of its product; a start step uses zero.
  // A word is read only for the unit in its lane 0, and the macro's held read data serves the other
  // three units, to avoid a read and a write of one word in the same cycle. A step hands out units in
  // order from unit 0, so word k is read before any unit of the step writes it (unit 4k writes six
  // cycles after the read), and the next read, for unit 4k+4, comes at least one cycle after unit
  // 4k+3 has taken its lane.
  assign cell_read_enable = stage_valid[3] & ~stage_tag[3].dense & ~stage_tag[3].pair & ~step_start_flag
                            & (stage_tag[3].lane[1:0] == 2'd0);
  assign cell_read_address = {1'b0, stage_tag[3].word[3:0], stage_tag[3].lane[2]};
  assign cell_write_enable = stage_valid[8];
  assign cell_write_address = {1'b0, stage_tag[8].word[3:0], stage_tag[8].lane[2]};

  mvu_rf_64x64 u_cell_memory (
    .clk          (core_clk),
    .read_enable  (cell_read_enable),
    .read_address (cell_read_address),
    .read_data    (cell_read_data),
    .write_enable (cell_write_enable),
    .write_address(cell_write_address),
    .write_data   ({4{cell_state}}),
    .write_mask   (64'h0000_0000_0000_FFFF << (16 * stage_tag[8].lane[1:0]))
  );

  always_ff @(posedge stage_clk[5]) begin
    previous_cell <= step_start_flag ? 16'd0 : cell_read_data[16*stage_tag[4].lane[1:0] +: 16];
  end

  // Cell update on one multiplier shared by the two pairs of a unit. Its operand select is inside
  // mvu_cell, driven by the stage 5 tag's pair bit; every operand there leaves a register.
  assign cell_product_enable = stage_valid[5] & ~stage_tag[5].dense;

  mvu_clock_gate u_cell_product_gate (
    .clk        (core_clk),
    .enable     (cell_product_enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (cell_product_clk)
  );

  mvu_clock_gate u_forget_gate (
    .clk        (core_clk),
    .enable     (forget_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (forget_clk)
  );

  mvu_cell u_cell (
    .product_clk(cell_product_clk),
    .forget_clk (forget_clk),
    .input_clk  (stage_clk[7]),
    .result_clk (stage_clk[8]),
    .second_pair(stage_tag[5].pair),
    .first_gate (y[0]),
    .second_gate(y[1]),
    .previous   (previous_cell),
    .cell_sum   (cell_sum),
    .cell_state (cell_state)
  );

  // tanh(c) and h; o waits beside them
  mvu_pwl #(
    .SUM_WIDTH(18)
  ) u_cell_tanh (
    .select_clk (stage_clk[9]),
    .product_clk(stage_clk[10]),
    .result_clk (stage_clk[11]),
    .x_sum      (cell_sum),
    .segments   (tanh_table),
    .identity   (1'b0),
    .y          (cell_tanh)
  );

  assign output_gate[5] = y[1];

  for (genvar stage = 6; stage <= 11; stage++) begin : g_output_gate
    logic [15:0] delayed;

    always_ff @(posedge stage_clk[stage]) begin
      delayed <= output_gate[stage-1];
    end

    assign output_gate[stage] = delayed;
  end

  mvu_hidden u_hidden (
    .product_clk(stage_clk[12]),
    .output_gate(output_gate[11]),
    .cell_tanh  (cell_tanh),
    .hidden     (hidden)
  );

  // Round dense rows to INT8
  for (genvar slot = 0; slot < 2; slot++) begin : g_dense
    logic [16:0] shifted;
    logic [7:0]  rounded;

    assign shifted = identity ? 17'(($signed({y[slot][15], y[slot]}) + 17'sd128) >>> 8)
                              : 17'(($signed({y[slot][15], y[slot]}) + 17'sd64) >>> 7);
    assign rounded = shifted[16:7] == {10{shifted[16]}} ? shifted[7:0] : {shifted[16], {7{~shifted[16]}}};
    assign dense_bytes[8*slot +: 8] = stage_tag[5].row_mask[slot] ? rounded : 8'd0;
  end

  // Pack results into the output word; the first result of a word clears the rest
  assign dense_result = stage_valid[5] & stage_tag[5].dense;
  assign hidden_result = stage_valid[12];

  mvu_clock_gate u_result_gate (
    .clk        (core_clk),
    .enable     (dense_result | hidden_result | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_data <= 64'd0;
      result_index <= 7'd0;
      result_last <= 1'b0;
    end else if (dense_result) begin
      for (int part = 0; part < 4; part++) begin
        if (2'(part) == stage_tag[5].lane[2:1]) begin
          result_data[16*part +: 16] <= dense_bytes;
        end else if (stage_tag[5].lane == 3'd0) begin
          result_data[16*part +: 16] <= 16'd0;
        end
      end
      result_index <= {1'b0, stage_tag[5].word};
      result_last <= stage_tag[5].last;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (3'(lane) == stage_tag[12].lane) begin
          result_data[8*lane +: 8] <= hidden;
        end else if (stage_tag[12].lane == 3'd0) begin
          result_data[8*lane +: 8] <= 8'd0;
        end
      end
      result_index <= {1'b0, stage_tag[12].word};
      result_last <= stage_tag[12].last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= (dense_result & stage_tag[5].complete) | (hidden_result & stage_tag[12].complete);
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

  // The shared cell multiplier takes one pair a cycle, and pair 1 of a unit right after its pair 0,
  // because i is held for one cycle only and the forget part must stay until the cell sum
  assert property (@(posedge core_clk) disable iff (!rst_n || !checks_on) !(forget_valid && stage_valid[6]))
    else $error("the cell multiplier took two pairs in one cycle");

  assert property (@(posedge core_clk) disable iff (!rst_n || !checks_on) stage_valid[6] |-> $past(forget_valid))
    else $error("pair 1 of unit %0d reached the cell multiplier without its pair 0", stage_tag[6].word);

  // The cell memory's outcome for a read and a write of one word in one cycle is not defined
  assert property (@(posedge core_clk) disable iff (!rst_n || !checks_on)
                   !(cell_read_enable && cell_write_enable && cell_read_address == cell_write_address))
    else $error("cell memory word %0d read and written in one cycle", cell_read_address);

`endif
`endif

endmodule
