// Activity window around the testbench

`timescale 1ns / 1ps

module dtf_power_trace;

  dtf_tb bench ();

  real   from_ns;
  real   to_ns;
  string file_name;

  // Trace the design over the window alone, then stop the run
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_file=%s", file_name)) begin
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      $display("power_trace: tracing from %0.1f ns", $realtime);
      #(to_ns - from_ns);
      $display("power_trace: window ends at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
