Runs 21 and 23: the SLVT tree from the tree stage, memories at the registers' depth, repair by threshold voltage
================================================================================================================

Run 19 signed off with three weak spots that the tree and the ECO left: 1.7 ps of setup slack at SS, a port window
of 42.1 ps against 44.4 ps, and memory clock pins 32 ps after the registers' mean at SS. Its tree was built and
hold-repaired in LVT and swapped to SLVT only in the routed ECO.

Traces on run 19's layout
-------------------------

``runs/19-clock-trace.tcl`` reads run 19's final layout with its extraction, one corner a session, and prints each
memory clock pin's path from the pin down next to a register below the same regional cell. At SS::

   trace memory u_prim_queue.u_ram/wclk at 323.7 ps
     clk_free_region_17                 BUFx12_ASAP7_75t_SL    out  262.6  cell  26.9  wire   3.0   21.2 um  fanout 6
     clk_u_prim_queue_u_ram_wclk_0      BUFx12_ASAP7_75t_SL    out  289.9  cell  24.2  wire   0.1    1.1 um  fanout 1
     clk_u_prim_queue_u_ram_wclk_1      BUFx12_ASAP7_75t_SL    out  320.3  cell  30.4  wire   3.4    3.4 um  fanout 1
   trace register beside u_geo_in.prim_data_q[36]$_DFFE_PP_/CLK at 291.6 ps
     clk_free_region_17                 BUFx12_ASAP7_75t_SL    out  262.6  cell  26.9  wire   2.4   10.9 um  fanout 6
     _145553__clone_4                   ICGx5_ASAP7_75t_SL     out  290.9  cell  25.8  wire   0.6    2.9 um  fanout 9
   trace memory u_record_store.u_record_bank0_hi/clk at 334.5 ps
     clk_free_region_5                                          BUFx12_ASAP7_75t_SL    out  265.9 ...
     clk_u_record_store_g_read_0__u_bank_gate_u_icg_copy_0_CLK  BUFx12_ASAP7_75t_SL    out  290.2  cell  22.5 ...
     u_record_store.g_read[0].u_bank_gate.u_icg_copy_0          ICGx5_ASAP7_75t_SL     out  331.5  cell  41.1 ...

A register sits one cell (a leaf gate or a leaf buffer) below its regional cell, but a register file's pin sat two
BUFx12 below it and a bank gate one BUFx12 below it, so each memory was a cell late: 20 to 50 ps after the
registers beside it. The one leaf that drove twelve registers against the builder's ten was
``clk_free_group_38``, and the tree stage's log shows why::

   port_registers: u_record_store.reserved_count\[3\]$_SDFF_PN0_ from 404.4 ps onto clk_free_group_38_clock, ...
   port_registers: u_record_store.reserved_count\[4\]$_SDFF_PN0_ from 404.3 ps onto clk_free_group_38_clock, ...

The port registers' rebalancing had moved two registers onto a leaf of ten.

Changes
-------

Commit bd24733 gives a memory pin one BUFx12 below its regional cell and hangs a bank gate straight on its
regional buffer, keeps the port registers off any leaf that already drives ten, and moves the SLVT swap of the
``clk`` tree from the routed ECO to the tree stage (``flow/post_cts.tcl``), ahead of the port registers, the SDC and
hold repair. The tree and route stages then load SLVT beside LVT. Commits d1ac6c4 and 13b9698 add the ECO's setup
repair by threshold voltage of run 20's record (``flow/eco_setup_vt.tcl``, 16 ps, hold floor 15 ps).

How the run was made
--------------------

Run 21 is ``make signoff`` from a clean clone of bd24733. It was taken to d1ac6c4 by ``git pull`` during detailed
routing, before the ECO's inputs were read. The ECO's first round then stopped::

   [WARNING STA-1010] No common period was found between clocks clk and hclk.
   Signal 6 received
    7# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >)

With eleven paths under the margin, the swap read a path end after it had asked for a hold slack, and the timer
had dropped the path ends by then. Study on run 19's layout had only one such path. Commit 13b9698 reads every
path's pins first, and ``make eco-copy-test`` now has two paths under the margin, on which the former code stopped
with a segmentation fault. We stopped the run in the finish, pulled 13b9698 and ran ``make signoff`` again in the
same clone. Only the ECO's stamp had changed, so only the ECO and what follows ran again. Between bd24733 and
13b9698 the flow changed only the ECO's files and the ECO section of ``flow/config.mk``, so every earlier stage ran
from the inputs of 13b9698. To the routed layout the run took 1 h 25 min on 8 threads, of which 58 min was
detailed routing at a peak of 36.2 GB. The second part, from the ECO to the end of sign-off, took 1 h 3 min.

Tool lines
----------

From ``4_1_cts.log``, ``5_1_grt.log``, ``5_5_eco_1.log`` and ``5_5_eco_2.log``::

   post_cts: 1812 clk tree cells take their SLVT twins (6 masters: ICGx5_ASAP7_75t_L 1256 ICGx3_ASAP7_75t_L 192 BUFx12_ASAP7_75t_L 150 BUFx4f_ASAP7_75t_L 183 BUFx24_ASAP7_75t_L 30 BUFx16f_ASAP7_75t_L 1)
   port_registers: clk mean 316.6 ps, 4 registers moved, 10 left outside 25 ps
   [INFO RSZ-0046] Found 2299 endpoints with hold violations.
       final |       0 |    5762 |            0 |    +2.0% |  12.000 |   0.000 | u_vertex_queue0.u_ram/wdata_in[59]
   [INFO RSZ-0032] Inserted 236 hold buffers.
   eco: 0 clk tree cells take their SLVT twins (0 masters: )
   eco: 11 logic cells on paths under 16 ps take their SLVT twins (6 masters: BUFx10_ASAP7_75t_L 4 BUFx12_ASAP7_75t_L 2 AO21x2_ASAP7_75t_L 1 BUFx6f_ASAP7_75t_L 1 BUFx3_ASAP7_75t_L 2 NOR2x2_ASAP7_75t_L 1)
   eco before: setup 16.9 ps (slow), hold 1.5 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 46.6 ps)
   eco_ports: gate _145549__clone_2 onto clk_free_region_46_first_clock, port registers 40.4 to 45.7 ps from the mean, 3.6 ps off the wanted shift
   eco: 2 nets to reroute: 2 changed, 0 beside 0 new or moved cells, 0 with wires over them
   eco: round 2 rerouted 0 nets

Its own sign-off step ended::

   SIGNOFF PASS pcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   checks: 12 passed, 0 failed

The clone has no locked limits beside it, so ``lock`` was judged in the project's checkout. Run 21's own
``signoff run --record`` passed, and run 23's later replaced it in ``runs/signoff.csv``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 21
   * - setup at SS (func)
     - +1.7 ps
     - +16.9 ps
   * - hold at FF / TT / SS (func)
     - +8.2 / +18.4 / +33.7 ps
     - +1.5 / +14.4 / +33.7 ps
   * - port window, ``clk``, SS / TT / FF (limit 44.4 ps)
     - 42.1 / 32.9 / 27.7 ps
     - 32.6 / 27.8 / 25.5 ps
   * - ``clk`` insertion at SS, earliest to latest, and skew
     - 260.2 to 326.2 ps, 65.9 ps
     - 259.3 to 320.4 ps, 61.1 ps
   * - ``clk`` insertion at FF, latest, and skew
     - 231.9 ps, 45.1 ps
     - 226.9 ps, 41.3 ps
   * - memory clock pins at SS, mean, against the registers' mean
     - 314.3 ps against 282.1 ps
     - 292.7 ps against 279.9 ps
   * - clock-pin slew at TT
     - 42.0 ps
     - 46.6 ps
   * - hold buffers, tree stage + global route
     - 8,065 + 276
     - 5,762 + 236
   * - placed cells (signoff)
     - 103,496
     - 101,138
   * - SLVT share
     - 1.76%
     - 1.80% (1,812 tree cells and 11 logic cells)
   * - wire length
     - 724,164 um
     - 718,204 um
   * - power at TT, IR drop
     - 104.8 mW, 0.95%
     - 104.2 mW, 0.95%
   * - ECO
     - 2 pin swaps, 7 nets rerouted
     - 11 SLVT logic cells, 2 nets rerouted (a port gate moved)

The clock trees of run 21 are drawn below. Run 23 has the same placement and wiring, and its layout picture is
``doc/layout.png``, with the power and IR excerpts in ``runs/23-reports.rst``.

.. figure:: 21-clock-tree.png
   :alt: Clock trees of run 21, buffers and gates coloured by level

   Clock trees of run 21, gates and buffers coloured by their level below the clock pin.

What got worse, and what was not checked
----------------------------------------

Hold at FF fell from +8.2 to +1.5 ps. The worst path runs from ``u_lane1.stage8_fields[176]`` to
``u_lane1.stage9_fields[176]`` through two hold buffers, and its capture clock arrives 48 ps after its launch clock,
from another region (``clk_u_cull_clock_gate_u_icg_region_50`` against ``region_44``). Hold repair at the tree
stage aimed 12 ps over zero and ended at 12.0 ps, and the routed and extracted layout read 1.5 ps; in run 19 the
late swap to SLVT
gave hold at FF 2 ps back after routing. The ECO repairs hold only where it misses, so it left this path alone.
Five endpoints read 5.4 ps or less at FF in sign-off's report. Run 23 below repairs these paths in the ECO. A
larger hold margin at the tree stage was not tried.

The builder's own ``hclk`` tree has one leaf, ``clknet_3_7__leaf_hclk_root_clock_regs``, with twelve registers. It
is not the project's ``clk`` tree and has no limit of ten, and was not traced.

Run 22, a study beside it, ran the ECO of f19583f with bd24733 reverted on run 19's routed layout (the clone of runs
13 and 18, resumed). Its first round swapped the 16 cells of run 20's study, since only one path lay under the
margin, and sign-off read setup at SS +27.3 ps, hold at FF +8.2 ps and the port window 42.1 ps. Every check passed
but ``record``, since setup had moved by more than 2% of the period from the recorded +1.7 ps. It ran the first
version of the swap, which stops on a layout with more than one path under the margin, and it is not a verdict.

Run 23: hold by threshold voltage
---------------------------------

Flat timing of a block within its top level can read hold inside the block some picoseconds worse than the block
alone, so 1.5 ps at FF is thin for the eight copies. ``runs/21-hold-study.tcl`` read run 21's final layout with its
extraction and gave the logic cells on every path under 8 ps of hold at FF their RVT twins, except cells with less
than 60 ps of setup slack at SS::

   study before: setup 16.9 ps at SS, hold 1.5 ps at FF, 21 paths under 8 ps of hold
   study: 62 cells take their RVT twins: BUFx2_ASAP7_75t_L 38 INVx1_ASAP7_75t_L 13 XNOR2x2_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 4 ...
   study after: setup 16.9 ps at SS, hold 6.5 ps at FF, 1 paths under 8 ps of hold

An RVT twin, like an SLVT one, has the LVT cell's outline and pins, so this too moves nothing. Commit 13bc741 puts
the swap into every ECO round after the setup swap, and has the ECO, the finish, the figures and the hand-off load
the RVT views as well (``ECO_VT`` in ``flow/threshold.mk``). Either swap now stops if the twin has no Liberty view,
since OpenROAD's swap crashed on one in the test case. Commit a6dd0ac makes the two swaps one procedure.

Run 23 is run 21's clone brought to a6dd0ac, with ``make signoff`` run again. Only the ECO's stamp changed. From
``5_5_eco_1.log`` and ``5_5_eco_2.log``::

   eco: 11 logic cells on paths under 16 ps take their SLVT twins (6 masters: BUFx10_ASAP7_75t_L 4 BUFx12_ASAP7_75t_L 2 ...)
   eco: 67 logic cells on paths under 8 ps of hold take their RVT twins (9 masters: BUFx2_ASAP7_75t_L 42 INVx1_ASAP7_75t_L 13 ...)
   eco before: setup 16.9 ps (slow), hold 6.5 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 46.6 ps)
   eco: 2 nets to reroute: 2 changed, 0 beside 0 new or moved cells, 0 with wires over them
   eco: round 2 rerouted 0 nets

The ECO swapped five cells more than the study, which read run 21's final layout rather than the router's; the
difference was not traced. Its own sign-off step ended::

   SIGNOFF PASS pcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   checks: 12 passed, 0 failed

The ECO and everything after it took 57 min. The closing ``signoff run --record`` on the same layout renewed
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 21
     - run 23
   * - setup at SS (func)
     - +1.7 ps
     - +16.9 ps
     - +16.9 ps
   * - hold at FF / TT / SS (func)
     - +8.2 / +18.4 / +33.7 ps
     - +1.5 / +14.4 / +33.7 ps
     - +6.5 / +18.3 / +33.7 ps
   * - port window, ``clk``, SS (limit 44.4 ps)
     - 42.1 ps
     - 32.6 ps
     - 32.6 ps
   * - cells given their SLVT or RVT twin by the ECO
     - the tree's 1,822
     - 11 SLVT
     - 11 SLVT, 67 RVT
   * - SLVT and RVT shares
     - 1.76%, 0
     - 1.80%, 0
     - 1.80%, 0.07%
   * - power at TT, leakage
     - 104.8 mW
     - 104.2 mW, 1.087 mW
     - 104.2 mW, 1.087 mW

Hold at FF is now +6.5 ps on the same path (``u_lane1.stage9_fields[176]``), whose cells are all RVT. The next
endpoints read 8.1 ps and more. The hand-off views of run 23 were written and checked by ``make handoff-test``
within ``make signoff``, but no release was cut from it.

