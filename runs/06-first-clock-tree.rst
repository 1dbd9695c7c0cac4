First clock tree and global route
=================================

Run 06 took the RTL of commit 600e94b through scan stitching, the clock tree, its repair and global routing, with
OpenROAD on 8 threads. Its first clock tree was studied in scratch sessions on the placed database of commit 600e94b,
and the findings below changed the flow before the run went on (commit 25ce29f holds those flow changes and the RTL
change that the run called for). Detailed routing was started and stopped at 90% of its first pass, with 20,170
violations open, to free the memory for run 07.

Scan and placement
------------------

The stitching stage put 12,467 scan flops on eight chains, seven of 1,698 or 1,699 flops on ``clk`` and one of 581
on ``hclk``, and the floorplan check traced all eight back from their scan outputs::

   scan chain 0: 1698 flops on clk
   ...
   scan chain 7: 581 flops on hclk
   Floorplan check passed

Findings
--------

The first tree, built by the stock builder from the clock port, gave these lines:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 28 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 176 sinks.
     96.93   96.93 ^ clk (in)
   445.90  635.08 latency
   [INFO RSZ-0094] Found 7412 endpoints ... (repair stopped at -263.3 ps on scan_out[5])

* The clock port is specified with a BUFx2 driver, and the builder put the root buffer at the centre of the sinks,
  so the port net alone took 97 ps and a 177 ps edge. A buffer now sits at each clock pin (8 ps at the port).
* The builder balances clock gates on a tree of their own, so the coarse gates were clocked at 283 ps, level with
  the farthest leaf gate, instead of near the root. The root buffer on ``clk`` now drives the three coarse gates
  directly and a second buffer feeds the rest (coarse gates at 72 to 135 ps).
* The flow mode timed ``scan_en`` to 12,000 scan enables at the compute period, which is never required, and the
  ports of the clk chains against ``hclk``, which no design can meet. The flow mode now gives the scan inputs five
  cycles, the shift period, and each chain's ports are timed against its own clock in every mode.
* Leaf gates were ICGx1 driving BUFx24 subtree roots with a 161 ps edge. They are taken to ICGx3 before the tree.
* The record-store bank gates clock only macros, so the builder clocked them at 246 ps, and ``rast_ready``, which
  arrives 400 ps into the cycle, missed their enable by 260 ps. Their clock pins are now joined to a leaf of the
  free tree after it is built, and each bank macro gets a clock buffer of its own beside its pin. Without the
  buffers, one bank gate drove 90 fF across two macros with a 561 ps edge.

Second tree, in the flow
------------------------

With those changes the flow's tree left 101 setup endpoints before repair (-96 ps) and 8,724 hold endpoints. After
the repair of the clock-tree stage and the repair at global route:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold
   * - clock tree, before repair
     - -96.0 ps
     - -1.46 ns
     - 101
     - 8,724 endpoints
   * - clock tree, after repair
     - -57.1 ps
     - -0.45 ns
     - 18
     - -166.8 ps after 1,743 hold buffers (+9.0% area)
   * - global route, after repair
     - -59.8 ps
     - -0.59 ns
     - 24
     - -48.1 ps on bank write data, repair continuing

Global route had no overflow (21.7% of the routing resources used, M3 the fullest at 37.5%), 903,342 um of wire.

Every setup failure left is on the 32-bit primitive and survivor counters, whose adders took the lanes' decisions
late in the cycle from across the block::

   final | ... | -59.753 | -8799.6 | -589.6 | 24 | u_config_sync.survivor_count_q\[30\]$_SDFFE_PN0P_/D

Commit 25ce29f registers the two-bit decision counts before the additions. The counters then lag the records by one
cycle, which no read can see. ``make bench-check`` passed on it (bench, coverage and mutants).

The hold buffers are mostly on the record banks' write data. The bank macros are clocked at a leaf plus a gate and
a buffer, about 170 ps after the transport registers that write them, and fakeram needs 50 ps of hold. Hanging the
bank gates higher in the tree would remove the buffers but return the ``rast_ready`` failure, so the buffers stay.
