// Shared codes, formats and sizes of the FRL receive tunnel adapter
package frla_pkg;

  // 16b/18b character headers
  localparam logic [1:0] HDR_DATA = 2'b01;
  localparam logic [1:0] HDR_CTRL = 2'b10;

  // Control codes: an 8-bit type followed by its complement
  localparam logic [15:0] CODE_SSB  = 16'hE11E;
  localparam logic [15:0] CODE_GAP  = 16'h55AA;
  localparam logic [15:0] CODE_FILL = 16'h0FF0;
  localparam logic [15:0] CODE_PKT  = 16'hC639;

  // Super block and Reed-Solomon code word
  localparam int SB_CHARS       = 396;
  localparam int CW_PER_SB      = 4;
  localparam int CW_CHARS       = 99;
  localparam int CW_CHECK_CHARS = 2;
  localparam int CW_SYMBOLS     = 198;
  localparam int SB_PAYLOAD     = 387;
  localparam int MAX_VIOLATIONS = 4;

  // GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1, alpha = 2
  localparam logic [8:0] GF_POLY = 9'h11D;

  // Locator result status
  localparam logic [1:0] FEC_CLEAN   = 2'd0;
  localparam logic [1:0] FEC_ONE     = 2'd1;
  localparam logic [1:0] FEC_TWO     = 2'd2;
  localparam logic [1:0] FEC_FAILED  = 2'd3;

  // FRL packet header character
  localparam logic [1:0] KIND_VIDEO  = 2'd0;
  localparam logic [1:0] KIND_ISLAND = 2'd1;
  localparam int VIDEO_MAX_CHARS  = 2048;
  localparam int ISLAND_MAX_CHARS = 256;

  // Tunnel packet types
  localparam logic [7:0] TUN_VIDEO  = 8'h01;
  localparam logic [7:0] TUN_ISLAND = 8'h02;
  localparam logic [7:0] TUN_CONFIG = 8'h03;

  // Register addresses
  localparam logic [7:0] REG_CTRL          = 8'h00;
  localparam logic [7:0] REG_STATUS        = 8'h01;
  localparam logic [7:0] REG_ALIGN_LOSS    = 8'h02;
  localparam logic [7:0] REG_OVERRUN       = 8'h03;
  localparam logic [7:0] REG_PKT_DROP      = 8'h04;
  localparam logic [7:0] REG_PKT_SENT      = 8'h05;
  localparam logic [7:0] REG_CORRECTED     = 8'h10;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h14;
  localparam logic [7:0] REG_VIOLATION     = 8'h18;
  localparam logic [7:0] REG_TIMEOUT       = 8'h1C;

  // Rate codes and the lane timeout of two super blocks, in core cycles
  localparam logic [2:0] RATE_3G  = 3'd0;
  localparam logic [2:0] RATE_6G  = 3'd1;
  localparam logic [2:0] RATE_8G  = 3'd2;
  localparam logic [2:0] RATE_10G = 3'd3;
  localparam logic [2:0] RATE_12G = 3'd4;

  function automatic logic [12:0] timeout_cycles(input logic [2:0] rate);
    case (rate)
      RATE_3G:  timeout_cycles = 13'd5049;
      RATE_6G:  timeout_cycles = 13'd2525;
      RATE_8G:  timeout_cycles = 13'd1894;
      RATE_10G: timeout_cycles = 13'd1515;
      default:  timeout_cycles = 13'd1263;
    endcase
  endfunction

  function automatic logic is_control_code(input logic [15:0] value);
    is_control_code = (value == CODE_SSB) || (value == CODE_GAP) ||
                      (value == CODE_FILL) || (value == CODE_PKT);
  endfunction

endpackage
