// Read address in diagonal order, CI

module fec_seq_address_ci
  import fec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 restart,
  input  logic                 step,
  output logic [SRAM_ADDR-1:0] address
);

  localparam logic [3:0] LAST = 4'd11;

  logic       gated_clk;
  logic [3:0] diagonal;
  logic [3:0] group;
  logic [3:0] chunk;

  fec_clock_gate u_gate (
    .clk         (clk),
    .enable      (restart || step || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Walk one wrapped diagonal, then start the next one at group 0
  // The address is kept as 12 * group + chunk, so a step adds 13, or 1 where the
  // chunk wraps from 11 to 0.
  always_ff @(posedge gated_clk) begin
    if (!reset_n || restart) begin
      diagonal <= '0;
      group <= '0;
      chunk <= '0;
      address <= '0;
    end else if (group == LAST) begin
      diagonal <= diagonal + 1'b1;
      group <= '0;
      chunk <= diagonal + 1'b1;
      address <= {4'd0, diagonal + 1'b1};
    end else if (chunk == LAST) begin
      group <= group + 1'b1;
      chunk <= '0;
      address <= address + 8'd1;
    end else begin
      group <= group + 1'b1;
      chunk <= chunk + 1'b1;
      address <= address + 8'd13;
    end
  end

endmodule
