r23: the 165 MHz grade closed
==============================

Run r22 left five sign-off misses and two own-check misses on the grade
(``runs/r22_release_2_0.rst``). Run r23 is the fourth attempt at the pair's
outputs, the macro's output hold and the skew, and the first at the other
four. It was worked on the main build, each idea judged on the routed macro,
the pair and flat pair timing (about ten minutes a turn), and then on
sign-off's own partial runs of slack, clocks and electrical. The layout
stages of commits d23771c to e6aff14 are its result; its record run is
below.

What the readings showed
------------------------

- The pair's trunk. A stock tree of two levels took 0.40 ns at slow from the
  pair's clock port to the macros' clock pins (r22's layout). One size-16
  buffer for each macro at the port, driving one wire along the ring, took
  0.30 ns by the layout's extraction and 0.31 ns by sign-off's. The pair's
  outputs gained about 0.07 ns of it; the macro's own tree takes about
  0.03 ns more behind the trunk's slower edge.
- Sign-off's reference for the outputs. The constraints count port budgets
  from a register near the mean (``at_mean_arrival``). Sign-off times an
  output's hold against that register's early clock arrival at the fast
  corner, and its setup against the late arrival at the slow corner. The
  layout tools' timer took the late arrival for hold too: on r22's layout it
  read ``out_q[3]`` at -0.063 ns, where sign-off read -0.003 ns (capture at
  0.756 ns against 0.839). The clock ECO of r22 therefore asked for hold that
  sign-off did not miss, and could not find it.
- The epoch inputs. Synthesis had already buffered them, so placement found
  no port buffer to add, and the buffers stood half way across the strip
  beside their loads (``rebuffer5702`` at x = 1,287 um). The pins then
  carried 0.27 to 0.36 pF of wire: over the 0.30 pF that the neighbour's
  ``epoch_out`` drivers may take at the abutment (the pair's capacitance
  miss), over the slew limit at ``u_l5``'s pins once the pair was
  re-laid, and the cause of the timing models' 69 to 85 ps error at the
  steepest slews (check-views).
- The pair's input padding. Hold repair pads the pair's inputs with delay
  cells of 0.23 ns at fast, and the last cell left the chain inputs with
  0.3 ns of hold to spare and 0.032 ns short of setup. Two cells made
  smaller gave +0.251 ns.
- The layout's hold repair padded the chain and epoch outputs of early pass
  registers through their output buffer, which became a 0.7 ns delay cell on
  ``epoch_out[0]``, because those outputs lacked the allowance that
  ``out_*`` and ``scan_out`` had for the timer's late reference.
- The pair's outputs by sign-off read about 0.04 ns below the layout's own
  count: sign-off's extraction gives the trunk's double-width wire 0.74 to
  0.82 kOhm, the layout's 0.31 kOhm.

What was tried and dropped
--------------------------

- A score that traded the pair's room for the skew floor left the pair's
  outputs 0.016 ns short. The room is now a hard bound.
- Sizing up the leaf buffers of the latest flops made their neighbours later:
  the latest flop went from 2.300 to 2.371 ns. Dropped.
- Sizing up output buffers: a size-2 buffer is the fastest into the specified
  load (``out_i[0]``: 2.146 ns with size 2, 2.165 with size 4, 2.164 with
  size 8, 2.168 with size 1, latest rising arrival at slow). Dropped.
- A delay buffer of size 2 ahead of a port clock buffer adds about 0.15 ns at
  slow, too coarse for a window of a few hundredths; a size-16 one adds
  about 0.11 ns, and a smaller port clock buffer less.

What landed
-----------

- Pair (d23771c): one buffer for each macro at the clock port; the delay
  cells on inputs with under 0.15 ns of setup take the smallest kind that
  keeps the hold margin.
- Placement (d9211dc): every input's port buffer at its pin, the pin's net
  held; the output upsizing that the repairs undid removed.
- Clock tree (6b7968d): leaf buffers left without loads removed (28); late
  bank gates moved to an earlier net of their gating.
- Clock ECO (e6aff14): the groups judged as sign-off times them, with three
  corners loaded; repeaters, smaller clock buffers, delay buffers and smaller
  output buffers; the pair's room a hard bound of 0.05 ns. The chain and
  epoch outputs take the tree stage's hold allowance.

The last turn on the main build (commit e6aff14's stages), before the record
run:

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23, main build
   * - Skew over every flip-flop, slow
     - 0.692 ns
     - 0.597 ns (1.532 to 2.129)
   * - Macro hold at fast, by sign-off (partial run)
     - -0.011 ns
     - +0.006 ns
   * - Pair setup at slow, by sign-off (partial run)
     - -0.016 ns
     - +0.022 ns
   * - Pair setup at slow, flat (``l*_out_*``, ``l*_scan_out*``, chain in)
     - +0.014, +0.042, +0.001 ns
     - +0.075, +0.064, +0.251 ns
   * - Clock slew at the port flops
     - 198 ps at typical on five epoch flops
     - within the limit (sign-off's clocks group)
   * - Pair capacitance
     - 304 fF against 300
     - within the limit
   * - Timing models against the netlist
     - 85 ps at worst
     - 2.9 ps at worst (``make check-views``)

Those partial runs (``signoff run --only slack,clocks,electrical``) failed
only on the pending rows under which nothing failed any more, so commit
8ec15d3 emptied ``signoff/pending`` and left the record run to decide.

Record run
----------

Sign-off's record run of both levels ran on a clean build of commit 8ec15d3
(``make own-checks``, 13.8 minutes, then ``signoff run --record`` at each
level, 29 and 14 minutes at ``-j 8``), and its rows of ``runs/signoff.csv``
were committed in 3ff0823. The build's final DEF is byte for byte the main
build's (SHA-256 97e5b4e2...). CI (``.ci/run`` in a fresh clone with an empty
HOME) passed its 12 steps on 8ec15d3 in 12.5 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``stap_165``
     - SIGNOFF PASS, 29 passed; frozen, rebuilt, levels, faults and record
       not applicable
     - setup +0.438 ns at slow, hold +0.006 ns at fast, 46.74 mW on the
       workload at typical, 827,729 um2 of cells, port skew 0.339 ns, clock
       slew 126 ps at typical, IR drop 0.106%
   * - ``stap_pair_165``
     - SIGNOFF PASS, 29 passed; frozen, rebuilt, goals, faults and record
       not applicable
     - setup +0.022 ns at slow, hold +0.115 ns at fast, 95.80 mW

Every own check of ``make own-checks`` passed: scan flush (and its fault),
four-state reset, the bench at TAPS 3 and 4, the review cases, the fill
shadow monitor and its faults, the clock report (skew 0.597, 0.392 and
0.267 ns at slow, typical and fast), the tree report, the timing models
against the netlist (2.9 ps at worst), the abstract against release 1.0's
pins (241 pins, 548 shapes), equivalence of the routed netlist without its
1,395 spare cells, the pair's layout, its ring cost (1,038 hold cells,
16,114 um2, 0.511 mW; chain inputs +0.247 ns), the size by unit, and the
flat timing of the pair.

Excerpts of the verdict lines (``/var/cache`` build of the record run)::

    SIGNOFF PASS stap_165: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stap_pair_165: 29 passed; not applicable: frozen, rebuilt, goals, faults, record
