// Activity dump of the design
module power_dump;
  string path;

  // Open the dump once time 0 has settled
  // Opened at time 0, it would count every net that settles at 1 as one transition.
  initial begin
    if (!$value$plusargs("saif=%s", path)) path = "activity.saif";
    #1ps;
    $dumpfile(path);
    $dumpvars(0, afbin_tb.dut);
  end
endmodule

bind afbin_tb power_dump power_dump ();
