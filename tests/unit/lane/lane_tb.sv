module lane_tb;
  timeunit 1ps;
  timeprecision 1fs;

  import lea_pkg::*;

  localparam int SENT_DEPTH = 1 << 17;
  localparam int FRAME_LAST = FRAME_WORDS - 1;

  // clocks: rclk at +300 ppm to start with, clk_core at 1.125 GHz
  real wr_half = 499.85;
  real rd_half = 444.445;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic rd_gclk = 1'b0;
  logic wr_rst = 1'b1;
  logic rd_rst = 1'b1;

  logic [39:0] lane_data = '0;
  logic        lane_valid = 1'b0;

  logic        word_valid;
  logic [39:0] word_data;
  logic        word_marker;
  logic        word_good;
  logic        word_leaving;
  logic        locked;

  logic        head_valid;
  logic [39:0] head_word;
  logic        head_marker;
  logic        head_good;
  logic        head_leaving;
  logic [7:0]  head_info;
  logic [11:0] head_serial;
  logic        pop = 1'b0;
  logic        lane_locked;
  logic        lane_active;
  logic        flush_active;
  logic [15:0] overflow_count;

  lane_front_end u_front_end (
    .clk         (wr_clk),
    .rst         (wr_rst),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_marker (word_marker),
    .word_good   (word_good),
    .word_leaving (word_leaving),
    .locked      (locked)
  );

  deskew_fifo u_fifo (
    .wr_clk         (wr_clk),
    .wr_rst         (wr_rst),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_marker    (word_marker),
    .word_good      (word_good),
    .word_leaving   (word_leaving),
    .locked         (locked),
    .rd_clk         (rd_clk),
    .rd_gclk        (rd_gclk),
    .rd_rst         (rd_rst),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .head_marker    (head_marker),
    .head_good      (head_good),
    .head_leaving   (head_leaving),
    .head_info      (head_info),
    .head_serial    (head_serial),
    .pop            (pop),
    .lane_locked    (lane_locked),
    .lane_active    (lane_active),
    .flush_active   (flush_active),
    .overflow_count (overflow_count)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t ps: %s", $realtime, text);
  endtask

  // lane clock
  initial begin
    forever begin
      #(wr_half);
      wr_clk = ~wr_clk;
    end
  end

  // core clock and its gated copy, both edges from one process to keep them in step
  logic gate_run = 1'b1;
  logic gate_enable = 1'b1;
  logic flush_seen = 1'b0;
  logic [31:0] flush_delay = '0;
  int gate_latency = 1;

  initial begin
    forever begin
      #(rd_half);
      rd_clk = 1'b1;
      if (gate_enable) begin
        rd_gclk = 1'b1;
      end
      #(rd_half);
      rd_clk = 1'b0;
      rd_gclk = 1'b0;
      gate_enable = gate_run || flush_seen;
    end
  end

  // the lane map holds the gate open during a flush, after gate_latency cycles
  always @(posedge rd_clk) begin
    flush_delay <= {flush_delay[30:0], flush_active};
    flush_seen <= flush_delay[gate_latency - 1];
  end

  // link framing
  function automatic logic [39:0] marker_word(input logic [7:0] info);
    return {marker_check(info), info, MARKER_SYNC};
  endfunction

  logic [7:0] lane_info = 8'b00_10_00_0_0;

  // transmitted words as {good, marker, word}
  logic [41:0]  sent [SENT_DEPTH];
  int           sent_count = 0;
  int           frame_position = 300;
  int           markers_sent = 0;
  int           transition_ordinal = -1;
  int           corrupt_first = -1;
  int           corrupt_last = -1;
  int           relock_ordinal = -1;
  int           relock_index = -1;
  bit           false_split = 1'b0;
  bit           false_whole = 1'b0;
  logic [39:0]  false_tail = '0;
  bit           false_tail_pending = 1'b0;
  logic [159:0] bit_buffer = '0;
  int           bit_count = 0;
  int           bits_dropped = 0;
  bit           send_valid = 1'b0;
  int           leave_ordinal = -1;
  int           leave_index = -1;
  int           leave_bits = 0;

  function automatic logic [39:0] random_word();
    return {8'($urandom), 32'($urandom)};
  endfunction

  function automatic void push_word();
    logic [39:0] value;
    logic        marker;
    logic        good;
    logic [39:0] planted;
    value = random_word();
    marker = 1'b0;
    good = 1'b0;
    if (frame_position == 0) begin
      markers_sent++;
      value = marker_word({lane_info[7:1], markers_sent == transition_ordinal});
      marker = 1'b1;
      good = 1'b1;
      if (markers_sent >= corrupt_first && markers_sent <= corrupt_last) begin
        value[0] = ~value[0];
        good = 1'b0;
      end
      if (markers_sent == relock_ordinal) begin
        relock_index = sent_count;
      end
      if (markers_sent == leave_ordinal) begin
        leave_index = sent_count;
        leave_bits = bit_count + 40;
      end
    end else if (false_tail_pending) begin
      value[12:0] = false_tail[12:0];
      false_tail_pending = 1'b0;
    end else if (false_split && frame_position == 100) begin
      // a good transition marker across two data words, 13 bits off the word grid
      planted = marker_word({lane_info[7:1], 1'b1});
      value[39:13] = planted[26:0];
      false_tail = {27'd0, planted[39:27]};
      false_tail_pending = 1'b1;
      false_split = 1'b0;
    end else if (false_whole && frame_position == 200) begin
      // the same marker on the word grid, but away from the marker slot
      value = marker_word({lane_info[7:1], 1'b1});
      false_whole = 1'b0;
    end
    sent[sent_count % SENT_DEPTH] = {good, marker, value};
    bit_buffer = bit_buffer | ({120'd0, value} << bit_count);
    bit_count += 40;
    sent_count++;
    frame_position = (frame_position == FRAME_LAST) ? 0 : frame_position + 1;
  endfunction

  function automatic void drop_bits(input int count);
    while (bit_count < count + 40) begin
      push_word();
    end
    bit_buffer = bit_buffer >> count;
    bit_count -= count;
    bits_dropped += count;
  endfunction

  always @(posedge wr_clk) begin
    if (send_valid) begin
      while (bit_count < 40) begin
        push_word();
      end
      lane_data <= bit_buffer[39:0];
      lane_valid <= 1'b1;
      bit_buffer = bit_buffer >> 40;
      bit_count -= 40;

      // the leaving lane goes invalid once the last bit of its marker slot is out
      if (leave_bits > 0) begin
        leave_bits -= 40;
        if (leave_bits <= 0) begin
          send_valid = 1'b0;
          leave_ordinal = -1;
        end
      end
    end else begin
      lane_data <= random_word();
      lane_valid <= 1'b0;
    end
  end

  int unlock_events = 0;

  always @(negedge locked) begin
    unlock_events++;
  end

  // read side, acting as the lane map
  int  pop_percent = 95;
  bit  pop_enable = 1'b1;
  bit  pop_force = 1'b0;

  always @(negedge rd_clk) begin
    pop <= pop_force || (head_valid && pop_enable && ($urandom_range(99) < pop_percent));
  end

  // checker: words leave in order, with gaps only where a test allows them
  int expect_index = -1;
  bit gap_allowed = 1'b0;
  int gap_words = 0;
  int gaps = 0;
  int words_at_gap = 0;
  int popped = 0;
  bit marker_pending = 1'b0;
  logic [41:0] pending_marker;

  function automatic int find_data(input logic [41:0] got, input int from);
    for (int index = (from < 0 ? 0 : from); index < sent_count; index++) begin
      if (sent[index % SENT_DEPTH] == got) begin
        return index;
      end
    end
    return -1;
  endfunction

  int flush_floor = -1;

  task automatic check_word(input logic [41:0] got);
    int index;
    popped++;
    if (flush_floor >= 0 && expect_index >= 0 && expect_index < flush_floor && sent[expect_index % SENT_DEPTH] == got) begin
      fail($sformatf("word %h was in the fifo before the flush", got));
    end
    if (marker_pending) begin
      marker_pending = 1'b0;
      index = find_data(got, expect_index);
      if (index < 1 || sent[(index - 1) % SENT_DEPTH] != pending_marker) begin
        fail($sformatf("word %h after a gap not found", got));
      end else begin
        gap_words += index - 1 - expect_index;
        gaps++;
        expect_index = index + 1;
      end
    end else if (expect_index >= 0 && sent[expect_index % SENT_DEPTH] == got) begin
      expect_index++;
    end else if (relock_index >= 0 && relock_index >= expect_index && sent[relock_index % SENT_DEPTH] == got) begin
      expect_index = relock_index + 1;
      relock_index = -1;
      relock_ordinal = -1;
    end else if (!gap_allowed) begin
      fail($sformatf("word %h out of order, expected %h", got, sent[expect_index % SENT_DEPTH]));
      expect_index = -1;
    end else if (got[40]) begin
      marker_pending = 1'b1;
      pending_marker = got;
      if (gaps == 0) begin
        words_at_gap = expect_index;
      end
    end else begin
      if (gaps == 0) begin
        words_at_gap = expect_index;
      end
      index = find_data(got, expect_index);
      if (index < 0) begin
        fail($sformatf("word %h after a gap not found", got));
      end else begin
        if (index < flush_floor) begin
          fail($sformatf("word %h was in the fifo before the flush", got));
        end
        gap_words += index - expect_index;
        gaps++;
        expect_index = index + 1;
      end
    end
  endtask

  always @(posedge rd_gclk) begin
    if (pop && head_valid) begin
      check_word({head_good, head_marker, head_word});
      if (head_info != head_word[31:24]) begin
        fail("head_info differs from the head word");
      end
    end
  end

  // serial counts words that leave
  logic [11:0] serial_expected = '0;

  always @(posedge rd_gclk) begin
    if (rd_rst) begin
      serial_expected <= '0;
    end else if (pop && head_valid) begin
      if (head_serial != serial_expected) begin
        fail($sformatf("serial %0d, expected %0d", head_serial, serial_expected));
      end
      serial_expected <= serial_expected + 12'd1;
    end
  end

  // the lane map removes a lane once lane_active is seen low, so no word may leave after that,
  // and the unlock must not reach the core side ahead of the last write pointer
  bit active_watch = 1'b0;
  bit inactive_seen = 1'b0;
  bit early_unlock = 1'b0;

  always @(posedge rd_clk) begin
    if (active_watch) begin
      if (inactive_seen && pop && head_valid && gate_enable) begin
        fail($sformatf("word %h left after lane_active fell", head_word));
      end
      if (!lane_active) begin
        inactive_seen = 1'b1;
      end
      if (!lane_locked && u_fifo.write_gray_sync != u_fifo.write_gray && !early_unlock) begin
        fail("lane_locked fell before the last write pointer reached the core side");
        early_unlock = 1'b1;
      end
    end else begin
      inactive_seen = 1'b0;
      early_unlock = 1'b0;
    end
  end

  // test steps
  task automatic wr_cycles(input int count);
    repeat (count) @(posedge wr_clk);
  endtask

  task automatic rd_cycles(input int count);
    repeat (count) @(posedge rd_clk);
  endtask

  task automatic frame_middle();
    while (frame_position != 384) begin
      @(posedge wr_clk);
    end
  endtask

  task automatic wait_relock(input string name);
    int limit;
    limit = 5 * FRAME_WORDS;
    while (relock_index >= 0 || relock_ordinal >= 0) begin
      @(posedge rd_clk);
      limit--;
      if (limit == 0) begin
        fail($sformatf("%s: no relock", name));
        relock_index = -1;
        relock_ordinal = -1;
        return;
      end
    end
  endtask

  task automatic check_offset(input string name);
    int offset;
    offset = (40 - (bits_dropped % 40)) % 40;
    if (!locked || u_front_end.lock_offset != 6'(offset)) begin
      fail($sformatf("%s: locked %0b at offset %0d, expected %0d", name, locked, u_front_end.lock_offset, offset));
    end else begin
      $display("%s: locked at offset %0d", name, offset);
    end
  endtask

  task automatic pulse_lane_reset();
    @(posedge wr_clk);
    wr_rst <= 1'b1;
    wr_cycles(6);
    wr_rst <= 1'b0;
  endtask

  // the lane carries the marker slot of the round that removes it, then goes invalid
  task automatic leave_at_marker(input string name);
    int offset;
    int last_index;
    offset = (40 - (bits_dropped % 40)) % 40;
    pop_percent = 100;
    active_watch = 1'b1;
    leave_ordinal = markers_sent + 2;
    while (send_valid) begin
      @(posedge wr_clk);
    end
    rd_cycles(100);

    // at offset 0 the marker slot itself waits for a next input word that never comes
    last_index = (offset == 0) ? leave_index : leave_index + 1;
    if (expect_index != last_index) begin
      fail($sformatf("%s at offset %0d: %0d words delivered behind the marker slot, expected %0d",
                     name, offset, expect_index - leave_index, last_index - leave_index));
    end else if (locked || lane_active || head_valid) begin
      fail($sformatf("%s at offset %0d: lane still locked or active", name, offset));
    end else begin
      $display("%s at offset %0d: last word delivered", name, offset);
    end
    active_watch = 1'b0;
    pop_percent = 95;
  endtask

  task automatic transition_relock(input int shift, input string name);
    wr_cycles(20);
    drop_bits(shift);
    transition_ordinal = markers_sent + 1;
    relock_ordinal = markers_sent + 1;
    send_valid = 1'b1;
    wait_relock(name);
    check_offset(name);
  endtask

  task automatic settle_count(input int expected, input string name);
    rd_cycles(40);
    if (overflow_count != 16'(expected)) begin
      fail($sformatf("%s: overflow count %0d, expected %0d", name, overflow_count, expected));
    end else begin
      $display("%s: overflow count %0d", name, overflow_count);
    end
  endtask

  int shifts[4] = '{15, 1, 22, 2};
  int count_before;
  int unlocks_before;
  int gap_before;
  int stall_index;
  bit saw_flush;

  always @(posedge rd_clk) begin
    if (flush_active) begin
      saw_flush = 1'b1;
    end
  end

  initial begin
    // start with both sides in reset
    drop_bits(3);
    relock_ordinal = markers_sent + 3;
    #(20ns);
    @(posedge rd_clk);
    rd_rst <= 1'b0;
    @(posedge wr_clk);
    wr_rst <= 1'b0;
    send_valid = 1'b1;
    rd_cycles(10);
    if ($isunknown({locked, word_valid, head_valid, head_marker, head_good, head_serial, lane_locked, lane_active, flush_active, overflow_count})) begin
      fail("control output unknown after reset");
    end
    wait_relock("lock after reset");
    check_offset("lock after reset");

    // three-marker lock at other offsets
    foreach (shifts[step]) begin
      frame_middle();
      send_valid = 1'b0;
      pulse_lane_reset();
      drop_bits(shifts[step]);
      relock_ordinal = markers_sent + 3;
      send_valid = 1'b1;
      wait_relock("three-marker lock");
      check_offset("three-marker lock");
    end

    // retrain, then a transition marker at a new offset
    frame_middle();
    send_valid = 1'b0;
    wr_cycles(20);
    drop_bits(23);
    transition_ordinal = markers_sent + 1;
    relock_ordinal = markers_sent + 1;
    send_valid = 1'b1;
    wait_relock("transition lock");
    check_offset("transition lock");

    // false markers in data while locked
    unlocks_before = unlock_events;
    frame_middle();
    false_split = 1'b1;
    false_whole = 1'b1;
    wr_cycles(2 * FRAME_WORDS);
    if (unlock_events != unlocks_before || false_split || false_whole) begin
      fail("false markers: lane lost lock or markers not sent");
    end
    check_offset("false markers");

    // three missed markers keep the lock
    frame_middle();
    unlocks_before = unlock_events;
    corrupt_first = markers_sent + 1;
    corrupt_last = markers_sent + 3;
    wr_cycles(4 * FRAME_WORDS);
    if (unlock_events != unlocks_before) begin
      fail("three missed markers unlocked the lane");
    end
    check_offset("three missed markers");

    // four missed markers unlock; a transition marker then needs two more
    frame_middle();
    corrupt_first = markers_sent + 1;
    corrupt_last = markers_sent + 4;
    transition_ordinal = markers_sent + 5;
    relock_ordinal = markers_sent + 7;
    wr_cycles(5 * FRAME_WORDS);
    if (unlock_events != unlocks_before + 1) begin
      fail("four missed markers did not unlock the lane");
    end
    wait_relock("relock after misses");
    check_offset("relock after misses");

    // rclk at -300 ppm with the read side at full rate
    wr_half = 500.15;
    pop_percent = 100;
    wr_cycles(3 * FRAME_WORDS);
    wr_half = 499.85;
    pop_percent = 95;
    wr_cycles(FRAME_WORDS);
    if (gaps != 0 || overflow_count != 0) begin
      fail("words lost with the read side running");
    end

    // overflow with the read side stopped, then drained at full rate
    gap_allowed = 1'b1;
    pop_enable = 1'b0;
    rd_cycles(4);
    stall_index = expect_index;
    wr_cycles(400);
    pop_percent = 100;
    pop_enable = 1'b1;
    wr_cycles(1500);
    pop_percent = 95;
    gap_allowed = 1'b0;
    $display("deskew depth %0d words", words_at_gap - stall_index);
    if (gaps == 0 || words_at_gap - stall_index < 80) begin
      fail($sformatf("overflow: %0d gaps, depth %0d", gaps, words_at_gap - stall_index));
    end
    settle_count(gap_words, "overflow");

    // core reset alone, with a pop in the first cycle after it
    count_before = overflow_count;
    unlocks_before = unlock_events;
    gap_allowed = 1'b1;
    @(posedge rd_clk);
    rd_rst <= 1'b1;
    rd_cycles(4);
    rd_rst <= 1'b0;
    pop_force = 1'b1;
    @(negedge rd_clk);
    @(posedge rd_clk);
    pop_force = 1'b0;
    wr_cycles(300);
    gap_allowed = 1'b0;
    if (unlock_events != unlocks_before || !lane_locked || !lane_active) begin
      fail("core reset changed the lane lock");
    end
    settle_count(count_before, "core reset");

    // lane reset alone in mid-traffic
    frame_middle();
    saw_flush = 1'b0;
    pulse_lane_reset();
    relock_ordinal = markers_sent + 3;
    wait_relock("lane reset");
    check_offset("lane reset");
    if (!saw_flush) begin
      fail("lane reset: no flush seen on the core side");
    end
    settle_count(0, "lane reset");

    // lane reset with the gate closed: the flush opens it
    frame_middle();
    pop_enable = 1'b0;
    rd_cycles(4);
    gate_run = 1'b0;
    gate_latency = 30;
    rd_cycles(200);
    saw_flush = 1'b0;
    flush_floor = sent_count - 8;
    pulse_lane_reset();
    rd_cycles(200);
    if (!saw_flush || flush_active) begin
      fail("flush with the gate closed did not finish");
    end
    relock_ordinal = markers_sent + 3;
    gate_run = 1'b1;
    pop_enable = 1'b1;
    wait_relock("gate closed");
    check_offset("gate closed");

    // core reset with the gate closed
    pop_enable = 1'b0;
    rd_cycles(4);
    gate_run = 1'b0;
    gap_allowed = 1'b1;
    rd_cycles(200);
    saw_flush = 1'b0;
    flush_floor = sent_count - 8;
    @(posedge rd_clk);
    rd_rst <= 1'b1;
    rd_cycles(4);
    rd_rst <= 1'b0;
    rd_cycles(200);
    if (!saw_flush || flush_active) begin
      fail("core flush with the gate closed did not finish");
    end
    gate_run = 1'b1;
    pop_enable = 1'b1;
    wr_cycles(300);
    gap_allowed = 1'b0;
    gate_latency = 1;
    flush_floor = -1;

    // counter saturation
    gap_allowed = 1'b1;
    pop_enable = 1'b0;
    wr_cycles(66000);
    pop_percent = 100;
    pop_enable = 1'b1;
    wr_cycles(1500);
    pop_percent = 95;
    gap_allowed = 1'b0;
    settle_count(65535, "saturation");

    // lane leaves its direction as the latest lane, at offsets k > 0 and k = 0
    leave_at_marker("leave");
    transition_relock((40 - (bits_dropped % 40)) % 40, "relock at offset 0");
    leave_at_marker("leave");
    transition_relock(17, "relock after leaving");

    // lane stops: activity falls only once the queue drains
    pop_enable = 1'b0;
    send_valid = 1'b0;
    rd_cycles(20);
    if (locked || lane_locked || !lane_active || !head_valid) begin
      fail("lane with words in its queue not active");
    end
    pop_enable = 1'b1;
    rd_cycles(200);
    if (lane_active || head_valid) begin
      fail("lane still active after it stopped");
    end
    if (sent_count - expect_index > 3) begin
      fail($sformatf("%0d words not delivered", sent_count - expect_index));
    end

    $display("%0d words checked, %0d gaps, %0d errors", popped, gaps, errors);
    if (errors != 0) begin
      $fatal(1, "lane test failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(10ms);
    $fatal(1, "time-out");
  end

endmodule
