`timescale 1ns/1ps

// Testbench wrapper that records switching activity over one window of a run
module rdu_power_window;

  rdu_tb bench ();

  string saif_file;
  real from_ns;
  real to_ns;

  // The simulator's SAIF writer counts toggles and high time from the moment
  // the file opens, but writes durations from time zero and has no $dumpoff. So
  // the file is opened at the window's start, the run ends at its end, and
  // the durations are corrected afterwards.
  initial begin
    if ($value$plusargs("power_saif=%s", saif_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $display("POWER WINDOW FAIL no window given");
        $finish;
      end
      #(from_ns);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW %0.3f %0.3f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
