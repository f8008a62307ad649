module fifo_read_side (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  output logic        cleared,
  input  logic [6:0]  write_gray,
  output logic [6:0]  read_gray,
  output logic        ram_read,
  output logic [5:0]  ram_address,
  input  logic [63:0] ram_data,
  output logic        head_valid,
  output logic [39:0] head_word,
  output logic        head_marker,
  output logic        head_good,
  output logic        head_leaving,
  output logic [11:0] head_serial,
  input  logic        pop,
  output logic        busy
);

  localparam int QUEUE_WORDS = 16;
  localparam logic [4:0] SLOTS = 5'(QUEUE_WORDS + 1);

  logic [6:0]  read_pointer;
  logic [6:0]  pointer_next;
  logic        fifo_ready;
  logic        in_flight;
  logic [4:0]  slots_used;
  logic        slots_full;

  logic [42:0] queue [QUEUE_WORDS];
  logic [3:0]  queue_read;
  logic [3:0]  queue_write;
  logic [4:0]  queue_count;
  logic        queue_empty;

  logic        load;
  logic [42:0] head_next;
  logic        head_next_valid;
  logic [3:0]  read_load;
  logic [3:0]  read_keep;
  logic [3:0]  write_load;
  logic [3:0]  write_keep;
  logic [4:0]  count_load;
  logic [4:0]  count_keep;
  logic [4:0]  slots_load;
  logic [4:0]  slots_keep;

  // macro read, one per cycle while slots are free
  assign fifo_ready = (read_gray != write_gray);
  assign ram_read = fifo_ready && !slots_full && !hold;
  assign ram_address = read_pointer[5:0];
  assign pointer_next = read_pointer + 7'd1;

  // pop arrives late from the lane map, so every next state is formed for both cases and pop picks one
  assign load = pop || !head_valid;
  assign queue_empty = (queue_count == 5'd0);
  assign head_next_valid = !queue_empty || in_flight;
  assign head_next = !queue_empty ? queue[queue_read] : in_flight ? ram_data[42:0] : 43'd0;

  assign read_load = queue_read + {3'd0, !queue_empty};
  assign read_keep = queue_read;
  assign write_load = queue_write + {3'd0, in_flight && !queue_empty};
  assign write_keep = queue_write + {3'd0, in_flight};
  assign count_load = queue_count + {4'd0, in_flight && !queue_empty} - {4'd0, !queue_empty};
  assign count_keep = queue_count + {4'd0, in_flight};

  // the head, the queue and the read in flight share the slot count
  assign slots_keep = slots_used + {4'd0, ram_read};
  assign slots_load = slots_keep - {4'd0, head_valid};

  assign busy = fifo_ready || (slots_used != 5'd0);

  always_ff @(posedge clk) begin
    if (rst || hold) begin
      read_pointer <= '0;
      read_gray <= '0;
      in_flight <= 1'b0;
      slots_used <= '0;
      slots_full <= 1'b0;
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
      head_word <= '0;
      head_marker <= 1'b0;
      head_good <= 1'b0;
      head_leaving <= 1'b0;
    end else begin
      if (ram_read) begin
        read_pointer <= pointer_next;
        read_gray <= pointer_next ^ (pointer_next >> 1);
      end
      in_flight <= ram_read;
      slots_used <= pop ? slots_load : slots_keep;
      slots_full <= pop ? (slots_load == SLOTS) : (slots_keep == SLOTS);
      queue_read <= load ? read_load : read_keep;
      queue_write <= load ? write_load : write_keep;
      queue_count <= load ? count_load : count_keep;
      if (load) begin
        head_valid <= head_next_valid;
        head_word <= head_next[39:0];
        head_marker <= head_next[40];
        head_good <= head_next[41];
        head_leaving <= head_next[42];
      end
    end
  end

  // an arriving word is stored even when it goes straight to the head, because that slot is free
  always_ff @(posedge clk) begin
    if (in_flight) begin
      queue[queue_write] <= ram_data[42:0];
    end
  end

  // serial of the head word, kept across flushes
  // the count takes the pop one cycle late, so pop only reaches a single flop here
  logic        took;
  logic [11:0] serial_base;
  logic [11:0] serial_base_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      took <= 1'b0;
      serial_base <= '0;
      serial_base_next <= 12'd1;
    end else begin
      took <= pop && head_valid;
      if (took) begin
        serial_base <= serial_base_next;
        serial_base_next <= serial_base_next + 12'd1;
      end
    end
  end

  assign head_serial = took ? serial_base_next : serial_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      cleared <= 1'b0;
    end else begin
      cleared <= hold;
    end
  end

endmodule
