// ============================================================================
// power_harness.sv -- activity window around the top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module power_harness;

  fal_tb bench ();

  // ==========================================================================
  // Span of aligned output
  // ==========================================================================

  realtime first_output = -1.0;
  realtime last_output = -1.0;

  always @(posedge bench.core_clk) begin
    if (bench.aln_valid && bench.core_rst_n) begin
      if (first_output < 0.0)
        first_output = $realtime;
      last_output = $realtime;
    end
  end

  final
    $display("POWER output_span_ns %0.3f %0.3f", first_output, last_output);

  // ==========================================================================
  // Activity window
  // ==========================================================================

  // The trace has no way to stop, so the run ends with the window. A stop
  // equal to the start closes the trace at once, leaving only the toggles
  // the trace counts for every bit that is high when it opens.
  real   start_ns;
  real   stop_ns;
  string activity_file;

  initial begin
    if ($value$plusargs("power_start_ns=%f", start_ns)) begin
      if (!$value$plusargs("power_saif=%s", activity_file))
        activity_file = "activity.saif";
      #(start_ns);
      $display("POWER window_open_ns %0.3f", $realtime);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
        if (stop_ns > start_ns)
          #(stop_ns - start_ns);
        $display("POWER window_close_ns %0.3f", $realtime);
        $finish;
      end
    end
  end

endmodule
