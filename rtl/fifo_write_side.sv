module fifo_write_side (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [39:0] word_data,
  input  logic        word_marker,
  input  logic        word_good,
  input  logic        word_leaving,
  input  logic        locked,
  output logic        locked_held,
  input  logic        hold,
  output logic        cleared,
  input  logic [6:0]  read_gray,
  output logic [6:0]  write_gray,
  output logic        ram_write,
  output logic [5:0]  ram_address,
  output logic [63:0] ram_data,
  input  logic        overflow_ack,
  output logic        overflow_request,
  output logic [15:0] overflow_held
);

  logic [6:0]  write_pointer;
  logic [6:0]  pointer_next;
  logic        full;
  logic [15:0] overflow_count;

  assign full = (write_gray == {~read_gray[6:5], read_gray[4:0]});
  assign ram_write = word_valid && !full && !hold;
  assign ram_address = write_pointer[5:0];
  assign ram_data = {21'd0, word_leaving, word_good, word_marker, word_data};
  assign pointer_next = write_pointer + 7'd1;

  // write pointer
  always_ff @(posedge clk) begin
    if (rst || hold) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (ram_write) begin
      write_pointer <= pointer_next;
      write_gray <= pointer_next ^ (pointer_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cleared <= 1'b0;
    end else begin
      cleared <= hold;
    end
  end

  // lock sent to the core side
  // it falls four cycles after the last pointer update, so the core side sees the last word before the
  // unlock even when a synchronizer bit resolves a cycle late, and lane_active cannot fall with a word in flight
  logic [1:0] quiet_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_cycles <= 2'd3;
      locked_held <= 1'b0;
    end else begin
      if (locked || ram_write) begin
        quiet_cycles <= 2'd0;
      end else if (quiet_cycles != 2'd3) begin
        quiet_cycles <= quiet_cycles + 2'd1;
      end
      locked_held <= locked || quiet_cycles != 2'd3;
    end
  end

  // overflow count, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_count <= '0;
    end else if (word_valid && full && !hold && overflow_count != 16'hFFFF) begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

  // count handed to the core side
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_request <= 1'b0;
      overflow_held <= '0;
    end else if (overflow_request == overflow_ack) begin
      overflow_request <= !overflow_request;
      overflow_held <= overflow_count;
    end
  end

endmodule
