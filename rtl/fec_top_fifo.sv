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

  // Four words of lead plus three for the round trip of the registered client_ready
  localparam int DEPTH = 7;

  // A packed array keeps synthesis from inferring a memory with four gated write clocks
  logic [DEPTH-1:0][BUS-1:0] entry_data;
  logic [DEPTH-1:0] entry_sof;
  logic [2:0]       write_index;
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
      .enable      (push && write_index == 3'(entry)),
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
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index == 3'(DEPTH - 1) ? '0 : write_index + 3'd1;
      end
      count <= count_next;
    end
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

  // Check that a push always finds room
  always @(posedge clk) begin
    if (checks_armed && reset_n && push) begin
      assert (count != 3'(DEPTH)) else $error("fec_top_fifo: push into a full FIFO");
    end
  end

  // Offer room while at most six words are held, counting the one just accepted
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
  // Keep one read index for every 64 bits of the head, each updated like the others,
  // so that every copy is placed by its own part of the read mux and no select spans
  // the die. The keep attribute stops synthesis from merging the equal copies.
  localparam int GROUP_BITS = 64;

  assign head_valid = count != '0;

  for (genvar group = 0; group < BUS / GROUP_BITS; group++) begin : g_read
    (* keep *) logic [2:0] read_index;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_index <= '0;
      end else if (pop) begin
        read_index <= read_index == 3'(DEPTH - 1) ? '0 : read_index + 3'd1;
      end
    end

    assign head_data[group*GROUP_BITS +: GROUP_BITS] = entry_data[read_index][group*GROUP_BITS +: GROUP_BITS];

    if (group == 0) begin : g_sof
      assign head_sof = entry_sof[read_index];
    end
  end

endmodule
