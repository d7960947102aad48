r17: release 1.1
================

Release 1.1 is commit 6045cc0. We cloned it afresh, pointed ``build/`` at an
empty folder and ran ``make signoff`` and then ``make release``, which builds
the hand-off views and runs the sign-off command at its release bars at both
levels. Both levels passed both runs. CI (``.ci/run``) passed in another
fresh clone, of commit 27491d2, which adds one note to ``tools/README.rst``,
with an empty home directory: 11 steps, 0 failed, 13 minutes.

The RTL is frozen again at this commit. Its one change since release 1.0 is
commit c0e1051, the enables of the power recovery (``r16_power_recovery.rst``).

What changed since r14
----------------------

- The RTL enables and the synthesis gating of every register bank, with the
  constraints' synthesis-only reset budget (``r16_power_recovery.rst``).
- The scan swap, stitch, flush and floorplan check for bank gates, and the
  clock tree script's lane gate, SRAM lead and later free leaves.
- The floorplan keeps release 1.0's core, and the abstract check compares
  every pin shape with release 1.0's.
- ``signoff/stap.toml`` holds power to 47 mW as a goal, and ``runs/signoff.csv``
  holds the figures of these layouts, recorded by a sign-off run with
  ``--record`` on a clean build of commit f590593, which differs from 6045cc0
  in documents and that file only. The final DEF of r17 is byte-identical to
  that build's.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level and run
     - Verdict
     - Setup (slow)
     - Hold (fast)
     - Power (typical)
     - Time
   * - ``stap``, ordinary
     - SIGNOFF PASS, 30 checks
     - +0.511 ns
     - +0.091 ns
     - 36.7 mW
     - 25 min
   * - ``stap_pair``, ordinary
     - SIGNOFF PASS, 30 checks
     - +0.126 ns
     - +0.236 ns
     - 75.5 mW
     - 15 min
   * - ``stap``, release
     - SIGNOFF PASS, 30 checks
     - +0.511 ns
     - +0.091 ns
     - 36.7 mW
     - 30 min, beside CI
   * - ``stap_pair``, release
     - SIGNOFF PASS, 30 checks
     - +0.126 ns
     - +0.236 ns
     - 75.5 mW
     - 16 min

Lines from the macro's report::

    PASS  goals        5 of 5 items passed
    PASS  power        3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 0 (all): rtl/stap_mask.sv:66: u_slot.elem_act[1] stuck at 1 ...
            note: survivor 32 (all): rtl/stap_solver.sv:56: u_solver.even_c6 is never reset

with the goal ``36.735 (at most 47)`` for power, port registers within
0.234 ns of the mean register arrival at slow (limit 0.5 ns), and 28 of 30
mutants caught (20 of 20 in control logic). The two survivors are those of
release 1.0. Sign-off's RTL check proved every output and 5,075 of 5,570
registers' next states, and ran 64 random runs of 20,000 cycles for the rest
with no difference. The pair's one surviving mutant holds a lane gate's enable
at 1, as in release 1.0.

The release runs print what they leave out, as in r14::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    note: density was not checked

Neither the kit's extra DRC rules nor its density rules were run on either
level.

Power
-----

``make power-table`` after the macro's run gives by part:

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - r14 (1.0)
     - r17 (1.1)
   * - Flops and latches
     - 35.44
     - 13.17
   * - Clock network
     - 14.65
     - 11.96
   * - Logic
     - 14.45
     - 8.84
   * - SRAMs
     - 2.77
     - 2.77
   * - Macro
     - 67.30
     - 36.73
   * - Pair, both macros and the ring
     - 136.62
     - 75.51

The budget by unit and the result of each step are in
``r16_power_recovery.rst``.

Project's checks
----------------

Every check of ``make signoff`` passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush through the eight chains and 20 lockup latches
     - pass, longest chain 1,046 flops, 707 of 707 clock gates held open
   * - Scan flush with one gate's test enable tied low
     - fails as it should, naming the shut gate
   * - Four-state reset and first epoch word, RTL and synthesized netlist
     - pass, 512 checks each
   * - Bench against the model at TAPS 3 and 4
     - 34 of 34
   * - Review cases on the RTL and on their faulty copies
     - 4 of 4 pass and fail as they should
   * - Timing models against the extracted netlist
     - worst 6.5, 5.8 and 3.8 ps at slow, typical and fast; the planted
       80 ps shift was caught
   * - Abstract against the layout, the pin plan and release 1.0's pins
     - 31 checks pass, 241 pins and 548 shapes equal to release 1.0's; a
       copy with ``epoch_out[5]`` moved one track was caught by both
   * - Clock insertion and skew
     - slow 1.840 to 2.240 ns, skew 0.400 ns; fast 0.774 to 0.942 ns,
       skew 0.168 ns
   * - Hold cells in the macro
     - 248, of them 41 on transfers from free to lane-gated flops
   * - Reset and ``scan_en`` trees
     - depth 5 and 6, recovery +3.522 ns at slow
   * - Equivalence of the routed netlist with the RTL
     - every compare point proved, 19 s
   * - Flat timing of the pair
     - no negative slack; across the abutment at least +3.693 ns setup at
       slow and +0.501 ns hold at fast, over 54 paths
   * - Hold cells of the pair's ring
     - 1,068, 17,244 um2, 0.452 mW
   * - Size by unit
     - 41,212 cells with every module kept, as in ``doc/plan.rst``

Hand-off
--------

``make signoff`` took 49 minutes and ``make release`` 47. ``make handoff``
collected the hand-off views in ``build/handoff`` with their SHA-256 sums::

    6bbb03004f4c48c420c3117e6d918d4437d776f978ba0ca0f807cc7f6a0cb55d  stap.gds
    20b41e3de9a2edf49fd67f8ee148c16febdb867cd17786efa46712d88d40525c  stap.lef
    4421837abe1582719a7d09a78606c967e6a2359bfe70a664725a607ca88548ff  stap.v
    42adbcea5a39fae241c6d2509b0323cf93886c57f2e0494c20d04597780f9466  stap_fast.lib
    f1c333886b4d14dc2a15baa2e1ed1a21ad68b9998c7d624087a5d2a91e79ec40  stap_fast.spef
    7cbdfd864fa3aa72cb835c1edd9071e010e17fe9bade1e4933bd06e29d9b84ed  stap_func.sdc
    8cc8ed8798bf6c9c6fbf53dfc9c4670faa0df1f25193943dd929d1abe769b592  stap_pair.gds
    437a15bd42192d9c70cdf8bbd1c878e25b84dbb3453137a1e7c2ba135c72c8ea  stap_shift.sdc
    c35e3114abb1ea6c2f66d5bf674a908f812d43370efee904c48d330963ad4920  stap_slow.lib
    a896a462e26bb0f317aeaa2fa16e6236f4cb150a9e5e5806de4fc7c78f47da70  stap_slow.spef
    7c53e0766ccedc80e6aa6f2a666cce49ef8005ccddb66306ece4c7d59a2c4cd4  stap_typ.lib
    d2a04adef3325824412843585f8e9fe73688f00db2a3eda90ddd1a7b12d9a766  stap_typ.spef

The abstract keeps release 1.0's text but for the antenna figures of its
pins (about 500 lines, all of them ``ANTENNA*`` statements), so its sum
differs from r14's while its outline, pins and blockages are the same. The built views are not
committed.

Not checked
-----------

- The kit's extra DRC rules and density rules, as above.
- Static IR drop with the chip's bumps: each level is fed over its own top
  pins.
- The hand-off constraints as written: sign-off times the macro from the
  source constraints, which these resolve.
- No bench case commits a weight update from a window of zero energy. The
  model's rule test covers it, and it cannot show at the ports.
- The RTL of release 1.1 was not proved equal to release 1.0's RTL.

After the release
-----------------

Two later commits took out copies without changing a result. 1558e25 defines
the RTL's own clock gates once in ``flow/settings.tcl`` and moves the clock
walk of the clock report into ``flow/backend.tcl``, where the tree stage uses
it too. A rebuild from that commit gave a final DEF byte-identical to r17's,
the same scan chains and the same clock report. 06fd29a makes the power table
take the floorplan check's gate pattern, and its tables of r17 came out the
same.
