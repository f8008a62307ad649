module trace_trigger (
  input  logic                  clk,
  input  logic                  rst,

  // words leaving the read sides
  input  logic [3:0]            word_valid,
  input  logic [3:0][39:0]      word_data,
  input  logic [3:0]            word_marker,
  input  logic [3:0]            word_good,
  input  logic [3:0][11:0]      word_serial,
  input  logic [17:0]           timestamp,

  // locator results, index 0 down, 1 up
  input  logic [1:0]            res_valid,
  input  logic [1:0]            res_uncorrectable,
  input  logic [1:0]            res_abandoned,
  input  logic [1:0][1:0]       res_err_valid,
  input  logic [1:0][1:0][7:0]  res_err_position,
  input  logic [1:0][1:0][1:0]  res_err_lane,
  input  logic [1:0][1:0]       res_lanes,
  input  logic [1:0][2:0][11:0] res_first_serial,

  input  logic                  trigger_on_uncorrectable,
  input  logic                  trigger_on_transition,
  input  logic                  trigger_on_drop,
  input  logic [1:0]            drop_event,

  input  logic                  access_request,
  input  logic                  access_write,
  input  logic [15:0]           access_address,
  input  logic [31:0]           access_wdata,
  input  logic [3:0]            access_wstrb,
  output logic                  access_done,
  output logic [31:0]           access_rdata,

  output logic [15:0]           trace_status,
  output logic                  busy
);

  // located errors, one a cycle, down before up
  logic [1:0][1:0]       pending_errors;
  logic [1:0][1:0][7:0]  pending_position;
  logic [1:0][1:0][1:0]  pending_lane;
  logic [1:0][1:0]       pending_lanes;
  logic [1:0][2:0][11:0] pending_first_serial;
  logic                  pick_direction;
  logic                  pick_error;
  logic                  pick_valid;

  assign pick_direction = pending_errors[0] == '0;
  assign pick_error = !pending_errors[pick_direction][0];
  assign pick_valid = pending_errors[pick_direction] != '0;

  always_ff @(posedge clk) begin
    for (int direction = 0; direction < 2; direction++) begin
      if (rst) begin
        pending_errors[direction] <= '0;
      end else if (res_valid[direction] && !res_abandoned[direction] && !res_uncorrectable[direction]) begin
        pending_errors[direction] <= res_err_valid[direction];
      end else if (pick_valid && pick_direction == direction[0]) begin
        pending_errors[direction][pick_error] <= 1'b0;
      end

      if (res_valid[direction]) begin
        pending_position[direction] <= res_err_position[direction];
        pending_lane[direction] <= res_err_lane[direction];
        pending_lanes[direction] <= res_lanes[direction];
        pending_first_serial[direction] <= res_first_serial[direction];
      end
    end
  end

  // symbol index on the lane
  logic            located_valid;
  logic [1:0]      located_lane;
  logic [7:0]      located_position;
  logic [1:0]      located_lanes;
  logic [2:0][11:0] located_first_serial;

  always_ff @(posedge clk) begin
    if (rst) begin
      located_valid <= 1'b0;
    end else begin
      located_valid <= pick_valid;
    end

    located_lane <= pending_lane[pick_direction][pick_error];
    located_position <= pending_position[pick_direction][pick_error];
    located_lanes <= pending_lanes[pick_direction];
    located_first_serial <= pending_first_serial[pick_direction];
  end

  logic [7:0]       third;
  logic             symbol_valid;
  logic [1:0]       symbol_lane;
  logic [7:0]       symbol_index;
  logic [1:0]       symbol_codeword_low;
  logic [1:0]       symbol_lanes;
  logic [2:0][11:0] symbol_first_serial;

  // exact division by 3 for indices below 256
  assign third = 8'(((16'(located_position) + 16'd1) * 16'd85) >> 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= located_valid;
    end

    symbol_lane <= located_lane;
    symbol_codeword_low <= located_position[1:0];
    symbol_lanes <= located_lanes;
    symbol_first_serial <= located_first_serial;

    case (located_lanes)
      2'd3: symbol_index <= third;
      2'd2: symbol_index <= {1'b0, located_position[7:1]};
      default: symbol_index <= located_position;
    endcase
  end

  // position on the link, word and slot
  logic [5:0]       fifth;
  logic [1:0]       third_remainder;
  logic             word_step_valid;
  logic [1:0]       word_step_lane;
  logic [2:0]       word_step_index;
  logic [5:0]       word_step_offset;
  logic [1:0]       word_step_position;
  logic [2:0][11:0] word_step_first_serial;

  // exact division by 5 for indices below 256
  assign fifth = 6'(((16'(symbol_index) + 16'd1) * 16'd51) >> 8);
  assign third_remainder = symbol_codeword_low - 2'(symbol_index[1:0] * 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_step_valid <= 1'b0;
    end else begin
      word_step_valid <= symbol_valid;
    end

    word_step_lane <= symbol_lane;
    word_step_index <= symbol_index[2:0];
    word_step_offset <= fifth;
    word_step_first_serial <= symbol_first_serial;

    case (symbol_lanes)
      2'd3: word_step_position <= third_remainder;
      2'd2: word_step_position <= {1'b0, symbol_codeword_low[0]};
      default: word_step_position <= 2'd0;
    endcase
  end

  logic [3:0]  record_valid;
  logic [11:0] record_serial;
  logic [2:0]  record_slot;
  logic [11:0] position_serial;

  always_comb begin
    case (word_step_position)
      2'd1: position_serial = word_step_first_serial[1];
      2'd2: position_serial = word_step_first_serial[2];
      default: position_serial = word_step_first_serial[0];
    endcase
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst) begin
        record_valid[lane] <= 1'b0;
      end else begin
        record_valid[lane] <= word_step_valid && word_step_lane == lane[1:0];
      end
    end

    record_serial <= position_serial + 12'(word_step_offset);
    record_slot <= word_step_index - 3'(word_step_offset[2:0] * 3'd5);
  end

  // register access
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_EXECUTE,
    ACCESS_READ,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t access_state;
  logic          access_is_entry;
  logic          access_is_command;
  logic [1:0]    access_lane;
  logic [7:0]    access_entry;
  logic [1:0]    access_word;
  logic          software_trigger;
  logic          software_rearm;
  logic [3:0]    read_start;
  logic [3:0]    read_valid;
  logic [63:0]   read_data [4];
  logic [4:0]    read_flags [4];
  logic [63:0]   selected_data;
  logic [4:0]    selected_flags;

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
        if (!access_request) begin
          access_next = ACCESS_IDLE;
        end else if (access_is_entry) begin
          access_next = ACCESS_READ;
        end else begin
          access_next = ACCESS_RELEASE;
        end
      end

      // a read whose request was withdrawn still finishes, so that its
      // data cannot answer the next request
      ACCESS_READ: begin
        if (read_valid[access_lane]) begin
          access_next = access_request ? ACCESS_RELEASE : ACCESS_IDLE;
        end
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
      access_is_entry <= 1'b0;
      access_is_command <= 1'b0;
      access_lane <= '0;
      access_entry <= '0;
      access_word <= '0;
      access_rdata <= '0;
    end else begin
      if (access_state == ACCESS_DECODE) begin
        access_is_entry <= access_address[15:14] == 2'b10 && !access_write;
        access_is_command <= access_address[15:2] == 14'h0004 && access_write;
        access_lane <= access_address[13:12];
        access_entry <= access_address[11:4];
        access_word <= access_address[3:2];
      end

      if (access_state == ACCESS_EXECUTE) begin
        access_rdata <= '0;
      end else if (access_state == ACCESS_READ && read_valid[access_lane]) begin
        case (access_word)
          2'd0: access_rdata <= selected_data[31:0];
          2'd1: access_rdata <= {22'b0, selected_data[41:40], selected_data[39:32]};
          2'd2: access_rdata <= {14'b0, selected_data[59:42]};
          default: access_rdata <= {27'b0, selected_flags};
        endcase
      end
    end
  end

  assign selected_data = read_data[access_lane];
  assign selected_flags = read_flags[access_lane];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      read_start[lane] = access_state == ACCESS_EXECUTE
                         && access_is_entry
                         && access_request
                         && access_lane == lane[1:0];
    end
  end

  assign software_trigger = access_state == ACCESS_EXECUTE
                            && access_is_command
                            && access_request
                            && access_wstrb[0]
                            && access_wdata[0];
  assign software_rearm = access_state == ACCESS_EXECUTE
                          && access_is_command
                          && access_request
                          && access_wstrb[0]
                          && access_wdata[1];

  // trigger and re-arm
  logic       uncorrectable_seen;
  logic [3:0] transition_seen;
  logic       freeze_request;
  logic       rearm;

  always_ff @(posedge clk) begin
    if (rst) begin
      uncorrectable_seen <= 1'b0;
      freeze_request <= 1'b0;
      rearm <= 1'b0;
    end else begin
      uncorrectable_seen <= |(res_valid & res_uncorrectable & ~res_abandoned);
      freeze_request <= software_trigger
                        || (trigger_on_uncorrectable && uncorrectable_seen)
                        || (trigger_on_transition && |transition_seen)
                        || (trigger_on_drop && |drop_event);
      rearm <= software_rearm;
    end
  end

  // lanes
  logic [3:0] lane_busy;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    trace_lane u_lane (
      .clk             (clk),
      .rst             (rst),
      .word_valid      (word_valid[lane]),
      .word_data       (word_data[lane]),
      .word_marker     (word_marker[lane]),
      .word_good       (word_good[lane]),
      .word_serial     (word_serial[lane]),
      .timestamp       (timestamp),
      .transition_seen (transition_seen[lane]),
      .freeze_request  (freeze_request),
      .rearm           (rearm),
      .record_valid    (record_valid[lane]),
      .record_serial   (record_serial),
      .record_slot     (record_slot),
      .read_start      (read_start[lane]),
      .read_entry      (access_entry),
      .read_valid      (read_valid[lane]),
      .read_data       (read_data[lane]),
      .read_flags      (read_flags[lane]),
      .status          (trace_status[4*lane +: 4]),
      .busy            (lane_busy[lane])
    );
  end

  assign busy = |lane_busy
                || pending_errors != '0
                || located_valid
                || symbol_valid
                || word_step_valid
                || |record_valid
                || uncorrectable_seen
                || freeze_request
                || rearm;

endmodule
