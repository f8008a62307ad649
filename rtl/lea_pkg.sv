package lea_pkg;

  // link framing
  localparam logic [23:0] MARKER_SYNC = 24'hB42F6C;
  localparam logic [7:0] MARKER_CHECK_XOR = 8'h5A;
  localparam int FRAME_WORDS = 769;
  localparam int LANES = 4;

  // codeword
  localparam int CODEWORD_SYMBOLS = 240;
  localparam int DATA_SYMBOLS = 236;
  localparam int BEATS_PER_CODEWORD = 15;

  // deskew
  localparam int DESKEW_TIMEOUT = 84;

  // trace
  localparam int TRACE_PRE_WORDS = 16;
  localparam int TRACE_ENTRIES = 256;
  localparam int ERROR_RECORDS = 34;
  localparam int RECORD_GRACE_CYCLES = 256;

  // scan
  localparam int SCAN_CHAINS = 56;


  // crc-8, polynomial 0x07, msb first
  function automatic logic [7:0] marker_check(input logic [7:0] info);
    logic [7:0] crc;
    crc = 8'h00;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (crc[7] ^ info[bit_index]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc ^ MARKER_CHECK_XOR;
  endfunction

endpackage
