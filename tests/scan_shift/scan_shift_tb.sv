// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 2;

  // Scan clock of 100 MHz, rising 5 ns into each cycle
  localparam real HALF_PERIOD = 5.0;

  logic              scan_clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;
  logic [CHAINS-1:0] pattern;
  string             stimulus_name;
  string             response_name;
  int                stimulus;
  int                response;
  int                cycles;
  int                cycle;

  scan_shift_harness #(.CHAINS(CHAINS)) harness (
    .scan_clock (scan_clock),
    .chain_in   (chain_in),
    .chain_out  (chain_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: ERROR +stimulus, +response and +cycles are required");
      $finish;
    end
    stimulus = $fopen(stimulus_name, "r");
    response = $fopen(response_name, "w");
    if (stimulus == 0 || response == 0) begin
      $display("scan_shift: ERROR cannot open %s or %s", stimulus_name, response_name);
      $finish;
    end

    // Shift one pattern bit per chain each cycle
    // The inputs change 1 ns after the falling edge and the outputs are
    // read 1 ns before the rising edge, so a chain of N flops returns the
    // bit of cycle t in cycle t + N.
    for (cycle = 0; cycle < cycles; cycle++) begin
      if ($fscanf(stimulus, "%b\n", pattern) != 1) begin
        $display("scan_shift: ERROR stimulus ends at cycle %0d", cycle);
        $finish;
      end
      #1.0;
      chain_in = pattern;
      #(HALF_PERIOD - 2.0);
      $fwrite(response, "%b\n", chain_out);
      #1.0;
      scan_clock = 1'b1;
      #(HALF_PERIOD);
      scan_clock = 1'b0;
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    $fclose(response);
    $display("scan_shift: done after %0d cycles", cycles);
    $finish;
  end

endmodule
