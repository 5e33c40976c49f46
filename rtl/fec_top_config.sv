// Configuration detector and cfg register stage

module fec_top_config
  import fec_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  word_valid,
  input  logic                  word_cfg,
  input  logic [1:0]            word_mode,
  input  logic [FRAME_BITS-1:0] word_frame,
  input  logic                  taken,
  output logic                  push,
  output logic                  cfg_packet,
  output logic [1:0]            cfg_mode,
  output logic [FRAME_BITS-1:0] cfg_frame,
  output logic                  cfg_taken
);

  logic packet;

  // Tell packets from payload words
  assign packet = word_valid && word_cfg;
  assign push = word_valid && !word_cfg;

  // Send packets and taken frames to the controller in one stage
  always_ff @(posedge clk) begin
    cfg_mode <= word_mode;
    cfg_frame <= word_frame;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_packet <= 1'b0;
      cfg_taken <= 1'b0;
    end else begin
      cfg_packet <= packet;
      cfg_taken <= taken;
    end
  end

endmodule
