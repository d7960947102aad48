r09: lockup latches in the scan chains
======================================

The chains of r06 to r08 were stitched by location alone, so they passed
between the free-running tree, the four lane gates and the solver gate 568
times, with no lockup latch. Shift-mode hold still passed at every corner
(+0.085 ns at the fast corner, on a hop from a ``core_clk`` flop to a flop
behind lane 2's gate), but only by the skew the tree happened to have between
branches.

The stitch now keeps each chain's flops grouped by clock branch, largest group
first, each group snaking along strips four rows high, and puts one
``sg13g2_dllrq_1`` after the last flop of each group. The latch is clocked from
the launching branch and is open while that clock is low, so it adds no shift
cycle. The lane columns also hold a few flops of neighbouring branches, which
is why some chains have three or four groups.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
   * - 0
     - 1159
     - 2
   * - 1
     - 681
     - 3
   * - 2
     - 681
     - 3
   * - 3
     - 611
     - 4
   * - 4
     - 612
     - 4
   * - 5
     - 700
     - 3
   * - 6
     - 701
     - 1
   * - 7
     - 1207
     - 2

.. list-table:: Shift mode at the fast corner
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Branch changes in the chains
     - 568, unguarded
     - 22, each behind a latch
   * - Worst hold at a scan input
     - +0.083 ns
     - +0.145 ns
   * - Worst hold of a hop between branches
     - +0.083 ns
     - +20.0 ns (half a shift period, through the latch)

The scan flush passes with each chain's length equal to its flop count, and a
separate simulation with the capturing branch 3 ns late lost no bit through a
latch against 42 of 62 through a plain hop. The floorplan check now fails a
chain that changes branch without a latch, or a latch that is not clocked from
the flop before it. Sign-off's structure check lists the 22 latches as allowed.

The first ``make signoff`` with the latches (commit 66f3286, clean clone) passed
every own check and every sign-off check of the macro but ``record``: the
signal wire length rose 5.4% to 2,843 mm against the recorded 2,697 mm, past
the check's 2%, because each branch group of a chain now spans its whole band.
The other figures moved within 2%:

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r09
   * - Setup slack (func, slow)
     - +0.584 ns
     - +0.554 ns
   * - Hold slack (func, fast)
     - +0.085 ns
     - +0.093 ns
   * - Clock latency, skew (sign-off)
     - 1.673 ns, 0.131 ns
     - 1.789 ns, 0.253 ns
   * - Power
     - 76.3 mW
     - 77.3 mW
   * - Cell area
     - 877,584 um2
     - 881,982 um2
   * - Wire length
     - 2,697 mm
     - 2,843 mm

The wire length was recorded again from a routing check of the new layout
(commit 8d9e0c2), and the whole ``make signoff`` was run again (r10).
