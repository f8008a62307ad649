module axi_regs #(
  parameter int HIST_BINS = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_retimed,

  input  logic [15:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [15:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  // configuration, to clk_core logic
  output logic                  hold_all,
  output logic                  trigger_on_uncorrectable,
  output logic                  trigger_on_transition,
  output logic                  trigger_on_drop,
  output logic [10:0]           window_length,

  // commands, held for the whole access
  output logic                  clear_lane_map,
  output logic                  readback_hold,

  // access to the counters and trace units
  output logic                  counters_request,
  output logic                  trace_request,
  output logic                  access_write,
  output logic [15:0]           access_address,
  output logic [31:0]           access_wdata,
  output logic [3:0]            access_wstrb,
  input  logic                  counters_done,
  input  logic [23:0]           counters_rdata,
  input  logic                  trace_done,
  input  logic [31:0]           trace_rdata,

  // status from clk_core logic
  input  logic [15:0]           lane_map_status,
  input  logic [3:0]            lane_locked,
  input  logic [1:0]            down_lane_count,
  input  logic [1:0]            up_lane_count,
  input  logic [15:0]           trace_status,
  input  logic [3:0][15:0]      lane_dropped,
  input  logic [1:0][31:0]      codewords,
  input  logic [1:0][31:0]      uncorrectable,
  input  logic [1:0][31:0]      dropped_beats,
  input  logic [1:0][31:0]      dropped_codewords,
  input  logic [1:0][31:0]      dropped_results
);

  localparam logic [31:0] ID_VALUE = 32'h4C45_4101;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(lea_pkg::TRACE_ENTRIES / 16), 8'(lea_pkg::LANES), 8'(HIST_BINS)};

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_WRITE_ACCEPT,
    STATE_WRITE,
    STATE_READ_ACCEPT,
    STATE_READ,
    STATE_HOLD,
    STATE_REQUEST,
    STATE_RELEASE,
    STATE_WRITE_RESPONSE,
    STATE_READ_RESPONSE
  } state_t;

  state_t      state;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        counters_request_q;
  logic        trace_request_q;
  logic        readback_hold_q;
  logic        clear_lane_map_q;
  logic [13:0] word_address;
  logic        to_counters;
  logic        to_trace;
  logic        units_done;
  logic        units_idle;
  logic [31:0] local_rdata;

  assign word_address = access_address[15:2];

  // address map
  logic is_control;
  logic is_window;
  logic is_command;
  logic is_hist;
  logic is_trace;

  assign is_control = word_address == 14'h0002;
  assign is_window = word_address == 14'h0003;
  assign is_command = word_address == 14'h0004;
  assign is_hist = access_address[15:10] == '0
                   && access_address[9:7] >= 3'd2
                   && access_address[9:7] <= 3'd5
                   && access_address[6:2] < 5'(HIST_BINS);
  assign is_trace = access_address[15:14] == 2'b10;

  assign units_done = (!to_counters || counters_done) && (!to_trace || trace_done);
  assign units_idle = !counters_done && !trace_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      s_axi_rdata <= '0;
      access_write <= 1'b0;
      access_address <= '0;
      access_wdata <= '0;
      access_wstrb <= '0;
      to_counters <= 1'b0;
      to_trace <= 1'b0;
      counters_request_q <= 1'b0;
      trace_request_q <= 1'b0;
      readback_hold_q <= 1'b0;
      clear_lane_map_q <= 1'b0;
      hold_all <= 1'b0;
      trigger_on_uncorrectable <= 1'b0;
      trigger_on_transition <= 1'b0;
      trigger_on_drop <= 1'b0;
      window_length <= 11'd1024;
    end else begin
      case (state)
        // a write presented with a read is taken first
        STATE_IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            state <= STATE_WRITE_ACCEPT;
          end else if (s_axi_arvalid) begin
            arready_q <= 1'b1;
            state <= STATE_READ_ACCEPT;
          end
        end

        STATE_WRITE_ACCEPT: begin
          awready_q <= 1'b0;
          wready_q <= 1'b0;
          access_write <= 1'b1;
          access_address <= s_axi_awaddr;
          access_wdata <= s_axi_wdata;
          access_wstrb <= s_axi_wstrb;
          state <= STATE_WRITE;
        end

        STATE_WRITE: begin
          if (is_control && access_wstrb[0]) begin
            hold_all <= access_wdata[0];
            trigger_on_uncorrectable <= access_wdata[1];
            trigger_on_transition <= access_wdata[2];
            trigger_on_drop <= access_wdata[3];
          end

          if (is_window) begin
            if (access_wstrb[0]) begin
              window_length[7:0] <= access_wdata[7:0];
            end
            if (access_wstrb[1]) begin
              window_length[10:8] <= access_wdata[10:8];
            end
          end

          to_counters <= is_command || is_hist;
          to_trace <= is_command;

          if (is_command || is_hist) begin
            readback_hold_q <= 1'b1;
            state <= STATE_HOLD;
          end else begin
            bvalid_q <= 1'b1;
            state <= STATE_WRITE_RESPONSE;
          end
        end

        STATE_READ_ACCEPT: begin
          arready_q <= 1'b0;
          access_write <= 1'b0;
          access_address <= s_axi_araddr;
          access_wstrb <= '0;
          state <= STATE_READ;
        end

        STATE_READ: begin
          to_counters <= is_hist;
          to_trace <= is_trace;

          if (is_hist || is_trace) begin
            readback_hold_q <= 1'b1;
            state <= STATE_HOLD;
          end else begin
            s_axi_rdata <= local_rdata;
            rvalid_q <= 1'b1;
            state <= STATE_READ_RESPONSE;
          end
        end

        // wait until both units are idle, then ask and wait for the answer
        STATE_HOLD: begin
          if (units_idle) begin
            counters_request_q <= to_counters;
            trace_request_q <= to_trace;
            clear_lane_map_q <= access_write && is_command && access_wstrb[0] && access_wdata[4];
            state <= STATE_REQUEST;
          end
        end

        STATE_REQUEST: begin
          if (units_done) begin
            counters_request_q <= 1'b0;
            trace_request_q <= 1'b0;
            clear_lane_map_q <= 1'b0;
            s_axi_rdata <= to_trace ? trace_rdata : {8'b0, counters_rdata};
            state <= STATE_RELEASE;
          end
        end

        STATE_RELEASE: begin
          if (units_idle) begin
            readback_hold_q <= 1'b0;
            if (access_write) begin
              bvalid_q <= 1'b1;
              state <= STATE_WRITE_RESPONSE;
            end else begin
              rvalid_q <= 1'b1;
              state <= STATE_READ_RESPONSE;
            end
          end
        end

        STATE_WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            bvalid_q <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        STATE_READ_RESPONSE: begin
          if (s_axi_rready) begin
            rvalid_q <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // the axi outputs drop as soon as the reset asserts rather than at the next
  // clk_ctl edge, which in a core reset comes up to two core cycles later
  assign s_axi_awready = awready_q && !rst;
  assign s_axi_wready = wready_q && !rst;
  assign s_axi_arready = arready_q && !rst;
  assign s_axi_bvalid = bvalid_q && !rst;
  assign s_axi_rvalid = rvalid_q && !rst;

  // The requests to the core logic drop with the copy of the reset retimed to clk_core instead, so that
  // they fall at a core edge and a command is carried out whole or not at all.
  assign counters_request = counters_request_q && !rst_retimed;
  assign trace_request = trace_request_q && !rst_retimed;
  assign readback_hold = readback_hold_q && !rst_retimed;
  assign clear_lane_map = clear_lane_map_q && !rst_retimed;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // registers held here or read straight from clk_core logic
  always_comb begin
    local_rdata = '0;
    case (word_address)
      14'h0000: local_rdata = ID_VALUE;
      14'h0001: local_rdata = PARAMS_VALUE;
      14'h0002: local_rdata = {28'b0, trigger_on_drop, trigger_on_transition, trigger_on_uncorrectable, hold_all};
      14'h0003: local_rdata = {21'b0, window_length};
      14'h0005: local_rdata = {5'b0, 1'b0, up_lane_count, 1'b0, 1'b0, down_lane_count, lane_locked, lane_map_status};
      14'h0006: local_rdata = {16'b0, trace_status};
      14'h0008: local_rdata = {16'b0, lane_dropped[0]};
      14'h0009: local_rdata = {16'b0, lane_dropped[1]};
      14'h000A: local_rdata = {16'b0, lane_dropped[2]};
      14'h000B: local_rdata = {16'b0, lane_dropped[3]};
      14'h000C: local_rdata = codewords[0];
      14'h000D: local_rdata = codewords[1];
      14'h000E: local_rdata = uncorrectable[0];
      14'h000F: local_rdata = uncorrectable[1];
      14'h0010: local_rdata = dropped_beats[0];
      14'h0011: local_rdata = dropped_beats[1];
      14'h0012: local_rdata = dropped_codewords[0];
      14'h0013: local_rdata = dropped_codewords[1];
      14'h0014: local_rdata = dropped_results[0];
      14'h0015: local_rdata = dropped_results[1];
      default: local_rdata = '0;
    endcase
  end

endmodule
