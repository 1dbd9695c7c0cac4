Run 26: spare modules, first full pass
======================================

Run 26 is ``make signoff`` in a clone at commit ac58c5a, begun at placement in a copy of run 25's build folder
(the stamps hold the checkout's path, so synthesis and the floorplan ran again too). Its sign-off step read the
configuration of be1af0b, which was committed while the flow ran: the synthesized netlist with the spare modules for
the equivalence check, written by hand for it from the placed layout's manifest. It was the first
layout with the spare modules of ``flow/spare_cells.tcl``, and it decided the changes that went into release 4.0's
run. It ran on 8 threads, 1 h 22 min from placement to the end of the routed ECO, 43.6 min and 36.3 GB in detailed
routing.

What it had
-----------

* 80 spare modules of 21 cells on an 8 by 10 grid of 23.1 um, each with two scan flops on the chains, clocked by
  the module's clock gate (enable tied low, test enable ``scan_en``); each gate was a leaf unit of its own on the
  free clock, which the regions are built from.
* Record bank gates on ICGx8DC in place of ICGx5, to clock the banks about 14 ps earlier (0a828ae).
* The routed ECO's power swap left every cell of the interface paths in LVT (3256b49).

Result
------

``SIGNOFF FAIL pcu: 25 passed; failed: clocks, constrained, goals, record``, and ``checks: 13 passed, 1 failed``:
every step of ``make signoff`` before the sign-off itself passed, the spare report on the final layout among them
(80 complete modules, 211.1 um\ :sup:`2` or 1.52% of the standard-cell area, every cell within 25.5 um), the routed ECO ran two rounds (3 nets rerouted, then none), and every stage
found its 1,680 spare cells and left them alone.

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
     - changed for release 4.0
   * - constrained
     - 67 endpoints unconstrained in both modes: the scan inputs of the design flops that follow a spare flop on
       a chain, and ``scan_out[2]``, ``[3]`` and ``[6]``
     - behind a clock gate whose enable is tied low the timer gives the spare flops no clock in either mode, so
       what they launch has no arrival
     - the spare flops stand on no chain (e9858b7)
   * - clocks
     - ``port_skew/func/SS/clk`` 45.4 ps against 44.4: ``u_record_store.rast_record[490]`` at 321.7 ps against the
       mean of 276.3 ps
     - the tree stage left 15 port registers more than 25 ps from the mean (run 25: 1), with the 80 spare gates
       in the free clock's regions
     - the spare gates hang on the taps (0d30d1d)
   * - goals
     - ``standard_cell_power_mw`` 59.052 against 59.0 (clock 10.20, sequential 21.38, combinational 27.47; run 25:
       9.80, 21.31, 27.41)
     - the spare gates' 13 more free regions, and the interface cells in LVT
     - the spare gates on the taps, and the interface cells' margin of 60 ps (d6c61e8)
   * - record
     - ``excepted_endpoints`` 2,790 against 2,802, which must match
     - the chains' ends and starts that the spare flops took, no longer timed
     - (the spare flops off the chains)

Found on the way
----------------

* **Equivalence.** Against the synthesized netlist alone, ``equiv`` left 93 spare flops undecided, those whose
  output reached a design flop's scan input (``signoff run --only equiv`` on run 26's placed layout). Sign-off now
  reads the synthesized netlist with the spare modules written in (``scripts/synth_with_spares.py``); with it
  ``equiv`` passed on the placed layout and at sign-off, and ``rtl`` passed both times.
* **Clock arrivals.** The tree stage's port-register balance read the mean arrival as -inf, since a spare flop
  behind its tied-off gate has an arrival of -inf; the first start of run 26 was stopped at global route and the
  tree stage run again with the fix (ac58c5a). The clock-tree figures count spare flops apart.
* **ICGx8DC bank gates.** They drive a bank's 25 fF pin in 28.0 ps against ICGx5's 42.1 ps (SLVT views, SS), but
  their enable needs 20 to 30 ps more setup. The bank enables, which follow ``rast_ready``, became the worst
  endpoint of global route's repair (+0.1 ps against run 25's +3.6 ps at another endpoint), and the tree stage
  inserted 2,498 hold cells for run 25's 2,726 (0.42 against 0.47 mW with run 25's activity). The gates went back
  to ICGx5 (d907b60).
* **Interface paths.** Before the swap the ``geo_`` inputs had 229.6 ps and the ``rast_`` outputs 78.1 ps of setup at
  SS, and 77.8 ps after it with their 3,902 cells left in LVT. The swap gave 81,660 cells RVT (run 25: 85,681).

Tree-stage studies
------------------

``runs/24-stage-power.tcl`` with run 25's sign-off activity, placement parasitics, at TT (the spare cells take the
activity that the timer propagates, so their registers and logic read above what sign-off's gate-level activity
gives them):

.. list-table::
   :header-rows: 1

   * - tree stage
     - clock buffers
     - clock gates
     - hold cells
     - standard cells
   * - run 25
     - 305, 3.19 mW
     - 1,004, 6.82 mW
     - 2,726, 0.47 mW
     - 61.08 mW
   * - run 26 (spare gates as leaf units, ICGx8DC bank gates)
     - 335, 3.55 mW
     - 1,086, 6.99 mW
     - 2,498, 0.42 mW
     - 61.84 mW
   * - study on run 26's placement: spare gates on the nearest free regional buffer, ICGx8DC
     - 300, 3.32 mW
     - 1,086, 7.00 mW
     - 2,550, 0.44 mW
     - 61.63 mW

The study left 31 port registers more than 25 ps from the mean at the tree stage, so release 4.0 hangs the gates on
the taps instead; that arrangement was built first in release 4.0's run. Global route on the study's tree with
ICGx5 bank gates (4 threads, outside ``make signoff``) repaired setup to +7.7 ps and inserted 170 hold buffers.

Run 27
------

Run 27 was ``make signoff`` from a clean checkout of d907b60 (spare gates on free regional buffers, ICGx5 bank
gates, interface cells in LVT, spare flops on the chains). It was stopped in detailed routing once run 26's
sign-off had shown that such a layout fails ``constrained`` and ``record``.

Metal-only ECO rehearsal
------------------------

``runs/29-trial/run.sh``'s steps up to the stage, on run 26's layout (its sign-off left out): the change writer
found two loads of the shadow of ``CULL_MODE.BACK`` to move, ``make metal-eco`` put the inverter on
``spare_x02y02_inv_0``, 2.2 um from its connections, and rerouted 4 nets (one of them beside a violation that the
checker found after the first route) with no violation left, then wrote the variant's final report and GDS. The
first attempt stood for more than ten minutes rebuilding every net's record once for each net, and was stopped;
df33041 reads them once. With it the stage took about 5.5 minutes (two routes of the scratch session, each with
the checker's pass), and the variant's final report 3 min 38 s.

``signoff run .../pcu-trial.toml --only frozen,equiv,rtl,structure`` on that result (the trial configuration, then in
``runs/26-trial/``, with ``[vars] frozen_start``, which the first attempt lacked: ``SIGNOFF ERROR: -D frozen_start: [vars] has no
such entry``), against run 26's ``6_final.odb`` and with the trial RTL's synthesis and the spare modules as
``files.synth``: ``SIGNOFF PARTIAL pcu-trial: 4 passed``.

::

    PASS  frozen       3 of 3 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  rtl          7 of 7 items passed, 393 s
            note: not a full proof: 65 of 40303 compare points rest on 20000 random cycles (u_snap.snap_slots[0],
            spare_x00y03_flop_1, spare_x00y04_flop_0 and 62 more)

So the change was metal only (base layers, pins and outline as run 26's), and the layout does what the patched RTL
says. The functional checks (bench, gatesim), timing and the decks were not run on it: it is a rehearsal on a layout
that is no release, and the trial proper waits for release 4.0's layout.

Interface cells
---------------

``runs/26-interface-power.tcl`` on run 26's final layout, with its sign-off's activity and TT extraction: the 3,902
interface cells are all LVT with an RVT twin, and giving them all their twins would take the standard cells from
59.017 to 58.906 mW, so keeping them in LVT costs at most 0.110 mW. The study does not judge whether each twin would
keep its paths' setup, so the figure is an upper bound.

Run 28
------

Run 28 is ``make signoff`` from a clean checkout of 407b5bc, with the locked files beside it, on 8 threads: the
spare flops on no chain, their gates on the taps, ICGx5 bank gates, and the interface cells in the power swap with a
margin of 60 ps (d6c61e8). (A first start from 245d2b5 was stopped in synthesis when the floorplan check's missing
quote showed in a study, and 407b5bc fixed it.)

* Placement and the tree: 160 spare flops on no chain, the chains of release 3.0 (1,699 flops on each of chains 0 to
  6, 581 on chain 7); the 80 spare gates on the nearest of 23 tap buffers; the tree stage left 4 port registers more
  than 25 ps from the mean (run 25: 1, run 26: 15), at a mean of 331.7 ps (run 25: 326.7 ps).
* Detailed routing: 0 violations, 47.9 min, 35.5 GB.
* The ECO's power swap gave 85,315 cells RVT, and the interface paths kept 151.1 ps (``geo_`` inputs) and 68.2 ps
  (``rast_`` outputs) of setup at SS. But hold at FF fell to -4.4 ps after the first floor and ended the swap at
  +0.9 ps (run 26: +9.6 ps), where run 26's swap kept it near 9 ps throughout. The repair then inserted one slew
  buffer and five hold buffers, and the 75 nets to reroute around those six cells did not come clean in five
  attempts (the checker found 10, 4, 10 and 12 violations between rerouted and held nets, and one route ended with
  3), so the first round stopped (``eco: violations or pins without access point left after five attempts``) and
  the router's layout would have gone on without the swap. The run was stopped there, 2 h 7 min in.
* The swap's log printed "floor 30 ps" for every pass, since the interface margin's back-off reused the loop's
  variable; the passes themselves ran at their floors.

57a5c6f puts the interface cells back in LVT, as in run 26. The cause was traced later (below): the interface
cells' swap did not lower hold.

Run 28's hold at FF, traced
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Studies in OpenROAD on run 28's routed layout (``5_3_route_unfixed.odb`` with the ECO's own extraction, scripts
outside the repository, each read in full):

* Before any swap, hold at FF was already -4.17 ps at ``u_record_store.u_record_bank0_hi/ce_in`` (from
  ``rast_ready``), -4.16 ps at the scan input of ``rast_record[490]``, -1.96 ps at ``rast_record[944]`` and -1.67 ps
  at a write-data pin of the same bank. That bank's clock pin arrives at 263.3 ps at FF, against 208.9 to 221.9 ps
  for the other banks: its gate hangs on the stand-in pair BUFx4f, BUFx4f, BUFx12 of free region 4, whose first
  buffer sits at the far end of tap ``clk_h1_4``'s net (64.6 ps from the tap's output to that buffer's output). Run
  26, whose bank gates were ICGx8DC on region 5, clocked the same pin at 240.7 ps.
* With the interface cells in LVT (the ECO of 14ba9ed, resumed on run 28's routed layout) the swap read the same
  -4.4 ps after its first floor and the same +0.9 ps at its end, so the interface cells' swap had not lowered hold.
* What then called the repair was the ECO's own move of the late port-register branches. Centring the branch of gate
  ``_145549__clone_3`` on the mean moved its clock pin about 43 ps earlier at SS, and the scan link from
  ``rast_record[447]`` to ``u_compact.bank_record[818]``, whose register a late branch of tap ``clk_h1_4`` clocks,
  went from 13.7 ps to -46.8 ps of hold at FF. The repair put six buffers on that link, and the reroute around them
  did not come clean, in run 28 and again in the resumed ECO of 14ba9ed (80 nets, stopped by hand after four
  attempts).

55d9d57 changes the move: a branch moves only as far as its latest port register near 30 ps above the mean, each
point in reach is tried for the hold that it leaves on the paths out of the branch (the extraction is read again
after the tries), and a register whose paths out still lack hold takes its RVT twin. On run 28's routed layout,
without the power swap, the three gates moved 35.5, 20.3 and 19.8 ps, ``rast_record[447]`` took SDFHx1 RVT (its link
-0.2 to +8.5 ps, 188.3 ps of setup left at SS), no port register stayed more than 30 ps from the mean, and the worst
hold at FF was the bank enable's -1.28 ps from before the swap, which the swap had taken to +0.9 ps in both runs.
