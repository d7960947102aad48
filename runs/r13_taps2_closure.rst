r13: closure at TAPS 2
======================

The specification asks for the TAPS value whose size comes nearest its
estimate of about 31,000 cells. Run r01 measured 47,046 cells at TAPS 2,
51,523 at 3 and 55,201 at 4, so the RTL default, synthesis, the flow, the
sign-off bench and both instances of ``stap_pair`` moved from 3 to 2 (commit
0a14493). This is an RTL change after the freeze, made for r01 and the sizing
rule; the RTL is frozen again at TAPS 2. TAPS 3 and 4 stay verified against
the model (``make taps-bench``).

The layout was rebuilt from the TAPS 2 netlist with the flow unchanged, then
the reset and ``scan_en`` distribution was rebuilt as trees. The figures in
the tables below come from the working build at the commits named, and the
closing ``make signoff`` from a clean checkout is reported at the end.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - TAPS 3 (r12)
     - TAPS 2 (r13)
   * - Cells after synthesis
     - 51,518
     - 47,180
   * - Registers
     - 6,352
     - 5,545
   * - Cell area after synthesis (um2)
     - 732,246
     - 660,249
   * - Core at 53% with the SRAMs (um)
     - 2689.44 x 672.84
     - 2586.72 x 650.16
   * - Die (um), area
     - 2699.04 x 687.96, 1.857 mm2
     - 2596.32 x 665.28, 1.727 mm2 (limit 1.76 mm2)

``make synth-units`` keeps every module and gives 47,381 cells; the plan's
size table by unit comes from it.

Closure by class
----------------

The TAPS 2 layout went through the flow without a fault in any class, so no
fix was needed beyond the trees below. The table compares the sign-off of
the TAPS 3 layout (r12) with that of the TAPS 2 layout with the trees (commit
8a7fc73, sign-off with ``--record``); the closing run repeats the TAPS 2
figures.

.. list-table::
   :header-rows: 1

   * - Class
     - TAPS 3 (r12)
     - TAPS 2 (r13)
     - Source
   * - Setup, slow, function
     - +0.554 ns
     - +0.436 ns (typical +1.170, fast +1.602; shift +4.043 at slow)
     - slack
   * - Hold, fast, function
     - +0.093 ns
     - +0.090 ns (slow +0.278, typical +0.170)
     - slack
   * - Slew, worst pin (slow)
     - within limits
     - 0.296 ns of 0.595 ns at ``A_MEN`` of a delay SRAM, no pin over
     - electrical
   * - Capacitance, fanout
     - within limits
     - 37.5 of 64 fF at an SRAM output, fanout at most 8, no pin over
     - electrical
   * - Routing and DRC
     - clean
     - 0 router violations, 0 opens or shorts, 590 KLayout rules clean
     - routing, drc
   * - Antennas
     - clean
     - 0 nets over a rule
     - antenna
   * - Static IR drop
     - 0.08%
     - 0.064% on VDD, 0.059% on VSS (limit 2%)
     - ir
   * - Power, workload at typical
     - 77.3 mW
     - 67.3 mW
     - power

Setup lost 0.12 ns against TAPS 3. The worst paths at TAPS 2 are chain
inputs: ``cfg_in_start`` into the chain's address register
(``u_config.addr_q``) and output data, inside the 2.4 ns that the abutment
budget leaves each side, where nine cells from the west pin take 1.42 ns at
slow. Hold at fast keeps its margin of 0.09 ns.

Reset and scan enable
---------------------

Timing-driven placement and repair had buffered both nets as they went, into
chains up to 28 buffers deep for the reset and 16 for ``scan_en``, with the
last flip-flops 4.5 ns (reset) and 5.4 ns (``scan_en``) behind the first at the
slow corner. A stage of placement now takes those buffers out and builds each
net as a tree (``flow/signal_trees.tcl``): one subtree for each lane column and
the centre, all of the same depth, split across the longer side of each group
down to leaves of at most eight flip-flops, with a buffer at the centre of
each group. Leaves are ``sg13g2_buf_4``, the levels above ``sg13g2_buf_8``,
and a ``sg13g2_buf_16`` root sits at the driver. The nets are marked so that
later repair leaves them alone.

.. list-table:: Tree levels, root first (placement report)
   :header-rows: 1

   * - Level
     - Buffers
     - Fanout
   * - 1, root
     - 1
     - 5 (the regions)
   * - 2, region
     - 5
     - 2 to 3
   * - 3
     - 14
     - 6 to 8
   * - 4
     - 94
     - 7 to 8
   * - 5, leaf
     - 739
     - 7 to 8 flip-flops

``make tree-report`` reads the extracted netlist of the routed macro at each
corner in both modes. Before is commit 0a14493, after is commit 8af65ec.
Arrivals are rising, at the 5,543 clear pins (the synchronizer's two flops
aside) and the 5,548 scan enable pins (5,543 flops and five clock gates).

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Before
     - After
   * - Reset depth (buffers)
     - all
     - 4 to 28
     - 5
   * - Reset arrival spread (ns)
     - slow / typ / fast
     - 4.50 / 2.77 / 1.78
     - 1.06 / 0.65 / 0.42
   * - Recovery slack, function (ns)
     - slow / typ / fast
     - 1.372 / 3.575 / 4.836
     - 3.829 / 5.063 / 5.783
   * - Removal slack, function and shift (ns)
     - slow / typ / fast
     - 0.932 / 0.537 / 0.321
     - 1.915 / 1.153 / 0.700
   * - Recovery slack, shift (ns)
     - slow / typ / fast
     - 14.192 / 16.438 / 17.718
     - 16.779 / 18.054 / 18.774
   * - ``scan_en`` depth (buffers and inverters)
     - all
     - 1 to 16
     - 6, the port buffer included
   * - ``scan_en`` arrival spread (ns)
     - slow / typ / fast
     - 5.43 / 3.26 / 2.05
     - 0.44 / 0.32 / 0.25

``scan_en`` is held by case analysis in both modes, so it has no arrival
there; the report lifts the case analysis and times it from its port. The
reset's remaining spread comes mostly from the root's wires to the outer lane
columns, about 1,000 um each way. It costs nothing, since recovery keeps
3.8 ns at slow. The report was seen to fail with the clock cut to 2.5 ns
(recovery -0.943 ns).

Hold cells of the pair's ring
-----------------------------

The pair's inputs count their budgets from its clock port with a minimum
delay of 0 ns, while the macro's registers take the clock behind the pair's
trunk (0.40 ns at slow, 0.17 ns at fast) and the macro's own tree (1.84 ns
mean at slow). Hold repair meets that with delay cells in the ring. The fast
corner binds: on a sample input it needs 0.71 ns plus the 0.1 ns margin, and
three ``sg13g2_dlygate4sd3_1`` give 0.70 ns, so most inputs get four.
``make pair-ring-cost`` measured them at commit 8af65ec:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Hold cells
     - 1,088 (974 dlygate4sd3, 25 dlygate4sd2, 6 dlygate4sd1, 83 buffers)
   * - Area
     - 16,961 um2
   * - Power at slow, inputs toggling once in six cycles
     - 0.447 mW of the ring's 0.613 mW
   * - Delay added to the longest path of an input at slow
     - 2.853 ns at most, 2.520 ns on average over 252 inputs
   * - Worst input setup slack at slow, with them
     - 2.147 ns

We tried three changes at the cause, each on the same netlist. None was kept.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Tree built with buffers up to 400 um apart; 400 um and sink clusters up
       to 120 um; ``sg13g2_buf_8`` and ``_16`` only, 600 um apart
     - mean insertion at slow after the tree 2.18, 2.26 and 1.94 ns, against
       1.95 ns as built, so no shorter tree
   * - The 157 port registers on the free-running clock taken off the tree and
       hung 0.35 ns ahead of the mean
     - the taps loaded the upper tree, the routed macro's skew rose to 0.91 ns
       (limit 0.6) and its port registers landed 0.67 ns ahead of the mean
       (sign-off allows 0.5); the ring fell from 1,869 to 1,789 cells
   * - The 164 port registers given a latency 0.25 ns under the others, which
       the tree builder builds as skew
     - hold at ``smp_i[0]`` 1.06 to 0.92 ns at slow and 0.50 to 0.44 ns at
       fast; 1,005 hold cells (16,230 um2, 0.428 mW); the macro's skew rose
       from 0.18 to 0.48 ns at slow and setup from +0.405 to +0.326 ns; a hold
       margin of 0.05 ns in the pair on top of it left 986

The lead that the skew limit leaves shortens the fast-corner requirement by
about 0.05 ns, while one delay cell less needs 0.23 ns, so the saving stays
near 8% and costs the macro most of its skew budget. The tree has nine levels
below the port, the fewest that a fanout of eight and the lane clock gates
allow over a 2.6 mm wide core, and a trunk on the upper layers is not open
to it: TopMetal1 carries the grid in one direction and TopMetal2 is the
chip's. The cells stay, and ``doc/integration.rst`` states them.

Equivalence
-----------

The equivalence checker proves the synthesized, the placed and the routed
netlist equal to the RTL, every compare point, in 10 to 17 s each
(``make equiv``, ``equiv-place``, ``equiv-final``). Its verdict lines are
kept in ``tools/README.rst``. A copy of the netlist with the gate before
``square_now[12]`` of lane 0 changed failed, naming that gate.

The 500 compare points on random cycles belong to sign-off's own ``rtl``
check, which we cannot configure. At TAPS 2 it leaves 502 of 17,421 points
to random cycles on the routed netlist. On the placed netlist it proved 5,046
of 5,549 registers' next states and left 503: 300 product bits of the lanes'
complex multipliers, 60 of the squarers, 64 pulse counter bits, 64 detector
counter bits and 15 others. It flattens the netlist
first, so a hierarchy kept through synthesis does not reach it. Keeping the
squarer's hierarchy in synthesis left 502 points, and a provable synthesis
mode 503.

Sign-off from a clean checkout
------------------------------

``make signoff`` was run in a fresh clone of commit 5c3d418, with an empty
build folder, in 58 minutes beside the CI run below. ``make_signoff.txt``
holds the lines that carry the verdicts, ``signoff_stap.txt`` and
``signoff_stap_pair.txt`` the sign-off command's reports. CI (``.ci/run``) passed in another fresh clone of
the same commit with an empty home directory: 11 steps, 0 failed, 14 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush through the eight chains with their 18 lockup latches
     - pass, longest chain 1,075 flops
   * - Four-state reset, RTL and synthesized netlist
     - pass
   * - Bench against the model at TAPS 3 and 4
     - 34 of 34
   * - Review cases on the RTL and on their faulty copies, at TAPS 2
     - 4 of 4 pass and fail as they should
   * - Timing models against the extracted netlist
     - worst 3.1 ps (slow), 2.1 ps (typical), 1.1 ps (fast); the planted
       80 ps shift was caught
   * - Clock insertion delay and skew
     - within 2.7 and 0.6 ns at every corner (table in ``doc/integration.rst``)
   * - Reset and ``scan_en`` trees
     - as in the table above, no negative recovery or removal slack
   * - Equivalence of the routed netlist with the RTL
     - every compare point proved (exit 0, 21 s)
   * - Flat timing of the pair at slow, typical and fast
     - no negative slack (worst +0.628 ns setup at slow, +0.059 ns hold at
       fast); across the abutment at least +3.769 ns setup and
       +0.589 ns hold
   * - Hold cells of the pair's ring
     - 1,088, as above
   * - Sign-off of ``stap``
     - SIGNOFF PASS, 30 checks, record included
   * - Sign-off of ``stap_pair``
     - SIGNOFF PASS, 30 checks, record included

The figures of both levels equal those of the working build, to the last
digit: the flow repeats exactly at four threads.

Not checked here: the kit's extra DRC rules, which the sign-off command leaves
out over 10,000 cells, and the density rules. The static IR drop feeds each
level over its own top pins, since no chip bump map exists.

After the run, two clean-ups changed scripts without changing results: the
typical corner's libraries defined once in ``flow/backend.tcl`` (dbd5a9e), and
the tree builder's driver search and an unused count in the size table
(d305c70). A rebuild from placement on gave byte-identical DEF, views and
pair layout, and the same reports, so the figures above stand. They were not
rerun through a full ``make signoff``.
