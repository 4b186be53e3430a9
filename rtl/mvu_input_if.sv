// Input stream interface

module mvu_input_if
  import mvu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // input stream
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         in_ready,

  // holding conditions
  input  logic         step_busy,
  input  logic         step_lstm,
  input  logic [6:0]   step_x_words,
  input  logic         start_armed,
  input  logic         idle_loaded,

  // vector words to the idle buffer
  output logic         vector_write_valid,
  output logic [6:0]   vector_write_address,
  output logic [63:0]  vector_write_data,
  input  logic         vector_write_ready,
  output logic         vector_done,
  output logic         vector_done_start,

  // weight words to the tile port registers
  output logic         weight_write_valid,
  output logic [1:0]   weight_tile,
  output logic [2:0]   weight_row,
  output logic [8:0]   weight_address,
  output logic [63:0]  weight_data,

  // scale words to the loop pipeline
  output logic         scale_write,
  output logic [7:0]   scale_address,
  output logic [63:0]  scale_data,

  // a core reset waits for a received packet
  output logic         draining,

  // status
  output logic         loading,
  output logic         frame_error,
  output logic         bad_packet
);

  localparam logic [3:0] KIND_VECTOR = 4'd1;
  localparam logic [3:0] KIND_WEIGHTS = 4'd2;
  localparam logic [3:0] KIND_SCALES = 4'd3;
  localparam int VECTOR_WORDS = 128;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    IN_PAYLOAD,
    DROPPING
  } parse_state_t;

  // pin side: a header is looked at before it is taken
  logic         at_header;
  logic         at_header_next;
  logic         pin_vector;
  logic         pin_load;
  logic         pin_reaches_h;
  logic         header_seen;
  logic         header_long;
  logic         pin_header_may_pass;
  logic         vector_pending;

  // skid buffer
  logic         ready_q;
  logic [1:0]   entry_valid;
  logic [1:0]   entry_valid_next;
  logic [127:0] entry_data [2];
  logic [1:0]   entry_last;
  logic [1:0]   entry_header;
  logic [1:0]   entry_load;
  logic         write_slot;
  logic         read_slot;
  logic         full_next;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         queued_load;
  logic         parser_loading;
  logic         push;
  logic         pop;

  // drain through a core reset
  logic [4:0]   reset_history;
  logic         packet_received;
  logic         flush;

  // header fields
  logic [3:0]   header_kind;
  logic         header_start;
  logic [1:0]   header_tile;
  logic [2:0]   header_row;
  logic [8:0]   header_address;
  logic [9:0]   header_count;
  logic         header_vector;
  logic         header_load;
  logic         header_known;
  logic         header_may_pass;

  // packet state
  parse_state_t state;
  logic         packet_vector;
  logic         packet_weights;
  logic         packet_start;
  logic [1:0]   packet_tile;
  logic [2:0]   packet_row;
  logic [9:0]   words_left;
  logic         has_word;
  logic         several_words;
  logic [9:0]   words_after;
  logic         upper_half;
  logic [8:0]   next_address;

  // parser decisions
  logic         slot_free;
  logic         parse;
  logic         take_header;
  logic         in_payload;
  logic         write_word;
  logic         stay_on_beat;
  logic         drop_beat;
  logic         payload_end;
  logic         end_vector;
  logic         end_load;
  logic         frame_mismatch;

  // output slot
  logic         slot_vector;
  logic         slot_weights;
  logic         slot_scales;
  logic         slot_end_vector;
  logic         slot_end_load;
  logic         slot_start;
  logic [1:0]   slot_tile;
  logic [2:0]   slot_row;
  logic [8:0]   word_address;
  logic [63:0]  word_data;

  // Headers that are dropped like an unknown kind: no words, a vector longer than a buffer, a missing row
  function automatic logic is_vector(input logic [3:0] kind, input logic [9:0] count);
    return (kind == KIND_VECTOR) && (count != 10'd0) && (count <= 10'(VECTOR_WORDS));
  endfunction

  function automatic logic is_load(input logic [3:0] kind, input logic [2:0] row, input logic [9:0] count);
    return (count != 10'd0) && (((kind == KIND_WEIGHTS) && (row < 3'(TILE_ROWS))) || (kind == KIND_SCALES));
  endfunction

  // Decode the header at the head of the skid buffer
  assign header_kind = head_data[3:0];
  assign header_start = head_data[4];
  assign header_tile = head_data[9:8];
  assign header_row = head_data[14:12];
  assign header_address = head_data[24:16];
  assign header_count = head_data[41:32];
  assign header_vector = is_vector(header_kind, header_count);
  assign header_load = is_load(header_kind, header_row, header_count);
  assign header_known = header_vector || header_load;

  // Hold a weight or scale header that was taken at the edge a step started
  assign header_may_pass = !header_load || !step_busy;

  // A stalled vector write holds the slot and the parser
  assign slot_free = !(slot_vector && !vector_write_ready);
  assign parse = head_valid && slot_free;
  assign take_header = parse && (state == EXPECT_HEADER) && header_may_pass;
  assign in_payload = parse && (state == IN_PAYLOAD);
  assign drop_beat = parse && (state == DROPPING);
  assign write_word = in_payload && has_word;
  assign stay_on_beat = in_payload && !upper_half && several_words;
  assign words_after = write_word ? words_left - 10'd1 : words_left;
  assign payload_end = in_payload && !stay_on_beat && head_last;
  assign pop = take_header || (in_payload && !stay_on_beat) || drop_beat;

  // End of a packet that the slot reports downstream
  assign end_vector = (take_header && head_last && header_vector) || (payload_end && packet_vector);
  assign end_load = (take_header && head_last && header_load) || (payload_end && !packet_vector);

  // Count mismatch: early last, or a beat past the count
  assign frame_mismatch = (take_header && head_last && header_known)
                        || (in_payload && !has_word)
                        || (payload_end && (words_after != 10'd0));

  // Decide on a header while the sender holds it at the pins. A vector waits
  // while the idle buffer is loaded or about to be, and while a step runs if
  // it has the start flag or reaches the words that an LSTM step writes with
  // its h. A weight or scale packet waits for a running step and for one that
  // the loaded vector would start.
  assign pin_vector = is_vector(in_data[3:0], in_data[41:32]);
  assign pin_load = is_load(in_data[3:0], in_data[14:12], in_data[41:32]);

  // Compare the count with the step's CX in the cycle before, while the sender holds the header, so
  // that the compare stays off the path to in_ready. A header's first cycle at the pins never passes
  // during an LSTM step.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_seen <= 1'b0;
      header_long <= 1'b0;
    end else begin
      header_seen <= in_valid && at_header && !push;
      header_long <= in_data[41:32] > {3'd0, step_x_words};
    end
  end

  assign pin_reaches_h = step_lstm && (!header_seen || header_long);

  always_comb begin
    if (pin_vector) begin
      pin_header_may_pass = !idle_loaded && !vector_pending && !(step_busy && (in_data[4] || pin_reaches_h));
    end else if (pin_load) begin
      pin_header_may_pass = !step_busy && !(start_armed && (idle_loaded || vector_pending));
    end else begin
      pin_header_may_pass = 1'b1;
    end
  end

  // Skid buffer of two entries; a pop only moves the read pointer
  assign push = in_valid && in_ready;
  assign head_valid = entry_valid[read_slot];
  assign head_data = entry_data[read_slot];
  assign head_last = entry_last[read_slot];
  assign at_header_next = push ? in_last : at_header;

  always_comb begin
    entry_valid_next = entry_valid;
    if (push) begin
      entry_valid_next[write_slot] = 1'b1;
    end
    if (pop) begin
      entry_valid_next[read_slot] = 1'b0;
    end
  end

  assign full_next = &entry_valid_next;

  // Let a packet whose last beat was taken before a core reset run on to its
  // memory, for at most five edges of the reset: the buffer then holds at most
  // four of its words, the parser moves one a cycle, and an h write can hold
  // the slot at the first edge. No beat is taken meanwhile, since push
  // follows in_ready.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[3:0], reset_n};
  end

  assign packet_received = head_valid
                         && (head_last || (entry_valid[!read_slot] && entry_last[!read_slot] && !entry_header[!read_slot]));
  assign draining = !reset_n && (|reset_history) && packet_received;
  assign flush = !reset_n && !draining;

  // in_ready drops after each last beat and rises again once the next header may pass
  always_ff @(posedge clk) begin
    if (flush) begin
      entry_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      at_header <= 1'b1;
      ready_q <= 1'b1;
    end else begin
      entry_valid <= entry_valid_next;
      at_header <= at_header_next;
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      if (push) begin
        ready_q <= !in_last && !full_next;
      end else if (at_header) begin
        ready_q <= in_valid && pin_header_may_pass && !full_next;
      end else begin
        ready_q <= !full_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_slot] <= in_data;
      entry_last[write_slot] <= in_last;
      entry_header[write_slot] <= at_header;
    end
  end

  // A vector counts as pending from its header until the loaded flag is set
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vector_pending <= 1'b0;
    end else if (push && at_header && pin_vector) begin
      vector_pending <= 1'b1;
    end else if (vector_done) begin
      vector_pending <= 1'b0;
    end
  end

  // Packet parser
  always_ff @(posedge clk) begin
    if (flush) begin
      state <= EXPECT_HEADER;
      packet_vector <= 1'b0;
      packet_weights <= 1'b0;
      packet_start <= 1'b0;
      packet_tile <= 2'd0;
      packet_row <= 3'd0;
      words_left <= 10'd0;
      has_word <= 1'b0;
      several_words <= 1'b0;
      upper_half <= 1'b0;
      next_address <= 9'd0;
    end else if (take_header) begin
      packet_vector <= header_vector;
      packet_weights <= header_kind == KIND_WEIGHTS;
      packet_start <= header_start;
      packet_tile <= header_tile;
      packet_row <= header_row;
      words_left <= header_count;
      has_word <= header_count != 10'd0;
      several_words <= header_count > 10'd1;
      upper_half <= 1'b0;
      if (header_vector) begin
        next_address <= 9'd0;
      end else if (header_kind == KIND_WEIGHTS) begin
        next_address <= header_address;
      end else begin
        next_address <= {1'b0, header_address[7:0]};
      end
      if (head_last) begin
        state <= EXPECT_HEADER;
      end else if (header_known) begin
        state <= IN_PAYLOAD;
      end else begin
        state <= DROPPING;
      end
    end else if (in_payload) begin
      words_left <= words_after;
      has_word <= words_after != 10'd0;
      several_words <= words_after > 10'd1;
      upper_half <= stay_on_beat;
      if (write_word) begin
        next_address <= next_address + 9'd1;
      end
      if (payload_end) begin
        state <= EXPECT_HEADER;
      end
    end else if (drop_beat && head_last) begin
      state <= EXPECT_HEADER;
    end
  end

  // Output slot: one word a cycle. A flush waits for a stalled vector word,
  // which an h write held at the first edge of a reset.
  always_ff @(posedge clk) begin
    if (flush && slot_free) begin
      slot_vector <= 1'b0;
      slot_weights <= 1'b0;
      slot_scales <= 1'b0;
      slot_end_vector <= 1'b0;
      slot_end_load <= 1'b0;
      slot_start <= 1'b0;
    end else if (slot_free) begin
      slot_vector <= write_word && packet_vector;
      slot_weights <= write_word && packet_weights;
      slot_scales <= write_word && !packet_vector && !packet_weights;
      slot_end_vector <= end_vector;
      slot_end_load <= end_load;
      slot_start <= take_header ? header_start : packet_start;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word && slot_free) begin
      word_data <= upper_half ? head_data[127:64] : head_data[63:0];
      word_address <= next_address;
      slot_tile <= packet_tile;
      slot_row <= packet_row;
    end
  end

  // Status: loading spans a weight or scale packet from its header at the
  // pins to its last word, so that no step can start in between
  for (genvar k = 0; k < 2; k++) begin : g_entry_load
    assign entry_load[k] = is_load(entry_data[k][3:0], entry_data[k][14:12], entry_data[k][41:32]);
  end

  assign queued_load = |(entry_valid & entry_header & entry_load);
  assign loading = parser_loading || queued_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parser_loading <= 1'b0;
      vector_done <= 1'b0;
      vector_done_start <= 1'b0;
      frame_error <= 1'b0;
      bad_packet <= 1'b0;
    end else begin
      parser_loading <= (take_header && header_load) || (parser_loading && !(slot_free && slot_end_load));
      vector_done <= slot_free && slot_end_vector;
      vector_done_start <= slot_start;
      frame_error <= frame_mismatch;
      bad_packet <= take_header && !header_known;
    end
  end

  // Force in_ready low from the cycle the core reset is asserted
  assign in_ready = ready_q & reset_n;

  assign vector_write_valid = slot_vector;
  assign vector_write_address = word_address[6:0];
  assign vector_write_data = word_data;
  assign weight_write_valid = slot_weights;
  assign weight_tile = slot_tile;
  assign weight_row = slot_row;
  assign weight_address = word_address;
  assign weight_data = word_data;
  assign scale_write = slot_scales;
  assign scale_address = word_address[7:0];
  assign scale_data = word_data;

endmodule
