module stream_out (
  input  logic            clk,
  input  logic            rst,
  input  logic            port_rst,

  // beats from the reassembly
  input  logic            beat_valid,
  input  logic [127:0]    beat_data,
  input  logic            beat_first,
  input  logic            beat_last,
  input  logic            beat_abort,
  input  logic [15:0]     beat_seq,

  // results from the locator
  input  logic            res_valid,
  input  logic [15:0]     res_seq,
  input  logic [1:0]      res_count,
  input  logic            res_uncorrectable,
  input  logic            res_abandoned,
  input  logic [1:0]      res_err_valid,
  input  logic [1:0][7:0] res_pos,
  input  logic [1:0][7:0] res_value,
  input  logic [1:0][1:0] res_lane,
  input  logic [1:0]      res_lanes,
  input  logic [17:0]     res_timestamp,

  // stream port
  output logic [127:0]    tdata,
  output logic            tvalid,
  input  logic            tready,
  output logic            tlast,
  output logic [1:0]      tuser,

  // error events
  output logic            err_valid,
  output logic [3:0]      err_lanes,
  output logic [1:0]      err_count,
  output logic            err_uncorrectable,

  // drop counters
  input  logic            clear_counters,
  output logic [31:0]     dropped_beats,
  output logic [31:0]     dropped_codewords,
  output logic [31:0]     dropped_results,
  output logic            drop_event,

  output logic            busy
);

  localparam int ENTRY_BITS = 131;

  // skid buffer, port register first
  logic                      out_valid;
  logic [ENTRY_BITS-1:0]     out_entry;
  logic [2:0][ENTRY_BITS-1:0] skid;
  logic [1:0]                skid_read;
  logic [1:0]                skid_write;
  logic [1:0]                skid_count;
  logic [2:0]                used;
  logic [2:0]                free;

  // result queue
  logic [1:0][81:0]          queue;
  logic                      queue_read;
  logic                      queue_write;
  logic [1:0]                queue_count;

  // codeword state at the skid input
  logic                      in_packet;
  logic                      discarding;
  logic                      complete_valid;
  logic [15:0]               complete_seq;

  logic                      push;
  logic [ENTRY_BITS-1:0]     push_entry;
  logic                      push_result;
  logic                      open_packet;
  logic                      close_packet;
  logic                      cut_packet;
  logic                      finish_packet;
  logic                      drop_codeword;
  logic                      drop_beat;
  logic                      advance;
  logic                      truncated;
  logic [81:0]               result_word;

  // free entries are counted from the registered state, without the beat that leaves in this cycle, to keep
  // the late tready off the drop decisions
  assign used = {2'd0, out_valid} + {1'b0, skid_count};
  assign free = 3'd4 - used;

  // input side decisions
  always_comb begin
    push = 1'b0;
    push_entry = {2'b00, 1'b0, beat_data};
    push_result = 1'b0;
    open_packet = 1'b0;
    close_packet = 1'b0;
    cut_packet = 1'b0;
    finish_packet = 1'b0;
    drop_codeword = 1'b0;
    drop_beat = 1'b0;
    if (beat_valid && beat_first) begin
      if (free >= 3'd2) begin
        push = 1'b1;
        open_packet = 1'b1;
      end else begin
        drop_codeword = 1'b1;
        drop_beat = 1'b1;
      end
    end else if (beat_valid && in_packet) begin
      if (beat_last && free >= 3'd1) begin
        push = 1'b1;
        push_entry = {2'b00, 1'b1, beat_data};
        close_packet = 1'b1;
        finish_packet = 1'b1;
      end else if (free >= 3'd2) begin
        push = 1'b1;
      end else begin
        push = 1'b1;
        push_entry = {2'b10, 1'b1, 112'd0, beat_seq};
        close_packet = 1'b1;
        cut_packet = 1'b1;
        drop_beat = 1'b1;
      end
    end else if (beat_valid) begin
      drop_beat = discarding;
    end else if (beat_abort && in_packet) begin
      push = 1'b1;
      push_entry = {2'b10, 1'b1, 112'd0, beat_seq};
      close_packet = 1'b1;
    end else if (!beat_abort && !in_packet && queue_count != 2'd0 && free >= 3'd1) begin
      push = 1'b1;
      push_result = 1'b1;
      push_entry = {2'b01, 1'b1, 46'd0, queue[queue_read]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      discarding <= 1'b0;
      complete_valid <= 1'b0;
      complete_seq <= '0;
    end else begin
      if (open_packet) begin
        in_packet <= 1'b1;
      end else if (close_packet) begin
        in_packet <= 1'b0;
      end
      if (drop_codeword || cut_packet) begin
        discarding <= 1'b1;
      end else if (beat_abort || (beat_valid && beat_last) || open_packet) begin
        discarding <= 1'b0;
      end
      if (finish_packet) begin
        complete_valid <= 1'b1;
        complete_seq <= beat_seq;
      end else if (res_valid && complete_seq == res_seq) begin
        complete_valid <= 1'b0;
      end
    end
  end

  // skid buffer
  assign advance = !out_valid || tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_entry <= '0;
      skid_read <= '0;
      skid_write <= '0;
      skid_count <= '0;
    end else begin
      if (advance) begin
        if (skid_count != 2'd0) begin
          out_valid <= 1'b1;
          out_entry <= skid[skid_read];
        end else if (push) begin
          out_valid <= 1'b1;
          out_entry <= push_entry;
        end else begin
          out_valid <= 1'b0;
        end
      end
      if (advance && skid_count != 2'd0) begin
        skid_read <= skid_read == 2'd2 ? 2'd0 : skid_read + 2'd1;
      end
      if (push && !(advance && skid_count == 2'd0)) begin
        skid_write <= skid_write == 2'd2 ? 2'd0 : skid_write + 2'd1;
      end
      skid_count <= skid_count
                    + 2'(push && !(advance && skid_count == 2'd0))
                    - 2'(advance && skid_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (push && !(advance && skid_count == 2'd0)) begin
      skid[skid_write] <= push_entry;
    end
  end

  // The reset masks tvalid directly instead of at the next edge, because no transfer may be offered while
  // the logic behind the port is in reset. The mask has a synchronizer of its own beside the port, which
  // asserts with the core reset and lets go in the same cycle.
  assign tvalid = out_valid && !port_rst;
  assign tdata = out_entry[127:0];
  assign tlast = out_entry[128];
  assign tuser = out_entry[130:129];

  // a result always arrives before the next codeword can complete, so the last complete sequence number
  // is enough to tell a truncated codeword. It is forgotten once its result has passed, so that a
  // number that wraps around cannot match it again.
  assign truncated = !((complete_valid && complete_seq == res_seq) || (finish_packet && beat_seq == res_seq));

  always_comb begin
    result_word = '0;
    result_word[15:0] = res_seq;
    result_word[17:16] = res_count;
    result_word[18] = res_uncorrectable;
    result_word[19] = truncated;
    result_word[20] = res_abandoned;
    result_word[22:21] = res_lanes;
    result_word[31:24] = res_pos[0];
    result_word[39:32] = res_value[0];
    result_word[41:40] = res_lane[0];
    result_word[49:42] = res_pos[1];
    result_word[57:50] = res_value[1];
    result_word[59:58] = res_lane[1];
    result_word[61:60] = res_err_valid;
    result_word[81:64] = res_timestamp;
  end

  // result queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      queue_count <= '0;
    end else begin
      if (res_valid && queue_count != 2'd2) begin
        queue_write <= !queue_write;
      end
      if (push_result) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + 2'(res_valid && queue_count != 2'd2) - 2'(push_result);
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid && queue_count != 2'd2) begin
      queue[queue_write] <= result_word;
    end
  end

  // error events
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      err_lanes <= '0;
      err_count <= '0;
      err_uncorrectable <= 1'b0;
    end else if (res_valid && !res_abandoned && (res_count != 2'd0 || res_uncorrectable)) begin
      err_valid <= 1'b1;
      err_lanes <= (res_err_valid[0] ? 4'(1) << res_lane[0] : 4'd0) | (res_err_valid[1] ? 4'(1) << res_lane[1] : 4'd0);
      err_count <= res_count;
      err_uncorrectable <= res_uncorrectable;
    end else begin
      err_valid <= 1'b0;
      err_lanes <= '0;
      err_count <= '0;
      err_uncorrectable <= 1'b0;
    end
  end

  // drop counters, clear wins
  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      dropped_beats <= '0;
      dropped_codewords <= '0;
      dropped_results <= '0;
    end else begin
      if (drop_beat && dropped_beats != '1) begin
        dropped_beats <= dropped_beats + 32'd1;
      end
      if (drop_codeword && dropped_codewords != '1) begin
        dropped_codewords <= dropped_codewords + 32'd1;
      end
      if (res_valid && queue_count == 2'd2 && dropped_results != '1) begin
        dropped_results <= dropped_results + 32'd1;
      end
    end
  end

  // every beat or result that a counter takes, saturated or not
  assign drop_event = drop_beat || (res_valid && queue_count == 2'd2);

  assign busy = out_valid || skid_count != 2'd0 || queue_count != 2'd0 || in_packet || err_valid;

endmodule
