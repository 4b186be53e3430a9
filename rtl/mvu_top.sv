// Burex-MVU top level

module mvu_top
  import mvu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // input stream
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         in_ready,

  // output stream
  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic         out_last,
  input  logic         out_ready,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  localparam int PSUM_BITS = 32 * TILE_ROWS;

  // resets
  logic                   core_reset_n;
  logic                   reg_reset_n;
  logic                   core_reset_reg_n;

  // input interface
  logic                   vector_write_valid;
  logic [6:0]             vector_write_address;
  logic [63:0]            vector_write_data;
  logic                   vector_write_ready;
  logic                   vector_done;
  logic                   vector_done_start;
  logic                   write_draining;
  logic                   weight_write_valid;
  logic [1:0]             weight_tile;
  logic [2:0]             weight_row;
  logic [8:0]             weight_address;
  logic [63:0]            weight_data;
  logic                   scale_write;
  logic [7:0]             scale_address;
  logic [63:0]            scale_data;
  logic                   loading;
  logic                   frame_error;
  logic                   bad_packet;

  // vector buffer
  logic                   active;
  logic                   idle_loaded;
  logic                   active_start;
  logic                   read_enable;
  logic [6:0]             read_address;
  logic [63:0]            read_data;

  // sequencer
  logic                   step_busy;
  logic                   step_starting;
  logic                   start_armed;
  logic                   config_error;
  logic                   step_start;
  logic                   cfg_dense;
  logic [1:0]             cfg_function;
  logic                   cfg_col_split;
  logic [9:0]             cfg_rows;
  logic [6:0]             cfg_x_words;
  logic [7:0]             cfg_scale_base;
  logic [31:0]            step_count;
  logic [31:0]            step_cycles;
  logic [31:0]            loop_cycles;

  // tile ports
  logic [3:0]             tile_reset_n;
  logic [3:0]             bcast_valid;
  logic [255:0]           bcast_data;
  logic [35:0]            ctl_addr;
  logic [3:0]             ctl_first;
  logic [3:0]             ctl_last;
  logic [3:0]             ctl_write;
  logic [11:0]            ctl_row;
  logic [3:0]             psum_valid;
  logic [4*PSUM_BITS-1:0] psum_data;

  // loop pipeline
  logic                   psums_done;
  logic                   result_valid;
  logic [63:0]            result_data;
  logic [6:0]             result_index;
  logic                   result_last;

  // register file
  logic                   access_valid;
  logic                   access_write;
  logic [9:0]             access_address;
  logic [31:0]            access_wdata;
  logic                   read_valid;
  logic [31:0]            register_data;
  logic                   run;
  logic                   layer_dense;
  logic [1:0]             layer_function;
  logic                   layer_col_split;
  logic [7:0]             layer_x_words;
  logic [9:0]             layer_rows;
  logic [8:0]             weight_base;
  logic [7:0]             scale_base;
  logic [511:0]           sigmoid_table;
  logic [511:0]           tanh_table;

  // output interface
  logic                   word_taken;

  // Reset synchronizers
  mvu_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  mvu_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (reg_reset_n)
  );

  // The register port sees a core reset in its own domain too
  mvu_reset_sync u_core_reset_reg_sync (
    .clk         (reg_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_reg_n)
  );

  // Input stream
  mvu_input_if u_input_if (
    .clk                  (core_clk),
    .reset_n              (core_reset_n),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .in_last              (in_last),
    .in_ready             (in_ready),
    .step_busy            (step_busy),
    .step_lstm            (!cfg_dense),
    .step_x_words         (cfg_x_words),
    .start_armed          (start_armed),
    .idle_loaded          (idle_loaded),
    .vector_write_valid   (vector_write_valid),
    .vector_write_address (vector_write_address),
    .vector_write_data    (vector_write_data),
    .vector_write_ready   (vector_write_ready),
    .vector_done          (vector_done),
    .vector_done_start    (vector_done_start),
    .weight_write_valid   (weight_write_valid),
    .weight_tile          (weight_tile),
    .weight_row           (weight_row),
    .weight_address       (weight_address),
    .weight_data          (weight_data),
    .scale_write          (scale_write),
    .scale_address        (scale_address),
    .scale_data           (scale_data),
    .draining             (write_draining),
    .loading              (loading),
    .frame_error          (frame_error),
    .bad_packet           (bad_packet)
  );

  // Vector buffer
  mvu_vector_buffer u_vector_buffer (
    .clk                  (core_clk),
    .reset_n              (core_reset_n),
    .swap                 (step_starting),
    .active               (active),
    .idle_loaded          (idle_loaded),
    .active_start         (active_start),
    .vector_write_valid   (vector_write_valid),
    .vector_write_address (vector_write_address),
    .vector_write_data    (vector_write_data),
    .vector_write_ready   (vector_write_ready),
    .vector_done          (vector_done),
    .vector_done_start    (vector_done_start),
    .write_draining       (write_draining),
    .h_enable             (!cfg_dense),
    .x_words              (cfg_x_words),
    .result_valid         (result_valid),
    .result_index         (result_index),
    .result_data          (result_data),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_data            (read_data)
  );

  // Sequencer
  mvu_sequencer u_sequencer (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .run                (run),
    .layer_dense        (layer_dense),
    .layer_function     (layer_function),
    .layer_col_split    (layer_col_split),
    .layer_x_words      (layer_x_words),
    .layer_rows         (layer_rows),
    .weight_base        (weight_base),
    .scale_base         (scale_base),
    .idle_loaded        (idle_loaded),
    .loading            (loading),
    .step_busy          (step_busy),
    .step_starting      (step_starting),
    .start_armed        (start_armed),
    .config_error       (config_error),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .weight_write_valid (weight_write_valid),
    .weight_tile        (weight_tile),
    .weight_row         (weight_row),
    .weight_address     (weight_address),
    .weight_data        (weight_data),
    .tile_reset_n       (tile_reset_n),
    .bcast_valid        (bcast_valid),
    .bcast_data         (bcast_data),
    .ctl_addr           (ctl_addr),
    .ctl_first          (ctl_first),
    .ctl_last           (ctl_last),
    .ctl_write          (ctl_write),
    .ctl_row            (ctl_row),
    .step_start         (step_start),
    .cfg_dense          (cfg_dense),
    .cfg_function       (cfg_function),
    .cfg_col_split      (cfg_col_split),
    .cfg_rows           (cfg_rows),
    .cfg_x_words        (cfg_x_words),
    .cfg_scale_base     (cfg_scale_base),
    .psums_done         (psums_done),
    .result_valid       (result_valid),
    .result_last        (result_last),
    .word_taken         (word_taken),
    .step_count         (step_count),
    .step_cycles        (step_cycles),
    .loop_cycles        (loop_cycles)
  );

  // Tiles
  mvu_tile u_tile_0 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_reset_n[0]),
    .bcast_valid (bcast_valid[0]),
    .bcast_data  (bcast_data[63:0]),
    .ctl_addr    (ctl_addr[8:0]),
    .ctl_first   (ctl_first[0]),
    .ctl_last    (ctl_last[0]),
    .ctl_write   (ctl_write[0]),
    .ctl_row     (ctl_row[2:0]),
    .psum_valid  (psum_valid[0]),
    .psum_data   (psum_data[PSUM_BITS-1:0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  mvu_tile u_tile_1 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_reset_n[1]),
    .bcast_valid (bcast_valid[1]),
    .bcast_data  (bcast_data[127:64]),
    .ctl_addr    (ctl_addr[17:9]),
    .ctl_first   (ctl_first[1]),
    .ctl_last    (ctl_last[1]),
    .ctl_write   (ctl_write[1]),
    .ctl_row     (ctl_row[5:3]),
    .psum_valid  (psum_valid[1]),
    .psum_data   (psum_data[2*PSUM_BITS-1:PSUM_BITS]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  mvu_tile u_tile_2 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_reset_n[2]),
    .bcast_valid (bcast_valid[2]),
    .bcast_data  (bcast_data[191:128]),
    .ctl_addr    (ctl_addr[26:18]),
    .ctl_first   (ctl_first[2]),
    .ctl_last    (ctl_last[2]),
    .ctl_write   (ctl_write[2]),
    .ctl_row     (ctl_row[8:6]),
    .psum_valid  (psum_valid[2]),
    .psum_data   (psum_data[3*PSUM_BITS-1:2*PSUM_BITS]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  mvu_tile u_tile_3 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_reset_n[3]),
    .bcast_valid (bcast_valid[3]),
    .bcast_data  (bcast_data[255:192]),
    .ctl_addr    (ctl_addr[35:27]),
    .ctl_first   (ctl_first[3]),
    .ctl_last    (ctl_last[3]),
    .ctl_write   (ctl_write[3]),
    .ctl_row     (ctl_row[11:9]),
    .psum_valid  (psum_valid[3]),
    .psum_data   (psum_data[4*PSUM_BITS-1:3*PSUM_BITS]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[39:32] = 8'd0;

  // Loop pipeline
  mvu_loop u_loop (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .step_start      (step_start),
    .cfg_dense       (cfg_dense),
    .cfg_function    (cfg_function),
    .cfg_col_split   (cfg_col_split),
    .cfg_rows        (cfg_rows),
    .cfg_scale_base  (cfg_scale_base),
    .cfg_start       (active_start),
    .tile_psum_valid (psum_valid),
    .tile_psum_data  (psum_data),
    .scale_write     (scale_write),
    .scale_addr      (scale_address),
    .scale_data      (scale_data),
    .sigmoid_table   (sigmoid_table),
    .tanh_table      (tanh_table),
    .psums_done      (psums_done),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_index    (result_index),
    .result_last     (result_last)
  );

  // Output stream
  mvu_output_if u_output_if (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_last  (result_last),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .word_taken   (word_taken)
  );

  // Register file and port
  mvu_regfile u_regfile (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .read_valid      (read_valid),
    .read_data       (register_data),
    .step_busy       (step_busy),
    .active          (active),
    .idle_loaded     (idle_loaded),
    .loading         (loading),
    .frame_error     (frame_error),
    .bad_packet      (bad_packet),
    .config_error    (config_error),
    .step_count      (step_count),
    .step_cycles     (step_cycles),
    .loop_cycles     (loop_cycles),
    .run             (run),
    .layer_dense     (layer_dense),
    .layer_function  (layer_function),
    .layer_col_split (layer_col_split),
    .layer_x_words   (layer_x_words),
    .layer_rows      (layer_rows),
    .weight_base     (weight_base),
    .scale_base      (scale_base),
    .sigmoid_table   (sigmoid_table),
    .tanh_table      (tanh_table)
  );

  mvu_regport u_regport (
    .reg_clk          (reg_clk),
    .reg_reset_n      (reg_reset_n),
    .core_reset_reg_n (core_reset_reg_n),
    .scan_mode        (scan_mode),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .read_valid       (read_valid),
    .read_data        (register_data)
  );

endmodule
