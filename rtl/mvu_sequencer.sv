// Step sequencer and tile port registers

module mvu_sequencer
  import mvu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // layer registers
  input  logic         run,
  input  logic         layer_dense,
  input  logic [1:0]   layer_function,
  input  logic         layer_col_split,
  input  logic [7:0]   layer_x_words,
  input  logic [9:0]   layer_rows,
  input  logic [8:0]   weight_base,
  input  logic [7:0]   scale_base,

  // step start conditions
  input  logic         idle_loaded,
  input  logic         loading,
  output logic         step_busy,
  output logic         step_starting,
  output logic         start_armed,
  output logic         config_error,

  // active vector buffer
  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [63:0]  read_data,

  // weight words from the input interface
  input  logic         weight_write_valid,
  input  logic [1:0]   weight_tile,
  input  logic [2:0]   weight_row,
  input  logic [8:0]   weight_address,
  input  logic [63:0]  weight_data,

  // tile ports, tile t in slice t
  output logic [3:0]   tile_reset_n,
  output logic [3:0]   bcast_valid,
  output logic [255:0] bcast_data,
  output logic [35:0]  ctl_addr,
  output logic [3:0]   ctl_first,
  output logic [3:0]   ctl_last,
  output logic [3:0]   ctl_write,
  output logic [11:0]  ctl_row,

  // step configuration for the loop pipeline and the vector buffer
  output logic         step_start,
  output logic         cfg_dense,
  output logic [1:0]   cfg_function,
  output logic         cfg_col_split,
  output logic [9:0]   cfg_rows,
  output logic [6:0]   cfg_x_words,
  output logic [7:0]   cfg_scale_base,

  // loop pipeline progress
  input  logic         psums_done,
  input  logic         result_valid,
  input  logic         result_last,

  // output queue credit
  input  logic         word_taken,

  // counters
  output logic [31:0]  step_count,
  output logic [31:0]  step_cycles,
  output logic [31:0]  loop_cycles
);

  localparam int MIN_PASS = 2 * TILE_ROWS;
  localparam int ROW_PASS_ROWS = 4 * TILE_ROWS;
  localparam int QUEUE_WORDS = 16;

  // layer geometry, computed from the registers
  logic [7:0]  unit_words;
  logic [8:0]  vector_words;
  logic [10:0] matrix_rows;
  logic [10:0] pass_rows;
  logic        first_last;
  logic [2:0]  first_words;
  logic        x_ok;
  logic        rows_ok;
  logic        words_ok;
  logic        split_ok;

  // geometry of the step, frozen while it runs
  logic        snapshot_enable;
  logic        config_valid;
  logic [8:0]  cfg_weight_base;
  logic [6:0]  chunk_last;
  logic [6:0]  pass_last;
  logic [4:0]  quarter_last;
  logic [7:0]  pass_stride;
  logic [10:0] cfg_matrix_rows;
  logic [10:0] cfg_pass_rows;
  logic [6:0]  cfg_unit_words;

  // step and pass state
  logic        busy;
  logic        start_now;
  logic        step_end;
  logic        passes_pending;
  logic        in_pass;
  logic        pass_first;
  logic        pass_final;
  logic [6:0]  chunk;
  logic [4:0]  quarter_offset;
  logic [1:0]  quarter_tile;
  logic [8:0]  pass_address;
  logic [8:0]  weight_pointer;
  logic [4:0]  credit;

  // the pass to begin next: its last row, whether it ends the step, and the words it completes
  logic [10:0] next_rows_end;
  logic        next_final;
  logic [2:0]  next_words;
  logic [6:0]  words_reserved;
  logic [6:0]  words_by_rows;

  // pass decisions
  logic        credit_ok;
  logic        begin_pass;
  logic        emit;
  logic        pass_end;
  logic        chunk_valid;
  logic        quarter_end;
  logic [8:0]  pass_base;
  logic [8:0]  emit_address;
  logic [8:0]  next_pass_address;
  logic [3:0]  tile_select;

  // broadcast pipeline: S0 drives the buffer, S1 waits for its read
  logic        s0_read;
  logic [6:0]  s0_address;
  logic [8:0]  s0_weight_address;
  logic [3:0]  s0_mask;
  logic [3:0]  s0_first;
  logic [3:0]  s0_last;
  logic        s0_step_first;
  logic [8:0]  s1_weight_address;
  logic [3:0]  s1_mask;
  logic [3:0]  s1_first;
  logic [3:0]  s1_last;
  logic        s1_step_first;
  logic        s2_step_first;

  // cycle counters
  logic [31:0] step_timer;
  logic [31:0] loop_timer;
  logic        loop_armed;

  // Derive the layer geometry
  assign unit_words = 8'(({1'b0, layer_rows} + 11'd7) >> 3);
  assign vector_words = layer_dense ? {1'b0, layer_x_words} : {1'b0, layer_x_words} + {1'b0, unit_words};
  assign x_ok = layer_x_words != 8'd0;
  assign rows_ok = (layer_rows != 10'd0) && (layer_dense ? (layer_rows <= 10'd512) : (layer_rows <= 10'd128));
  assign words_ok = vector_words <= 9'd128;
  assign split_ok = !layer_col_split || (vector_words[1:0] == 2'd0);

  // A row-split pass covers 4R rows and a column-split pass R
  assign matrix_rows = layer_dense ? {1'b0, layer_rows} : {layer_rows[8:0], 2'b00};
  assign pass_rows = layer_col_split ? 11'(TILE_ROWS) : 11'(ROW_PASS_ROWS);
  assign first_last = matrix_rows <= pass_rows;
  assign first_words = first_last ? 3'(unit_words) : 3'(pass_rows >> (layer_dense ? 3 : 5));

  // Sample the layer while idle and at the end of a step, hold it while a step runs
  assign snapshot_enable = (!busy && !start_now) || step_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_valid <= 1'b0;
      cfg_dense <= 1'b0;
      cfg_function <= 2'd0;
      cfg_col_split <= 1'b0;
      cfg_rows <= 10'd0;
      cfg_x_words <= 7'd0;
      cfg_weight_base <= 9'd0;
      cfg_scale_base <= 8'd0;
      chunk_last <= 7'd0;
      pass_last <= 7'd0;
      quarter_last <= 5'd0;
      pass_stride <= 8'd0;
      cfg_matrix_rows <= 11'd0;
      cfg_pass_rows <= 11'd0;
      cfg_unit_words <= 7'd0;
    end else if (snapshot_enable) begin
      config_valid <= x_ok && rows_ok && words_ok && split_ok;
      cfg_dense <= layer_dense;
      cfg_function <= layer_function;
      cfg_col_split <= layer_col_split;
      cfg_rows <= layer_rows;
      cfg_x_words <= layer_x_words[6:0];
      cfg_weight_base <= weight_base;
      cfg_scale_base <= scale_base;
      chunk_last <= 7'(vector_words - 9'd1);
      pass_last <= (vector_words < 9'(MIN_PASS)) ? 7'(MIN_PASS - 1) : 7'(vector_words - 9'd1);
      quarter_last <= 5'(vector_words[8:2] - 7'd1);
      pass_stride <= layer_col_split ? 8'(vector_words[8:2]) : vector_words[7:0];
      cfg_matrix_rows <= matrix_rows;
      cfg_pass_rows <= pass_rows;
      cfg_unit_words <= unit_words[6:0];
    end
  end

  // Start a step; every condition is a register
  assign start_now = run && idle_loaded && !busy && !loading && config_valid;
  assign step_end = busy && result_valid && result_last;

  // Words that the next pass completes: every word whose last result (dense row, or LSTM unit of four
  // rows) falls in the pass, and on the step's last pass the rest. The values take three cycles to settle
  // after each begin, which is safe because passes begin at least 2R cycles apart.
  assign words_by_rows = 7'(next_rows_end >> (cfg_dense ? 3 : 5));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_rows_end <= 11'd0;
      next_final <= 1'b0;
      next_words <= 3'd0;
      words_reserved <= 7'd0;
    end else if (snapshot_enable) begin
      next_rows_end <= pass_rows;
      next_final <= first_last;
      next_words <= first_words;
      words_reserved <= 7'd0;
    end else begin
      next_final <= next_rows_end >= cfg_matrix_rows;
      next_words <= 3'((next_final ? cfg_unit_words : words_by_rows) - words_reserved);
      if (begin_pass) begin
        next_rows_end <= next_rows_end + cfg_pass_rows;
        words_reserved <= words_reserved + 7'(next_words);
      end
    end
  end

  // Start a pass only when the output queue can take all it will produce
  assign credit_ok = credit >= {2'd0, next_words};
  assign begin_pass = (busy ? passes_pending : start_now) && !in_pass && credit_ok;
  assign emit = begin_pass || in_pass;
  assign pass_end = emit && (chunk == pass_last);
  assign chunk_valid = emit && (chunk <= chunk_last);
  assign quarter_end = quarter_offset == quarter_last;
  assign pass_base = busy ? pass_address : cfg_weight_base;
  assign emit_address = busy ? weight_pointer : cfg_weight_base;
  assign next_pass_address = pass_base + {1'b0, pass_stride};
  assign tile_select = cfg_col_split ? (4'd1 << quarter_tile) : 4'b1111;

  // Step, pass and chunk counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      passes_pending <= 1'b0;
      in_pass <= 1'b0;
      pass_first <= 1'b0;
      pass_final <= 1'b0;
      chunk <= 7'd0;
      quarter_offset <= 5'd0;
      quarter_tile <= 2'd0;
      pass_address <= 9'd0;
      weight_pointer <= 9'd0;
    end else begin
      if (start_now) begin
        busy <= 1'b1;
        passes_pending <= 1'b1;
        pass_address <= cfg_weight_base;
        weight_pointer <= cfg_weight_base;
      end else if (step_end) begin
        busy <= 1'b0;
      end
      if (begin_pass) begin
        pass_first <= 1'b0;
        pass_final <= next_final;
      end else if (start_now) begin
        pass_first <= 1'b1;
      end
      if (pass_end) begin
        in_pass <= 1'b0;
        chunk <= 7'd0;
        quarter_offset <= 5'd0;
        quarter_tile <= 2'd0;
        passes_pending <= !pass_final;
        pass_address <= next_pass_address;
        weight_pointer <= next_pass_address;
      end else if (emit) begin
        in_pass <= 1'b1;
        chunk <= chunk + 7'd1;
        if (chunk_valid && cfg_col_split && quarter_end) begin
          quarter_offset <= 5'd0;
          quarter_tile <= quarter_tile + 2'd1;
          weight_pointer <= pass_base;
        end else if (chunk_valid) begin
          quarter_offset <= quarter_offset + 5'd1;
          weight_pointer <= emit_address + 9'd1;
        end
      end
    end
  end

  // Output queue credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= 5'(QUEUE_WORDS);
    end else begin
      credit <= credit - (begin_pass ? {2'd0, next_words} : 5'd0) + {4'd0, word_taken};
    end
  end

  // S0: read the chunk and choose its tiles and flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s0_read <= 1'b0;
      s0_address <= 7'd0;
      s0_weight_address <= 9'd0;
      s0_mask <= 4'd0;
      s0_first <= 4'd0;
      s0_last <= 4'd0;
      s0_step_first <= 1'b0;
    end else begin
      s0_read <= chunk_valid;
      s0_address <= chunk;
      s0_weight_address <= emit_address;
      s0_mask <= chunk_valid ? tile_select : 4'd0;
      if (cfg_col_split) begin
        s0_first <= (chunk_valid && (quarter_offset == 5'd0)) ? tile_select : 4'd0;
        s0_last <= (chunk_valid && quarter_end) ? tile_select : 4'd0;
      end else begin
        s0_first <= (chunk_valid && (chunk == 7'd0)) ? 4'b1111 : 4'd0;
        s0_last <= (chunk_valid && (chunk == chunk_last)) ? 4'b1111 : 4'd0;
      end
      s0_step_first <= begin_pass && (start_now || pass_first);
    end
  end

  assign read_enable = s0_read;
  assign read_address = s0_address;

  // S1: wait for the buffer read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_weight_address <= 9'd0;
      s1_mask <= 4'd0;
      s1_first <= 4'd0;
      s1_last <= 4'd0;
      s1_step_first <= 1'b0;
      s2_step_first <= 1'b0;
    end else begin
      s1_weight_address <= s0_weight_address;
      s1_mask <= s0_mask;
      s1_first <= s0_first;
      s1_last <= s0_last;
      s1_step_first <= s0_step_first;
      s2_step_first <= s1_step_first;
    end
  end

  // S2: tile port registers, one set beside each tile
  for (genvar t = 0; t < 4; t++) begin : g_tile_port
    logic tile_write;

    assign tile_write = weight_write_valid && (weight_tile == 2'(t));

    always_ff @(posedge clk) begin
      tile_reset_n[t] <= reset_n;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bcast_valid[t] <= 1'b0;
        ctl_first[t] <= 1'b0;
        ctl_last[t] <= 1'b0;
      end else begin
        bcast_valid[t] <= s1_mask[t];
        ctl_first[t] <= s1_first[t];
        ctl_last[t] <= s1_last[t];
      end
    end

    // Pass weight writes through a core reset, which the input interface
    // drains into them
    always_ff @(posedge clk) begin
      ctl_write[t] <= tile_write;
      if (s1_mask[t]) begin
        ctl_addr[9*t +: 9] <= s1_weight_address;
      end else if (tile_write) begin
        ctl_addr[9*t +: 9] <= weight_address;
        ctl_row[3*t +: 3] <= weight_row;
      end
    end

    always_ff @(posedge clk) begin
      if (s1_mask[t]) begin
        bcast_data[64*t +: 64] <= read_data;
      end else if (tile_write) begin
        bcast_data[64*t +: 64] <= weight_data;
      end
    end
  end

  // Step counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_start <= 1'b0;
      config_error <= 1'b0;
      step_timer <= 32'd0;
      step_count <= 32'd0;
      step_cycles <= 32'd0;
    end else begin
      step_start <= start_now;
      config_error <= run && idle_loaded && !busy && !loading && !config_valid;
      if (start_now) begin
        step_timer <= 32'd0;
      end else if (busy) begin
        step_timer <= step_timer + 32'd1;
      end
      if (step_end) begin
        step_count <= step_count + 32'd1;
        step_cycles <= step_timer + 32'd1;
      end
    end
  end

  // Recurrent loop counter: from the last partial sum of an LSTM step at the
  // tile pins to the first chunk of the next LSTM step entering a tile.
  // psums_done comes one edge after the tile presents the sums.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loop_armed <= 1'b0;
      loop_timer <= 32'd0;
      loop_cycles <= 32'd0;
    end else begin
      if (psums_done && busy && !cfg_dense) begin
        loop_armed <= 1'b1;
        loop_timer <= 32'd2;
      end else if (loop_armed) begin
        loop_timer <= loop_timer + 32'd1;
      end
      if (s2_step_first && loop_armed) begin
        loop_armed <= 1'b0;
        if (!cfg_dense) begin
          loop_cycles <= loop_timer + 32'd1;
        end
      end
    end
  end

  assign step_busy = busy;
  assign step_starting = start_now;
  assign start_armed = run && config_valid;

endmodule
