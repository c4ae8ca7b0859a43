// Activity dump of the workload run

`timescale 1ns/1ps

module power_dump_tb;

  columnar_agc_tb bench ();

  // Dump one window of the bench's run
  // The bench writes no file, so the dump is started and ended here from
  // the window's times, and the run ends with the window. The format is the
  // one that the simulator was built to trace.
  string file_name;
  real   start_ns;
  real   end_ns;

  initial begin
    if (!$value$plusargs("dump=%s", file_name) || !$value$plusargs("dump_start_ns=%f", start_ns)
        || !$value$plusargs("dump_end_ns=%f", end_ns)) begin
      $display("power_dump: no dump requested");
    end else begin
      #(start_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      $display("power_dump: dumping %s from %0.1f ns", file_name, $realtime);
      #(end_ns - start_ns);
      $dumpflush;
      $display("power_dump: window ended at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
