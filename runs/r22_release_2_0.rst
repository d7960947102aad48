r22: release runs of the 165 MHz grade
======================================

Sign-off's record run of ``stap_165`` and ``stap_pair_165`` ran first, on a
clean build of commit 6b23f12 (``make own-checks``, then ``signoff run
--record`` at each level, 45 minutes), and its rows of ``runs/signoff.csv``
were committed in c7627c7 with the misses in ``signoff/pending``. ``make
signoff`` then ran from a clean clone of c7627c7 with an empty build folder.
Its layout is byte for byte that of the record run and of the build of
f32d057, whose pictures are in ``runs/``.

``make signoff`` built both levels, ran every own check and gave SIGNOFF OPEN
on ``stap_165`` in 40 minutes: 28 checks passed, and slack and clocks fail
only on listed misses. It then stopped at the power table, whose script
refused 21 clock buffers that clock no register. The port clock moves of the
tree stage leave a leaf buffer behind where all its flops went to their own
tap. The script now charges such a buffer to the top (commit f2b6afc), and the
power table and the pair's sign-off were run from that commit on the same
build. ``make release`` ran on the same build, collected the hand-off views
and stopped after the macro's release run, which fails at the release bars;
the pair's release run was started by hand.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``stap_165``, ``make signoff``
     - SIGNOFF OPEN, 28 passed, open: slack, clocks
   * - ``stap_pair_165``, after the power table's fix
     - SIGNOFF OPEN, 27 passed, open: slack, electrical, levels
   * - ``stap_165`` at the release bars, ``make release`` (28 minutes)
     - SIGNOFF FAIL, 28 passed, failed: slack, clocks, since the release
       bars allow no pending row
   * - ``stap_pair_165`` at the release bars, run by hand after ``make
       release`` stopped at the macro (15 minutes)
     - SIGNOFF FAIL, 27 passed, failed: slack, electrical, levels

Misses
------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - ``stap_pair_165`` output setup, slow
     - -0.016 ns on 27 of 126 outputs (``l1_out_i[0]``: 0.411 ns trunk,
       2.022 ns through the macro)
     - 0
   * - ``stap_165`` output hold, fast
     - -0.011 ns on 10 of 84 outputs (``scan_out[3]``)
     - 0
   * - ``stap_165`` clock slew, typical
     - 198 ps on five ``epoch_out`` flops
     - 150 ps
   * - ``stap_pair_165`` capacitance, slow
     - 304.1 fF on ``u_l1/epoch_out[14]``
     - 300 fF
   * - Skew over every flip-flop (``make clock-report``)
     - 0.692 ns at slow, 0.420 at typical, 0.263 at fast
     - 0.6 ns
   * - Timing models against the netlist (``make check-views``)
     - 77.3 ps at slow, 69.5 at typical, 61.7 at fast, on a chain input's
       setup at the steepest condition
     - 50 ps

The first two pull against each other (``runs/r21_grade_closure.rst``). The
slew and the capacitance were found in the record run and are not worked on
here.

Figures
-------

From ``stap_165``'s run: setup +0.300 ns at slow, hold -0.011 ns at fast on
the outputs (registers +0.042 ns at slow, +0.005 ns at typical), power
45.98 mW on the workload at typical (goal 48.5), 43,254 cells synthesized,
50,900 placed with 1,410 spares, 825,073 um2, utilization 62.5%, static IR
drop 0.07%, port skew 0.395 ns (rule 0.5), no DRC or LVS fault, the bench at
6.00 clocks per output and K = 16. From the own checks: mean insertion
1.919, 1.234 and 0.840 ns at slow, typical and fast, 292 hold cells in the
macro and 1,163 in the pair's ring, flat pair setup +0.001 ns at slow.

CI (``.ci/run`` in fresh clones with an empty HOME) passed its 12 steps on
9f0ebcc (11.1 minutes), 519c8d6 (11.4) and 9f16096 (13.9).

Not run: the kit's extra DRC rules and its density rules, and the releases'
own sign-off runs of 1.1 and 1.2.
