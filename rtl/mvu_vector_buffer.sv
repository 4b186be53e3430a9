// Ping-pong vector buffer

module mvu_vector_buffer (
  input  logic        clk,
  input  logic        reset_n,

  // step control
  input  logic        swap,
  output logic        active,
  output logic        idle_loaded,
  output logic        active_start,

  // vector words from the input interface
  input  logic        vector_write_valid,
  input  logic [6:0]  vector_write_address,
  input  logic [63:0] vector_write_data,
  output logic        vector_write_ready,
  input  logic        vector_done,
  input  logic        vector_done_start,
  input  logic        write_draining,

  // h words of an LSTM step
  input  logic        h_enable,
  input  logic [6:0]  x_words,
  input  logic        result_valid,
  input  logic [6:0]  result_index,
  input  logic [63:0] result_data,

  // sequencer read port on the active buffer
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        idle_start;
  logic        h_valid;
  logic [6:0]  h_address;
  logic [63:0] h_data;
  logic        write_any;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [1:0]  chip_enable;
  logic [1:0]  write_enable;
  logic [6:0]  address [2];
  logic [63:0] bank_data [2];

  // Keep the bank select while a core reset drains a vector packet into the idle buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      if (!write_draining && !vector_write_valid) begin
        active <= 1'b0;
      end
      idle_loaded <= 1'b0;
      idle_start <= 1'b0;
      active_start <= 1'b0;
    end else if (swap) begin
      active <= !active;
      idle_loaded <= 1'b0;
      active_start <= idle_start;
    end else if (vector_done) begin
      idle_loaded <= 1'b1;
      idle_start <= vector_done_start;
    end
  end

  // Register h words on their way to word CX+k of the idle buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= result_valid && h_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && h_enable) begin
      h_address <= x_words + result_index;
      h_data <= result_data;
    end
  end

  // The loop never stalls, so an h word takes the write port first
  assign vector_write_ready = !h_valid;
  assign write_any = h_valid || vector_write_valid;
  assign write_address = h_valid ? h_address : vector_write_address;
  assign write_data = h_valid ? h_data : vector_write_data;

  // Read the active buffer, write the idle one
  assign chip_enable[0] = active ? write_any : read_enable;
  assign chip_enable[1] = active ? read_enable : write_any;
  assign write_enable[0] = active && write_any;
  assign write_enable[1] = !active && write_any;
  assign address[0] = active ? write_address : read_address;
  assign address[1] = active ? read_address : write_address;

  mvu_sram_128x64 u_bank_0 (
    .clk          (clk),
    .enable       (chip_enable[0]),
    .write        (write_enable[0]),
    .address      (address[0]),
    .write_data   (write_data),
    .read_data    (bank_data[0])
  );

  mvu_sram_128x64 u_bank_1 (
    .clk          (clk),
    .enable       (chip_enable[1]),
    .write        (write_enable[1]),
    .address      (address[1]),
    .write_data   (write_data),
    .read_data    (bank_data[1])
  );

  // Reads never span a swap, so the current select picks the right bank
  assign read_data = active ? bank_data[1] : bank_data[0];

endmodule
