Runs
====

Every run below was made on this machine with four threads (eight for
detailed routing and sign-off). Setup slack is at the slow corner (1.08 V,
125 C) with 5% derates and 0.22 ns setup uncertainty, with ideal clocks before
the clock tree. Hold is at the fast corner once the tree is built, and with
ideal clocks at the slow corner before it. Cell area excludes the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01 synthesis, TAPS 2
     - 0eaa186
     - synthesis
     - +0.21 (estimate)
     - 0
     -
     -
     -
     - 47,046
     - 659,092
   * - r01 synthesis, TAPS 3
     - 0eaa186
     - synthesis
     - +0.16 (estimate)
     - 0
     -
     -
     -
     - 51,523
     - 732,246
   * - r01 synthesis, TAPS 4
     - 0eaa186
     - synthesis
     - +0.20 (estimate)
     - 0
     -
     -
     -
     - 55,201
     - 796,309
   * - r02 first placement
     - fac716c
     - detailed placement
     - +0.675
     - 0
     - -0.312
     - none (95% peak estimate)
     - not routed
     - 55,501
     - 850,446
   * - r03 placement, SRAMs in the utilization
     - 0eaa186
     - detailed placement
     - +0.602
     - 0
     - -0.202
     - none (estimate)
     - not routed
     - 55,687
     - 851,102

   * - r05 back end
     - 00f6d74
     - GDS
     - +0.554
     - 0
     - +0.083
     - 0
     - 0 (router)
     - 57,056
     - 877,584
   * - r06 sign-off of stap
     - ba30fa2
     - sign-off, SIGNOFF PASS
     - +0.584
     - 0
     - +0.085
     - 0
     - 0 (kit deck)
     - 57,056
     - 877,584
   * - r07 sign-off of stap_pair
     - c2c6988
     - sign-off, SIGNOFF PASS
     - +0.254
     - 0
     - +0.232
     - 0
     - 0 (kit deck)
     - 1,862 in the ring
     - 21,965
   * - r08 make signoff, clean checkout
     - 974aedf
     - both levels, SIGNOFF PASS
     - +0.584 / +0.254
     - 0
     - +0.085 / +0.232
     - 0
     - 0 (kit deck)
     - as r06 and r07
     - as r06 and r07
   * - r09 lockup latches (macro sign-off, record failed)
     - 66f3286
     - sign-off, all but record
     - +0.554
     - 0
     - +0.093
     - 0
     - 0 (kit deck)
     - 57,325
     - 881,982
   * - r10 make signoff, clean checkout
     - 8d9e0c2
     - stap SIGNOFF PASS, pair SIGNOFF PASS on re-run
     - +0.554 / +0.211
     - 0
     - +0.093 / +0.240
     - 0
     - 0 (kit deck)
     - as r09
     - as r09
   * - r11 make signoff, clean checkout
     - 73389e6
     - both levels, SIGNOFF PASS
     - +0.554 / +0.211
     - 0
     - +0.093 / +0.240
     - 0
     - 0 (kit deck)
     - as r09
     - as r09
   * - r12 make signoff, clean checkout
     - 084f80e
     - both levels, SIGNOFF PASS
     - +0.554 / +0.211
     - 0
     - +0.093 / +0.240
     - 0
     - 0 (kit deck)
     - as r09
     - as r09
   * - r13 working build, TAPS 2, sign-off with --record
     - 8a7fc73 / 5c3d418
     - both levels, SIGNOFF PASS
     - +0.436 / +0.172
     - 0
     - +0.090 / +0.241
     - 0
     - 0 (kit deck)
     - 52,209 / 1,869 in the ring
     - 795,972 / 22,061
   * - r13 make signoff, clean checkout
     - 5c3d418
     - both levels, SIGNOFF PASS
     - +0.436 / +0.172
     - 0
     - +0.090 / +0.241
     - 0
     - 0 (kit deck)
     - as above
     - as above
   * - r14 release 1.0, make signoff and make release, clean checkout
     - e491693
     - both levels, SIGNOFF PASS, also at the release bars
     - +0.436 / +0.172
     - 0
     - +0.090 / +0.241
     - 0
     - 0 (kit deck)
     - as above
     - as above
   * - r16 gating of the existing enables, working build
     - fc3afb3
     - GDS, sign-off's power check (51.1 mW)
     - +0.596 (flow)
     - 0
     - +0.082 (flow)
     - 0
     - 0 (router)
     - 46,691 (flow)
     - 768,794 (flow)
   * - r16 gating and RTL enables, working build
     - c0e1051
     - GDS, sign-off's power, slack and clocks checks (36.5 mW)
     - +0.554
     - 0
     - +0.087
     - 0
     - 0 (router)
     - 46,634 (flow)
     - 781,513 (flow)
   * - r17 release 1.1, make signoff and make release, clean checkout
     - 6045cc0
     - both levels, SIGNOFF PASS, also at the release bars (36.7 mW)
     - +0.511 / +0.126
     - 0
     - +0.091 / +0.236
     - 0
     - 0 (kit deck)
     - 47,214 / 1,849 in the ring
     - 782,420 / 22,373
   * - r18 release 1.2, the ECO on release 1.1's database, make signoff and
       make release, clean checkout
     - 3dc5084
     - both ECO configurations, SIGNOFF PASS, also at the release bars
       (36.8 mW)
     - +0.484 / +0.126
     - 0
     - +0.091 / +0.232
     - 0
     - 0 (kit deck)
     - 48,845 with 1,410 spares / 1,851 in the ring
     - 801,983 / 22,395
   * - r19 trial of the 165 MHz grade on release 1.2's placement, tree
       rebuilt with lane gates at their loads, routed, pair laid out on it
     - b191da7
     - routed macro and pair, no sign-off
     - +0.340 (macro) / -0.841 (pair)
     - 0 / -38.0
     - +0.042 (macro, flow)
     - 0
     - 0
     - 52,228
     - 837,661
   * - r20 releases 1.1 and 1.2 rebuilt from their own commits
     - 6045cc0 / 3dc5084
     - final DEF and GDS, both DEFs byte-identical to r17's and r18's
     - +0.508 / +0.488 (flow)
     - 0
     - +0.099 / +0.099 (flow)
     - not read
     - 0 (router)
     - 47,214 / 48,845 with 1,410 spares
     - 782,420 / 801,983
   * - r21 closure of the 165 MHz grade, builds from synthesis to the pair
       and flat timing
     - f1433bc to f32d057
     - routed macro and pair, sign-off of the macro's timing on three builds
     - +0.30 (macro) / -0.10 to +0.13 (pair, flat)
     - 0 / -38
     - -0.084 to -0.003 (macro outputs, fast)
     - 0
     - 0
     - 50,900
     - 825,073
   * - r22 release 2.0, record run, make signoff and make release from a
       clean checkout
     - c7627c7 (f2b6afc for the power table and the pair)
     - both levels to GDS, SIGNOFF OPEN on both levels with seven listed
       misses (45.98 mW)
     - +0.300 / -0.016
     - 0
     - -0.011 / +0.236
     - 0
     - 0 (kit deck)
     - 50,900 with 1,410 spares / ring 1,163 hold cells
     - 825,073
   * - r23 closure of the grade's early port registers, and the record run
     - d23771c to 8ec15d3 (record 3ff0823)
     - both levels to GDS, SIGNOFF PASS on both levels with an empty
       pending list (46.74 mW)
     - +0.438 / +0.022
     - 0
     - +0.006 / +0.115
     - 0
     - 0 (kit deck)
     - 51,393 with 1,395 spares / ring 1,038 hold cells
     - 827,729
   * - r24 release 2.0, make signoff and make release from clean checkouts
     - ace1080
     - both levels to GDS and hand-off views, SIGNOFF PASS on both levels
       and at the release bars, final DEFs equal to r23's (46.74 mW)
     - +0.438 / +0.022
     - 0
     - +0.006 / +0.115
     - 0
     - 0 (kit deck)
     - 51,393 with 1,395 spares / ring 1,038 hold cells
     - 827,729
   * - r25 sustained interferer, release 2.0's held floor and its host
       workaround, and release 2.1's floor release on the patched copy
     - 79b1db5
     - model and RTL benches only, no synthesis: ``make eco-bench`` 44 of
       44 at TAPS 2 and 62 of 62 at TAPS 3 and 4. Release 2.0's held floor
       reproduced for three tones and its workaround passed, and the three
       tones passed on release 2.1
     -
     -
     -
     -
     -
     -
     -
   * - r26 own mutant draw of the floor release
     - dd3c4d3
     - RTL only, every mutant of the new module at TAPS 2: 98 mutants, 91
       killed, 7 equivalent with reasons, none surviving (four survived
       the first draw at 935fc6b, before three events joined the cases)
     -
     -
     -
     -
     -
     -
     -
   * - r27 release 2.1, record run of stap_165_eco and stap_pair_165_eco
     - 85b37f4
     - release 2.0 rebuilt, metal-only ECO on 140 spares, both levels to
       GDS, SIGNOFF PASS on both with ``--record`` (47.02 mW)
     - +0.188 / +0.021
     - 0
     - +0.008 / +0.115
     - 0
     - 0 (kit deck)
     - 51,393 with 1,395 spares, 140 used / ring 1,038 hold cells
     - 827,729
   * - r28 release 2.1, make signoff and make release from clean checkouts
     - dd3c4d3
     - release 2.0 rebuilt and checked, the ECO, both levels to GDS and
       hand-off views, SIGNOFF PASS on both levels and at the release bars,
       final DEFs equal to r27's (47.02 mW)
     - +0.188 / +0.021
     - 0
     - +0.008 / +0.115
     - 0
     - 0 (kit deck)
     - 51,393 with 1,395 spares, 140 used / ring 1,038 hold cells
     - 827,729
   * - r29 release 2.1's model, figures behind the specification's text
     - b6c7720
     - model only, no synthesis: the solver's fall after a release over
       2,016 noise realizations at each of TAPS 2, 3 and 4 (mean 30.00,
       30.26 and 30.28 dB, 0.29 dB rms, lowest 29.11 dB), and detections
       after a trip from a floor of zero (N(T) reached at THRESH 0x15 by
       power 1 and 2, never passed)
     -
     -
     -
     -
     -
     -
     -

Records:

- ``r01_first_synthesis.rst``: cell counts at each TAPS value (the build
  stayed at TAPS 3 until r13 moved it to 2).
- ``r02_first_placement.rst``: lanes mixing across columns, and the column
  assignment that followed.
- ``r03_utilization.rst``: the core resized to count the SRAMs in the 53%.
- ``r04_mutants.rst``: the first mutation run and the tests that followed.
- ``r05_back_end.rst``: SRAM clock lead, routing layers and the wire values
  that sign-off's extraction called for.
- ``r06_signoff.rst``: the first full sign-off runs of the macro.
- ``r07_pair.rst``: the abutted pair, its first sign-off failures and their
  fixes.
- ``r08_make_signoff.rst``: both levels rebuilt and signed off from a clean
  checkout with the project's own checks.
- ``r09_lockup_latches.rst``: scan chains grouped by clock branch with lockup
  latches, and the wire length that the record check caught.
- ``r10_make_signoff.rst``: the clean-checkout sign-off of the layout with
  lockup latches.
- ``r11_review_cases.rst``: the second review's cases, K counted through the
  reference tap, and both levels signed off in one clean-checkout run (r11,
  and r12 after the benches' shared code was factored out).

- ``r13_taps2_closure.rst``: the build at TAPS 2, the reset and ``scan_en``
  trees, the cost of the pair's hold cells and the changes tried against
  them, equivalence, closure by class and the clean-checkout sign-off.

- ``r14_release.rst``: release 1.0, the hand-off views and the release runs
  of both levels from a clean checkout.

- ``r15_power_before.rst``: release 1.0's power on the workload by part, unit
  and register group, with the slot cycles in which each group takes used
  data.
- ``r16_power_recovery.rst``: synthesis gating, the RTL enables, the budget by
  unit, the clock tree and scan with bank gates, and the frozen outline.
- ``r17_release.rst``: release 1.1, the hand-off views and the release runs
  of both levels from a clean checkout.
- ``r18_release_1_2.rst``: release 1.2, the fill change as an ECO on release
  1.1's routed database with spare cells, the extractor's split tie net, the
  truncated list of differences, and the release runs of both ECO
  configurations from a clean checkout.
- ``r19_trial_165.rst``: the 165 MHz grade's trial on release 1.2's
  placement, the tree with lane gates at their loads, and the budget table.
- ``r20_release_rebuilds.rst``: releases 1.1 and 1.2 rebuilt in worktrees of
  their own commits, with both final DEFs checked against ``releases/``.
- ``r21_grade_closure.rst``: the 165 MHz grade's closure builds, the early
  port registers, the conflict of the pair's output setup with the macro's
  output hold, and the clock ECO.
- ``r22_release_2_0.rst``: release 2.0's record run and release runs from a
  clean checkout, the misses and the figures.
- ``r23_grade_closure.rst``: the fourth attempt at the early port registers
  (sign-off's reference for output hold, the pair's trunk, the epoch inputs'
  pin nets, the clock ECO as sign-off times it), and the record run that
  passed at both levels.
- ``r24_release_2_0.rst``: release 2.0's ``make signoff`` and ``make
  release`` from clean checkouts of commit ace1080, SIGNOFF PASS at both
  levels and at the release bars, with the hand-off views' checksums.
- ``r25_sustained_interferer.rst``: the held floor of releases 1.0 to 2.0
  under a steady interferer, the host's LOOKAHEAD workaround, and release
  2.1's floor release on the patched RTL and model, with W, the detection
  bound and the solver's adaptation after a release.
- ``r26_release_mutants.rst``: the own draw of mutants of release 2.1's
  floor release, the survivors of its first draw and the events that kill
  them.
- ``r27_release_2_1_record.rst``: release 2.1's record run on a clean
  build, with the own checks, the frozen figures and the figures beside
  release 2.0's.
- ``r28_release_2_1.rst``: release 2.1's ``make signoff`` and ``make
  release`` from clean checkouts of commit dd3c4d3, SIGNOFF PASS at both
  levels and at the release bars, with the hand-off views' checksums.
- ``r29_release_2_1_figures.rst``: the solver's fall after a release over
  2,016 noise realizations at each TAPS, and the detections after a trip
  from a floor of zero, on release 2.1's model, behind the specification's
  Release 2.1 text.

``stap_165_routed.png`` is the routed macro of release 2.0 (the build of
commit 8ec15d3, whose layout the record run r23 and the release runs r24
rebuilt byte for byte), with each lane's
cells in its own colour above its delay-line SRAM, and
``stap_pair_165_routed.png`` the pair built on it.
``stap_165_eco_spares.png`` is release 2.1's routed macro (r27's layout)
with the 140 used spares and the nets that the patch added in yellow, and
the standard cells in grey. ``stap_eco_routed.png`` is the ECO'd macro of r18, release 1.2, with the
patch's cells in green above the mask SRAM and the spare clusters in teal.
``stap_routed.png`` is the routed macro of r17, release 1.1.
``stap_pair_routed.png`` is the pair of r17 with its top straps hidden, the
two macros in green and orange and the ring's hold cells highlighted, and
``stap_pair_abutment.png`` a close-up of the north edge where the macros meet
and the clock enters. ``stap_placed.png`` is the placed macro of r03 (TAPS 3),
with each lane's cells in its own colour above its delay-line SRAM and the
centre above the mask SRAM.
