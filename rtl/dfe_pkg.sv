// Lyndhurst-DFE shared constants
package dfe_pkg;

  // build size: FIR multipliers per rail, 1 (the laid-out block) or 2; a bench may build with 2 by
  // defining DFE_FIR_MULTIPLIERS
`ifndef DFE_FIR_MULTIPLIERS
`define DFE_FIR_MULTIPLIERS 1
`endif
  parameter int FIR_MULTIPLIERS = `DFE_FIR_MULTIPLIERS;

  // configuration packet types
  localparam logic [3:0] CFG_REGISTER = 4'd1;
  localparam logic [3:0] CFG_COEF = 4'd2;
  localparam logic [3:0] CFG_RETUNE = 4'd3;
  localparam logic [3:0] CFG_GAP = 4'd4;

  // configuration packet lengths in beats, header included
  localparam int CFG_REGISTER_BEATS = 2;
  localparam int CFG_COEF_BEATS = 9;
  localparam int CFG_RETUNE_BEATS = 7;
  localparam int CFG_GAP_BEATS = 6;

  // output packet types
  localparam logic [3:0] OUT_SAMPLE = 4'd1;
  localparam logic [3:0] OUT_STATUS = 4'd2;
  localparam logic [3:0] OUT_RF = 4'd3;

  // register addresses
  localparam logic [7:0] REG_PATH_ENABLE = 8'h00;
  localparam logic [7:0] REG_NCO_FREQ = 8'h01;
  localparam logic [7:0] REG_CIC_FACTOR = 8'h02;
  localparam logic [7:0] REG_FIR_DECIMATION = 8'h03;
  localparam logic [7:0] REG_FIR_TAPS = 8'h04;
  localparam logic [7:0] REG_COEF_SET = 8'h05;
  localparam logic [7:0] REG_FARROW_RATIO = 8'h06;
  localparam logic [7:0] REG_GAIN = 8'h07;
  localparam logic [7:0] REG_ERASE_GUARD = 8'h08;
  localparam logic [7:0] REG_FLUSH = 8'h09;
  localparam logic [7:0] REG_MIN_LEAD = 8'h10;
  localparam logic [7:0] REG_RF_LEAD = 8'h11;
  localparam logic [7:0] REG_STATUS_REQUEST = 8'h12;

  // register reset values
  localparam logic [31:0] RESET_NCO_FREQ = 32'd0;
  localparam logic [3:0] RESET_CIC_FACTOR = 4'd4;
  localparam logic [1:0] RESET_FIR_DECIMATION = 2'd1;
  localparam logic [5:0] RESET_FIR_TAPS = 6'd32;
  localparam logic [4:0] RESET_COEF_SET = 5'd0;
  localparam logic [16:0] RESET_FARROW_RATIO = 17'd65536;
  localparam logic [16:0] RESET_RATIO_STEP = 17'd65536;
  localparam logic [15:0] RESET_GAIN = 16'd4096;
  localparam logic [23:0] RESET_ERASE_GUARD = 24'd256;
  localparam logic [31:0] RESET_MIN_LEAD = 32'd16384;
  localparam logic [31:0] RESET_RF_LEAD = 32'd8192;

  // status codes
  localparam logic [7:0] STATUS_WRITE_REFUSED = 8'h01;
  localparam logic [7:0] STATUS_MALFORMED = 8'h02;
  localparam logic [7:0] STATUS_LATE = 8'h03;
  localparam logic [7:0] STATUS_REFUSED = 8'h04;
  localparam logic [7:0] STATUS_MOVED = 8'h05;
  localparam logic [7:0] STATUS_COEF_REFUSED = 8'h06;
  localparam logic [7:0] STATUS_OVERFLOW = 8'h07;
  localparam logic [7:0] STATUS_RESET_DONE = 8'h08;
  localparam logic [7:0] STATUS_TABLE_FULL = 8'h09;
  localparam logic [7:0] STATUS_RF_RESENT = 8'h0A;
  localparam logic [7:0] STATUS_RF_LOST = 8'h0B;
  localparam logic [7:0] STATUS_REPORT = 8'h0C;

  // least R x D x FARROW_RATIO for a running path
  localparam logic [23:0] RULE_MINIMUM = 24'(8 * 65536 / FIR_MULTIPLIERS);

  // path start alignment
  localparam int START_ALIGN = 1024;
  localparam int START_MARGIN = 256;

  // windows
  localparam int WINDOWS_PER_PATH = 4;
  localparam int WINDOW_COUNT = 2 * WINDOWS_PER_PATH;
  localparam int RETUNE_STAGE_AHEAD = 64;
  localparam int WINDOW_RETIRE = 65536;

  // packets and capture banks
  localparam int PACKET_SAMPLES = 64;
  localparam int BANK_WORDS = 512;
  localparam int BANK_SLOTS = 15;
  localparam int SLOT_WORDS = 34;

endpackage
