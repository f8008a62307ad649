module falsterbo_lea #(
  parameter int HIST_BINS = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_ctl_n,

  // west edge, lane order north to south
  input  logic         rclk0,
  input  logic         rst_lane0_n,
  input  logic [39:0]  lane0_data,
  input  logic         lane0_valid,
  input  logic         rclk1,
  input  logic         rst_lane1_n,
  input  logic [39:0]  lane1_data,
  input  logic         lane1_valid,
  input  logic         rclk2,
  input  logic         rst_lane2_n,
  input  logic [39:0]  lane2_data,
  input  logic         lane2_valid,
  input  logic         rclk3,
  input  logic         rst_lane3_n,
  input  logic [39:0]  lane3_data,
  input  logic         lane3_valid,

  // east edge, down direction
  output logic [127:0] down_tdata,
  output logic         down_tvalid,
  input  logic         down_tready,
  output logic         down_tlast,
  output logic [1:0]   down_tuser,
  output logic         down_err_valid,
  output logic [3:0]   down_err_lanes,
  output logic [1:0]   down_err_count,
  output logic         down_err_uncorrectable,

  // east edge, up direction
  output logic [127:0] up_tdata,
  output logic         up_tvalid,
  input  logic         up_tready,
  output logic         up_tlast,
  output logic [1:0]   up_tuser,
  output logic         up_err_valid,
  output logic [3:0]   up_err_lanes,
  output logic [1:0]   up_err_count,
  output logic         up_err_uncorrectable,

  // south edge
  output logic         ctl_phase,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out
);

  // resets
  logic core_rst;
  logic ctl_rst;
  logic [3:0] lane_rst;
  logic clk_ctl;

  reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (core_rst)
  );

  // Only the stream valid masks take this copy, so that a core reset reaches them without passing the
  // core reset tree.
  logic stream_rst;

  reset_sync u_stream_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (stream_rst)
  );

  // the control domain is reset with the core, because its clock stops then
  logic ctl_reset_n;
  assign ctl_reset_n = rst_ctl_n & rst_core_n;

  reset_sync u_ctl_reset (
    .clk   (clk_ctl),
    .rst_n (ctl_reset_n),
    .rst   (ctl_rst)
  );

  // the core-bound requests of the registers are masked with this copy
  logic ctl_rst_core;

  sync_bits u_ctl_reset_core (
    .clk      (clk_core),
    .data_in  (ctl_rst),
    .data_out (ctl_rst_core)
  );

  // divided control clock
  clock_divider u_clk_div (
    .clk_core  (clk_core),
    .rst       (core_rst),
    .clk_ctl   (clk_ctl),
    .ctl_phase (ctl_phase)
  );

  // lane inputs as arrays
  logic [3:0] rclk;
  logic [3:0] rst_lane_n;
  logic [3:0][39:0] lane_data;
  logic [3:0] lane_valid;

  assign rclk = {rclk3, rclk2, rclk1, rclk0};
  assign rst_lane_n = {rst_lane3_n, rst_lane2_n, rst_lane1_n, rst_lane0_n};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};

  // regional clock gates
  logic [3:0] en_lane;
  logic en_down;
  logic en_up;
  logic en_cnt;
  logic [3:0] gclk_lane;
  logic gclk_down;
  logic gclk_up;
  logic gclk_cnt;

  clock_gate u_gate_lane0 (.clk(clk_core), .enable(en_lane[0]), .scan_en(scan_en), .gated_clk(gclk_lane[0]));
  clock_gate u_gate_lane1 (.clk(clk_core), .enable(en_lane[1]), .scan_en(scan_en), .gated_clk(gclk_lane[1]));
  clock_gate u_gate_lane2 (.clk(clk_core), .enable(en_lane[2]), .scan_en(scan_en), .gated_clk(gclk_lane[2]));
  clock_gate u_gate_lane3 (.clk(clk_core), .enable(en_lane[3]), .scan_en(scan_en), .gated_clk(gclk_lane[3]));
  clock_gate u_gate_down (.clk(clk_core), .enable(en_down), .scan_en(scan_en), .gated_clk(gclk_down));
  clock_gate u_gate_up (.clk(clk_core), .enable(en_up), .scan_en(scan_en), .gated_clk(gclk_up));
  clock_gate u_gate_cnt (.clk(clk_core), .enable(en_cnt), .scan_en(scan_en), .gated_clk(gclk_cnt));

  // lanes
  logic [3:0] head_valid;
  logic [3:0][39:0] head_word;
  logic [3:0] head_marker;
  logic [3:0] head_good;
  logic [3:0] head_leaving;
  logic [3:0][7:0] head_info;
  logic [3:0][11:0] head_serial;
  logic [3:0] pop;
  logic [3:0] lane_locked;
  logic [3:0] lane_active;
  logic [3:0] flush_active;
  logic [3:0][15:0] lane_dropped;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic word_valid;
    logic [39:0] word_data;
    logic word_marker;
    logic word_good;
    logic word_leaving;
    logic locked;

    reset_sync u_lane_reset (
      .clk   (rclk[lane]),
      .rst_n (rst_lane_n[lane]),
      .rst   (lane_rst[lane])
    );

    lane_front_end u_front_end (
      .clk         (rclk[lane]),
      .rst         (lane_rst[lane]),
      .lane_data   (lane_data[lane]),
      .lane_valid  (lane_valid[lane]),
      .word_valid  (word_valid),
      .word_data   (word_data),
      .word_marker (word_marker),
      .word_good   (word_good),
      .word_leaving (word_leaving),
      .locked      (locked)
    );

    deskew_fifo u_fifo (
      .wr_clk         (rclk[lane]),
      .wr_rst         (lane_rst[lane]),
      .word_valid     (word_valid),
      .word_data      (word_data),
      .word_marker    (word_marker),
      .word_good      (word_good),
      .word_leaving   (word_leaving),
      .locked         (locked),
      .rd_clk         (clk_core),
      .rd_gclk        (gclk_lane[lane]),
      .rd_rst         (core_rst),
      .head_valid     (head_valid[lane]),
      .head_word      (head_word[lane]),
      .head_marker    (head_marker[lane]),
      .head_good      (head_good[lane]),
      .head_leaving   (head_leaving[lane]),
      .head_info      (head_info[lane]),
      .head_serial    (head_serial[lane]),
      .pop            (pop[lane]),
      .lane_locked    (lane_locked[lane]),
      .lane_active    (lane_active[lane]),
      .flush_active   (flush_active[lane]),
      .overflow_count (lane_dropped[lane])
    );
  end

  // lane map, ungated
  logic readback_hold;
  logic hold_all;
  logic clear_lane_map;
  logic cnt_busy;
  logic [1:0][2:0] dir_busy;
  logic [1:0] dir_step;
  logic [1:0][1:0] dir_lanes;
  logic [1:0][2:0][1:0] dir_pos_lane;
  logic [1:0] dir_load;
  logic [17:0] timestamp;
  logic [15:0] map_status;

  lane_map u_lane_map (
    .clk           (clk_core),
    .rst           (core_rst),
    .head_valid    (head_valid),
    .head_info     (head_info),
    .head_marker   (head_marker),
    .head_good     (head_good),
    .head_leaving  (head_leaving),
    .lane_active   (lane_active),
    .lane_locked   (lane_locked),
    .flush_active  (flush_active),
    .pop           (pop),
    .readback_hold (readback_hold),
    .hold_all      (hold_all),
    .map_clear     (clear_lane_map),
    .cnt_busy      (cnt_busy),
    .down_busy     (dir_busy[0]),
    .up_busy       (dir_busy[1]),
    .down_step     (dir_step[0]),
    .down_lanes    (dir_lanes[0]),
    .down_pos_lane (dir_pos_lane[0]),
    .down_load     (dir_load[0]),
    .up_step       (dir_step[1]),
    .up_lanes      (dir_lanes[1]),
    .up_pos_lane   (dir_pos_lane[1]),
    .up_load       (dir_load[1]),
    .en_lane       (en_lane),
    .en_down       (en_down),
    .en_up         (en_up),
    .en_cnt        (en_cnt),
    .timestamp     (timestamp),
    .map_status    (map_status)
  );

  // directions, index 0 down and 1 up
  logic [1:0] gclk_dir;
  logic [1:0] dir_tready;
  logic [1:0][127:0] dir_tdata;
  logic [1:0] dir_tvalid;
  logic [1:0] dir_tlast;
  logic [1:0][1:0] dir_tuser;
  logic [1:0] dir_err_valid;
  logic [1:0][3:0] dir_err_lanes;
  logic [1:0][1:0] dir_err_count;
  logic [1:0] dir_err_uncorrectable;
  logic drop_clear;
  logic [1:0][31:0] dropped_beats;
  logic [1:0][31:0] dropped_codewords;
  logic [1:0][31:0] dropped_results;
  logic [1:0] drop_event;

  logic [1:0] res_valid;
  logic [1:0][15:0] res_seq;
  logic [1:0][1:0] res_count;
  logic [1:0] res_uncorrectable;
  logic [1:0] res_abandoned;
  logic [1:0][1:0] res_err_valid;
  logic [1:0][1:0][7:0] res_pos;
  logic [1:0][1:0][7:0] res_value;
  logic [1:0][1:0][1:0] res_lane;
  logic [1:0][1:0] res_lanes;
  logic [1:0][2:0][1:0] res_pos_lane;
  logic [1:0][2:0][11:0] res_first_serial;
  logic [1:0][17:0] res_timestamp;

  assign gclk_dir = {gclk_up, gclk_down};
  assign dir_tready = {up_tready, down_tready};

  for (genvar dir = 0; dir < 2; dir++) begin : g_dir
    logic chunk_valid;
    logic chunk_first;
    logic chunk_last;
    logic [1:0] chunk_lanes;
    logic [119:0] chunk_symbols;
    logic chunk_abort;
    logic [15:0] chunk_seq;
    logic [2:0][1:0] chunk_pos_lane;
    logic [2:0][11:0] chunk_first_serial;
    logic [17:0] chunk_timestamp;
    logic beat_valid;
    logic [127:0] beat_data;
    logic beat_first;
    logic beat_last;
    logic beat_abort;
    logic [15:0] beat_seq;
    logic reassembly_busy;
    logic locator_busy;
    logic stream_busy;

    reassembly u_reassembly (
      .clk                (gclk_dir[dir]),
      .rst                (core_rst),
      .step               (dir_step[dir]),
      .head_word          (head_word),
      .head_serial        (head_serial),
      .map_lanes          (dir_lanes[dir]),
      .map_pos_lane       (dir_pos_lane[dir]),
      .map_load           (dir_load[dir]),
      .timestamp          (timestamp),
      .chunk_valid        (chunk_valid),
      .chunk_first        (chunk_first),
      .chunk_last         (chunk_last),
      .chunk_lanes        (chunk_lanes),
      .chunk_symbols      (chunk_symbols),
      .chunk_abort        (chunk_abort),
      .chunk_seq          (chunk_seq),
      .chunk_pos_lane     (chunk_pos_lane),
      .chunk_first_serial (chunk_first_serial),
      .chunk_timestamp    (chunk_timestamp),
      .beat_valid         (beat_valid),
      .beat_data          (beat_data),
      .beat_first         (beat_first),
      .beat_last          (beat_last),
      .beat_abort         (beat_abort),
      .beat_seq           (beat_seq),
      .busy               (reassembly_busy)
    );

    error_locator u_locator (
      .clk                (gclk_dir[dir]),
      .rst                (core_rst),
      .chunk_valid        (chunk_valid),
      .chunk_first        (chunk_first),
      .chunk_last         (chunk_last),
      .chunk_lanes        (chunk_lanes),
      .chunk_symbols      (chunk_symbols),
      .chunk_abort        (chunk_abort),
      .chunk_seq          (chunk_seq),
      .chunk_pos_lane     (chunk_pos_lane),
      .chunk_first_serial (chunk_first_serial),
      .chunk_timestamp    (chunk_timestamp),
      .res_valid          (res_valid[dir]),
      .res_seq            (res_seq[dir]),
      .res_count          (res_count[dir]),
      .res_uncorrectable  (res_uncorrectable[dir]),
      .res_abandoned      (res_abandoned[dir]),
      .res_err_valid      (res_err_valid[dir]),
      .res_pos            (res_pos[dir]),
      .res_value          (res_value[dir]),
      .res_lane           (res_lane[dir]),
      .res_lanes          (res_lanes[dir]),
      .res_pos_lane       (res_pos_lane[dir]),
      .res_first_serial   (res_first_serial[dir]),
      .res_timestamp      (res_timestamp[dir]),
      .busy               (locator_busy)
    );

    stream_out u_stream (
      .clk               (gclk_dir[dir]),
      .rst               (core_rst),
      .port_rst          (stream_rst),
      .beat_valid        (beat_valid),
      .beat_data         (beat_data),
      .beat_first        (beat_first),
      .beat_last         (beat_last),
      .beat_abort        (beat_abort),
      .beat_seq          (beat_seq),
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
      .tdata             (dir_tdata[dir]),
      .tvalid            (dir_tvalid[dir]),
      .tready            (dir_tready[dir]),
      .tlast             (dir_tlast[dir]),
      .tuser             (dir_tuser[dir]),
      .err_valid         (dir_err_valid[dir]),
      .err_lanes         (dir_err_lanes[dir]),
      .err_count         (dir_err_count[dir]),
      .err_uncorrectable (dir_err_uncorrectable[dir]),
      .clear_counters    (drop_clear),
      .dropped_beats     (dropped_beats[dir]),
      .dropped_codewords (dropped_codewords[dir]),
      .dropped_results   (dropped_results[dir]),
      .drop_event        (drop_event[dir]),
      .busy              (stream_busy)
    );

    assign dir_busy[dir] = {stream_busy, locator_busy, reassembly_busy};
  end

  // east ports
  assign down_tdata = dir_tdata[0];
  assign down_tvalid = dir_tvalid[0];
  assign down_tlast = dir_tlast[0];
  assign down_tuser = dir_tuser[0];
  assign down_err_valid = dir_err_valid[0];
  assign down_err_lanes = dir_err_lanes[0];
  assign down_err_count = dir_err_count[0];
  assign down_err_uncorrectable = dir_err_uncorrectable[0];
  assign up_tdata = dir_tdata[1];
  assign up_tvalid = dir_tvalid[1];
  assign up_tlast = dir_tlast[1];
  assign up_tuser = dir_tuser[1];
  assign up_err_valid = dir_err_valid[1];
  assign up_err_lanes = dir_err_lanes[1];
  assign up_err_count = dir_err_count[1];
  assign up_err_uncorrectable = dir_err_uncorrectable[1];

  // counters and trace, gate cnt
  logic trigger_on_uncorrectable;
  logic trigger_on_transition;
  logic trigger_on_drop;
  logic [10:0] window_length;
  logic counters_request;
  logic trace_request;
  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic [3:0] access_wstrb;
  logic counters_done;
  logic [23:0] counters_rdata;
  logic trace_done;
  logic [31:0] trace_rdata;
  logic [1:0][31:0] codewords;
  logic [1:0][31:0] uncorrectable;
  logic [15:0] trace_status;
  logic counters_busy;
  logic trace_busy;
  logic [1:0][1:0][7:0] res_err_position;

  assign res_err_position = res_pos;
  assign cnt_busy = counters_busy | trace_busy;

  error_counters #(
    .HIST_BINS (HIST_BINS)
  ) u_counters (
    .clk               (gclk_cnt),
    .rst               (core_rst),
    .res_valid         (res_valid),
    .res_uncorrectable (res_uncorrectable),
    .res_abandoned     (res_abandoned),
    .res_err_valid     (res_err_valid),
    .res_err_lane      (res_lane),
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
    .drop_clear        (drop_clear),
    .busy              (counters_busy)
  );

  trace_trigger u_trace (
    .clk                      (gclk_cnt),
    .rst                      (core_rst),
    .word_valid               (pop & head_valid),
    .word_data                (head_word),
    .word_marker              (head_marker),
    .word_good                (head_good),
    .word_serial              (head_serial),
    .timestamp                (timestamp),
    .res_valid                (res_valid),
    .res_uncorrectable        (res_uncorrectable),
    .res_abandoned            (res_abandoned),
    .res_err_valid            (res_err_valid),
    .res_err_position         (res_err_position),
    .res_err_lane             (res_lane),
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

  // registers, clk_ctl
  axi_regs #(
    .HIST_BINS (HIST_BINS)
  ) u_regs (
    .clk                      (clk_ctl),
    .rst                      (ctl_rst),
    .rst_retimed              (ctl_rst_core),
    .s_axi_awaddr             (s_axi_awaddr),
    .s_axi_awvalid            (s_axi_awvalid),
    .s_axi_awready            (s_axi_awready),
    .s_axi_wdata              (s_axi_wdata),
    .s_axi_wstrb              (s_axi_wstrb),
    .s_axi_wvalid             (s_axi_wvalid),
    .s_axi_wready             (s_axi_wready),
    .s_axi_bresp              (s_axi_bresp),
    .s_axi_bvalid             (s_axi_bvalid),
    .s_axi_bready             (s_axi_bready),
    .s_axi_araddr             (s_axi_araddr),
    .s_axi_arvalid            (s_axi_arvalid),
    .s_axi_arready            (s_axi_arready),
    .s_axi_rdata              (s_axi_rdata),
    .s_axi_rresp              (s_axi_rresp),
    .s_axi_rvalid             (s_axi_rvalid),
    .s_axi_rready             (s_axi_rready),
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
    .lane_map_status          (map_status),
    .lane_locked              (lane_locked),
    .down_lane_count          (dir_lanes[0]),
    .up_lane_count            (dir_lanes[1]),
    .trace_status             (trace_status),
    .lane_dropped             (lane_dropped),
    .codewords                (codewords),
    .uncorrectable            (uncorrectable),
    .dropped_beats            (dropped_beats),
    .dropped_codewords        (dropped_codewords),
    .dropped_results          (dropped_results)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
