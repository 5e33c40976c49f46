// Slot input register and synchronisation

module fec_top_sync
  import fec_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  seq_slot_valid,
  input  logic                  seq_slot_sof,
  input  logic                  seq_slot_first,
  input  logic                  seq_slot_last,
  input  logic                  seq_slot_parity,
  input  logic [1:0]            seq_slot_mode,
  input  logic                  seq_slot_closing,
  input  logic [SRAM_ADDR-1:0]  seq_slot_addr,
  input  logic                  seq_slot_pair,
  input  logic                  seq_slot_pending,
  input  logic                  seq_slot_cfg_error,
  input  logic                  seq_slot_cfg_overrun,
  input  logic [FRAME_BITS-1:0] seq_slot_frame,
  input  logic                  head_valid,
  input  logic                  head_sof,
  output logic                  slot_valid,
  output logic                  slot_sof,
  output logic                  slot_first,
  output logic                  slot_last,
  output logic                  slot_parity,
  output logic [1:0]            slot_mode,
  output logic [SRAM_ADDR-1:0]  slot_addr,
  output logic                  slot_pair,
  output logic                  slot_pending,
  output logic                  slot_cfg_error,
  output logic                  slot_cfg_overrun,
  output logic [FRAME_BITS-1:0] slot_frame,
  output logic                  pop,
  output logic                  take,
  output logic                  taken,
  output logic                  in_sync,
  output logic                  underflow,
  output logic                  sof_error
);

  logic slot_closing;
  logic payload_slot;
  logic discard;
  logic sync_next;

  // Capture the slot from the sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
      slot_sof <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_parity <= 1'b0;
      slot_mode <= MODE_SC;
      slot_closing <= 1'b0;
      slot_addr <= '0;
      slot_pair <= 1'b0;
      slot_pending <= 1'b0;
      slot_cfg_error <= 1'b0;
      slot_cfg_overrun <= 1'b0;
      slot_frame <= '0;
    end else begin
      slot_valid <= seq_slot_valid;
      slot_sof <= seq_slot_sof;
      slot_first <= seq_slot_first;
      slot_last <= seq_slot_last;
      slot_parity <= seq_slot_parity;
      slot_mode <= seq_slot_mode;
      slot_closing <= seq_slot_closing;
      slot_addr <= seq_slot_addr;
      slot_pair <= seq_slot_pair;
      slot_pending <= seq_slot_pending;
      slot_cfg_error <= seq_slot_cfg_error;
      slot_cfg_overrun <= seq_slot_cfg_overrun;
      slot_frame <= seq_slot_frame;
    end
  end

  // Take, leave or discard the FIFO head
  assign payload_slot = slot_valid && !slot_last && !slot_closing;

  always_comb begin
    take = 1'b0;
    discard = 1'b0;
    underflow = 1'b0;
    sof_error = 1'b0;
    sync_next = in_sync;
    if (!in_sync) begin
      if (payload_slot && slot_sof && head_valid && head_sof) begin
        take = 1'b1;
        sync_next = 1'b1;
      end
      // Discard in every cycle but those of a closing frame, also before the first slot
      if (head_valid && !head_sof && !(slot_valid && slot_closing)) begin
        discard = 1'b1;
      end
    end else if (payload_slot) begin
      if (!head_valid) begin
        underflow = 1'b1;
        sync_next = 1'b0;
      end else if (slot_sof && !head_sof) begin
        discard = 1'b1;
        sof_error = 1'b1;
        sync_next = 1'b0;
      end else if (!slot_sof && head_sof) begin
        sof_error = 1'b1;
        sync_next = 1'b0;
      end else begin
        take = 1'b1;
      end
    end
  end

  assign pop = take || discard;
  assign taken = take && slot_sof;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_sync <= 1'b0;
    end else begin
      in_sync <= sync_next;
    end
  end

endmodule
