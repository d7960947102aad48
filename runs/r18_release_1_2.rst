r18: release 1.2, the fill ECO
==============================

Release 1.2 changes the fill and the look-ahead after a clear (``doc/plan.rst``,
Fill) as a functional ECO on release 1.1's routed database. ``make`` rebuilds
that database from the frozen sources, checks its final DEF against release
1.1's (``eco/release_1_1_def.sha256``), applies the ECO and signs off the ECO'd
macro and the pair built on its views. The RTL, model and test changes are the
patches in ``eco/``, applied to a copy in ``build/eco/src``.

The ECO
-------

The equivalence run of release 1.1's synthesized netlist against the patched
synthesis listed 80 register data points that differ, all in the mask line:
``fill_count`` (36 bits), ``filling`` (4), ``guard`` (32), ``blk_b`` (4) and
``blk_s`` (4). No register had to be added, because the look-ahead's start is
taken from the fill counter and the distance between the write and look-ahead
pointers, both loaded at the slot's accept.

A first patch copied only the D cones. The ECO'd netlist then differed from
the patched synthesis at all 36 ``fill_count`` bits (the equivalence run's
witness had the element disabled and the counter holding, with the two
netlists giving different next values). Synthesis had folded the counter's
hold at its target into the enable of the bank gates in front of the counter,
so the old enable still held the counter at L + TAPS. The patch script now
compares the enable of each changed register's gate as well, and rewires
9 gates whose enable differs, after checking that every register behind the
layout's gate stands behind a gate with the same enable in the new netlist.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Cells copied from the new netlist
     - 542 (nets of equal structure taken from the layout: 146)
   * - Repair of new cells only, at placement
     - setup at slow from -2.262 to +0.275 ns (estimates), 63 cells added
   * - Dead cells swept
     - 384
   * - Spare cells
     - 1,410 in 94 clusters (``doc/plan.rst``, Spare cells)
   * - Nets routed again
     - 1,166 touched, 155 of them wired before; sign-off counts 1,928
       rerouted
   * - Setup and hold after extraction
     - +0.488 ns at slow, +0.099 ns at fast (flow's own extraction)
   * - DRC markers, antenna violations
     - 0, 0

The whole ECO, from synthesis of the patched copy to the GDS, takes under two
minutes. A rebuild in a clean clone gave a byte-identical ECO'd DEF and pair
DEF.

First sign-off
--------------

The first full run of ``signoff/stap_eco.toml`` on the working build passed
29 checks and failed one::

    FAIL  parasitics   0 of 3 items passed, 179 s
            fail slow_1p08V_125C: 1 of 47982 loaded nets have no or partial
            parasitics (unrouted or open?): spare_c77_lo_1

The net is a spare tie net at the core's east edge, with eight inputs. The
router, the flow's extraction and sign-off's LVS (11 of 11) saw one net.
Extracting the DEF with the sign-off extractor's rules gave two pieces, and
taking out single shapes of the net in copies of the DEF showed the cause: a
Via1 on a four-way Metal2 junction. Tie cells now take six inputs, which gives
shorter tie nets (four ties a cluster, 80 more cells), and the same extraction
finds no split net. The next run passed parasitics and all other checks::

    SIGNOFF PASS stap_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Equivalence with the patched RTL
--------------------------------

``make eco-equiv`` proves the routed netlist of the ECO'd views equal to the
patched RTL. Three set-ups failed before the one that stands
(``tools/README.rst``): the job key that lets unread registers stand was
refused at set-up, a run with the spare cells in the netlist ended undecided
at 900 s, and a run with release 1.1's synthesis hints also ended undecided at
900 s. With the spare cells taken out of a copy (after a check that nothing
else reads them) and the patched synthesis' hints, it passed in 18 s.

Figures beside release 1.1
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r17)
     - Release 1.2 (r18)
   * - Setup slack at slow, macro (ns)
     - +0.511
     - +0.484
   * - Hold slack at fast, macro (ns)
     - +0.091
     - +0.091
   * - Power on the workload at typical, macro (mW)
     - 36.73
     - 36.79
   * - Clock insertion at slow, min, mean, max (ns)
     - 1.840, 2.002, 2.240
     - 1.847, 2.004, 2.247
   * - Skew at slow, typical (ns)
     - 0.400, 0.250
     - 0.399, 0.252
   * - Cells after synthesis (files.synth)
     - 40,768
     - 41,151
   * - Cell area after routing (um2)
     - 782,420
     - 801,983 (17,567 of it spare cells)
   * - Hold cells in the macro
     - 248
     - 251
   * - Die (um)
     - 2596.32 x 665.28
     - 2596.32 x 665.28

Runs
----

- The record: a clean clone of commit 7c5de58 with an empty build folder ran
  ``make own-checks`` and then sign-off with ``--record`` on ``stap_eco`` and
  ``stap_pair_eco``. Both gave SIGNOFF PASS, and their rows went into
  ``runs/signoff.csv`` (commit 7b33195). The ECO'd DEF and the pair's DEF of
  that build are byte-identical to those of the working build.
- A first ``make signoff`` from a clean clone of 7b33195 stopped at the
  patch: the equivalence run of the two netlists had listed 47 of the
  80 differing points and marked its list truncated, which the patch script
  refuses::

      ERROR build/stap_eco/diff/report.json: the list of differences is truncated

  The run shared the machine with CI. The same job on the same netlists gave
  all 80 points in five runs after it, at one thread and at four. The recipe
  now runs the job again when its list is truncated, up to three times
  (commit 3dc5084, ``tools/README.rst``).
- The release run: a clean clone of commit 3dc5084 with an empty build folder
  ran ``make signoff`` (46 minutes) and then ``make release``. ``make
  signoff`` checked release 1.1's rebuilt DEF against its checksum
  (``build/stap/final/stap.def: OK``), applied the ECO, ran every own check
  and both sign-off runs. The equivalence run of the two netlists listed all
  80 points at its first attempt.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Verdict
     - Setup (slow)
     - Hold (fast)
     - Power (typical)
     - Time
   * - ``stap_eco``, ordinary
     - SIGNOFF PASS, 31 checks
     - +0.484 ns
     - +0.091 ns
     - 36.8 mW
     - 23 min
   * - ``stap_pair_eco``, ordinary
     - SIGNOFF PASS, 30 checks
     - +0.126 ns
     - +0.232 ns
     - 75.6 mW
     - 12 min
   * - ``stap_eco``, release
     - SIGNOFF PASS, 31 checks
     - +0.484 ns
     - +0.091 ns
     - 36.8 mW
     - 23 min
   * - ``stap_pair_eco``, release
     - SIGNOFF PASS, 30 checks
     - +0.126 ns
     - +0.232 ns
     - 75.6 mW
     - 11 min

``make release`` took 35 minutes: the hand-off views of the ECO'd layout, the
constraints of each mode, the abstract check and the pair, then both release
runs. The verdict lines and the own checks' lines are in
``make_signoff_1_2.txt``, the release runs' check lists in
``signoff_stap_eco.txt`` and ``signoff_stap_pair_eco.txt``. The picture
``stap_eco_routed.png`` is of the ECO'd DEF of this build, which is
byte-identical to the working build's where it was drawn.

The project's own checks in that ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``eco-base``, release 1.1's rebuilt final DEF
     - byte-identical to release 1.1's
   * - ``eco-frozen-list``
     - the 384 swept cells equal the committed list
   * - ``eco-bench``, the patched copy at TAPS 2, then 3 and 4
     - 35 of 35, then 46 of 46
   * - ``eco-shadow`` and ``eco-shadow-fault``
     - 23 of 23 macro cases with the monitor; both fault copies caught on
       ``late_enable`` (delay-line word 255, look-ahead mask word 255)
   * - ``eco-scan-flush`` and its shut gate
     - 8 chains flushed, 707 of 707 gates open; the shut gate caught
   * - ``eco-abstract``
     - 241 pins and 548 shapes as release 1.0's, 31 passed
   * - ``eco-equiv``, and ``equiv-final`` on release 1.1's netlist
     - EQUIVALENT in 15 s, and in 13 s
   * - ``check-views`` with its planted fault, ``clock-report``,
       ``tree-report``, ``eco-reset-x`` on the ECO's views
     - pass, the fault caught
   * - The pair on the ECO'd views, its ring cost and flat timing
     - built to GDS, 1,070 hold cells in the ring

Not run or open
---------------

- The kit's extra DRC rules and its density rules, as in releases 1.0 and
  1.1.
- The ECO'd netlist exists at TAPS 2 only; TAPS 3 and 4 run on the patched
  RTL.
- The review cases of release 1.1 were not run on the patched copy, where one
  of their four fault patches no longer applies.
- The spare cells take 2.24% of the cell area, over the 1 to 2% aimed at.

After the release run
---------------------

The commits after 3dc5084 add this record, the README's Release 1.2 section
and notes, and one change of a check: ``scripts/scan_flush.py`` follows a scan
flop that carries its chain on Q_N, and the flush bench checks the reset image
with the flops behind an odd number of inversions high (commit de97906). A copy
of the ECO'd netlist with two chain flops swapped to ``sg13g2_sdfrbp_1`` and
chained from Q_N flushed clean with it, after failing the trace before. The
released netlists use no such flop, and ``make scan-flush`` and ``make
eco-scan-flush-fault`` gave the same results on them as in the release run.

A second read of the change then gave two mends, neither in the release run:
ba1a9ba names the ECO's difference job once in the tools' make include (the
rerun listed the same 80 registers, and the ECO'd DEF came out byte-identical),
and 9ff258c makes the flush's trace return its inversions and probe Q_N only on
flops that have it (the released netlists and the two-hop copy flush clean, a
one-hop copy fails on its odd inversion, and the shut gate is still caught).
