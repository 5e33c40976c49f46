// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;
  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg scan_en = 1'b1;
  reg [7:0] scan_in = 8'b0;
  wire [7:0] scan_out;

  scan_dut u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scan_clk at 10 ns
  always #5 clk = ~clk;

  integer length [0:7];
  integer invert [0:7];
  integer errors [0:7];
  integer unknown [0:7];
  integer first_error [0:7];
  reg [31:0] lfsr [0:7];
  reg sent [0:7][0:65535];
  integer value;
  integer longest;
  integer pattern;
  integer cycles;
  integer cycle;
  integer chain;
  integer passed;
  integer failed;
  reg expected;

  initial begin
    longest = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan: ERROR no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan: ERROR no inversion for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      errors[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // Shift a pattern longer than the longest chain, then flush it out
    pattern = longest + 128;
    cycles = pattern + longest;
    if (cycles > 65536) begin
      $display("scan: ERROR chains of %0d flops are too long for this bench", longest);
      $finish;
    end
    $display("scan: shifting %0d bits through chains of up to %0d flops, %0d cycles", pattern, longest, cycles);

    // Drive bit n before rising edge n, and sample the output that edge n - 1 left
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (length[chain] > 0 && cycle >= length[chain] && cycle < length[chain] + pattern) begin
          expected = sent[chain][cycle - length[chain]] ^ (invert[chain] != 0);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              first_error[chain] = cycle - length[chain];
            errors[chain] = errors[chain] + 1;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
              unknown[chain] = unknown[chain] + 1;
          end
        end
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      if (cycle % 1000 == 999)
        $display("scan: cycle %0d of %0d", cycle + 1, cycles);
    end

    // Verdict for each chain
    passed = 0;
    failed = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (length[chain] == 0) begin
        $display("scan: chain %0d FAIL, not traced, so not compared", chain);
        failed = failed + 1;
      end else if (errors[chain] == 0) begin
        if (invert[chain])
          $display("scan: chain %0d pass, %0d flops, %0d bits intact, inverted", chain, length[chain], pattern);
        else
          $display("scan: chain %0d pass, %0d flops, %0d bits intact", chain, length[chain], pattern);
        passed = passed + 1;
      end else begin
        $display("scan: chain %0d FAIL, %0d flops, %0d of %0d bits wrong (%0d unknown), first at bit %0d",
                 chain, length[chain], errors[chain], pattern, unknown[chain], first_error[chain]);
        failed = failed + 1;
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
