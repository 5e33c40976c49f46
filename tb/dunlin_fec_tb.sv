// Dunlin-FEC top-level testbench

module dunlin_fec_tb;

  localparam int MODE_SC = 0;
  localparam int MODE_CI = 1;
  localparam int MODE_OF = 2;

  localparam int MAX_LINES = 16384;
  localparam int ERROR_PRINTS = 40;
  localparam int FLAG_LAG = 24;
  localparam int INITIAL_RESET = 8;

  // Event kinds, also the index of the sticky flag they set
  localparam int EV_UNDERFLOW = 0;
  localparam int EV_SOF_ERROR = 1;
  localparam int EV_EITHER = 2;
  localparam int EV_CFG_ERROR = 3;
  localparam int EV_OVERRUN = 4;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [511:0] client_data = '0;
  logic         client_valid = 1'b0;
  logic         client_sof = 1'b0;
  logic         client_cfg = 1'b0;
  wire          client_ready;
  wire  [511:0] coded_data;
  wire          coded_valid;
  wire          coded_sof;
  wire  [1:0]   coded_mode;
  logic [519:0] pass_in = '0;
  wire  [519:0] pass_out;
  wire          status_sync;
  wire          status_underflow;
  wire          status_sof_error;
  wire          status_cfg_error;
  wire          status_cfg_overrun;
  wire          status_pending;
  wire  [15:0]  status_frame;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  dunlin_fec dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .client_data        (client_data),
    .client_valid       (client_valid),
    .client_sof         (client_sof),
    .client_cfg         (client_cfg),
    .client_ready       (client_ready),
    .coded_data         (coded_data),
    .coded_valid        (coded_valid),
    .coded_sof          (coded_sof),
    .coded_mode         (coded_mode),
    .pass_in            (pass_in),
    .pass_out           (pass_out),
    .status_sync        (status_sync),
    .status_underflow   (status_underflow),
    .status_sof_error   (status_sof_error),
    .status_cfg_error   (status_cfg_error),
    .status_cfg_overrun (status_cfg_overrun),
    .status_pending     (status_pending),
    .status_frame       (status_frame),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Clock from +period_ns
  real period_ns = 0.941;
  int  high_ps = 470;
  int  low_ps = 471;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("NOTE: no +period_ns given, clocking at %0.3f ns", period_ns);
    high_ps = $rtoi(period_ns * 500.0);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // Mode geometry
  function automatic int chunks_of(int mode);
    case (mode)
      MODE_CI: return 12;
      MODE_OF: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int check_bits_of(int mode);
    case (mode)
      MODE_CI: return 30;
      MODE_OF: return 28;
      default: return 31;
    endcase
  endfunction

  function automatic longint unsigned generator_of(int mode);
    case (mode)
      MODE_CI: return 64'h50a9_1113;
      MODE_OF: return 64'h17a3_7d8b;
      default: return 64'hf1fb_3335;
    endcase
  endfunction

  function automatic int slots_of(int mode);
    return 2 * chunks_of(mode) * chunks_of(mode);
  endfunction

  function automatic int payload_of(int mode);
    return 2 * chunks_of(mode) * (chunks_of(mode) - 1);
  endfunction

  function automatic string mode_name(int mode);
    case (mode)
      MODE_SC: return "SC";
      MODE_CI: return "CI";
      MODE_OF: return "OF";
      default: return "invalid";
    endcase
  endfunction

  function automatic string mode_letter(int mode);
    case (mode)
      MODE_SC: return "S";
      MODE_CI: return "C";
      MODE_OF: return "O";
      default: return "?";
    endcase
  endfunction

  // GF(2) arithmetic
  function automatic longint unsigned clmul(longint unsigned a, longint unsigned b);
    longint unsigned product = 0;
    for (int i = 0; i < 64; i++)
      if (b[i]) product ^= a << i;
    return product;
  endfunction

  // Shift a remainder by x^32, add a chunk and reduce mod g
  function automatic logic [31:0] horner(logic [31:0] state, logic [31:0] chunk,
                                         longint unsigned generator, int degree);
    logic [63:0] value;
    value = {state, chunk};
    for (int b = 31 + degree; b >= degree; b--)
      if (value[b]) value ^= generator << (b - degree);
    return value[31:0];
  endfunction

  // Run state
  string   test_name = "";
  int      seed = 1;
  longint  cycle = 0;
  longint  watchdog_cycles = 60000;
  int      errors = 0;
  bit      finishing = 1'b0;

  task automatic error(string text);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR: cycle %0d: %s", cycle, text);
    else if (errors == ERROR_PRINTS + 1)
      $display("ERROR: further errors are counted but not printed");
  endtask

  task automatic finish_bench();
    finishing = 1'b1;
    if (errors == 0) begin
      $display("run %s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
    // hold the caller so that nothing prints after the verdict
    wait (!finishing);
  endtask

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int i = 0; i < 16; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  function automatic logic [519:0] random_pass();
    logic [519:0] word;
    for (int i = 0; i < 16; i++)
      word[32*i +: 32] = $urandom;
    word[519:512] = 8'($urandom);
    return word;
  endfunction

  // Client driver queue
  typedef struct packed {
    logic         gap;
    logic         cfg;
    logic         sof;
    logic [511:0] data;
  } item_t;

  item_t  drive_queue[$];
  bit     held = 1'b0;
  int     gap_percent = 0;
  int     idle_left = 0;
  int     words_queued = 0;

  task automatic push_words(int count, bit first_sof);
    item_t item;
    for (int i = 0; i < count; i++) begin
      item.gap = 1'b0;
      item.cfg = 1'b0;
      item.sof = first_sof && i == 0;
      item.data = random_word();
      // keep payload words non-zero so that a zero fill can never pass as data
      if (item.data == '0) item.data[0] = 1'b1;
      drive_queue.push_back(item);
    end
    words_queued += count;
  endtask

  task automatic push_packet(int mode, int frame, bit sof_bit);
    item_t item;
    item.gap = 1'b0;
    item.cfg = 1'b1;
    item.sof = sof_bit;
    item.data = random_word();
    item.data[1:0] = 2'(mode);
    item.data[31:16] = 16'(frame);
    drive_queue.push_back(item);
  endtask

  task automatic push_gap(int cycles);
    item_t item;
    item.gap = 1'b1;
    item.cfg = 1'b0;
    item.sof = 1'b0;
    item.data = 512'(cycles);
    drive_queue.push_back(item);
  endtask

  // Reset bookkeeping
  longint reset_at = 0;
  int     reset_length = INITIAL_RESET;
  logic [511:0] poison[$];
  longint valid_rise_offset[$];

  // Client stream of the current reset epoch
  logic [511:0] stream_data[$];
  bit           stream_sof[$];
  longint       stream_cycle[$];
  int           stream_pos = 0;
  int           sof_sent = 0;

  // Mode controller reference
  int     current_mode = MODE_SC;
  bit     pending_valid = 1'b0;
  int     pending_mode = MODE_SC;
  int     pending_frame = 0;
  longint pending_cycle = 0;
  bit     after_closing = 1'b0;
  int     frames_taken = 0;
  bit     in_sync = 1'b0;

  // Events that set sticky flags
  typedef struct {
    int     kind;
    longint at;
    bit     required;
  } event_t;

  event_t events[$];
  longint flag_rise[5];
  bit     flag_fell[5];

  task automatic add_event(int kind, longint at, bit required);
    event_t item;
    item.kind = kind;
    item.at = at;
    item.required = required;
    events.push_back(item);
  endtask

  // Packet outcomes
  localparam int OUT_ERROR = 0;
  localparam int OUT_OVERRUN = 1;
  localparam int OUT_SAME = 2;
  localparam int OUT_CHANGE = 3;

  // Packets wait until the takes around them are seen on coded_data
  typedef struct {
    logic [511:0] data;
    longint       at;
    int           ahead;
  } packet_t;

  packet_t packet_queue[$];
  longint  take_cycle[$];
  longint  pending_end = -1000;
  longint  pending_fall_check = -1;
  longint  pending_fell_at = -1;
  logic    pending_seen = 1'b0;
  longint  last_packet_at = -1;
  int      last_outcome = -1;

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUT_ERROR:   return "rejected, status_cfg_error";
      OUT_OVERRUN: return "rejected, a change is pending";
      OUT_SAME:    return "accepted, mode unchanged";
      default:     return "accepted, change pending";
    endcase
  endfunction

  function automatic int packet_outcome(int mode, int frame, int next, bit pending);
    int distance;
    distance = (frame - next) & 16'hffff;
    if (mode == 3 || distance == 0 || distance >= 32768) return OUT_ERROR;
    if (pending) return OUT_OVERRUN;
    if (mode == current_mode) return OUT_SAME;
    return OUT_CHANGE;
  endfunction

  function automatic int takes_until(longint limit, int ahead);
    int count;
    count = 0;
    foreach (take_cycle[i])
      if (take_cycle[i] <= limit) count++;
    return count < ahead ? count : ahead;
  endfunction

  function automatic bit flag_rose_for(int flag, longint at);
    return flag_rise[flag] >= at - 2 && flag_rise[flag] <= at + FLAG_LAG;
  endfunction

  // Judge the oldest packet, or leave done low to wait
  task automatic judge_packet(packet_t packet, output bit done);
    int mode;
    int frame;
    int next_low;
    int next_high;
    bit pending_low;
    bit pending_high;
    bit possible[4];
    int choice;
    int count;
    string how;
    mode = int'(packet.data[1:0]);
    frame = int'(packet.data[31:16]);

    // Takes and the start of a new mode near the packet may reach the controller either side of it
    next_low = takes_until(packet.at - 2, packet.ahead);
    next_high = takes_until(packet.at + 3, packet.ahead);
    if (pending_valid || pending_end >= packet.at + 6) begin
      pending_low = 1'b1;
      pending_high = 1'b1;
    end else if (pending_end >= packet.at - 1) begin
      pending_low = 1'b0;
      pending_high = 1'b1;
    end else begin
      pending_low = 1'b0;
      pending_high = 1'b0;
    end

    foreach (possible[i]) possible[i] = 1'b0;
    possible[packet_outcome(mode, frame, next_low, pending_low)] = 1'b1;
    possible[packet_outcome(mode, frame, next_low, pending_high)] = 1'b1;
    possible[packet_outcome(mode, frame, next_high, pending_low)] = 1'b1;
    possible[packet_outcome(mode, frame, next_high, pending_high)] = 1'b1;
    count = 0;
    choice = OUT_ERROR;
    foreach (possible[i])
      if (possible[i]) begin
        count++;
        choice = i;
      end

    done = 1'b0;
    how = "";
    if (count > 1) begin
      if (cycle < packet.at + FLAG_LAG) return;
      // Take the outcome that the status outputs show
      if (possible[OUT_CHANGE] && status_pending === 1'b1)
        choice = OUT_CHANGE;
      else if (possible[OUT_ERROR] && flag_rose_for(EV_CFG_ERROR, packet.at))
        choice = OUT_ERROR;
      else if (possible[OUT_OVERRUN] && flag_rose_for(EV_OVERRUN, packet.at))
        choice = OUT_OVERRUN;
      else if (possible[OUT_SAME])
        choice = OUT_SAME;
      else begin
        error($sformatf("packet of cycle %0d: none of its possible outcomes shows on the status outputs",
                        packet.at));
        choice = possible[OUT_ERROR] ? OUT_ERROR : OUT_OVERRUN;
      end
      how = ", either outcome allowed, seen on the status outputs";
    end

    case (choice)
      OUT_ERROR:   add_event(EV_CFG_ERROR, packet.at, 1'b1);
      OUT_OVERRUN: add_event(EV_OVERRUN, packet.at, 1'b1);
      OUT_CHANGE: begin
        pending_valid = 1'b1;
        pending_mode = mode;
        pending_frame = frame;
        pending_cycle = packet.at;
      end
      default: ;
    endcase
    last_outcome = choice;
    $display("%0d: packet mode %0d for client frame %0d (next %0d to %0d): %s%s",
             packet.at, mode, frame, next_low, next_high, outcome_name(choice), how);
    done = 1'b1;
  endtask

  task automatic judge_packets();
    bit done;
    done = 1'b1;
    while (done && packet_queue.size() != 0 && cycle >= packet_queue[0].at + 12) begin
      judge_packet(packet_queue[0], done);
      if (done) void'(packet_queue.pop_front());
    end
  endtask

  task automatic accept(item_t item);
    packet_t packet;
    if (cycle < reset_at + 2) begin
      // taken in the first two cycles of reset, so reset discards it
      if (!item.cfg) poison.push_back(item.data);
      $display("%0d: transfer in reset cycle %0d, to be discarded", cycle, cycle - reset_at);
    end else if (cycle <= reset_at + reset_length + 3) begin
      error("transfer accepted while the block is in reset");
      if (!item.cfg) poison.push_back(item.data);
    end else if (item.cfg) begin
      packet.data = item.data;
      packet.at = cycle;
      packet.ahead = sof_sent;
      packet_queue.push_back(packet);
      last_packet_at = cycle;
    end else begin
      stream_data.push_back(item.data);
      stream_sof.push_back(item.sof);
      stream_cycle.push_back(cycle);
      if (item.sof) sof_sent++;
    end
  endtask

  // Coded frame being received
  logic [511:0] frame_words[0:511];
  bit     frame_open = 1'b0;
  int     frame_fill = 0;
  int     frame_mode = MODE_SC;
  longint frame_start = 0;
  bit     frame_closing = 1'b0;
  longint frame_mid = 0;
  logic   mid_sync = 1'b0;
  logic [15:0] mid_frame_number = '0;
  bit     valid_seen = 1'b0;
  bit     expect_sof = 1'b0;
  int     frames_done = 0;
  longint analysed_until = 0;
  bit     previous_closing = 1'b0;

  // Rows of the current and the previous frame
  logic [31:0] rows[0:511][0:15];
  logic [31:0] previous_rows[0:511][0:15];
  logic [31:0] transposed[0:511][0:15];
  bit     previous_valid = 1'b0;
  int     previous_mode = MODE_SC;

  logic [511:0] payload_words[0:479];
  longint payload_cycle[0:479];

  // Frame record for the throughput figure and the mode checks
  longint carried_start[$];
  int     carried_slots[$];
  string  carried_modes = "";
  int     closing_frames = 0;
  int     truncated_frames = 0;
  int     cut_clients[$];

  // Expected coded words
  logic [519:0] stimulus[0:MAX_LINES-1];
  logic [519:0] expected[0:MAX_LINES-1];
  int     stimulus_lines = 0;
  int     expected_lines = 0;
  bit     vectors_on = 1'b0;
  bit     vectors_active = 1'b0;
  int     vector_index = 0;
  int     vector_errors = 0;

  logic [519:0] pass_history[0:3];

  // Syndrome of every row codeword
  task automatic check_syndromes(bit use_previous);
    int chunks;
    int width;
    int degree;
    int zeros;
    int bad;
    int column;
    longint unsigned generator;
    logic [31:0] state;
    logic [31:0] cross_part;
    chunks = chunks_of(frame_mode);
    width = 32 * chunks;
    degree = check_bits_of(frame_mode);
    zeros = 32 - degree;
    generator = generator_of(frame_mode);
    bad = 0;

    // transposed[column][t] bit i is row 32t + i of the previous frame
    if (use_previous)
      for (int row = 0; row < width; row++)
        for (int col = 0; col < width; col++)
          transposed[col][row / 32][row % 32] = previous_rows[row][col / 32][col % 32];

    for (int row = 0; row < width; row++) begin
      state = '0;
      if (use_previous)
        for (int t = 0; t < chunks; t++) begin
          if (frame_mode == MODE_CI)
            column = 32 * (((row / 32) + t) % chunks) + (((row % 32) + t) % 32);
          else
            column = row;
          cross_part = transposed[column][t];
          state = horner(state, cross_part, generator, degree);
        end
      for (int c = 0; c < chunks; c++)
        state = horner(state, rows[row][c], generator, degree);
      if (state != '0 || (rows[row][chunks-1] & ((32'd1 << zeros) - 1)) != '0) begin
        bad++;
        if (bad <= 3)
          error($sformatf("frame %0d (%s, from cycle %0d) row %0d: syndrome %h, check chunk %h",
                          frames_done, mode_name(frame_mode), frame_start, row, state,
                          rows[row][chunks-1]));
      end
    end
    if (bad > 3)
      error($sformatf("frame %0d: %0d rows in all fail the syndrome check", frames_done, bad));
  endtask

  task automatic expect_zero_payload(int from, int payload, string why);
    for (int j = from; j < payload; j++)
      if (payload_words[j] != '0) begin
        error($sformatf("frame %0d payload slot %0d (cycle %0d) should be zero (%s) but is %h",
                        frames_done, j, payload_cycle[j], why, payload_words[j]));
        return;
      end
  endtask

  // Client word at a FIFO take, 2 if surely there, 0 if surely not yet accepted, 1 if either
  function automatic int availability(int index, longint take);
    if (index >= stream_data.size()) return 0;
    if (stream_cycle[index] + 4 <= take) return 2;
    if (stream_cycle[index] > take) return 0;
    return 1;
  endfunction

  // Sync changes inside the current frame, for the status_sync check
  longint sync_change_at[$];
  bit     sync_change_to[$];
  bit     sync_at_start = 1'b0;

  task automatic lose_sync(longint at);
    in_sync = 1'b0;
    sync_change_at.push_back(at);
    sync_change_to.push_back(1'b0);
  endtask

  // Payload-order check: match the frame's payload slots against the client stream
  task automatic consume(int payload, output int carried, output int cut);
    longint take;
    int     head;
    int     found;
    int     state;
    carried = -1;
    cut = -1;
    take = payload_cycle[0] - 6;

    if (in_sync) begin
      state = availability(stream_pos, take);
      if (state == 2 && !stream_sof[stream_pos]) begin
        add_event(EV_SOF_ERROR, take, 1'b1);
        stream_pos++;
        lose_sync(take);
        cut = 0;
        expect_zero_payload(0, payload, "payload slot 0 discards a word without client_sof");
        return;
      end
      if (state == 0) begin
        add_event(EV_UNDERFLOW, take, 1'b1);
        lose_sync(take);
        cut = 0;
        expect_zero_payload(0, payload, "FIFO empty at payload slot 0");
        return;
      end
      if (state == 1 && !(stream_sof[stream_pos] && payload_words[0] == stream_data[stream_pos])) begin
        add_event(stream_sof[stream_pos] ? EV_UNDERFLOW : EV_EITHER, take, 1'b0);
        lose_sync(take);
        cut = 0;
        expect_zero_payload(0, payload, "FIFO empty or head without client_sof at payload slot 0");
        return;
      end
      head = stream_pos;
    end else begin
      head = stream_pos;
      while (head < stream_data.size() && !stream_sof[head]) head++;
      if (payload_words[0] == '0) begin
        if (head < stream_data.size() && !previous_closing &&
            stream_cycle[head] + 4 + (head - stream_pos) <= take)
          error($sformatf("frame %0d: client frame %0d (accepted in cycle %0d) was at the FIFO head at payload slot 0 but not taken",
                          frames_done, frames_taken, stream_cycle[head]));
        expect_zero_payload(0, payload, "hunting");
        return;
      end
      if (head >= stream_data.size() || payload_words[0] != stream_data[head]) begin
        found = -1;
        foreach (stream_data[i])
          if (stream_data[i] == payload_words[0]) found = i;
        error($sformatf("frame %0d payload slot 0 (cycle %0d) is not the first word of client frame %0d: got %h, client word index %0d",
                        frames_done, payload_cycle[0], frames_taken, payload_words[0], found));
        return;
      end
    end

    if (payload_words[0] != stream_data[head]) begin
      error($sformatf("frame %0d payload slot 0 (cycle %0d): client frame %0d was waiting but the slot holds %h",
                      frames_done, payload_cycle[0], frames_taken, payload_words[0]));
      return;
    end
    if (payload_cycle[0] < stream_cycle[head] + 6)
      error($sformatf("frame %0d: payload slot 0 on the output in cycle %0d, word accepted in cycle %0d",
                      frames_done, payload_cycle[0], stream_cycle[head]));
    carried = frames_taken;
    if (take_cycle.size() <= carried || take_cycle[carried] != take)
      error($sformatf("frame %0d: the take of client frame %0d was not noted at payload slot 0",
                      frames_done, carried));
    frames_taken++;
    if (!in_sync) begin
      sync_change_at.push_back(take);
      sync_change_to.push_back(1'b1);
    end
    in_sync = 1'b1;
    stream_pos = head + 1;

    for (int j = 1; j < payload; j++) begin
      take = payload_cycle[j] - 6;
      state = availability(stream_pos, take);
      if (state != 0 && stream_sof[stream_pos]) begin
        add_event(state == 2 ? EV_SOF_ERROR : EV_EITHER, take, state == 2);
        lose_sync(take);
        cut = j;
        expect_zero_payload(j, payload, "client_sof in a later payload slot");
        return;
      end
      if (state != 0 && payload_words[j] == stream_data[stream_pos]) begin
        if (payload_cycle[j] < stream_cycle[stream_pos] + 6)
          error($sformatf("frame %0d payload slot %0d on the output in cycle %0d, word accepted in cycle %0d",
                          frames_done, j, payload_cycle[j], stream_cycle[stream_pos]));
        stream_pos++;
        continue;
      end
      if (state == 2) begin
        error($sformatf("frame %0d payload slot %0d (cycle %0d): expected client word %0d %h, got %h",
                        frames_done, j, payload_cycle[j], stream_pos, stream_data[stream_pos],
                        payload_words[j]));
        lose_sync(take);
        cut = j;
        return;
      end
      if (payload_words[j] != '0)
        error($sformatf("frame %0d payload slot %0d (cycle %0d) holds %h, which is not the next client word",
                        frames_done, j, payload_cycle[j], payload_words[j]));
      add_event(EV_UNDERFLOW, take, state == 0);
      lose_sync(take);
      cut = j;
      expect_zero_payload(j, payload, "underflow");
      return;
    end
  endtask

  task automatic start_frame();
    int expected_mode;
    int head;
    frame_open = 1'b1;
    frame_fill = 0;
    frame_mode = int'(coded_mode);
    frame_start = cycle;
    frame_closing = 1'b0;
    if (frame_mode == 3) begin
      error("coded_mode is 3 at a frame start");
      frame_mode = MODE_SC;
    end

    // Closing frame after the frame that took client frame N - 1, then the new mode
    if (after_closing) begin
      current_mode = pending_mode;
      pending_valid = 1'b0;
      after_closing = 1'b0;
      pending_end = cycle - 7;
      pending_fall_check = cycle - 7 + FLAG_LAG;
    end else if (pending_valid && frames_taken == pending_frame) begin
      if (pending_cycle > cycle - 40)
        $display("NOTE: cycle %0d: packet of cycle %0d is close to the commit point", cycle, pending_cycle);
      frame_closing = 1'b1;
      after_closing = 1'b1;
    end
    // Note the take of a client frame as soon as payload slot 0 shows it, for the packet judge
    if (!frame_closing) begin
      head = stream_pos;
      if (!in_sync)
        while (head < stream_data.size() && !stream_sof[head]) head++;
      if (head < stream_data.size() && stream_sof[head] && coded_data == stream_data[head])
        take_cycle.push_back(cycle - 6);
    end

    expected_mode = current_mode;
    if (frame_mode != expected_mode)
      error($sformatf("frame %0d starts in mode %s, expected %s%s", frames_done,
                      mode_name(frame_mode), mode_name(expected_mode),
                      frame_closing ? " (closing frame)" : ""));
  endtask

  task automatic compare_vectors(int slots);
    logic [519:0] word;
    for (int s = 0; s < slots; s++) begin
      if (vector_index >= expected_lines) begin
        error($sformatf("frame %0d runs past the end of the expected coded words", frames_done));
        vectors_active = 1'b0;
        return;
      end
      word = {5'b0, 2'(frame_mode), s == 0, frame_words[s]};
      if (word != expected[vector_index]) begin
        vector_errors++;
        if (vector_errors <= 8)
          for (int lane = 0; lane < 16; lane++)
            if (word[32*lane +: 32] != expected[vector_index][32*lane +: 32] || lane == 15) begin
              error($sformatf("coded word %0d (cycle %0d, slot %0d) lane %0d: expected flags %h data %h, got flags %h data %h",
                              vector_index, frame_start + s, s, lane,
                              expected[vector_index][519:512], expected[vector_index][32*lane +: 32],
                              word[519:512], word[32*lane +: 32]));
              break;
            end
      end
      vector_index++;
    end
  endtask

  task automatic analyse_frame();
    int chunks;
    int slots;
    int payload;
    int m;
    int t;
    int e;
    int j;
    int carried;
    int cut;
    bit use_previous;
    bit expected_sync;
    bit skip;
    string what;
    chunks = chunks_of(frame_mode);
    slots = slots_of(frame_mode);
    payload = payload_of(frame_mode);
    use_previous = previous_valid && previous_mode == frame_mode;

    // Scatter the slots into rows and gather the payload slots
    j = 0;
    for (int s = 0; s < slots; s++) begin
      m = s / (2 * chunks);
      t = (s % (2 * chunks)) / 2;
      e = s % 2;
      for (int k = 0; k < 16; k++)
        rows[32*m + 2*k + e][t] = frame_words[s][32*k +: 32];
      if (t < chunks - 1) begin
        payload_words[j] = frame_words[s];
        payload_cycle[j] = frame_start + s;
        j++;
      end
    end

    check_syndromes(use_previous);

    foreach (poison[i])
      for (int p = 0; p < payload; p++)
        if (payload_words[p] == poison[i])
          error($sformatf("frame %0d payload slot %0d carries a word that reset should have discarded",
                          frames_done, p));

    sync_at_start = in_sync;
    sync_change_at.delete();
    sync_change_to.delete();
    carried = -1;
    cut = -1;
    if (frame_closing) begin
      closing_frames++;
      expect_zero_payload(0, payload, "closing frame");
      what = "closing frame";
    end else begin
      consume(payload, carried, cut);
      if (carried >= 0) begin
        carried_start.push_back(frame_start);
        carried_slots.push_back(slots);
        carried_modes = {carried_modes, mode_letter(frame_mode)};
        what = $sformatf("client frame %0d", carried);
        if (vectors_on && carried == 0 && !vectors_active && vector_index == 0)
          vectors_active = 1'b1;
      end else begin
        what = "zero payload";
      end
      if (take_cycle.size() != frames_taken)
        error($sformatf("frame %0d: %0d takes noted at payload slot 0 but %0d client frames carried",
                        frames_done, take_cycle.size(), frames_taken));
      if (cut >= 0) begin
        truncated_frames++;
        if (carried >= 0) cut_clients.push_back(carried);
        what = {what, $sformatf(", zero from payload slot %0d", cut)};
      end
    end

    if (vectors_active) begin
      compare_vectors(slots);
      if (vector_index >= expected_lines) vectors_active = 1'b0;
    end

    // status_sync and status_frame at the middle of the frame, which follow the takes themselves
    expected_sync = sync_at_start;
    skip = 1'b0;
    foreach (sync_change_at[i]) begin
      if (sync_change_at[i] <= frame_mid - FLAG_LAG) expected_sync = sync_change_to[i];
      else if (sync_change_at[i] <= frame_mid) skip = 1'b1;
    end
    if (!skip && mid_sync !== expected_sync)
      error($sformatf("frame %0d: status_sync is %b in cycle %0d, expected %b",
                      frames_done, mid_sync, frame_mid, expected_sync));
    if (mid_frame_number !== 16'(frames_taken))
      error($sformatf("frame %0d: status_frame is %0d in cycle %0d, expected %0d",
                      frames_done, mid_frame_number, frame_mid, frames_taken));

    $display("%0d: frame %0d %s: %s", frame_start, frames_done, mode_name(frame_mode), what);

    for (int r = 0; r < 32 * chunks; r++)
      for (int c = 0; c < chunks; c++)
        previous_rows[r][c] = rows[r][c];
    previous_valid = 1'b1;
    previous_mode = frame_mode;
    previous_closing = frame_closing;
    frames_done++;
    analysed_until = cycle;
  endtask

  // Sticky flags against the events that explain them
  task automatic check_flags();
    string names[5];
    longint first_required;
    bit explained;
    bit relevant;
    names[0] = "status_underflow";
    names[1] = "status_sof_error";
    names[3] = "status_cfg_error";
    names[4] = "status_cfg_overrun";
    for (int flag = 0; flag < 5; flag++) begin
      if (flag == EV_EITHER) continue;
      first_required = -1;
      explained = 1'b0;
      foreach (events[i]) begin
        relevant = events[i].kind == flag ||
                  (events[i].kind == EV_EITHER && flag <= EV_SOF_ERROR);
        if (!relevant) continue;
        if (events[i].required && (first_required < 0 || events[i].at < first_required))
          first_required = events[i].at;
        if (flag_rise[flag] >= 0 && flag_rise[flag] >= events[i].at - 2 &&
            flag_rise[flag] <= events[i].at + FLAG_LAG)
          explained = 1'b1;
      end
      if (flag_rise[flag] >= 0 && !explained) begin
        if (flag_rise[flag] < analysed_until - 8)
          error($sformatf("%s rose in cycle %0d with no cause", names[flag], flag_rise[flag]));
        else
          $display("NOTE: %s rose in cycle %0d, in a frame not yet checked", names[flag], flag_rise[flag]);
      end
      if (first_required >= 0 && cycle >= first_required + FLAG_LAG &&
          (flag_rise[flag] < 0 || flag_rise[flag] > first_required + FLAG_LAG))
        error($sformatf("%s not set within %0d cycles of the event in cycle %0d",
                        names[flag], FLAG_LAG, first_required));
    end
  endtask

  // Per-cycle output checks
  task automatic monitor();
    logic [5:0] sticky;
    longint since;
    since = cycle - reset_at;

    if (cycle >= 2 && pass_out !== pass_history[(cycle - 2) % 4])
      error($sformatf("pass_out %h differs from pass_in of cycle %0d %h", pass_out, cycle - 2,
                      pass_history[(cycle - 2) % 4]));

    if (since >= 2 && since <= reset_length + 3 && client_ready !== 1'b0)
      error($sformatf("client_ready is %b in cycle %0d of reset", client_ready, since));
    if (since >= 4 && since <= reset_length + 3 && coded_valid !== 1'b0)
      error($sformatf("coded_valid is %b in cycle %0d of reset", coded_valid, since));

    if (since == reset_length + 4) begin
      if ({status_sync, status_underflow, status_sof_error, status_cfg_error, status_cfg_overrun,
           status_pending} !== 6'b0 || status_frame !== 16'd0)
        error($sformatf("status not cleared by reset: sync %b underflow %b sof_error %b cfg_error %b overrun %b pending %b frame %0d",
                        status_sync, status_underflow, status_sof_error, status_cfg_error,
                        status_cfg_overrun, status_pending, status_frame));
    end

    if (since >= reset_length + 4 &&
        $isunknown({client_ready, coded_data, coded_valid, coded_sof, coded_mode, status_sync,
                    status_underflow, status_sof_error, status_cfg_error, status_cfg_overrun,
                    status_pending, status_frame}))
      error("an output is unknown after reset");

    // Sticky flags rise once and stay
    if (since >= reset_length + 4) begin
      sticky = {1'b0, status_cfg_overrun, status_cfg_error, 1'b0, status_sof_error, status_underflow};
      for (int flag = 0; flag < 5; flag++) begin
        if (flag == EV_EITHER) continue;
        if (sticky[flag] === 1'b1 && flag_rise[flag] < 0) flag_rise[flag] = cycle;
        if (sticky[flag] !== 1'b1 && flag_rise[flag] >= 0 && !flag_fell[flag]) begin
          error($sformatf("sticky status bit %0d fell without reset", flag));
          flag_fell[flag] = 1'b1;
        end
      end
    end

    // Check the fall of status_pending
    if (since >= reset_length + 4) begin
      if (pending_seen === 1'b1 && status_pending !== 1'b1) pending_fell_at = cycle;
      pending_seen = status_pending;
    end
    if (cycle == pending_fall_check) begin
      if (pending_fell_at < pending_end || pending_fell_at > pending_end + FLAG_LAG)
        error($sformatf("status_pending fell in cycle %0d, expected when the new mode's first frame begins in cycle %0d",
                        pending_fell_at, pending_end));
    end

    monitor_coded(since);
    judge_packets();
  endtask

  task automatic monitor_coded(longint since);
    // Coded stream
    if (since < 4) return;
    if (coded_valid !== 1'b1) begin
      if (coded_data !== '0 || coded_sof !== 1'b0 || coded_mode !== 2'd0)
        error("coded_data, coded_sof or coded_mode is not zero while coded_valid is low");
      if (valid_seen) error("coded_valid fell");
      return;
    end
    if (!valid_seen) begin
      valid_seen = 1'b1;
      valid_rise_offset.push_back(cycle - reset_at - reset_length);
      $display("%0d: coded_valid rises %0d cycles after reset is released", cycle,
               cycle - reset_at - reset_length);
      if (coded_sof !== 1'b1) error("coded_valid rises without coded_sof");
    end
    if (coded_sof === 1'b1) begin
      if (frame_open)
        error($sformatf("coded_sof after %0d of %0d words of frame %0d", frame_fill,
                        slots_of(frame_mode), frames_done));
      start_frame();
    end else if (!frame_open) begin
      error("coded word without coded_sof after a complete frame");
      return;
    end
    if (int'(coded_mode) != frame_mode && !(frame_mode == MODE_SC && coded_mode == 2'd3))
      error($sformatf("coded_mode changes inside frame %0d", frames_done));
    frame_words[frame_fill] = coded_data;
    frame_fill++;

    if (frame_fill == slots_of(frame_mode) / 2) begin
      frame_mid = cycle;
      mid_sync = status_sync;
      mid_frame_number = status_frame;
      if (!(pending_valid && pending_cycle > cycle - FLAG_LAG) && packet_queue.size() == 0 &&
          status_pending !== pending_valid)
        error($sformatf("status_pending is %b in frame %0d, expected %b", status_pending,
                        frames_done, pending_valid));
    end

    if (frame_fill == slots_of(frame_mode)) begin
      analyse_frame();
      frame_open = 1'b0;
    end
  endtask

  // One process drives, lets the edge pass and checks, once for each request from the run
  bit step_request = 1'b0;

  always begin
    logic transfer;
    item_t item;
    wait (step_request);
    if (drive_queue.size() != 0 && drive_queue[0].gap) begin
      client_valid = 1'b0;
      if (drive_queue[0].data <= 1) void'(drive_queue.pop_front());
      else drive_queue[0].data = drive_queue[0].data - 1;
    end else if (idle_left > 0) begin
      client_valid = 1'b0;
      idle_left--;
    end else if (drive_queue.size() != 0 && gap_percent != 0 && !held && $urandom_range(399) == 0) begin
      // now and then a long pause, which empties the FIFO at a random slot
      client_valid = 1'b0;
      idle_left = $urandom_range(40, 8);
    end else if (drive_queue.size() != 0 && (held || $urandom_range(99) >= gap_percent)) begin
      client_valid = 1'b1;
      client_data = drive_queue[0].data;
      client_sof = drive_queue[0].sof;
      client_cfg = drive_queue[0].cfg;
    end else begin
      client_valid = 1'b0;
    end

    // Noise on an idle bus, which the block must ignore
    if (!client_valid) begin
      client_data = random_word();
      client_sof = 1'($urandom);
      client_cfg = 1'($urandom);
    end

    pass_in = random_pass();
    pass_history[cycle % 4] = pass_in;
    transfer = client_valid && client_ready === 1'b1;

    @(posedge clk);
    if (transfer) begin
      item = drive_queue.pop_front();
      accept(item);
    end
    held = client_valid && !transfer;

    @(negedge clk);
    cycle++;
    monitor();
    if (cycle >= watchdog_cycles) begin
      error($sformatf("watchdog: run %s still busy after %0d cycles", test_name, cycle));
      finish_bench();
    end
    step_request = 1'b0;
  end

  task automatic step();
    step_request = 1'b1;
    wait (!step_request);
  endtask

  // Reset of the given length, with transfers offered in its first and last cycles and the next if asked
  task automatic reset_block(int length, bit offer_poison);
    item_t item;
    int poisoned;
    check_flags();
    poisoned = poison.size();
    reset_at = cycle;
    reset_length = length;
    rst_n = 1'b0;
    $display("%0d: reset for %0d cycles", cycle, length);

    drive_queue.delete();
    held = 1'b0;
    idle_left = 0;
    if (offer_poison)
      for (int i = 0; i < 3; i++) begin
        item.gap = 1'b0;
        item.cfg = 1'b0;
        item.sof = 1'b1;
        item.data = random_word() | 512'd1;
        drive_queue.push_back(item);
      end

    // Discard the words not yet sent
    for (int i = stream_pos; i < stream_data.size(); i++) poison.push_back(stream_data[i]);
    if (stream_data.size() > stream_pos)
      $display("%0d: %0d accepted words not yet sent, to be discarded", cycle,
               stream_data.size() - stream_pos);
    poisoned = poison.size();

    frame_open = 1'b0;
    previous_valid = 1'b0;
    previous_closing = 1'b0;
    valid_seen = 1'b0;
    stream_data.delete();
    stream_sof.delete();
    stream_cycle.delete();
    stream_pos = 0;
    sof_sent = 0;
    frames_taken = 0;
    in_sync = 1'b0;
    current_mode = MODE_SC;
    pending_valid = 1'b0;
    after_closing = 1'b0;
    packet_queue.delete();
    take_cycle.delete();
    pending_end = -1000;
    pending_fall_check = -1;
    pending_fell_at = -1;
    pending_seen = 1'b0;
    events.delete();
    foreach (flag_rise[i]) flag_rise[i] = -1;
    foreach (flag_fell[i]) flag_fell[i] = 1'b0;
    carried_start.delete();
    carried_slots.delete();
    carried_modes = "";
    closing_frames = 0;
    truncated_frames = 0;
    cut_clients.delete();

    for (int i = 0; i < length; i++) step();
    rst_n = 1'b1;
    if (offer_poison) begin
      step();
      $display("%0d: %0d of the transfers offered around reset were accepted", cycle,
               poison.size() - poisoned);
      drive_queue.delete();
      held = 1'b0;
    end
  endtask

  task automatic run_cycles(int count);
    for (int i = 0; i < count; i++) step();
  endtask

  task automatic drain(int frames);
    int target;
    target = frames_done + frames;
    while (frames_done < target) step();
  endtask

  // Send what is queued, wait until every client frame is carried, then one more frame
  task automatic settle();
    int limit;
    while (drive_queue.size() != 0) step();
    limit = frames_done + 6;
    while (frames_taken < sof_sent && frames_done < limit) step();
    drain(1);
    if (frames_taken != sof_sent)
      error($sformatf("%0d client frames sent but %0d carried", sof_sent, frames_taken));
  endtask

  task automatic expect_status(bit underflow, bit sof_error, bit cfg_error, bit overrun);
    if (status_underflow !== underflow)
      error($sformatf("status_underflow is %b, expected %b", status_underflow, underflow));
    if (status_sof_error !== sof_error)
      error($sformatf("status_sof_error is %b, expected %b", status_sof_error, sof_error));
    if (status_cfg_error !== cfg_error)
      error($sformatf("status_cfg_error is %b, expected %b", status_cfg_error, cfg_error));
    if (status_cfg_overrun !== overrun)
      error($sformatf("status_cfg_overrun is %b, expected %b", status_cfg_overrun, overrun));
    if (status_pending !== 1'b0)
      error("status_pending is still high");
  endtask

  task automatic expect_modes(string modes, int closing);
    if (carried_modes != modes)
      error($sformatf("client frames went out in modes %s, expected %s", carried_modes, modes));
    if (closing_frames != closing)
      error($sformatf("%0d closing frames, expected %0d", closing_frames, closing));
  endtask

  task automatic banner(string text);
    $display("%0d: --- %s", cycle, text);
  endtask

  // Vector runs
  function automatic int count_lines(string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    count = 0;
    while ($fgets(line, handle) != 0)
      if (line.len() > 2 && line.substr(0, 1) != "//") count++;
    $fclose(handle);
    return count;
  endfunction

  task automatic load_vectors(string name);
    string base;
    logic [31:0] lengths[0:1];
    int stim_count;
    int coded_count;
    base = {"tests/cases/", name};
    stim_count = count_lines({base, "_stim.hex"});
    coded_count = count_lines({base, "_coded.hex"});
    if (count_lines({base, "_len.hex"}) != 2 || stim_count <= 0 || coded_count <= 0) begin
      error($sformatf("vectors %s_*.hex missing or empty", base));
      finish_bench();
    end
    $readmemh({base, "_len.hex"}, lengths);
    stimulus_lines = int'(lengths[0]);
    expected_lines = int'(lengths[1]);
    if (stimulus_lines != stim_count || expected_lines != coded_count ||
        stimulus_lines > MAX_LINES || expected_lines > MAX_LINES) begin
      error($sformatf("%s: lengths %0d and %0d do not match files of %0d and %0d lines (limit %0d)",
                      base, stimulus_lines, expected_lines, stim_count, coded_count, MAX_LINES));
      finish_bench();
    end
    $readmemh({base, "_stim.hex"}, stimulus, 0, stimulus_lines - 1);
    $readmemh({base, "_coded.hex"}, expected, 0, expected_lines - 1);
    $display("%s: %0d client transfers, %0d coded words", name, stimulus_lines, expected_lines);
  endtask

  task automatic print_figure();
    longint bits;
    longint cycles;
    int last;
    last = carried_start.size() - 1;
    if (last < 1) begin
      error("fewer than two client frames carried, no throughput figure");
      return;
    end
    bits = 0;
    for (int i = 1; i <= last; i++) bits += 512 * carried_slots[i];
    cycles = carried_start[last] + carried_slots[last] - carried_start[1];
    $display("%0d coded bits in %0d cycles over client frames 1 to %0d", bits, cycles, last);
    if (bits % cycles == 0)
      $display("FIGURE coded_bits_per_cycle %0d", bits / cycles);
    else
      $display("FIGURE coded_bits_per_cycle %0.2f", real'(bits) / real'(cycles));
  endtask

  task automatic run_vectors(string name, bit figure);
    item_t item;
    load_vectors(name);
    vectors_on = 1'b1;
    reset_block(INITIAL_RESET, 1'b0);
    for (int i = 0; i < stimulus_lines; i++) begin
      item.gap = 1'b0;
      item.sof = stimulus[i][512];
      item.cfg = stimulus[i][513];
      item.data = stimulus[i][511:0];
      drive_queue.push_back(item);
    end
    while (drive_queue.size() != 0) step();
    while (vector_index < expected_lines && frames_done < 200) step();
    drain(1);
    if (vector_index != expected_lines)
      error($sformatf("%0d of %0d expected coded words compared", vector_index, expected_lines));
    else
      $display("%0d coded words compared, %0d differ", vector_index, vector_errors);
    expect_status(1'b1, 1'b0, 1'b0, 1'b0);
    if (figure) print_figure();
  endtask

  // Packet outcomes
  task automatic run_packets();
    banner("change pending, second packet in the next cycle");
    reset_block(INITIAL_RESET, 1'b0);
    push_words(480, 1'b1);
    push_words(100, 1'b1);
    push_packet(MODE_CI, 3, 1'b0);
    push_packet(MODE_OF, 4, 1'b0);
    push_words(380, 1'b0);
    push_words(480, 1'b1);
    push_words(264, 1'b1);
    push_words(264, 1'b1);
    settle();
    expect_status(1'b1, 1'b0, 1'b0, 1'b1);
    expect_modes("SSSCC", 1);

    banner("equal mode, then a packet after the last word of a frame naming the next frame");
    reset_block(INITIAL_RESET, 1'b0);
    push_words(200, 1'b1);
    push_packet(MODE_SC, 2, 1'b0);
    push_words(280, 1'b0);
    push_words(480, 1'b1);
    push_packet(MODE_CI, 2, 1'b0);
    push_words(50, 1'b1);
    push_packet(MODE_OF, 4, 1'b0);
    push_words(430, 1'b0);
    push_words(480, 1'b1);
    push_words(112, 1'b1);
    settle();
    expect_status(1'b1, 1'b0, 1'b1, 1'b0);
    expect_modes("SSSSO", 1);

    banner("mode 3, sent with client_sof");
    reset_block(INITIAL_RESET, 1'b0);
    push_words(10, 1'b1);
    push_packet(3, 2, 1'b1);
    push_words(470, 1'b0);
    push_words(480, 1'b1);
    push_words(480, 1'b1);
    settle();
    expect_status(1'b1, 1'b0, 1'b1, 1'b0);
    expect_modes("SSS", 0);

    banner("past frame number");
    reset_block(INITIAL_RESET, 1'b0);
    push_words(480, 1'b1);
    push_words(200, 1'b1);
    push_packet(MODE_CI, 0, 1'b0);
    push_words(280, 1'b0);
    push_words(480, 1'b1);
    settle();
    expect_status(1'b1, 1'b0, 1'b1, 1'b0);
    expect_modes("SSS", 0);

    banner("four packets in a row in a run of payload slots");
    reset_block(INITIAL_RESET, 1'b0);
    push_words(480, 1'b1);
    feed_with_burst(200, 480, 4);
    push_words(480, 1'b1);
    settle();
    expect_status(1'b1, 1'b0, 1'b0, 1'b0);
    expect_modes("SSS", 0);
    if (cut_clients.size() != 0)
      error("the four-packet burst caused a zero payload word");

    banner("five packets in a row in a run of payload slots");
    reset_block(INITIAL_RESET, 1'b0);
    push_words(480, 1'b1);
    feed_with_burst(200, 480, 5);
    push_words(480, 1'b1);
    push_words(264, 1'b1);
    settle();
    if (status_cfg_error !== 1'b1 || status_cfg_overrun !== 1'b1)
      error("the burst did not set status_cfg_error and status_cfg_overrun");
    expect_modes("SSSC", 1);
    if (cut_clients.size() != 1 || cut_clients[0] != 1)
      error("the five-packet burst did not cut client frame 1 short");
    if (flag_rise[EV_UNDERFLOW] < burst_at || flag_rise[EV_UNDERFLOW] > burst_at + 40)
      error($sformatf("status_underflow rose in cycle %0d, not within 40 cycles of the burst in cycle %0d",
                      flag_rise[EV_UNDERFLOW], burst_at));

    // Offsets from the commit point, which lies 17 cycles before the take of client frame 1
    foreach (commit_offsets[i]) begin
      banner({"packet at commit point ", offset_text(commit_offsets[i])});
      packet_near_commit(commit_offsets[i]);
    end

    // Offsets from the first cycle of the new mode's first frame, whose commit point is 16 earlier
    foreach (new_mode_offsets[i]) begin
      banner({"second packet at the new mode's first frame ", offset_text(new_mode_offsets[i])});
      packet_near_new_mode(new_mode_offsets[i]);
    end
  endtask

  int commit_offsets[12] = '{-8, -2, 0, 2, 8, 13, 14, 15, 16, 17, 18, 19};
  int new_mode_offsets[8] = '{-20, -16, -12, -6, -4, -3, -1, 2};

  // Words of one client frame, with a packet burst early in a run of SC payload slots
  longint burst_at = -1;

  task automatic feed_with_burst(int lead, int total, int packets);
    int sent;
    bit done;
    sent = 0;
    done = 1'b0;
    while (sent < total || !done) begin
      if (drive_queue.size() == 0) begin
        // coded_data trails the slot schedule by 7 cycles, so the burst starts in slot 3 of a group
        if (!done && sent >= lead && frame_open && frame_mode == MODE_SC && frame_fill % 32 == 29) begin
          $display("%0d: burst of %0d packets", cycle, packets);
          burst_at = cycle;
          if (packets == 4)
            for (int i = 0; i < 4; i++) push_packet(MODE_SC, 3 + i, 1'b0);
          else begin
            push_packet(MODE_CI, 3, 1'b0);
            push_packet(MODE_SC, 4, 1'b0);
            push_packet(3, 5, 1'b0);
            push_packet(MODE_OF, 5, 1'b0);
            push_packet(MODE_CI, 3, 1'b0);
          end
          done = 1'b1;
        end else if (sent < total) begin
          push_words(1, sent == 0);
          sent++;
        end
      end
      step();
    end
  endtask

  function automatic string offset_text(longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  // Send a client frame from words_at and a packet from packet_at
  // The packet goes ahead of queued words but never replaces a word held for client_ready.
  task automatic feed_timed(int words, longint words_at, int mode, int frame, longint packet_at);
    int sent;
    bit packet_sent;
    sent = 0;
    packet_sent = 1'b0;
    while (sent < words || !packet_sent || drive_queue.size() != 0) begin
      if (!packet_sent && cycle >= packet_at && !held) begin
        push_packet(mode, frame, 1'b0);
        drive_queue.push_front(drive_queue.pop_back());
        packet_sent = 1'b1;
      end else if (drive_queue.size() == 0 && sent < words && cycle >= words_at) begin
        push_words(1, sent == 0);
        sent++;
      end
      step();
    end
    while (packet_queue.size() != 0) step();
  endtask

  // A packet for client frame 2 around the commit point of the frame that takes client frame 1
  task automatic packet_near_commit(int offset);
    longint take_at;
    longint commit_at;
    int limit;
    reset_block(INITIAL_RESET, 1'b0);
    push_words(480, 1'b1);
    limit = frames_done + 3;
    while (take_cycle.size() == 0 && frames_done < limit) step();
    if (take_cycle.size() == 0) begin
      error("client frame 0 was never taken");
      return;
    end
    take_at = take_cycle[0] + slots_of(MODE_SC);
    commit_at = take_at - 17;
    feed_timed(480, take_at - 6, MODE_OF, 2, commit_at + offset);
    $display("%0d: packet for client frame 2 at commit point %s, client frame 1 taken at commit point %s: %s",
             cycle, offset_text(last_packet_at - commit_at), offset_text(take_cycle[1] - commit_at),
             outcome_name(last_outcome));
    if (last_outcome == OUT_CHANGE) begin
      push_words(112, 1'b1);
      settle();
      expect_status(1'b1, 1'b0, 1'b0, 1'b0);
      expect_modes("SSO", 1);
    end else begin
      push_words(480, 1'b1);
      settle();
      expect_status(1'b1, 1'b0, 1'b1, 1'b0);
      expect_modes("SSS", 0);
    end
  endtask

  // A second packet around the start of the first frame in the new mode
  task automatic packet_near_new_mode(int offset);
    longint new_at;
    int limit;
    reset_block(INITIAL_RESET, 1'b0);
    push_words(100, 1'b1);
    push_packet(MODE_OF, 2, 1'b0);
    push_words(380, 1'b0);
    push_words(480, 1'b1);
    limit = frames_done + 4;
    while ((drive_queue.size() != 0 || take_cycle.size() < 2) && frames_done < limit) step();
    if (take_cycle.size() < 2) begin
      error("client frame 1 was never taken");
      return;
    end
    new_at = take_cycle[1] - 1 + 2 * slots_of(MODE_SC);
    feed_timed(112, new_at - 6, MODE_SC, 4, new_at + offset);
    $display("%0d: packet for client frame 4 at the new mode's first frame %s: %s", cycle,
             offset_text(last_packet_at - new_at), outcome_name(last_outcome));
    push_words(112, 1'b1);
    if (last_outcome == OUT_CHANGE) begin
      push_words(480, 1'b1);
      settle();
      expect_status(1'b1, 1'b0, 1'b0, 1'b0);
      expect_modes("SSOOS", 2);
    end else begin
      push_words(112, 1'b1);
      settle();
      expect_status(1'b1, 1'b0, 1'b0, 1'b1);
      expect_modes("SSOOO", 1);
    end
  endtask

  // FIFO underflow in the middle of a frame and at payload slot 0
  task automatic run_underflow();
    banner("client stops for 40 cycles inside client frame 1");
    reset_block(INITIAL_RESET, 1'b0);
    push_words(480, 1'b1);
    push_words(200, 1'b1);
    push_gap(40);
    push_words(280, 1'b0);
    push_words(480, 1'b1);
    push_words(480, 1'b1);
    settle();
    expect_status(1'b1, 1'b0, 1'b0, 1'b0);
    expect_modes("SSSS", 0);
    if (truncated_frames < 2)
      error($sformatf("%0d frames cut short, expected client frame 1 and the end of traffic", truncated_frames));

    banner("client frame 2 arrives after payload slot 0");
    reset_block(INITIAL_RESET, 1'b0);
    push_words(480, 1'b1);
    push_words(480, 1'b1);
    push_gap(600);
    push_words(480, 1'b1);
    settle();
    expect_status(1'b1, 1'b0, 1'b0, 1'b0);
    expect_modes("SSS", 0);

    run_closing_refill();
  endtask

  // Offer a client frame three cycles into the closing frame
  task automatic offer_in_closing(int client, int words, int packet_after, int packet_mode,
                                  int packet_frame, int more_words);
    longint closing_at;
    longint offered_at;
    longint new_at;
    int first;
    int early;
    int limit;
    limit = frames_done + 4;
    while ((drive_queue.size() != 0 || take_cycle.size() < client) && frames_done < limit) step();
    if (take_cycle.size() < client) begin
      error($sformatf("client frame %0d was never taken", client - 1));
      return;
    end
    closing_at = take_cycle[client - 1] - 1 + slots_of(current_mode);
    new_at = closing_at + slots_of(current_mode);
    offered_at = closing_at + 3;
    while (cycle < offered_at) step();

    first = stream_data.size();
    if (packet_after > 0) begin
      push_words(packet_after, 1'b1);
      push_packet(packet_mode, packet_frame, 1'b0);
      push_words(words - packet_after, 1'b0);
    end else begin
      push_words(words, 1'b1);
    end
    if (more_words > 0) push_words(more_words, 1'b1);

    // Check the words accepted during the closing frame
    limit = frames_done + 3;
    while (take_cycle.size() <= client && frames_done < limit) step();
    if (take_cycle.size() <= client || stream_data.size() < first + 8) begin
      error($sformatf("client frame %0d was never taken", client));
      return;
    end
    early = 0;
    for (int i = first; i < stream_data.size(); i++)
      if (stream_cycle[i] <= take_cycle[client]) early++;
    $display("%0d: closing frame from cycle %0d, client frame %0d offered in cycle %0d, first word accepted in cycle %0d, %0d words accepted before its take in cycle %0d",
             cycle, closing_at, client, offered_at, stream_cycle[first], early, take_cycle[client]);
    if (stream_cycle[first] != offered_at)
      error($sformatf("client frame %0d: first word offered in cycle %0d but accepted in cycle %0d",
                      client, offered_at, stream_cycle[first]));
    if (early != 7 || stream_cycle[first + 6] != offered_at + 6)
      error($sformatf("client frame %0d: %0d words accepted in the closing frame, the seventh in cycle %0d; expected 7 in cycles %0d to %0d",
                      client, early, stream_cycle[first + 6], offered_at, offered_at + 6));
    if (take_cycle[client] != new_at + 1)
      error($sformatf("client frame %0d taken in cycle %0d, expected at payload slot 0 of the new mode's first frame in cycle %0d",
                      client, take_cycle[client], new_at + 1));
  endtask

  task automatic run_closing_refill();
    banner("client frames offered three cycles into an SC and a CI closing frame");
    reset_block(INITIAL_RESET, 1'b0);
    push_words(100, 1'b1);
    push_packet(MODE_CI, 2, 1'b0);
    push_words(380, 1'b0);
    push_words(480, 1'b1);
    offer_in_closing(2, 264, 50, MODE_OF, 4, 264);
    offer_in_closing(4, 112, 0, MODE_SC, 0, 112);
    settle();
    expect_modes("SSCCOO", 2);
    if (cut_clients.size() != 0)
      error($sformatf("client frame %0d has a zero payload word", cut_clients[0]));
    if (take_cycle.size() == 6 && flag_rise[EV_UNDERFLOW] >= 0 &&
        flag_rise[EV_UNDERFLOW] < take_cycle[5] + slots_of(MODE_OF))
      error($sformatf("status_underflow rose in cycle %0d, before the end of traffic", flag_rise[EV_UNDERFLOW]));
  endtask

  // Misplaced client_sof
  task automatic run_sof_error();
    banner("stray words, then client frame 1 one word short");
    reset_block(INITIAL_RESET, 1'b0);
    push_words(10, 1'b0);
    push_words(480, 1'b1);
    push_words(479, 1'b1);
    push_words(480, 1'b1);
    push_words(480, 1'b1);
    settle();
    expect_status(1'b1, 1'b1, 1'b0, 1'b0);
    expect_modes("SSSS", 0);

    banner("client frame 1 one word long");
    reset_block(INITIAL_RESET, 1'b0);
    push_words(480, 1'b1);
    push_words(481, 1'b1);
    push_words(480, 1'b1);
    push_words(480, 1'b1);
    settle();
    expect_status(1'b1, 1'b1, 1'b0, 1'b0);
    expect_modes("SSSS", 0);
  endtask

  // Minimum-length resets in mid-traffic and in a closing frame
  task automatic run_reset_mid();
    int early_words;
    banner("traffic, then a two-cycle reset inside client frame 1");
    reset_block(INITIAL_RESET, 1'b0);
    push_words(480, 1'b1);
    push_words(300, 1'b1);
    while (drive_queue.size() != 0 || client_ready !== 1'b1) begin
      if (drive_queue.size() == 0) push_words(1, 1'b0);
      step();
    end
    reset_block(2, 1'b1);

    banner("traffic after reset with a change to CI, reset in the closing frame");
    push_words(100, 1'b1);
    push_packet(MODE_CI, 2, 1'b0);
    push_words(380, 1'b0);
    push_words(480, 1'b1);
    while (!(frame_open && frame_closing && frame_fill >= 100) && frames_done < 40) step();
    if (!frame_closing) error("no closing frame seen");
    expect_modes("SS", 0);

    // Offer words in the five cycles before reset
    // Five leave room in the FIFO for the two transfers in reset.
    push_words(5, 1'b1);
    run_cycles(5);
    early_words = 0;
    foreach (stream_cycle[i])
      if (stream_cycle[i] >= cycle - 5) early_words++;
    $display("%0d: %0d of 5 words offered in the cycles before reset were accepted", cycle, early_words);
    if (early_words != 5)
      error($sformatf("only %0d of the 5 words offered before reset were accepted", early_words));
    early_words = poison.size();
    reset_block(2, 1'b1);
    if (poison.size() - early_words != 7)
      error($sformatf("%0d words to be discarded by the second reset, expected 7", poison.size() - early_words));

    banner("traffic after the second reset stays in SC");
    push_words(480, 1'b1);
    push_words(480, 1'b1);
    settle();
    expect_status(1'b1, 1'b0, 1'b0, 1'b0);
    expect_modes("SS", 0);
  endtask

  // Reset with no traffic
  task automatic run_reset_idle();
    banner("two-cycle reset, no traffic");
    reset_block(2, 1'b0);
    drain(3);
    expect_status(1'b0, 1'b0, 1'b0, 1'b0);
    if (client_ready !== 1'b1) error("client_ready is low with an empty FIFO");
    reset_block(2, 1'b0);
    drain(2);
    expect_status(1'b0, 1'b0, 1'b0, 1'b0);
    expect_modes("", 0);
    if (valid_rise_offset.size() != 2 || valid_rise_offset[0] != valid_rise_offset[1])
      error("coded_valid does not rise at a fixed cycle after reset");
  endtask

  // Random gaps in client_valid
  task automatic run_backpressure();
    banner($sformatf("random client_valid gaps, seed %0d", seed));
    reset_block(INITIAL_RESET, 1'b0);
    gap_percent = 3 + seed % 6;
    $display("gap probability %0d%%", gap_percent);
    push_words(200, 1'b1);
    push_packet(MODE_OF, 2, 1'b0);
    push_words(280, 1'b0);
    push_words(480, 1'b1);
    for (int i = 0; i < 10; i++) push_words(112, 1'b1);
    settle();
    $display("%0d client frames carried in modes %s, %0d cut short", frames_taken, carried_modes,
             truncated_frames);
    if (carried_modes != "SSOOOOOOOOOO")
      error($sformatf("client frames went out in modes %s", carried_modes));
  endtask

  // Generator polynomials against the minimal polynomials of the specification
  task automatic check_generators();
    if ((clmul(clmul(clmul(64'h409, 64'h40f), 64'h50d), 64'h3)) != generator_of(MODE_SC) ||
        clmul(clmul(64'h409, 64'h40f), 64'h50d) != generator_of(MODE_CI) ||
        (clmul(clmul(clmul(64'h211, 64'h259), 64'h331), 64'h3)) != generator_of(MODE_OF))
      error("generator polynomials are not (x+1)m1m3m5 or m1m3m5");
  endtask

  initial begin
    foreach (flag_rise[i]) flag_rise[i] = -1;
    foreach (pass_history[i]) pass_history[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (test_name == "packets") watchdog_cycles = 120000;
    void'($urandom(seed));
    $display("run %s, seed %0d", test_name, seed);
    check_generators();

    // Hold reset from the first cycle; reset_block counts these cycles
    rst_n = 1'b0;
    case (test_name)
      "workload":     run_vectors("workload", 1'b1);
      "steady_ci":    run_vectors("steady_ci", 1'b0);
      "steady_of":    run_vectors("steady_of", 1'b0);
      "mode_pairs":   run_vectors("mode_pairs", 1'b0);
      "packets":      run_packets();
      "underflow":    run_underflow();
      "sof_error":    run_sof_error();
      "reset_mid":    run_reset_mid();
      "reset_idle":   run_reset_idle();
      "backpressure": run_backpressure();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    check_flags();
    finish_bench();
  end

  // Simulated-time watchdog, in case the run stops stepping
  initial begin
    #(100_000_000 * 1ps);
    if (!finishing) begin
      error("watchdog: simulated time limit reached");
      finish_bench();
    end
  end

endmodule
