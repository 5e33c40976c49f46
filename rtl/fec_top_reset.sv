// Reset pipeline

module fec_top_reset
  import fec_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              reset_stage1,
  output logic              reset_stage2,
  output logic              reset_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              seq_rst_n
);

  // Register the chip reset (stage 1)
  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
  end

  // Give the top and every partition its own stage-2 register
  // The copies are kept apart, so that synthesis does not merge them into one driver
  // for the whole block.
  (* keep *) always_ff @(posedge clk) begin
    reset_stage2 <= reset_stage1;
  end

  (* keep *) always_ff @(posedge clk) begin
    seq_rst_n <= reset_stage1;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    (* keep *) always_ff @(posedge clk) begin
      slice_rst_n[slice] <= reset_stage1;
    end
  end

  // Register the top's own reset (stage 3)
  always_ff @(posedge clk) begin
    reset_n <= reset_stage2;
  end

endmodule
