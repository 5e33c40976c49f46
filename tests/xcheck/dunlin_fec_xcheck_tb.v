// Four-state reset check of the top level

`timescale 1ns/1ps

module dunlin_fec_xcheck_tb;

  reg clk = 1'b0;
  reg rst_n;
  reg [511:0] client_data = 512'b0;
  reg client_valid = 1'b0;
  reg client_sof = 1'b0;
  reg client_cfg = 1'b0;
  reg [519:0] pass_in = 520'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'b0;

  wire client_ready;
  wire [511:0] coded_data;
  wire coded_valid;
  wire coded_sof;
  wire [1:0] coded_mode;
  wire [519:0] pass_out;
  wire status_sync;
  wire status_underflow;
  wire status_sof_error;
  wire status_cfg_error;
  wire status_cfg_overrun;
  wire status_pending;
  wire [15:0] status_frame;
  wire [7:0] scan_out;

  dunlin_fec dut (
    .clk (clk),
    .rst_n (rst_n),
    .client_data (client_data),
    .client_valid (client_valid),
    .client_sof (client_sof),
    .client_cfg (client_cfg),
    .client_ready (client_ready),
    .coded_data (coded_data),
    .coded_valid (coded_valid),
    .coded_sof (coded_sof),
    .coded_mode (coded_mode),
    .pass_in (pass_in),
    .pass_out (pass_out),
    .status_sync (status_sync),
    .status_underflow (status_underflow),
    .status_sof_error (status_sof_error),
    .status_cfg_error (status_cfg_error),
    .status_cfg_overrun (status_cfg_overrun),
    .status_pending (status_pending),
    .status_frame (status_frame),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  always #0.4705 clk = ~clk;

  wire [25:0] control = {client_ready, coded_valid, coded_sof, coded_mode, status_sync, status_underflow,
                         status_sof_error, status_cfg_error, status_cfg_overrun, status_pending, status_frame};

  integer cycle;
  integer unknown_control;
  integer unknown_data;
  integer valid_cycles;

  initial begin
    unknown_control = 0;
    unknown_data = 0;
    valid_cycles = 0;

    // Hold reset for its minimum length of two cycles
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.1 rst_n = 1'b1;
    $display("xcheck: reset released after 2 cycles");

    // Let the reset pipeline drain before judging
    repeat (4) @(posedge clk);

    // Watch every output for 1200 cycles
    for (cycle = 0; cycle < 1200; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        unknown_control = unknown_control + 1;
        if (unknown_control <= 5) $display("xcheck: cycle %0d unknown control output %b", cycle, control);
      end
      if (coded_valid === 1'b1) valid_cycles = valid_cycles + 1;
      if (^coded_data === 1'bx) begin
        unknown_data = unknown_data + 1;
        if (unknown_data <= 5) $display("xcheck: cycle %0d unknown coded_data (coded_valid %b)", cycle, coded_valid);
      end
    end

    $display("xcheck: %0d cycles with coded_valid high", valid_cycles);
    if (unknown_control == 0 && unknown_data == 0 && valid_cycles > 0) begin
      $display("xcheck: 1 passed, 0 failed");
      $display("XCHECK PASS");
    end else begin
      $display("xcheck: 0 passed, 1 failed (%0d cycles of unknown control, %0d of unknown coded_data)", unknown_control, unknown_data);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
