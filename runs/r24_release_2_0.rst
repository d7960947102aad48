r24: release runs of release 2.0
================================

The record run of both levels (run r23, commit 3ff0823) came first. Then
``make signoff`` and ``make release`` each ran from a clean clone of commit
ace1080 with an empty build folder, side by side at ``-j 8`` for sign-off.
Between 3ff0823 and ace1080 only the README, ``doc/``, ``runs/`` and
``tools/README.rst`` changed, so both builds are the record run's layout:
every final DEF below equals r23's (macro SHA-256 97e5b4e2..., pair
b2e77c3f...).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``stap_165``, ``make signoff`` (sign-off 33 minutes)
     - SIGNOFF PASS, 30 passed; frozen, rebuilt, levels and faults not
       applicable
   * - ``stap_pair_165``, ``make signoff`` (15 minutes)
     - SIGNOFF PASS, 30 passed; frozen, rebuilt, goals and faults not
       applicable
   * - ``stap_165`` at the release bars, ``make release`` (32 minutes)
     - SIGNOFF PASS, 30 passed; frozen, rebuilt, levels and faults not
       applicable
   * - ``stap_pair_165`` at the release bars, ``make release`` (17 minutes)
     - SIGNOFF PASS, 30 passed; frozen, rebuilt, goals and faults not
       applicable

``make signoff`` took 65 minutes in all and ``make release`` 58, both
ending with exit status 0. In each sign-off run the record group passed
(19 items for the macro, 16 for the pair): the main figures lie within 2% of
the rows of ``runs/signoff.csv`` that r23 wrote, and setup, hold and power
read the same as r23's to the last printed digit. ``signoff/pending`` is empty.

Figures
-------

From sign-off of ``stap_165``: setup +0.438 ns at slow, hold +0.006 ns at
fast, 46.741 mW on the workload at typical (goal 48.5 mW), 43,254 cells
synthesized, 0.8277 mm2 of cells, 35,313 timed endpoints, the bench at
6 clocks per output and K = 16 (latency excess spread 0). From sign-off of
``stap_pair_165``: setup +0.022 ns at slow, hold +0.115 ns at fast,
95.803 mW.

From the own checks of ``make signoff``: scan flush of all 8 chains passed
and its fault (one gate shut) failed as it must; four-state reset on the RTL
and the synthesized netlist; the bench at TAPS 3 and 4 (46 of 46); the four
review cases pass on the RTL and fail on their faulty copies; the fill
shadow monitor (23 of 23); the timing models within 2.5, 2.9 and 2.6 ps of
the extracted netlist at slow, typical and fast (limit 50 ps), and the moved
arc of the check's own test caught at 80.2 ps; the abstract against release
1.0's pins (31 of 31), with both moved-pin tests caught; the clock report at
every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, min / mean / max (ns)
     - Skew (ns, limit 0.6)
   * - slow
     - 1.532 / 1.899 / 2.129
     - 0.597
   * - typical
     - 0.962 / 1.205 / 1.354
     - 0.392
   * - fast
     - 0.638 / 0.804 / 0.905
     - 0.267

The output-side port registers stand 0.106 to 0.366 ns ahead of the mean at
slow, the SRAM clocks 0.69 to 0.82 ns. The routed netlist is equal to the
RTL by the project's equivalence check (exit 0 after 31 s). The pair's ring
holds 1,038 hold cells (16,114 um2), its chain inputs keep +0.247 ns of
setup, and the flat timing of the pair gives setup +0.064 ns at slow
(``out_*`` +0.075, ``scan_out`` +0.064, ``cfg_out`` +0.536, ``epoch_out``
+0.512) and hold +0.064 ns at fast.

Power by part (``make power-table``, from sign-off's instance report):
flops and latches 15.97 mW, clock network 15.81, logic 11.65, SRAMs 3.31,
spare cells 0.

Hand-off views
--------------

``make release`` collected the grade's views in ``build/handoff`` and ran
``make check-abstract`` on them (241 pins and 548 shapes, equal to release
1.0's). SHA-256 of each file:

.. code-block:: text

    c13ce71a9e866825fc5faa131d0a40a4a40a013d5fdfcf3cb1aafc67c7faa9b3  stap.gds
    9c41200f026432357c7a389943caa0a6b95ef0bcf9832943d3b2a290ebe427bd  stap.lef
    fe469be793c99e40ed500c5fdc4bf6f08469cc4acb7810d55d94827846a5e83c  stap.v
    2c08f1c1215361d2a83b5f3ee371286314104ee87d0108dca949e84e24492ab1  stap_fast.lib
    94cf22c9c9821f64d752904b1939ddbe45eae70a8cde4a8c1d4cde5c2068e50d  stap_fast.spef
    57b58d545855728a3a35143e93bdb41fc1beeff017aaa560f6e86d372090d48d  stap_func.sdc
    fc1dd6de3626e1c32ba6cdfa03ccb5df54f74a3deebad9818cc5995bb3664a0b  stap_pair.gds
    c5b7412ba868efd99b0c2c8840600462bead19db230546314c1f25e507615f2a  stap_shift.sdc
    4acaed03f29b525fb06f8a0c6bb0920afff7dd684eab5b4a226bdc27872bda8d  stap_slow.lib
    7f355180d0b4e452d59f0529e27734e0c56cb31fe9df1edcfdd4fa4c24540f21  stap_slow.spef
    b61eca6d68b3f34950b30064ee09de3666b824304f501a8a9a58521214c40a97  stap_typ.lib
    e3b7445ee8d48ce7c5a2053787e26d51f3c4932d6c012d5ff805a1d4f5085d16  stap_typ.spef

Each timing model was written in a layout session with that corner's
Liberty alone loaded, and from ``constraints/stap_views.sdc``, which sets no
driving cell on the clock port.

CI
--

``.ci/run`` in a fresh clone of commit f63ffb0 with an empty HOME passed its
12 steps in 12.9 minutes. Commit f63ffb0 makes it stop at once, naming the
variable, when ``PDK_ROOT`` or ``FLOW_HOME`` is not set: a first try on
fbdecaa with the whole environment cleared had failed only at the fill
shadow bench's build, which could not find the kit's cell models.

Later flow changes
------------------

Commit fcf3529 joins two copies of code in the tree and clock ECO stages,
with no change of behaviour intended. Rerun on ``make signoff``'s build, both
stages wrote DEFs byte for byte equal to those above, so the layout of r24
stands. On this layout no bank gate was late, so the late-bank move ran no
trial, and one late leaf moved. ``make ci`` passed on that tree.

Excerpts
--------

``make_signoff_2_0.txt`` holds the lines of ``make signoff`` that carry the
layout's messages, the own checks, the verdicts and the power table, and
those of ``make release``; ``signoff_stap_165.txt`` and
``signoff_stap_pair_165.txt`` hold sign-off's report of each level as
printed in ``make signoff``, with the group lines of the release run. The
excerpts of run r22 that these files held before are in commit 9f16096.

What is open
------------

Nothing is listed as a miss. The thin margins stand as in r23: macro hold
+0.006 ns at fast, skew 0.597 ns against 0.6 at slow, pair setup +0.022 ns
at slow, since the mean insertion is 1.90 ns and not the planned 1.6 ns; an
own trunk above the lane gates was not tried. Not run: the kit's extra DRC
rules and its density rules (sign-off leaves them out for a release of over
10,000 cells), and the own sign-off and release runs of releases 1.1 and
1.2 in their rebuilt trees (run r20 checked their DEFs only).
