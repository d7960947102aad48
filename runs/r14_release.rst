r14: release 1.0
================

Release 1.0 is commit e491693. We cloned it afresh, pointed ``build/`` at an
empty folder and ran ``make signoff`` and then ``make release``, which builds
the hand-off views (``make handoff``) and runs the sign-off command at its
release bars at both levels. Both levels passed both runs. CI (``.ci/run``)
passed in another fresh clone of the same commit with an empty home
directory: 11 steps, 0 failed, 17 minutes.

What changed since r13
----------------------

No RTL, flow setting or constraint value changed, so the layouts are those of
r13. The changes were:

- ``make handoff``, which collects every hand-off view in ``build/handoff``,
  with the constraints of both modes resolved on the routed macro
  (``flow/mode_sdc.tcl``) and a check of the abstract
  (``scripts/check_abstract.py``, ``make check-abstract``).
- ``make release``.
- The reset cases. After every reset of ``reset_midtraffic``, ``pair_reset``
  and ``pair_reset_midtraffic``, each instance now gets a sample at R + 1,
  which it must ignore, and one at R + 2, the first edge that takes one, and
  the chain gets a start byte at R + 1 and a byte at R + 2. ``gating_toggle``
  also turns an element off and on again between two slots.
- ``make reset-x`` also checks the first epoch word after a release, with
  ``test_mode`` low (taken at R + 2) and high (taken at R). A copy of the RTL
  without the bypass and one with a single synchronizer flop both fail it.
- Comments and documents. The constraints and flow scripts changed in their
  comments only. That reran every stage, and the layouts came out the same.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level and run
     - Verdict
     - Setup (slow)
     - Hold (fast)
     - Time
   * - ``stap``, ordinary
     - SIGNOFF PASS, 30 checks
     - +0.436 ns
     - +0.090 ns
     - 30 min
   * - ``stap_pair``, ordinary
     - SIGNOFF PASS, 30 checks
     - +0.172 ns
     - +0.241 ns
     - 16 min
   * - ``stap``, release
     - SIGNOFF PASS, 30 checks
     - +0.436 ns
     - +0.090 ns
     - 27 min
   * - ``stap_pair``, release
     - SIGNOFF PASS, 30 checks
     - +0.172 ns
     - +0.241 ns
     - 16 min

The release run refuses any row in ``signoff/pending`` or ``tb/pending``, and
neither file exists. It prints what it leaves out::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    note: density was not checked

The ordinary run leaves the extra rules out as well, because
``signoff/stap.toml`` sets ``[decks] extra_rules = false``, and it checks no
density either. The two runs therefore checked the same. Neither the kit's extra DRC
rules nor its density rules were run on either level.

Project's checks
----------------

Every check of ``make signoff`` passed, with the figures of r13 to the last
digit. The final DEF and the three timing models are byte-identical to those
of the working build of r13 (SHA-256), since the flow repeats exactly at a
fixed thread count.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush through the eight chains and 18 lockup latches
     - pass, longest chain 1,075 flops
   * - Four-state reset and first epoch word, RTL and synthesized netlist
     - pass, 512 checks each
   * - Bench against the model at TAPS 3 and 4
     - 34 of 34
   * - Review cases on the RTL and on their faulty copies
     - 4 of 4 pass and fail as they should
   * - Timing models against the extracted netlist
     - worst 3.1, 2.1 and 1.1 ps at slow, typical and fast; the planted
       80 ps shift was caught
   * - Abstract against the layout and the pin plan
     - 21 checks pass; a copy with ``epoch_out[5]`` moved one track was
       caught
   * - Clock insertion and skew
     - slow 1.716 to 1.893 ns, skew 0.177 ns; fast 0.742 to 0.837 ns,
       skew 0.095 ns
   * - Reset and ``scan_en`` trees
     - depth 5 and 6, recovery +3.829 ns at slow
   * - Equivalence of the routed netlist with the RTL
     - every compare point proved, 21 s
   * - Flat timing of the pair
     - no negative slack; across the abutment at least +3.769 ns setup at
       slow and +0.589 ns hold at fast
   * - Hold cells of the pair's ring
     - 1,088, 16,961 um2, 0.447 mW
   * - Size by unit
     - 47,381 cells with every module kept, as in ``doc/plan.rst``

Hand-off
--------

``make handoff`` collected the macro's GDS, abstract, three timing models,
netlist, three SPEF files, the constraints of both modes, and the pair's GDS
in ``build/handoff``, with their SHA-256 sums (``SHA256SUMS``, as ``make
handoff`` wrote it)::

    0a30e84043ab87f06f2f20d8d94868216a560ee522a357d5485c0bb83abbb3fe  stap.gds
    bd99675bea129436c27684a0595fb6e30fc14fb171abedd7dfc7bc72a78cea36  stap.lef
    75309d582f78179e1d489013a4e637c7ee9a0de3d59c6c0049028f48a053da6f  stap.v
    6ec14bf0dec2471e68c9fa263af360e85432f4c71908ae18a430484a6fa1e279  stap_fast.lib
    286c569373f96f7c2772de4d23288ec10f438a0081d2bb39f27b226b02d46d48  stap_fast.spef
    f7450dd03b6481a1746d451148223b2be162ca86d29fd6664e80da6310d94ba0  stap_func.sdc
    1f381945ea6d6d46a8cf1ecbe46634d6e003c82a3a7ff09a3bb49da48b6261dc  stap_pair.gds
    ecd386261cd8ec04f6b888bb40c7e6bb2785716ad015ee235df7f51a87089c45  stap_shift.sdc
    73d27364240082f4e5e96651712f16a9ad5fde05eba61ccff0298a6b378fed46  stap_slow.lib
    6d74b2d57feb17a4be3c1fa58e2e04e7f9b76f305c188cdb90d2d2ee2f37863b  stap_slow.spef
    64d85b9ab5da0e9c1561fe7e2f943bebc6a9e350383896347f864fc2cea5e105  stap_typ.lib
    39c617128743a8d617fb0fab643b50a56650ad326a0a2a23e055251b23bb5463  stap_typ.spef

A second clone of the same commit ran ``make handoff`` alone from an empty
build folder, in 3.4 minutes, and wrote the same sums for every file but the
two GDS files. Those carry their write time in the header of each structure
(1,584 bytes of 62.7 MB differ in ``stap.gds``, all in those dates), so their
sums change with every build. The built views are not committed.

Not checked
-----------

- The kit's extra DRC rules and density rules, as above.
- Static IR drop with the chip's bumps: each level is fed over its own top
  pins.
- The hand-off constraints as written: sign-off times the macro from the
  source constraints, which these resolve.
- No bench case commits a weight update from a window of zero energy. The
  model's rule test covers it, and it cannot show at the ports.
