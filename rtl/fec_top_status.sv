// Status registers

module fec_top_status
  import fec_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  in_sync,
  input  logic                  underflow,
  input  logic                  sof_error,
  input  logic                  slot_pending,
  input  logic                  slot_cfg_error,
  input  logic                  slot_cfg_overrun,
  input  logic [FRAME_BITS-1:0] slot_frame,
  output logic                  status_sync,
  output logic                  status_underflow,
  output logic                  status_sof_error,
  output logic                  status_cfg_error,
  output logic                  status_cfg_overrun,
  output logic                  status_pending,
  output logic [FRAME_BITS-1:0] status_frame
);

  // Follow the state and hold the error flags until reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_sync <= 1'b0;
      status_underflow <= 1'b0;
      status_sof_error <= 1'b0;
      status_cfg_error <= 1'b0;
      status_cfg_overrun <= 1'b0;
      status_pending <= 1'b0;
      status_frame <= '0;
    end else begin
      status_sync <= in_sync;
      status_underflow <= status_underflow || underflow;
      status_sof_error <= status_sof_error || sof_error;
      status_cfg_error <= status_cfg_error || slot_cfg_error;
      status_cfg_overrun <= status_cfg_overrun || slot_cfg_overrun;
      status_pending <= slot_pending;
      status_frame <= slot_frame;
    end
  end

endmodule
