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

// Client input register

module fec_top_input
  import fec_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,
  input  logic [BUS-1:0] client_data,
  input  logic           client_valid,
  input  logic           client_sof,
  input  logic           client_cfg,
  input  logic           client_ready,
  output logic [BUS-1:0] word_data,
  output logic           word_valid,
  output logic           word_sof,
  output logic           word_cfg
);

  // Capture the client bus
  always_ff @(posedge clk) begin
    word_data <= client_data;
    word_sof <= client_sof;
    word_cfg <= client_cfg;
  end

  // Mark a transfer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= client_valid && client_ready;
    end
  end

endmodule

// Configuration detector and cfg register stage

module fec_top_config
  import fec_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  word_valid,
  input  logic                  word_cfg,
  input  logic [1:0]            word_mode,
  input  logic [FRAME_BITS-1:0] word_frame,
  input  logic                  taken,
  output logic                  push,
  output logic                  cfg_packet,
  output logic [1:0]            cfg_mode,
  output logic [FRAME_BITS-1:0] cfg_frame,
  output logic                  cfg_taken
);

  logic packet;

  // Tell packets from payload words
  assign packet = word_valid && word_cfg;
  assign push = word_valid && !word_cfg;

  // Send packets and taken frames to the controller in one stage
  always_ff @(posedge clk) begin
    cfg_mode <= word_mode;
    cfg_frame <= word_frame;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_packet <= 1'b0;
      cfg_taken <= 1'b0;
    end else begin
      cfg_packet <= packet;
      cfg_taken <= taken;
    end
  end

endmodule

// Client FIFO

module fec_top_fifo
  import fec_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,
  input  logic           reset_stage1,
  input  logic           reset_stage2,
  input  logic           scan_en,
  input  logic           push,
  input  logic [BUS-1:0] push_data,
  input  logic           push_sof,
  input  logic           pop,
  input  logic           client_valid,
  input  logic           client_cfg,
  output logic           client_ready,
  output logic           head_valid,
  output logic           head_sof,
  output logic [BUS-1:0] head_data
);

  localparam int DEPTH = 4;

  // A packed array keeps synthesis from inferring a memory with four gated write clocks
  logic [DEPTH-1:0][BUS-1:0] entry_data;
  logic [DEPTH-1:0] entry_sof;
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             accepted;

  // Write a pushed word into its entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic           entry_clk;
    logic [BUS-1:0] data;
    logic           sof;

    fec_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
      sof <= push_sof;
    end

    assign entry_data[entry] = data;
    assign entry_sof[entry] = sof;
  end

  // Track the fill level
  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + 2'(push);
      read_index <= read_index + 2'(pop);
      count <= count_next;
    end
  end

  // Check that a push always finds room
  always_ff @(posedge clk) begin
    if (reset_n && push) begin
      assert (count != 3'(DEPTH)) else $error("fec_top_fifo: push into a full FIFO");
    end
  end

  // Offer room while at most three words are held, counting the one just accepted
  // client_ready is cleared from stage 1 and rises only once every stage is released,
  // so no transfer is accepted while the logic behind the port is in reset.
  assign accepted = client_valid && client_ready && !client_cfg;

  always_ff @(posedge clk) begin
    if (!reset_stage1) begin
      client_ready <= 1'b0;
    end else begin
      client_ready <= reset_stage2 && reset_n && count_next + 3'(accepted) <= 3'(DEPTH - 1);
    end
  end

  // Present the head
  assign head_valid = count != '0;
  assign head_sof = entry_sof[read_index];
  assign head_data = entry_data[read_index];

endmodule

// Slot input register and synchronisation

module fec_top_sync
  import fec_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  seq_slot_valid,
  input  logic                  seq_slot_sof,
  input  logic                  seq_slot_first,
  input  logic                  seq_slot_last,
  input  logic                  seq_slot_parity,
  input  logic [1:0]            seq_slot_mode,
  input  logic                  seq_slot_closing,
  input  logic [SRAM_ADDR-1:0]  seq_slot_addr,
  input  logic                  seq_slot_pair,
  input  logic                  seq_slot_pending,
  input  logic                  seq_slot_cfg_error,
  input  logic                  seq_slot_cfg_overrun,
  input  logic [FRAME_BITS-1:0] seq_slot_frame,
  input  logic                  head_valid,
  input  logic                  head_sof,
  output logic                  slot_valid,
  output logic                  slot_sof,
  output logic                  slot_first,
  output logic                  slot_last,
  output logic                  slot_parity,
  output logic [1:0]            slot_mode,
  output logic [SRAM_ADDR-1:0]  slot_addr,
  output logic                  slot_pair,
  output logic                  slot_pending,
  output logic                  slot_cfg_error,
  output logic                  slot_cfg_overrun,
  output logic [FRAME_BITS-1:0] slot_frame,
  output logic                  pop,
  output logic                  take,
  output logic                  taken,
  output logic                  in_sync,
  output logic                  underflow,
  output logic                  sof_error
);

  logic slot_closing;
  logic payload_slot;
  logic discard;
  logic sync_next;

  // Capture the slot from the sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
      slot_sof <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_parity <= 1'b0;
      slot_mode <= MODE_SC;
      slot_closing <= 1'b0;
      slot_addr <= '0;
      slot_pair <= 1'b0;
      slot_pending <= 1'b0;
      slot_cfg_error <= 1'b0;
      slot_cfg_overrun <= 1'b0;
      slot_frame <= '0;
    end else begin
      slot_valid <= seq_slot_valid;
      slot_sof <= seq_slot_sof;
      slot_first <= seq_slot_first;
      slot_last <= seq_slot_last;
      slot_parity <= seq_slot_parity;
      slot_mode <= seq_slot_mode;
      slot_closing <= seq_slot_closing;
      slot_addr <= seq_slot_addr;
      slot_pair <= seq_slot_pair;
      slot_pending <= seq_slot_pending;
      slot_cfg_error <= seq_slot_cfg_error;
      slot_cfg_overrun <= seq_slot_cfg_overrun;
      slot_frame <= seq_slot_frame;
    end
  end

  // Take, leave or discard the FIFO head
  assign payload_slot = slot_valid && !slot_last && !slot_closing;

  always_comb begin
    take = 1'b0;
    discard = 1'b0;
    underflow = 1'b0;
    sof_error = 1'b0;
    sync_next = in_sync;
    if (!in_sync) begin
      if (payload_slot && slot_sof && head_valid && head_sof) begin
        take = 1'b1;
        sync_next = 1'b1;
      end
      // Discard in every cycle but those of a closing frame, also before the first slot
      if (head_valid && !head_sof && !(slot_valid && slot_closing)) begin
        discard = 1'b1;
      end
    end else if (payload_slot) begin
      if (!head_valid) begin
        underflow = 1'b1;
        sync_next = 1'b0;
      end else if (slot_sof && !head_sof) begin
        discard = 1'b1;
        sof_error = 1'b1;
        sync_next = 1'b0;
      end else if (!slot_sof && head_sof) begin
        sof_error = 1'b1;
        sync_next = 1'b0;
      end else begin
        take = 1'b1;
      end
    end
  end

  assign pop = take || discard;
  assign taken = take && slot_sof;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_sync <= 1'b0;
    end else begin
      in_sync <= sync_next;
    end
  end

endmodule

// Slice row registers

module fec_top_row
  import fec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 take,
  input  logic [BUS-1:0]       head_data,
  input  logic                 slot_valid,
  input  logic                 slot_first,
  input  logic                 slot_last,
  input  logic                 slot_parity,
  input  logic [1:0]           slot_mode,
  input  logic [SRAM_ADDR-1:0] slot_addr,
  input  logic                 slot_pair,
  output logic [BUS-1:0]       row_data,
  output logic [SLICES-1:0]    row_valid,
  output logic [SLICES-1:0]    row_first,
  output logic [SLICES-1:0]    row_last,
  output logic [SLICES-1:0]    row_parity,
  output logic [SLICES-1:0][1:0] row_mode,
  output logic [SLICES-1:0][SRAM_ADDR-1:0] row_addr,
  output logic [SLICES-1:0]    row_pair
);

  // Pass the taken word, or zero
  always_ff @(posedge clk) begin
    row_data <= take ? head_data : '0;
  end

  // Give each slice its own copy of the slot control, kept apart in synthesis
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    (* keep *) always_ff @(posedge clk) begin
      if (!reset_n) begin
        row_valid[slice] <= 1'b0;
        row_first[slice] <= 1'b0;
        row_last[slice] <= 1'b0;
        row_parity[slice] <= 1'b0;
        row_mode[slice] <= MODE_SC;
        row_addr[slice] <= '0;
        row_pair[slice] <= 1'b0;
      end else begin
        row_valid[slice] <= slot_valid;
        row_first[slice] <= slot_first;
        row_last[slice] <= slot_last;
        row_parity[slice] <= slot_parity;
        row_mode[slice] <= slot_mode;
        row_addr[slice] <= slot_addr;
        row_pair[slice] <= slot_pair;
      end
    end
  end

endmodule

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

// Status registers

module fec_top_status
  import fec_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  in_sync,
  input  logic                  underflow,
  input  logic                  sof_error,
  input  logic                  slot_pending,
  input  logic                  slot_cfg_error,
  input  logic                  slot_cfg_overrun,
  input  logic [FRAME_BITS-1:0] slot_frame,
  output logic                  status_sync,
  output logic                  status_underflow,
  output logic                  status_sof_error,
  output logic                  status_cfg_error,
  output logic                  status_cfg_overrun,
  output logic                  status_pending,
  output logic [FRAME_BITS-1:0] status_frame
);

  // Follow the state and hold the error flags until reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_sync <= 1'b0;
      status_underflow <= 1'b0;
      status_sof_error <= 1'b0;
      status_cfg_error <= 1'b0;
      status_cfg_overrun <= 1'b0;
      status_pending <= 1'b0;
      status_frame <= '0;
    end else begin
      status_sync <= in_sync;
      status_underflow <= status_underflow || underflow;
      status_sof_error <= status_sof_error || sof_error;
      status_cfg_error <= status_cfg_error || slot_cfg_error;
      status_cfg_overrun <= status_cfg_overrun || slot_cfg_overrun;
      status_pending <= slot_pending;
      status_frame <= slot_frame;
    end
  end

endmodule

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
