// Testbench run with the activity of asd_top written as SAIF over one window
module idle_power_window;

  timeunit 1ns;
  timeprecision 1ps;

  asd_tb bench ();

  real   from_ns;
  real   to_ns;
  string file;

  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)
        && $value$plusargs("window_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("WINDOW %0.0f %0.0f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
