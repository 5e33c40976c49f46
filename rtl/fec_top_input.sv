// Client input register

module fec_top_input
  import fec_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,
  input  logic [BUS-1:0] client_data,
  input  logic           client_valid,
  input  logic           client_sof,
  input  logic           client_cfg,
  input  logic           client_ready,
  output logic [BUS-1:0] word_data,
  output logic           word_valid,
  output logic           word_sof,
  output logic           word_cfg
);

  // Capture the client bus
  always_ff @(posedge clk) begin
    word_data <= client_data;
    word_sof <= client_sof;
    word_cfg <= client_cfg;
  end

  // Mark a transfer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= client_valid && client_ready;
    end
  end

endmodule
