// Dunlin-FEC encoder top level

module dunlin_fec
  import fec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BUS-1:0]         client_data,
  input  logic                   client_valid,
  input  logic                   client_sof,
  input  logic                   client_cfg,
  output logic                   client_ready,
  output logic [BUS-1:0]         coded_data,
  output logic                   coded_valid,
  output logic                   coded_sof,
  output logic [1:0]             coded_mode,
  input  logic [PASS_WIDTH-1:0]  pass_in,
  output logic [PASS_WIDTH-1:0]  pass_out,
  output logic                   status_sync,
  output logic                   status_underflow,
  output logic                   status_sof_error,
  output logic                   status_cfg_error,
  output logic                   status_cfg_overrun,
  output logic                   status_pending,
  output logic [FRAME_BITS-1:0]  status_frame,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset pipeline
  logic                  reset_stage1;
  logic                  reset_stage2;
  logic                  reset_n;
  logic [SLICES-1:0]     slice_rst_n;
  logic                  seq_rst_n;

  // Client input and packets
  logic [BUS-1:0]        word_data;
  logic                  word_valid;
  logic                  word_sof;
  logic                  word_cfg;
  logic                  push;
  logic                  cfg_packet;
  logic [1:0]            cfg_mode;
  logic [FRAME_BITS-1:0] cfg_frame;
  logic                  cfg_taken;

  // FIFO and synchronisation
  logic                  head_valid;
  logic                  head_sof;
  logic [BUS-1:0]        head_data;
  logic                  pop;
  logic                  take;
  logic                  taken;
  logic                  in_sync;
  logic                  underflow;
  logic                  sof_error;

  // Sequencer ports
  logic                  seq_slot_valid;
  logic                  seq_slot_sof;
  logic                  seq_slot_first;
  logic                  seq_slot_last;
  logic                  seq_slot_parity;
  logic [1:0]            seq_slot_mode;
  logic                  seq_slot_closing;
  logic [SRAM_ADDR-1:0]  seq_slot_addr;
  logic                  seq_slot_pair;
  logic                  seq_slot_pending;
  logic                  seq_slot_cfg_error;
  logic                  seq_slot_cfg_overrun;
  logic [FRAME_BITS-1:0] seq_slot_frame;
  logic                  mem_rd_en;
  logic [1:0]            mem_rd_bank;
  logic [SRAM_ADDR-1:0]  mem_rd_addr;
  logic [BUS-1:0]        mem_word;
  logic [BUS-1:0]        cross_chunk;

  // Slot input register
  logic                  slot_valid;
  logic                  slot_sof;
  logic                  slot_first;
  logic                  slot_last;
  logic                  slot_parity;
  logic [1:0]            slot_mode;
  logic [SRAM_ADDR-1:0]  slot_addr;
  logic                  slot_pair;
  logic                  slot_pending;
  logic                  slot_cfg_error;
  logic                  slot_cfg_overrun;
  logic [FRAME_BITS-1:0] slot_frame;

  // Slice ports
  logic [BUS-1:0]        row_data;
  logic [SLICES-1:0]     row_valid;
  logic [SLICES-1:0]     row_first;
  logic [SLICES-1:0]     row_last;
  logic [SLICES-1:0]     row_parity;
  logic [SLICES-1:0][1:0] row_mode;
  logic [SLICES-1:0][SRAM_ADDR-1:0] row_addr;
  logic [SLICES-1:0]     row_pair;
  logic [BUS-1:0]        check_chunk;

  // Scan chains between partitions
  logic [SCAN_CHAINS-1:0] chain_slice0;
  logic [SCAN_CHAINS-1:0] chain_slice1;
  logic [SCAN_CHAINS-1:0] chain_seq;
  logic [SCAN_CHAINS-1:0] chain_slice2;

  fec_top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_stage1 (reset_stage1),
    .reset_stage2 (reset_stage2),
    .reset_n      (reset_n),
    .slice_rst_n  (slice_rst_n),
    .seq_rst_n    (seq_rst_n)
  );

  fec_top_input u_input (
    .clk          (clk),
    .reset_n      (reset_n),
    .client_data  (client_data),
    .client_valid (client_valid),
    .client_sof   (client_sof),
    .client_cfg   (client_cfg),
    .client_ready (client_ready),
    .word_data    (word_data),
    .word_valid   (word_valid),
    .word_sof     (word_sof),
    .word_cfg     (word_cfg)
  );

  fec_top_config u_config (
    .clk        (clk),
    .reset_n    (reset_n),
    .word_valid (word_valid),
    .word_cfg   (word_cfg),
    .word_mode  (word_data[1:0]),
    .word_frame (word_data[31:16]),
    .taken      (taken),
    .push       (push),
    .cfg_packet (cfg_packet),
    .cfg_mode   (cfg_mode),
    .cfg_frame  (cfg_frame),
    .cfg_taken  (cfg_taken)
  );

  fec_top_fifo u_fifo (
    .clk          (clk),
    .reset_n      (reset_n),
    .reset_stage1 (reset_stage1),
    .reset_stage2 (reset_stage2),
    .scan_en      (scan_en),
    .push         (push),
    .push_data    (word_data),
    .push_sof     (word_sof),
    .pop          (pop),
    .client_valid (client_valid),
    .client_cfg   (client_cfg),
    .client_ready (client_ready),
    .head_valid   (head_valid),
    .head_sof     (head_sof),
    .head_data    (head_data)
  );

  fec_top_sync u_sync (
    .clk                  (clk),
    .reset_n              (reset_n),
    .seq_slot_valid       (seq_slot_valid),
    .seq_slot_sof         (seq_slot_sof),
    .seq_slot_first       (seq_slot_first),
    .seq_slot_last        (seq_slot_last),
    .seq_slot_parity      (seq_slot_parity),
    .seq_slot_mode        (seq_slot_mode),
    .seq_slot_closing     (seq_slot_closing),
    .seq_slot_addr        (seq_slot_addr),
    .seq_slot_pair        (seq_slot_pair),
    .seq_slot_pending     (seq_slot_pending),
    .seq_slot_cfg_error   (seq_slot_cfg_error),
    .seq_slot_cfg_overrun (seq_slot_cfg_overrun),
    .seq_slot_frame       (seq_slot_frame),
    .head_valid           (head_valid),
    .head_sof             (head_sof),
    .slot_valid           (slot_valid),
    .slot_sof             (slot_sof),
    .slot_first           (slot_first),
    .slot_last            (slot_last),
    .slot_parity          (slot_parity),
    .slot_mode            (slot_mode),
    .slot_addr            (slot_addr),
    .slot_pair            (slot_pair),
    .slot_pending         (slot_pending),
    .slot_cfg_error       (slot_cfg_error),
    .slot_cfg_overrun     (slot_cfg_overrun),
    .slot_frame           (slot_frame),
    .pop                  (pop),
    .take                 (take),
    .taken                (taken),
    .in_sync              (in_sync),
    .underflow            (underflow),
    .sof_error            (sof_error)
  );

  fec_top_row u_row (
    .clk         (clk),
    .reset_n     (reset_n),
    .take        (take),
    .head_data   (head_data),
    .slot_valid  (slot_valid),
    .slot_first  (slot_first),
    .slot_last   (slot_last),
    .slot_parity (slot_parity),
    .slot_mode   (slot_mode),
    .slot_addr   (slot_addr),
    .slot_pair   (slot_pair),
    .row_data    (row_data),
    .row_valid   (row_valid),
    .row_first   (row_first),
    .row_last    (row_last),
    .row_parity  (row_parity),
    .row_mode    (row_mode),
    .row_addr    (row_addr),
    .row_pair    (row_pair)
  );

  fec_top_output u_output (
    .clk         (clk),
    .reset_n     (reset_n),
    .payload     (row_data),
    .slot_valid  (slot_valid),
    .slot_sof    (slot_sof),
    .slot_last   (slot_last),
    .slot_mode   (slot_mode),
    .check_chunk (check_chunk),
    .coded_data  (coded_data),
    .coded_valid (coded_valid),
    .coded_sof   (coded_sof),
    .coded_mode  (coded_mode)
  );

  fec_top_status u_status (
    .clk                (clk),
    .reset_n            (reset_n),
    .in_sync            (in_sync),
    .underflow          (underflow),
    .sof_error          (sof_error),
    .slot_pending       (slot_pending),
    .slot_cfg_error     (slot_cfg_error),
    .slot_cfg_overrun   (slot_cfg_overrun),
    .slot_frame         (slot_frame),
    .status_sync        (status_sync),
    .status_underflow   (status_underflow),
    .status_sof_error   (status_sof_error),
    .status_cfg_error   (status_cfg_error),
    .status_cfg_overrun (status_cfg_overrun),
    .status_pending     (status_pending),
    .status_frame       (status_frame)
  );

  fec_top_pass u_pass (
    .clk      (clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  fec_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (chain_slice0),
    .row_data    (row_data[0*SLICE_BUS +: SLICE_BUS]),
    .row_valid   (row_valid[0]),
    .row_first   (row_first[0]),
    .row_last    (row_last[0]),
    .row_parity  (row_parity[0]),
    .row_mode    (row_mode[0]),
    .row_addr    (row_addr[0]),
    .row_pair    (row_pair[0]),
    .mem_rd_en   (mem_rd_en),
    .mem_rd_bank (mem_rd_bank),
    .mem_rd_addr (mem_rd_addr),
    .mem_word    (mem_word[0*SLICE_BUS +: SLICE_BUS]),
    .cross_chunk (cross_chunk[0*SLICE_BUS +: SLICE_BUS]),
    .check_chunk (check_chunk[0*SLICE_BUS +: SLICE_BUS])
  );

  fec_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (chain_slice0),
    .scan_out    (chain_slice1),
    .row_data    (row_data[1*SLICE_BUS +: SLICE_BUS]),
    .row_valid   (row_valid[1]),
    .row_first   (row_first[1]),
    .row_last    (row_last[1]),
    .row_parity  (row_parity[1]),
    .row_mode    (row_mode[1]),
    .row_addr    (row_addr[1]),
    .row_pair    (row_pair[1]),
    .mem_rd_en   (mem_rd_en),
    .mem_rd_bank (mem_rd_bank),
    .mem_rd_addr (mem_rd_addr),
    .mem_word    (mem_word[1*SLICE_BUS +: SLICE_BUS]),
    .cross_chunk (cross_chunk[1*SLICE_BUS +: SLICE_BUS]),
    .check_chunk (check_chunk[1*SLICE_BUS +: SLICE_BUS])
  );

  fec_seq u_seq (
    .clk              (clk),
    .rst_n            (seq_rst_n),
    .scan_en          (scan_en),
    .scan_in          (chain_slice1),
    .scan_out         (chain_seq),
    .cfg_packet       (cfg_packet),
    .cfg_mode         (cfg_mode),
    .cfg_frame        (cfg_frame),
    .cfg_taken        (cfg_taken),
    .slot_valid       (seq_slot_valid),
    .slot_sof         (seq_slot_sof),
    .slot_first       (seq_slot_first),
    .slot_last        (seq_slot_last),
    .slot_parity      (seq_slot_parity),
    .slot_mode        (seq_slot_mode),
    .slot_closing     (seq_slot_closing),
    .slot_addr        (seq_slot_addr),
    .slot_pair        (seq_slot_pair),
    .slot_pending     (seq_slot_pending),
    .slot_cfg_error   (seq_slot_cfg_error),
    .slot_cfg_overrun (seq_slot_cfg_overrun),
    .slot_frame       (seq_slot_frame),
    .mem_rd_en        (mem_rd_en),
    .mem_rd_bank      (mem_rd_bank),
    .mem_rd_addr      (mem_rd_addr),
    .mem_word         (mem_word),
    .cross_chunk      (cross_chunk)
  );

  fec_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (chain_seq),
    .scan_out    (chain_slice2),
    .row_data    (row_data[2*SLICE_BUS +: SLICE_BUS]),
    .row_valid   (row_valid[2]),
    .row_first   (row_first[2]),
    .row_last    (row_last[2]),
    .row_parity  (row_parity[2]),
    .row_mode    (row_mode[2]),
    .row_addr    (row_addr[2]),
    .row_pair    (row_pair[2]),
    .mem_rd_en   (mem_rd_en),
    .mem_rd_bank (mem_rd_bank),
    .mem_rd_addr (mem_rd_addr),
    .mem_word    (mem_word[2*SLICE_BUS +: SLICE_BUS]),
    .cross_chunk (cross_chunk[2*SLICE_BUS +: SLICE_BUS]),
    .check_chunk (check_chunk[2*SLICE_BUS +: SLICE_BUS])
  );

  fec_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (chain_slice2),
    .scan_out    (scan_out),
    .row_data    (row_data[3*SLICE_BUS +: SLICE_BUS]),
    .row_valid   (row_valid[3]),
    .row_first   (row_first[3]),
    .row_last    (row_last[3]),
    .row_parity  (row_parity[3]),
    .row_mode    (row_mode[3]),
    .row_addr    (row_addr[3]),
    .row_pair    (row_pair[3]),
    .mem_rd_en   (mem_rd_en),
    .mem_rd_bank (mem_rd_bank),
    .mem_rd_addr (mem_rd_addr),
    .mem_word    (mem_word[3*SLICE_BUS +: SLICE_BUS]),
    .cross_chunk (cross_chunk[3*SLICE_BUS +: SLICE_BUS]),
    .check_chunk (check_chunk[3*SLICE_BUS +: SLICE_BUS])
  );

endmodule
