// Pass-through

module fec_top_pass
  import fec_pkg::*;
(
  input  logic                  clk,
  input  logic [PASS_WIDTH-1:0] pass_in,
  output logic [PASS_WIDTH-1:0] pass_out
);

  logic [PASS_WIDTH-1:0] pass_south;

  // Register at the south edge, then at the north edge
  always_ff @(posedge clk) begin
    pass_south <= pass_in;
    pass_out <= pass_south;
  end

endmodule
