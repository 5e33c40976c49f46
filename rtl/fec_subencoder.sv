// Sub-encoder of one lane

module fec_subencoder
  import fec_pkg::*;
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

  // Row i of a matrix gives the input bits of output bit i
  typedef logic [CHUNK*CHUNK-1:0] matrix_t;

  // Multiply a remainder by x
  // Remainders are kept aligned to the check chunk, with coefficient i of p(x) on bit
  // 32 - r + i, so the top coefficient is always bit 31 whatever the mode.
  function automatic logic [CHUNK-1:0] times_x(logic [CHUNK-1:0] remainder, logic [1:0] code);
    logic [CHUNK-1:0] feedback;
    feedback = CHUNK'(generator_of(code) << (CHUNK - check_bits_of(code)));
    if (remainder[CHUNK-1]) begin
      return (remainder << 1) ^ feedback;
    end
    return remainder << 1;
  endfunction

  // Build the matrix of v(x) * x^shift mod g(x)
  // An aligned input holds coefficient b - (32 - r) on bit b, and its bits below 32 - r
  // get empty columns.
  function automatic matrix_t remainder_matrix(logic [1:0] code, int unsigned shift,
                                               bit aligned_input);
    matrix_t matrix;
    logic [CHUNK-1:0] column;
    int unsigned lowest;
    matrix = '0;
    lowest = aligned_input ? CHUNK - check_bits_of(code) : 0;
    column = '0;
    column[CHUNK - check_bits_of(code)] = 1'b1;
    for (int unsigned step = 0; step < shift; step++) begin
      column = times_x(column, code);
    end
    for (int unsigned input_bit = lowest; input_bit < CHUNK; input_bit++) begin
      for (int output_bit = 0; output_bit < CHUNK; output_bit++) begin
        matrix[output_bit*CHUNK + input_bit] = column[output_bit];
      end
      column = times_x(column, code);
    end
    return matrix;
  endfunction

  // Tap matrix of the state, S(t) * x^32
  function automatic matrix_t state_matrix(logic [1:0] code);
    return remainder_matrix(code, CHUNK, 1'b1);
  endfunction

  // Data matrix of the cross chunk, X(t) * x^(32(C-1) + r)
  function automatic matrix_t cross_matrix(logic [1:0] code);
    return remainder_matrix(code, CHUNK * (chunks_of(code) - 1) + check_bits_of(code), 1'b0);
  endfunction

  // Data matrix of the payload chunk, R(t-1) * x^r
  function automatic matrix_t payload_matrix(logic [1:0] code);
    return remainder_matrix(code, check_bits_of(code), 1'b0);
  endfunction

  // Multiply a chunk by a constant matrix
  function automatic logic [CHUNK-1:0] multiply(matrix_t matrix, logic [CHUNK-1:0] value);
    logic [CHUNK-1:0] product;
    for (int output_bit = 0; output_bit < CHUNK; output_bit++) begin
      product[output_bit] = ^(matrix[output_bit*CHUNK +: CHUNK] & value);
    end
    return product;
  endfunction

  localparam matrix_t STATE_SC = state_matrix(MODE_SC);
  localparam matrix_t STATE_CI = state_matrix(MODE_CI);
  localparam matrix_t STATE_OF = state_matrix(MODE_OF);
  localparam matrix_t CROSS_SC = cross_matrix(MODE_SC);
  localparam matrix_t CROSS_CI = cross_matrix(MODE_CI);
  localparam matrix_t CROSS_OF = cross_matrix(MODE_OF);
  localparam matrix_t PAYLOAD_SC = payload_matrix(MODE_SC);
  localparam matrix_t PAYLOAD_CI = payload_matrix(MODE_CI);
  localparam matrix_t PAYLOAD_OF = payload_matrix(MODE_OF);

  logic [CHUNK-1:0] data_term;
  logic [CHUNK-1:0] data_term_q;
  logic             valid_q;
  logic             parity_q;
  logic [2:0]       tap_select_q;
  logic [CHUNK-1:0] state_recent;
  logic [CHUNK-1:0] state_older;
  logic             state_clk;

  // Form the data term
  always_comb begin
    case (mode)
      MODE_SC: data_term = multiply(CROSS_SC, cross_chunk) ^ multiply(PAYLOAD_SC, payload_chunk);
      MODE_CI: data_term = multiply(CROSS_CI, cross_chunk) ^ multiply(PAYLOAD_CI, payload_chunk);
      MODE_OF: data_term = multiply(CROSS_OF, cross_chunk) ^ multiply(PAYLOAD_OF, payload_chunk);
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
  // Slots alternate between the two parities, so the entry of this slot's codeword is
  // always the older one. Rotating the two entries keeps a read select out of the loop.
  assign state_next = data_term_q
                    ^ (({CHUNK{tap_select_q[0]}} & multiply(STATE_SC, state_older))
                    |  ({CHUNK{tap_select_q[1]}} & multiply(STATE_CI, state_older))
                    |  ({CHUNK{tap_select_q[2]}} & multiply(STATE_OF, state_older)));

  // Write the state file
  fec_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_recent <= state_next;
    state_older <= state_recent;
  end

  // Arm the checks once reset has acted, since a random power-up state can break them before.
  // Reset has acted when reset_n has been low for two cycles in a row, the minimum reset
  // length of the Dunlin-FEC specification (Reset). One low cycle is not enough: a random
  // power-up state of the reset registers ahead can give a single low cycle before the
  // chip's reset arrives, which clears the registers with a reset but not the two-cycle
  // data delays behind them.
  logic checks_armed;
  logic reset_low_q;

  initial checks_armed = 1'b0;
  initial reset_low_q = 1'b0;

  always @(posedge clk) begin
    reset_low_q <= !reset_n;
    if (!reset_n && reset_low_q) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that the parities alternate
  always @(posedge clk) begin
    if (checks_armed && reset_n && valid_q && valid) begin
      assert (parity != parity_q) else $error("two slots of one parity in a row");
    end
  end

endmodule
