// SAIF of the whole run, for the power figure of the final netlists
module activity_probe;

  string path;

  // The scope given to $dumpvars is ignored in this simulator, so the bench
  // is recorded too. The power script reads only the design's scope.
  initial begin
    if (!$value$plusargs("saif=%s", path)) path = "activity.saif";
    $dumpfile(path);
    $dumpvars(0, rxdsp_tb.dut);
  end

endmodule

bind rxdsp_tb activity_probe activity_probe ();
