r08: sign-off from a clean checkout
===================================

``make signoff`` was run in a fresh clone of commit 974aedf with an empty
build folder and an empty home directory. It rebuilt the macro from the RTL
to GDS and views, the pair from its synthesis to GDS, ran the project's own
checks and then the sign-off command at both levels, in 38 minutes with up to
eight cores. ``make_signoff.txt`` holds the lines that carry the verdicts.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush through the eight chains of the final netlist
     - pass
   * - Four-state reset, RTL and synthesized netlist
     - pass
   * - Bench against the model at TAPS 2 and 4
     - 24 of 24
   * - Timing models against the extracted netlist
     - worst 2.1 ps (slow), 1.4 ps (typical), 1.0 ps (fast); the planted
       80 ps shift was caught
   * - Clock insertion delay and skew
     - 1.816 ns and 0.142 ns at slow, 1.160 and 0.111 at typical, 0.788 and
       0.094 at fast
   * - Flat timing of the pair
     - setup +0.536 ns (slow), hold +0.086 ns (fast); across the abutment
       +3.637 ns setup and +0.608 ns hold
   * - Sign-off of ``stap``
     - SIGNOFF PASS, 30 checks, figures within 2% of ``runs/signoff.csv``
   * - Sign-off of ``stap_pair``
     - SIGNOFF PASS, 30 checks, figures within 2% of ``runs/signoff.csv``

The final DEF of the macro rebuilt from the clean clone is byte-identical to
the one of r06. The GDS files differ only in the time stamps that the stream
writer puts in them.
