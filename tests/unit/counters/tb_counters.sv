module tb_counters;

  localparam int HIST_BINS = 16;
  localparam int CORE_HALF = 5;
  localparam int RING = 256;
  localparam int PRE_WORDS = 16;
  localparam int GRACE = 256;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_WINDOW = 16'h000C;
  localparam logic [15:0] ADDR_COMMAND = 16'h0010;
  localparam logic [15:0] ADDR_LANE_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_TRACE_STATUS = 16'h0018;
  localparam logic [15:0] ADDR_LANE_DROPPED = 16'h0020;
  localparam logic [15:0] ADDR_CODEWORDS = 16'h0030;
  localparam logic [15:0] ADDR_UNCORRECTABLE = 16'h0038;
  localparam logic [15:0] ADDR_DROPPED_BEATS = 16'h0040;
  localparam logic [15:0] ADDR_DROPPED_CODEWORDS = 16'h0048;
  localparam logic [15:0] ADDR_DROPPED_RESULTS = 16'h0050;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // clocks and resets
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ctl_n = 1'b1;
  logic rst_core;
  logic rst_ctl;
  logic clk_ctl;
  logic ctl_phase;

  always #(CORE_HALF) clk_core = ~clk_core;

  reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  clock_divider u_divider (
    .clk_core  (clk_core),
    .rst       (rst_core),
    .clk_ctl   (clk_ctl),
    .ctl_phase (ctl_phase)
  );

  reset_sync u_ctl_reset (
    .clk   (clk_ctl),
    .rst_n (rst_ctl_n && rst_core_n),
    .rst   (rst_ctl)
  );

  logic rst_ctl_core;

  sync_bits u_ctl_reset_core (
    .clk      (clk_core),
    .data_in  (rst_ctl),
    .data_out (rst_ctl_core)
  );

  // stand-in for the cnt gate, enabled from a register as the lane map does
  logic traffic = 1'b0;
  logic counters_busy;
  logic trace_busy;
  logic readback_hold;
  logic hold_all;
  logic gate_enable;
  logic gate_latch;
  logic clk_cnt;

  always_ff @(posedge clk_core) begin
    gate_enable <= rst_core || traffic || counters_busy || trace_busy || readback_hold || hold_all;
  end

  always_latch begin
    if (!clk_core) begin
      gate_latch = gate_enable;
    end
  end

  assign clk_cnt = clk_core && gate_latch;

  // free-running timestamp
  logic [17:0] timestamp;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 18'd1;
    end
  end

  // stimulus
  logic [3:0]            word_valid = '0;
  logic [3:0][39:0]      word_data = '0;
  logic [3:0]            word_marker = '0;
  logic [3:0]            word_good = '0;
  logic [3:0][11:0]      word_serial = '0;
  logic [1:0]            res_valid = '0;
  logic [1:0]            res_uncorrectable = '0;
  logic [1:0]            res_abandoned = '0;
  logic [1:0][1:0]       res_err_valid = '0;
  logic [1:0][1:0][7:0]  res_err_position = '0;
  logic [1:0][1:0][1:0]  res_err_lane = '0;
  logic [1:0][1:0]       res_lanes = '0;
  logic [1:0][2:0][1:0]  res_pos_lane = '0;
  logic [1:0][2:0][11:0] res_first_serial = '0;

  // register block
  logic [15:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [15:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic        trigger_on_uncorrectable;
  logic        trigger_on_transition;
  logic        trigger_on_drop;
  // No stream drops in this bench: the drop trigger is judged by the drop_trigger run of the main bench
  // and by the port testbench runs.
  logic [1:0]  drop_event = 2'b00;
  logic [10:0] window_length;
  logic        clear_drop_counters;
  logic        clear_lane_map;
  logic        counters_request;
  logic        trace_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        counters_done;
  logic [23:0] counters_rdata;
  logic        trace_done;
  logic [31:0] trace_rdata;
  logic [15:0] trace_status;
  logic [1:0][31:0] codewords;
  logic [1:0][31:0] uncorrectable;

  localparam logic [15:0] LANE_MAP_STATUS = 16'hB4D2;
  localparam logic [3:0] LANE_LOCKED = 4'b1011;
  localparam logic [3:0][15:0] LANE_DROPPED = {16'h0D03, 16'h0C02, 16'h0B01, 16'h0A00};
  localparam logic [1:0][31:0] DROPPED_BEATS = {32'h1111_0001, 32'h1111_0000};
  localparam logic [1:0][31:0] DROPPED_CODEWORDS = {32'h2222_0001, 32'h2222_0000};
  localparam logic [1:0][31:0] DROPPED_RESULTS = {32'h3333_0001, 32'h3333_0000};

  axi_regs #(
    .HIST_BINS (HIST_BINS)
  ) u_regs (
    .clk                      (clk_ctl),
    .rst                      (rst_ctl),
    .rst_retimed              (rst_ctl_core),
    .s_axi_awaddr             (awaddr),
    .s_axi_awvalid            (awvalid),
    .s_axi_awready            (awready),
    .s_axi_wdata              (wdata),
    .s_axi_wstrb              (wstrb),
    .s_axi_wvalid             (wvalid),
    .s_axi_wready             (wready),
    .s_axi_bresp              (bresp),
    .s_axi_bvalid             (bvalid),
    .s_axi_bready             (bready),
    .s_axi_araddr             (araddr),
    .s_axi_arvalid            (arvalid),
    .s_axi_arready            (arready),
    .s_axi_rdata              (rdata),
    .s_axi_rresp              (rresp),
    .s_axi_rvalid             (rvalid),
    .s_axi_rready             (rready),
    .hold_all                 (hold_all),
    .trigger_on_uncorrectable (trigger_on_uncorrectable),
    .trigger_on_transition    (trigger_on_transition),
    .trigger_on_drop          (trigger_on_drop),
    .window_length            (window_length),
    .clear_lane_map           (clear_lane_map),
    .readback_hold            (readback_hold),
    .counters_request         (counters_request),
    .trace_request            (trace_request),
    .access_write             (access_write),
    .access_address           (access_address),
    .access_wdata             (access_wdata),
    .access_wstrb             (access_wstrb),
    .counters_done            (counters_done),
    .counters_rdata           (counters_rdata),
    .trace_done               (trace_done),
    .trace_rdata              (trace_rdata),
    .lane_map_status          (LANE_MAP_STATUS),
    .lane_locked              (LANE_LOCKED),
    .down_lane_count          (2'd3),
    .up_lane_count            (2'd1),
    .trace_status             (trace_status),
    .lane_dropped             (LANE_DROPPED),
    .codewords                (codewords),
    .uncorrectable            (uncorrectable),
    .dropped_beats            (DROPPED_BEATS),
    .dropped_codewords        (DROPPED_CODEWORDS),
    .dropped_results          (DROPPED_RESULTS)
  );

  error_counters #(
    .HIST_BINS (HIST_BINS)
  ) u_counters (
    .clk               (clk_cnt),
    .rst               (rst_core),
    .res_valid         (res_valid),
    .res_uncorrectable (res_uncorrectable),
    .res_abandoned     (res_abandoned),
    .res_err_valid     (res_err_valid),
    .res_err_lane      (res_err_lane),
    .res_lanes         (res_lanes),
    .res_pos_lane      (res_pos_lane),
    .window_length     (window_length),
    .access_request    (counters_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_wstrb      (access_wstrb),
    .access_done       (counters_done),
    .access_rdata      (counters_rdata),
    .codewords         (codewords),
    .uncorrectable     (uncorrectable),
    .drop_clear        (clear_drop_counters),
    .busy              (counters_busy)
  );

  trace_trigger u_trace (
    .clk                      (clk_cnt),
    .rst                      (rst_core),
    .word_valid               (word_valid),
    .word_data                (word_data),
    .word_marker              (word_marker),
    .word_good                (word_good),
    .word_serial              (word_serial),
    .timestamp                (timestamp),
    .res_valid                (res_valid),
    .res_uncorrectable        (res_uncorrectable),
    .res_abandoned            (res_abandoned),
    .res_err_valid            (res_err_valid),
    .res_err_position         (res_err_position),
    .res_err_lane             (res_err_lane),
    .res_lanes                (res_lanes),
    .res_first_serial         (res_first_serial),
    .trigger_on_uncorrectable (trigger_on_uncorrectable),
    .trigger_on_transition    (trigger_on_transition),
    .trigger_on_drop          (trigger_on_drop),
    .drop_event               (drop_event),
    .access_request           (trace_request),
    .access_write             (access_write),
    .access_address           (access_address),
    .access_wdata             (access_wdata),
    .access_wstrb             (access_wstrb),
    .access_done              (trace_done),
    .access_rdata             (trace_rdata),
    .trace_status             (trace_status),
    .busy                     (trace_busy)
  );

  // bus master
  bit present_now = 1'b0;

  task automatic axi_transfer(input bit do_write, input logic [15:0] write_address, input logic [31:0] write_value,
                              input logic [3:0] write_strobe, input bit do_read, input logic [15:0] read_address,
                              output logic [31:0] read_value, output bit write_first);
    bit write_done;
    bit read_done;
    bit address_taken;
    bit read_taken;
    bit response_taken;
    bit data_taken;
    int cycles;

    write_done = !do_write;
    read_done = !do_read;
    write_first = 1'b0;
    read_value = '0;
    cycles = 0;

    if (present_now) begin
      present_now = 1'b0;
    end else begin
      @(posedge clk_ctl);
      #2;
    end
    awaddr = write_address;
    wdata = write_value;
    wstrb = write_strobe;
    awvalid = do_write;
    wvalid = do_write;
    araddr = read_address;
    arvalid = do_read;
    bready = 1'b1;
    rready = 1'b1;

    while (!(write_done && read_done)) begin
      address_taken = awvalid && awready;
      check(!(awready ^ wready), "awready and wready differ");
      read_taken = arvalid && arready;
      response_taken = bvalid && bready;
      data_taken = rvalid && rready;
      if (data_taken) begin
        read_value = rdata;
        check(rresp == 2'b00, "rresp not OKAY");
      end
      if (response_taken) begin
        check(bresp == 2'b00, "bresp not OKAY");
      end

      @(posedge clk_ctl);
      #2;

      if (address_taken) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      if (read_taken) begin
        arvalid = 1'b0;
      end
      if (response_taken) begin
        write_done = 1'b1;
        write_first = !read_done;
      end
      if (data_taken) begin
        read_done = 1'b1;
      end

      cycles++;
      if (cycles > 2000) begin
        check(1'b0, $sformatf("bus transfer stuck, write %h read %h", write_address, read_address));
        break;
      end
    end

    bready = 1'b0;
    rready = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused_value;
    bit unused_order;
    axi_transfer(1'b1, address, value, strobe, 1'b0, '0, unused_value, unused_order);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] value);
    bit unused_order;
    axi_transfer(1'b0, '0, '0, '0, 1'b1, address, value, unused_order);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    axi_read(address, value);
    check(value === expected, $sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
  endtask

  // counter model
  int window_size = 1024;
  int model_count [4];
  int model_corrected [4];
  int model_hist [4][HIST_BINS];
  longint model_codewords [2];
  longint model_uncorrectable [2];

  function automatic void model_clear_histograms();
    for (int lane = 0; lane < 4; lane++) begin
      model_count[lane] = 0;
      model_corrected[lane] = 0;
      for (int bin = 0; bin < HIST_BINS; bin++) begin
        model_hist[lane][bin] = 0;
      end
    end
  endfunction

  function automatic void model_clear_counters();
    for (int direction = 0; direction < 2; direction++) begin
      model_codewords[direction] = 0;
      model_uncorrectable[direction] = 0;
    end
  endfunction

  function automatic void model_result(input int direction, input bit is_uncorrectable, input bit is_abandoned,
                                       input logic [1:0] err_valid, input logic [1:0][1:0] err_lane,
                                       input int lanes, input logic [2:0][1:0] pos_lane);
    if (is_abandoned) begin
      return;
    end
    model_codewords[direction]++;
    if (is_uncorrectable) begin
      model_uncorrectable[direction]++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      bit part;
      int corrected;
      int sum;
      part = 1'b0;
      for (int position = 0; position < lanes; position++) begin
        if (pos_lane[position] == lane[1:0]) begin
          part = 1'b1;
        end
      end
      if (!part) begin
        continue;
      end
      corrected = 0;
      if (!is_uncorrectable) begin
        for (int index = 0; index < 2; index++) begin
          if (err_valid[index] && err_lane[index] == lane[1:0]) begin
            corrected++;
          end
        end
      end
      sum = model_corrected[lane] + corrected;
      if (sum > HIST_BINS - 1) begin
        sum = HIST_BINS - 1;
      end
      if (model_count[lane] >= window_size - 1) begin
        if (model_hist[lane][sum] < 24'hFFFFFF) begin
          model_hist[lane][sum]++;
        end
        model_count[lane] = 0;
        model_corrected[lane] = 0;
      end else begin
        model_count[lane]++;
        model_corrected[lane] = sum;
      end
    end
  endfunction

  task automatic check_counters(input string what);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bin = 0; bin < HIST_BINS; bin++) begin
        axi_read(16'h0100 + 16'(lane * 16'h80) + 16'(bin * 4), value);
        check(value == 32'(model_hist[lane][bin]),
              $sformatf("%s: lane %0d bin %0d is %0d, expected %0d", what, lane, bin, value, model_hist[lane][bin]));
      end
    end
    for (int direction = 0; direction < 2; direction++) begin
      expect_read(ADDR_CODEWORDS + 16'(4 * direction), 32'(model_codewords[direction]), {what, ": codewords"});
      expect_read(ADDR_UNCORRECTABLE + 16'(4 * direction), 32'(model_uncorrectable[direction]), {what, ": uncorrectable"});
    end
  endtask

  // one locator result, presented for one core cycle
  task automatic send_result(input int direction, input bit is_uncorrectable, input bit is_abandoned,
                             input logic [1:0] err_valid, input logic [1:0][7:0] err_position,
                             input logic [1:0][1:0] err_lane, input int lanes, input logic [2:0][1:0] pos_lane,
                             input logic [2:0][11:0] first_serial);
    res_valid[direction] = 1'b1;
    res_uncorrectable[direction] = is_uncorrectable;
    res_abandoned[direction] = is_abandoned;
    res_err_valid[direction] = err_valid;
    res_err_position[direction] = err_position;
    res_err_lane[direction] = err_lane;
    res_lanes[direction] = 2'(lanes);
    res_pos_lane[direction] = pos_lane;
    res_first_serial[direction] = first_serial;
    model_result(direction, is_uncorrectable, is_abandoned, err_valid, err_lane, lanes, pos_lane);
  endtask

  always @(posedge clk_core) begin
    #1;
    res_valid = '0;
  end

  task automatic random_result(input int direction);
    int lanes;
    logic [2:0][1:0] pos_lane;
    logic [1:0] err_valid;
    logic [1:0][1:0] err_lane;
    logic [1:0][7:0] err_position;
    int order [4];
    bit is_uncorrectable;
    bit is_abandoned;

    lanes = 1 + int'($urandom_range(2));
    order = '{0, 1, 2, 3};
    order.shuffle();
    for (int position = 0; position < 3; position++) begin
      pos_lane[position] = 2'(order[position]);
    end
    err_valid = 2'($urandom_range(3));
    for (int index = 0; index < 2; index++) begin
      err_lane[index] = pos_lane[$urandom_range(lanes - 1)];
      err_position[index] = 8'($urandom_range(239));
    end
    is_uncorrectable = $urandom_range(19) == 0;
    is_abandoned = $urandom_range(29) == 0;
    if (is_uncorrectable) begin
      err_valid = '0;
    end
    send_result(direction, is_uncorrectable, is_abandoned, err_valid, err_position, err_lane, lanes, pos_lane,
                {12'h7F0, 12'h7F0, 12'h7F0});
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // lane word streams
  bit          traffic_words = 1'b0;
  logic [59:0] history [4][$];
  int          transition_word [4];
  bit          full_rate [4];
  bit          hold_marker [4];
  int          lane_rate = 90;

  task automatic word_cycle();
    for (int lane = 0; lane < 4; lane++) begin
      int number;
      logic [39:0] data;
      bit marker;
      bit good;

      number = history[lane].size();
      word_valid[lane] = full_rate[lane] || $urandom_range(99) < lane_rate;

      // a held lane keeps its transition marker, as a read side waits for the late lanes of its set
      if (hold_marker[lane] && number == transition_word[lane]) begin
        word_valid[lane] = 1'b0;
      end
      if (!word_valid[lane]) begin
        continue;
      end

      data = {$urandom, $urandom} & 40'hFF_FFFF_FFFF;
      marker = 1'b0;
      good = 1'b0;
      if (number == transition_word[lane]) begin
        marker = 1'b1;
        good = 1'b1;
        data[31:24] = 8'h01;
        data[23:0] = lea_pkg::MARKER_SYNC;
      end else if (number % 97 == 0) begin
        marker = 1'b1;
        good = 1'b1;
        data[24] = 1'b0;
      end else if (number % 89 == 0) begin
        // damaged transition marker and a marker-like data word, both ignored
        marker = 1'b1;
        data[24] = 1'b1;
      end else if (number % 83 == 0) begin
        data[24] = 1'b1;
      end

      word_data[lane] = data;
      word_marker[lane] = marker;
      word_good[lane] = good;
      word_serial[lane] = 12'(number);
      history[lane].push_back({timestamp, good, marker, data});
    end
  endtask

  always @(negedge clk_core) begin
    if (traffic_words) begin
      word_cycle();
    end else begin
      word_valid = '0;
    end
  end

  task automatic wait_words(input int lane, input int count);
    while (history[lane].size() < count) begin
      @(negedge clk_core);
    end
  endtask

  // trace model
  int model_marker [4];
  bit model_flags [4][RING][5];
  int model_records [4];
  bit model_overflow [4];

  function automatic void model_window(input int lane, input int marker_word);
    model_marker[lane] = marker_word;
    model_records[lane] = 0;
    model_overflow[lane] = 1'b0;
    for (int entry = 0; entry < RING; entry++) begin
      for (int slot = 0; slot < 5; slot++) begin
        model_flags[lane][entry][slot] = 1'b0;
      end
    end
  endfunction

  function automatic void model_record(input int lane, input int entry, input int slot);
    if (model_records[lane] == lea_pkg::ERROR_RECORDS) begin
      model_overflow[lane] = 1'b1;
    end else begin
      model_records[lane]++;
      model_flags[lane][entry][slot] = 1'b1;
    end
  endfunction

  // a result with errors on one lane: each error names a word by serial and a
  // slot, and is coded back into a codeword index for the given lane count
  task automatic send_errors(input int direction, input int lane, input int lanes, input int errors_count,
                             input int serial [2], input int slot [2], input bit expect_kept [2]);
    logic [2:0][1:0] pos_lane;
    logic [2:0][11:0] first_serial;
    logic [1:0] err_valid;
    logic [1:0][1:0] err_lane;
    logic [1:0][7:0] err_position;
    int position;
    int offset;

    position = lanes - 1;
    offset = 2;
    for (int index = 0; index < 3; index++) begin
      pos_lane[index] = 2'((lane + 1 + index) % 4);
      first_serial[index] = 12'h555;
    end
    pos_lane[position] = 2'(lane);
    err_valid = '0;
    for (int index = 0; index < errors_count; index++) begin
      int symbol;
      err_valid[index] = 1'b1;
      err_lane[index] = 2'(lane);
      symbol = 5 * (offset + index) + slot[index];
      err_position[index] = 8'(symbol * lanes + position);
    end
    first_serial[position] = 12'(serial[0] - offset);
    if (errors_count == 2) begin
      check(serial[1] == serial[0] + 1, "bench: second error must name the next word");
    end
    send_result(direction, 1'b0, 1'b0, err_valid, err_position, err_lane, lanes, pos_lane, first_serial);
    for (int index = 0; index < errors_count; index++) begin
      if (expect_kept[index]) begin
        model_record(lane, serial[index] - (model_marker[lane] - PRE_WORDS), slot[index]);
      end
    end
  endtask

  task automatic send_error(input int direction, input int lane, input int lanes, input int entry, input int slot,
                            input bit expect_kept);
    int serials [2];
    int slots [2];
    bit kept [2];
    serials = '{model_marker[lane] - PRE_WORDS + entry, 0};
    slots = '{slot, 0};
    kept = '{expect_kept, 1'b0};
    send_errors(direction, lane, lanes, 1, serials, slots, kept);
  endtask

  function automatic logic [59:0] expected_entry(input int lane, input int entry);
    int number;
    number = model_marker[lane] - PRE_WORDS + entry;
    if (number < 0) begin
      return '0;
    end
    return history[lane][number];
  endfunction

  task automatic check_entry(input int lane, input int entry, input int word);
    logic [59:0] expected;
    logic [31:0] expected_word;
    logic [31:0] value;
    logic [4:0] flags;

    expected = expected_entry(lane, entry);
    for (int slot = 0; slot < 5; slot++) begin
      flags[slot] = model_flags[lane][entry][slot];
    end
    case (word)
      0: expected_word = expected[31:0];
      1: expected_word = {22'b0, expected[41:40], expected[39:32]};
      2: expected_word = {14'b0, expected[59:42]};
      default: expected_word = {27'b0, flags};
    endcase
    axi_read(16'h8000 + 16'(lane * 16'h1000) + 16'(entry * 16) + 16'(word * 4), value);
    check(value === expected_word,
          $sformatf("trace lane %0d entry %0d word %0d: read %h, expected %h", lane, entry, word, value, expected_word));
  endtask

  task automatic check_status(input int lane, input logic [3:0] expected, input string what);
    logic [31:0] value;
    axi_read(ADDR_TRACE_STATUS, value);
    check(value[4*lane +: 4] === expected,
          $sformatf("%s: lane %0d trace status %b, expected %b", what, lane, value[4*lane +: 4], expected));
  endtask

  task automatic wait_gate_closed();
    int cycles;
    cycles = 0;
    while (gate_enable || cycles < 4) begin
      @(negedge clk_core);
      cycles = gate_enable ? 0 : cycles + 1;
    end
  endtask

  // monitors
  always @(posedge clk_core or negedge clk_core) begin
    if (rst_ctl === 1'b1 || rst_core === 1'b1) begin
      check(!(awready || wready || arready || bvalid || rvalid), "bus ready or valid high in reset");
    end
  end

  time rise_time = 0;
  time fall_time = 0;
  bit divider_seen = 1'b0;
  bit parked = 1'b0;

  always @(posedge clk_ctl) begin
    if (divider_seen && !parked) begin
      check($time - fall_time == 2 * CORE_HALF, "clk_ctl low phase is not one core period");
    end
    parked = 1'b0;
    rise_time = $time;
  end

  always @(negedge clk_ctl) begin
    if (rise_time != 0) begin
      check($time - rise_time == 2 * CORE_HALF, "clk_ctl high phase is not one core period");
      divider_seen = 1'b1;
    end
    fall_time = $time;
  end

  int reset_cycles = 0;

  always @(negedge clk_core) begin
    if (rst_core === 1'b1) begin
      parked = 1'b1;
      reset_cycles++;
      if (reset_cycles > 3) begin
        check(clk_ctl === 1'b0, "clk_ctl not parked low in core reset");
      end
    end else begin
      reset_cycles = 0;
      check(ctl_phase === clk_ctl, "ctl_phase differs from clk_ctl");
    end
  end

  int read_waits = 0;

  always @(posedge clk_core) begin
    if (u_trace.g_lane[0].u_lane.read_pending && u_trace.g_lane[0].u_lane.ring_write) begin
      read_waits++;
    end
  end

  // freeze timing, in core cycles from the freeze request
  int cycle = 0;
  int request_cycle = -1;
  int start_cycle [4];
  int frozen_cycle [4];

  always @(posedge clk_core) begin
    cycle++;
  end

  always @(negedge clk_core) begin
    if (u_trace.freeze_request === 1'b1 && request_cycle < 0) begin
      request_cycle = cycle;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (trace_status[4 * lane + 1] === 1'b1 && frozen_cycle[lane] < 0) begin
        frozen_cycle[lane] = cycle;
      end
      if (u_trace.transition_seen[lane] === 1'b1 && start_cycle[lane] < 0) begin
        start_cycle[lane] = cycle;
      end
    end
  end

  task automatic watch_freeze();
    request_cycle = -1;
    for (int lane = 0; lane < 4; lane++) begin
      start_cycle[lane] = -1;
      frozen_cycle[lane] = -1;
    end
  endtask

  // stops results in the cycle where a clear is executed
  bit results_running = 1'b0;
  bit steady_results = 1'b0;
  int next_direction = 0;
  bit stop_on_clear = 1'b0;
  bit clear_met_increment = 1'b0;
  bit clear_met_count = 1'b0;

  always @(negedge clk_core) begin
    if (stop_on_clear && u_counters.clear_histograms) begin
      stop_on_clear = 1'b0;
      clear_met_increment = |u_counters.update_valid;
      clear_met_count = |u_counters.decoded_valid;
      results_running = 1'b0;
    end
  end

  always @(negedge clk_core) begin
    #1;
    if (results_running && steady_results) begin
      send_result(next_direction, 1'b0, 1'b0, 2'b01, '0, '0, 3, {2'd2, 2'd1, 2'd0}, '0);
      next_direction = 1 - next_direction;
    end else if (results_running) begin
      random_result(next_direction);
      next_direction = 1 - next_direction;
    end
  end

  // tests
  logic [31:0] value;
  bit order;
  int check_points [5] = '{0, 15, 16, 17, 255};

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      transition_word[lane] = -1;
      full_rate[lane] = 1'b0;
      hold_marker[lane] = 1'b0;
      model_marker[lane] = 0;
    end
    watch_freeze();
    model_clear_histograms();
    model_clear_counters();

    #1;
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    core_cycles(5);
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    @(negedge rst_ctl);

    // register map
    expect_read(ADDR_ID, 32'h4C45_4101, "ID");
    expect_read(ADDR_PARAMS, {8'd0, 8'd16, 8'd4, 8'(HIST_BINS)}, "PARAMS");
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL reset value");
    expect_read(ADDR_WINDOW, 32'd1024, "WINDOW reset value");
    expect_read(ADDR_LANE_STATUS, {5'b0, 3'd1, 1'b0, 3'd3, LANE_LOCKED, LANE_MAP_STATUS}, "LANE_STATUS");
    for (int lane = 0; lane < 4; lane++) begin
      expect_read(ADDR_LANE_DROPPED + 16'(4 * lane), {16'b0, LANE_DROPPED[lane]}, "LANE_DROPPED");
    end
    for (int direction = 0; direction < 2; direction++) begin
      expect_read(ADDR_DROPPED_BEATS + 16'(4 * direction), DROPPED_BEATS[direction], "DROPPED_BEATS");
      expect_read(ADDR_DROPPED_CODEWORDS + 16'(4 * direction), DROPPED_CODEWORDS[direction], "DROPPED_CODEWORDS");
      expect_read(ADDR_DROPPED_RESULTS + 16'(4 * direction), DROPPED_RESULTS[direction], "DROPPED_RESULTS");
    end
    expect_read(ADDR_TRACE_STATUS, 32'h0, "TRACE_STATUS after reset");
    axi_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, 32'h4C45_4101, "ID after a write");
    expect_read(ADDR_COMMAND, 32'h0, "COMMAND reads 0");
    expect_read(16'h0058, 32'h0, "unmapped");
    expect_read(16'h7FFC, 32'h0, "unmapped");
    expect_read(16'h0100 + 16'(4 * HIST_BINS), 32'h0, "bin past HIST_BINS");
    axi_write(ADDR_CONTROL, 32'h0000_0006);
    expect_read(ADDR_CONTROL, 32'h6, "CONTROL");
    axi_write(ADDR_CONTROL, 32'h0000_000E);
    expect_read(ADDR_CONTROL, 32'hE, "CONTROL with the drop trigger bit");
    axi_write(ADDR_CONTROL, 32'h0000_0000);
    axi_write(ADDR_WINDOW, 32'h0000_0234, 4'b0001);
    expect_read(ADDR_WINDOW, 32'h0000_0434, "WINDOW byte 0 only");

    // write and read presented together: the write goes first
    axi_transfer(1'b1, ADDR_WINDOW, 32'd5, 4'hF, 1'b1, ADDR_WINDOW, value, order);
    check(order, "write did not finish before the read");
    check(value == 32'd5, $sformatf("read beside a write returned %h", value));
    window_size = 5;
    axi_transfer(1'b1, 16'h0100 + 16'h80 + 16'd8, 32'h00AB_CDEF, 4'hF, 1'b1, 16'h0100 + 16'h80 + 16'd8, value, order);
    check(order && value == 32'h00AB_CDEF, $sformatf("bin read beside its write returned %h", value));
    axi_write(16'h0100 + 16'h80 + 16'd8, 32'h0000_0000, 4'b0011);
    expect_read(16'h0100 + 16'h80 + 16'd8, 32'h00AB_0000, "bin write with byte strobes");
    axi_write(16'h0100 + 16'h80 + 16'd8, 32'h0);

    // windows and bins, with a short window
    traffic = 1'b1;
    core_cycles(3);
    for (int index = 0; index < 300; index++) begin
      random_result(int'($urandom_range(1)));
      core_cycles(6 + int'($urandom_range(10)));
    end
    traffic = 1'b0;
    core_cycles(20);
    check_counters("short windows");

    // window ends in successive cycles on one bin
    axi_write(ADDR_WINDOW, 32'd1);
    window_size = 1;
    traffic = 1'b1;
    core_cycles(3);
    for (int index = 0; index < 40; index++) begin
      send_result(index % 2, 1'b0, 1'b0, 2'b01, '0, '0, 1, {2'd2, 2'd1, 2'd0}, '0);
      core_cycles(1);
    end
    traffic = 1'b0;
    core_cycles(20);
    check_counters("successive window ends");

    // saturation from a preset
    axi_write(ADDR_WINDOW, 32'd2);
    window_size = 2;
    axi_write(16'h0100 + 16'h100 + 16'd12, 32'h00FF_FFFD);
    model_hist[2][3] = 24'hFFFFFD;
    traffic = 1'b1;
    core_cycles(3);
    for (int index = 0; index < 5; index++) begin
      send_result(0, 1'b0, 1'b0, 2'b11, '0, {2'd2, 2'd2}, 2, {2'd0, 2'd0, 2'd2}, '0);
      core_cycles(1);
      send_result(0, 1'b0, 1'b0, 2'b01, '0, {2'd2, 2'd2}, 2, {2'd0, 2'd0, 2'd2}, '0);
      core_cycles(8);
    end
    traffic = 1'b0;
    core_cycles(20);
    expect_read(16'h0100 + 16'h100 + 16'd12, 32'h00FF_FFFF, "saturated bin");
    check_counters("saturation");

    // clear in the same cycle as an increment
    axi_write(ADDR_WINDOW, 32'd1);
    window_size = 1;
    traffic = 1'b1;
    core_cycles(3);
    steady_results = 1'b1;
    results_running = 1'b1;
    core_cycles(10);
    stop_on_clear = 1'b1;
    axi_write(ADDR_COMMAND, 32'h0000_000C);
    results_running = 1'b0;
    steady_results = 1'b0;
    check(clear_met_increment, "clear did not meet a bin increment");
    check(clear_met_count, "clear did not meet a codeword count");
    model_clear_histograms();
    model_clear_counters();
    traffic = 1'b0;
    core_cycles(20);
    check_counters("clear against increment");

    // trace: several windows, the ring rewritten each time, then a trigger
    axi_write(ADDR_WINDOW, 32'd0);
    window_size = 1024;
    traffic = 1'b1;
    traffic_words = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      transition_word[lane] = 10 + lane;
    end
    for (int lane = 0; lane < 4; lane++) begin
      wait_words(lane, 300);
    end
    for (int lane = 0; lane < 4; lane++) begin
      transition_word[lane] = history[lane].size() + 30;
    end
    for (int lane = 0; lane < 4; lane++) begin
      wait_words(lane, transition_word[lane] + 300);
    end
    for (int lane = 0; lane < 4; lane++) begin
      transition_word[lane] = history[lane].size() + 30;
      model_window(lane, transition_word[lane]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      wait_words(lane, transition_word[lane] + 40);
    end
    begin
      int serials [2];
      int slots [2];
      bit kept [2];

      send_error(0, 0, 2, 5, 1, 1'b1);
      core_cycles(7);
      send_error(1, 0, 3, 16, 0, 1'b1);
      core_cycles(7);
      send_error(0, 0, 1, 17, 4, 1'b1);
      core_cycles(7);
      send_error(1, 0, 2, 200, 2, 1'b1);
      core_cycles(7);
      send_error(0, 0, 2, 300, 2, 1'b0);
      core_cycles(7);
      serials = '{model_marker[0] - PRE_WORDS + 100, model_marker[0] - PRE_WORDS + 101};
      slots = '{3, 0};
      kept = '{1'b1, 1'b1};
      send_errors(1, 0, 3, 2, serials, slots, kept);
      core_cycles(7);
      serials = '{model_marker[1] - PRE_WORDS + 40, model_marker[1] - PRE_WORDS + 41};
      kept = '{1'b1, 1'b1};
      send_errors(0, 1, 2, 2, serials, slots, kept);
      core_cycles(7);
    end
    for (int lane = 0; lane < 4; lane++) begin
      wait_words(lane, model_marker[lane] + RING);
    end
    core_cycles(100);
    send_error(0, 0, 2, 30, 1, 1'b1);
    core_cycles(7);
    send_error(1, 0, 1, 31, 4, 1'b1);
    core_cycles(400);
    send_error(0, 0, 2, 40, 1, 1'b0);
    core_cycles(10);
    for (int lane = 0; lane < 4; lane++) begin
      check_status(lane, 4'b0101, "window complete and ready");
    end

    // idle rings wait for a window after a trigger, and none comes in time
    watch_freeze();
    axi_write(ADDR_COMMAND, 32'h0000_0001);
    for (int lane = 0; lane < 4; lane++) begin
      check_status(lane, 4'b0101, "idle ring waits after a trigger");
      transition_word[lane] = history[lane].size() + 200;
    end
    wait_words(0, transition_word[0] + 40);
    traffic_words = 1'b0;
    traffic = 1'b0;
    wait_gate_closed();
    for (int lane = 0; lane < 4; lane++) begin
      check(frozen_cycle[lane] - request_cycle == 128,
            $sformatf("idle lane %0d froze %0d cycles after the request, expected 128",
                      lane, frozen_cycle[lane] - request_cycle));
      check(start_cycle[lane] - request_cycle > 128, "bench: transition came inside the wait");
    end
    check_status(0, 4'b0111, "frozen ring ignores a transition");
    for (int entry = 0; entry < RING; entry++) begin
      for (int word = 0; word < 4; word++) begin
        check_entry(0, entry, word);
      end
    end
    for (int lane = 1; lane < 4; lane++) begin
      foreach (check_points[point]) begin
        for (int word = 0; word < 4; word++) begin
          check_entry(lane, check_points[point], word);
        end
      end
    end
    for (int entry = 36; entry < 64; entry++) begin
      check_entry(1, entry, 3);
    end

    // trigger while filling, records after the freeze, table overflow
    axi_write(ADDR_COMMAND, 32'h0000_0002);
    check_status(0, 4'b0101, "re-armed");
    traffic = 1'b1;
    traffic_words = 1'b1;
    full_rate[0] = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      transition_word[lane] = history[lane].size() + 30;
    end
    for (int lane = 0; lane < 4; lane++) begin
      wait_words(lane, transition_word[lane] + 1);
      model_window(lane, transition_word[lane]);
    end
    wait_words(0, model_marker[0] + 60);
    axi_write(ADDR_COMMAND, 32'h0000_0001);
    check_status(0, 4'b0000, "trigger while filling");
    // a read meets a ring writing every cycle and waits for the window to end
    check_status(0, 4'b0000, "still filling");
    read_waits = 0;
    check_entry(0, 3, 0);
    check(read_waits > 50, $sformatf("trace read waited only %0d cycles for ring writes", read_waits));
    for (int index = 0; index < 36; index++) begin
      send_error(index % 2, 3, 1 + index % 3, 2 * index + 1, index % 5, 1'b1);
      core_cycles(3);
    end
    wait_words(0, model_marker[0] + RING);
    wait_words(3, model_marker[3] + RING);
    core_cycles(50);
    check_status(0, 4'b0011, "frozen after the window, records still open");
    send_error(0, 0, 3, 250, 3, 1'b1);
    core_cycles(7);
    send_error(1, 0, 2, 251, 0, 1'b1);
    core_cycles(GRACE + 50);
    send_error(0, 0, 2, 252, 0, 1'b0);
    core_cycles(10);
    check_status(0, 4'b0111, "frozen and ready");
    check_status(3, 4'b1111, "table overflow");
    full_rate[0] = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      transition_word[lane] = history[lane].size() + 10;
    end
    core_cycles(100);
    traffic_words = 1'b0;
    traffic = 1'b0;
    wait_gate_closed();
    for (int entry = 0; entry < RING; entry++) begin
      check_entry(0, entry, 3);
      check_entry(3, entry, 3);
    end
    foreach (check_points[point]) begin
      for (int word = 0; word < 3; word++) begin
        check_entry(0, check_points[point], word);
      end
    end

    // configured triggers
    axi_write(ADDR_COMMAND, 32'h0000_0002);
    axi_write(ADDR_CONTROL, 32'h0000_0002);
    check_status(1, 4'b0101, "re-armed");
    traffic = 1'b1;
    core_cycles(3);
    send_result(1, 1'b1, 1'b0, 2'b00, '0, '0, 3, {2'd3, 2'd2, 2'd1}, '0);
    core_cycles(20);
    traffic = 1'b0;
    check_status(1, 4'b0101, "waits after an uncorrectable codeword");
    core_cycles(120);
    check_status(1, 4'b0111, "frozen by an uncorrectable codeword");
    axi_write(ADDR_COMMAND, 32'h0000_0002);

    // a re-arm during the wait cancels the freeze
    axi_write(ADDR_COMMAND, 32'h0000_0001);
    axi_write(ADDR_COMMAND, 32'h0000_0002);
    core_cycles(200);
    check_status(1, 4'b0101, "re-arm during the wait");
    axi_write(ADDR_CONTROL, 32'h0000_0004);
    // markers of one direction leave their read sides together
    traffic = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      full_rate[lane] = 1'b1;
    end
    core_cycles(1);
    for (int lane = 0; lane < 4; lane++) begin
      transition_word[lane] = history[lane].size() + 20;
    end
    traffic_words = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      wait_words(lane, transition_word[lane] + 1);
      model_window(lane, transition_word[lane]);
    end
    wait_words(2, transition_word[2] + 10);
    check_status(2, 4'b0000, "transition trigger, filling");
    wait_words(2, transition_word[2] + RING);
    core_cycles(10);
    check_status(2, 4'b0011, "frozen by a transition");
    for (int lane = 0; lane < 4; lane++) begin
      full_rate[lane] = 1'b0;
    end
    traffic_words = 1'b0;
    traffic = 1'b0;
    axi_write(ADDR_CONTROL, 32'h0000_0000);
    axi_write(ADDR_COMMAND, 32'h0000_0002);

    // records of the words before the marker arrive while the marker waits for a late lane
    traffic = 1'b1;
    traffic_words = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      transition_word[lane] = history[lane].size() + 40;
      hold_marker[lane] = lane < 2;
      model_window(lane, transition_word[lane]);
    end
    wait_words(0, transition_word[0]);
    wait_words(1, transition_word[1]);
    core_cycles(5);
    begin
      int serials [2];
      int slots [2];
      bit kept [2];

      serials = '{model_marker[0] - PRE_WORDS + 14, model_marker[0] - PRE_WORDS + 15};
      slots = '{3, 1};
      kept = '{1'b1, 1'b1};
      send_errors(0, 0, 2, 2, serials, slots, kept);
      core_cycles(3);
      send_error(0, 0, 2, 2, 0, 1'b1);
      core_cycles(3);
      send_error(0, 1, 2, 0, 4, 1'b1);
      core_cycles(3);
      send_error(0, 1, 2, -1, 2, 1'b0);
      core_cycles(3);
      send_error(0, 1, 2, 7, 2, 1'b1);
    end
    core_cycles(50);
    watch_freeze();
    hold_marker[0] = 1'b0;
    hold_marker[1] = 1'b0;
    wait_words(0, model_marker[0] + 30);
    wait_words(1, model_marker[1] + 30);
    check(start_cycle[0] >= 0 && start_cycle[1] >= 0, "bench: held markers did not start windows");
    send_error(1, 0, 3, 10, 0, 1'b1);
    core_cycles(3);
    send_error(1, 1, 3, 15, 2, 1'b1);
    core_cycles(3);
    send_error(1, 0, 3, 100, 4, 1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      wait_words(lane, model_marker[lane] + RING);
    end
    core_cycles(GRACE + 20);
    traffic_words = 1'b0;
    traffic = 1'b0;
    wait_gate_closed();
    for (int lane = 0; lane < 2; lane++) begin
      check_status(lane, 4'b0101, "window after a held marker");
      for (int entry = 0; entry < RING; entry++) begin
        check_entry(lane, entry, 3);
      end
      foreach (check_points[point]) begin
        for (int word = 0; word < 3; word++) begin
          check_entry(lane, check_points[point], word);
        end
      end
    end

    // a record kept for a window that did not come must not reappear when the serial wraps
    traffic = 1'b1;
    traffic_words = 1'b1;
    full_rate[2] = 1'b1;
    core_cycles(20);
    begin
      int serials [2];
      int slots [2];
      bit kept [2];
      int latest;

      latest = history[2].size() - 1;
      serials = '{latest, 0};
      slots = '{1, 0};
      kept = '{1'b0, 1'b0};
      send_errors(0, 2, 1, 1, serials, slots, kept);
      transition_word[2] = latest + 4096 + PRE_WORDS - 8;
      model_window(2, transition_word[2]);
    end
    wait_words(2, model_marker[2] + RING);
    core_cycles(20);
    full_rate[2] = 1'b0;
    traffic_words = 1'b0;
    traffic = 1'b0;
    wait_gate_closed();
    for (int entry = 0; entry < 20; entry++) begin
      check_entry(2, entry, 3);
    end
    check_entry(2, 8, 0);

    // a transition trigger from up, with down's markers held back by a lane that retrains
    axi_write(ADDR_CONTROL, 32'h0000_0004);
    traffic = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      full_rate[lane] = 1'b1;
    end
    core_cycles(1);
    for (int lane = 0; lane < 4; lane++) begin
      transition_word[lane] = history[lane].size() + 20;
      hold_marker[lane] = lane < 3;
      model_window(lane, transition_word[lane]);
    end
    watch_freeze();
    traffic_words = 1'b1;
    wait_words(3, transition_word[3] + 1);
    core_cycles(100);
    for (int lane = 0; lane < 3; lane++) begin
      hold_marker[lane] = 1'b0;
    end
    wait_words(0, transition_word[0] + 40);
    for (int lane = 0; lane < 3; lane++) begin
      check_status(lane, 4'b0000, "filling after a transition trigger");
    end
    for (int lane = 0; lane < 4; lane++) begin
      wait_words(lane, transition_word[lane] + RING);
    end
    core_cycles(10);
    for (int lane = 0; lane < 4; lane++) begin
      full_rate[lane] = 1'b0;
    end
    traffic_words = 1'b0;
    traffic = 1'b0;
    wait_gate_closed();
    for (int lane = 0; lane < 3; lane++) begin
      check(start_cycle[lane] - request_cycle > 90 && start_cycle[lane] - request_cycle < 128,
            $sformatf("bench: lane %0d window started %0d cycles after the request", lane,
                      start_cycle[lane] - request_cycle));
    end
    for (int lane = 0; lane < 4; lane++) begin
      check_status(lane, 4'b0111, "window after a transition trigger");
      foreach (check_points[point]) begin
        for (int word = 0; word < 3; word++) begin
          check_entry(lane, check_points[point], word);
        end
      end
    end
    axi_write(ADDR_CONTROL, 32'h0000_0000);
    axi_write(ADDR_COMMAND, 32'h0000_0002);

    // control reset alone, in mid-traffic and in mid-access
    axi_write(ADDR_CONTROL, 32'h0000_0006);
    axi_write(ADDR_WINDOW, 32'd3);
    window_size = 3;
    traffic = 1'b1;
    traffic_words = 1'b1;
    core_cycles(3);
    results_running = 1'b1;
    core_cycles(30);
    fork
      begin
        axi_read(16'h8000 + 16'h3000 + 16'h120, value);
      end
      begin
        repeat (4) @(posedge clk_ctl);
        #3;
        results_running = 1'b0;
        core_cycles(4);
        rst_ctl_n = 1'b0;
      end
    join_any
    disable fork;
    // the window length returns to 1,024 with the reset, so results pause around it
    window_size = 1024;
    core_cycles(4);
    results_running = 1'b1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    core_cycles(12);
    rst_ctl_n = 1'b1;
    @(negedge rst_ctl);
    #2;
    present_now = 1'b1;
    axi_read(ADDR_CONTROL, value);
    check(value == 32'h0, "CONTROL after a control reset");
    expect_read(ADDR_WINDOW, 32'd1024, "WINDOW after a control reset");
    results_running = 1'b0;
    traffic_words = 1'b0;
    core_cycles(20);
    traffic = 1'b0;
    check_counters("after a control reset");
    check_entry(0, 10, 0);

    // core reset alone, in mid-traffic and while a bin write is requested
    traffic = 1'b1;
    traffic_words = 1'b1;
    core_cycles(3);
    results_running = 1'b1;
    core_cycles(40);
    fork
      begin
        axi_write(16'h0100 + 16'd20, 32'h0000_0123);
      end
      begin
        @(posedge u_regs.counters_request_q);
        #1;
        rst_core_n = 1'b0;
      end
    join_any
    disable fork;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    results_running = 1'b0;
    traffic_words = 1'b0;
    core_cycles(20);
    rst_core_n = 1'b1;
    @(negedge rst_ctl);
    #2;
    present_now = 1'b1;
    axi_read(ADDR_ID, value);
    check(value == 32'h4C45_4101, "ID in the first cycle after a core reset");
    model_clear_histograms();
    model_clear_counters();
    core_cycles(5);
    traffic = 1'b0;
    expect_read(ADDR_TRACE_STATUS, 32'h0, "TRACE_STATUS after a core reset");
    check_counters("after a core reset");

    if (errors != 0) begin
      $fatal(1, "FAIL tb_counters: %0d errors", errors);
    end
    $display("PASS tb_counters");
    $finish;
  end

  initial begin
    #50_000_000;
    $fatal(1, "FAIL tb_counters: timeout");
  end

endmodule
