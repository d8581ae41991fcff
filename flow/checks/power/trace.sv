// Waveform dump of the top testbench for power analysis, bound in from outside.
module power_trace;

  string path;

  initial begin
    if (!$value$plusargs("power_vcd=%s", path)) begin
      path = "workload.vcd";
    end
    $dumpfile(path);
    $dumpvars(0);
  end

endmodule

bind cloudbank_cs_tb power_trace u_power_trace ();
