// =============================================================================
// idle_power_window.sv : bench run that dumps one activity window
// =============================================================================

module idle_power_window;

  btb_tb bench ();

  real   from_ns   = -1.0;
  real   to_ns     = -1.0;
  string file_name = "window.saif";

  // The run ends with the window, since nothing after it is needed. The
  // caller keeps both ends a quarter period away from the clock edges.
  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
    void'($value$plusargs("window_file=%s", file_name));
    if (from_ns >= 0.0 && to_ns > from_ns) begin
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpoff;
      $display("WINDOW %0.3f to %0.3f ns in %s", from_ns, to_ns, file_name);
      $finish;
    end
  end

endmodule
