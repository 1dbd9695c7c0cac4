// Bench wrapper that dumps the netlist's activity over one span of the workload run
`timescale 1ns / 1ps

module pcu_power_top;

  pcu_tb bench ();

  string dump_file;
  real dump_from_ns;
  real dump_to_ns;

  // $dumpoff has no effect in Verilator, so each window gets a run of its own, which stops at the
  // end of the window. The bench's checks have passed in a full run by then.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns)
          || !$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
        $fatal(1, "pcu_power_top: +dump_file needs +dump_from_ns and +dump_to_ns");
      end
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("DUMP from_ns %0.3f", $realtime);
      #(dump_to_ns - dump_from_ns);
      $display("DUMP to_ns %0.3f", $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule
