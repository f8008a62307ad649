module lane_map (
  input  logic            clk,
  input  logic            rst,

  // read side heads
  input  logic [3:0]      head_valid,
  input  logic [3:0][7:0] head_info,
  input  logic [3:0]      head_marker,
  input  logic [3:0]      head_good,
  input  logic [3:0]      head_leaving,
  input  logic [3:0]      lane_active,
  input  logic [3:0]      lane_locked,
  input  logic [3:0]      flush_active,
  output logic [3:0]      pop,

  // holds and commands
  input  logic            readback_hold,
  input  logic            hold_all,
  input  logic            map_clear,
  input  logic            cnt_busy,
  input  logic [2:0]      down_busy,
  input  logic [2:0]      up_busy,

  // steering, down
  output logic            down_step,
  output logic [1:0]      down_lanes,
  output logic [2:0][1:0] down_pos_lane,
  output logic            down_load,

  // steering, up
  output logic            up_step,
  output logic [1:0]      up_lanes,
  output logic [2:0][1:0] up_pos_lane,
  output logic            up_load,

  // gate enables
  output logic [3:0]      en_lane,
  output logic            en_down,
  output logic            en_up,
  output logic            en_cnt,

  output logic [17:0]     timestamp,
  output logic [15:0]     map_status
);

  import lea_pkg::*;

  // lane-map register
  logic [3:0]      in_map;
  logic [3:0]      lane_dir;
  logic [3:0][1:0] lane_pos;
  logic [1:0][1:0] dir_lanes;
  logic [1:0]      dir_load;

  // hold bits
  logic [3:0]      active_hold;
  logic [3:0]      unlocked_mapped;
  logic [3:0]      lane_open;
  logic [1:0]      dir_open;
  logic            cnt_open;

  // waiting markers, one cycle behind the heads
  logic [3:0]      request_valid;
  logic [3:0]      request_dir;
  logic [3:0][1:0] request_pos;
  logic [3:0][1:0] request_lanes;
  logic [3:0]      request_repeat;
  logic [3:0]      request_leaving;
  logic [1:0][6:0] wait_cycles;
  logic [3:0]      head_taken;

  logic [1:0]      dir_step;
  logic [1:0]      dir_release;
  logic [1:0][1:0] release_lanes;
  logic [1:0][3:0] member;
  logic [1:0]      set_good;
  logic [1:0]      set_leaving;
  logic [1:0]      set_alone;
  logic [1:0]      dir_timeout;
  logic [1:0]      dir_kill;
  logic [1:0][3:0] selected;
  logic [1:0][3:0] candidate;
  logic [3:0]      marker_pop;
  logic [3:0]      discard_pop;
  logic [1:0][2:0][1:0] pos_lane;

  function automatic logic exactly_one(input logic [3:0] bits);
    return bits != 4'd0 && (bits & (bits - 4'd1)) == 4'd0;
  endfunction

  // the last slot of a leaving lane, followed by valid low, is taken as if its check had failed
  assign head_taken = head_good & ~head_leaving;

  // data pops
  always_comb begin
    for (int dir = 0; dir < 2; dir++) begin
      dir_step[dir] = dir_lanes[dir] != 2'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (in_map[lane] && lane_dir[lane] == dir[0] && !(head_valid[lane] && !head_marker[lane])) begin
          dir_step[dir] = 1'b0;
        end
      end
    end
  end

  // a damaged marker or a leaving slot on an unmapped lane names no direction, so it is dropped with the
  // data words instead of waiting
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      discard_pop[lane] = !in_map[lane] && head_valid[lane] && !(head_marker[lane] && head_taken[lane]);
    end
  end

  // complete marker sets
  always_comb begin
    for (int dir = 0; dir < 2; dir++) begin
      for (int lane = 0; lane < 4; lane++) begin
        candidate[dir][lane] = request_valid[lane] && request_dir[lane] == dir[0];
      end
    end
  end

  always_comb begin
    logic [3:1][2:0][3:0] match;
    logic [3:1]           complete;
    for (int dir = 0; dir < 2; dir++) begin
      for (int count = 1; count <= 3; count++) begin
        complete[count] = 1'b1;
        for (int position = 0; position < 3; position++) begin
          for (int lane = 0; lane < 4; lane++) begin
            match[count][position][lane] = candidate[dir][lane]
                                           && request_lanes[lane] == count[1:0]
                                           && request_pos[lane] == position[1:0];
          end
          if (position < count && !exactly_one(match[count][position])) begin
            complete[count] = 1'b0;
          end
        end
      end
      if (complete[3]) begin
        release_lanes[dir] = 2'd3;
      end else if (complete[2]) begin
        release_lanes[dir] = 2'd2;
      end else if (complete[1]) begin
        release_lanes[dir] = 2'd1;
      end else begin
        release_lanes[dir] = 2'd0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        member[dir][lane] = release_lanes[dir] != 2'd0 && candidate[dir][lane] && request_lanes[lane] == release_lanes[dir];
      end
      // A set made only of repeats may stand for damaged transition markers of a direction that gains a lane.
      // A joining lane is out of the map, or still in its old direction's map but unlocked since it was mapped,
      // so such a set is released only while every lane is mapped and none has been unlocked since, no other
      // marker of the direction waits and no slot is a leaving one.
      set_good[dir] = |(member[dir] & ~request_repeat);
      set_leaving[dir] = |(member[dir] & request_leaving);
      set_alone[dir] = !(|(candidate[dir] & ~member[dir]));
      dir_release[dir] = release_lanes[dir] != 2'd0
                         && (set_good[dir] || (&in_map && !(|unlocked_mapped) && set_alone[dir] && !set_leaving[dir]));
      for (int lane = 0; lane < 4; lane++) begin
        selected[dir][lane] = dir_release[dir] && member[dir][lane];
      end
      dir_timeout[dir] = |candidate[dir] && !dir_release[dir] && wait_cycles[dir] == 7'(DESKEW_TIMEOUT - 1);
    end
  end

  // every waiting marker of the direction leaves on a release, also one with another lane count, because
  // one left waiting would restart the timer and time out the set just loaded
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      marker_pop[lane] = head_valid[lane] && head_marker[lane]
                         && ((candidate[0][lane] && (dir_release[0] || dir_timeout[0]))
                          || (candidate[1][lane] && (dir_release[1] || dir_timeout[1])));
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pop[lane] = (in_map[lane] && dir_step[lane_dir[lane]]) || discard_pop[lane] || marker_pop[lane];
    end
  end

  // directions to stop
  always_comb begin
    for (int dir = 0; dir < 2; dir++) begin
      dir_kill[dir] = dir_timeout[dir];
      for (int lane = 0; lane < 4; lane++) begin
        if (in_map[lane] && lane_dir[lane] == dir[0] && (!active_hold[lane] || selected[1 - dir][lane])) begin
          dir_kill[dir] = 1'b1;
        end
      end
    end
  end

  // marker requests
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
      request_dir <= '0;
      request_pos <= '0;
      request_lanes <= '0;
      request_repeat <= '0;
      request_leaving <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        request_valid[lane] <= head_valid[lane] && head_marker[lane] && !marker_pop[lane]
                               && (head_taken[lane] || in_map[lane]);
        request_repeat[lane] <= !head_taken[lane];
        request_leaving[lane] <= head_leaving[lane];
        if (head_taken[lane]) begin
          request_dir[lane] <= head_info[lane][1];
          request_pos[lane] <= head_info[lane][3:2];
          request_lanes[lane] <= head_info[lane][5:4];
        end else begin
          request_dir[lane] <= lane_dir[lane];
          request_pos[lane] <= lane_pos[lane];
          request_lanes[lane] <= dir_lanes[lane_dir[lane]];
        end
      end
    end
  end

  // deskew timeout
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_cycles <= '0;
    end else begin
      for (int dir = 0; dir < 2; dir++) begin
        if (!(|candidate[dir]) || dir_release[dir] || dir_timeout[dir]) begin
          wait_cycles[dir] <= '0;
        end else begin
          wait_cycles[dir] <= wait_cycles[dir] + 7'd1;
        end
      end
    end
  end

  // a mapped lane whose lock has fallen since its last release into the map, such as a lane that turns round
  always_ff @(posedge clk) begin
    if (rst) begin
      unlocked_mapped <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (selected[0][lane] || selected[1][lane] || !in_map[lane] || map_clear) begin
          unlocked_mapped[lane] <= 1'b0;
        end else if (!lane_locked[lane]) begin
          unlocked_mapped[lane] <= 1'b1;
        end
      end
    end
  end

  // map update, clear wins
  always_ff @(posedge clk) begin
    if (rst || map_clear) begin
      in_map <= '0;
      lane_dir <= '0;
      lane_pos <= '0;
      dir_lanes <= '0;
      dir_load <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (selected[0][lane] || selected[1][lane]) begin
          in_map[lane] <= 1'b1;
          lane_dir[lane] <= selected[1][lane];
          lane_pos[lane] <= request_pos[lane];
        end else if (in_map[lane] && (dir_release[lane_dir[lane]] || dir_kill[lane_dir[lane]])) begin
          in_map[lane] <= 1'b0;
          lane_dir[lane] <= 1'b0;
          lane_pos[lane] <= 2'd0;
        end
      end
      for (int dir = 0; dir < 2; dir++) begin
        if (dir_release[dir]) begin
          dir_lanes[dir] <= release_lanes[dir];
        end else if (dir_kill[dir]) begin
          dir_lanes[dir] <= 2'd0;
        end
      end
      dir_load <= dir_release;
    end
  end

  // each gate's holds are merged into one register, so that an enable is at most two levels from the
  // map register; a step holds a direction open for one more edge, because the word popped in the
  // cycle that its direction stops must still reach the reassembly
  logic [1:0] drain_next;

  assign drain_next[0] = |down_busy || dir_step[0];
  assign drain_next[1] = |up_busy || dir_step[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      active_hold <= '0;
      lane_open <= '1;
      dir_open <= '1;
      cnt_open <= 1'b1;
    end else begin
      active_hold <= lane_active;
      lane_open <= lane_active | flush_active | {4{hold_all}};
      dir_open[0] <= drain_next[0] || readback_hold || hold_all;
      dir_open[1] <= drain_next[1] || readback_hold || hold_all;
      cnt_open <= |lane_active || |drain_next || readback_hold || cnt_busy || hold_all;
    end
  end

  // gate enables
  assign en_lane = lane_open;
  assign en_down = |dir_lanes[0] || dir_open[0];
  assign en_up = |dir_lanes[1] || dir_open[1];
  assign en_cnt = |dir_lanes || cnt_open;

  // steering outputs
  always_comb begin
    pos_lane = '0;
    for (int dir = 0; dir < 2; dir++) begin
      for (int position = 0; position < 3; position++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (in_map[lane] && lane_dir[lane] == dir[0] && lane_pos[lane] == position[1:0]) begin
            pos_lane[dir][position] = pos_lane[dir][position] | lane[1:0];
          end
        end
      end
    end
  end

  assign down_step = dir_step[0];
  assign down_lanes = dir_lanes[0];
  assign down_pos_lane = pos_lane[0];
  assign down_load = dir_load[0];
  assign up_step = dir_step[1];
  assign up_lanes = dir_lanes[1];
  assign up_pos_lane = pos_lane[1];
  assign up_load = dir_load[1];

  // timestamp
  always_ff @(posedge clk) begin
    if (rst) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 18'd1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      map_status[4 * lane +: 4] = {in_map[lane], lane_dir[lane], lane_pos[lane]};
    end
  end

endmodule
