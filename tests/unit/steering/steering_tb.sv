module steering_tb;

  import lea_pkg::*;

  localparam int FRAME_DATA_WORDS = 768;
  localparam int RESULT_LATENCY = 12;
  localparam int BASE_DELAY = 3;
  localparam int LATENCY_LIMIT = 6;

  typedef struct {
    logic [39:0] word;
    bit          marker;
    bit          good;
    int          id;
    int          word_index;
    longint      due;
  } lane_entry_t;

  typedef struct {
    longint      due;
    int          seq;
    int          id;
    bit          abandoned;
  } pending_t;

  typedef struct {
    int          dir;
    int          first_id;
    int          count;
    bit          must_decode;
    bit          must_stream;
  } frame_t;

  // clock and reset
  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 100000) begin
      $fatal(1, "FAIL: scenario did not finish");
    end
  end

  // read side heads
  logic [3:0]           head_valid = '0;
  logic [3:0][7:0]      head_info = '0;
  logic [3:0]           head_marker = '0;
  logic [3:0]           head_good = '0;
  logic [3:0][39:0]     head_word = '0;
  logic [3:0][11:0]     head_serial = '0;
  logic [3:0]           lane_active = '0;
  logic [3:0]           lane_locked = '0;
  logic [3:0]           flush_active = '0;
  logic [3:0]           pop;

  // holds and commands
  logic                 readback_hold = 1'b0;
  logic                 hold_all = 1'b0;
  logic                 map_clear = 1'b0;
  logic                 cnt_busy = 1'b0;
  logic                 clear_counters = 1'b0;

  // lane map outputs
  logic [1:0]           step;
  logic [1:0][1:0]      map_lanes;
  logic [1:0][2:0][1:0] map_pos_lane;
  logic [1:0]           load;
  logic [3:0]           en_lane;
  logic [1:0]           en_dir;
  logic                 en_cnt;
  logic [17:0]          timestamp;
  logic [15:0]          map_status;
  logic [1:0]           gated_clk;

  // per direction
  logic [1:0]            chunk_valid;
  logic [1:0]            chunk_first;
  logic [1:0]            chunk_last;
  logic [1:0][1:0]       chunk_lanes;
  logic [1:0][119:0]     chunk_symbols;
  logic [1:0]            chunk_abort;
  logic [1:0][15:0]      chunk_seq;
  logic [1:0][2:0][1:0]  chunk_pos_lane;
  logic [1:0][2:0][11:0] chunk_first_serial;
  logic [1:0][17:0]      chunk_timestamp;
  logic [1:0]            beat_valid;
  logic [1:0][127:0]     beat_data;
  logic [1:0]            beat_first;
  logic [1:0]            beat_last;
  logic [1:0]            beat_abort;
  logic [1:0][15:0]      beat_seq;
  logic [1:0]            reassembly_busy;
  logic [1:0]            stream_busy;
  logic [1:0]            locator_busy = '0;

  logic [1:0]            res_valid = '0;
  logic [1:0][15:0]      res_seq = '0;
  logic [1:0][1:0]       res_count = '0;
  logic [1:0]            res_uncorrectable = '0;
  logic [1:0]            res_abandoned = '0;
  logic [1:0][1:0]       res_err_valid = '0;
  logic [1:0][1:0][7:0]  res_pos = '0;
  logic [1:0][1:0][7:0]  res_value = '0;
  logic [1:0][1:0][1:0]  res_lane = '0;
  logic [1:0][1:0]       res_lanes = '0;
  logic [1:0][17:0]      res_timestamp = '0;

  logic [1:0][127:0]     tdata;
  logic [1:0]            tvalid;
  logic [1:0]            tready = 2'b11;
  logic [1:0]            tlast;
  logic [1:0][1:0]       tuser;
  logic [1:0]            err_valid;
  logic [1:0][3:0]       err_lanes;
  logic [1:0][1:0]       err_count;
  logic [1:0]            err_uncorrectable;
  logic [1:0][31:0]      dropped_beats;
  logic [1:0][31:0]      dropped_codewords;
  logic [1:0][31:0]      dropped_results;

  // design under test
  lane_map u_map (
    .clk           (clk),
    .rst           (rst),
    .head_valid    (head_valid),
    .head_info     (head_info),
    .head_marker   (head_marker),
    .head_good     (head_good),
    .head_leaving  (4'd0),
    .lane_active   (lane_active),
    .lane_locked   (lane_locked),
    .flush_active  (flush_active),
    .pop           (pop),
    .readback_hold (readback_hold),
    .hold_all      (hold_all),
    .map_clear     (map_clear),
    .cnt_busy      (cnt_busy),
    .down_busy     ({stream_busy[0], locator_busy[0], reassembly_busy[0]}),
    .up_busy       ({stream_busy[1], locator_busy[1], reassembly_busy[1]}),
    .down_step     (step[0]),
    .down_lanes    (map_lanes[0]),
    .down_pos_lane (map_pos_lane[0]),
    .down_load     (load[0]),
    .up_step       (step[1]),
    .up_lanes      (map_lanes[1]),
    .up_pos_lane   (map_pos_lane[1]),
    .up_load       (load[1]),
    .en_lane       (en_lane),
    .en_down       (en_dir[0]),
    .en_up         (en_dir[1]),
    .en_cnt        (en_cnt),
    .timestamp     (timestamp),
    .map_status    (map_status)
  );

  for (genvar dir = 0; dir < 2; dir++) begin : g_dir
    clock_gate u_gate (
      .clk       (clk),
      .enable    (en_dir[dir]),
      .scan_en   (1'b0),
      .gated_clk (gated_clk[dir])
    );

    reassembly u_reassembly (
      .clk                (gated_clk[dir]),
      .rst                (rst),
      .step               (step[dir]),
      .head_word          (head_word),
      .head_serial        (head_serial),
      .map_lanes          (map_lanes[dir]),
      .map_pos_lane       (map_pos_lane[dir]),
      .map_load           (load[dir]),
      .timestamp          (timestamp),
      .chunk_valid        (chunk_valid[dir]),
      .chunk_first        (chunk_first[dir]),
      .chunk_last         (chunk_last[dir]),
      .chunk_lanes        (chunk_lanes[dir]),
      .chunk_symbols      (chunk_symbols[dir]),
      .chunk_abort        (chunk_abort[dir]),
      .chunk_seq          (chunk_seq[dir]),
      .chunk_pos_lane     (chunk_pos_lane[dir]),
      .chunk_first_serial (chunk_first_serial[dir]),
      .chunk_timestamp    (chunk_timestamp[dir]),
      .beat_valid         (beat_valid[dir]),
      .beat_data          (beat_data[dir]),
      .beat_first         (beat_first[dir]),
      .beat_last          (beat_last[dir]),
      .beat_abort         (beat_abort[dir]),
      .beat_seq           (beat_seq[dir]),
      .busy               (reassembly_busy[dir])
    );

    stream_out u_stream (
      .clk               (gated_clk[dir]),
      .rst               (rst),
      .port_rst          (rst),
      .beat_valid        (beat_valid[dir]),
      .beat_data         (beat_data[dir]),
      .beat_first        (beat_first[dir]),
      .beat_last         (beat_last[dir]),
      .beat_abort        (beat_abort[dir]),
      .beat_seq          (beat_seq[dir]),
      .res_valid         (res_valid[dir]),
      .res_seq           (res_seq[dir]),
      .res_count         (res_count[dir]),
      .res_uncorrectable (res_uncorrectable[dir]),
      .res_abandoned     (res_abandoned[dir]),
      .res_err_valid     (res_err_valid[dir]),
      .res_pos           (res_pos[dir]),
      .res_value         (res_value[dir]),
      .res_lane          (res_lane[dir]),
      .res_lanes         (res_lanes[dir]),
      .res_timestamp     (res_timestamp[dir]),
      .tdata             (tdata[dir]),
      .tvalid            (tvalid[dir]),
      .tready            (tready[dir]),
      .tlast             (tlast[dir]),
      .tuser             (tuser[dir]),
      .err_valid         (err_valid[dir]),
      .err_lanes         (err_lanes[dir]),
      .err_count         (err_count[dir]),
      .err_uncorrectable (err_uncorrectable[dir]),
      .clear_counters    (clear_counters),
      .dropped_beats     (dropped_beats[dir]),
      .dropped_codewords (dropped_codewords[dir]),
      .dropped_results   (dropped_results[dir]),
      .busy              (stream_busy[dir])
    );
  end

  // failures
  int errors = 0;

  function automatic void fail(string message);
    $display("ERROR %0d: %s", cycle, message);
    errors++;
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // codeword contents
  function automatic logic [7:0] symbol_of(int id, int index);
    if (index == 0) begin
      return 8'(id);
    end
    if (index == 1) begin
      return 8'(id >> 8);
    end
    if (index == 2) begin
      return 8'(id >> 16);
    end
    return 8'((id * 7919 + index * 131 + (id >> 3) * index) ^ (index * 29));
  endfunction

  function automatic int id_of(logic [7:0] symbol0, logic [7:0] symbol1, logic [7:0] symbol2);
    return int'({symbol2, symbol1, symbol0});
  endfunction

  // link model
  lane_entry_t flight [4][$];
  lane_entry_t fifo [4][$];
  bit [3:0]    locked = '0;
  bit [3:0]    dead = '0;
  int          delay [4] = '{BASE_DELAY, BASE_DELAY, BASE_DELAY, BASE_DELAY};
  logic [11:0] serial [4] = '{12'd0, 12'd0, 12'd0, 12'd0};
  longint      leaving [4] = '{0, 0, 0, 0};
  longint      marker_identity [4] = '{-1, -1, -1, -1};
  longint      marker_since [4] = '{0, 0, 0, 0};
  longint      popped_marker_since [4] = '{0, 0, 0, 0};
  int          line_phase = 0;
  bit          link_on = 1'b0;

  bit          dir_running [2] = '{1'b0, 1'b0};
  int          dir_count [2] = '{0, 0};
  int          dir_lane_of [2][3];
  int          frame_index [2] = '{0, 0};
  int          next_id [2] = '{0, 1 << 20};
  int          frame_first_id [2] = '{0, 0};
  bit          transition_next [2] = '{1'b0, 1'b0};
  int          frames_started [2] = '{0, 0};
  bit          change_pending [2] = '{1'b0, 1'b0};
  int          change_count [2];
  int          change_lane_of [2][3];
  bit [2:0]    damage [2] = '{3'b000, 3'b000};
  bit          must_decode [2] = '{1'b1, 1'b1};
  bit          must_stream [2] = '{1'b1, 1'b1};
  bit          stop_pending [2] = '{1'b0, 1'b0};
  int          stop_index [2];
  int          stop_lane [2];

  frame_t      frames [$];
  int          expected_lane [int];
  int          expected_lanes [int];
  bit          frame_start [int];
  int          first_serial [int];
  int          first_timestamp [int];

  function automatic void push_word(int lane, logic [39:0] word, bit marker, bit good, int id, int word_index);
    lane_entry_t entry;
    if (dead[lane]) begin
      return;
    end
    entry.word = word;
    entry.marker = marker;
    entry.good = good;
    entry.id = id;
    entry.word_index = word_index;
    entry.due = cycle + delay[lane];
    flight[lane].push_back(entry);
  endfunction

  function automatic void send_word(int dir);
    int count;
    int per_lane;
    int id;
    int word_index;
    logic [7:0] info;
    logic [7:0] check;
    logic [39:0] word;
    frame_t frame;
    if (frame_index[dir] == 0) begin
      if (change_pending[dir]) begin
        for (int position = 0; position < dir_count[dir]; position++) begin
          locked[dir_lane_of[dir][position]] = 1'b0;
        end
        dir_count[dir] = change_count[dir];
        for (int position = 0; position < 3; position++) begin
          dir_lane_of[dir][position] = change_lane_of[dir][position];
        end
        transition_next[dir] = 1'b1;
        change_pending[dir] = 1'b0;
      end
      count = dir_count[dir];
      for (int position = 0; position < count; position++) begin
        locked[dir_lane_of[dir][position]] = 1'b1;
      end
      frame_first_id[dir] = next_id[dir];
      next_id[dir] += FRAME_DATA_WORDS * count / 48;
      frame.dir = dir;
      frame.first_id = frame_first_id[dir];
      frame.count = FRAME_DATA_WORDS * count / 48;
      frame.must_decode = must_decode[dir];
      frame.must_stream = must_stream[dir];
      frames.push_back(frame);
      frame_start[frame_first_id[dir]] = 1'b1;
      for (int index = 0; index < frame.count; index++) begin
        expected_lanes[frame.first_id + index] = count;
        for (int position = 0; position < count; position++) begin
          expected_lane[(frame.first_id + index) * 4 + position] = dir_lane_of[dir][position];
        end
      end
      for (int position = 0; position < count; position++) begin
        info = {2'b00, 2'(count), 2'(position), 1'(dir), transition_next[dir]};
        check = marker_check(info);
        if (damage[dir][position]) begin
          check = check ^ 8'h01;
        end
        word = {check, info, MARKER_SYNC};
        push_word(dir_lane_of[dir][position], word, 1'b1, !damage[dir][position], -1, 0);
      end
      damage[dir] = '0;
      transition_next[dir] = 1'b0;
      frames_started[dir]++;
    end else begin
      count = dir_count[dir];
      per_lane = 48 / count;
      id = frame_first_id[dir] + (frame_index[dir] - 1) / per_lane;
      word_index = (frame_index[dir] - 1) % per_lane;
      if (stop_pending[dir] && frame_index[dir] == stop_index[dir]) begin
        dead[stop_lane[dir]] = 1'b1;
        locked[stop_lane[dir]] = 1'b0;
        stop_pending[dir] = 1'b0;
      end
      for (int position = 0; position < count; position++) begin
        for (int slot = 0; slot < 5; slot++) begin
          word[8 * slot +: 8] = symbol_of(id, (5 * word_index + slot) * count + position);
        end
        push_word(dir_lane_of[dir][position], word, 1'b0, 1'b1, id, word_index);
      end
    end
    frame_index[dir] = frame_index[dir] == FRAME_DATA_WORDS ? 0 : frame_index[dir] + 1;
  endfunction

  // read sides
  always @(posedge clk) begin
    lane_entry_t entry;
    if (link_on) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (pop[lane]) begin
          if (fifo[lane].size() == 0) begin
            fail($sformatf("pop of empty lane %0d", lane));
          end else begin
            entry = fifo[lane].pop_front();
            if (entry.marker) begin
              popped_marker_since[lane] = marker_since[lane];
            end else if (entry.id >= 0 && entry.word_index == 0) begin
              first_serial[entry.id * 4 + lane] = int'(serial[lane]);
              first_timestamp[entry.id] = int'(timestamp);
            end
            serial[lane] = serial[lane] + 12'd1;
            leaving[lane]++;
          end
        end
        while (flight[lane].size() != 0 && flight[lane][0].due <= cycle) begin
          fifo[lane].push_back(flight[lane].pop_front());
        end
      end
      line_phase += 8;
      if (line_phase >= 9) begin
        line_phase -= 9;
        for (int dir = 0; dir < 2; dir++) begin
          if (dir_running[dir]) begin
            send_word(dir);
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (fifo[lane].size() != 0) begin
          head_valid[lane] <= 1'b1;
          head_word[lane] <= fifo[lane][0].word;
          head_info[lane] <= fifo[lane][0].word[31:24];
          head_marker[lane] <= fifo[lane][0].marker;
          head_good[lane] <= fifo[lane][0].good;
          if (fifo[lane][0].marker && marker_identity[lane] != leaving[lane]) begin
            marker_identity[lane] = leaving[lane];
            marker_since[lane] = cycle + 1;
          end
        end else begin
          head_valid[lane] <= 1'b0;
          head_marker[lane] <= 1'b0;
          head_good[lane] <= 1'b0;
        end
        head_serial[lane] <= serial[lane];
        lane_active[lane] <= locked[lane] || flight[lane].size() != 0 || fifo[lane].size() != 0;
        lane_locked[lane] <= locked[lane];
      end
    end
  end

  // releases, timeouts and steering latency
  int     latency_max = 0;
  int     latency_count = 0;
  bit     latency_armed [2] = '{1'b0, 1'b0};
  longint latency_start [2];
  int     timeouts [2] = '{0, 0};
  int     releases [2] = '{0, 0};
  int     last_span [2] = '{0, 0};
  int     last_release_lanes [2] = '{0, 0};
  int     span_seen [int];

  always @(posedge clk) begin
    longint earliest;
    longint latest;
    for (int dir = 0; dir < 2; dir++) begin
      if (u_map.dir_timeout[dir]) begin
        timeouts[dir]++;
        latency_armed[dir] = 1'b0;
        $display("%0d: %s deskew timeout", cycle, dir == 0 ? "down" : "up");
      end
      if (load[dir]) begin
        earliest = -1;
        latest = 0;
        for (int lane = 0; lane < 4; lane++) begin
          if (map_status[4 * lane + 3] && map_status[4 * lane + 2] == dir[0]) begin
            if (earliest < 0 || popped_marker_since[lane] < earliest) begin
              earliest = popped_marker_since[lane];
            end
            if (popped_marker_since[lane] > latest) begin
              latest = popped_marker_since[lane];
            end
          end
        end
        releases[dir]++;
        last_span[dir] = int'(latest - earliest);
        last_release_lanes[dir] = int'(map_lanes[dir]);
        span_seen[dir * 1000 + last_span[dir]] = 1;
        latency_armed[dir] = 1'b1;
        latency_start[dir] = latest;
      end
    end
  end

  // every marker slot leaves its head within the deskew timeout
  localparam int MARKER_WAIT_LIMIT = DESKEW_TIMEOUT + 2;

  int marker_wait [4] = '{0, 0, 0, 0};
  int marker_wait_max = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (head_valid[lane] && head_marker[lane] && !pop[lane]) begin
          marker_wait[lane]++;
          if (marker_wait[lane] > marker_wait_max) begin
            marker_wait_max = marker_wait[lane];
          end
          if (marker_wait[lane] == MARKER_WAIT_LIMIT) begin
            fail($sformatf("marker slot waits at the head of lane %0d for %0d cycles", lane, MARKER_WAIT_LIMIT));
          end
        end else begin
          marker_wait[lane] = 0;
        end
      end
    end
  end

  // map consistency
  always @(posedge clk) begin
    int members;
    bit [2:0] positions;
    if (!rst) begin
      for (int dir = 0; dir < 2; dir++) begin
        members = 0;
        positions = '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (map_status[4 * lane + 3] && map_status[4 * lane + 2] == dir[0]) begin
            members++;
            if (positions[map_status[4 * lane +: 2]]) begin
              fail($sformatf("dir %0d position %0d twice", dir, map_status[4 * lane +: 2]));
            end
            positions[map_status[4 * lane +: 2]] = 1'b1;
            if (map_pos_lane[dir][map_status[4 * lane +: 2]] != 2'(lane)) begin
              fail($sformatf("dir %0d pos_lane does not name lane %0d", dir, lane));
            end
          end
        end
        if (members != int'(map_lanes[dir])) begin
          fail($sformatf("dir %0d has %0d lanes mapped but count %0d", dir, members, map_lanes[dir]));
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (pop[lane] && !head_valid[lane]) begin
          fail($sformatf("pop without a head on lane %0d", lane));
        end
      end
    end
  end

  // locator stand-in and chunk checks
  bit          codeword_open [2] = '{1'b0, 1'b0};
  int          codeword_id [2];
  int          codeword_seq [2];
  int          codeword_symbols [2];
  int          codeword_lanes [2];
  int          expected_seq [2] = '{0, 0};
  int          last_id [2] = '{-1, -1};
  pending_t    pending [2][$];
  bit          decoded [int];
  int          id_of_seq [int];
  logic [81:0] sent_result [int];
  int          results_sent [2] = '{0, 0};
  int          aborts [2] = '{0, 0};
  bit [1:0]    event_expected_1 [2] = '{2'b00, 2'b00};
  bit [1:0]    event_expected_2 [2] = '{2'b00, 2'b00};
  logic [7:0]  event_fields_1 [2];
  logic [7:0]  event_fields_2 [2];

  task automatic locator_edge(int dir);
    int id;
    int count;
    int position;
    logic [81:0] word;
    pending_t item;
    logic [3:0] lanes_mask;
    bit sent_now;

    // error events
    if (event_expected_2[dir][0] != err_valid[dir]) begin
      fail($sformatf("dir %0d error event %0b, expected %0b", dir, err_valid[dir], event_expected_2[dir][0]));
    end else if (err_valid[dir] && {err_lanes[dir], err_count[dir], err_uncorrectable[dir], 1'b0} != event_fields_2[dir]) begin
      fail($sformatf("dir %0d error event fields", dir));
    end
    event_expected_2[dir] = event_expected_1[dir];
    event_fields_2[dir] = event_fields_1[dir];
    event_expected_1[dir] = 2'b00;

    // chunks
    if (chunk_abort[dir]) begin
      if (!codeword_open[dir] || chunk_valid[dir]) begin
        fail($sformatf("dir %0d abort without an open codeword or with a chunk", dir));
      end
      item.due = cycle + 3;
      item.seq = codeword_seq[dir];
      item.id = codeword_id[dir];
      item.abandoned = 1'b1;
      pending[dir].push_back(item);
      codeword_open[dir] = 1'b0;
      aborts[dir]++;
    end
    if (chunk_valid[dir]) begin
      if (chunk_first[dir]) begin
        if (codeword_open[dir]) begin
          fail($sformatf("dir %0d first chunk inside a codeword", dir));
        end
        id = id_of(chunk_symbols[dir][7:0], chunk_symbols[dir][15:8], chunk_symbols[dir][23:16]);
        if (!expected_lanes.exists(id) || (id >> 20) != dir) begin
          fail($sformatf("dir %0d unknown codeword %0d", dir, id));
          id = 0;
        end
        if (id <= last_id[dir]) begin
          fail($sformatf("dir %0d codeword %0d after %0d", dir, id, last_id[dir]));
        end
        last_id[dir] = id;
        if (int'(chunk_seq[dir]) != expected_seq[dir]) begin
          fail($sformatf("dir %0d seq %0d, expected %0d", dir, chunk_seq[dir], expected_seq[dir]));
        end
        expected_seq[dir] = (int'(chunk_seq[dir]) + 1) % 65536;
        id_of_seq[dir * 65536 + int'(chunk_seq[dir])] = id;
        if (expected_lanes.exists(id)) begin
          if (int'(chunk_lanes[dir]) != expected_lanes[id]) begin
            fail($sformatf("dir %0d codeword %0d on %0d lanes, expected %0d", dir, id, chunk_lanes[dir], expected_lanes[id]));
          end
          for (position = 0; position < expected_lanes[id]; position++) begin
            if (int'(chunk_pos_lane[dir][position]) != expected_lane[id * 4 + position]) begin
              fail($sformatf("dir %0d codeword %0d position %0d lane %0d", dir, id, position, chunk_pos_lane[dir][position]));
            end else if (int'(chunk_first_serial[dir][position]) != first_serial[id * 4 + expected_lane[id * 4 + position]]) begin
              fail($sformatf("dir %0d codeword %0d first serial", dir, id));
            end
          end
          if (int'(chunk_timestamp[dir]) != first_timestamp[id]) begin
            fail($sformatf("dir %0d codeword %0d timestamp %0d, expected %0d", dir, id, chunk_timestamp[dir], first_timestamp[id]));
          end
        end
        if (latency_armed[dir] && frame_start.exists(id)) begin
          if (cycle - latency_start[dir] > LATENCY_LIMIT) begin
            fail($sformatf("dir %0d steering latency %0d", dir, cycle - latency_start[dir]));
          end
          if (int'(cycle - latency_start[dir]) > latency_max) begin
            latency_max = int'(cycle - latency_start[dir]);
          end
          latency_count++;
        end
        latency_armed[dir] = 1'b0;
        codeword_open[dir] = 1'b1;
        codeword_id[dir] = id;
        codeword_seq[dir] = int'(chunk_seq[dir]);
        codeword_symbols[dir] = 0;
        codeword_lanes[dir] = int'(chunk_lanes[dir]);
      end else if (!codeword_open[dir]) begin
        fail($sformatf("dir %0d chunk outside a codeword", dir));
      end
      if (int'(chunk_lanes[dir]) != codeword_lanes[dir]) begin
        fail($sformatf("dir %0d lane count changed inside a codeword", dir));
      end
      for (int index = 0; index < 15; index++) begin
        if (index < 5 * codeword_lanes[dir]) begin
          if (chunk_symbols[dir][8 * index +: 8] != symbol_of(codeword_id[dir], codeword_symbols[dir] + index)) begin
            fail($sformatf("dir %0d codeword %0d symbol %0d", dir, codeword_id[dir], codeword_symbols[dir] + index));
          end
        end else if (chunk_symbols[dir][8 * index +: 8] != 8'd0) begin
          fail($sformatf("dir %0d unused chunk symbol %0d not zero", dir, index));
        end
      end
      codeword_symbols[dir] += 5 * codeword_lanes[dir];
      if (chunk_last[dir]) begin
        if (codeword_symbols[dir] != 240) begin
          fail($sformatf("dir %0d last chunk after %0d symbols", dir, codeword_symbols[dir]));
        end
        decoded[codeword_id[dir]] = 1'b1;
        codeword_open[dir] = 1'b0;
        item.due = cycle + RESULT_LATENCY;
        item.seq = codeword_seq[dir];
        item.id = codeword_id[dir];
        item.abandoned = 1'b0;
        pending[dir].push_back(item);
      end else if (codeword_symbols[dir] >= 240) begin
        fail($sformatf("dir %0d codeword without a last chunk", dir));
      end
    end

    // results, with busy kept high in the cycle a result is offered
    res_valid[dir] <= 1'b0;
    sent_now = 1'b0;
    if (pending[dir].size() != 0 && pending[dir][0].due <= cycle) begin
      sent_now = 1'b1;
      item = pending[dir].pop_front();
      id = item.id;
      count = item.abandoned ? 0 : id % 3;
      word = '0;
      word[15:0] = 16'(item.seq);
      word[20] = item.abandoned;
      word[22:21] = 2'(expected_lanes[id]);
      word[81:64] = 18'(id * 5);
      if (!item.abandoned && id % 11 == 7) begin
        count = 0;
        word[18] = 1'b1;
      end
      word[17:16] = 2'(count);
      lanes_mask = '0;
      if (count >= 1) begin
        word[31:24] = 8'(id % 240);
        word[39:32] = 8'(id * 3) | 8'd1;
        word[41:40] = 2'(expected_lane[id * 4 + (id % 240) % expected_lanes[id]]);
        word[60] = 1'b1;
        lanes_mask[word[41:40]] = 1'b1;
      end
      if (count == 2) begin
        word[49:42] = 8'((id + 101) % 240);
        word[57:50] = 8'(id * 7) | 8'd1;
        word[59:58] = 2'(expected_lane[id * 4 + ((id + 101) % 240) % expected_lanes[id]]);
        word[61] = 1'b1;
        lanes_mask[word[59:58]] = 1'b1;
      end
      sent_result[dir * 65536 + item.seq] = word;
      results_sent[dir]++;
      res_valid[dir] <= 1'b1;
      res_seq[dir] <= word[15:0];
      res_count[dir] <= word[17:16];
      res_uncorrectable[dir] <= word[18];
      res_abandoned[dir] <= word[20];
      res_lanes[dir] <= word[22:21];
      res_pos[dir][0] <= word[31:24];
      res_value[dir][0] <= word[39:32];
      res_lane[dir][0] <= word[41:40];
      res_pos[dir][1] <= word[49:42];
      res_value[dir][1] <= word[57:50];
      res_lane[dir][1] <= word[59:58];
      res_err_valid[dir] <= word[61:60];
      res_timestamp[dir] <= word[81:64];
      if (!word[20] && (word[17:16] != 2'd0 || word[18])) begin
        event_expected_1[dir] = 2'b01;
        event_fields_1[dir] = {lanes_mask, word[17:16], word[18], 1'b0};
      end
    end
    locator_busy[dir] <= codeword_open[dir] || pending[dir].size() != 0 || sent_now;
  endtask

  // beat checks
  bit          beats_open [2] = '{1'b0, 1'b0};
  int          beats_id [2];
  int          beats_count [2];
  int          beats_seq [2];
  int          gear_beats [int];

  task automatic beat_edge(int dir);
    int id;
    if (beat_abort[dir]) begin
      if (!beats_open[dir] || beat_valid[dir]) begin
        fail($sformatf("dir %0d beat abort without an open codeword", dir));
      end
      if (int'(beat_seq[dir]) != beats_seq[dir]) begin
        fail($sformatf("dir %0d beat abort seq", dir));
      end
      beats_open[dir] = 1'b0;
    end
    if (beat_valid[dir]) begin
      if (beat_first[dir]) begin
        if (beats_open[dir]) begin
          fail($sformatf("dir %0d first beat inside a codeword", dir));
        end
        id = id_of(beat_data[dir][7:0], beat_data[dir][15:8], beat_data[dir][23:16]);
        if (!id_of_seq.exists(dir * 65536 + int'(beat_seq[dir])) || id_of_seq[dir * 65536 + int'(beat_seq[dir])] != id) begin
          fail($sformatf("dir %0d first beat of %0d with seq %0d", dir, id, beat_seq[dir]));
        end
        beats_open[dir] = 1'b1;
        beats_id[dir] = id;
        beats_count[dir] = 0;
        beats_seq[dir] = int'(beat_seq[dir]);
        gear_beats[id] = 0;
      end else if (!beats_open[dir]) begin
        fail($sformatf("dir %0d beat outside a codeword", dir));
      end
      for (int index = 0; index < 16; index++) begin
        if (beat_data[dir][8 * index +: 8] != symbol_of(beats_id[dir], 16 * beats_count[dir] + index)) begin
          fail($sformatf("dir %0d beat %0d symbol %0d of %0d", dir, beats_count[dir], index, beats_id[dir]));
        end
      end
      beats_count[dir]++;
      gear_beats[beats_id[dir]] = beats_count[dir];
      if (beat_last[dir] != (beats_count[dir] == 15)) begin
        fail($sformatf("dir %0d beat_last at beat %0d", dir, beats_count[dir]));
      end
      if (beat_last[dir]) begin
        beats_open[dir] = 1'b0;
      end
    end
  endtask

  always @(posedge gated_clk[0]) begin
    locator_edge(0);
    beat_edge(0);
  end

  always @(posedge gated_clk[1]) begin
    locator_edge(1);
    beat_edge(1);
  end

  // stream consumers
  bit           packet_open [2] = '{1'b0, 1'b0};
  int           packet_id [2];
  int           packet_beats [2];
  bit           stream_complete [int];
  int           stream_beats [int];
  int           truncations [2] = '{0, 0};
  int           result_beats [2] = '{0, 0};
  logic [1:0]   previous_stall = '0;
  logic [130:0] previous_beat [2];

  always @(posedge clk) begin
    int id;
    int seq;
    logic [81:0] expected;
    for (int dir = 0; dir < 2; dir++) begin
      if (previous_stall[dir] && !rst) begin
        if (!tvalid[dir] || {tuser[dir], tlast[dir], tdata[dir]} != previous_beat[dir]) begin
          fail($sformatf("dir %0d stream beat changed before tready", dir));
        end
      end
      previous_stall[dir] <= tvalid[dir] && !tready[dir];
      previous_beat[dir] = {tuser[dir], tlast[dir], tdata[dir]};
      if ((tvalid[dir] || stream_busy[dir] || reassembly_busy[dir] || locator_busy[dir] || chunk_valid[dir]
           || chunk_abort[dir] || beat_valid[dir] || beat_abort[dir] || res_valid[dir] || err_valid[dir]) && !en_dir[dir]) begin
        fail($sformatf("dir %0d gate enable low with work inside", dir));
      end
      if (tvalid[dir] && tready[dir]) begin
        case (tuser[dir])
          2'b01: begin
            result_beats[dir]++;
            if (packet_open[dir] || !tlast[dir] || tdata[dir][127:82] != '0) begin
              fail($sformatf("dir %0d result beat framing", dir));
            end
            seq = int'(tdata[dir][15:0]);
            if (!sent_result.exists(dir * 65536 + seq)) begin
              fail($sformatf("dir %0d result for unknown seq %0d", dir, seq));
            end else begin
              expected = sent_result[dir * 65536 + seq];
              id = id_of_seq[dir * 65536 + seq];
              expected[19] = !stream_complete.exists(id);
              if (tdata[dir][81:0] != expected) begin
                fail($sformatf("dir %0d result seq %0d: %h, expected %h", dir, seq, tdata[dir][81:0], expected));
              end
            end
          end
          2'b10: begin
            if (!packet_open[dir] || !tlast[dir] || tdata[dir][127:16] != '0) begin
              fail($sformatf("dir %0d truncation beat framing", dir));
            end
            // the closing beat names the sequence number of the codeword that it closes
            seq = int'(tdata[dir][15:0]);
            if (!id_of_seq.exists(dir * 65536 + seq) || id_of_seq[dir * 65536 + seq] != packet_id[dir]) begin
              fail($sformatf("dir %0d closing beat seq %0d is not that of the open packet", dir, seq));
            end
            truncations[dir]++;
            packet_open[dir] = 1'b0;
          end
          2'b00: begin
            if (!packet_open[dir]) begin
              packet_open[dir] = 1'b1;
              packet_id[dir] = id_of(tdata[dir][7:0], tdata[dir][15:8], tdata[dir][23:16]);
              packet_beats[dir] = 0;
            end
            for (int index = 0; index < 16; index++) begin
              if (tdata[dir][8 * index +: 8] != symbol_of(packet_id[dir], 16 * packet_beats[dir] + index)) begin
                fail($sformatf("dir %0d stream beat %0d symbol %0d of %0d", dir, packet_beats[dir], index, packet_id[dir]));
              end
            end
            packet_beats[dir]++;
            stream_beats[packet_id[dir]] = packet_beats[dir];
            if (tlast[dir] != (packet_beats[dir] == 15)) begin
              fail($sformatf("dir %0d tlast at beat %0d", dir, packet_beats[dir]));
            end
            if (tlast[dir]) begin
              stream_complete[packet_id[dir]] = 1'b1;
              packet_open[dir] = 1'b0;
            end
          end
          default: begin
            fail($sformatf("dir %0d tuser %b", dir, tuser[dir]));
          end
        endcase
      end
    end
  end

  // scenario tasks
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frames(int dir, int count);
    int target;
    target = frames_started[dir] + count;
    while (frames_started[dir] < target) begin
      @(posedge clk);
    end
  endtask

  task automatic change_lanes(int dir, int count, int lane0, int lane1, int lane2);
    change_count[dir] = count;
    change_lane_of[dir][0] = lane0;
    change_lane_of[dir][1] = lane1;
    change_lane_of[dir][2] = lane2;
    change_pending[dir] = 1'b1;
    while (change_pending[dir]) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_packet_beat(int dir, int beat);
    do begin
      @(posedge clk);
    end while (!(tvalid[dir] && tready[dir] && tuser[dir] == 2'b00 && packet_beats[dir] == beat - 1));
  endtask

  task automatic expect_map(string name, int down_count, int up_count, logic [15:0] status);
    if (int'(map_lanes[0]) != down_count || int'(map_lanes[1]) != up_count || map_status != status) begin
      fail($sformatf("%s: map %0d+%0d status %h, expected %0d+%0d %h", name, map_lanes[0], map_lanes[1],
                     map_status, down_count, up_count, status));
    end else begin
      $display("%0d: %s: map %0d+%0d status %h", cycle, name, map_lanes[0], map_lanes[1], map_status);
    end
  endtask

  // scenario
  int timeouts_before;
  int aborts_before;
  int truncations_before;
  int codewords_before;
  bit gate_closed;

  task automatic excuse_frames(int dir, int count);
    for (int index = frames.size() - 1; index >= 0 && count > 0; index--) begin
      if (frames[index].dir == dir) begin
        frames[index].must_decode = 1'b0;
        frames[index].must_stream = 1'b0;
        count--;
      end
    end
  endtask

  initial begin
    dir_lane_of[0] = '{1, 0, 0};
    dir_lane_of[1] = '{3, 2, 0};
    dir_count[0] = 2;
    dir_count[1] = 2;
    frame_index[0] = 700;
    frame_index[1] = 250;
    locked = 4'b1111;
    wait_cycles(6);
    rst <= 1'b0;
    link_on = 1'b1;
    dir_running[0] = 1'b1;
    dir_running[1] = 1'b1;

    // map clear in the first cycle that an idle direction steps
    while (!u_map.dir_release[0]) begin
      @(posedge clk);
    end
    map_clear <= 1'b1;
    @(posedge clk);
    map_clear <= 1'b0;
    excuse_frames(0, 1);
    wait_cycles(40);
    if (map_lanes[0] != 2'd0 || en_dir[0] || reassembly_busy[0]) begin
      fail("clear in the first steered cycle left the down direction open");
    end

    // 2+2 built from markers after reset
    wait_frames(0, 3);
    wait_frames(1, 1);
    expect_map("2+2 after reset", 2, 2, 16'hCD89);

    // 2+2 to 3+1, the turned lane arrives 83 cycles after the others
    change_lanes(1, 1, 3, 0, 0);
    wait_cycles(200);
    delay[2] = BASE_DELAY + 83;
    change_lanes(0, 3, 2, 0, 1);
    wait_frames(0, 2);
    wait_frames(1, 1);
    expect_map("3+1 after transition", 3, 1, 16'hC8A9);
    if (!span_seen.exists(83)) begin
      fail("no down release at 83 cycles of skew");
    end
    delay[2] = BASE_DELAY + 40;
    wait_frames(0, 1);

    // 3+1 built again from markers after a map clear
    wait_cycles(100);
    excuse_frames(0, 2);
    excuse_frames(1, 2);
    map_clear <= 1'b1;
    wait_cycles(2);
    map_clear <= 1'b0;
    wait_frames(0, 2);
    wait_frames(1, 2);
    expect_map("3+1 after clear", 3, 1, 16'hC8A9);

    // map clear on 3+1, then the next marker of lane 3 (up alone) fails its check
    wait_cycles(100);
    timeouts_before = timeouts[1];
    excuse_frames(0, 2);
    excuse_frames(1, 2);
    must_decode[1] = 1'b0;
    must_stream[1] = 1'b0;
    damage[1] = 3'b001;
    map_clear <= 1'b1;
    wait_cycles(2);
    map_clear <= 1'b0;
    wait_frames(1, 1);
    must_decode[1] = 1'b1;
    must_stream[1] = 1'b1;
    wait_frames(1, 2);
    wait_frames(0, 1);
    if (timeouts[1] != timeouts_before) begin
      fail("damaged marker on an unmapped lane started a deskew timeout");
    end
    expect_map("3+1 after clear and a damaged up marker", 3, 1, 16'hC8A9);

    // 3+1 to 2+2 with a damaged transition marker on lane 0
    timeouts_before = timeouts[0];
    damage[0] = 3'b001;
    must_decode[0] = 1'b0;
    must_stream[0] = 1'b0;
    change_lanes(0, 2, 0, 1, 0);
    must_decode[0] = 1'b1;
    must_stream[0] = 1'b1;
    wait_cycles(200);
    delay[2] = BASE_DELAY + 20;
    change_lanes(1, 2, 3, 2, 0);
    wait_frames(0, 2);
    wait_frames(1, 2);
    if (timeouts[0] != timeouts_before + 1) begin
      fail($sformatf("damaged transition marker gave %0d timeouts", timeouts[0] - timeouts_before));
    end
    expect_map("2+2 after damaged marker", 2, 2, 16'hCD98);

    // damaged alignment marker on a running direction
    timeouts_before = timeouts[0];
    damage[0] = 3'b010;
    wait_frames(0, 3);
    if (timeouts[0] != timeouts_before) begin
      fail("damaged alignment marker stopped the direction");
    end

    // 2+2 to 3+1, the turned lane arrives 84 cycles late and times out
    timeouts_before = timeouts[0];
    change_lanes(1, 1, 3, 0, 0);
    wait_cycles(200);
    delay[2] = BASE_DELAY + 84;
    must_decode[0] = 1'b0;
    must_stream[0] = 1'b0;
    change_lanes(0, 3, 2, 0, 1);
    repeat (1000) begin
      if (timeouts[0] == timeouts_before) begin
        @(posedge clk);
      end
    end
    if (timeouts[0] == timeouts_before) begin
      fail("no deskew timeout at 84 cycles of skew");
    end
    delay[2] = BASE_DELAY + 40;
    wait_frames(0, 1);
    must_decode[0] = 1'b1;
    must_stream[0] = 1'b1;
    wait_frames(0, 2);
    expect_map("3+1 after timeout", 3, 1, 16'hC8A9);

    // lane 1 stops in mid-codeword while the stream is stalled
    wait_frames(0, 1);
    aborts_before = aborts[0];
    truncations_before = truncations[0];
    excuse_frames(0, 1);
    must_decode[0] = 1'b0;
    must_stream[0] = 1'b0;
    stop_index[0] = 1 + 16 * 4 + 10;
    stop_lane[0] = 1;
    stop_pending[0] = 1'b1;
    while (stop_pending[0]) begin
      @(posedge clk);
    end
    wait_cycles(20);
    tready[0] <= 1'b0;
    wait_cycles(60);
    if (!en_dir[0] || aborts[0] != aborts_before + 1) begin
      fail("stopped lane: no abort, or the gate closed while the stream was stalled");
    end
    tready[0] <= 1'b1;
    gate_closed = 1'b0;
    repeat (300) begin
      @(posedge clk);
      gate_closed |= !en_dir[0];
    end
    if (!gate_closed || truncations[0] != truncations_before + 1) begin
      fail("stopped lane: no truncation beat, or the gate never closed");
    end
    dead[1] = 1'b0;
    wait_frames(0, 1);
    must_decode[0] = 1'b1;
    must_stream[0] = 1'b1;
    wait_frames(0, 2);
    expect_map("3+1 after the lane returned", 3, 1, 16'hC8A9);

    // back-pressure that cuts a started codeword
    must_stream[0] = 1'b0;
    wait_frames(0, 1);
    excuse_frames(0, 2);
    truncations_before = truncations[0];
    wait_packet_beat(0, 3);
    tready[0] <= 1'b0;
    wait_cycles(8);
    tready[0] <= 1'b1;
    wait_cycles(100);
    if (truncations[0] != truncations_before + 1) begin
      fail("back-pressure did not cut the codeword");
    end

    // back-pressure that blocks a start
    codewords_before = int'(dropped_codewords[0]);
    wait_packet_beat(0, 12);
    tready[0] <= 1'b0;
    wait_cycles(6);
    tready[0] <= 1'b1;
    wait_cycles(40);
    if (int'(dropped_codewords[0]) != codewords_before + 1) begin
      fail("back-pressure did not block a start");
    end

    // long stall, results overflow the queue
    wait_cycles(100);
    tready[0] <= 1'b0;
    wait_cycles(150);
    tready[0] <= 1'b1;
    wait_frames(0, 2);
    must_stream[0] = 1'b1;
    wait_frames(0, 2);

    // random back-pressure on up
    must_stream[1] = 1'b0;
    excuse_frames(1, 2);
    repeat (2000) begin
      tready[1] <= ($urandom % 4) == 0;
      @(posedge clk);
    end
    tready[1] <= 1'b1;
    must_stream[1] = 1'b1;
    wait_frames(1, 2);

    // every lane lost, both directions abandon and drain
    dir_running = '{1'b0, 1'b0};
    excuse_frames(0, 1);
    excuse_frames(1, 1);
    locked = '0;
    wait_cycles(400);
    check_totals();

    // counter clear through the register hold with the gates closed
    if (en_dir != 2'b00) begin
      fail("gates open on an idle link");
    end
    readback_hold <= 1'b1;
    wait_cycles(3);
    if (en_dir != 2'b11 || en_cnt != 1'b1) begin
      fail("register hold did not open the gates");
    end
    clear_counters <= 1'b1;
    wait_cycles(2);
    clear_counters <= 1'b0;
    readback_hold <= 1'b0;
    wait_cycles(3);
    if (dropped_beats != '0 || dropped_codewords != '0 || dropped_results != '0) begin
      fail("drop counters not cleared");
    end
    hold_all <= 1'b1;
    wait_cycles(3);
    if (en_dir != 2'b11 || en_lane != 4'b1111 || !en_cnt) begin
      fail("hold-all did not open every gate");
    end
    hold_all <= 1'b0;
    wait_cycles(3);

    $display("steering latency: at most %0d cycles over %0d releases", latency_max, latency_count);
    $display("longest marker wait at a head: %0d cycles", marker_wait_max);
    if (latency_count < 5) begin
      fail("too few latency measurements");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  task automatic check_totals();
    int lost;
    int beats_expected [2];
    int codewords_expected [2];
    int checked;
    beats_expected = '{0, 0};
    codewords_expected = '{0, 0};
    foreach (gear_beats[id]) begin
      if (!stream_beats.exists(id)) begin
        codewords_expected[id >> 20]++;
        beats_expected[id >> 20] += gear_beats[id];
      end else begin
        beats_expected[id >> 20] += gear_beats[id] - stream_beats[id];
      end
    end
    for (int dir = 0; dir < 2; dir++) begin
      $display("dir %0d: %0d results, %0d result beats, %0d aborts, %0d truncations, dropped beats %0d codewords %0d results %0d",
               dir, results_sent[dir], result_beats[dir], aborts[dir], truncations[dir],
               dropped_beats[dir], dropped_codewords[dir], dropped_results[dir]);
      if (int'(dropped_beats[dir]) != beats_expected[dir]) begin
        fail($sformatf("dir %0d dropped beats %0d, expected %0d", dir, dropped_beats[dir], beats_expected[dir]));
      end
      if (int'(dropped_codewords[dir]) != codewords_expected[dir]) begin
        fail($sformatf("dir %0d dropped codewords %0d, expected %0d", dir, dropped_codewords[dir], codewords_expected[dir]));
      end
      if (int'(dropped_results[dir]) != results_sent[dir] - result_beats[dir]) begin
        fail($sformatf("dir %0d dropped results %0d, expected %0d", dir, dropped_results[dir], results_sent[dir] - result_beats[dir]));
      end
    end
    if (dropped_codewords[0] == 0 || dropped_results[0] == 0) begin
      fail("back-pressure dropped no codeword or no result");
    end
    lost = 0;
    checked = 0;
    foreach (frames[index]) begin
      for (int id = frames[index].first_id; id < frames[index].first_id + frames[index].count; id++) begin
        if (frames[index].must_decode && !decoded.exists(id)) begin
          lost++;
          $display("missing: dir %0d frame %0d codeword %0d not decoded", frames[index].dir, index, id);
        end
        if (frames[index].must_stream && !stream_complete.exists(id)) begin
          lost++;
          $display("missing: dir %0d frame %0d codeword %0d not streamed", frames[index].dir, index, id);
        end
        checked++;
      end
    end
    $display("%0d codewords generated, %0d required ones missing", checked, lost);
    if (lost != 0) begin
      fail($sformatf("%0d required codewords missing", lost));
    end
  endtask

endmodule
