r16: power recovery
===================

Release 1.0 draws 67.3 mW on the sign-off workload at the typical corner
(run r14). Run r15 breaks that down: 35.4 mW in flops, 14.6 mW in the clock
network, 14.4 mW in logic and 2.8 mW in the SRAMs. Almost all of the flop
power is clock-pin power. A flop that never toggled in the workload still
draws 6.0 uW. Only the lanes and the solver were gated, and all of them run
in the workload, so every flop was clocked in every cycle. Most of them take
new data at most once in a six-cycle slot, and 2,041 flops loaded in every
cycle with no enable at all. Release 1.1 aims at 47 mW on the same workload.

We made two changes, each measured with sign-off's power check on a routed
layout of the same workload:

1. Synthesis gates the enables that exist with the kit's test-enable gate
   ``sg13g2_slgcp_1`` (commits 58dadd4 and 5e88332, layout at fc3afb3).
2. The RTL gets enables on the pipelines that loaded in every cycle
   (commit c0e1051), and synthesis gates those too.

The figures below come from working builds at these commits. The flow was
otherwise that of release 1.0, apart from the scan swap and stitch of
step 1. The release 1.1 run from a clean checkout is r17.

Synthesis gating
----------------

Synthesis at first put in 3 gates for 24 bits, all of them in ``u_config``:

    SEQ-011 module stap: 3 clock gates for 24 bits, of which 24 keep a
    multiplexer

Synthesis gates no register whose clear has an untimed input or a timing
exception on its path, and it does not apply the case analysis on
``test_mode`` there. Every clear in the macro comes from the reset
synchronizer's output, which ``core_rst_n`` reaches through the
``test_mode`` bypass, and ``core_rst_n`` carries a ``set_max_delay``
exception. A small test design showed the same: gates with a plain input
delay on the reset and on ``test_mode``, none with either the exception or
an untimed ``test_mode``. The function constraints therefore give both pins
plain input delays when synthesis reads them (``::gating_synthesis``), and the
layout and sign-off keep the exception. Synthesis then put in 456 gates for
3,443 bits, and the cell count fell from 47,203 to 40,874, because the hold
multiplexers went.

The cell's fanout limit of 8 keeps a gate to about eight flops, also with
``-max_bits 32``.

RTL enables
-----------

Each pipeline that loaded in every cycle now loads only in the cycles whose
data is used (``doc/plan.rst``, Register banks):

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Loads now
   * - Input registers ``pin_i``, ``pin_q``
     - 96
     - with ``smp_valid``
   * - Multiplier operands and products
     - 704
     - 4 cycles of 6 in even slots, 2 in odd slots
   * - ``grad_hold``, ``delta``
     - 440
     - 2 cycles of 12
   * - ``square_now``, ``square_prev``
     - 184
     - 4 and 2 cycles of 6
   * - Delay-line read register
     - 96
     - 1 cycle of 6
   * - Combiner adder stages
     - 196
     - 1 cycle of 6 each
   * - Solver energy sum
     - 185
     - 1 cycle of 12 each

21 flops were added for the delayed strobes (four in each lane, two in the
combiner and three in the solver). Synthesis then gated 5,344 of
5,566 register bits with 702 gates. All 29 bench cases, the cases at TAPS 3
and 4, the review cases and ``make reset-x`` passed, and the synthesized
netlist was proved equal to the RTL.

Power
-----

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - r14 (1.0)
     - Gating alone
     - Gating and enables
   * - Flops and latches
     - 35.44
     - 22.94
     - 13.17
   * - Clock network
     - 14.65
     - 12.20
     - 11.71
   * - Logic
     - 14.45
     - 13.20
     - 8.86
   * - SRAMs
     - 2.77
     - 2.77
     - 2.77
   * - Total
     - 67.30
     - 51.10
     - 36.51

Gating alone reached 51.1 mW, close to the hand estimate of about 54 mW
that had asked for the RTL enables. With the enables the macro drew
36.5 mW. The logic fell by 4.3 mW, because the multiplier, the squarers and
the adders no longer work on data that nothing uses. The clock network fell
less than the flops, since 707 gate clock pins now toggle in every cycle.

Budget by unit
--------------

The budget keeps the SRAMs, the output, epoch and reset registers and the
lockup latches at their release 1.0 figures, and scales the rest of every
unit by the same factor, 0.677, so that the sum is 47 mW. The last column is
the release 1.1 run, r17.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - r14 (1.0)
     - Budget
     - r17 (1.1)
   * - u_slot, u_config
     - 1.40
     - 0.95
     - 0.79
   * - u_mask_line, u_mask
     - 1.89
     - 1.58
     - 1.35
   * - lanes, u_cmul
     - 14.27
     - 9.66
     - 10.07
   * - lanes, u_weights
     - 14.96
     - 10.13
     - 4.60
   * - lanes, u_detector
     - 4.27
     - 2.89
     - 1.74
   * - lanes, u_cfg
     - 1.72
     - 1.17
     - 0.47
   * - lanes, u_dly_ram
     - 2.72
     - 2.44
     - 2.31
   * - lanes, rest
     - 18.13
     - 12.25
     - 10.76
   * - u_combiner
     - 4.04
     - 2.73
     - 2.18
   * - u_solver
     - 2.20
     - 1.49
     - 0.90
   * - top: output, epoch and reset registers
     - 1.48
     - 1.48
     - 1.40
   * - registers added in layout
     - 0.23
     - 0.23
     - 0.16
   * - Macro
     - 67.30
     - 47.00
     - 36.73

Only the multipliers stay over their budget, by 0.4 mW. They work in four of
the six cycles of an even slot and two of an odd one, and their three
products switch deep adder trees. The weights, the detectors and the lane
settings hold in most slots, so gating takes them far below theirs.

Clock tree
----------

The tree script had two faults with bank gates. It took every gate whose
name held a lane index as that lane's gate and fixed it above the lane's
SRAM, and it collected the leaf arrivals for the SRAM clock lead through
buffers only. The bank gates of synthesis are named ``clockgate$_N``, so the
first fault did not strike, but it would have with other names. The lane
gate is now matched by its path, and the SRAM lead counts every flop behind
the SRAM's clock, through bank gates too (commit f9fbf5b).

The tree builder balances branches behind gates against the rest of the
tree. With estimated wires the free and gated groups sat within about 20 ps
of each other. After routing the free branches came out about 50 ps earlier
at slow. The port registers stayed well within sign-off's limit (0.12 ns
against 0.5 ns at slow), so no always-open gate was needed in the RTL.

The hold cells were the real cost. Each lane gate takes its clock near the
root to clock its SRAM 0.75 ns early, so a free flop and the gated flop that
it feeds share only the first trunk buffers. Direct transfers (input register
to sample register, write pointer to write address, lane settings to the
detector) kept 0.07 to 0.2 ns of hold at fast, and the repair's 0.1 ns margin
added delay cells on them. After the tree, a free leaf whose flops feed gated
flops or outputs with under 0.14 ns of hold at fast is now made later by a
larger leaf buffer or one more buffer (commits 172d1c7 and 060c6f3). On two
placement seeds this left no hold cell between free and gated flops, where
there had been 8 and 28.

.. list-table::
   :header-rows: 1

   * - Placement seed 1 (working build)
     - Before
     - After
   * - Insertion at slow, min / mean / max (ns)
     - 1.941 / 2.103 / 2.249
     - 1.945 / 2.100 / 2.238
   * - Skew at slow, typical, fast (ns)
     - 0.308, 0.180, 0.122
     - 0.293, 0.167, 0.117
   * - Hold cells in the macro, of them free to gated
     - 167, 8
     - 146, 0

The bank gates sit 53 um from their flops on average after placement, and
18 um after the tree builder moved them (worst 237 um, in banks that are
themselves spread over up to 500 um).

Scan
----

The scan swap now puts every gate's test enable on ``scan_en`` (702 moved
from a tie cell, 5 already there), and the ``scan_en`` tree reaches the
gates. The stitch and the floorplan check define a branch by its clock root
(the free tree, a lane gate or the solver gate). Grouping by clock net would
have needed a lockup latch at 2,885 places along the chains. The stitch now
places 20. ``make scan-flush`` counts the gates held open in shift against
the netlist (707 of 707), and ``make scan-flush-fault`` ties one gate's test
enable low in a copy of the netlist, which fails.

Outline
-------

The floorplan derived the core from the cell area at 53% utilization. The
gated netlist has 622,559 um2 of cells against 660,249 um2, so the core
came out at 2531.04 x 635.04 um, and the abstract would have changed. The
core is now release 1.0's, 2586.72 x 650.16 um, and the stage stops if the
netlist no longer fits it at 53% (commit 922e1ea). The die, the columns and
the SRAM places came out the same as release 1.0's, and ``make
check-abstract`` found the abstract's 241 pins and 548 shapes equal to
release 1.0's.

Not checked
-----------

- The RTL change was checked by the benches, the model and the proofs of
  each netlist against the new RTL. The new RTL was not proved equal to
  release 1.0's RTL, whose registers hold other values in unused cycles.
- The hold figures of the tree change rest on two placement seeds.
