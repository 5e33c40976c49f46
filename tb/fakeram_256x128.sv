// SRAM macro model for simulation

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];
  logic [255:0] written;
  integer cycles;

  // Judge reads only after the power-up cycles, in which a random start can access any word
  initial cycles = 0;

  always @(posedge clk) begin
    if (cycles < 64) begin
      cycles <= cycles + 1;
    end
  end
  logic [127:0] noise;

  // Model the output of an idle cycle as garbage, so that a design that uses it fails
  always_ff @(posedge clk) begin
    noise <= {noise[126:0], noise[127] ^ noise[125] ^ noise[100] ^ noise[98]} ^ 128'h1;
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      written[addr_in] <= 1'b1;
    end
    if (ce_in && !we_in) begin
      written[addr_in] <= 1'b0;
    end
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= noise;
    end
  end

  // Check that every read finds a word written since the last read of that address
  always_ff @(posedge clk) begin
    if (ce_in && !we_in && cycles >= 64) begin
      assert (written[addr_in]) else $error("fakeram_256x128: read of address %0d before it was written again", addr_in);
    end
  end

endmodule
