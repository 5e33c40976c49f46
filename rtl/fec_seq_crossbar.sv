// Read crossbar

module fec_seq_crossbar
  import fec_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,
  input  logic [BUS-1:0] mem_word,
  input  logic           slot_valid,
  input  logic           slot_parity,
  input  logic           slot_zero,
  input  logic [3:0]     slot_rotation,
  output logic [BUS-1:0] cross_chunk
);

  logic [BUS-1:0]              word;
  logic [BUS-1:0]              word_even;
  logic [CHUNK-1:0][CHUNK-1:0] tile;
  logic [CHUNK-1:0][CHUNK-1:0] tile_next;
  logic                        tile_clk;
  logic                        select_parity;
  logic                        select_zero;

  // Capture the words and hold the e = 0 half of the tile
  always_ff @(posedge clk) begin
    word <= mem_word;
    word_even <= word;
  end

  // Gather the tile rows and rotate them for CI
  always_comb begin
    for (int row = 0; row < CHUNK; row++) begin
      logic [CHUNK-1:0] raw;
      if (row % 2 == 0) begin
        raw = word_even[SLICE_BUS*(row/8) + CHUNK*((row%8)/2) +: CHUNK];
      end else begin
        raw = word[SLICE_BUS*(row/8) + CHUNK*((row%8)/2) +: CHUNK];
      end
      tile_next[row] = CHUNK'({raw, raw} >> slot_rotation);
    end
  end

  // Load the tile in the cycle of the slot with e = 0
  fec_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (slot_valid && !slot_parity),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile <= tile_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_parity <= 1'b0;
      select_zero <= 1'b1;
    end else begin
      select_parity <= slot_parity;
      select_zero <= !slot_valid || slot_zero;
    end
  end

  // Select column 2k + e for lane k, row i on bit i
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < CHUNK; row++) begin
        cross_chunk[CHUNK*lane + row] <= !select_zero && tile[row][2*lane + int'(select_parity)];
      end
    end
  end

endmodule
