// Mode controller and slot schedule

module fec_seq_control
  import fec_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  cfg_packet,
  input  logic [1:0]            cfg_mode,
  input  logic [FRAME_BITS-1:0] cfg_frame,
  input  logic                  cfg_taken,
  output logic                  slot_valid,
  output logic                  slot_sof,
  output logic                  slot_first,
  output logic                  slot_last,
  output logic                  slot_parity,
  output logic [1:0]            slot_mode,
  output logic                  slot_closing,
  output logic [SRAM_ADDR-1:0]  slot_addr,
  output logic                  slot_pair,
  output logic                  slot_zero,
  output logic [3:0]            slot_rotation,
  output logic                  slot_pending,
  output logic                  slot_cfg_error,
  output logic                  slot_cfg_overrun,
  output logic [FRAME_BITS-1:0] slot_frame,
  output logic                  read_enable,
  output logic                  read_parity,
  output logic                  read_pair,
  output logic [1:0]            read_mode,
  output logic                  read_restart,
  output logic                  read_step
);

  // The lead slot is eight cycles ahead of the slot register
  localparam int LEAD = 8;

  typedef struct packed {
    logic                 valid;
    logic                 sof;
    logic                 first;
    logic                 last;
    logic                 parity;
    logic [1:0]           mode;
    logic                 closing;
    logic [SRAM_ADDR-1:0] addr;
    logic                 pair;
    logic                 zero;
    logic [3:0]           rotation;
  } slot_t;

  logic                  packet;
  logic [1:0]            packet_mode;
  logic [FRAME_BITS-1:0] packet_frame;
  logic                  taken;

  logic [FRAME_BITS-1:0] frame_count;
  logic [FRAME_BITS-1:0] frame_now;
  logic [FRAME_BITS-1:0] distance;
  logic                  mode_bad;
  logic                  frame_bad;
  logic                  reject_error;
  logic                  reject_overrun;
  logic                  accept_change;

  logic                  pending;
  logic [1:0]            pending_mode;
  logic [FRAME_BITS-1:0] pending_frame;
  logic                  pending_clk;
  logic                  pending_done;

  logic [1:0]            mode;
  logic                  switching;
  logic                  started;
  logic [1:0]            next_mode;
  logic                  next_closing;
  logic                  next_zero;
  logic                  next_change;
  logic [1:0]            commit_mode;
  logic                  commit_closing;
  logic                  commit_zero;
  logic                  commit_change;
  logic                  commit;
  logic                  commit_clk;

  logic                  lead_valid;
  logic [3:0]            lead_group;
  logic [3:0]            lead_chunk;
  logic                  lead_parity;
  logic [1:0]            lead_mode;
  logic                  lead_closing;
  logic                  lead_zero;
  logic                  lead_change;
  logic                  lead_pair;
  logic [SRAM_ADDR-1:0]  lead_addr;
  logic [3:0]            last_chunk;
  logic                  frame_end;
  slot_t                 lead_slot;
  slot_t [LEAD-2:0]      delay;
  slot_t                 current;
  logic [LEAD-2:0]       change_delay;

  // Capture the packet and taken inputs
  always_ff @(posedge clk) begin
    packet <= cfg_packet;
    packet_mode <= cfg_mode;
    packet_frame <= cfg_frame;
    taken <= cfg_taken;
  end

  // Count client frames, a taken frame ahead of a packet in the same cycle
  assign frame_now = frame_count + FRAME_BITS'(taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_now;
    end
  end

  // Judge a packet in the order of the outcome table
  assign distance = packet_frame - frame_now;
  assign mode_bad = packet_mode == MODE_BAD;
  assign frame_bad = distance == '0 || distance[FRAME_BITS-1];
  assign reject_error = packet && (mode_bad || frame_bad);
  assign reject_overrun = packet && !mode_bad && !frame_bad && pending;
  assign accept_change = packet && !mode_bad && !frame_bad && !pending && packet_mode != mode;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_cfg_error <= 1'b0;
      slot_cfg_overrun <= 1'b0;
    end else begin
      slot_cfg_error <= reject_error;
      slot_cfg_overrun <= reject_overrun;
    end
  end

  // Hold a pending change until the first frame in its mode begins
  assign pending_done = delay[LEAD-2].valid && delay[LEAD-2].sof && change_delay[LEAD-2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else if (accept_change) begin
      pending <= 1'b1;
    end else if (pending_done) begin
      pending <= 1'b0;
    end
  end

  assign slot_pending = pending;
  assign slot_frame = frame_count;

  fec_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (accept_change || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!reset_n) begin
      pending_mode <= MODE_SC;
      pending_frame <= '0;
    end else begin
      pending_mode <= packet_mode;
      pending_frame <= packet_frame;
    end
  end

  // Decide the type and mode of the next frame
  always_comb begin
    commit_mode = mode;
    commit_closing = 1'b0;
    commit_zero = !started;
    commit_change = 1'b0;
    if (switching) begin
      commit_mode = pending_mode;
      commit_zero = 1'b1;
      commit_change = 1'b1;
    end else if (pending && frame_now == pending_frame) begin
      commit_closing = 1'b1;
    end
  end

  // Commit sixteen cycles before the frame begins
  assign last_chunk = 4'(chunks_of(lead_mode) - 1);
  assign commit = lead_group == last_chunk && lead_chunk == last_chunk - 4'd3 && !lead_parity;
  assign frame_end = lead_group == last_chunk && lead_chunk == last_chunk && lead_parity;

  fec_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!reset_n) begin
      mode <= MODE_SC;
      switching <= 1'b0;
      started <= 1'b0;
      next_mode <= MODE_SC;
      next_closing <= 1'b0;
      next_zero <= 1'b1;
      next_change <= 1'b0;
    end else begin
      mode <= commit_mode;
      switching <= commit_closing;
      started <= 1'b1;
      next_mode <= commit_mode;
      next_closing <= commit_closing;
      next_zero <= commit_zero;
      next_change <= commit_change;
    end
  end

  // Step the lead slot through the frame, group by group
  // Reset parks the lead slot at the commit point of an empty SC frame, so the first
  // frame is committed at once and reaches the slot register sixteen cycles later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lead_valid <= 1'b0;
      lead_group <= 4'd15;
      lead_chunk <= 4'd12;
      lead_parity <= 1'b0;
      lead_mode <= MODE_SC;
      lead_closing <= 1'b0;
      lead_zero <= 1'b1;
      lead_change <= 1'b0;
      lead_pair <= 1'b1;
      lead_addr <= '0;
    end else if (frame_end) begin
      lead_valid <= 1'b1;
      lead_group <= '0;
      lead_chunk <= '0;
      lead_parity <= 1'b0;
      lead_mode <= next_mode;
      lead_closing <= next_closing;
      lead_zero <= next_zero;
      lead_change <= next_change;
      lead_pair <= !lead_pair;
      lead_addr <= '0;
    end else begin
      lead_parity <= !lead_parity;
      if (lead_parity) begin
        lead_addr <= lead_addr + 1'b1;
        if (lead_chunk == last_chunk) begin
          lead_chunk <= '0;
          lead_group <= lead_group + 1'b1;
        end else begin
          lead_chunk <= lead_chunk + 1'b1;
        end
      end
    end
  end

  // Issue the read of the lead slot
  assign read_enable = lead_valid && !lead_zero;
  assign read_parity = lead_parity;
  assign read_pair = !lead_pair;
  assign read_mode = lead_mode;
  assign read_restart = frame_end;
  assign read_step = lead_parity && !frame_end;

  // Decode the lead slot
  always_comb begin
    lead_slot.valid = lead_valid;
    lead_slot.sof = lead_group == '0 && lead_chunk == '0 && !lead_parity;
    lead_slot.first = lead_chunk == '0;
    lead_slot.last = lead_chunk == last_chunk;
    lead_slot.parity = lead_parity;
    lead_slot.mode = lead_mode;
    lead_slot.closing = lead_closing;
    lead_slot.addr = lead_addr;
    lead_slot.pair = lead_pair;
    lead_slot.zero = lead_zero;
    lead_slot.rotation = lead_mode == MODE_CI ? lead_chunk : 4'd0;
  end

  // Delay the lead slot to the slot register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 0; stage < LEAD - 1; stage++) begin
        delay[stage] <= '0;
      end
      change_delay <= '0;
      current <= '0;
    end else begin
      delay[0] <= lead_slot;
      for (int stage = 1; stage < LEAD - 1; stage++) begin
        delay[stage] <= delay[stage-1];
      end
      change_delay <= {change_delay[LEAD-3:0], lead_change};
      current <= delay[LEAD-2];
    end
  end

  assign slot_valid = current.valid;
  assign slot_sof = current.sof;
  assign slot_first = current.first;
  assign slot_last = current.last;
  assign slot_parity = current.parity;
  assign slot_mode = current.mode;
  assign slot_closing = current.closing;
  assign slot_addr = current.addr;
  assign slot_pair = current.pair;
  assign slot_zero = current.zero;
  assign slot_rotation = current.rotation;

endmodule
