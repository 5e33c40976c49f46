// Read address in column order, SC

module fec_seq_address_sc
  import fec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 restart,
  input  logic                 step,
  output logic [SRAM_ADDR-1:0] address
);

  logic       gated_clk;
  logic [3:0] column;
  logic [3:0] group;

  fec_clock_gate u_gate (
    .clk         (clk),
    .enable      (restart || step || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Walk the groups of one column, then move to the next column
  always_ff @(posedge gated_clk) begin
    if (!reset_n || restart) begin
      {column, group} <= '0;
    end else begin
      {column, group} <= {column, group} + 1'b1;
    end
  end

  assign address = {group, column};

endmodule
