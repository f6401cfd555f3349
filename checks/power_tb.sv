module ppe_power_tb;

  ppe_tb tb ();

  // Window in ps, so that no real variable reaches the dump, which OpenSTA cannot read.
  longint from_ps = 0;
  longint to_ps = 0;
  string dump_file = "";

  initial begin
    void'($value$plusargs("power_from_ps=%d", from_ps));
    void'($value$plusargs("power_to_ps=%d", to_ps));
    void'($value$plusargs("power_dump=%s", dump_file));
    if (dump_file != "") begin
      #(from_ps * 1ps);
      $dumpfile(dump_file);
      $dumpvars(0, tb.dut);
      #((to_ps - from_ps) * 1ps);
      $dumpflush;
      $display("POWER window %0d to %0d ps", from_ps, to_ps);
      $finish;
    end
  end

endmodule
