// Dunlin-FEC shared definitions

package fec_pkg;

  // Build size
  localparam int SUBENCODERS = 4;
  localparam int SLICES = 4;
  localparam int LANES = SLICES * SUBENCODERS;
  localparam int CHUNK = 32;
  localparam int BUS = LANES * CHUNK;
  localparam int SLICE_BUS = SUBENCODERS * CHUNK;
  localparam int PASS_WIDTH = 520;
  localparam int SCAN_CHAINS = 8;

  // Mode codes
  localparam logic [1:0] MODE_SC = 2'd0;
  localparam logic [1:0] MODE_CI = 2'd1;
  localparam logic [1:0] MODE_OF = 2'd2;
  localparam logic [1:0] MODE_BAD = 2'd3;

  // SRAM geometry
  localparam int SRAM_DEPTH = 256;
  localparam int SRAM_ADDR = 8;
  localparam int SRAM_WIDTH = 128;

  // Client frame numbers
  localparam int FRAME_BITS = 16;

  // Generator polynomials, bit i is the coefficient of x^i
  localparam logic [32:0] GEN_SC = 33'h0_f1fb_3335;
  localparam logic [32:0] GEN_CI = 33'h0_50a9_1113;
  localparam logic [32:0] GEN_OF = 33'h0_17a3_7d8b;

  // Chunks a row (C)
  function automatic int unsigned chunks_of(logic [1:0] mode);
    case (mode)
      MODE_CI: return 12;
      MODE_OF: return 8;
      default: return 16;
    endcase
  endfunction

  // Check bits of the component code (r)
  function automatic int unsigned check_bits_of(logic [1:0] mode);
    case (mode)
      MODE_CI: return 30;
      MODE_OF: return 28;
      default: return 31;
    endcase
  endfunction

  function automatic logic [32:0] generator_of(logic [1:0] mode);
    case (mode)
      MODE_CI: return GEN_CI;
      MODE_OF: return GEN_OF;
      default: return GEN_SC;
    endcase
  endfunction

endpackage
