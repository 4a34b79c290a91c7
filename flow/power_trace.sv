// Workload activity dump

module power_trace;

  string path;

  // Dump every net of the design, cell pins included
  initial begin
    if (!$value$plusargs("activity=%s", path))
      path = "workload.saif";
    $dumpfile(path);
    $dumpvars(0, mezz_enc_tb.dut);
  end

endmodule

bind mezz_enc_tb power_trace power_trace ();
