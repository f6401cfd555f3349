module sram_activity_top;
  ppe_tb bench ();

  // PORTS
  wire core_clk = bench.core_clk;
  wire core_rst_n = bench.core_rst_n;
  wire in_valid = bench.in_valid;
  wire in_ready = bench.in_ready;
  wire out_valid = bench.out_valid;
  wire out_ready = bench.out_ready;

  // MICROCODE BANKS
  wire microcode0_ce = bench.dut.execute.sequencer.g_bank[0].store.macro.ce_in;
  wire microcode0_we = bench.dut.execute.sequencer.g_bank[0].store.macro.we_in;
  wire microcode1_ce = bench.dut.execute.sequencer.g_bank[1].store.macro.ce_in;
  wire microcode1_we = bench.dut.execute.sequencer.g_bank[1].store.macro.we_in;

  // DIRECTORY WAYS
  wire way0_ce = bench.dut.directory.g_way[0].way.macro.ce_in;
  wire way0_we = bench.dut.directory.g_way[0].way.macro.we_in;
  wire way1_ce = bench.dut.directory.g_way[1].way.macro.ce_in;
  wire way1_we = bench.dut.directory.g_way[1].way.macro.we_in;
  wire way2_ce = bench.dut.directory.g_way[2].way.macro.ce_in;
  wire way2_we = bench.dut.directory.g_way[2].way.macro.we_in;
  wire way3_ce = bench.dut.directory.g_way[3].way.macro.ce_in;
  wire way3_we = bench.dut.directory.g_way[3].way.macro.we_in;

  // QUEUES
  wire inq_low_ren = bench.dut.inq.low_half.macro.ren_in;
  wire inq_low_wen = bench.dut.inq.low_half.macro.wen_in;
  wire inq_high_ren = bench.dut.inq.high_half.macro.ren_in;
  wire inq_high_wen = bench.dut.inq.high_half.macro.wen_in;
  wire egress_low_ren = bench.dut.egress.low_half.macro.ren_in;
  wire egress_low_wen = bench.dut.egress.low_half.macro.wen_in;
  wire egress_high_ren = bench.dut.egress.high_half.macro.ren_in;
  wire egress_high_wen = bench.dut.egress.high_half.macro.wen_in;

  string dump = "sram_activity.vcd";

  initial begin
    void'($value$plusargs("dump=%s", dump));
    $dumpfile(dump);
    $dumpvars(1, sram_activity_top);
  end
endmodule
