module lane_front_end
  import lea_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [39:0] lane_data,
  input  logic        lane_valid,
  output logic        word_valid,
  output logic [39:0] word_data,
  output logic        word_marker,
  output logic        word_good,
  output logic        word_leaving,
  output logic        locked
);

  localparam int LAST_INDEX = FRAME_WORDS - 1;

  function automatic logic marker_good(input logic [39:0] candidate);
    logic [7:0] info;
    logic [1:0] position;
    logic [1:0] count;
    info = candidate[31:24];
    position = info[3:2];
    count = info[5:4];
    return (candidate[23:0] == MARKER_SYNC) && (candidate[39:32] == marker_check(info)) && (count != 2'd0) && (position < count);
  endfunction

  // input register
  logic        in_valid;
  logic [39:0] in_data;
  logic [39:0] last_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= lane_data;
    if (in_valid) begin
      last_data <= in_data;
    end
  end

  // marker search at every offset
  logic [79:0] window;
  logic [39:0] offset_good;
  logic [39:0] offset_transition;

  assign window = {in_data, last_data};

  always_comb begin
    for (int offset = 0; offset < 40; offset++) begin
      offset_good[offset] = marker_good(window[offset +: 40]);
      offset_transition[offset] = window[offset + 24];
    end
  end

  logic        match_valid;
  logic [39:0] match_data;
  logic [39:0] match_good;
  logic [39:0] match_transition;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
      match_good <= '0;
      match_transition <= '0;
    end else begin
      match_valid <= in_valid;
      match_good <= offset_good;
      match_transition <= offset_transition;
    end
  end

  always_ff @(posedge clk) begin
    match_data <= in_data;
  end

  logic        scan_valid;
  logic [39:0] scan_data;
  logic        scan_found;
  logic [5:0]  scan_offset;
  logic        scan_transition;
  logic        scan_track_good;

  // lowest good offset
  logic [39:0] first_good;
  logic [5:0]  first_offset;
  logic        any_good;
  logic        first_transition;
  logic [5:0]  lock_offset;

  always_comb begin
    for (int offset = 0; offset < 40; offset++) begin
      first_good[offset] = match_good[offset] && !(|(match_good & ((40'd1 << offset) - 40'd1)));
    end
  end

  always_comb begin
    first_offset = '0;
    for (int offset = 0; offset < 40; offset++) begin
      first_offset = first_offset | (first_good[offset] ? 6'(offset) : 6'd0);
    end
  end

  assign any_good = |match_good;
  assign first_transition = |(first_good & match_transition);

  logic [63:0] track_good;

  assign track_good = {24'd0, match_good};

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
      scan_found <= 1'b0;
      scan_offset <= '0;
      scan_transition <= 1'b0;
      scan_track_good <= 1'b0;
    end else begin
      scan_valid <= match_valid;
      scan_found <= any_good;
      scan_offset <= first_offset;
      scan_transition <= first_transition;
      scan_track_good <= track_good[lock_offset];
    end
  end

  always_ff @(posedge clk) begin
    scan_data <= match_data;
  end

  // lock state
  logic       retraining;
  logic [1:0] candidate_count;
  logic [1:0] miss_count;
  logic [9:0] word_index;
  logic [9:0] next_index;
  logic       marker_slot;

  // the first window after a gap holds the last word before it in its lower half
  logic       gap;
  logic       gap_locked;
  logic       gap_retraining;
  logic       window_retraining;

  logic        aligned_write;
  logic        aligned_marker;
  logic        aligned_good;
  logic        aligned_leaving;
  logic [39:0] aligned_data;
  logic [39:0] aligned_last;

  // The first window after a gap holds the last word before it in its lower half, where the candidate at offset 0
  // lies wholly. A marker there may start or advance a candidate, but takes no lock, because a lock on it is one
  // that the gap would have undone.
  logic       gap_single_refused;
  logic       gap_third_refused;

  assign gap_single_refused = gap && scan_offset == 6'd0;
  assign gap_third_refused = gap && lock_offset == 6'd0;
  assign marker_slot = (word_index == 10'd0);
  assign next_index = (word_index == 10'(LAST_INDEX)) ? 10'd0 : word_index + 10'd1;
  assign window_retraining = gap ? gap_retraining : retraining;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      retraining <= 1'b1;
      candidate_count <= '0;
      miss_count <= '0;
      lock_offset <= '0;
      word_index <= '0;
      aligned_write <= 1'b0;
      aligned_marker <= 1'b0;
      aligned_good <= 1'b0;
      aligned_leaving <= 1'b0;
      // the word below the first window after a reset is from before it
      gap <= 1'b1;
      gap_locked <= 1'b1;
      gap_retraining <= 1'b0;
    end else if (!scan_valid) begin
      // valid low means the phy is retraining the lane
      if (!gap) begin
        gap_locked <= locked;
        gap_retraining <= retraining;
      end
      gap <= 1'b1;
      locked <= 1'b0;
      retraining <= 1'b1;
      aligned_write <= 1'b0;
    end else if (gap && gap_locked) begin
      // a locked lane judged that word before the gap, so this window is not searched
      gap <= 1'b0;
      aligned_write <= 1'b0;
    end else if (locked) begin
      gap <= 1'b0;
      word_index <= next_index;
      aligned_write <= 1'b1;
      aligned_marker <= marker_slot;
      aligned_good <= marker_slot && scan_track_good;
      // A marker slot followed by valid low is a leaving lane's last slot, also in the two branches that lock on
      // it. It is written and traced, but the lane map never takes it as a marker.
      aligned_leaving <= marker_slot && !match_valid;
      if (marker_slot && scan_track_good) begin
        miss_count <= '0;
      end
      if (marker_slot && !scan_track_good) begin
        miss_count <= miss_count + 2'd1;
      end
      // the fourth missed slot is not written
      if (marker_slot && !scan_track_good && miss_count == 2'd3) begin
        locked <= 1'b0;
        aligned_write <= 1'b0;
      end
    end else if (window_retraining && scan_found && scan_transition && !gap_single_refused) begin
      gap <= 1'b0;
      locked <= 1'b1;
      retraining <= 1'b0;
      candidate_count <= '0;
      miss_count <= '0;
      lock_offset <= scan_offset;
      word_index <= 10'd1;
      aligned_write <= 1'b1;
      aligned_marker <= 1'b1;
      aligned_good <= 1'b1;
      aligned_leaving <= !match_valid;
    end else if (candidate_count != 2'd0 && marker_slot && scan_track_good) begin
      gap <= 1'b0;
      word_index <= 10'd1;
      candidate_count <= candidate_count + 2'd1;
      if (candidate_count == 2'd2 && gap_third_refused) begin
        // the third marker lies wholly before the gap, so the lane is left without a candidate
        candidate_count <= '0;
      end else if (candidate_count == 2'd2) begin
        locked <= 1'b1;
        retraining <= 1'b0;
        candidate_count <= '0;
        miss_count <= '0;
        aligned_write <= 1'b1;
        aligned_marker <= 1'b1;
        aligned_good <= 1'b1;
        aligned_leaving <= !match_valid;
      end
    end else if (scan_found) begin
      // a good marker off the candidate's slot or offset starts the next candidate
      gap <= 1'b0;
      candidate_count <= 2'd1;
      lock_offset <= scan_offset;
      word_index <= 10'd1;
      aligned_write <= 1'b0;
    end else if (candidate_count != 2'd0 && marker_slot) begin
      gap <= 1'b0;
      candidate_count <= '0;
      aligned_write <= 1'b0;
    end else begin
      gap <= 1'b0;
      word_index <= next_index;
      aligned_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      aligned_data <= scan_data;
      aligned_last <= aligned_data;
    end
  end

  // barrel aligner
  logic [102:0] aligned_window;

  assign aligned_window = {23'd0, aligned_data, aligned_last};

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_marker <= 1'b0;
      word_good <= 1'b0;
      word_leaving <= 1'b0;
    end else begin
      word_valid <= aligned_write;
      word_marker <= aligned_marker;
      word_good <= aligned_good;
      word_leaving <= aligned_leaving;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= aligned_window[{1'b0, lock_offset} +: 40];
  end

endmodule
