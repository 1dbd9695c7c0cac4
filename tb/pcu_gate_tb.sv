// Bench wrapper that checks the three section clock gates over the workload run's idle windows

`timescale 1ns / 1ps

// One checker beside every clock gate cell. The mutant check simulates a flattened netlist of the design, where
// only cell instance names survive, so the checker is bound to the cell and finds its section in its own path.
module pcu_gate_check (
  input logic ENA,
  input logic GCLK
);

  string path;
  string section = "";

  function automatic bit path_has(input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    if (path_has("u_vertex_clock_gate")) section = "vertex";
    if (path_has("u_cull_clock_gate")) section = "cull";
    if (path_has("u_output_clock_gate")) section = "output";
    if (section != "") pcu_gate_tb.sections_found++;
  end

  // no gated edge in the idle windows
  // Empty, nothing wakes a section; stalled, every vertex waits for a full slot, every descriptor for store credit
  // and the full output registers for rast_ready. Both windows open at least 50 cycles after the last activity,
  // and an enable flop falls one edge after its wake term.
  always @(posedge GCLK) begin
    if (section != "" && (pcu_gate_tb.bench.idle_empty_window || pcu_gate_tb.bench.idle_stalled_window)) begin
      pcu_gate_tb.bench.fail($sformatf("%s idle: the %s section's clock gate passed an edge (enable %b)",
                                       pcu_gate_tb.bench.idle_empty_window ? "empty" : "stalled", section, ENA));
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L pcu_gate_check u_gate_check (.ENA(ENA), .GCLK(GCLK));

module pcu_gate_tb;

  pcu_tb bench ();

  int sections_found = 0;
  int empty_cycles = 0;
  int stalled_cycles = 0;

  // idle cycles checked
  always @(negedge bench.clk) begin
    if (bench.idle_empty_window) empty_cycles++;
    if (bench.idle_stalled_window) stalled_cycles++;
  end

  // A run that misses a window or a gate checks nothing there, so it fails.
  final begin
    if (!bench.failed && (sections_found != 3 || empty_cycles == 0 || stalled_cycles == 0)) begin
      $error("gate check: %0d of 3 section gates found, %0d empty and %0d stalled idle cycles checked",
             sections_found, empty_cycles, stalled_cycles);
    end
  end

endmodule
