// Payload delay line and coded output

module fec_top_output
  import fec_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,
  input  logic [BUS-1:0] payload,
  input  logic           slot_valid,
  input  logic           slot_sof,
  input  logic           slot_last,
  input  logic [1:0]     slot_mode,
  input  logic [BUS-1:0] check_chunk,
  output logic [BUS-1:0] coded_data,
  output logic           coded_valid,
  output logic           coded_sof,
  output logic [1:0]     coded_mode
);

  // The payload waits four cycles behind the row register for the check chunks
  localparam int DELAY = 4;

  typedef struct packed {
    logic       valid;
    logic       sof;
    logic       last;
    logic [1:0] mode;
  } control_t;

  logic [DELAY-1:0][BUS-1:0] payload_delay;
  control_t [DELAY:0]         control;
  logic [BUS-1:0] check;

  // Delay the payload
  always_ff @(posedge clk) begin
    payload_delay[0] <= payload;
    for (int stage = 1; stage < DELAY; stage++) begin
      payload_delay[stage] <= payload_delay[stage-1];
    end
  end

  // Delay the slot control alongside
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 0; stage <= DELAY; stage++) begin
        control[stage] <= '0;
      end
    end else begin
      control[0] <= '{valid: slot_valid, sof: slot_sof, last: slot_last, mode: slot_mode};
      for (int stage = 1; stage <= DELAY; stage++) begin
        control[stage] <= control[stage-1];
      end
    end
  end

  // Capture the check chunks from the slices
  always_ff @(posedge clk) begin
    check <= check_chunk;
  end

  // Insert the check chunks into the check slots
  always_ff @(posedge clk) begin
    if (!reset_n || !control[DELAY].valid) begin
      coded_data <= '0;
      coded_valid <= 1'b0;
      coded_sof <= 1'b0;
      coded_mode <= MODE_SC;
    end else begin
      coded_data <= control[DELAY].last ? check : payload_delay[DELAY-1];
      coded_valid <= 1'b1;
      coded_sof <= control[DELAY].sof;
      coded_mode <= control[DELAY].mode;
    end
  end

endmodule
