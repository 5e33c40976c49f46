// Encoder slice

module fec_slice
  import fec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // The flow stitches the scan chains after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [SLICE_BUS-1:0]   row_data,
  input  logic                   row_valid,
  input  logic                   row_first,
  input  logic                   row_last,
  input  logic                   row_parity,
  input  logic [1:0]             row_mode,
  input  logic [SRAM_ADDR-1:0]   row_addr,
  input  logic                   row_pair,
  input  logic                   mem_rd_en,
  input  logic [1:0]             mem_rd_bank,
  input  logic [SRAM_ADDR-1:0]   mem_rd_addr,
  output logic [SLICE_BUS-1:0]   mem_word,
  input  logic [SLICE_BUS-1:0]   cross_chunk,
  output logic [SLICE_BUS-1:0]   check_chunk
);

  localparam int BANKS = 4;
  localparam int PARITIES = 2;

  logic                  reset_n;

  logic [SLICE_BUS-1:0]  row_data_q;
  logic                  row_valid_q;
  logic                  row_first_q;
  logic                  row_last_q;
  logic                  row_parity_q;
  logic [1:0]            row_mode_q;
  logic [SRAM_ADDR-1:0]  row_addr_q;
  logic                  row_pair_q;
  logic [SLICE_BUS-1:0]  cross_q;
  logic [SLICE_BUS-1:0]  payload_early_q;
  logic [SLICE_BUS-1:0]  payload_late_q;

  logic [SLICE_BUS-1:0]  check_next;
  logic                  update_valid_q;
  logic                  update_last_q;
  logic                  update_parity_q;
  logic [SRAM_ADDR-1:0]  update_addr_q;
  logic                  update_pair_q;
  logic                  check_ready;
  logic                  check_clk;

  logic [PARITIES-1:0]   check_load;
  logic [PARITIES-1:0]   check_issue;
  logic [PARITIES-1:0]   check_pending_q;
  logic [SLICE_BUS-1:0]  check_word [PARITIES];
  logic [SRAM_ADDR-1:0]  check_addr [PARITIES];
  logic                  check_pair [PARITIES];

  logic                  read_en_q;
  logic [1:0]            read_bank_q;
  logic [SRAM_ADDR-1:0]  read_addr_q;

  logic [BANKS-1:0]      read_hit;
  logic [BANKS-1:0]      payload_hit;
  logic [BANKS-1:0]      check_hit;
  logic [BANKS-1:0]      bank_enable;
  logic [BANKS-1:0]      bank_write_enable;
  logic [SRAM_ADDR-1:0]  bank_address [BANKS];
  logic [SRAM_WIDTH-1:0] bank_write_data [BANKS];
  logic [SRAM_WIDTH-1:0] bank_read_data [BANKS];

  logic [BANKS-1:0]      read_select_q;
  logic [SRAM_WIDTH-1:0] read_word;
  logic [SRAM_WIDTH-1:0] capture_q;

  // Register the reset (stage 3)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Tie off the scan chains
  assign scan_out = '0;

  // Register the row and cross chunk inputs
  always_ff @(posedge clk) begin
    row_data_q <= row_data;
    row_first_q <= row_first;
    row_last_q <= row_last;
    row_parity_q <= row_parity;
    row_addr_q <= row_addr;
    row_pair_q <= row_pair;
    cross_q <= cross_chunk;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid_q <= 1'b0;
      row_mode_q <= MODE_SC;
    end else begin
      row_valid_q <= row_valid;
      row_mode_q <= row_mode;
    end
  end

  // Delay the payload to the next slot of the same parity
  // Idle and check slots enter the delay as zero, so a slot with t = 0 finds no payload
  // without a mask in the data term stage.
  always_ff @(posedge clk) begin
    payload_early_q <= (row_valid_q && !row_last_q) ? row_data_q : '0;
    payload_late_q <= payload_early_q;
  end

  // Encode the four lanes
  for (genvar lane = 0; lane < SUBENCODERS; lane++) begin : gen_lane
    fec_subencoder u_subencoder (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .valid         (row_valid_q),
      .first         (row_first_q),
      .parity        (row_parity_q),
      .mode          (row_mode_q),
      .cross_chunk   (cross_q[lane*CHUNK +: CHUNK]),
      .payload_chunk (payload_late_q[lane*CHUNK +: CHUNK]),
      .state_next    (check_next[lane*CHUNK +: CHUNK])
    );
  end

  // Carry the slot into the update stage
  always_ff @(posedge clk) begin
    update_last_q <= row_last_q;
    update_parity_q <= row_parity_q;
    update_addr_q <= row_addr_q;
    update_pair_q <= row_pair_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= row_valid_q;
    end
  end

  // Register the check chunks
  assign check_ready = update_valid_q && update_last_q;

  fec_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_ready),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_chunk <= check_next;
  end

  // Hold one check word of each parity
  for (genvar parity = 0; parity < PARITIES; parity++) begin : gen_check
    logic                 word_clk;
    logic [SLICE_BUS-1:0] word_q;
    logic [SRAM_ADDR-1:0] addr_q;
    logic                 pair_q;

    assign check_load[parity] = check_ready && update_parity_q == 1'(parity);

    fec_clock_gate u_gate (
      .clk         (clk),
      .enable      (check_load[parity]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= check_next;
      addr_q <= update_addr_q;
      pair_q <= update_pair_q;
    end

    assign check_word[parity] = word_q;
    assign check_addr[parity] = addr_q;
    assign check_pair[parity] = pair_q;
    assign check_issue[parity] = check_hit[parity] || check_hit[parity + 2];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_pending_q <= '0;
    end else begin
      check_pending_q <= check_load | (check_pending_q & ~check_issue);
    end
  end

  // Register the read request
  always_ff @(posedge clk) begin
    read_bank_q <= mem_rd_bank;
    read_addr_q <= mem_rd_addr;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_en_q <= 1'b0;
    end else begin
      read_en_q <= mem_rd_en;
    end
  end

  // Drive the banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    localparam int PARITY = bank % 2;
    localparam int PAIR = bank / 2;

    logic                  access;
    logic                  access_clk;
    logic                  enable_q;
    logic                  write_enable_q;
    logic [SRAM_ADDR-1:0]  address_q;
    logic [SRAM_WIDTH-1:0] write_data_q;

    // Sort the requests
    // A read and a payload write never meet on one bank, so the check word takes the
    // cycles that both leave idle.
    assign read_hit[bank] = read_en_q && read_bank_q == 2'(bank);
    assign payload_hit[bank] = row_valid_q && !row_last_q && {row_pair_q, row_parity_q} == 2'(bank);
    assign check_hit[bank] = check_pending_q[PARITY] && check_pair[PARITY] == 1'(PAIR)
                             && !read_hit[bank] && !payload_hit[bank];
    assign access = read_hit[bank] || payload_hit[bank] || check_hit[bank];

    // Register the macro pins
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        enable_q <= 1'b0;
        write_enable_q <= 1'b0;
      end else begin
        enable_q <= access;
        write_enable_q <= payload_hit[bank] || check_hit[bank];
      end
    end

    fec_clock_gate u_gate (
      .clk         (clk),
      .enable      (access),
      .test_enable (scan_en),
      .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
      if (read_hit[bank]) begin
        address_q <= read_addr_q;
      end else if (payload_hit[bank]) begin
        address_q <= row_addr_q;
      end else begin
        address_q <= check_addr[PARITY];
      end
      write_data_q <= payload_hit[bank] ? row_data_q : check_word[PARITY];
    end

    assign bank_enable[bank] = enable_q;
    assign bank_write_enable[bank] = write_enable_q;
    assign bank_address[bank] = address_q;
    assign bank_write_data[bank] = write_data_q;
  end

  // Place the SRAM banks
  fec_sram_256x128 u_bank0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  fec_sram_256x128 u_bank1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  fec_sram_256x128 u_bank2 (
    .clk          (clk),
    .enable       (bank_enable[2]),
    .write_enable (bank_write_enable[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2])
  );

  fec_sram_256x128 u_bank3 (
    .clk          (clk),
    .enable       (bank_enable[3]),
    .write_enable (bank_write_enable[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3])
  );

  // Select the bank that was read
  // The macro drives X in a cycle after no read, so the select masks idle banks to zero.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select_q <= '0;
    end else begin
      read_select_q <= bank_enable & ~bank_write_enable;
    end
  end

  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_word |= {SRAM_WIDTH{read_select_q[bank]}} & bank_read_data[bank];
    end
  end

  // Register the read word
  always_ff @(posedge clk) begin
    capture_q <= read_word;
    mem_word <= capture_q;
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

  // Check the bank rules
  always @(posedge clk) begin
    if (checks_armed && reset_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!(read_hit[bank] && payload_hit[bank]))
          else $error("read and payload write on bank %0d in one cycle", bank);
      end
      assert (!(row_valid_q && row_first_q) || payload_late_q == '0)
        else $error("slot with t = 0 does not follow a check or idle slot of its parity");
      for (int parity = 0; parity < PARITIES; parity++) begin
        assert (!(check_load[parity] && check_pending_q[parity] && !check_issue[parity]))
          else $error("check word of parity %0d overwritten while pending", parity);
      end
    end
  end

endmodule
