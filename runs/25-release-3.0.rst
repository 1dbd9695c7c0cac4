Run 25: release 3.0
===================

Run 25 is the release run of release 3.0: one ``make signoff`` from a clean checkout of commit 7375028, with the
locked files beside it, 8 threads and no change to the checkout during the run. 7375028 holds every change of run
24 (``runs/24-power-recovery.rst``) and the sign-off figures recorded from run 24's layout in ``runs/signoff.csv``;
the commits between b21f63b (run 24) and 7375028 added sign-off's standard-cell power goal (``signoff/pcu.toml``)
and changed test cases, study scripts, records, documents and one comment of ``flow/post_cts.tcl``.

``make signoff``
----------------

It took 2 h 14 min 51 s, with 35.2 GB at the peak (``/usr/bin/time -v``), and ended::

   SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 12 passed, 0 failed

The 29 include ``lock`` (the locked files equal the checkout's), ``goals`` (4 of 4, standard-cell power
58.525 mW against 59.0) and ``record`` (25 of 25 figures within their tolerance of ``runs/signoff.csv``). All 12
steps of ``make signoff`` passed, the hand-off views and their top-level check among them.

Run 25 equals run 24
--------------------

``runs/25-compare-results.py`` compared run 25's results and sign-off report with run 24's::

   compare: 6_final.def same
   compare: 6_final.v same
   compare: 6_final.spef same
   compare: 6_final.gds same
   compare: figure rtl_simulation_s 0.864 and 0.914 (run time, not compared)
   compare: 116 sign-off figures, 0 differences

The SPEF is compared without its ``*DATE`` line and the GDS without the dates of its library and structure records;
everything else is compared byte for byte. The same script on run 23's results against run 25's ended with status
1 (every file and 63 figures differ), and on a GDS cut short with status 1 (no end of library), as it must. The
ECO's summary lines of both runs are the same, the tree stage's and placement's databases are equal byte for byte, and
the project's figures (``make figures``) differ only in the paths that they name and in build times. So every
figure of run 24's record, its report excerpts (``runs/24-reports.rst``), its pictures and its studies is also run
25's, and the README, the specification and ``doc/integration.rst`` name run 25 where a figure is the release's.

Release
-------

``signoff run signoff/pcu.toml --release`` on run 25's layout, in a folder of its own, took 11 min 42 s and
ended::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``release`` true in its report. Its figures equal the recorded ones, so ``runs/signoff.csv`` was not renewed.
``make handoff handoff-test handoff-test-bad`` in the same checkout then took 5 min 45 s. The views equal those of
the trial on run 24's layout byte for byte, apart from the notes' first lines, which name the results folder. All
twelve interface figures of the top-level check came within 17.8 ps of flat timing, the widest 4.3 ps (the
``geo`` and ``rast`` inputs' setup at SS), and the check failed on the FF view whose clock-to-output arc of
``rast_record[475]`` was moved 20 ps early (20.5 ps off), as it must. ``doc/integration.rst`` gives the views'
figures.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - release 2.0 (run 19)
     - release 3.0 (run 25)
   * - standard-cell power at TT (clock + sequential + combinational)
     - no goal then
     - 58.53 mW (9.80 + 21.31 + 27.41)
   * - power at full load, with the macros' 38.66 mW
     - 104.8 mW
     - 97.19 mW
   * - setup at SS
     - +1.7 ps
     - +21.3 ps
   * - hold at FF
     - +8.2 ps
     - +10.4 ps
   * - ``clk`` port window at SS (limit 44.4 ps)
     - 42.1 ps
     - 27.4 ps
   * - ``clk`` insertion and skew at SS (``make figures``)
     - 260.2 to 326.2 ps, 65.9 ps
     - 259.6 to 319.4 ps, 59.8 ps
   * - mean ``clk`` arrival at SS from an ideal pin (hand-off notes)
     - 250.15 ps
     - 258.40 ps
   * - placed cells
     - 103,496
     - 97,071
   * - interface figures of the views against flat timing, widest
     - 4.1 ps
     - 4.3 ps

The release 2.0 column is from ``doc/integration.rst`` and the README's release table as they stood for run 19.

Slack at the memories' pins
---------------------------

The README lists the memories' write-data hold as a cause not fixed, since clocking the memories earlier would cost
their inputs setup. ``runs/25-memory-slack.tcl`` reads the least setup slack at SS and hold slack at FF of every
memory pin on run 25's final layout with sign-off's extraction, one corner a session, in the functional mode:

.. list-table::
   :header-rows: 1

   * - memories
     - pins
     - least setup slack at SS (ps)
     - least hold slack at FF (ps)
   * - record banks (4)
     - ``wd_in`` write data
     - 237.7
     - 19.5
   * - record banks (4)
     - ``addr_in``
     - 119.8
     - 24.3
   * - record banks (4)
     - ``ce_in``
     - 44.7
     - 29.1
   * - record banks (4)
     - ``we_in``
     - 299.1
     - 77.8
   * - record banks (4)
     - ``rd_out`` read data
     - 248.2
     - 186.6
   * - register files (3)
     - ``wdata_in`` write data
     - 118.2
     - 24.5
   * - register files (3)
     - ``waddr_in``, ``raddr_in``
     - 404.1
     - 15.4
   * - register files (3)
     - ``wen_in``, ``ren_in``
     - 120.6
     - 54.9
   * - register files (3)
     - ``rdata_out`` read data
     - 30.8 (the primitive queue's)
     - 158.9
   * - register files (3)
     - ``wmask_in``
     - no path (tied)
     - no path (tied)

A memory clocked d ps earlier loses d ps of setup at its inputs and of hold at its outputs and gains them at the
others. The least input setup is the record banks' chip enable at 44.7 ps, and every write-data bus has 118.2 ps
or more, while the outputs' hold is 158.9 ps or more and the primitive queue's read data would gain. So a memory
clock about 13 ps earlier, the memories' hold requirement, fits the slack of run 25, though it leaves the chip
enable near the ECO's 30 ps floor; it was not built or judged in a run. The 1,266 write-data hold buffers that it
could save take 0.18 mW. The first two runs of the study stopped on errors of its own (a dictionary read as a
list, and the slack scaled as if in ns) and printed no figures.

Not done
--------

* The layout picture (``doc/layout.png``) and the clock-tree and drop pictures were made from run 24's layout and
  were not drawn again, since run 25's layout is the same.
* The studies of power, clock power and hold buffers by cause ran on run 24's layout with its sign-off's activity
  and extraction, not on run 25's, for the same reason.
