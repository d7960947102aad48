r28: release runs of release 2.1
================================

The record run r27 (commit 85b37f4) came first, and its rows were committed
in f902281. Then ``make signoff`` and ``make release`` each ran from a clean
clone of commit dd3c4d3 with an empty build folder, side by side at ``-j 8``
for sign-off. Between 85b37f4 and dd3c4d3 the flow changed in the power
table, in ``make signoff``'s list (the changed masks), and in three events
added to the floor release cases, which kill the mutants that had survived
the own draw (run r26). The layout is r27's: in both clones release 2.0's
rebuild matched both checksums of ``releases/release_2_0_final_def.sha256``
(macro 97e5b4e2..., pair b2e77c3f...), and the ECO'd final DEFs equal r27's
(macro 93ef597d..., pair 87fbec38...).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``stap_165_eco``, ``make signoff``
     - SIGNOFF PASS, 31 passed; rebuilt, levels and faults not applicable
   * - ``stap_pair_165_eco``, ``make signoff``
     - SIGNOFF PASS, 31 passed; rebuilt, goals and faults not applicable
   * - ``stap_165_eco`` at the release bars, ``make release``
     - SIGNOFF PASS, 31 passed; rebuilt, levels and faults not applicable
   * - ``stap_pair_165_eco`` at the release bars, ``make release``
     - SIGNOFF PASS, 31 passed; rebuilt, goals and faults not applicable

``make signoff`` took 73 minutes and ``make release`` 61 minutes, both ending
with exit status 0. The record group passed at each level (19 items for the
macro, 16 for the pair): the main figures lie within 2% of r27's rows
of ``runs/signoff.csv``. ``signoff/pending`` is empty, and the lock's pending
list is not copied into the project. The verdict lines are in
``runs/signoff_stap_165_eco.txt`` and ``runs/signoff_stap_pair_165_eco.txt``
and the make run's own checks and verdicts in ``runs/make_signoff_2_1.txt``.

Figures
-------

From sign-off of ``stap_165_eco``: setup +0.188 ns at slow, hold +0.008 ns
at fast, 47.02 mW on the workload at typical (goal 48.5 mW), 43,394 cells
in the ECO's synthesized netlist, 370 nets rerouted and no cell added,
removed, resized or moved. From sign-off of ``stap_pair_165_eco``: setup +0.021 ns at slow, hold +0.115 ns at fast, 96.37 mW, and the frozen check of the pair passed with release 2.0's netlist, placement and every metal and via layer.
The gate-level simulation ran all twelve runs at each level at 6.0606 ns,
with the three new events in ``floor_release_runs`` and
``floor_release_events``.

Every own check of ``make signoff`` passed, with the same figures as in r27:
the copy's benches (44 of 44 at TAPS 2, 62 of 62 at TAPS 3 and 4), the
shadow monitor and the floor release faults, the weakness cases, scan flush
through the 20 used spare flops and its fault, the models within 2.9 ps,
the abstract against release 1.0's pins (31 of 31) and its faults, the clock
and tree reports, hold on the leaves that took a spare flop (+0.141 ns) and
its fault, equivalence of the routed netlist with the ECO's synthesized
netlist and its fault, and the pair's ring (1,038 hold cells) and flat
timing. ``make release`` collected the hand-off views with
``make eco-abstract`` passing (31 of 31).

Hand-off views
--------------

SHA-256 of the views of ``make release`` (``build/handoff/SHA256SUMS``):

::

    5420b5a37d08b8bc4be4a22620c7ce362e8e5bbe3680975563ef0d52ca5dced5  stap.gds
    9c41200f026432357c7a389943caa0a6b95ef0bcf9832943d3b2a290ebe427bd  stap.lef
    6fc255bee071575cbb50a2ac6c6bdedf210b8801f38c1c3907231ffbd2391004  stap.v
    b21f09389ebc16745e0c0efe95716f1c9887c93d75c47a4f00d73c420c75aad9  stap_fast.lib
    3a462ceac205c4909b698b8af22200f70c691871ac16672b8af7d0d58b5d1e02  stap_fast.spef
    c2e8ca89cb0d0d17fb16bee6d24c6149c1823fbe2f86782b5173b78360460112  stap_func.sdc
    42b139f51a15b122fa07969da1b4ce6b25c6a54882e0997a78df67047a614f4b  stap_pair.gds
    1a715ff168cef99e8073c6b9be06218d6c7fa7b4558718a35dfac19f2c5a54bd  stap_shift.sdc
    6f2f21d5f148b2bef826df67282544ac9ac1ff517ecfcf6fbf9795b0122367bd  stap_slow.lib
    71dd4202f791fb3f7780483514ec25260ede95d2d67aab6b6c80a00ce5dacc8c  stap_slow.spef
    72db76ba531a1f8579960bbf2e060f32749a0c5907f2935cca08d7d33bcddb31  stap_typ.lib
    1ce8f4d2abaf67c5a606c77fa649aca7ad20ab34e9caf10d80a8222d232edd4d  stap_typ.spef

Not run
-------

- ``make eco-equiv-rtl``, the project's proof of the ECO's synthesized
  netlist against the patched RTL, is not part of ``make signoff``. Its run
  on the development build ended undecided (``tools/README.rst``).
- ``make eco-release-mutants`` (run r26) and release 2.0's own sign-off and
  release runs in its rebuilt tree (``make signoff-2.0``, ``release-2.0``).
- The kit's extra DRC rules and its density rules, as in every release.

Later flow changes
------------------

After r28, ``scripts/eco_map.py`` lost an unused import and an unused list,
and ``scripts/eco_synth_netlist.py`` now declares the patch's nets in sorted
order. It had taken them from a Python set, whose order follows the
interpreter's hash seed, so the ECO's synthesized netlist of each build
listed its wire declarations in another order (r28's two clones and the
development build differed so, with the same lines once sorted). Rerun on
the development build, the mapping wrote the same edits (``edits.tcl``
unchanged), the routed DEF stayed 93ef597d..., two runs with different hash
seeds wrote the same netlist, and ``make eco-equiv`` passed.
