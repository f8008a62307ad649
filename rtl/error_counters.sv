module error_counters #(
  parameter int HIST_BINS = 16
) (
  input  logic                  clk,
  input  logic                  rst,

  // locator results, index 0 down, 1 up
  input  logic [1:0]            res_valid,
  input  logic [1:0]            res_uncorrectable,
  input  logic [1:0]            res_abandoned,
  input  logic [1:0][1:0]       res_err_valid,
  input  logic [1:0][1:0][1:0]  res_err_lane,
  input  logic [1:0][1:0]       res_lanes,
  input  logic [1:0][2:0][1:0]  res_pos_lane,

  input  logic [10:0]           window_length,

  input  logic                  access_request,
  input  logic                  access_write,
  input  logic [15:0]           access_address,
  input  logic [31:0]           access_wdata,
  input  logic [3:0]            access_wstrb,
  output logic                  access_done,
  output logic [23:0]           access_rdata,

  output logic [1:0][31:0]      codewords,
  output logic [1:0][31:0]      uncorrectable,
  output logic                  drop_clear,
  output logic                  busy
);

  localparam logic [4:0] TOP_BIN = 5'(HIST_BINS - 1);
  localparam logic [23:0] BIN_FULL = '1;
  localparam int INDEX_BITS = $clog2(HIST_BINS);

  // access decode and execute
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_EXECUTE,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t access_state;
  logic          access_is_bin;
  logic          access_is_command;
  logic [1:0]    access_lane;
  logic [4:0]    access_bin;
  logic [23:0]   access_mask;
  logic          clear_histograms;
  logic          clear_counters;
  logic          software_write;

  access_state_t access_next;

  always_comb begin
    access_next = access_state;
    case (access_state)
      ACCESS_IDLE: begin
        if (access_request) begin
          access_next = ACCESS_DECODE;
        end
      end

      ACCESS_DECODE: begin
        access_next = access_request ? ACCESS_EXECUTE : ACCESS_IDLE;
      end

      ACCESS_EXECUTE: begin
        access_next = access_request ? ACCESS_RELEASE : ACCESS_IDLE;
      end

      default: begin
        if (!access_request) begin
          access_next = ACCESS_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      access_done <= 1'b0;
    end else begin
      access_state <= access_next;
      access_done <= access_next == ACCESS_RELEASE || (access_next != ACCESS_IDLE && !access_request);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_is_bin <= 1'b0;
      access_is_command <= 1'b0;
      access_lane <= '0;
      access_bin <= '0;
      access_mask <= '0;
    end else if (access_state == ACCESS_DECODE) begin
      access_is_bin <= access_address[15:10] == '0
                       && access_address[9:7] >= 3'd2
                       && access_address[9:7] <= 3'd5
                       && access_address[6:2] < 5'(HIST_BINS);
      access_is_command <= access_address[15:2] == 14'h0004;
      access_lane <= 2'(access_address[9:7] - 3'd2);
      access_bin <= access_address[6:2];
      access_mask <= {{8{access_wstrb[2]}}, {8{access_wstrb[1]}}, {8{access_wstrb[0]}}};
    end
  end

  assign clear_histograms = access_state == ACCESS_EXECUTE
                            && access_request
                            && access_write
                            && access_is_command
                            && access_wstrb[0]
                            && access_wdata[2];
  assign clear_counters = access_state == ACCESS_EXECUTE
                          && access_request
                          && access_write
                          && access_is_command
                          && access_wstrb[0]
                          && access_wdata[3];
  // the stream units clear their drop counters in the same cycle, so that a control reset finds the
  // command either done or not begun
  assign drop_clear = clear_counters;

  assign software_write = access_state == ACCESS_EXECUTE
                          && access_request
                          && access_write
                          && access_is_bin;

  // result intake, down before up
  logic [1:0]           pending;
  logic [1:0]           pending_uncorrectable;
  logic [1:0][1:0]      pending_err_valid;
  logic [1:0][1:0][1:0] pending_err_lane;
  logic [1:0][1:0]      pending_lanes;
  logic [1:0][2:0][1:0] pending_pos_lane;
  logic                 select;
  logic                 take;

  assign select = !pending[0];
  assign take = pending[select];

  always_ff @(posedge clk) begin
    for (int direction = 0; direction < 2; direction++) begin
      if (rst || clear_histograms) begin
        pending[direction] <= 1'b0;
      end else if (res_valid[direction] && !res_abandoned[direction]) begin
        pending[direction] <= 1'b1;
      end else if (take && select == direction[0]) begin
        pending[direction] <= 1'b0;
      end

      if (res_valid[direction]) begin
        pending_uncorrectable[direction] <= res_uncorrectable[direction];
        pending_err_valid[direction] <= res_err_valid[direction];
        pending_err_lane[direction] <= res_err_lane[direction];
        pending_lanes[direction] <= res_lanes[direction];
        pending_pos_lane[direction] <= res_pos_lane[direction];
      end
    end
  end

  // lanes taking part and their corrected symbols
  logic            codeword_valid;
  logic [3:0]      part;
  logic [3:0][1:0] corrected;

  always_ff @(posedge clk) begin
    if (rst || clear_histograms) begin
      codeword_valid <= 1'b0;
    end else begin
      codeword_valid <= take;
    end


    for (int lane = 0; lane < 4; lane++) begin
      part[lane] <= 1'b0;
      corrected[lane] <= '0;

      for (int position = 0; position < 3; position++) begin
        if (position < int'(pending_lanes[select]) && pending_pos_lane[select][position] == lane[1:0]) begin
          part[lane] <= 1'b1;
        end
      end

      if (!pending_uncorrectable[select]) begin
        corrected[lane] <= 2'(pending_err_valid[select][0] && pending_err_lane[select][0] == lane[1:0])
                           + 2'(pending_err_valid[select][1] && pending_err_lane[select][1] == lane[1:0]);
      end
    end
  end

  // decoded and uncorrectable per direction
  logic [1:0] decoded_valid;
  logic [1:0] decoded_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_valid <= '0;
    end else begin
      decoded_valid <= res_valid & ~res_abandoned;
    end

    decoded_uncorrectable <= res_uncorrectable;
  end

  always_ff @(posedge clk) begin
    for (int direction = 0; direction < 2; direction++) begin
      if (rst || clear_counters) begin
        codewords[direction] <= '0;
        uncorrectable[direction] <= '0;
      end else if (decoded_valid[direction]) begin
        if (codewords[direction] != '1) begin
          codewords[direction] <= codewords[direction] + 32'd1;
        end

        if (decoded_uncorrectable[direction] && uncorrectable[direction] != '1) begin
          uncorrectable[direction] <= uncorrectable[direction] + 32'd1;
        end
      end
    end
  end

  // windows
  logic [10:0]     last_index;
  logic [3:0][10:0] window_count;
  logic [3:0][4:0] window_corrected;
  logic [3:0][4:0] corrected_sum;
  logic [3:0]      close_valid;
  logic [3:0][4:0] close_bin;

  // a length of 0 stands for 1,024
  always_ff @(posedge clk) begin
    if (window_length == '0) begin
      last_index <= 11'd1023;
    end else begin
      last_index <= window_length - 11'd1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      corrected_sum[lane] = window_corrected[lane] + 5'(corrected[lane]);
      if (corrected_sum[lane] > TOP_BIN) begin
        corrected_sum[lane] = TOP_BIN;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst || clear_histograms) begin
        window_count[lane] <= '0;
        window_corrected[lane] <= '0;
        close_valid[lane] <= 1'b0;
      end else begin
        close_valid[lane] <= 1'b0;

        if (codeword_valid && part[lane]) begin
          if (window_count[lane] >= last_index) begin
            window_count[lane] <= '0;
            window_corrected[lane] <= '0;
            close_valid[lane] <= 1'b1;
          end else begin
            window_count[lane] <= window_count[lane] + 11'd1;
            window_corrected[lane] <= corrected_sum[lane];
          end
        end
      end

      close_bin[lane] <= corrected_sum[lane];
    end
  end

  // histogram read and write back
  logic [23:0]      histogram [4][HIST_BINS];
  logic [3:0]       update_valid;
  logic [3:0][4:0]  update_bin;
  logic [3:0][23:0] update_value;
  logic [3:0][23:0] update_result;
  logic [3:0][23:0] bin_read;
  logic [23:0]      software_value;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (update_value[lane] == BIN_FULL) begin
        update_result[lane] = BIN_FULL;
      end else begin
        update_result[lane] = update_value[lane] + 24'd1;
      end
    end
  end

  always_comb begin
    software_value = (histogram[access_lane][access_bin[INDEX_BITS-1:0]] & ~access_mask) | (access_wdata[23:0] & access_mask);
  end

  // a read that meets a write of the same bin takes the written value, so
  // that two window ends in successive cycles both count
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (software_write && access_lane == lane[1:0] && access_bin == close_bin[lane]) begin
        bin_read[lane] = software_value;
      end else if (update_valid[lane] && update_bin[lane] == close_bin[lane]) begin
        bin_read[lane] = update_result[lane];
      end else begin
        bin_read[lane] = histogram[lane][close_bin[lane][INDEX_BITS-1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst || clear_histograms) begin
        update_valid[lane] <= 1'b0;
      end else begin
        update_valid[lane] <= close_valid[lane];
      end

      update_bin[lane] <= close_bin[lane];
      update_value[lane] <= bin_read[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < HIST_BINS; index++) begin
        if (rst || clear_histograms) begin
          histogram[lane][index] <= '0;
        end else if (software_write && access_lane == lane[1:0] && access_bin == index[4:0]) begin
          histogram[lane][index] <= software_value;
        end else if (update_valid[lane] && update_bin[lane] == index[4:0]) begin
          histogram[lane][index] <= update_result[lane];
        end
      end
    end
  end

  // register read
  always_ff @(posedge clk) begin
    if (rst) begin
      access_rdata <= '0;
    end else if (access_state == ACCESS_EXECUTE) begin
      if (access_is_bin && !access_write) begin
        access_rdata <= histogram[access_lane][access_bin[INDEX_BITS-1:0]];
      end else begin
        access_rdata <= '0;
      end
    end
  end

  assign busy = |pending || |decoded_valid || codeword_valid || |close_valid || |update_valid;

endmodule
