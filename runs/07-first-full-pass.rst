First full pass to GDS and sign-off
===================================

Run 07 built commit 25ce29f's RTL with the flow of commit 9b7a79d from synthesis to GDS on 8 threads, and
``signoff run signoff/pcu.toml`` judged it in both modes at SS and FF. It is the first routed design and the
design of the RTL freeze.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold
     - other
     - time
   * - placement and repair
     - -2.6 ps (ideal clocks)
     - -0.003 ns
     - -0.3 ps (ideal clocks)
     - 96,870 cells, 12,942 um\ :sup:`2`
     - 9 min
   * - clock tree, before repair
     - -127.9 ps
     - -0.85 ns, 155 endpoints
     - 8,949 endpoints
     -
     -
   * - clock tree, after repair
     - -6.2 ps
     - -0.006 ns, 1 endpoint
     - -42.6 ps after 1,294 hold buffers
     - area +6.6%
     - 6.4 min
   * - global route, after repair
     - -4.2 ps
     - -0.012 ns, 4 endpoints
     - met with 10 ps margin after 563 more hold buffers
     - no overflow, 20.6% of resources, 853,332 um
     - 20 min
   * - detailed route
     -
     -
     -
     - 25,900, 3,524, 2,278, ... 0 violations; 686,630 um, 1,064,517 vias; 36 GB
     - 73 min

The counters that failed in run 06 now meet timing. ``make check-floorplan-test`` on this run's placed database
failed both bad cases as it must. The clock tree stage placed each record-bank gate and its copy beside its macro
and hung them on the free tree::

   post_cts: mean clock arrival 464.7 ps over 12484 registers
   post_cts: u_record_store.g_read\[1\].u_bank_gate.u_icg/CLK on clknet_1_1_0_clk_tree_regs, score 1.0

Sign-off
--------

The first full ``signoff run`` took 16 minutes and gave 23 passes and 5 failures::

   FAIL  slack        setup/func/SS: -0.022973 ns ... 24 of 26295 endpoints miss
                      hold/func/FF: -0.004928 ns, scan_in[5] to u_record_store.rast_record[949]$_DFFE_PP_/SI
                      removal/shift/SS: -0.087683 ns, hresetn to u_compute_sees_fabric_reset.meta_q$_DFF_PN0_/RESETN
   FAIL  ir           drop/VSS: 13.897 % (at most 2), 97.3 mV at u_record_store.u_record_bank0_lo
   FAIL  clocks       slew/func/TT: 94.681 ps (at most 60), u_prim_queue.read_pointer_q[3]$_SDFF_PN0_/CLK; 15 of 12484 pins over
                      port_skew/func/SS/clk: 0.06624 ns (at most 0.04444) ... 33 of 1257 port registers over
   FAIL  electrical   slew/func/SS: 44 pins over; worst _095312_/A1 0.3354 ns (at most 0.32)
   FAIL  rtl          registers: 87 of 13141 registers' next states differ from the RTL: u_config_sync.scissor_q[1][0] ...
   PASS  equiv, gatesim (24 of 24), lvs, drc, routing, power (109.13 mW), crossings, structure, sdc, constrained,
         exceptions, placement, macros, grid, corners, parasitics, bench, coverage, mutants, size, goals, lock

The removal failure was on the reset synchronizers' own flops in shift mode, whose outputs ``scan_mode`` bypasses.
Commit 664d201 drops those removal checks in shift with a written reason. A second full ``signoff run`` on the same
layout with that SDC (16 minutes, ``--record``, which wrote ``runs/signoff.csv``) passed every removal item and
ended with 23 passes, the listed misses open, and ``clocks`` failed on its clock-pin slew, which the pending list
did not name yet and now does. The other failures stand in ``signoff/pending``:

* Setup, -23.0 ps on 24 endpoints. Hold repair put five buffers on the record store's write pointer, on the part of
  its net that it shares with the bank address pins, and the path then fans out 87 ways to the output registers.
* Hold, -4.9 ps on 5 scan inputs behind ``scan_in[5]``.
* IR drop, 13.9%. The worst points are the north record macros. Their M4 supply pins meet only the M5 straps of
  0.12 um every 10.8 um, because no M6 strap may cross them, and each macro is taken at 2 mW.
* Port skew, 66 ps against 44 ps on 33 of 1,257 port registers, the geometry input registers on the free tree.
* Clock-pin slew, 94.7 ps at TT against 60 ps on 15 clock pins.
* Slew, 44 pins at most 15 ps over the 320 ps limit.
* The RTL check matched the unpacked array ``scissor_q`` to the wrong netlist registers. The final netlist is proved
  equal to the synthesized one, and gatesim passed every bench run on both netlists.

Project scripts
---------------

On the final layout and its SPEF:

.. list-table::
   :header-rows: 1

   * - script
     - figure
     - bound
     - result
   * - scan shift simulation (Verilator)
     - 8 chains, 12,474 scan flops, 1,715 bits shifted, no mismatch
     - every bit
     - pass
   * - four-state simulation (Icarus)
     - 6 outputs known after reset (5 control outputs and ``ahb_hrdata``)
     - no control output unknown
     - pass
   * - SLVT share
     - 0% of 113,648 cells
     - at most 35%
     - pass
   * - flops behind clock gates
     - 98.1% (clk 98.5%, hclk 89.9%)
     - at least 90%
     - pass
   * - utilization
     - 51.5% routed (45.6% at the floorplan)
     - 40% to 70%
     - pass
   * - clock insertion, clk
     - 502.8 ps at SS, 324.2 ps at FF
     - at most 355.5 ps
     - miss at SS
   * - clock skew, clk
     - 105.5 ps at SS, 89.5 ps at FF
     - at most 88.9 ps
     - miss
   * - idle standard-cell power, TT, with the SPEF
     - 3.6% empty (2.50 mW), 2.4% stalled (1.71 mW), of 70.4 mW at full load
     - at most 15%
     - pass

Each script also failed its bad-input case in the same session.

What was not done
-----------------

No ECO stage on the routed database was written, so the setup, hold and slew misses are as detailed routing left
them. The power grid was not redesigned, and the IR drop is the largest miss. The abstract LEF and the Liberty views at
SS and FF were written from the final database by the flow's abstract step, one corner a session, but not through
``make handoff``, and ``make signoff`` was not run as one command.
