// Sub-encoder of one lane

module fec_subencoder
  import fec_pkg::*;
  import fec_bch_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             valid,
  input  logic             first,
  input  logic             parity,
  input  logic [1:0]       mode,
  input  logic [CHUNK-1:0] cross_chunk,
  input  logic [CHUNK-1:0] payload_chunk,
  output logic [CHUNK-1:0] state_next
);

  localparam matrix_t STATE_SC = state_matrix(MODE_SC);
  localparam matrix_t STATE_CI = state_matrix(MODE_CI);
  localparam matrix_t STATE_OF = state_matrix(MODE_OF);
  localparam matrix_t CROSS_SC = cross_matrix(MODE_SC);
  localparam matrix_t CROSS_CI = cross_matrix(MODE_CI);
  localparam matrix_t CROSS_OF = cross_matrix(MODE_OF);
  localparam matrix_t PAYLOAD_SC = payload_matrix(MODE_SC);
  localparam matrix_t PAYLOAD_CI = payload_matrix(MODE_CI);
  localparam matrix_t PAYLOAD_OF = payload_matrix(MODE_OF);

  logic [CHUNK-1:0] payload_term;
  logic [CHUNK-1:0] data_term;
  logic [CHUNK-1:0] data_term_q;
  logic             valid_q;
  logic             parity_q;
  logic [2:0]       tap_select_q;
  logic [CHUNK-1:0] state;
  logic [CHUNK-1:0] state_even;
  logic [CHUNK-1:0] state_odd;
  logic             even_clk;
  logic             odd_clk;

  // Drop the payload at t = 0
  assign payload_term = first ? '0 : payload_chunk;

  // Form the data term
  always_comb begin
    case (mode)
      MODE_SC: data_term = multiply(CROSS_SC, cross_chunk) ^ multiply(PAYLOAD_SC, payload_term);
      MODE_CI: data_term = multiply(CROSS_CI, cross_chunk) ^ multiply(PAYLOAD_CI, payload_term);
      MODE_OF: data_term = multiply(CROSS_OF, cross_chunk) ^ multiply(PAYLOAD_OF, payload_term);
      default: data_term = '0;
    endcase
  end

  // Register the data term
  always_ff @(posedge clk) begin
    data_term_q <= data_term;
    parity_q <= parity;
  end

  // Register the taps
  // The taps stay closed at t = 0, so the state restarts from the data term alone.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      tap_select_q <= '0;
    end else begin
      valid_q <= valid;
      tap_select_q[0] <= !first && mode == MODE_SC;
      tap_select_q[1] <= !first && mode == MODE_CI;
      tap_select_q[2] <= !first && mode == MODE_OF;
    end
  end

  // Update the state
  assign state = parity_q ? state_odd : state_even;
  assign state_next = data_term_q
                    ^ (({CHUNK{tap_select_q[0]}} & multiply(STATE_SC, state))
                    |  ({CHUNK{tap_select_q[1]}} & multiply(STATE_CI, state))
                    |  ({CHUNK{tap_select_q[2]}} & multiply(STATE_OF, state)));

  // Write the state file
  fec_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (valid_q && !parity_q),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  fec_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (valid_q && parity_q),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    state_even <= state_next;
  end

  always_ff @(posedge odd_clk) begin
    state_odd <= state_next;
  end

endmodule
