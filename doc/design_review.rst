Lemgo-PCU design review
=======================

The plan was read against the requirements twice, each time by working concrete cases through it. Every fault
that could be shown is a row below, with the fix now in the specification and the test or run that covers it.
Rows R1 to R10 come from the first reading, S1 to S6 from the second, and C1 to C10 from a reading of the clock
tree plan, which worked its cases on the databases of the clock-tree study before run 10 (wires estimated from
placement). C11 comes from run 12's sign-off. Every bench run named below passed at
commit 25ce29f, the frozen RTL (``make bench-check``, twelve runs), and again in the sign-offs of runs 07 and 09,
where gatesim also passed all twelve on the synthesized and the final netlist. R6 was also judged by the four-state
simulation of the final netlists of runs 07 and 09, and R7 by their idle power. S6 was judged by the global routes
of runs 01, 06, 07, 08 and 09, none of which overflowed. R9 is answered by the cell counts of runs 01 and 07.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A beat with one descriptor puts it in word 0, and a full beat then needs halves of words 0 and 1 in one
       cycle. The descriptor queue has one write port, so intake halves or latency reaches 14.
     - serious
     - One beat per queue word, each 32-bit half a descriptor and its valid bit. Dispatch pairs a leftover single
       with the first descriptor of the next word.
     - bench run ``test=directed`` (odd beats and single descriptors in a full-rate stream)
   * - R2
     - A strip sent in lockstep: the newest vertex arrives in the beat of its triangle. Through the vertex queue
       and snap it reaches its slot at edge 4 or later, and the record is written at edge 14 or 15.
     - serious
     - A vertex bypasses an empty vertex queue into a snap of two stages, and the slot check moves into the gather
       cycle.
     - bench run ``test=latency`` (each descriptor with its newest vertex), figure ``latency_cycles`` at most 13
   * - R3
     - A fan ends with a triangle that releases slot 0, and the next pair names the new vertex in slot 0. Checked
       one cycle before the release, the slot looks full and the old vertex is gathered.
     - serious
     - Slot check and release happen at the same gather edge. Within a pair, the younger waits when the older
       releases a slot that it names.
     - bench run ``test=directed`` (slot reuse by consecutive pairs and within a pair)
   * - R4
     - 300 front-facing then 300 back-facing triangles: two survivors per cycle write both banks, nothing is read,
       and the store fills in 64 cycles, giving 0.78 primitives per lane per cycle.
     - serious
     - Every record is written and also forwarded to the output registers when no older record waits, so the banks
       are read only for a backlog.
     - bench run ``test=workload``, figure ``cull_rate`` at least 1.0
   * - R5
     - ``hresetn`` rises and the first NONSEQ follows on the next edge. A release synchronizer would keep the slave
       in reset two more cycles with ``hreadyout`` high, dropping the write with OKAY.
     - serious
     - ``hresetn`` is used directly as the fabric domain's synchronous reset.
     - bench run ``test=ahb`` (access in the first cycle after each reset)
   * - R6
     - Registers behind closed clock gates (configuration on write strobes, full bits behind the vertex gate) see
       no edge during reset and keep their power-up values.
     - serious
     - Every clock gate is forced open while its domain's reset is asserted, and the minimum reset lengths allow
       for it.
     - bench runs ``test=reset_compute``, ``test=reset_fabric``, ``test=reset_both``, passed; signoff's gatesim from
       random starts and all ones, passed in runs 07 and 09; ``make four-state-sim`` on the final netlists of runs 07 and 09
       from an all-X start, every control output known after reset, passed
   * - R7
     - ``rast_ready`` held low fills the store and every stage holds data, so gates that close only when a section
       is empty stay open.
     - serious
     - Dispatch gathers only with a place in the store, so the lanes drain when the store is full. Coarse gates
       close when their section is empty or cannot advance.
     - bench run ``test=workload`` (stalled idle window), passed; ``tb/pcu_gate_tb.sv`` run ``test=workload``, no
       section clock gate passes an edge in the empty or the stalled idle window, passed; ``make figures`` on the
       final netlist with its parasitics: 4.0% of full-load standard-cell power when stalled with every queue full,
       and 5.1% when empty, passed in run 09 (2.4% and 3.6% in run 07, before the memories' read-data cones had
       activity)
   * - R8
     - 8191.998046875 rounds to 2\ :sup:`21` and wraps to -8192 if the band is judged before rounding.
     - minor
     - The guard band is judged on the rounded value, and out-of-band values saturate.
     - bench run ``test=directed`` (snap at and around the band, ties, NaN and infinity); model unit tests
   * - R9
     - 9,800 scan flops take 3,570 um\ :sup:`2`, which leaves too little of a 6,000 um\ :sup:`2` estimate for
       the logic.
     - minor
     - Flops and logic are budgeted apart, and the measured area sets the outline at RTL freeze.
     - cell and area count at first synthesis
   * - R10
     - A bank read issued a cycle before ``rast_ready`` is known sustains at most 1.33 records per cycle from four
       output places, so a backlog drains at 0.33 per cycle.
     - minor
     - ``rast_ready`` drives the bank read enables and the output register load enables directly.
     - bench run ``test=backpressure``, figure ``drain_rate``
   * - S1
     - A fan whose hub outlives 16 newer vertices: vertex 16 waits for slot 0, which still holds the hub, and the
       next triangle gathers the hub twice while the producer kept every stated rule.
     - serious
     - The producer rule is replaced: a descriptor that names vertex n must follow the descriptor that releases
       vertex n - 16. The hub of a long fan is sent again as a new vertex.
     - bench run ``test=directed`` (long fan with hub re-send); the reference model rejects a stream that breaks the
       rule
   * - S2
     - The output registers see a registered ``rast_ready`` one or two cycles late, so the rasterizer takes a
       record two or three times.
     - serious
     - ``rast_ready`` is the one input that drives logic before a flop: it enables the output registers and bank
       reads directly, and the output registers sit outside the coarse gate.
     - bench runs ``test=backpressure`` and ``test=workload`` (no duplicate record under random ``rast_ready``)
   * - S3
     - ``hresetn`` alone leaves the shadows with old values, can tear a shadow written during the pulse, and a
       pulse during the copy after a compute reset stops the copy for good.
     - serious
     - The whole table is copied after either reset ends. The handshake payload sits in holding registers that
       ``hresetn`` does not clear, and dispatch and the geometry ready outputs stay off until the copy completes.
     - bench run ``test=reset_fabric`` (stale scissor, pulse during a write and during the copy)
   * - S4
     - With every AHB input registered, the ``hreadyout`` flop still sees IDLE when the access is captured, so the
       first data-phase cycle ends with ``hreadyout`` high and no wait state can be inserted.
     - serious
     - ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` set the next state of the ``hreadyout`` flop directly, with
       1.25 ns left for it.
     - bench run ``test=ahb`` (every access has its first wait state, reads return the new value)
   * - S5
     - From an empty block the vertex gate's enable can rise only at edge 1, so a vertex that arrives with its
       descriptor enters snap at edge 2 and the record is written at edge 14.
     - serious
     - The snap entry register is on the free clock behind a leaf gate enabled by the input register's valid bit,
       and the coarse vertex gate starts at the edge 2 registers.
     - bench run ``test=latency`` starts every primitive from an empty block
   * - S6
     - The crossing count over the record macros leaves out the 1,024-bit forwarding bus and the east column's read
       data, which exceed the M6 tracks over a column of two macros.
     - serious
     - The record macros are split into a north pair and a south pair with a corridor at mid height, free of
       macros, for the forwarded and read buses.
     - floorplan and global route of the first placed run; crossing count in the specification
   * - C1
     - The output registers' leaf gates are enabled by ``rast_ready`` (400 ps into the cycle). With the builder's
       two levels below each leaf gate copy, the copy took the clock about 94 ps ahead of its registers, and 16 of
       54 such enables missed setup by up to 24.1 ps after repair at the tree stage.
     - serious
     - Leaf gate copies drive at most 16 registers directly, without a builder tree, so a copy takes the clock
       about 40 ps ahead of its registers.
     - run 10, setup at SS in ``func``
   * - C2
     - The record bank gates stayed ICGx2 and drove a 25 fF macro pin in about 95 ps at SS, with 77.8 ps of slew at
       TT at the macros. The specification called the gate's clock late, while it was about 80 ps early.
     - serious
     - The bank gates are taken to ICGx5 and hang one BUFx12 below a free regional gate made of two BUFx12. The
       specification gives the gate's real clock.
     - run 10, setup at SS and clock-pin slew at TT
   * - C3
     - Free branches (two BUFx12) sat about 17 ps ahead of the gated majority, and ``rast_ready`` into
       ``u_record_store.read_pointer[13]`` missed setup by 14.8 ps.
     - moderate
     - The free regional gate is two BUFx12 in series, which brought the free registers' mean to 399.7 ps against
       402.3 ps for the gated ones in the study.
     - run 10, setup at SS in ``func``
   * - C4
     - The plan gave 399 to 454 ps of insertion at SS, against the project's bound of 355.5 ps, and did not state
       the bound.
     - moderate
     - Leaf gates drive their registers directly, which removed about 60 ps. The specification states the bound
       and what limits the tree against it. The bound is still missed.
     - run 10, ``make figures`` (clock tree at SS and FF)
   * - C5
     - The builder builds each fabric-clock gate's net on its own, so gated and ungated ``hclk`` registers are no
       longer balanced: 82 ps of skew against 8.7 ps in run 09.
     - minor
     - None yet. ``ahb_`` port registers stay within 66 ps of their mean against 125 ps.
     - run 10, port skew and hold in sign-off
   * - C6
     - Scan chains are stitched by placement before the tree, so consecutive flops can hang from different taps:
       at FF, 340 of 686 such links missed hold before repair, and the tree stage inserted about 9,000 hold
       buffers.
     - moderate
     - Each chain is reordered leaf by leaf after the tree, its ends kept (from run 12).
     - runs 10 and 12, hold buffers at the tree stage; the scan shift simulation of run 12
   * - C7
     - The record macros were clocked about 56 ps after the transport registers that write them at FF, and 569 of
       1,020 bank inputs missed the macros' 50 ps hold before repair.
     - moderate
     - As C2: the ICGx5 bank gate brings the macro edge towards the registers' depth.
     - run 10, hold at FF
   * - C8
     - The 16 taps drive 1 to 14 regional gates over unbuffered wires, 20 ps of skew from that level alone and
       57.3 ps of slew at TT at one tap before routing.
     - moderate
     - A tap with more than twelve regional cells is split into two BUFx24 on the same quadrant net (from
       run 13).
     - runs 10 and 13, clock skew and clock-pin slew
   * - C9
     - The port-register rebalancer can only move a register within its own gate's tree, and the delay-chain
       shortening had no chains to shorten in this tree.
     - minor
     - The shortening step is removed. The free branches' second BUFx12 (C3) moves the early ``rast_record``
       registers.
     - run 10, port skew in sign-off
   * - C10
     - The Clock gating section still placed the coarse gates at the root, and a setting's comment still named the
       old tree.
     - wording
     - Both are corrected.
     - this specification
   * - C11
     - A set of fewer than eight registers is never cut for its width, so a leaf gate copy can drive four or five
       registers up to 117 um apart. Run 12's sign-off read 88.9 ps of clock-pin slew at TT (limit 60 ps) on 20
       such registers, all on ICGx3 copies.
     - serious
     - A set wider than twice the span is cut whatever its size, and a copy over more than 20 um is ICGx5
       (from run 13).
     - run 13, clock-pin slew in sign-off
