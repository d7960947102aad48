r10: sign-off of the final layout from a clean checkout
=======================================================

``make signoff`` was run in a fresh clone of commit 8d9e0c2 (the layout with
lockup latches of r09 and the macro's wire length recorded again), with an
empty build folder and an empty home directory, in 39 minutes.
``make_signoff.txt`` holds the lines that carry the verdicts.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush through the eight chains with their lockup latches
     - pass
   * - Four-state reset, RTL and synthesized netlist
     - pass
   * - Bench against the model at TAPS 2 and 4
     - 24 of 24
   * - Timing models against the extracted netlist
     - worst 2.0 ps (slow), 1.7 ps (typical), 1.0 ps (fast); the planted
       80 ps shift was caught
   * - Clock insertion delay and skew
     - 1.971 ns and 0.227 ns at slow, within 2.7 and 0.6 ns at every corner
   * - Flat timing of the pair
     - no negative slack; across the abutment +3.79 ns setup (slow) and
       +0.56 ns hold (fast)
   * - Sign-off of ``stap``
     - SIGNOFF PASS, 30 checks, record included
   * - Sign-off of ``stap_pair``
     - 29 checks pass; ``record`` failed on two figures

The pair's ``record`` check failed on its cell area (22,760 against 21,965 um2)
and wire length (42,475 against 41,104 um). The macro's new views carry about
0.1 ns more clock latency, so the pair's ring needed more hold delay cells,
and both figures moved about 3.5%, past the check's 2%. Every other figure of
the pair held, with setup +0.211 ns at slow and hold +0.240 ns at fast. Both
figures were recorded again from the pair's placement and routing checks.
The pair's full sign-off was then run once more on the same build with the new
record and gave SIGNOFF PASS with all 30 checks, record included
(``signoff_stap_pair.txt``).
