r21: closing the 165 MHz grade
==============================

The grade's flow was built from the trial r19 on: the mainline RTL (release
1.2's function), synthesis at 6.0606 ns, the frozen outline and pins, and the
tree with the lane gates at their loads' centroid. Every build below ran the
macro from synthesis to its views and the pair on those views, and was timed
flat (``make flat-pair``) and by the budget script, at the slow corner with the
views' extraction. Each build took 3 to 5 minutes.

The pair binds, as r19 showed. Its outputs have 2.54 ns from its clock port,
of which the trunk takes 0.40 to 0.42 ns, so the macro's output registers must
reach their pins 2.12 ns after the macro's clock pin. Registers at the pins
reach them about 0.5 ns after their clock, and the tree's mean is 1.73 to 1.92
ns, so the output registers must be clocked 0.1 to 0.3 ns ahead of the mean.

Builds
------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Mean, skew (ns)
     - Pair ``out``, ``scan_out`` (ns)
     - Macro output hold, fast
   * - b191da7 (r19)
     - trial on release 1.2's placement
     - 1.785, 0.415
     - -0.668, -0.841
     - not run
   * - f1433bc
     - registers at their pins, early taps from the tree's estimate
     - 1.734, 0.554
     - +0.134, +0.108
     - -0.084 (sign-off, ``output_hold``)
   * - d42b0c0
     - taps weighed at both corners, skew ceiling
     - 1.78 to 1.81, 0.62 to 0.66
     - -0.095 to +0.013 over five builds
     - not run
   * - c136d55, fddcda0
     - no bank gate in front of the port registers, chains end on a free flop
     - 1.883 to 1.936, 0.52 to 0.58
     - -0.026 to +0.042, -0.011 to -0.048
     - not run
   * - f7b9a48
     - clock ECO on the routed layout
     - 1.910, 0.564
     - -0.065, -0.103
     - -0.014 (sign-off)
   * - 9dab9a8
     - ECO holds sign-off's output hold and a clock slew of 0.18 ns
     - 1.917, 0.687
     - -0.002, -0.067
     - -0.003 (sign-off)
   * - f32d057
     - port flops' own logic split off, 0.025 ns of output hold kept
     - 1.919, 0.692
     - +0.014, +0.042 (flat); -0.016 by sign-off's models (r22)
     - -0.011 (sign-off, r22)

The first build met the pair but failed the macro's own output hold at the
fast corner. The specification's output budget holds the outputs from
changing before the mean clock arrival (``-min 0.0``), and a port flop 0.3 ns
ahead of the mean at slow is about 0.13 ns ahead at fast, while its clock to
output and port buffer take only about 0.19 ns there. The tree's paths are
about 2.3 times slower at slow than at fast (1.92 against 0.83 ns), and the
taps whose lead is mostly wire keep more of it at fast. Both checks can be
met only with a lead of about 0.28 ns at slow taken from cells, and with the
mean at 1.9 ns that leaves the pair's outputs no margin.

The tree stage could not place the port flops' clocks precisely. Its estimate
took the long new clock wires 0.2 to 0.3 ns slower than they routed, so the
port flops landed 0.06 to 0.33 ns earlier than aimed, which broke the skew
limit or the output hold. The clock ECO stage (``flow/clock_eco.tcl``) now
sizes the port clock buffers on the routed layout's own extraction.

Three attempts at the skew limit of 0.6 ns over every flip-flop, with the
port flops early, are recorded above: the tap choice at the tree, a skew floor
on the taps with a ceiling on the leaves made later for hold, and the clock
ECO with its floor at the latest flop less 0.58 ns. The last build keeps the
output hold and the pair's setup, and its skew is 0.692 ns at slow, because
the tree's latest leaves stand 0.27 ns after the mean.

Other findings
--------------

- The late-leaf step of the tree found at most one leaf to move in a build:
  by the estimate, few flops stand more than 0.12 ns after the mean.
- Sizing up the output registers and their port buffers at placement did not
  hold: in the routed netlist they are of sizes 1 and 2 again. Splitting the port flops' own logic
  off their outputs took ``scan_out``'s register-to-pin time from 0.71 to
  0.49 ns.
- The timing models' input setup on the chain inputs, which now cross the
  strip to the pass registers at the east edge, is 69 to 85 ps off the
  extracted netlist at the steepest of the four conditions of
  ``make check-views`` (0.8 ns data slew, 0.3 ns clock slew), against 50 ps.
  A size-4 port buffer did not change it.
- Mean insertion stays at 1.9 ns, against the plan's 1.6 ns. Options of the
  tree builder alone (r19) and a tighter slew did not lower it, and 4,328 of
  the 5,566 flops pass a lane or solver gate and a bank gate.

Not done: an H-tree of our own above the lane gates, which the mean calls for,
and a closer look at the models' input arcs.
