// Dunlin-FEC remainder matrices

package fec_bch_pkg;

  import fec_pkg::*;

  // Row i of a matrix gives the input bits of output bit i
  typedef logic [CHUNK*CHUNK-1:0] matrix_t;

  // Multiply a remainder by x
  // Remainders are kept aligned to the check chunk, with coefficient i of p(x) on bit
  // 32 - r + i, so the top coefficient is always bit 31 whatever the mode.
  function automatic logic [CHUNK-1:0] times_x(logic [CHUNK-1:0] remainder, logic [1:0] mode);
    logic [CHUNK-1:0] feedback;
    feedback = CHUNK'(generator_of(mode) << (CHUNK - check_bits_of(mode)));
    if (remainder[CHUNK-1]) begin
      return (remainder << 1) ^ feedback;
    end
    return remainder << 1;
  endfunction

  // Build the matrix of v(x) * x^shift mod g(x)
  // An aligned input holds coefficient b - (32 - r) on bit b, and its bits below 32 - r
  // get empty columns.
  function automatic matrix_t remainder_matrix(logic [1:0] mode, int unsigned shift,
                                               bit aligned_input);
    matrix_t matrix;
    logic [CHUNK-1:0] column;
    int unsigned lowest;
    matrix = '0;
    lowest = aligned_input ? CHUNK - check_bits_of(mode) : 0;
    column = '0;
    column[CHUNK - check_bits_of(mode)] = 1'b1;
    for (int unsigned step = 0; step < shift; step++) begin
      column = times_x(column, mode);
    end
    for (int unsigned input_bit = lowest; input_bit < CHUNK; input_bit++) begin
      for (int output_bit = 0; output_bit < CHUNK; output_bit++) begin
        matrix[output_bit*CHUNK + input_bit] = column[output_bit];
      end
      column = times_x(column, mode);
    end
    return matrix;
  endfunction

  // Tap matrix of the state, S(t) * x^32
  function automatic matrix_t state_matrix(logic [1:0] mode);
    return remainder_matrix(mode, CHUNK, 1'b1);
  endfunction

  // Data matrix of the cross chunk, X(t) * x^(32(C-1) + r)
  function automatic matrix_t cross_matrix(logic [1:0] mode);
    return remainder_matrix(mode, CHUNK * (chunks_of(mode) - 1) + check_bits_of(mode), 1'b0);
  endfunction

  // Data matrix of the payload chunk, R(t-1) * x^r
  function automatic matrix_t payload_matrix(logic [1:0] mode);
    return remainder_matrix(mode, check_bits_of(mode), 1'b0);
  endfunction

  // Multiply a chunk by a constant matrix
  function automatic logic [CHUNK-1:0] multiply(matrix_t matrix, logic [CHUNK-1:0] value);
    logic [CHUNK-1:0] product;
    for (int output_bit = 0; output_bit < CHUNK; output_bit++) begin
      product[output_bit] = ^(matrix[output_bit*CHUNK +: CHUNK] & value);
    end
    return product;
  endfunction

endpackage
