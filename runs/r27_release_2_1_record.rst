r27: record run of release 2.1
==============================

Sign-off's record run of ``stap_165_eco`` and ``stap_pair_165_eco``, on a
clean clone of commit 85b37f4 with an empty build folder
(``make signoff SIGNOFF_FLAGS=--record``, sign-off at ``-j 8``). The make
run rebuilt release 2.0 in ace1080's own tree, applied the ECO, passed every
own check and gave SIGNOFF PASS on the macro, then stopped in ``make
power-table``: the table took a used spare flop on a clock leaf for a fault.
Commit 1205d10 mends the table. The pair's sign-off then ran with
``--record`` on the same build. Both runs wrote their rows to
``runs/signoff.csv``, and the record check was not applicable in them.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``stap_165_eco`` (39 minutes)
     - SIGNOFF PASS, 30 passed; rebuilt, levels, faults and record not
       applicable
   * - ``stap_pair_165_eco`` (15 minutes)
     - SIGNOFF PASS, 30 passed; rebuilt, goals, faults and record not
       applicable

The verdict lines of every check are in ``runs/signoff_stap_165_eco.txt``
and ``runs/signoff_stap_pair_165_eco.txt``.

The build
---------

- Release 2.0's rebuild matched both checksums of ``releases/``: macro
  97e5b4e2..., pair b2e77c3f....
- The ECO'd macro's final DEF has SHA-256 93ef597d..., the same as the
  development build's. The pair's DEF is release 2.0's with one first
  comment line naming release 2.1, because sign-off's frozen check refuses a
  final DEF that is byte for byte its start.
- The frozen checks passed at both levels (10 and 18 items): no cell added,
  removed, resized or moved, 370 nets rerouted by sign-off's count, the base
  layers, placement, pins, pin order, outline and ports kept, and TopMetal1
  and TopVia1 unchanged. The 20 used spare flops are the only changes of the
  clock tree.

Own checks
----------

Every own check of ``make signoff`` passed, and each one's fault was caught:

- bench of the patched copy, 44 of 44 at TAPS 2 and 6.0606 ns, 62 of 62 at
  TAPS 3 and 4; fill shadow monitor 31 of 31 with both faults caught; both
  floor release faults failed their cases;
- weakness cases: release 2.0 fails the rule on the tones of 600, 1000 and
  1500 as recorded, the host workaround passes, and on release 2.1 the three
  tones trip at sample 2303;
- scan flush of the 8 chains, the longest 1,024 flops, through the 20 used
  spare flops, and its shut-gate fault;
- models within 2.5, 2.9 and 2.6 ps of the extracted netlist at slow,
  typical and fast, with the moved arc caught at 80.2 ps;
- the abstract against release 1.0's pins, 31 of 31, with both moved-pin
  tests caught;
- hold at fast on the 11 clock leaves that took a spare flop, worst
  +0.141 ns in both modes, and its fault (0.4 ns of hold uncertainty) at
  -0.209 ns;
- equivalence of the routed netlist with the ECO's synthesized netlist
  (exit 0), and its fault, a used spare NOR2 turned NAND2, named as the
  suspect;
- the pair's ring, 1,038 hold cells, and flat timing of the pair, setup
  +0.063 and hold +0.065 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r24)
     - Release 2.1 (r27)
   * - Macro setup slack, slow
     - +0.438 ns
     - +0.188 ns
   * - Macro hold slack, fast
     - +0.006 ns
     - +0.008 ns
   * - Pair setup slack, slow
     - +0.022 ns
     - +0.021 ns
   * - Pair hold slack, fast
     - +0.115 ns
     - +0.115 ns
   * - Mean insertion, slow / typical / fast
     - 1.899 / 1.205 / 0.804 ns
     - 1.900 / 1.206 / 0.805 ns
   * - Skew, slow / typical / fast
     - 0.597 / 0.392 / 0.267 ns
     - 0.598 / 0.393 / 0.267 ns
   * - Port registers from the mean, outputs, slow
     - -0.366 to -0.106 ns
     - -0.365 to -0.106 ns
   * - Power on the workload, typical, macro and pair
     - 46.74, 95.80 mW
     - 47.02, 96.37 mW
   * - Hold cells in the macro, and in the pair's ring
     - 252, 1,038
     - 252, 1,038
   * - Cells synthesized
     - 43,254
     - 43,394 (release 2.0's netlist with the patch)

The macro's worst setup path now starts at a lane's fast flag (a used spare
flop on a leaf near the mean arrival) and ends at that lane's floor
register. In release 2.0 the same adder was fed from the slot fill register,
which sits on an early leaf. The skew over every flip-flop is 0.598 ns at
slow against the limit of 0.6 ns.

Not run here: the proof of the ECO's synthesized netlist against the
patched RTL by the project's checker (``make eco-equiv-rtl``) is not part
of ``make signoff``. On the development build it ended undecided (exit 2,
205 points of the pulse counters after 3,593 s, ``tools/README.rst``).
