// Dunlin-FEC sequencer

module fec_seq
  import fec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // Scan insertion connects the chains after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   cfg_packet,
  input  logic [1:0]             cfg_mode,
  input  logic [FRAME_BITS-1:0]  cfg_frame,
  input  logic                   cfg_taken,
  output logic                   slot_valid,
  output logic                   slot_sof,
  output logic                   slot_first,
  output logic                   slot_last,
  output logic                   slot_parity,
  output logic [1:0]             slot_mode,
  output logic                   slot_closing,
  output logic [SRAM_ADDR-1:0]   slot_addr,
  output logic                   slot_pair,
  output logic                   slot_pending,
  output logic                   slot_cfg_error,
  output logic                   slot_cfg_overrun,
  output logic [FRAME_BITS-1:0]  slot_frame,
  output logic                   mem_rd_en,
  output logic [1:0]             mem_rd_bank,
  output logic [SRAM_ADDR-1:0]   mem_rd_addr,
  input  logic [BUS-1:0]         mem_word,
  output logic [BUS-1:0]         cross_chunk
);

  logic                 reset_n;
  logic                 slot_zero;
  logic [3:0]           slot_rotation;
  logic                 read_enable;
  logic                 read_parity;
  logic                 read_pair;
  logic [1:0]           read_mode;
  logic                 read_restart;
  logic                 read_step;
  logic [SRAM_ADDR-1:0] address_sc;
  logic [SRAM_ADDR-1:0] address_ci;
  logic [SRAM_ADDR-1:0] address_of;

  // Register the partition reset (stage 3)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Leave the chains to scan insertion
  assign scan_out = '0;

  fec_seq_control u_control (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .cfg_packet       (cfg_packet),
    .cfg_mode         (cfg_mode),
    .cfg_frame        (cfg_frame),
    .cfg_taken        (cfg_taken),
    .slot_valid       (slot_valid),
    .slot_sof         (slot_sof),
    .slot_first       (slot_first),
    .slot_last        (slot_last),
    .slot_parity      (slot_parity),
    .slot_mode        (slot_mode),
    .slot_closing     (slot_closing),
    .slot_addr        (slot_addr),
    .slot_pair        (slot_pair),
    .slot_zero        (slot_zero),
    .slot_rotation    (slot_rotation),
    .slot_pending     (slot_pending),
    .slot_cfg_error   (slot_cfg_error),
    .slot_cfg_overrun (slot_cfg_overrun),
    .slot_frame       (slot_frame),
    .read_enable      (read_enable),
    .read_parity      (read_parity),
    .read_pair        (read_pair),
    .read_mode        (read_mode),
    .read_restart     (read_restart),
    .read_step        (read_step)
  );

  fec_seq_address_sc u_address_sc (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .restart (read_restart),
    .step    (read_step),
    .address (address_sc)
  );

  fec_seq_address_ci u_address_ci (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .restart (read_restart),
    .step    (read_step),
    .address (address_ci)
  );

  fec_seq_address_of u_address_of (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .restart (read_restart),
    .step    (read_step),
    .address (address_of)
  );

  // Register the read for the slices
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_rd_en <= 1'b0;
      mem_rd_bank <= '0;
      mem_rd_addr <= '0;
    end else begin
      mem_rd_en <= read_enable;
      mem_rd_bank <= {read_pair, read_parity};
      case (read_mode)
        MODE_CI: mem_rd_addr <= address_ci;
        MODE_OF: mem_rd_addr <= address_of;
        default: mem_rd_addr <= address_sc;
      endcase
    end
  end

  fec_seq_crossbar u_crossbar (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .mem_word      (mem_word),
    .slot_valid    (slot_valid),
    .slot_parity   (slot_parity),
    .slot_zero     (slot_zero),
    .slot_rotation (slot_rotation),
    .cross_chunk   (cross_chunk)
  );

endmodule
