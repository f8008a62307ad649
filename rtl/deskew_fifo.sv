module deskew_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        word_valid,
  input  logic [39:0] word_data,
  input  logic        word_marker,
  input  logic        word_good,
  input  logic        word_leaving,
  input  logic        locked,

  input  logic        rd_clk,
  input  logic        rd_gclk,
  input  logic        rd_rst,
  output logic        head_valid,
  output logic [39:0] head_word,
  output logic        head_marker,
  output logic        head_good,
  output logic        head_leaving,
  output logic [7:0]  head_info,
  output logic [11:0] head_serial,
  input  logic        pop,
  output logic        lane_locked,
  output logic        lane_active,
  output logic        flush_active,
  output logic [15:0] overflow_count
);

  logic [6:0]  write_gray;
  logic [6:0]  write_gray_sync;
  logic [6:0]  read_gray;
  logic [6:0]  read_gray_sync;

  logic        write_flag;
  logic        write_request;
  logic        write_ack;
  logic        write_hold;
  logic        write_cleared;
  logic        read_flag;
  logic        read_request;
  logic        read_ack;
  logic        read_hold;
  logic        read_cleared;
  logic        write_flag_sync;
  logic        write_request_sync;
  logic        write_ack_sync;
  logic        read_flag_sync;
  logic        read_request_sync;
  logic        read_ack_sync;

  logic        overflow_request;
  logic        overflow_request_sync;
  logic        overflow_ack;
  logic        overflow_ack_sync;
  logic [15:0] overflow_held;

  logic        ram_write;
  logic [5:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic        ram_read;
  logic [5:0]  ram_read_address;
  logic [63:0] ram_read_data;

  logic        read_busy;
  logic        locked_held;

  // lane side
  fifo_write_side u_write_side (
    .clk              (wr_clk),
    .rst              (wr_rst),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_marker      (word_marker),
    .word_good        (word_good),
    .word_leaving     (word_leaving),
    .locked           (locked),
    .locked_held      (locked_held),
    .hold             (write_hold),
    .cleared          (write_cleared),
    .read_gray        (read_gray_sync),
    .write_gray       (write_gray),
    .ram_write        (ram_write),
    .ram_address      (ram_write_address),
    .ram_data         (ram_write_data),
    .overflow_ack     (overflow_ack_sync),
    .overflow_request (overflow_request),
    .overflow_held    (overflow_held)
  );

  fifo_flush u_write_flush (
    .clk          (wr_clk),
    .rst          (wr_rst),
    .cleared      (write_cleared),
    .peer_flag    (read_flag_sync),
    .peer_request (read_request_sync),
    .peer_ack     (read_ack_sync),
    .flag         (write_flag),
    .request      (write_request),
    .ack          (write_ack),
    .hold         (write_hold)
  );

  sync_bits #(.WIDTH(7)) u_sync_read_gray (
    .clk      (wr_clk),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  sync_bits #(.WIDTH(4)) u_sync_read_status (
    .clk      (wr_clk),
    .data_in  ({overflow_ack, read_ack, read_request, read_flag}),
    .data_out ({overflow_ack_sync, read_ack_sync, read_request_sync, read_flag_sync})
  );

  fifo_ram_64x64 u_ram (
    .wr_clk     (wr_clk),
    .wr_enable  (ram_write),
    .wr_address (ram_write_address),
    .wr_data    (ram_write_data),
    .rd_clk     (rd_gclk),
    .rd_enable  (ram_read),
    .rd_address (ram_read_address),
    .rd_data    (ram_read_data)
  );

  // core side, ungated
  sync_bits #(.WIDTH(7)) u_sync_write_gray (
    .clk      (rd_clk),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  sync_bits #(.WIDTH(5)) u_sync_write_status (
    .clk      (rd_clk),
    .data_in  ({locked_held, overflow_request, write_ack, write_request, write_flag}),
    .data_out ({lane_locked, overflow_request_sync, write_ack_sync, write_request_sync, write_flag_sync})
  );

  fifo_flush u_read_flush (
    .clk          (rd_clk),
    .rst          (rd_rst),
    .cleared      (read_cleared),
    .peer_flag    (write_flag_sync),
    .peer_request (write_request_sync),
    .peer_ack     (write_ack_sync),
    .flag         (read_flag),
    .request      (read_request),
    .ack          (read_ack),
    .hold         (read_hold)
  );

  // the lane map keeps gate laneN open while this is high, so the gated side can clear
  assign flush_active = read_hold || read_cleared;

  // overflow_held is stable while the request toggle crosses
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      overflow_ack <= 1'b0;
      overflow_count <= '0;
    end else if (overflow_request_sync != overflow_ack) begin
      overflow_ack <= overflow_request_sync;
      overflow_count <= overflow_held;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      lane_active <= 1'b0;
    end else begin
      lane_active <= lane_locked || read_busy;
    end
  end

  // core side, gate laneN
  fifo_read_side u_read_side (
    .clk         (rd_gclk),
    .rst         (rd_rst),
    .hold        (read_hold),
    .cleared     (read_cleared),
    .write_gray  (write_gray_sync),
    .read_gray   (read_gray),
    .ram_read    (ram_read),
    .ram_address (ram_read_address),
    .ram_data    (ram_read_data),
    .head_valid  (head_valid),
    .head_word   (head_word),
    .head_marker (head_marker),
    .head_good   (head_good),
    .head_leaving (head_leaving),
    .head_serial (head_serial),
    .pop         (pop),
    .busy        (read_busy)
  );

  assign head_info = head_word[31:24];

endmodule
