Runs 30 to 33: the way to release 4.0
=====================================

These runs follow run 28 (``runs/26-spare-cells.rst``), whose routed ECO stopped. Each ``make signoff`` below ran
from a clean checkout with the locked files beside it and an empty build folder, on 8 threads.

Run 30, and the scan simulation
-------------------------------

Run 30 was ``make signoff`` from a clean checkout of 67d73b2. It was stopped at the tree stage, 27 minutes in,
when ``scripts/scan_shift_sim.py`` on run 28's final netlist (the same layout up to the ECO) failed: ``160 of 12634
scan flops are on no chain``. The script failed on any scan flop outside the chains, and since run 28 the spare
modules' flops stand on no chain by design. 3a724d4 and 14ba9ed count the spare flops (names ``spare_*``) apart and
fail only on another scan flop on no chain; the good pair of ``make scan-sim-test`` holds one spare module's tie,
gate and flop, and its new bad input, one more scan flop on no chain, fails as it must. On run 28's final netlist
the script then passed: 8 chains of 1,699 (seven) and 581 flops, every bit compared without a mismatch.

Run 31 and the resumed ECO of 14ba9ed (run 28b)
-----------------------------------------------

Run 31 was ``make signoff`` from a clean checkout of 14ba9ed, stopped at the tree stage, 18 minutes in. Run 28's clone
was taken to 14ba9ed in the meantime, and its ``make signoff`` resumed at the ECO (every stage before it had the same
inputs): with the interface cells in LVT the swap read hold at FF -4.4 ps after its first floor and +0.9 ps at its
end, as in run 28, the repair put six hold buffers on one endpoint, and the reroute of 80 nets did not come clean.
So the same would have happened in run 31. Run 28b was stopped in its fourth reroute attempt. The cause is traced in
``runs/26-spare-cells.rst`` (Run 28's hold at FF, traced): the ECO's move of the late port-register gate
``_145549__clone_3`` took the scan link from ``rast_record[447]`` to ``u_compact.bank_record[818]`` from 13.7 to
-46.8 ps of hold at FF.

Run 32 and the resumed ECO of 55d9d57 (run 28c)
-----------------------------------------------

55d9d57 moves a late port-register branch only as far as its latest register near 30 ps above the mean, tries each
point for the hold that it leaves on the paths out of the branch, and gives a register whose paths out still lack
hold its RVT twin. Run 32, ``make signoff`` from a clean checkout of 55d9d57, and run 28c, run 28's clone taken to
55d9d57 and resumed at the ECO, started together. In run 28c the three gates moved 35.5, 21.8 and 18.7 ps earlier,
``rast_record[447]`` took its RVT twin (the link from -2.4 to +6.8 ps, 178.2 ps of setup left at SS), and hold at FF
was +3.8 ps after the moves, so no hold buffer was added. But the swaps had left two pins over their slew limit, and
``repair_design`` buffered them; that buffer and the two twins taken after the swaps (``rast_record[447]``'s and the
moved gate's SLVT twin) counted as moved cells, so 69 nets were rerouted, and the check found 15 violations at them
in the first attempt. Both runs were stopped there, run 32 in detailed routing.

54aceae gives the driver of a pin over its slew limit its LVT cell back when the swaps made it RVT
(``slew_take_back`` in ``flow/eco_setup_vt.tcl``, with a case in ``make eco-copy-test``), and compares the cells by
footprint after the swaps, so that a cell that only took its twin of another threshold voltage (same outline and
pins) is not counted as moved.

Run 28d and run 33
------------------

Run 33 is ``make signoff`` from a clean checkout of 54aceae. Run 28d is run 28's clone taken to 54aceae and resumed
at the ECO, started with it as a check of the ECO's changes on the same routed layout.

Run 28d's first round (``5_5_eco_1.log``):

* the swaps as in run 28c (81,867 cells RVT, hold at FF +0.9 ps at the end of the swap);
* ``eco_setup_vt: 2 pins over their slew limit, 1 of their drivers take their LVT cells back``, and no slew miss
  left;
* the same three gate moves and ``rast_record[447]``'s RVT twin as in run 28c; hold at FF +3.8 ps after them, so no
  repair;
* ``eco: 5 nets to reroute: 5 changed, 0 beside 0 new or moved cells, 0 with wires over them``, rerouted, and the
  check found no violation: ``eco: round 1 rerouted 5 nets``.

The second round read the extraction of that layout, and hold at FF was -7.1 ps: the scan link from
``rast_record[447]`` to ``u_compact.bank_record[818]`` read -7.08 ps where the first round's estimate of the moved
gates' nets had given it +6.8 ps, and the bank enable ``u_record_bank0_hi/ce_in`` -4.08 ps (+0.9 ps in the first
round's timing). The gate ``_145549__clone_2`` now hangs on the output of ``clk_free_region_4_first`` (7.2 fF for
1.3 fF before), the first of the three buffers in front of that bank's gate, and the bank's clock pin came 3 ps later
(266.3 ps at FF, 263.3 ps before the ECO). Both come from studies of the round's layout and extraction
(``report_checks`` at FF). The repair put four hold buffers on four endpoints,
60 nets were rerouted, and the check found 15 violations at them in the first attempt. Run 28d was stopped in the
second attempt, when run 33's detailed routing and it together left 2 GB of memory free.

So the changes of 54aceae make the first round clean, but the gate moves' hold on the routed extraction is up to
14 ps worse than the estimate that chose them, and the reroute around the hold buffers that the second round then
needs does not come clean. The candidates that this leaves for the next change:

* moving the late port-register gates at the tree stage, where their scan links and the bank enable would get their
  hold buffers from the tree stage's repair and be routed with everything else; at the tree stage these branches
  read about 28 ps over the mean (run 28), after routing 47 to 62 ps;
* in the ECO, judging each tried point by the worst hold of the whole block at FF, not only of the paths that leave
  the branch, with a margin for the estimate of the moved nets;
* a reroute that comes clean around a few new cells (the second rounds of runs 28b, 28c and 28d did not).

Run 33
~~~~~~

Run 33's routed layout is run 28's: detailed routing ended with 0 violations in 1 h 2 min (35.9 GB at the peak,
with run 28d beside it for its first minutes), and its ECO printed run 28d's lines figure for figure (the swaps, the
slew take-back, the three gate moves, ``rast_record[447]``'s twin, the clean first round of 5 nets). Its second round
read hold at FF at -7.1 ps on the first round's extraction, put four hold buffers in, and rerouted 60, 74, 83 and 87
nets in its first four attempts; the checker found 15, 12 and 5 violations at them in the first three. The run was
stopped in the fourth attempt's check, 2 h 52 min in, so that the session could land; it reached neither the final
report nor sign-off. Release 4.0 is not cut.
