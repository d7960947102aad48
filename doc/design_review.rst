Design review
=============

The architecture plan was reviewed before design work started by reviewers who
had no part in it and were given only the requirements and the plan. Each
finding below came with a worked failing case. The plan and then the
specification (``doc/plan.rst``, ``doc/interface.rst``) were changed as the
table says. A cover names the bench run (``+case=NAME``, vectors in
``tests/cases/NAME``), the model test (``make model-test``) or the flow run
that exercises the fix. Each one named passed, and the runs are those
recorded in ``runs/``.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 22 22

   * - ID
     - Failing case
     - Fix
     - Cover
   * - R1
     - TAPS 3, L 128, pre-guard 8. Element 0 detects at sample 1000 and
       elements 1 to 3 at 1003. The update from sample 994 has clean stored
       bits but element 0's window is zeroed by the look-ahead, so the solver
       learns to cancel elements 1 to 3 on every pulse.
     - Every tap keeps its blank (b) and skip (s) bit; s includes the
       look-ahead blank. An update is skipped when any tap of an enabled
       element in its window has s set.
     - ``staggered_lookahead`` (output and weight read-back, bit-exact)
   * - R2
     - Element 3 disabled: its samples counted as blanked, so ``out_blank``
       was set on every output and the solver never ran. With element 0
       disabled, the reference tap multiplies zero and the solver drives the
       output to zero.
     - A disabled element enters as zero and is left out of ``out_blank``,
       the freeze and the energy; its weights are held. A write that would
       disable element 0 is ignored and sets STATUS bit 1.
     - ``disable_element``
   * - R3
     - Element 3 enabled at sample 1000 reads a delay line that was never
       written, so random data enter the update and spread to every weight.
       The first fill rule also ended TAPS samples early.
     - A fill counter per element, cleared by reset, enable and a write of
       LOOKAHEAD, counts L + TAPS written samples. While it runs the element
       enters as zero with b set, is dropped from the sum, ignored by the
       look-ahead, and freezes the solver.
     - ``fill_and_l_change``, and the sign-off gate-level check of run r13,
       which plays every sign-off case on the synthesized and the routed
       netlist from three random starts and from all ones (24 of 24)
   * - R4
     - With the solver gated its error and step registers hold while lanes
       keep committing. With a lane gated its held partial sum is added to
       every output and its SRAM keeps its strobes.
     - Each consumer of a gated unit is qualified by the enable on its own
       clock (partial sum, energy, flags, mask bits, ``A_MEN``). A commit
       needs the lane and the solver enabled in every slot from m to m + 4.
       Gates change at slot boundaries.
     - ``gating_toggle``, and the assertion ``a_ram_idle_when_off`` in
       ``rtl/stap_lane.sv`` (the delay SRAM's ``A_MEN`` stays low while the
       lane is disabled), which every Verilator run of the bench evaluates
   * - R5
     - L 32 with pre-guard 40 reads a look-ahead word 8 ahead of the write
       pointer, so real pulses are missed and stale ones blank clean samples.
       A pre-guard equal to L reads a word before its write.
     - The effective pre-guard is min(PRE_GUARD, L - 1), applied where it is
       used. The look-ahead read is in cycle 1, after the previous sample's
       mask write.
     - ``preguard_limits`` (L 32 with pre-guards 31, 32 and 33, L 128 to 32
       with pre-guard 40, and PRE_GUARD writes that reach the register one
       and two edges after a take, in slots whose look-ahead word detects)
   * - R6
     - At TAPS 4 the combiner (8 products) and the update (4 products) fill
       all 12 multiplier cycles of a sample pair, leaving no product for the
       energy.
     - A 12 x 12 squarer per lane, shared with the detector, and q kept with
       each history entry.
     - synthesis at TAPS 2, 3 and 4 (run r01), and ``make taps-bench``:
       every macro case against the model at TAPS 3 and 4, beside the bench
       at the built TAPS 2 (run r13, 34 of 34)
   * - R7
     - TAPS 3. The error of sample n returns to the lane after x(n+1) has
       shifted in, so the update pairs e(n) with the wrong window.
     - A history of TAPS + 2 entries. Taps 0 and 1 are updated in slot m + 2
       from entries k + 1, taps 2 and 3 in slot m + 3 from entries k + 2.
     - ``adaptation_readback`` (every weight read back, bit-exact)
   * - R8
     - Each side of the chain and epoch path may use 7.27 - 2.6 - 0.22 ns, so
       the path between the two instances' registers can take 8.9 ns.
     - Each side's inside path is at most 2.4 ns from the mean clock arrival.
       The constraints set 4.65 ns at the chain and epoch ports.
     - the pair's sign-off from the macro's timing models at every corner,
       and ``make flat-pair`` (run r13: the 59 abutment paths at least
       +3.769 ns setup at slow and +0.589 ns hold at fast)
   * - R9
     - With 60 um channels the centre column is 297 um by 381 um, and its
       5,600 cells fill it to 79%.
     - Element registers live in the lanes, and the channels beside the mask
       SRAM are about 100 um wide.
     - ``make check-floorplan`` in CI (centre column 420 to 460 um wide,
       436.8 um as built; placement density 50.3% in the centre against
       50.3 to 56.4% in the lanes, CI of commit e491693), and the routed macro
       of run r13 (no global-route overflow, 0 router violations)

Second review
-------------

A second review of the plan, again from the requirements and the plan alone,
worked four more cases. Each now has a directed case that is run on the RTL
against the model, a rule check on the model (``make model-test``), and a
faulty copy of the RTL on which the case fails (``make review-cases``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 22 22

   * - ID
     - Failing case
     - Fix
     - Cover
   * - R10
     - Guard settings per lane, but one look-ahead read per sample. With
       pre-guards of 4 on element 0 and 20 on element 1, a read at 4 leaves
       16 samples of element 1's pulse unblanked, and a read at 20 blanks
       element 0 early.
     - Already in the specification: PRE_GUARD is one global register, and
       each element has its own pre-guard counter in the centre. Threshold,
       post-guard and freeze guard stay per element.
     - ``preguard_elements`` (detections on one element at a time, post-guards
       2, 6, 0 and 3, pre-guard 20 then 4)
   * - R11
     - The fill ends after L + TAPS samples that all entered as zero, so the
       first outputs after it have zeros in their taps with ``out_blank``
       clear, and the solver adapts on them.
     - Already in the specification: fill zeros enter with b set and keep it
       in the history, so ``out_blank`` and the freeze hold until the window
       is written since the clear (first clear output c + L + 2 TAPS - 2).
     - ``fill_boundary`` (after reset, a write of L = 51 and an enable, with
       a large step and weight read-back; at TAPS 2, L = 51 puts the one slot
       after the fill whose window holds a fill zero on an update slot),
       and the window rule on the model over six cases at TAPS 2 and over
       ``fill_boundary`` at TAPS 3 and 4
   * - R12
     - Enable and settings in the gated lane. Once element 2 is disabled,
       a new threshold and the enable are written to stopped registers and
       lost.
     - Already in the specification: ELEM_EN is in the centre, and the
       element registers and pulse counter run on the free-running clock.
       Only the data path is gated.
     - ``disabled_writes`` (settings written and read back while disabled,
       then pulses between the old and new threshold)
   * - R13
     - K counted to the output whose newest tap holds the sample. The signal
       passes the reference tap, which is tap 1 for TAPS 3 and 4, so it
       arrives 6 clocks after K says, and 6 clocks earlier at TAPS 2 than
       at TAPS 3.
     - Fixed. K is counted through the reference tap and is 16 for every
       TAPS value. At TAPS 2 the output waits one slot in a second register.
     - ``reference_latency`` (markers through the reference tap, measured at
       the ports, at TAPS 2, 3 and 4), and the latency figure of every case

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 20

   * - Finding
     - Fix
     - Cover
   * - An early ``smp_valid`` had no defined outcome.
     - It is ignored and sets STATUS bit 0.
     - ``chain_corners`` (early valids one, three and five edges after a
       take, with STATUS reads and clears), ``reset_midtraffic`` (an early
       valid three edges after the first sample after a reset)
   * - A write of L in mid-slot reached the lanes and the centre two cycles
       apart.
     - Every slot setting is copied at the slot's first edge.
     - ``fill_and_l_change`` (LOOKAHEAD written with byte 3 one and two
       edges ahead of a take)
   * - A read to the broadcast ID had both instances replacing the same bytes.
     - A read to ID 15 is forwarded unchanged.
     - ``pair_chain``
   * - The first accepting edge after an asynchronous release was not stated.
     - The interface states R + 2.
     - ``reset_midtraffic``, ``pair_reset`` and ``pair_reset_midtraffic``
       (after every reset a sample and a packet start at R + 1, which must be
       ignored, and a sample and a chain byte at R + 2 on each instance, while
       the bench checks the epoch word of every edge), and the rule
       ``FirstAcceptingEdge`` in ``make model-test``
   * - The single-port SRAMs have no ``B_DLY``.
     - Only ``A_DLY`` is tied to 1.
     - the sign-off equivalence check of run r13, which proves every SRAM
       input pin (``A_DLY`` among them) of the synthesized netlist equal to
       the RTL, ``make equiv-final`` (run r13), which compares the five SRAMs
       at their pins in the routed netlist, and the sign-off structure check
       (no undriven pin). The kit's functional SRAM model ignores ``A_DLY``,
       so no simulation sees it.
   * - The size estimate left out the squarers and the history.
     - Re-estimated, then set by the first synthesis.
     - run r01, and ``make synth-units`` (run r13)
   * - SRAM input hold at the slow corner (0.85 to 0.94 ns) exceeds the
       flip-flop clock-to-output (0.34 ns).
     - The SRAM clock pins lead the flip-flops by about 0.75 ns; skew is
       measured over flip-flops.
     - ``make clock-report`` (run r13: SRAM lead 0.70 to 0.85 ns at slow),
       and hold at every corner, SRAM inputs included, in sign-off (run r13:
       +0.278 ns at slow, +0.090 ns at fast)
   * - The port budgets left out variation on the clock insertion.
     - About 0.1 ns is taken off each port budget.
     - the sign-off timing of run r13, which times every port from the mean
       register clock arrival with 5% derates on the clock paths (worst setup
       +0.436 ns at slow, at a chain input), and its port register skew,
       within the 0.5 ns limit
   * - ``sg13g2_slgcp_1`` is dont_use in the kit.
     - The gate wrapper instantiates it by hand.
     - ``gating_toggle`` on the RTL with the kit's model of the cell, the
       sign-off gate-level check of run r13 on the netlists that keep it,
       and ``make scan-flush`` (run r13), whose shift reaches every gated
       branch through the cell's test enable
   * - log2 of a zero energy was undefined.
     - It is taken as 0.
     - ``make model-test``: ``Logarithm`` in ``model/test_arith.py`` and
       ``ZeroEnergy`` in ``model/test_rules.py`` (an update from a window of
       zero samples is committed and moves no weight). The outcome cannot be
       seen at the ports, because every product is zero then, and no bench
       case commits an update with zero energy.

Release 1.1 power recovery
--------------------------

The plan for release 1.1, which cuts power by enables and clock gating at the
same outline, pins, clock and function, was reviewed once in the same way,
by reading only. Rows P1 to P5 are its findings. The last three rows are
risks of the change that the plan itself names, with the check that covers
each. Run r17 is the release 1.1 run from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 4 8 28 22 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - P1
     - serious
     - About 2,040 flops load in every cycle with no enable (multiplier
       operand and product stages, ``grad_hold`` and ``delta``, the combiner's
       adder stages, the solver's energy sum, the squarers, the SRAM read
       registers, the input registers). Gating only the enables that exist
       reaches about 54 mW, not 47.
     - RTL enables on these pipelines, set only in the slot cycles whose data
       is used, then synthesis gates on every enable.
     - the power tables of runs r15 and r16 (gating alone 51.1 mW, with the
       enables 36.5 mW) and sign-off's power in run r17 (36.7 mW, goal
       47 mW)
   * - P2
     - serious
     - Behind a drive-1 gate and its buffer a gated leaf is deeper than a
       free port register, which then sits about 0.3 ns ahead of the mean and
       needs hold cells on free-to-gated transfers.
     - The input registers are gated by ``smp_valid``, so most port registers
       sit behind bank gates. After the tree a free leaf that feeds gated
       flops or outputs with under 0.14 ns of hold at fast is made later by a
       larger or one more buffer.
     - sign-off's clocks and slack checks in run r17 (port registers within
       0.23 ns of the mean, limit 0.5 ns), ``make clock-report``, and
       ``make pair-ring-cost`` (1,068 hold cells, 1,088 in release 1.0). The
       released layout still has 41 hold cells on free-to-gated transfers,
       which the README lists as open.
   * - P3
     - serious
     - The tree script takes every gate under ``g_lane[N]`` as that lane's
       gate and fixes it at the SRAM, and collects leaf arrivals through
       buffers only, which gives an empty list for an all-gated lane.
     - The lane gate is matched by its path. Leaf arrivals are collected
       through bank gates, and bank gates stay where placement put them.
     - ``make clock-report`` (SRAM lead 0.66 to 0.87 ns at slow) and sign-off's
       clocks check in run r17
   * - P4
     - serious
     - Grouping scan flops by their own clock net puts a lockup latch at
       every change, about 600 with gates of eight flops.
     - A branch is a clock root (free tree, lane gate, solver gate); the
       stitch and the floorplan check changed together.
     - ``make check-floorplan`` (20 lockup latches, and a copy of the
       placed DEF with one lockup removed fails), ``make scan-flush`` in run
       r17
   * - P5
     - serious
     - Both kit gates are dont_use, so synthesis gates nothing; freed without
       a name it takes ``sg13g2_lgcp_1``, which has no test enable, so banks
       stay shut in shift; the test enable of a named gate is tied low,
       because the scan swap connects flops only.
     - Synthesis names ``sg13g2_slgcp_1`` and bars ``sg13g2_lgcp_1``. The
       scan swap moves every gate's test enable to ``scan_en``, whose buffer
       tree then reaches the gates.
     - ``make scan-flush`` (707 of 707 gates held open in shift, run r17),
       ``make scan-flush-fault`` (one gate shut is caught), and
       ``make tree-report``
   * - 
     - risk
     - An enable that is late or glitches clocks a bank in a wrong cycle.
     - The gate's latch holds the enable while the clock is high, and the
       enable's setup and hold to the gate are timed.
     - sign-off's slack check at every corner and in both modes (run r17),
       and its gate-level check of the bench on the final netlist
   * - 
     - risk
     - A gate stays shut in shift, so its flops drop out of their chain.
     - Every gate's test enable is on ``scan_en``.
     - ``make scan-flush`` on the final netlist of run r17, which counts the
       gates held open against the netlist
   * - 
     - risk
     - A gate shuts a bank in a cycle in which the model updates it.
     - Each enable is set in every cycle whose data is used.
     - ``make equiv``, ``make equiv-place`` and ``make equiv-final`` (each
       gate stands for its enable), and the locked bench on the RTL and on
       the synthesized and final netlists at both levels (run r17)

Release 1.2 functional ECO
--------------------------

Release 1.2 ends an element's fill in the first slot that reads a word written
since its clear and lets the look-ahead act on every word written since then.
It is built as an ECO on release 1.1's routed database, with spare cells
placed in the same pass. The plan of the change and of the ECO was reviewed
once in the same way, by reading only, and rows E1 to E5 are its findings. A
cover names the case, make target or sign-off check that exercises the fix.
Where it gives a result, the commit whose run gave it is named. Run r18 is
release 1.2's record and its run from a clean checkout.

The covers name release 1.2's own targets at its commit 3dc5084, and the rows
stay as they were written. The mainline now carries release 1.2's function,
and the same checks run there under other names:

- ``make eco-bench`` is ``make bench`` at TAPS 2 and ``make taps-bench`` at
  TAPS 3 and 4.
- ``make eco-shadow`` and ``make eco-shadow-fault`` are ``make shadow`` and
  ``make shadow-fault``, and the two fault patches of ``eco/faults/`` stand
  in ``tb/faults/``. On commit ca93d72 the monitor passed all 23 macro cases
  and stopped ``late_enable`` on both patches.
- The frozen check, its table ``signoff/stap_eco_frozen.toml`` and
  ``make eco-frozen-list`` exist only in release 1.2's commit, since the
  mainline makes no ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 8 28 22 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - E1
     - serious
     - After a reset the shorter fill gains nothing, so a test of the first
       clean output at c + L + TAPS - 1 after a reset cannot pass. Take
       TAPS 2, L 32 and the reset values (THRESH 8.0, POST_GUARD 4,
       FREEZE_GUARD 16). The floor restarts at zero, so any nonzero sample c
       is a detection. b is set for outputs c + 32 to c + 36, the first clean
       output is c + L + POST_GUARD + TAPS = c + 38, and the freeze lasts to
       c + 50, in release 1.1 as with the change.
     - The rule c + L + TAPS - 1 is stated for a LOOKAHEAD write and a
       re-enable. The rule after a reset or a first enable is stated as such,
       with the first clean output at c + L + POST_GUARD + TAPS and the
       solver free from c + L + max(POST_GUARD, FREEZE_GUARD) + TAPS.
     - ``reset_noise`` and ``fill_end``, whose figures the case generator
       checks against the model, in ``make eco-bench`` at TAPS 2, 3 and 4,
       and in sign-off's bench and gate-level simulation through
       ``directed``. With release 1.1's model ``fill_end`` stops the
       generator (first clean output 234 against 233, commit 0b230d2).
   * - E2
     - serious
     - The look-ahead stayed ignored to the end of the shorter fill, so a
       pulse just after a clear leaked its leading edge. LOOKAHEAD written,
       clear in slot c, L 32, pre-guard 8, TAPS 2, and a pulse first
       detected at sample c + 3. Its look-ahead word is read in slot c + 27,
       while the element still fills, so samples c to c + 2 enter
       unblanked.
     - The look-ahead acts on every word written since the element's clear
       (fill counter above L - Pe), and the element's pre-guard counter is
       cleared at the clear.
     - ``preguard_after_clear_32`` and ``preguard_after_clear_255`` (a pulse
       first detected at each of samples c + 1 to c + Pe - 1 after a reset,
       an enable and a LOOKAHEAD write), in the same runs as E1. With release
       1.1's model both stop the generator (commit 0b230d2).
   * - E3
     - serious
     - Spares placed in the same ECO fail the frozen check's clock-tree item,
       because the 94 spare flops are new clock sinks, and their 1,410 cells
       and tie nets swamp the patch's own figures in ``cells_added`` and
       ``nets_rerouted``.
     - Spare cells are named by the prefix ``spare_``, which the frozen
       table lists under ``except`` with a reason, beside the swept cells.
       The goals on ``cells_added``, ``cells_removed`` and ``nets_rerouted``
       are set as the patch plus the spares, and the run record gives the
       split.
     - sign-off's frozen check of ``stap_eco`` with
       ``signoff/stap_eco_frozen.toml``, and ``make eco-frozen-list``, which
       holds that table equal to the ECO's own list of swept cells (a list
       short of one cell fails it, commit 49bb10e); sign-off's goals in run
       r18
   * - E4
     - serious
     - A fill shadow monitor with one shadow bit per mask word false-fires
       or goes blind when one element is enabled alone. Elements
       0, 1 and 3 run at L 128 and element 2 is enabled in slot 1000. If its
       clear drops the bit of every word, the words that elements 0, 1 and 3
       still read are flagged. If it drops none, element 2 can read words
       written before its clear unseen.
     - One shadow bit per element in each mask word and delay-line word, set
       by the write, cleared by that element's clear, and checked on every
       read that the element uses.
     - ``make eco-shadow``, every macro case with the monitor bound in and
       every variable, SRAM contents included, starting random, ``late_enable``
       among them. ``make eco-shadow-fault``, where the monitor must stop
       ``late_enable`` on ``eco/faults/fill_early.patch`` (fill target L) and
       ``eco/faults/lookahead_early.patch`` (look-ahead one slot early).
       Commit 5488afa: 22 of 22 cases pass and both faults are caught.
   * - E5
     - serious
     - ``make signoff`` from a clean checkout cannot pass the new
       configurations in one run, because sign-off's record check needs their
       rows in ``runs/signoff.csv``, which a clean checkout lacks.
     - A ``--record`` run of both ECO configurations on a clean build, whose
       rows are committed before the clean ``make signoff`` and
       ``make release``.
     - the rows of ``stap_eco`` and ``stap_pair_eco`` in
       ``runs/signoff.csv``, and sign-off's record check in the clean
       ``make signoff`` and ``make release`` of run r18

The review also noted three minor points:

- The ECO'd netlist exists at TAPS 2 only. Release 1.2 at TAPS 3 and 4 is
  checked on the RTL alone, by ``make eco-bench``, with no synthesis, layout
  or gate-level run at those sizes.
- Synthesis folds a counter's saturation hold into the enable of the bank gate
  in front of it, so that enable is part of the changed cone. The ECO rewires
  the gate's enable as well as the registers' D pins, 9 gate enables in this
  ECO. Sign-off's equivalence check of the ECO'd netlist against the patched
  synthesis, which compares every register's clock as well as its next state,
  covers it.
- The ECO reuses the release's finishing stage, which writes the DEF before
  extraction because extraction drops the router's patches. The DEF that
  sign-off and the GDS merge take keeps them, and sign-off's routing, drc and
  lvs checks of ``stap_eco`` read that DEF.

Release 2.0 (165 MHz grade)
---------------------------

Release 2.0 runs release 1.2's function at 6.0606 ns on release 1.0's
outline and pins. Rows G1 and G2 are the failing cases that trial r19 and
the grade's budgets showed, and G3 and G4 are risks that the change itself
carries.
Each row names the fix and the test or run that covers it. Runs r21 and r23
hold the grade's closure builds, run r22 the release runs of commit c7627c7,
where G1 was not met, run r23 the record run of commit 8ec15d3, where it
is, and run r24 ``make signoff`` and ``make release`` from clean checkouts
of commit ace1080, which rebuilt r23's layout and passed at both levels.

.. list-table::
   :header-rows: 1
   :widths: 4 8 28 22 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - G1
     - serious
     - Output and scan-out at the pair. On release 1.2's placement with the
       grade's tree (r19), an output leaves the pair's clock port after
       0.42 ns of trunk, 1.77 ns of insertion and 1.09 ns from register to
       pin, 3.23 ns against 2.54 ns. ``l*_out_*`` misses by 0.668 ns and
       ``l*_scan_out*`` by 0.841 ns at slow.
     - The output registers and the last flop of each chain stand at their
       pins with no bank gate and are clocked ahead of the mean from taps
       of their own, weighed at both corners. Each early flop's scan branch
       carries a delay cell, so the hold repair pads only that branch. The
       layout stages read the pair's
       output budget after the tree. A clock ECO on the routed layout
       judges each group of port flops as sign-off times it and moves it
       within the pair's room (since r23), and the pair's clock port drives
       one buffer for each macro.
     - r19's clock report and flat pair timing, then sign-off's setup of
       ``stap_pair_165`` on ``l*_out_*`` and ``l*_scan_out*``. Not met in
       r22 (-0.016 ns at slow on 27 of 126 outputs, and the macro's early
       outputs 0.011 ns short of hold at fast). Met in r23's record run:
       pair setup +0.022 ns at slow, macro hold +0.006 ns at fast, skew
       0.597 ns (Equuleus-STAP implementation plan, Budgets, Output budget),
       and the same in r24's ``make signoff`` and ``make release``.
   * - G2
     - serious
     - Chain and epoch outputs. At the specification's 2.6 ns on both sides
       of the pass register, an output has 3.24 ns inside the macro. The
       pair's ``cfg_out`` and ``epoch_out`` must be at its east edge 3.24 ns
       after its clock port, of which the trunk and the macro's insertion
       take about 2.3 ns first, so a macro that meets its own budget can miss
       at the pair by as much as 2.3 ns.
     - The inputs keep 2.6 ns outside (3.24 ns inside), and the outputs are
       held to 4.9 ns outside (0.92 ns inside). The pass registers stand at
       the east edge pins with no bank gate and are clocked early with the
       outputs.
     - the flat pair timing of each port group in ``make flat-pair``, and
       sign-off's slack of ``stap_pair_165`` on ``cfg_*`` and ``epoch_*``.
       Met in r22, with +0.334 ns on ``cfg_out`` and +0.255 ns on
       ``epoch_out`` in the flat timing at slow, and sign-off's setup of the
       pair passes on them; one ``epoch_out`` pin of the west instance drove
       304 fF against its model's 300 fF there, from the long pin nets of
       the epoch inputs, which stand at their pins since r23 (sign-off's
       electrical check of the pair passes in r23).
   * - G3
     - risk
     - K = 16 at every TAPS. A register added to close timing at 165 MHz
       would move K off 16, or make it differ between TAPS values, while the
       correlators time-stamp on 16.
     - The grade keeps release 1.2's RTL, schedule and latency, and its
       timing is closed in the layout alone. The RTL is unchanged since
       commit d61e417.
     - release 1.2's vectors at TAPS 2, 3 and 4 on the grade's RTL:
       ``make bench`` (35 of 35 at TAPS 2, latency excess 16 in every case)
       and ``make taps-bench`` (46 of 46), commit ca93d72, with
       ``reference_latency`` among the cases. The sign-off bench's goals
       ``bench_max_latency_excess_clocks`` and
       ``bench_min_latency_excess_clocks`` are both 16 in the locked limits
       of ``stap_165``.
   * - G4
     - risk
     - Sources and lock. With the mainline on the grade and release 1.2's
       ECO stages taken out of it, releases 1.1 and 1.2 could no longer be
       rebuilt, and a change to a locked file for the grade could pass
       unnoticed.
     - Each release is rebuilt from its own commit in a tree of its own and
       checked against its DEF checksum in ``releases/``. The lock takes the
       grade's limits, and CI runs sign-off's lock check.
     - sign-off's lock check in CI (passed in the function checks of
       ``stap_165`` and ``stap_pair_165`` on commit d07f6bf), and
       ``make release-1.1-rebuild`` and ``make release-1.2-rebuild`` in run
       r20, where both checksums matched. The releases' own sign-off runs
       were not repeated, and in a release tree the lock check reports the
       lock as not applicable (run r20).

Release 2.1 floor release
-------------------------

Release 2.1 gives an element's floor the fast shift for 256 samples once a
run of held-floor samples reaches its fifth tick, so that a steady interferer
that starts after the fill reaches the solver. It is built as a metal-only
ECO from release 2.0's spare cells. The plan was reviewed once in the same
way, by reading only, and rows M1 to M3 are its findings. The minor rows are
its smaller points, and the risk row is one that the change itself carries.
Figures marked as worked out rest on the specification's rules, not on a
run.

Run r25 played the cases named below on release 2.1's patched RTL against
its model (``make eco-bench`` at TAPS 2, 3 and 4, and
``make eco-release-fault``), and the weakness cases on release 2.0 and on
release 2.1 (``make weakness-cases``). All passed there. Record run r27
then ran them on the ECO'd netlist: sign-off's gate-level simulation of
``stap_165_eco`` and ``stap_pair_165_eco`` at 6.0606 ns passed all twelve
runs at each level, which hold every floor release case, and every check of
release 2.1's ``make signoff`` named in the minor rows passed. The own draw
of every mutant of the new module (run r26) left none surviving once three
events were added to ``floor_release_runs`` and ``floor_release_events``;
those events ran on the RTL in r26 and on the ECO'd netlist in the release
runs r28.

.. list-table::
   :header-rows: 1
   :widths: 4 8 28 22 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - M1
     - serious
     - A run that counts detections misses the interferers it is for. A
       tone of amplitude 600 in noise of 120 per rail at THRESH 8.0 falls
       under the threshold on about 13% of its samples (worked out), so runs
       of detections last about 8 samples and never reach W. The floor still
       moves only after POST_GUARD + 1 samples in a row without a detection,
       and the freeze needs 17. Release 2.0's model with this tone on all
       four elements from sample 1200 blanked every output from 2000 to 4999
       and committed no update.
     - The run counts held samples (blank set, not filling, no release in
       force), not detections, and ends only when the floor is updated.
     - ``floor_release`` (tone steps on every element from just over the
       threshold to full scale, at POST_GUARD 0, 4 and 255 and THRESH 0x11
       and 0xFF) and ``floor_release_noise`` (a tone of 1500 in noise of 120
       per rail at the reset THRESH and POST_GUARD 0, 4 and 255, then a
       broadband noise step from 40 to 1400 per rail), whose trip samples,
       detections and blanking the generator checks against the rule. On
       release 2.0 the weakness cases reproduce the failure, and on release
       2.1 the tones of 600, 1000 and 1500 trip at sample 2303, with first
       clean outputs at 3407, 2438 and 2438. At 600 two elements break
       their runs and their floors creep up as in release 2.0, which the
       rule leaves unbounded. ``make eco-release-fault`` fails
       ``floor_release_runs`` and ``floor_release_noise`` on a run that
       trips at its fourth tick and on a release that is never cleared.
       Run r25.
   * - M2
     - serious
     - A W sized at release 1.x's rate and at full scale trips on real
       pulses. At 27.5 Msps a pulse lasts 20% more samples than at
       22.92 Msps, and a clipped X pair far over full scale holds one run of
       several hundred samples with POST_GUARD 255 (worked out). A W of 129
       to 256 samples would trip inside the pair, lift the floor towards the
       pulse's power and let the rest of the pair into the combiner.
     - W is derived at 27.5 Msps for clipped, overloaded X and Y pairs at
       THRESH 0x11 and POST_GUARD 255. A run trips at its fifth tick (a
       slot of a sample n with n mod 256 = 255), so W lies between 1,024
       and 1,279 samples. B is stated from the top of that range
       (Equuleus-STAP implementation plan, Pulse detector, Release 2.1).
     - ``floor_release_runs``: held runs of 1,023, 1,024 and 1,025 samples
       from a tick and of 1,278, 1,279 and 1,280 from the sample after one,
       of which only the longest of each group trips, at its last sample.
       Then X and Y pairs clipped at full scale at THRESH 0x11 and
       POST_GUARD 255, whose longest held run must lie between 500 and
       1,024 samples with no trip. The model's self-tests of W at 1,024 and
       1,279 and of no trip at runs of W(a) samples. Run r25, where the
       pairs run on a silent input, because at THRESH 0x11 a pulse that
       beats with a steady tone pulls the floor under the tone's power,
       which release 2.1 then releases as an interferer.
   * - M3
     - serious
     - The workaround first planned for releases 1.0 to 2.0, an ELEM_EN
       write to 0 and back, cannot restart element 0. An ELEM_EN write with
       bit 0 clear is ignored as a whole and sets STATUS bit 1, so with all
       four elements held the output stays blanked.
     - The workaround is a LOOKAHEAD write of the value in force, which
       clears every fill counter and restarts the fast floor at the cost of
       the fill's blanked outputs. Writes that keep bit 0 set restart
       elements 1 to 3 alone (Integration notes, Release 2.1, Host
       workaround for releases 1.0 to 2.0).
     - ``host_workaround`` on release 2.0's model and RTL: ELEM_EN 0xE is
       refused with STATUS 0x0002, writes of 0x1 and 0xF leave element 0
       held, and the LOOKAHEAD write at sample 3000 gives the first clean
       output at 3134, after which the solver commits 927 updates. Run r25.
   * - 
     - minor
     - A pulse that lies across the deciding tick on top of a new
       interferer lifts the floor to the pulse's power, which at
       FLOOR_SHIFT 7 takes about 420 samples to fall back with the slow
       shift (worked out).
     - The specification states both outcomes: a pulse that ends early in
       the release, after which the fast shift brings the floor back, and
       one that lasts past it, after which only the slow shift does.
     - ``release_pulse_at_trip`` in ``floor_release_events`` (a flat pulse
       over samples d - 20 to d + 20, where d is the trip, on a tone that
       steps from 300 to 1200 at sample 600, in noise of 60 per rail,
       THRESH 8.0, POST_GUARD 4): the run trips at its fifth tick, the
       first clean output comes by d + 256 + POST_GUARD + L + TAPS and the
       solver commits. Run r25. No case holds a pulse past the release.
   * - 
     - minor
     - At THRESH 1.0 or below detections recur on noise alone after a
       release, so no bound B exists.
     - B and N(T) are stated only for THRESH above 0x10.
     - The model's self-test of N(T) at every THRESH from 0x11 to 0xFF
       with one interferer of amplitude 1,000 (from a floor of zero, 10
       detections after the trip at 0x11 and 1 from 0x40 up), and the
       generator's check of the detections after each trip in
       ``floor_release`` and ``floor_release_events`` against N(T). Run
       r25. From a floor of zero an interferer of power 1 or 2 reaches
       N(T) at THRESH 0x15, and none of powers 1, 2 and 10^6 passes N(T)
       at any THRESH from 0x11 to 0xFF (run r29). No case runs at THRESH
       0x10 or below.
   * - 
     - minor
     - Bank gates already drive about eight flops, and a new clock stub
       slows every flop on its leaf.
     - Each spare flop takes a clock leaf with fanout to spare that
       arrives near the mean, and every flop on such a leaf is checked for
       hold at fast.
     - ``make eco-leaf-hold`` (both modes at the fast corner): worst
       +0.141 ns on the 11 leaves that took a spare flop, in r27. Sign-off's
       hold check of ``stap_165_eco`` at every corner: +0.008 ns at fast.
   * - 
     - minor
     - The spares hold no lockup latch, so a spare flop stitched across two
       clock branches could break the shift.
     - Each spare flop is stitched within a chain segment of its own lane's
       gated clock.
     - ``make eco-scan-flush``, which shifts a pattern through release
       2.0's chains with the used spare flops stitched in, and
       ``make eco-scan-flush-fault``, in which a shut clock gate must be
       caught.
   * - 
     - minor
     - No diode can be added in a metal-only ECO.
     - Antennas are repaired by jumpers.
     - sign-off's antenna check of ``stap_165_eco``, and its frozen check,
       which allows no added cell (r27: both passed, no cell added, removed,
       resized or moved).
   * - 
     - risk
     - A release meets a fill, a disable, a LOOKAHEAD write or a reset, or
       an interferer reaches one element or one instance only.
     - A fill ends a run, a disabled element keeps its run count and
       release flag, a reset clears them, and each element and instance
       counts its own run.
     - ``floor_release_events`` (an interferer on one element, under a
       pulse, at the end of a fill, across a disable, a LOOKAHEAD write and
       a reset, and the solver's adaptation after a release, held to a fall
       of at least 29 dB on the case's one realization of the noise, 29.4 dB
       in run r25; over realizations the fall averages 30 dB and varies by
       about 0.3 dB rms, run r29). ``pair_floor_release`` (one
       instance hit) carries no generator check, so the bench matches it
       against the model alone. Run r25.
