// Slice row registers

module fec_top_row
  import fec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 take,
  input  logic [BUS-1:0]       head_data,
  input  logic                 slot_valid,
  input  logic                 slot_first,
  input  logic                 slot_last,
  input  logic                 slot_parity,
  input  logic [1:0]           slot_mode,
  input  logic [SRAM_ADDR-1:0] slot_addr,
  input  logic                 slot_pair,
  output logic [BUS-1:0]       row_data,
  output logic [SLICES-1:0]    row_valid,
  output logic [SLICES-1:0]    row_first,
  output logic [SLICES-1:0]    row_last,
  output logic [SLICES-1:0]    row_parity,
  output logic [SLICES-1:0][1:0] row_mode,
  output logic [SLICES-1:0][SRAM_ADDR-1:0] row_addr,
  output logic [SLICES-1:0]    row_pair
);

  // Pass the taken word, or zero
  always_ff @(posedge clk) begin
    row_data <= take ? head_data : '0;
  end

  // Give each slice its own copy of the slot control, kept apart in synthesis
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    (* keep *) always_ff @(posedge clk) begin
      if (!reset_n) begin
        row_valid[slice] <= 1'b0;
        row_first[slice] <= 1'b0;
        row_last[slice] <= 1'b0;
        row_parity[slice] <= 1'b0;
        row_mode[slice] <= MODE_SC;
        row_addr[slice] <= '0;
        row_pair[slice] <= 1'b0;
      end else begin
        row_valid[slice] <= slot_valid;
        row_first[slice] <= slot_first;
        row_last[slice] <= slot_last;
        row_parity[slice] <= slot_parity;
        row_mode[slice] <= slot_mode;
        row_addr[slice] <= slot_addr;
        row_pair[slice] <= slot_pair;
      end
    end
  end

endmodule
