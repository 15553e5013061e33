// SAIF of the whole run, for the power figure of the final netlists
module activity_probe;

  string path;

  // The simulator ignores the scope given to $dumpvars, so run.sh keeps the
  // bench out of the trace by its own rules
  initial begin
    if (!$value$plusargs("saif=%s", path)) path = "activity.saif";
    $dumpfile(path);
    $dumpvars(0, rxdsp_tb.dut);
  end

endmodule

bind rxdsp_tb activity_probe activity_probe ();
