`timescale 1ns/1ps

module falsterbo_lea_port_tb;

  localparam int MAX_SLOTS = 65536;
  localparam int MAX_CODEWORDS = 2048;
  localparam int BEATS = 15;
  localparam int FRAME_WORDS = 769;
  localparam int WAIT_CYCLES = 128;
  localparam int ERROR_PRINTS = 30;

  localparam int P_MAGIC = 0;
  localparam int P_SLOTS = 1;
  localparam int P_DOWN_CODEWORDS = 2;
  localparam int P_UP_CODEWORDS = 3;
  localparam int P_PERIODS = 16;
  localparam int P_FRAME_CYCLES = 32;
  localparam int P_DOWN_MARKER = 34;
  localparam int P_UP_MARKER = 35;
  localparam int P_CALIBRATION = 36;
  localparam int P_FIRST_EPISODE = 37;
  localparam int P_PAIR_FRAME = 40;
  localparam int P_PAIR_STATUS = 41;
  localparam int P_PAIR_OFFSETS = 44;
  localparam logic [31:0] MAGIC = 32'h1EA0_0000;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0008;
  localparam logic [15:0] A_COMMAND = 16'h0010;
  localparam logic [15:0] A_LANE_STATUS = 16'h0014;
  localparam logic [15:0] A_LANE_DROPPED = 16'h0020;
  localparam logic [15:0] A_TRACE_STATUS = 16'h0018;
  localparam logic [15:0] A_DROPPED_BEATS = 16'h0040;
  localparam logic [15:0] A_DROPPED_CODEWORDS = 16'h0048;
  localparam logic [15:0] A_DROPPED_RESULTS = 16'h0050;
  localparam logic [15:0] A_TRACE = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h4C45_4101;
  localparam logic [31:0] COMMAND_TRIGGER = 32'h1;
  localparam logic [31:0] COMMAND_REARM = 32'h2;
  localparam logic [31:0] COMMAND_CLEAR_COUNTERS = 32'h8;
  localparam logic [31:0] CONTROL_DROP = 32'h8;

  // A result comes 10 cycles after the codeword's last chunk, which reaches the locator 2 cycles after its
  // words leave the read sides. The stream and event outputs are registers one cycle behind the stream's
  // input, and the synchronized core reset holds through the second clk_core edge after its release.
  localparam int RESULT_AFTER_LAST_WORD = 12;
  localparam int PORT_REGISTER = 1;
  localparam int RESET_RELEASE_EDGES = 2;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_ctl_n = 1'b1;
  logic         rclk [4] = '{default: 1'b0};
  logic         rst_lane_n [4] = '{default: 1'b1};
  logic [39:0]  lane_data [4] = '{default: '0};
  logic         lane_valid [4] = '{default: 1'b0};

`ifdef PORT_LATENCY
  // For a netlist with the layout's delays, the clock ports lead the bench's clocks by the mean insertion delay
  // to the port registers, so that the bench drives and samples where the constraints place the outside registers.
  logic         clk_core_port = 1'b0;
  logic         rclk_port [4] = '{default: 1'b0};
  real          core_latency_ns = 0.0;
  real          lane_latency_ns = 0.0;
  real          lane_input_ns = 0.0;
  `define CORE_CLOCK clk_core_port
  `define LANE_CLOCK rclk_port
  `define LANE_INPUT_DELAY #(lane_input_ns)
`else
  `define CORE_CLOCK clk_core
  `define LANE_CLOCK rclk
  `define LANE_INPUT_DELAY
`endif

  logic [127:0] tdata [2];
  logic         tvalid [2];
  logic         tready [2] = '{default: 1'b1};
  logic         tlast [2];
  logic [1:0]   tuser [2];
  logic         err_valid [2];
  logic [3:0]   err_lanes [2];
  logic [1:0]   err_count [2];
  logic         err_uncorrectable [2];

  logic         ctl_phase;
  logic [15:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         bready = 1'b0;
  logic [15:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         rready = 1'b0;

  falsterbo_lea dut (
    .clk_core               (`CORE_CLOCK),
    .rst_core_n             (rst_core_n),
    .rst_ctl_n              (rst_ctl_n),
    .rclk0                  (`LANE_CLOCK[0]),
    .rst_lane0_n            (rst_lane_n[0]),
    .lane0_data             (lane_data[0]),
    .lane0_valid            (lane_valid[0]),
    .rclk1                  (`LANE_CLOCK[1]),
    .rst_lane1_n            (rst_lane_n[1]),
    .lane1_data             (lane_data[1]),
    .lane1_valid            (lane_valid[1]),
    .rclk2                  (`LANE_CLOCK[2]),
    .rst_lane2_n            (rst_lane_n[2]),
    .lane2_data             (lane_data[2]),
    .lane2_valid            (lane_valid[2]),
    .rclk3                  (`LANE_CLOCK[3]),
    .rst_lane3_n            (rst_lane_n[3]),
    .lane3_data             (lane_data[3]),
    .lane3_valid            (lane_valid[3]),
    .down_tdata             (tdata[0]),
    .down_tvalid            (tvalid[0]),
    .down_tready            (tready[0]),
    .down_tlast             (tlast[0]),
    .down_tuser             (tuser[0]),
    .down_err_valid         (err_valid[0]),
    .down_err_lanes         (err_lanes[0]),
    .down_err_count         (err_count[0]),
    .down_err_uncorrectable (err_uncorrectable[0]),
    .up_tdata               (tdata[1]),
    .up_tvalid              (tvalid[1]),
    .up_tready              (tready[1]),
    .up_tlast               (tlast[1]),
    .up_tuser               (tuser[1]),
    .up_err_valid           (err_valid[1]),
    .up_err_lanes           (err_lanes[1]),
    .up_err_count           (err_count[1]),
    .up_err_uncorrectable   (err_uncorrectable[1]),
    .ctl_phase              (ctl_phase),
    .s_axi_awaddr           (awaddr),
    .s_axi_awvalid          (awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_wdata            (wdata),
    .s_axi_wstrb            (wstrb),
    .s_axi_wvalid           (wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (bready),
    .s_axi_araddr           (araddr),
    .s_axi_arvalid          (arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (rready),
    .scan_en                (1'b0),
    .scan_in                ('0),
    .scan_out               ()
  );

  // case data
  string        test_name;
  string        case_folder;
  logic [40:0]  lane_memory [4 * MAX_SLOTS];
  logic [255:0] codeword_memory [2 * MAX_CODEWORDS];
  logic [31:0]  params [64];
  logic [31:0]  clock_program [64];
  int           slots = 0;
  int           codewords [2] = '{default: 0};
  int           clock_changes = 0;
  string        direction_name [2] = '{"down", "up"};

  // run state
  int           errors = 0;
  bit           finished = 1'b0;
  bit           case_loaded = 1'b0;
  bit           lanes_started = 1'b0;
  real          core_period_ns = 0.88889;
  real          lane_period_ns [4] = '{default: 1.0};
  real          lane_phase_ns [4] = '{0.137, 0.274, 0.411, 0.548};
  int           lane_offset [4] = '{default: 0};
  int           lane_slot [4] = '{default: 0};
  logic [39:0]  previous_word [4] = '{default: '0};
  longint       cycle = 0;
  longint       release_cycle = 0;
  longint       stamp_offset = 0;
  int           settled_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("[%0t] ERROR %s", $time, message);
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("checks done at %0t ns, %0d errors", $time, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    end
  endtask

  // clocks
  initial begin : core_clock
    real next_edge;
    wait (case_loaded);
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + core_period_ns / 2.0;
      #(next_edge - $realtime);
      `CORE_CLOCK = ~`CORE_CLOCK;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_clock
    initial begin
      real next_edge;
      wait (case_loaded);
      #(lane_phase_ns[lane]);
      next_edge = $realtime;
      forever begin
        next_edge = next_edge + lane_period_ns[lane] / 2.0;
        #(next_edge - $realtime);
        `LANE_CLOCK[lane] = ~`LANE_CLOCK[lane];
      end
    end
  end

`ifdef PORT_LATENCY
  initial begin : port_latency
    void'($value$plusargs("core_latency_ns=%f", core_latency_ns));
    void'($value$plusargs("lane_latency_ns=%f", lane_latency_ns));
    void'($value$plusargs("lane_input_ns=%f", lane_input_ns));
    $display("port latency: clk_core %0.3f ns, lane clocks %0.3f ns, lane inputs %0.3f ns after the lane clock",
             core_latency_ns, lane_latency_ns, lane_input_ns);
  end

  always @(clk_core_port) begin
    clk_core <= #(core_latency_ns) clk_core_port;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_latency
    always @(rclk_port[lane]) begin
      rclk[lane] <= #(lane_latency_ns) rclk_port[lane];
    end
  end

  // the timing checks are judged with the reset assertion times
  always @(negedge rst_core_n) begin
    $display("reset: rst_core_n asserted at %0.3f ns", $realtime);
  end

  always @(negedge rst_ctl_n) begin
    $display("reset: rst_ctl_n asserted at %0.3f ns", $realtime);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_reset_time
    always @(negedge rst_lane_n[lane]) begin
      $display("reset: rst_lane%0d_n asserted at %0.3f ns", lane, $realtime);
    end
  end
`endif

  // lane drivers
  function automatic real period_of(input int code);
    return real'(params[P_PERIODS + code]) / 1.0e6;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : lane_driver
    always @(posedge rclk[lane]) begin
      logic [40:0] entry;
      logic [79:0] joined;
      int slot;
      slot = lanes_started ? lane_slot[lane] : -1;
      for (int change = 0; change < clock_changes; change++) begin
        if (clock_program[change][31:28] == 4'(lane) && int'(clock_program[change][15:0]) == slot) begin
          lane_period_ns[lane] = period_of(int'(clock_program[change][27:24]));
          lane_offset[lane] = int'(clock_program[change][23:16]);
        end
      end
      entry = (slot >= 0 && slot < slots) ? lane_memory[lane * MAX_SLOTS + slot] : 41'h0;
      joined = {entry[39:0], previous_word[lane]} >> (40 - lane_offset[lane]);
      lane_data[lane] <= `LANE_INPUT_DELAY joined[39:0];
      lane_valid[lane] <= `LANE_INPUT_DELAY entry[40];
      if (entry[40]) begin
        previous_word[lane] = entry[39:0];
      end
      if (lanes_started) begin
        lane_slot[lane] = slot + 1;
      end
    end
  end

  task automatic wait_slot(input int lane, input int slot);
    while (lane_slot[lane] < slot) begin
      @(posedge clk_core);
    end
  endtask

  function automatic logic [39:0] lane_word(input int lane, input int slot);
    logic [40:0] entry;
    entry = lane_memory[lane * MAX_SLOTS + slot];
    return entry[39:0];
  endfunction

  // codeword expectations
  function automatic logic [255:0] record_of(input int direction, input int index);
    return codeword_memory[direction * MAX_CODEWORDS + index];
  endfunction

  function automatic int lanes_of(input int direction);
    logic [255:0] record;
    record = record_of(direction, 0);
    return int'(record[23:22]);
  endfunction

  function automatic logic [7:0] codeword_symbol(input int direction, input int index, input int symbol);
    logic [255:0] record;
    int count;
    int position;
    int stream_symbol;
    logic [40:0] entry;
    record = record_of(direction, index);
    count = int'(record[23:22]);
    position = symbol % count;
    stream_symbol = symbol / count;
    entry = lane_memory[int'(record[26 + 2 * position +: 2]) * MAX_SLOTS + int'(record[32 + 16 * position +: 16])
                        + stream_symbol / 5];
    return entry[8 * (stream_symbol % 5) +: 8];
  endfunction

  function automatic bit beat_matches(input int direction, input int index, input int beat, input logic [127:0] data);
    for (int symbol = 0; symbol < 16; symbol++) begin
      if (data[8 * symbol +: 8] !== codeword_symbol(direction, index, 16 * beat + symbol)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // stream and event log, by codeword; a codeword's sequence number is its index, as every codeword is decoded
  localparam longint NEVER = -1;

  longint      beat_cycle [2][MAX_CODEWORDS][BEATS];
  int          beats_sent [2][MAX_CODEWORDS];
  int          cut_beat [2][MAX_CODEWORDS];
  bit          result_seen [2][MAX_CODEWORDS];
  bit          result_truncated [2][MAX_CODEWORDS];
  longint      result_cycle [2][MAX_CODEWORDS];
  longint      event_cycle [2][MAX_CODEWORDS];
  longint      result_stamp [2][MAX_CODEWORDS];
  bit          beat_live [2][MAX_CODEWORDS][BEATS];
  bit          port_live [2] = '{default: 1'b0};
  int          event_total [2] = '{default: 0};
  int          next_codeword [2] = '{default: 0};
  bit          results_by_index = 1'b1;
  int          match_span = 8;
  int          packet_codeword [2] = '{default: -1};
  bit          in_packet [2] = '{default: 1'b0};
  bit          model_checked = 1'b0;

  task automatic clear_log();
    for (int direction = 0; direction < 2; direction++) begin
      for (int index = 0; index < MAX_CODEWORDS; index++) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          beat_cycle[direction][index][beat] = NEVER;
          beat_live[direction][index][beat] = 1'b0;
        end
        beats_sent[direction][index] = 0;
        cut_beat[direction][index] = -1;
        result_seen[direction][index] = 1'b0;
        result_truncated[direction][index] = 1'b0;
        result_cycle[direction][index] = NEVER;
        event_cycle[direction][index] = NEVER;
        result_stamp[direction][index] = NEVER;
      end
    end
  endtask

  function automatic int match_codeword(input int direction, input logic [127:0] data);
    for (int index = next_codeword[direction];
         index < codewords[direction] && index < next_codeword[direction] + match_span; index++) begin
      if (beat_matches(direction, index, 0, data)) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic take_beat(input int direction, input logic [127:0] data, input logic last, input logic [1:0] user);
    int index;
    int number;
    if (user == 2'b01) begin
      number = int'(data[15:0]);
      if (!last || data[127:82] !== '0) begin
        fail($sformatf("%s: malformed result beat for seq %0d", direction_name[direction], number));
      end else if (in_packet[direction]) begin
        fail($sformatf("%s: result beat inside a data packet", direction_name[direction]));
      end else if (!results_by_index) begin
        return;
      end else if (number >= codewords[direction] || result_seen[direction][number]) begin
        fail($sformatf("%s: unexpected result for seq %0d", direction_name[direction], number));
      end else begin
        result_seen[direction][number] = 1'b1;
        result_truncated[direction][number] = data[19];
        result_cycle[direction][number] = cycle;
        result_stamp[direction][number] = stamp_cycle(data[81:64]);
        if (data[18] || data[20] || data[17:16] != 2'd1) begin
          fail($sformatf("%s: seq %0d decoded as count %0d uncorrectable %b abandoned %b, expected one error",
                         direction_name[direction], number, data[17:16], data[18], data[20]));
        end
      end
      return;
    end
    if (user == 2'b10) begin
      number = int'(data[15:0]);
      if (!last || !in_packet[direction] || (results_by_index && number != packet_codeword[direction])
          || data[127:16] !== '0) begin
        fail($sformatf("%s: closing beat for seq %0d does not close codeword %0d", direction_name[direction], number,
                       packet_codeword[direction]));
      end else begin
        cut_beat[direction][packet_codeword[direction]] = beats_sent[direction][packet_codeword[direction]];
      end
      in_packet[direction] = 1'b0;
      return;
    end
    if (!in_packet[direction]) begin
      index = match_codeword(direction, data);
      if (index < 0) begin
        fail($sformatf("%s: data packet matches no codeword after #%0d", direction_name[direction],
                       next_codeword[direction]));
        return;
      end
      packet_codeword[direction] = index;
      next_codeword[direction] = index + 1;
      in_packet[direction] = 1'b1;
    end
    index = packet_codeword[direction];
    if (beats_sent[direction][index] >= BEATS || !beat_matches(direction, index, beats_sent[direction][index], data)) begin
      fail($sformatf("%s: codeword #%0d beat %0d differs from the lane words", direction_name[direction], index,
                     beats_sent[direction][index]));
    end else begin
      beat_cycle[direction][index][beats_sent[direction][index]] = cycle;
      beat_live[direction][index][beats_sent[direction][index]] = port_live[direction];
    end
    beats_sent[direction][index]++;
    if (last != (beats_sent[direction][index] == BEATS)) begin
      fail($sformatf("%s: tlast on beat %0d of codeword #%0d", direction_name[direction], beats_sent[direction][index] - 1,
                     index));
    end
    if (last) begin
      in_packet[direction] = 1'b0;
    end
  endtask

  // The port is sampled at each clk_core edge for the cycle that the edge ends, and cycles are counted from the
  // first edge. A timestamp read back is a cycle count since the core reset, RESET_RELEASE_EDGES edges after the
  // release. An idle port with tready high has an empty skid buffer, so from then until tready falls every beat
  // leaves in the cycle after it arrived.
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      for (int direction = 0; direction < 2 && !model_checked; direction++) begin
        if (!tready[direction]) begin
          port_live[direction] = 1'b0;
        end else if (tvalid[direction] !== 1'b1) begin
          port_live[direction] = 1'b1;
        end
        if (tvalid[direction] === 1'b1 && tready[direction]) begin
          take_beat(direction, tdata[direction], tlast[direction], tuser[direction]);
        end
        if (err_valid[direction] === 1'b1) begin
          if (err_count[direction] !== 2'd1 || err_uncorrectable[direction] !== 1'b0 || !$onehot(err_lanes[direction])) begin
            fail($sformatf("%s: error event {lanes %b, count %0d, uncorrectable %b}, every codeword holds one error",
                           direction_name[direction], err_lanes[direction], err_count[direction],
                           err_uncorrectable[direction]));
          end
          if (event_total[direction] < MAX_CODEWORDS) begin
            event_cycle[direction][event_total[direction]] = cycle;
          end
          event_total[direction]++;
        end
      end
      settled_cycles++;
      if (settled_cycles > 40 && $isunknown({tvalid[0], tvalid[1], err_valid[0], err_valid[1], ctl_phase,
                                              s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                                              s_axi_rvalid})) begin
        fail("a valid or ready output, or ctl_phase, is unknown after reset");
      end
    end
    cycle++;
  end

  // back-pressure: each direction's tready is low over one window of cycles
  longint      stall_from [2] = '{default: NEVER};
  longint      stall_to [2] = '{default: NEVER};

  always @(negedge clk_core) begin
    for (int direction = 0; direction < 2; direction++) begin
      tready[direction] = !(cycle >= stall_from[direction] && cycle <= stall_to[direction]);
    end
  end

  // axi4-lite master: inputs change while clk_ctl is high and outputs are sampled just before it rises
  longint      write_stored = 0;

  task automatic to_drive_point();
    int guard;
    guard = 0;
    do begin
      @(negedge clk_core);
      guard++;
      if (guard > 2000) begin
        fail("clk_ctl does not run (ctl_phase stuck)");
        finish_run();
      end
    end while (ctl_phase !== 1'b1);
  endtask

  task automatic to_sample_point();
    do begin
      @(negedge clk_core);
    end while (ctl_phase !== 1'b0);
  endtask

  // The register is stored at the clk_ctl edge that raises bvalid, which begins the cycle before the sample point.
  task automatic axi_write_now(input logic [15:0] address, input logic [31:0] value);
    bit aw_take;
    bit w_take;
    bit b_take;
    int cycles;
    awaddr = address;
    awvalid = 1'b1;
    wdata = value;
    wstrb = 4'hF;
    wvalid = 1'b1;
    bready = 1'b1;
    cycles = 0;
    while (awvalid || wvalid || bready) begin
      to_sample_point();
      aw_take = awvalid && s_axi_awready === 1'b1;
      w_take = wvalid && s_axi_wready === 1'b1;
      b_take = bready && s_axi_bvalid === 1'b1;
      if (b_take) begin
        write_stored = cycle - 1;
        if (s_axi_bresp !== 2'b00) begin
          fail($sformatf("write 0x%04h: bresp %b", address, s_axi_bresp));
        end
      end
      to_drive_point();
      awvalid = awvalid && !aw_take;
      wvalid = wvalid && !w_take;
      bready = bready && !b_take;
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("write 0x%04h did not complete", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
      end
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] value);
    to_drive_point();
    axi_write_now(address, value);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] value);
    bit ar_take;
    bit r_take;
    int cycles;
    to_drive_point();
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    cycles = 0;
    value = 32'hDEAD_DEAD;
    while (arvalid || rready) begin
      to_sample_point();
      ar_take = arvalid && s_axi_arready === 1'b1;
      r_take = rready && s_axi_rvalid === 1'b1;
      if (r_take) begin
        value = s_axi_rdata;
        if (s_axi_rresp !== 2'b00) begin
          fail($sformatf("read 0x%04h: rresp %b", address, s_axi_rresp));
        end
      end
      to_drive_point();
      arvalid = arvalid && !ar_take;
      rready = rready && !r_take;
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("read 0x%04h did not complete", address));
        arvalid = 1'b0;
        rready = 1'b0;
      end
    end
  endtask

  function automatic logic [15:0] trace_address(input int lane, input int entry, input int word);
    return A_TRACE + 16'(4096 * lane + 16 * entry + 4 * word);
  endfunction

  // run phases
  task automatic load_case();
    string cases;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    case_folder = {cases, "/", test_name};
    $readmemh({case_folder, "/params.hex"}, params);
    if (params[P_MAGIC] !== MAGIC) begin
      $display("cannot read %s/params.hex", case_folder);
      fail("case data missing");
      finish_run();
    end
    slots = int'(params[P_SLOTS]);
    codewords[0] = int'(params[P_DOWN_CODEWORDS]);
    codewords[1] = int'(params[P_UP_CODEWORDS]);
    for (int lane = 0; lane < 4; lane++) begin
      $readmemh($sformatf("%s/lane%0d.hex", case_folder, lane), lane_memory, lane * MAX_SLOTS);
    end
    $readmemh({case_folder, "/down.hex"}, codeword_memory, 0);
    $readmemh({case_folder, "/up.hex"}, codeword_memory, MAX_CODEWORDS);
    for (int index = 0; index < 64; index++) begin
      clock_program[index] = 32'hFFFF_FFFF;
    end
    $readmemh({case_folder, "/clock.hex"}, clock_program);
    while (clock_changes < 64 && clock_program[clock_changes] !== 32'hFFFF_FFFF) begin
      clock_changes++;
    end

    // each lane keeps the period and bit offset of its first clock entry
    for (int change = clock_changes - 1; change >= 0; change--) begin
      if (clock_program[change][15:0] == 16'd0) begin
        lane_period_ns[clock_program[change][31:28]] = period_of(int'(clock_program[change][27:24]));
        lane_offset[clock_program[change][31:28]] = int'(clock_program[change][23:16]);
      end
    end

    // A frame-locked case runs clk_core at FRAME_WORDS lane periods over the given cycle count, so that every frame
    // repeats the timing of the one before to the picosecond.
    if (params[P_FRAME_CYCLES] != 0) begin
      core_period_ns = real'(FRAME_WORDS) * lane_period_ns[0] / real'(params[P_FRAME_CYCLES]);
    end else if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.88889;
    end
    case_loaded = 1'b1;
  endtask

  task automatic release_resets();
    logic [31:0] value;
    repeat (24) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      rst_lane_n[lane] = 1'b1;
    end
    release_cycle = cycle;
    stamp_offset = release_cycle + RESET_RELEASE_EDGES;
    axi_read(A_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h", value));
    end
  endtask

  // cycle of a timestamp read back, unwrapped around the current cycle
  function automatic longint stamp_cycle(input logic [17:0] stamp);
    longint now_stamp;
    now_stamp = cycle - stamp_offset;
    return now_stamp - longint'(18'(now_stamp[17:0] - stamp)) + stamp_offset;
  endfunction

  // stream drops placed to the cycle
  localparam int KIND_FIRST = 0;
  localparam int KIND_CUT = 1;
  localparam int KIND_DISCARDING = 2;
  localparam int KIND_RESULT = 3;
  localparam int KIND_NONE = 4;
  localparam int RING_DOWN = 0;
  localparam int RING_UP = 3;
  // a ring takes a word in the cycle after its read side stamps it, so a window starts one cycle after its marker
  localparam int START_AFTER_STAMP = 1;
  localparam int PLAN_CYCLES = 64;
  localparam int PUSH_NONE = 0;
  localparam int PUSH_FIRST = 1;
  localparam int PUSH_MIDDLE = 2;
  localparam int PUSH_LAST = 3;
  localparam int PUSH_RESULT = 4;

  string       kind_name [5] = '{"first beat", "cut beat", "discarding beat", "result", "no drop"};
  int          per_frame [2];
  longint      frame_cycles = 0;
  int          calibration_frame = 0;
  int          calibrated_first [2];
  longint      window_start [2];
  longint      cal_beat [2][64][BEATS];
  longint      cal_result [2][64];
  longint      cal_push [2][64];
  longint      cal_stamp [2][64];
  longint      write_latency = 0;
  int          ctl_parity = 0;

  function automatic int marker_slot(input int direction, input int frame);
    return int'(params[direction == 0 ? P_DOWN_MARKER : P_UP_MARKER]) + FRAME_WORDS * frame;
  endfunction

  function automatic int ring_lane(input int direction);
    return direction == 0 ? RING_DOWN : RING_UP;
  endfunction

  // Schedule of a codeword, from the calibration frame moved by whole frames. Once arrivals have left it, each
  // beat and result of the frame takes the shift from the calibration that most frames seen so far have shown.
  int          beat_shift [2][64][BEATS];
  int          result_shift [2][64];

  function automatic int calibrated_index(input int direction, input int index, output longint shift);
    int offset;
    int frames;
    offset = index - calibrated_first[direction];
    frames = offset >= 0 ? offset / per_frame[direction] : -((per_frame[direction] - 1 - offset) / per_frame[direction]);
    shift = longint'(frames) * frame_cycles;
    return offset - frames * per_frame[direction];
  endfunction

  function automatic longint calibrated_beat(input int direction, input int index, input int beat);
    longint shift;
    int calibrated;
    calibrated = calibrated_index(direction, index, shift);
    return cal_beat[direction][calibrated][beat] + shift;
  endfunction

  function automatic longint calibrated_result(input int direction, input int index);
    longint shift;
    int calibrated;
    calibrated = calibrated_index(direction, index, shift);
    return cal_result[direction][calibrated] + shift;
  endfunction

  function automatic longint beat_arrival(input int direction, input int index, input int beat);
    longint shift;
    int calibrated;
    calibrated = calibrated_index(direction, index, shift);
    return calibrated_beat(direction, index, beat) + beat_shift[direction][calibrated][beat];
  endfunction

  function automatic longint result_arrival(input int direction, input int index);
    longint shift;
    int calibrated;
    calibrated = calibrated_index(direction, index, shift);
    return calibrated_result(direction, index) + result_shift[direction][calibrated];
  endfunction

  function automatic longint result_push(input int direction, input int index);
    longint shift;
    int calibrated;
    calibrated = calibrated_index(direction, index, shift);
    return cal_push[direction][calibrated] + shift + result_shift[direction][calibrated];
  endfunction

  function automatic longint window_of(input int direction, input int frame);
    return window_start[direction] + longint'(frame - calibration_frame) * frame_cycles;
  endfunction

  function automatic longint stamp_arrival(input int direction, input int index);
    longint shift;
    int calibrated;
    calibrated = calibrated_index(direction, index, shift);
    return cal_stamp[direction][calibrated] + shift;
  endfunction

  // Each word crosses from its lane clock to clk_core through the FIFO pointer synchronizers, which take a pointer
  // change in one cycle or the next. With the layout's delays that choice changes from frame to frame, so once an
  // arrival that the ports show leaves the calibrated schedule, a read that the ports do not show is placed within
  // one cycle of the schedule and within the reads around it. Without those delays every frame repeats exactly.
  localparam int BEAT_AFTER_READ = 3;
  localparam longint EARLIEST = -(64'sd1 <<< 40);
  localparam longint LATEST = 64'sd1 <<< 40;

  bit          schedule_held [2] = '{default: 1'b1};

  function automatic int reads_of(input int direction);
    return 48 / lanes_of(direction);
  endfunction

  // read of a codeword that completes a beat
  function automatic int beat_word(input int direction, input int beat);
    return (16 * (beat + 1) + 5 * lanes_of(direction) - 1) / (5 * lanes_of(direction)) - 1;
  endfunction

  // place of a word among the reads of its direction, where every frame starts with its marker
  function automatic longint read_position(input int direction, input int index, input int word);
    return longint'(index) * reads_of(direction) + word + index / per_frame[direction];
  endfunction

  task automatic bound_by(input longint anchor, input longint read, input longint position, inout longint earliest,
                          inout longint latest);
    if (anchor <= position && read + (position - anchor) > earliest) begin
      earliest = read + (position - anchor);
    end
    if (anchor >= position && read - (anchor - position) < latest) begin
      latest = read - (anchor - position);
    end
  endtask

  // A direction reads at most one word per cycle. The ports show the read of a codeword's first word in its result's
  // timestamp, of its last word by its error event, and of the word behind each beat that left the port in the
  // cycle after it arrived.
  task automatic read_bounds(input int direction, input int index, input int word, input bit with_events,
                             output longint earliest, output longint latest);
    longint position;
    position = read_position(direction, index, word);
    earliest = EARLIEST;
    latest = LATEST;
    for (int near = index - 1; near <= index + 1; near++) begin
      if (near >= 0 && near < codewords[direction]) begin
        if (result_stamp[direction][near] != NEVER) begin
          bound_by(read_position(direction, near, 0), result_stamp[direction][near], position, earliest, latest);
        end
        if (with_events && event_cycle[direction][near] != NEVER) begin
          bound_by(read_position(direction, near, reads_of(direction) - 1),
                   event_cycle[direction][near] - PORT_REGISTER - RESULT_AFTER_LAST_WORD, position, earliest, latest);
        end
        for (int beat = 0; beat < BEATS; beat++) begin
          if (beat_live[direction][near][beat]) begin
            bound_by(read_position(direction, near, beat_word(direction, beat)),
                     beat_cycle[direction][near][beat] - PORT_REGISTER - BEAT_AFTER_READ, position, earliest, latest);
          end
        end
      end
    end
  endtask

  task automatic near_schedule(input int direction, input longint expected, inout longint earliest,
                               inout longint latest);
    int slack;
    slack = schedule_held[direction] ? 0 : 1;
    if (expected - slack > earliest) begin
      earliest = expected - slack;
    end
    if (expected + slack < latest) begin
      latest = expected + slack;
    end
  endtask

  task automatic beat_bounds(input int direction, input int index, input int beat, output longint earliest,
                             output longint latest);
    read_bounds(direction, index, beat_word(direction, beat), 1'b1, earliest, latest);
    earliest += BEAT_AFTER_READ;
    latest += BEAT_AFTER_READ;
    near_schedule(direction, beat_arrival(direction, index, beat), earliest, latest);
  endtask

  // the result's own event left out, so that the event can be held to the rest
  task automatic result_bounds(input int direction, input int index, output longint earliest, output longint latest);
    read_bounds(direction, index, reads_of(direction) - 1, 1'b0, earliest, latest);
    earliest += RESULT_AFTER_LAST_WORD;
    latest += RESULT_AFTER_LAST_WORD;
    near_schedule(direction, result_arrival(direction, index), earliest, latest);
  endtask

  // a window starts one cycle after the read of the marker at the head of its frame
  task automatic window_bounds(input int direction, input int frame, output longint earliest, output longint latest);
    read_bounds(direction, frame * per_frame[direction], -1, 1'b1, earliest, latest);
    earliest += START_AFTER_STAMP;
    latest += START_AFTER_STAMP;
    near_schedule(direction, window_of(direction, frame), earliest, latest);
  endtask

  // Every first word and every beat that the ports show from frame 1 on is held to the calibration, and the first
  // that differs ends the exact schedule of its direction.
  task automatic follow_schedule(input int direction);
    longint expected;
    for (int index = per_frame[direction]; index < codewords[direction] && schedule_held[direction]; index++) begin
      expected = stamp_arrival(direction, index);
      if (result_stamp[direction][index] != NEVER && result_stamp[direction][index] != expected) begin
        leave_schedule(direction, $sformatf("the first word of codeword #%0d in cycle %0d", index,
                                            result_stamp[direction][index]), expected);
      end
      for (int beat = 0; beat < BEATS && schedule_held[direction]; beat++) begin
        expected = calibrated_beat(direction, index, beat);
        if (beat_live[direction][index][beat] && beat_cycle[direction][index][beat] - PORT_REGISTER != expected) begin
          leave_schedule(direction, $sformatf("beat %0d of codeword #%0d in cycle %0d", beat, index,
                                              beat_cycle[direction][index][beat] - PORT_REGISTER), expected);
        end
      end
    end
  endtask

  function automatic int usual_shift(input int early, input int same, input int late);
    if (early > same && early > late) begin
      return -1;
    end
    return late > same ? 1 : 0;
  endfunction

  // the shift of each beat and result of the frame that most frames from frame 1 on show
  task automatic learn_schedule(input int direction);
    int counts [3];
    int delta;
    int index;
    for (int calibrated = 0; calibrated < per_frame[direction]; calibrated++) begin
      for (int beat = 0; beat <= BEATS; beat++) begin
        counts = '{default: 0};
        for (int frame = 1; frame * per_frame[direction] + calibrated < codewords[direction]; frame++) begin
          index = frame * per_frame[direction] + calibrated;
          if (beat == BEATS && event_cycle[direction][index] != NEVER) begin
            delta = int'(event_cycle[direction][index] - PORT_REGISTER - calibrated_result(direction, index));
          end else if (beat < BEATS && beat_live[direction][index][beat]) begin
            delta = int'(beat_cycle[direction][index][beat] - PORT_REGISTER - calibrated_beat(direction, index, beat));
          end else begin
            delta = 2;
          end
          if (delta >= -1 && delta <= 1) begin
            counts[delta + 1]++;
          end
        end
        if (beat == BEATS) begin
          result_shift[direction][calibrated] = usual_shift(counts[0], counts[1], counts[2]);
        end else begin
          beat_shift[direction][calibrated][beat] = usual_shift(counts[0], counts[1], counts[2]);
        end
      end
    end
  endtask

  task automatic leave_schedule(input int direction, input string arrival, input longint expected);
    string what;
    schedule_held[direction] = 1'b0;
    what = $sformatf("%s: %s, the calibrated schedule gives %0d", direction_name[direction], arrival, expected);
`ifdef PORT_LATENCY
    $display("%s; arrivals behind back-pressure are bounded from here on", what);
`else
    fail(what);
`endif
  endtask

  // first codeword whose first beat arrives at or after a cycle
  function automatic int codeword_at(input int direction, input longint at);
    int index;
    index = calibrated_first[direction]
            + int'((at - window_start[direction]) / frame_cycles) * per_frame[direction] - per_frame[direction];
    if (index < 0) begin
      index = 0;
    end
    while (index < codewords[direction] - 1 && beat_arrival(direction, index, 0) < at) begin
      index++;
    end
    return index;
  endfunction

  // A planner of the back-pressure only: it follows the stream rules of the interface with the clean arrivals of
  // the calibration frame. What dropped is read from the ports afterwards.
  task automatic plan_first_drop(input int direction, input longint from, input longint to, output longint at,
                                 output int kind);
    int occupancy;
    int first_index;
    longint cycle_of;
    int push [PLAN_CYCLES];
    at = NEVER;
    kind = KIND_NONE;
    for (int offset = 0; offset < PLAN_CYCLES; offset++) begin
      push[offset] = PUSH_NONE;
    end
    first_index = codeword_at(direction, from - 120);
    for (int index = first_index; index < codewords[direction] && index < first_index + 8; index++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        cycle_of = beat_arrival(direction, index, beat) - from + 1;
        if (cycle_of >= 0 && cycle_of < PLAN_CYCLES) begin
          push[cycle_of] = beat == 0 ? PUSH_FIRST : beat == BEATS - 1 ? PUSH_LAST : PUSH_MIDDLE;
        end
      end
      cycle_of = result_push(direction, index) - from + 1;
      if (cycle_of >= 0 && cycle_of < PLAN_CYCLES) begin
        push[cycle_of] = PUSH_RESULT;
      end
    end

    // with tready high the port holds only what was pushed in the cycle before
    occupancy = push[0] != PUSH_NONE ? 1 : 0;
    for (longint now = from; now <= to; now++) begin
      case (push[now - from + 1])
        PUSH_FIRST, PUSH_MIDDLE: begin
          if (occupancy > 2) begin
            at = now;
            kind = push[now - from + 1] == PUSH_FIRST ? KIND_FIRST : KIND_CUT;
            return;
          end
          occupancy++;
        end
        PUSH_LAST, PUSH_RESULT: begin
          if (occupancy < 4) begin
            occupancy++;
          end
        end
        default: ;
      endcase
    end
  endtask

  // shortest stall that ends at a drop of the given kind in the given cycle
  task automatic plan_stall(input int direction, input longint drop, input int kind, output longint from);
    longint at;
    int found;
    from = NEVER;
    for (longint start = drop; start > drop - 40; start--) begin
      plan_first_drop(direction, start, drop, at, found);
      if (at == drop && found == kind) begin
        from = start;
        return;
      end
      if (at != NEVER) begin
        return;
      end
    end
  endtask

  function automatic bit ctl_edge(input longint at);
    return int'(at % 2) == ctl_parity;
  endfunction

  // cycles in which no beat, or no beat and no result, of the direction arrives
  function automatic bit beat_free(input int direction, input longint at, input int near);
    for (int index = near - 3; index <= near + 3; index++) begin
      if (index >= 0 && index < codewords[direction]) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          if (beat_arrival(direction, index, beat) == at) begin
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic bit quiet(input int direction, input longint at, input int near);
    for (int index = near - 3; index <= near + 3; index++) begin
      if (index >= 0 && index < codewords[direction] && result_arrival(direction, index) == at) begin
        return 1'b0;
      end
    end
    return beat_free(direction, at, near);
  endfunction

  // episode plan
  int          plan_codeword;
  longint      plan_drop;
  longint      plan_gate;
  longint      plan_from;
  longint      plan_to;

  // one candidate drop: its stall and gate, or NEVER where it cannot be placed
  task automatic try_drop(input int direction, input int kind, input int index, input int beat, output bit placed);
    longint drop;
    longint gate;
    longint stall;
    placed = 1'b0;
    plan_gate = NEVER;
    case (kind)
      KIND_FIRST, KIND_CUT: begin
        drop = beat_arrival(direction, index, beat);
        plan_stall(direction, drop, kind, stall);
        plan_from = stall;
        plan_to = drop;
        placed = stall != NEVER;
      end
      KIND_DISCARDING: begin
        // the codeword is dropped whole while CONTROL[3] is clear, and the bit rises among its later beats
        drop = beat_arrival(direction, index, beat);
        gate = drop;
        while (!ctl_edge(gate)) begin
          gate--;
        end
        plan_stall(direction, beat_arrival(direction, index, 0), KIND_FIRST, stall);
        plan_from = stall;
        plan_to = beat_arrival(direction, index, 0);
        plan_gate = gate;
        placed = stall != NEVER && gate > beat_arrival(direction, index, beat - 1);
      end
      default: begin
        // a long stall fills the skid and the result queue, and CONTROL[3] rises just ahead of one result
        drop = result_arrival(direction, index);
        gate = drop;
        placed = beat_free(direction, drop, index);
        while (placed && !ctl_edge(gate)) begin
          gate--;
          placed = quiet(direction, gate, index);
        end
        plan_from = beat_arrival(direction, index - 3, 0);
        plan_to = drop + 1;
        plan_gate = gate;
      end
    endcase
    if (placed) begin
      plan_codeword = index;
      plan_drop = drop;
    end
  endtask

  // a placeable drop of a kind in exactly the target cycle
  task automatic plan_exact(input int direction, input int kind, input longint target, output bit placed);
    int first;
    longint drop;
    placed = 1'b0;
    first = codeword_at(direction, target - 160);
    if (first < 4) begin
      first = 4;
    end
    for (int index = first; index < codewords[direction] && index < first + per_frame[direction]; index++) begin
      for (int beat = kind == KIND_CUT || kind == KIND_DISCARDING ? 1 : 0;
           beat < (kind == KIND_CUT ? BEATS - 1 : kind == KIND_DISCARDING ? BEATS : 1); beat++) begin
        drop = kind == KIND_RESULT ? result_arrival(direction, index) : beat_arrival(direction, index, beat);
        if (drop == target) begin
          try_drop(direction, kind, index, beat, placed);
          if (placed) begin
            return;
          end
        end
      end
    end
  endtask

  // the placeable drop nearest to the given lead on either ring's window
  int          plan_ring;
  int          plan_lead;

  task automatic plan_episode(input int direction, input int kind, input int frame, input int lead);
    bit placed;
    plan_drop = NEVER;
    for (int distance = 0; distance < 60; distance++) begin
      for (int side = 0; side < 2; side++) begin
        for (int ring = 0; ring < 2; ring++) begin
          plan_lead = side == 0 ? lead + distance : lead - distance;
          plan_ring = ring;
          plan_exact(direction, kind, window_of(ring, frame) - longint'(plan_lead), placed);
          if (placed) begin
            return;
          end
        end
      end
    end
    plan_drop = NEVER;
  endtask

  // Drops of one direction, read from the ports: the earliest at or after a cycle, its kind and the cycles that it
  // can have come in. A dropped beat leaves no port sample, so its cycle is bounded by the reads around it.
  int          found_beats;
  int          found_codewords;
  int          found_results;
  bit          found_other;
  bit          found_kinds [5];
  longint      drop_earliest [$];
  longint      drop_latest [$];
  int          drop_kind [$];
  int          drop_index [$];

  task automatic add_drop(input int direction, input int kind, input int index, input longint earliest,
                          input longint latest);
    if (earliest > latest) begin
      fail($sformatf("%s: the dropped %s of codeword #%0d fits no cycle of its reads and the schedule",
                     direction_name[direction], kind_name[kind], index));
    end
    drop_earliest.push_back(earliest);
    drop_latest.push_back(latest);
    drop_kind.push_back(kind);
    drop_index.push_back(index);
  endtask

  task automatic earliest_drop(input int direction, input int first, input int last, input longint after,
                               output longint earliest, output longint latest, output int kind, output int index_at);
    longint low;
    longint high;
    int first_drop;
    drop_earliest.delete();
    drop_latest.delete();
    drop_kind.delete();
    drop_index.delete();
    found_beats = 0;
    found_codewords = 0;
    found_results = 0;
    for (int index = first; index <= last; index++) begin
      if (event_cycle[direction][index] == NEVER) begin
        fail($sformatf("%s: no error event for codeword #%0d", direction_name[direction], index));
      end else begin
        result_bounds(direction, index, low, high);
        if (event_cycle[direction][index] - PORT_REGISTER < low || event_cycle[direction][index] - PORT_REGISTER > high) begin
          if (schedule_held[direction]) begin
            fail($sformatf("%s: error event of codeword #%0d in cycle %0d, the calibrated schedule gives %0d",
                           direction_name[direction], index, event_cycle[direction][index],
                           result_arrival(direction, index) + PORT_REGISTER));
          end else begin
            fail($sformatf("%s: error event of codeword #%0d in cycle %0d, its reads and the schedule give %0d to %0d",
                           direction_name[direction], index, event_cycle[direction][index], low + PORT_REGISTER,
                           high + PORT_REGISTER));
          end
        end
      end
      if (beats_sent[direction][index] != 0 && beats_sent[direction][index] != BEATS && cut_beat[direction][index] < 0) begin
        fail($sformatf("%s: codeword #%0d left %0d beats without a closing beat", direction_name[direction], index,
                       beats_sent[direction][index]));
      end
      if (result_seen[direction][index] && result_truncated[direction][index] != (beats_sent[direction][index] != BEATS)) begin
        fail($sformatf("%s: codeword #%0d sent %0d beats, its result has truncated %b", direction_name[direction],
                       index, beats_sent[direction][index], result_truncated[direction][index]));
      end
      if (beats_sent[direction][index] == 0) begin
        found_codewords++;
      end
      for (int beat = 0; beat < BEATS; beat++) begin
        int beat_kind;
        beat_kind = KIND_NONE;
        if (cut_beat[direction][index] >= 0 && beat >= cut_beat[direction][index]) begin
          beat_kind = beat == cut_beat[direction][index] ? KIND_CUT : KIND_DISCARDING;
        end else if (beats_sent[direction][index] == 0) begin
          beat_kind = beat == 0 ? KIND_FIRST : KIND_DISCARDING;
        end
        if (beat_kind != KIND_NONE) begin
          found_beats++;
          beat_bounds(direction, index, beat, low, high);
          add_drop(direction, beat_kind, index, low, high);
        end
      end
      if (!result_seen[direction][index]) begin
        found_results++;
        add_drop(direction, KIND_RESULT, index, event_cycle[direction][index] - PORT_REGISTER,
                 event_cycle[direction][index] - PORT_REGISTER);
      end
    end

    // The first drop at or after the cycle comes no later than any drop that is surely there, and no earlier than
    // the first that can be. found_kinds holds every kind that can come first, and found_other is set where that is
    // more than one. A beat that follows a surely counted beat in the stream comes after it.
    latest = NEVER;
    for (int drop = 0; drop < drop_kind.size(); drop++) begin
      if (drop_earliest[drop] >= after && (latest == NEVER || drop_latest[drop] < latest)) begin
        latest = drop_latest[drop];
      end
    end
    earliest = NEVER;
    kind = KIND_NONE;
    index_at = -1;
    for (int drop = 0; drop < drop_kind.size(); drop++) begin
      low = drop_earliest[drop] > after ? drop_earliest[drop] : after;
      if (drop_latest[drop] >= after && (earliest == NEVER || low < earliest)) begin
        earliest = low;
        kind = drop_kind[drop];
        index_at = drop_index[drop];
        first_drop = drop;
      end
    end
    if (earliest != NEVER && latest == NEVER) begin
      latest = LATEST;
    end
    found_other = 1'b0;
    found_kinds = '{default: 1'b0};
    found_kinds[kind] = 1'b1;
    for (int drop = 0; drop < drop_kind.size(); drop++) begin
      if (drop_latest[drop] >= after && drop_earliest[drop] <= latest && drop_kind[drop] != kind
          && !(drop > first_drop && drop_kind[drop] != KIND_RESULT && kind != KIND_RESULT
               && drop_earliest[first_drop] >= after)) begin
        found_other = 1'b1;
        found_kinds[drop_kind[drop]] = 1'b1;
      end
    end
  endtask

  task automatic read_counters(input int direction, output int beats, output int codewords_dropped,
                               output int results);
    logic [31:0] value;
    axi_read(A_DROPPED_BEATS + 16'(4 * direction), value);
    beats = int'(value);
    axi_read(A_DROPPED_CODEWORDS + 16'(4 * direction), value);
    codewords_dropped = int'(value);
    axi_read(A_DROPPED_RESULTS + 16'(4 * direction), value);
    results = int'(value);
  endtask

  // window start of a ring from its marker entry, and the first word after the marker
  task automatic read_window(input int lane, output longint start, output logic [31:0] word);
    logic [31:0] value;
    axi_read(trace_address(lane, 16, 2), value);
    start = stamp_cycle(value[17:0]) + START_AFTER_STAMP;
    axi_read(trace_address(lane, 17, 0), word);
  endtask

  function automatic logic [31:0] frame_word(input int direction, input int frame);
    logic [39:0] word;
    word = lane_word(ring_lane(direction), marker_slot(direction, frame) + 1);
    return word[31:0];
  endfunction

  task automatic calibrate();
    longint present;
    longint stamp_last;
    logic [31:0] value;
    logic [31:0] word;
    int last;
    int triple;
    calibration_frame = int'(params[P_CALIBRATION]);
    frame_cycles = longint'(params[P_FRAME_CYCLES]);
    for (int direction = 0; direction < 2; direction++) begin
      per_frame[direction] = 16 * lanes_of(direction);
      calibrated_first[direction] = calibration_frame * per_frame[direction];
    end

    // clk_ctl phase and the cycles from a write's presentation to the edge that stores it
    to_drive_point();
    ctl_parity = int'(cycle % 2);
    present = cycle;
    axi_write_now(A_CONTROL, CONTROL_DROP);
    write_latency = write_stored - present;
    if (!ctl_edge(write_stored)) begin
      fail($sformatf("CONTROL stored in cycle %0d, which does not begin with clk_ctl", write_stored));
    end

    // both windows of the calibration frame, captured by a software trigger while they fill
    wait_slot(3, marker_slot(1, calibration_frame) + 150);
    axi_write(A_COMMAND, COMMAND_TRIGGER);
    wait_slot(3, marker_slot(1, calibration_frame) + 300);
    for (int direction = 0; direction < 2; direction++) begin
      read_window(ring_lane(direction), window_start[direction], word);
      if (word !== frame_word(direction, calibration_frame)) begin
        fail($sformatf("%s ring holds word 0x%08h after its marker, not that of frame %0d", direction_name[direction],
                       word, calibration_frame));
      end
    end

    // At three lanes the 16 words before a marker are the whole last codeword of the frame before, so its error
    // event ties the timestamps to the ports.
    triple = lanes_of(0) == 3 ? 0 : 1;
    axi_read(trace_address(ring_lane(triple), 15, 2), value);
    stamp_last = stamp_cycle(value[17:0]);
    last = calibrated_first[triple] - 1;
    if (lanes_of(triple) != 3 || event_cycle[triple][last] != stamp_last + RESULT_AFTER_LAST_WORD + PORT_REGISTER) begin
      fail($sformatf("event of %s codeword #%0d in cycle %0d, its last word is stamped for cycle %0d",
                     direction_name[triple], last, event_cycle[triple][last], stamp_last));
    end
    axi_write(A_COMMAND, COMMAND_REARM);

    // clean arrivals of every codeword of the frame
    for (int direction = 0; direction < 2; direction++) begin
      for (int index = 0; index < per_frame[direction]; index++) begin
        int codeword;
        codeword = calibrated_first[direction] + index;
        while (!result_seen[direction][codeword]) begin
          @(posedge clk_core);
        end
        for (int beat = 0; beat < BEATS; beat++) begin
          cal_beat[direction][index][beat] = beat_cycle[direction][codeword][beat] - PORT_REGISTER;
        end
        cal_result[direction][index] = event_cycle[direction][codeword] - PORT_REGISTER;
        cal_push[direction][index] = result_cycle[direction][codeword] - PORT_REGISTER;
        cal_stamp[direction][index] = result_stamp[direction][codeword];
        if (beats_sent[direction][codeword] != BEATS) begin
          fail($sformatf("%s: codeword #%0d of the calibration frame is not whole", direction_name[direction],
                         codeword));
        end
      end
    end
    $display("calibration: clk_ctl edges begin cycles of parity %0d, CONTROL stored %0d cycles after the write, timestamps count from cycle %0d",
             ctl_parity, write_latency, stamp_offset);
    $display("calibration: frame %0d windows start in cycle %0d (down) and %0d (up)", calibration_frame,
             window_start[0], window_start[1]);
  endtask

  // One drop of the given kind and direction, the given number of cycles ahead of one ring's window start. Once the
  // schedule has moved, a drop that came elsewhere than planned asks for another frame.
  int          episodes_run = 0;

  task automatic drop_episode(input int frame, input int direction, input int kind, input int lead, output bit again);
    longint earliest;
    longint latest;
    longint start;
    longint arm;
    longint window_earliest;
    longint window_latest;
    longint before_earliest;
    longint before_latest;
    int found;
    int index_at;
    int beats;
    int whole;
    int results;
    int first;
    int last;
    bit planned;
    logic [31:0] value;
    logic [31:0] word;
    string what;
    string outcome;
    string dropped;

    // setup after the windows of the frame before, which the rings take
    again = 1'b0;
    wait_slot(3, marker_slot(1, frame - 1) + 320);
    for (int side = 0; side < 2; side++) begin
      follow_schedule(side);
      if (!schedule_held[side]) begin
        learn_schedule(side);
      end
    end
    plan_episode(direction, kind, frame, lead);
    what = $sformatf("episode %0d: %s %s", episodes_run, direction_name[direction], kind_name[kind]);
    if (plan_drop == NEVER) begin
      fail({what, ": cannot be placed"});
      return;
    end
    what = $sformatf("%s of codeword #%0d, %0d cycles ahead of the %s window", what, plan_codeword, plan_lead,
                     direction_name[plan_ring]);
    axi_write(A_CONTROL, kind == KIND_DISCARDING || kind == KIND_RESULT ? 32'h0 : CONTROL_DROP);
    arm = cycle;
    if (plan_from <= cycle) begin
      fail({what, ": the stall is planned too early"});
    end
    stall_from[direction] = plan_from;
    stall_to[direction] = plan_to;

    // CONTROL[3] rises at a planned clk_ctl edge
    if (plan_gate != NEVER) begin
      if (plan_gate - write_latency <= cycle + 4) begin
        fail({what, ": the gate write is planned too early"});
      end
      do begin
        @(negedge clk_core);
      end while (cycle < plan_gate - write_latency);
      if (ctl_phase !== 1'b1) begin
        fail({what, ": the gate write does not fall on a drive point"});
      end
      axi_write_now(A_CONTROL, CONTROL_DROP);
      arm = write_stored;
      if (write_stored != plan_gate) begin
        fail($sformatf("%s: CONTROL[3] stored in cycle %0d, planned for %0d", what, write_stored, plan_gate));
      end
    end

    // read back once both windows are complete
    wait_slot(3, marker_slot(1, frame) + 300);
    follow_schedule(0);
    follow_schedule(1);
    first = codeword_at(direction, plan_from - 120);
    last = codeword_at(direction, window_of(0, frame) - 40);
    earliest_drop(direction, first, last, arm, earliest, latest, found, index_at);
    read_counters(direction, beats, whole, results);
    if (beats != found_beats || whole != found_codewords || results != found_results) begin
      fail($sformatf("%s: drop counters %0d beats, %0d codewords, %0d results, the ports show %0d, %0d, %0d", what,
                     beats, whole, results, found_beats, found_codewords, found_results));
    end
    read_counters(1 - direction, beats, whole, results);
    if (beats != 0 || whole != 0 || results != 0) begin
      fail($sformatf("%s: the %s stream dropped %0d beats and %0d results", what, direction_name[1 - direction], beats,
                     results));
    end
    if (earliest == latest) begin
      dropped = $sformatf("cycle %0d", earliest);
    end else begin
      dropped = $sformatf("cycles %0d to %0d", earliest, latest);
    end
    planned = found_kinds[kind] && earliest <= plan_drop && plan_drop <= latest;
    if (schedule_held[direction] && (found != kind || earliest != plan_drop || latest != plan_drop)) begin
      fail($sformatf("%s: first drop with CONTROL[3] set: %s of codeword #%0d in %s, planned for cycle %0d", what,
                     kind_name[found], index_at, dropped, plan_drop));
    end else if (!planned) begin
      $display("%s: first drop with CONTROL[3] set: %s of codeword #%0d in %s, planned for cycle %0d; placed again",
               what, kind_name[found], index_at, dropped, plan_drop);
      again = 1'b1;
    end

    // The request reaches the rings in the cycle after the drop, and an idle ring takes a window that starts
    // within the wait that it begins. Where the drop or the window start is known only within some cycles, the ring
    // may hold either window that those cycles allow.
    axi_read(A_TRACE_STATUS, value);
    if (earliest != NEVER && (value & 32'h2222) != 32'h2222) begin
      fail($sformatf("%s: TRACE_STATUS 0x%08h, every ring should be frozen", what, value));
    end
    outcome = "";
    for (int ring = 0; ring < 2; ring++) begin
      bit may_capture;
      bit may_freeze;
      string held;
      window_bounds(ring, frame, window_earliest, window_latest);
      window_bounds(ring, frame - 1, before_earliest, before_latest);
      may_capture = earliest == NEVER || window_earliest <= latest + WAIT_CYCLES;
      may_freeze = earliest != NEVER && window_latest > earliest + WAIT_CYCLES;
      read_window(ring_lane(ring), start, word);
      if (word === frame_word(ring, frame) && may_capture && start >= window_earliest && start <= window_latest
          && (earliest == NEVER || start <= latest + WAIT_CYCLES)) begin
        held = "captured";
      end else if (word === frame_word(ring, frame - 1) && may_freeze && start >= before_earliest
                   && start <= before_latest) begin
        held = "frozen out";
      end else begin
        fail($sformatf("%s: the %s ring holds the window of cycle %0d (word 0x%08h), expected %s%s%s", what,
                       direction_name[ring], start, word,
                       may_capture ? $sformatf("frame %0d from cycle %0d", frame, window_earliest) : "",
                       may_capture && may_freeze ? " or " : "",
                       may_freeze ? $sformatf("frame %0d from cycle %0d", frame - 1, before_earliest) : ""));
        held = "wrong";
      end
      if (may_capture && may_freeze) begin
        held = {held, ", either allowed"};
      end
      if (earliest == NEVER) begin
        outcome = $sformatf("%s; %s window %s", outcome, direction_name[ring], held);
      end else if (window_earliest == window_latest) begin
        outcome = $sformatf("%s; %s window %0d cycles after the request %s", outcome, direction_name[ring],
                            window_earliest - latest - 1, held);
      end else begin
        outcome = $sformatf("%s; %s window %0d to %0d cycles after the request %s", outcome, direction_name[ring],
                            window_earliest - latest - 1, window_latest - earliest - 1, held);
      end
    end
    if (found_other) begin
      outcome = {outcome, "; a drop of another kind can have come in the same cycles"};
    end
    $display("%s: dropped in %s (timestamp %0d)%s", what, dropped, earliest - stamp_offset, outcome);

    // counters cleared and the rings re-armed ahead of the next frame's windows
    axi_write(A_COMMAND, COMMAND_CLEAR_COUNTERS);
    axi_write(A_COMMAND, COMMAND_REARM);
    stall_from[direction] = NEVER;
    stall_to[direction] = NEVER;
    episodes_run++;
  endtask

  // episodes take every second frame, and one that asks for another frame takes the next free one
  int          episode_frame;

  task automatic place_drop(input int direction, input int kind, input int lead);
    bit again;
    again = 1'b1;
    while (again && marker_slot(1, episode_frame) + 300 < slots) begin
      drop_episode(episode_frame, direction, kind, lead, again);
      episode_frame += 2;
    end
    if (again) begin
      fail($sformatf("%s %s: no frame left to place the drop again", direction_name[direction], kind_name[kind]));
    end
  endtask

  task automatic run_drop_cycle();
    int single;
    calibrate();
    episode_frame = int'(params[P_FIRST_EPISODE]);
    single = lanes_of(0) == 1 ? 0 : 1;

    // Each kind in both directions, a result only on the one-lane direction, whose results arrive between beats.
    // A drop 129 cycles ahead of a window start sends the request 128 cycles ahead, so the wait ends as that window
    // starts and freezes it out, while a drop one cycle later captures it.
    place_drop(0, KIND_FIRST, 129);
    place_drop(1, KIND_FIRST, 129);
    place_drop(0, KIND_CUT, 129);
    place_drop(1, KIND_CUT, 128);
    place_drop(0, KIND_DISCARDING, 129);
    place_drop(1, KIND_DISCARDING, 128);
    place_drop(single, KIND_RESULT, 129);
  endtask

  // two good markers in one window after a dropped candidate
  task automatic expect_lanes(input int frame, input logic [31:0] expected, input string what);
    logic [31:0] value;
    wait_slot(0, marker_slot(0, frame) + 200);
    axi_read(A_LANE_STATUS, value);
    if ((value & 32'h077F_FFFF) !== expected) begin
      fail($sformatf("after the markers of frame %0d: LANE_STATUS 0x%08h, expected 0x%08h (%s)", frame, value, expected,
                     what));
    end else begin
      $display("after the markers of frame %0d: LANE_STATUS 0x%08h, %s", frame, value, what);
    end
  endtask

  task automatic run_marker_pair();
    int pair;
    pair = int'(params[P_PAIR_FRAME]);
    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d: words at bit offset %0d, the pair's lower marker at offset %0d", lane,
               params[P_PAIR_OFFSETS + lane][15:8], params[P_PAIR_OFFSETS + lane][7:0]);
    end

    // The candidate ahead of frame 3's damaged marker is dropped at its slot. The pair's window then starts one at
    // the lower offset, which frame 5's marker restarts, so every lane stays unlocked until the marker of frame 7.
    // A lane that still counts at the dropped candidate's offset takes the pair's upper marker and locks at frame 6.
    expect_lanes(1, params[P_PAIR_STATUS], "every lane locked and mapped before it retrains");
    expect_lanes(pair - 1, 32'h0, "every lane retrained, on a candidate one word ahead of this damaged marker");
    expect_lanes(pair, 32'h0, "every lane on the candidate of the pair's lower marker, the first one dropped");
    expect_lanes(pair + 1, 32'h0, "every lane on a new candidate at its alignment marker");
    expect_lanes(pair + 2, 32'h0, "every lane two alignment markers into that candidate");
    expect_lanes(pair + 3, params[P_PAIR_STATUS], "every lane locked at its third alignment marker and the map rebuilt");
  endtask

  // runs checked against the reference model: every REQUIRED codeword whole with its result and event, no LOST
  // codeword, and nothing decoded or counted that the link did not send
  localparam int P_MODEL_STATUS = 48;
  localparam int MODEL_STATUS_CHECKS = 2;
  // lane resets, each lane << 28 | rclk cycles << 24 | slot on that lane, 0 where unused
  localparam int P_MODEL_RESETS = 60;
  localparam int MODEL_RESETS = 4;
  // lanes whose LANE_DROPPED must read 0 at the end
  localparam int P_MODEL_NO_DROPS = 54;
  localparam int REQUIRED = 0;
  localparam int LOST = 1;
  localparam int PICK_SPAN = 6;
  localparam int NO_CODEWORD = -1;
  localparam int RESULT_ONLY = -2;
  localparam int DRAIN_CYCLES = 800;
  localparam logic [15:0] A_CODEWORDS = 16'h0030;
  localparam logic [15:0] A_UNCORRECTABLE = 16'h0038;

  int          model_next [2] = '{default: 0};
  int          model_sequence [2] = '{default: 0};
  int          sequence_codeword [2][MAX_CODEWORDS];
  bit          sequence_result [2][MAX_CODEWORDS];
  bit          model_whole [2][MAX_CODEWORDS];
  bit          model_result [2][MAX_CODEWORDS];
  bit          model_in_packet [2] = '{default: 1'b0};
  int          model_packet [2] = '{default: NO_CODEWORD};
  int          model_packet_sequence [2] = '{default: 0};
  int          model_packet_beats [2] = '{default: 0};
  int          decoded_results [2] = '{default: 0};
  int          uncorrectable_results [2] = '{default: 0};
  int          stray_packets [2] = '{default: 0};
  logic [6:0]  model_events_down [$];
  logic [6:0]  model_events_up [$];

  function automatic int model_status(input int direction, input int index);
    logic [255:0] record;
    record = record_of(direction, index);
    return int'(record[21:20]);
  endfunction

  function automatic int frame_of(input int direction, input int index);
    logic [255:0] record;
    record = record_of(direction, index);
    return int'(record[111:104]);
  endfunction

  // one error for each run of REQUIRED codewords in first to last that a check finds
  task automatic fail_required(input int direction, input int first, input int last, input bit found [MAX_CODEWORDS],
                               input string what);
    int start;
    start = -1;
    for (int index = first; index <= last + 1; index++) begin
      if (index <= last && model_status(direction, index) == REQUIRED && !found[index]) begin
        if (start < 0) begin
          start = index;
        end
      end else if (start >= 0) begin
        fail($sformatf("%s: codewords #%0d to #%0d (frames %0d to %0d, %0d codewords), which the model marks REQUIRED, %s",
                       direction_name[direction], start, index - 1, frame_of(direction, start),
                       frame_of(direction, index - 1), index - start, what));
        start = -1;
      end
    end
  endtask

  // first codeword at or after the next expected one, LOST ones skipped, whose first beat matches
  function automatic int model_pick(input int direction, input logic [127:0] data);
    int compared;
    compared = 0;
    for (int index = model_next[direction]; index < codewords[direction] && compared < PICK_SPAN; index++) begin
      if (model_status(direction, index) != LOST) begin
        if (beat_matches(direction, index, 0, data)) begin
          return index;
        end
        compared++;
      end
    end
    return NO_CODEWORD;
  endfunction

  function automatic int model_find_any(input int direction, input logic [127:0] data, input int first, input int last);
    for (int index = first; index <= last; index++) begin
      if (beat_matches(direction, index, 0, data)) begin
        return index;
      end
    end
    return NO_CODEWORD;
  endfunction

  task automatic model_start(input int direction, input logic [127:0] data);
    int index;
    int number;
    number = model_sequence[direction];
    index = model_pick(direction, data);
    if (index == NO_CODEWORD) begin
      index = model_find_any(direction, data, model_next[direction], codewords[direction] - 1);
      if (index != NO_CODEWORD && model_status(direction, index) == LOST) begin
        fail($sformatf("%s: codeword #%0d (frame %0d), which the model marks LOST, left as data packet seq %0d",
                       direction_name[direction], index, frame_of(direction, index), number));
      end
    end
    if (index == NO_CODEWORD) begin
      index = model_find_any(direction, data, 0, model_next[direction] - 1);
      if (index == NO_CODEWORD) begin
        stray_packets[direction]++;
        fail($sformatf("%s: data packet seq %0d matches no codeword that the link sent (next expected #%0d)",
                       direction_name[direction], number, model_next[direction]));
      end else begin
        fail($sformatf("%s: codeword #%0d left again or out of order as seq %0d, #%0d expected next",
                       direction_name[direction], index, number, model_next[direction]));
      end
    end
    if (index >= 0) begin
      fail_required(direction, model_next[direction], index - 1, model_whole[direction], "are missing");
      if (index >= model_next[direction]) begin
        model_next[direction] = index + 1;
      end
    end
    if (number < MAX_CODEWORDS) begin
      sequence_codeword[direction][number] = index;
    end
    model_sequence[direction] = number + 1;
    model_packet[direction] = index;
    model_packet_sequence[direction] = number;
    model_packet_beats[direction] = 0;
    model_in_packet[direction] = 1'b1;
  endtask

  task automatic model_close(input int direction, input logic [127:0] data, input logic last);
    int index;
    index = model_packet[direction];
    if (!last || !model_in_packet[direction] || data[127:16] !== '0) begin
      fail($sformatf("%s: closing beat 0x%032h outside a data packet or malformed", direction_name[direction], data));
    end else if (data[15:0] !== 16'(model_packet_sequence[direction])) begin
      fail($sformatf("%s: closing beat names seq %0d, the packet is seq %0d", direction_name[direction], data[15:0],
                     model_packet_sequence[direction]));
    end else if (index >= 0 && model_status(direction, index) == REQUIRED) begin
      fail($sformatf("%s: codeword #%0d (frame %0d), which the model marks REQUIRED, closed after %0d beats",
                     direction_name[direction], index, frame_of(direction, index),
                     model_packet_beats[direction]));
    end
    model_in_packet[direction] = 1'b0;
  endtask

  task automatic model_take_event(input int direction, output logic [6:0] value, output bit found);
    found = 1'b0;
    if (direction == 0 && model_events_down.size() > 0) begin
      value = model_events_down.pop_front();
      found = 1'b1;
    end else if (direction == 1 && model_events_up.size() > 0) begin
      value = model_events_up.pop_front();
      found = 1'b1;
    end
  endtask

  function automatic bit model_error_listed(input logic [255:0] record, input logic [7:0] position,
                                            input logic [7:0] value, input logic [1:0] lane);
    for (int slot = 0; slot < 2; slot++) begin
      if (record[128 + 32 * slot + 18] && record[128 + 32 * slot +: 8] == position
          && record[136 + 32 * slot +: 8] == value && record[144 + 32 * slot +: 2] == lane) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic model_result_beat(input int direction, input logic [127:0] data, input logic last);
    int number;
    int index;
    logic [255:0] record;
    logic [6:0] wanted;
    logic [6:0] seen;
    bit found;
    number = int'(data[15:0]);
    if (!last || model_in_packet[direction] || data[23] !== 1'b0 || data[63:62] !== 2'b00 || data[127:82] !== '0) begin
      fail($sformatf("%s: malformed result beat for seq %0d, or one inside a data packet", direction_name[direction],
                     number));
      return;
    end

    // a codeword that stopped before its first beat leaves only its result
    if (number == model_sequence[direction] && data[20] && number < MAX_CODEWORDS) begin
      sequence_codeword[direction][number] = RESULT_ONLY;
      model_sequence[direction] = number + 1;
    end
    if (number >= model_sequence[direction] || number >= MAX_CODEWORDS) begin
      fail($sformatf("%s: result for seq %0d, which no data packet carries", direction_name[direction], number));
      return;
    end
    if (sequence_result[direction][number]) begin
      fail($sformatf("%s: second result for seq %0d", direction_name[direction], number));
      return;
    end
    sequence_result[direction][number] = 1'b1;
    if (data[20]) begin
      if (!data[19] || data[61:60] !== 2'b00 || data[18:16] !== 3'b000) begin
        fail($sformatf("%s: abandoned seq %0d is not truncated or lists a decode", direction_name[direction], number));
      end
      index = sequence_codeword[direction][number];
      if (index >= 0 && model_status(direction, index) == REQUIRED) begin
        fail($sformatf("%s: codeword #%0d (frame %0d), which the model marks REQUIRED, abandoned",
                       direction_name[direction], index, frame_of(direction, index)));
      end
      return;
    end

    // a decoded result, counted by the block
    decoded_results[direction]++;
    if (data[18]) begin
      uncorrectable_results[direction]++;
    end
    if (data[18] || data[17:16] != 2'd0) begin
      model_take_event(direction, seen, found);
      if (!found) begin
        fail($sformatf("%s: result seq %0d with errors but no error event before it", direction_name[direction],
                       number));
      end
    end else begin
      found = 1'b0;
    end
    index = sequence_codeword[direction][number];
    if (index < 0) begin
      fail($sformatf("%s: seq %0d decoded (count %0d, uncorrectable %b) for a packet that the link did not send",
                     direction_name[direction], number, data[17:16], data[18]));
      return;
    end
    record = record_of(direction, index);
    model_result[direction][index] = 1'b1;
    if (data[19] !== !model_whole[direction][index]) begin
      fail($sformatf("%s: seq %0d (codeword #%0d) truncated %b, its packet left %s", direction_name[direction], number,
                     index, data[19], model_whole[direction][index] ? "whole" : "cut"));
    end
    if (data[17:16] !== record[17:16] || data[18] !== record[18] || data[22:21] !== record[23:22]) begin
      fail($sformatf("%s: seq %0d (codeword #%0d) decoded as count %0d uncorrectable %b on %0d lanes, the model gives %0d, %b, %0d",
                     direction_name[direction], number, index, data[17:16], data[18], data[22:21], record[17:16],
                     record[18], record[23:22]));
    end
    if (int'(data[60]) + int'(data[61]) != (data[18] ? 0 : int'(data[17:16]))
        || (data[60] && !model_error_listed(record, data[31:24], data[39:32], data[41:40]))
        || (data[61] && !model_error_listed(record, data[49:42], data[57:50], data[59:58]))) begin
      fail($sformatf("%s: seq %0d (codeword #%0d) error fields 0x%016h differ from the model", direction_name[direction],
                     number, index, data[63:0]));
    end
    wanted = {record[18], record[17:16], record[18] ? 4'h0 : record[99:96]};
    if (found && seen !== wanted) begin
      fail($sformatf("%s: error event {uncorrectable %b, count %0d, lanes %b} for seq %0d, the model gives {%b, %0d, %b}",
                     direction_name[direction], seen[6], seen[5:4], seen[3:0], number, wanted[6], wanted[5:4],
                     wanted[3:0]));
    end
  endtask

  task automatic model_beat(input int direction, input logic [127:0] data, input logic last, input logic [1:0] user);
    int index;
    int beat;
    if (user == 2'b01) begin
      model_result_beat(direction, data, last);
      return;
    end
    if (user == 2'b10) begin
      model_close(direction, data, last);
      return;
    end
    if (user !== 2'b00) begin
      fail($sformatf("%s: beat with tuser %b", direction_name[direction], user));
      return;
    end
    if (!model_in_packet[direction]) begin
      model_start(direction, data);
    end
    index = model_packet[direction];
    beat = model_packet_beats[direction];
    if (index >= 0 && (beat >= BEATS || !beat_matches(direction, index, beat, data))) begin
      fail($sformatf("%s: codeword #%0d beat %0d differs from the lane words", direction_name[direction], index, beat));
    end
    model_packet_beats[direction] = beat + 1;
    if (last != (beat == BEATS - 1)) begin
      fail($sformatf("%s: tlast %b on beat %0d of seq %0d", direction_name[direction], last, beat,
                     model_packet_sequence[direction]));
    end
    if (last || beat >= BEATS - 1) begin
      model_in_packet[direction] = 1'b0;
      if (index >= 0 && last && beat == BEATS - 1) begin
        model_whole[direction][index] = 1'b1;
      end
    end
  endtask

  task automatic model_event(input int direction);
    logic [6:0] value;
    value = {err_uncorrectable[direction], err_count[direction], err_lanes[direction]};
    if ($isunknown(value) || (value[6] ? value[5:0] != 6'd0 : value[5:4] == 2'd0 || value[5:4] == 2'd3
                                                                || value[3:0] == 4'd0)) begin
      fail($sformatf("%s: malformed error event {uncorrectable %b, count %0d, lanes %b}", direction_name[direction],
                     value[6], value[5:4], value[3:0]));
    end
    if (direction == 0) begin
      model_events_down.push_back(value);
    end else begin
      model_events_up.push_back(value);
    end
  endtask

  always @(posedge clk_core) begin
    if (model_checked && rst_core_n) begin
      for (int direction = 0; direction < 2; direction++) begin
        if (err_valid[direction] === 1'b1) begin
          model_event(direction);
        end
        if (tvalid[direction] === 1'b1 && tready[direction]) begin
          model_beat(direction, tdata[direction], tlast[direction], tuser[direction]);
        end
      end
    end
  end

  task automatic model_lane_status(input int check);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    int lane;
    int slot;
    lane = int'(params[P_MODEL_STATUS + 3 * check][31:24]);
    slot = int'(params[P_MODEL_STATUS + 3 * check][23:0]);
    expected = params[P_MODEL_STATUS + 3 * check + 1];
    mask = params[P_MODEL_STATUS + 3 * check + 2];
    if (mask == 32'h0) begin
      return;
    end
    wait_slot(lane, slot);
    axi_read(A_LANE_STATUS, value);
    if ((value & mask) !== expected) begin
      fail($sformatf("LANE_STATUS 0x%08h at slot %0d of lane %0d, expected 0x%08h under mask 0x%08h", value, slot, lane,
                     expected, mask));
    end else begin
      $display("LANE_STATUS 0x%08h at slot %0d of lane %0d, as expected under mask 0x%08h", value, slot, lane, mask);
    end
  endtask

  task automatic rclk_fall(input int lane);
    case (lane)
      0: @(negedge rclk[0]);
      1: @(negedge rclk[1]);
      2: @(negedge rclk[2]);
      default: @(negedge rclk[3]);
    endcase
  endtask

  // asserted and released at falling rclk edges, in the order of the table
  task automatic model_lane_resets();
    int lane;
    int rclk_cycles;
    int slot;
    for (int index = 0; index < MODEL_RESETS; index++) begin
      if (params[P_MODEL_RESETS + index] != 32'h0) begin
        lane = int'(params[P_MODEL_RESETS + index][29:28]);
        rclk_cycles = int'(params[P_MODEL_RESETS + index][27:24]);
        slot = int'(params[P_MODEL_RESETS + index][23:0]);
        wait_slot(lane, slot);
        rclk_fall(lane);
        rst_lane_n[lane] = 1'b0;
        repeat (rclk_cycles) rclk_fall(lane);
        rst_lane_n[lane] = 1'b1;
        $display("rst_lane%0d_n asserted for %0d rclk%0d cycles at slot %0d", lane, rclk_cycles, lane, slot);
      end
    end
  endtask

  task automatic model_totals(input int direction);
    logic [31:0] value;
    int required;
    int possible;
    int uncorrectable_required;
    int uncorrectable_possible;
    int missing;
    logic [255:0] record;
    required = 0;
    possible = 0;
    uncorrectable_required = 0;
    uncorrectable_possible = 0;
    missing = 0;
    for (int index = 0; index < codewords[direction]; index++) begin
      record = record_of(direction, index);
      if (int'(record[21:20]) == REQUIRED) begin
        required++;
        uncorrectable_required += int'(record[18]);
        if (!model_whole[direction][index] || !model_result[direction][index]) begin
          missing++;
        end
      end
      if (int'(record[21:20]) != LOST) begin
        possible++;
        uncorrectable_possible += int'(record[18]);
      end
    end
    fail_required(direction, model_next[direction], codewords[direction] - 1, model_whole[direction],
                  "never left");
    fail_required(direction, 0, codewords[direction] - 1, model_result[direction], "have no decoded result");
    if (model_in_packet[direction]) begin
      fail($sformatf("%s: data packet seq %0d still open at the end", direction_name[direction],
                     model_packet_sequence[direction]));
    end
    if (direction == 0 ? model_events_down.size() > 0 : model_events_up.size() > 0) begin
      fail($sformatf("%s: %0d error events without a decoded result", direction_name[direction],
                     direction == 0 ? model_events_down.size() : model_events_up.size()));
    end

    // the block's own counts of decoded and uncorrectable codewords
    axi_read(A_CODEWORDS + 16'(4 * direction), value);
    if (int'(value) != decoded_results[direction] || int'(value) < required || int'(value) > possible) begin
      fail($sformatf("%s: %s_CODEWORDS reads %0d, %0d decoded results left, the model allows %0d to %0d",
                     direction_name[direction], direction == 0 ? "DOWN" : "UP", value, decoded_results[direction],
                     required, possible));
    end
    axi_read(A_UNCORRECTABLE + 16'(4 * direction), value);
    if (int'(value) != uncorrectable_results[direction] || int'(value) < uncorrectable_required
        || int'(value) > uncorrectable_possible) begin
      fail($sformatf("%s: %s_UNCORRECTABLE reads %0d, %0d uncorrectable results left, the model allows %0d to %0d",
                     direction_name[direction], direction == 0 ? "DOWN" : "UP", value, uncorrectable_results[direction],
                     uncorrectable_required, uncorrectable_possible));
    end
    $display("%s: %0d of %0d REQUIRED codewords whole with their results, %0d decoded results (the model allows %0d to %0d), %0d packets that match no codeword",
             direction_name[direction], required - missing, required, decoded_results[direction], required, possible,
             stray_packets[direction]);
  endtask

  task automatic run_against_model();
    logic [31:0] value;
    model_checked = 1'b1;
    for (int direction = 0; direction < 2; direction++) begin
      for (int number = 0; number < MAX_CODEWORDS; number++) begin
        sequence_codeword[direction][number] = NO_CODEWORD;
        sequence_result[direction][number] = 1'b0;
        model_whole[direction][number] = 1'b0;
        model_result[direction][number] = 1'b0;
      end
    end
    fork
      model_lane_resets();
    join_none
    for (int check = 0; check < MODEL_STATUS_CHECKS; check++) begin
      model_lane_status(check);
    end

    // the last words leave, the lanes fall idle and the pipelines drain
    for (int lane = 0; lane < 4; lane++) begin
      wait_slot(lane, slots);
    end
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    for (int direction = 0; direction < 2; direction++) begin
      model_totals(direction);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (params[P_MODEL_NO_DROPS][lane]) begin
        axi_read(A_LANE_DROPPED + 16'(4 * lane), value);
        if (value !== 32'h0) begin
          fail($sformatf("LANE_DROPPED of lane %0d reads %0d, the run drops no word", lane, value));
        end
      end
    end
  endtask

  // control reset met by a command, swept across the core cycle that executes it
  localparam int P_SWEEP_DOWN_MARKER = 56;
  localparam int P_SWEEP_UP_MARKER = 57;
  localparam int P_SWEEP_STATUS = 58;
  localparam int P_SWEEP_FRAMES = 59;
  localparam logic [15:0] A_HIST = 16'h0100;
  localparam logic [31:0] COMMAND_CLEAR_HISTOGRAMS = 32'h4;
  localparam logic [31:0] COMMAND_CLEAR_MAP = 32'h10;
  localparam logic [31:0] STATUS_LOCKED = 32'h000F_0000;
  localparam logic [23:0] BIN_OLD = 24'h5AA5C3;
  localparam logic [23:0] BIN_NEW = 24'hA55A3C;
  localparam int SWEEP_HIST_WRITE = 0;
  localparam int SWEEP_CLEAR_HISTOGRAMS = 1;
  localparam int SWEEP_CLEAR_COUNTERS = 2;
  localparam int SWEEP_CLEAR_MAP = 3;
  localparam int SWEEPS = 4;
  localparam int STAGE_COARSE = 0;
  localparam int STAGE_FINE = 1;
  localparam int STAGE_DONE = 2;
  localparam int OUTCOME_OLD = 0;
  localparam int OUTCOME_NEW = 1;
  localparam int OUTCOME_MIXED = 2;
  localparam int COARSE_CYCLES = 12;
  localparam int FINE_STEP_PS = 20;
  localparam int SWEEP_RESET_CYCLES = 6;
  localparam int STALL_CYCLES = 32;
  // the decode counters are judged against the error events at the ports, whose latency to the counter is
  // taken as unknown within this many cycles
  localparam int EVENT_LATENCY = 12;
  localparam int DECODED_MIN = 6;
  localparam int MAP_SETTLE_SLOTS = 60;
  localparam int MAP_ROOM_SLOTS = 100;

  string       sweep_name [SWEEPS] = '{"HIST write", "clear histograms", "clear counters", "clear lane map"};
  int          sweep_stage [SWEEPS] = '{default: STAGE_COARSE};
  int          sweep_index [SWEEPS] = '{default: 0};
  int          sweep_flip [SWEEPS] = '{default: -1};
  bit          sweep_restore [SWEEPS] = '{default: 1'b1};
  string       sweep_coarse [SWEEPS] = '{default: ""};
  string       sweep_fine [SWEEPS] = '{default: ""};
  int          sweep_points = 0;
  longint      sweep_handshake = 0;
  longint      sweep_release = 0;
  logic [31:0] drops_old [4];
  int          decoded_old [2];
  longint      decoded_read [2];
  logic [31:0] map_old = '0;
  int          map_cleared_slot = -1;
  longint      decoded_cleared = 0;

  function automatic logic [15:0] hist_address(input int lane, input int bin);
    return A_HIST + 16'(128 * lane + 4 * bin);
  endfunction

  // lane N keeps its bin 2N+1 for the clear, lane 2 its bin 6 for the write
  function automatic int clear_bin(input int lane);
    return 2 * lane + 1;
  endfunction

  function automatic logic [23:0] clear_old(input int lane);
    return 24'hFFFF00 | 24'(16 * lane + clear_bin(lane));
  endfunction

  function automatic logic [15:0] drop_address(input int index);
    return (index < 2 ? A_DROPPED_BEATS : A_DROPPED_CODEWORDS) + 16'(4 * (index % 2));
  endfunction

  // error events of a direction in cycles after first up to last
  function automatic int events_between(input int direction, input longint first, input longint last);
    int count;
    count = 0;
    for (int index = event_total[direction] - 1; index >= 0; index--) begin
      if (index < MAX_CODEWORDS && event_cycle[direction][index] <= first) begin
        break;
      end
      if (index < MAX_CODEWORDS && event_cycle[direction][index] <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  // nearest marker rounds of either direction around the current slot of lane 0
  function automatic void marker_rounds(output int last, output int next);
    int now;
    int first;
    now = lane_slot[0];
    last = -1;
    next = MAX_SLOTS;
    for (int direction = 0; direction < 2; direction++) begin
      first = int'(params[direction == 0 ? P_SWEEP_DOWN_MARKER : P_SWEEP_UP_MARKER]);
      for (int frame = 0; frame <= int'(params[P_SWEEP_FRAMES]); frame++) begin
        if (first + FRAME_WORDS * frame <= now && first + FRAME_WORDS * frame > last) begin
          last = first + FRAME_WORDS * frame;
        end
        if (first + FRAME_WORDS * frame > now && first + FRAME_WORDS * frame < next) begin
          next = first + FRAME_WORDS * frame;
        end
      end
    end
  endfunction

  // a map clear needs a map rebuilt since the last one and no marker round while it runs
  function automatic bit map_point_open();
    int last;
    int next;
    marker_rounds(last, next);
    return last > map_cleared_slot && lane_slot[0] >= last + MAP_SETTLE_SLOTS && next - lane_slot[0] >= MAP_ROOM_SLOTS;
  endfunction

  function automatic real sweep_offset(input int kind);
    if (sweep_stage[kind] == STAGE_COARSE) begin
      return (real'(sweep_index[kind]) + 0.5) * core_period_ns;
    end
    return (real'(sweep_flip[kind]) - 0.5) * core_period_ns + real'(sweep_index[kind] * FINE_STEP_PS) / 1000.0;
  endfunction

  // The write is presented at a drive point and taken at a clk_ctl edge. rst_ctl_n falls the given time after
  // that edge, with bready high, so a response before the reset is taken.
  task automatic command_under_reset(input logic [15:0] address, input logic [31:0] value, input real offset_ns);
    bit taken;
    int cycles;
    real at;
    to_drive_point();
    awaddr = address;
    awvalid = 1'b1;
    wdata = value;
    wstrb = 4'hF;
    wvalid = 1'b1;
    bready = 1'b1;
    taken = 1'b0;
    cycles = 0;
    while (!taken) begin
      to_sample_point();
      taken = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      cycles++;
      if (!taken && cycles > 400) begin
        fail($sformatf("write 0x%04h was not taken", address));
        break;
      end
    end

    @(posedge clk_core);
    at = $realtime + offset_ns;
    fork
      begin
        @(negedge clk_core);
        sweep_handshake = cycle;
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      begin
        #(at - $realtime);
        rst_ctl_n = 1'b0;
      end
    join

    repeat (SWEEP_RESET_CYCLES) @(negedge clk_core);
    rst_ctl_n = 1'b1;
    sweep_release = cycle;
    bready = 1'b0;
  endtask

  task automatic stall_streams();
    for (int direction = 0; direction < 2; direction++) begin
      stall_from[direction] = cycle + 2;
      stall_to[direction] = cycle + 2 + STALL_CYCLES;
    end
    repeat (STALL_CYCLES + 24) @(posedge clk_core);
    for (int direction = 0; direction < 2; direction++) begin
      stall_from[direction] = NEVER;
      stall_to[direction] = NEVER;
    end
  endtask

  task automatic read_decoded();
    logic [31:0] value;
    for (int direction = 0; direction < 2; direction++) begin
      axi_read(A_CODEWORDS + 16'(4 * direction), value);
      decoded_old[direction] = int'(value);
      decoded_read[direction] = cycle;
    end
  endtask

  // the decode counters count again after a clear before the next point
  function automatic bit decoded_ready();
    if (sweep_stage[SWEEP_CLEAR_COUNTERS] == STAGE_DONE) begin
      return 1'b0;
    end
    for (int direction = 0; direction < 2; direction++) begin
      if (events_between(direction, decoded_cleared, cycle) <= DECODED_MIN) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // one point of a histogram sweep, or a wait
  task automatic sweep_filler();
    int kind;
    kind = -1;
    for (int candidate = SWEEP_HIST_WRITE; candidate <= SWEEP_CLEAR_HISTOGRAMS; candidate++) begin
      if (sweep_stage[candidate] != STAGE_DONE
          && (kind < 0 || sweep_stage[candidate] < sweep_stage[kind]
              || (sweep_stage[candidate] == sweep_stage[kind] && sweep_index[candidate] < sweep_index[kind]))) begin
        kind = candidate;
      end
    end
    if (kind < 0) begin
      repeat (100) @(posedge clk_core);
    end else begin
      sweep_step(kind);
    end
  endtask

  // old values in place before the command
  task automatic sweep_setup(input int kind);
    case (kind)
      SWEEP_HIST_WRITE: begin
        axi_write(hist_address(2, 6), {8'h0, BIN_OLD});
      end
      SWEEP_CLEAR_HISTOGRAMS: begin
        if (sweep_restore[kind]) begin
          for (int lane = 0; lane < 4; lane++) begin
            axi_write(hist_address(lane, clear_bin(lane)), {8'h0, clear_old(lane)});
          end
        end
      end
      SWEEP_CLEAR_COUNTERS: begin
        if (sweep_restore[kind]) begin
          stall_streams();
          for (int index = 0; index < 4; index++) begin
            axi_read(drop_address(index), drops_old[index]);
            if (drops_old[index] == '0) begin
              fail($sformatf("a stall of %0d cycles left the drop counter at 0x%04h at 0", STALL_CYCLES,
                             drop_address(index)));
            end
          end
        end
        read_decoded();
        if (decoded_old[0] < DECODED_MIN || decoded_old[1] < DECODED_MIN) begin
          fail($sformatf("decode counters at %0d and %0d, below %0d", decoded_old[0], decoded_old[1], DECODED_MIN));
        end
      end
      default: begin
        axi_read(A_LANE_STATUS, map_old);
        if (map_old[15:0] == '0) begin
          fail($sformatf("LANE_STATUS 0x%08h before a map clear, no lane mapped", map_old));
        end
      end
    endcase
  endtask

  task automatic sweep_judge(input int kind, output int outcome, output string detail);
    logic [31:0] value;
    int kept;
    int cleared;
    int total;
    kept = 0;
    cleared = 0;
    total = 0;
    detail = "";
    case (kind)
      SWEEP_HIST_WRITE: begin
        axi_read(hist_address(2, 6), value);
        total = 1;
        kept = int'(value[23:0] == BIN_OLD);
        cleared = int'(value[23:0] == BIN_NEW);
        detail = $sformatf("bin 0x%06h, old 0x%06h, written 0x%06h", value[23:0], BIN_OLD, BIN_NEW);
      end
      SWEEP_CLEAR_HISTOGRAMS: begin
        total = 4;
        for (int lane = 0; lane < 4; lane++) begin
          axi_read(hist_address(lane, clear_bin(lane)), value);
          kept += int'(value[23:0] == clear_old(lane));
          cleared += int'(value[23:0] == '0);
          detail = $sformatf("%s lane %0d bin %0d 0x%06h", detail, lane, clear_bin(lane), value[23:0]);
        end
      end
      // the drop counters and the decode counters are one command, so a split between them is a mix
      SWEEP_CLEAR_COUNTERS: begin
        total = 6;
        detail = " drop counters";
        for (int index = 0; index < 4; index++) begin
          axi_read(drop_address(index), value);
          kept += int'(value == drops_old[index]);
          cleared += int'(value == '0);
          detail = $sformatf("%s 0x%04h %0d (was %0d)", detail, drop_address(index), value, drops_old[index]);
        end
        detail = {detail, "; decode counters"};
        for (int direction = 0; direction < 2; direction++) begin
          bit is_kept;
          bit is_cleared;
          axi_read(A_CODEWORDS + 16'(4 * direction), value);
          is_kept = 1'b0;
          is_cleared = 1'b0;
          for (int latency = -EVENT_LATENCY; latency <= EVENT_LATENCY; latency++) begin
            if (int'(value) == decoded_old[direction]
                + events_between(direction, decoded_read[direction] + latency, cycle + latency)) begin
              is_kept = 1'b1;
            end
            for (longint executed = sweep_handshake; executed <= sweep_release; executed++) begin
              if (int'(value) == events_between(direction, executed + latency, cycle + latency)) begin
                is_cleared = 1'b1;
              end
            end
          end
          kept += int'(is_kept && !is_cleared);
          cleared += int'(is_cleared && !is_kept);
          detail = $sformatf("%s %s %0d (was %0d, %0d events since)", detail, direction_name[direction], value,
                             decoded_old[direction], events_between(direction, decoded_read[direction], cycle));
        end
      end
      default: begin
        axi_read(A_LANE_STATUS, value);
        total = 1;
        kept = int'(value == map_old);
        cleared = int'(value == (map_old & STATUS_LOCKED));
        detail = $sformatf("LANE_STATUS 0x%08h, was 0x%08h", value, map_old);
      end
    endcase
    outcome = kept == total ? OUTCOME_OLD : cleared == total ? OUTCOME_NEW : OUTCOME_MIXED;
  endtask

  task automatic sweep_step(input int kind);
    real offset_ns;
    int outcome;
    string detail;
    string mark;
    offset_ns = sweep_offset(kind);
    sweep_setup(kind);
    case (kind)
      SWEEP_HIST_WRITE: command_under_reset(hist_address(2, 6), {8'h0, BIN_NEW}, offset_ns);
      SWEEP_CLEAR_HISTOGRAMS: command_under_reset(A_COMMAND, COMMAND_CLEAR_HISTOGRAMS, offset_ns);
      SWEEP_CLEAR_COUNTERS: command_under_reset(A_COMMAND, COMMAND_CLEAR_COUNTERS, offset_ns);
      default: command_under_reset(A_COMMAND, COMMAND_CLEAR_MAP, offset_ns);
    endcase
    sweep_judge(kind, outcome, detail);
    sweep_points++;
    sweep_restore[kind] = outcome != OUTCOME_OLD;
    if (kind == SWEEP_CLEAR_MAP && outcome != OUTCOME_OLD) begin
      map_cleared_slot = lane_slot[0];
    end
    if (kind == SWEEP_CLEAR_COUNTERS && outcome != OUTCOME_OLD) begin
      decoded_cleared = cycle;
    end
    mark = outcome == OUTCOME_OLD ? "o" : outcome == OUTCOME_NEW ? "n" : "x";
    if (outcome == OUTCOME_MIXED) begin
      fail($sformatf("%s, rst_ctl_n %0.3f ns after the handshake edge: neither old nor new:%s", sweep_name[kind],
                     offset_ns, detail));
    end

    // a flip is the first whole cycle that does not keep the old value, and two such cycles end the coarse sweep
    if (sweep_stage[kind] == STAGE_COARSE) begin
      sweep_coarse[kind] = {sweep_coarse[kind], mark};
      if (outcome != OUTCOME_OLD && sweep_flip[kind] < 0) begin
        sweep_flip[kind] = sweep_index[kind];
      end
      sweep_index[kind]++;
      if (sweep_flip[kind] == 0) begin
        fail($sformatf("%s: done with rst_ctl_n in the cycle of the handshake, the sweep starts too late",
                       sweep_name[kind]));
        sweep_stage[kind] = STAGE_DONE;
      end else if (sweep_flip[kind] > 0 && sweep_index[kind] > sweep_flip[kind] + 1) begin
        sweep_stage[kind] = STAGE_FINE;
        sweep_index[kind] = 1;
      end else if (sweep_index[kind] == COARSE_CYCLES) begin
        fail($sformatf("%s: not done with rst_ctl_n up to %0d cycles after the handshake", sweep_name[kind],
                       COARSE_CYCLES));
        sweep_stage[kind] = STAGE_DONE;
      end
    end else begin
      sweep_fine[kind] = {sweep_fine[kind], mark};
      sweep_index[kind]++;
      if (real'(sweep_index[kind] * FINE_STEP_PS) >= core_period_ns * 1000.0) begin
        sweep_stage[kind] = STAGE_DONE;
      end
    end
    if (sweep_stage[kind] == STAGE_DONE) begin
      $display("%s: whole cycles %s, flip at cycle %0d; from %0.3f ns in %0d ps steps %s; done in cycle %0d",
               sweep_name[kind], sweep_coarse[kind], sweep_flip[kind],
               (real'(sweep_flip[kind]) - 0.5) * core_period_ns, FINE_STEP_PS, sweep_fine[kind], cycle);
    end
  endtask

  task automatic run_ctl_reset_sweep();
    logic [31:0] value;
    results_by_index = 1'b0;
    match_span = 4 * MAX_CODEWORDS;

    // the histogram sweeps fill the time while the lanes lock and the map forms
    while (lane_slot[0] < int'(params[P_SWEEP_UP_MARKER]) + 2 * FRAME_WORDS + MAP_SETTLE_SLOTS) begin
      sweep_filler();
    end
    axi_read(A_LANE_STATUS, value);
    if (value !== params[P_SWEEP_STATUS]) begin
      fail($sformatf("LANE_STATUS 0x%08h, expected 0x%08h with every lane locked and mapped", value,
                     params[P_SWEEP_STATUS]));
    end

    // After a counter clear the decode counters must count again before the next point, and the histogram
    // sweeps fill that wait. They also fill the waits between map clears, which need a rebuilt map and no
    // marker round.
    while (sweep_stage[SWEEP_CLEAR_COUNTERS] != STAGE_DONE) begin
      if (lane_slot[0] > slots - 2 * FRAME_WORDS) begin
        fail("the case ends before the counter sweep");
        break;
      end
      if (!sweep_restore[SWEEP_CLEAR_COUNTERS] || decoded_ready()) begin
        sweep_step(SWEEP_CLEAR_COUNTERS);
      end else begin
        sweep_filler();
      end
    end
    while (sweep_stage[SWEEP_CLEAR_MAP] != STAGE_DONE) begin
      if (lane_slot[0] > slots - 2 * FRAME_WORDS) begin
        fail("the case ends before the map sweep");
        break;
      end
      if (map_point_open()) begin
        sweep_step(SWEEP_CLEAR_MAP);
      end else begin
        sweep_filler();
      end
    end
    while (sweep_stage[SWEEP_HIST_WRITE] != STAGE_DONE || sweep_stage[SWEEP_CLEAR_HISTOGRAMS] != STAGE_DONE) begin
      if (lane_slot[0] > slots - FRAME_WORDS) begin
        fail("the case ends before the sweeps");
        break;
      end
      sweep_filler();
    end
    $display("control reset sweep: %0d points in %0d cycles, lane 0 at slot %0d of %0d", sweep_points, cycle,
             lane_slot[0], slots);
  endtask

  // watchdog
  initial begin : watchdog
    real limit_ns;
    wait (slots > 0);
    limit_ns = 1.2 * real'(slots) + 40000.0;
    #(limit_ns);
    fail($sformatf("watchdog after %0.0f ns", limit_ns));
    finish_run();
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "drop_cycle";
    end
    clear_log();
    load_case();

    // the marker pair run loses frames, so sequence numbers no longer follow the codewords of the case
    if (test_name == "marker_pair") begin
      results_by_index = 1'b0;
      match_span = 4 * MAX_CODEWORDS;
    end
    $display("test %s, clk_core period %0.6f ns", test_name, core_period_ns);

    // The bounded checks of the timing simulations are otherwise reached only with the layout's delays. +bounded
    // starts both directions in them, so that they can be run against the RTL and its mutants.
    if ($test$plusargs("bounded")) begin
      schedule_held = '{default: 1'b0};
      $display("both directions bounded from frame 1");
    end
    #0.2;
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      rst_lane_n[lane] = 1'b0;
    end
    release_resets();
    @(posedge rclk[0]);
    lanes_started = 1'b1;
    case (test_name)
      "drop_cycle", "drop_cycle_turned": run_drop_cycle();
      "marker_pair": run_marker_pair();
      "leave_slot", "stale_relock", "late_lock", "damaged_transition", "leave_lock",
        "stale_window", "damaged_gain", "damaged_round", "offset0_pause", "turn_repeats": run_against_model();
      "ctl_reset_sweep": run_ctl_reset_sweep();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
