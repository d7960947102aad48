Integration notes
=================

``stap`` is delivered as a hard macro of 2596.32 x 665.28 um, built at
TAPS 2, and the chip
places two of them end to end as ``stap_pair``. This note gives what the chip
needs to place, power, clock and time the macro. The ports and the register
map are in ``doc/interface.rst``.

Views
-----

``make views`` writes the hand-off views of the routed macro to
``build/stap/views``. ``make gds`` writes the GDS to ``build/stap/final``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Abstract
     - ``stap.lef``
     - every routing layer blocked over the macro, pins on their layers, antenna
       values on every pin
   * - Timing models
     - ``stap_slow.lib``, ``stap_typ.lib``, ``stap_fast.lib``
     - each written with only its corner loaded, from ``constraints/stap_views.sdc``
   * - Netlist
     - ``stap.v``
     - final netlist without fill cells
   * - Parasitics
     - ``stap_slow.spef``, ``stap_typ.spef``, ``stap_fast.spef``
     - extracted with the platform's rules, capacitance 1.12, 1.0 and 0.88 times
   * - Constraints
     - ``stap.sdc``
     - the function-mode SDC as resolved on the final design
   * - Layout
     - ``stap.gds``
     - with the kit's SRAMs merged in

The timing models agree with the extracted netlist within 3.1 ps at slow,
2.1 ps at typical and 1.1 ps at fast (``make check-views``, run r13). The fast corner's standard cells are
characterized at -40 C and its SRAMs at -55 C; the model is labelled -40 C.

Placement and abutment
----------------------

- The chain and epoch inputs lie on the west edge and the outputs on the east
  edge, on Metal3, at the same heights. When ``u_l5`` abuts ``u_l1`` on the
  east, each output pin touches the input pin it drives, and no wire is
  needed between them. The pair's route stage still draws a 0.72 um Metal3
  segment inside each pair of touching pins, so that extraction annotates
  those nets; it adds no metal outside the pins.
- Sample pins and the scan inputs are on the north edge above the lane that
  takes them, on Metal4. The combined output lies on the south edge in the
  channels beside the mask SRAM, and each scan output in the SRAM channel of
  its chain.
- The macro uses routing layers up to Metal5 and TopMetal1 for its grid.
  TopMetal2 is free over the macro for the chip.

Power
-----

``VDD`` and ``VSS`` are pins on TopMetal1 straps, 2.2 um wide every 50.4 um.
The pair reaches them with TopMetal2 straps and vias only. The macro's static
drop budget is 2.0% of the supply, which leaves 1.0% to the level above for
the 3% limit.

Clock and reset
---------------

- ``core_clk`` drives the macro's own tree. The table gives the insertion
  delay from the clock pin to the clock pins of the 5,545 flip-flops (clock
  gates and SRAMs left out) and their skew, the latest minus the earliest
  arrival, from the extracted netlist with one corner loaded at a time and
  the function constraints' 5% derates (``make clock-report``, run r13). The
  timing models carry the insertion in their arcs.

  .. list-table::
     :header-rows: 1

     * - Corner
       - Insertion min (ns)
       - Mean (ns)
       - Max (ns)
       - Skew (ns)
       - SRAM lead (ns)
     * - slow
       - 1.716
       - 1.837
       - 1.893
       - 0.177
       - 0.70 to 0.85
     * - typical
       - 1.092
       - 1.181
       - 1.223
       - 0.131
       - 0.43 to 0.54
     * - fast
       - 0.742
       - 0.805
       - 0.837
       - 0.095
       - 0.29 to 0.36

  The SRAMs take their clock ahead of the mean flip-flop arrival by the lead
  in the last column, which helps their read paths and their input hold. One
  trunk at the chip feeds both instances: it must deliver the clock to the
  two ``core_clk`` pins within the chip's skew budget, since each macro's
  own skew is already counted above.
- Because of that latency, an input's hold requirement at the macro pin is
  up to 1.04 ns at the slow corner and 0.50 ns at the fast one against the
  clock pin (``smp_*``), and its setup requirement is negative. A driver
  clocked from the same trunk with a similar latency meets it. In
  ``stap_pair``, whose port budgets count from its clock port, the ring
  carries hold delay cells for it (next section).
- The synchronized reset and ``scan_en`` reach the flip-flops through
  balanced buffer trees, one subtree for each lane column and the centre at
  equal depth, fanout 8 at most (``make tree-report``, run r13):

  .. list-table::
     :header-rows: 1

     * - Net
       - Buffer levels
       - Arrival spread slow / typ / fast (ns)
       - Recovery, removal slack at slow (ns)
     * - reset behind its synchronizer
       - 5
       - 1.06 / 0.65 / 0.42
       - 3.83, 1.92 (function)
     * - ``scan_en`` from its port
       - 6, the port buffer included
       - 0.44 / 0.32 / 0.25
       - none, held constant in each mode
- ``core_rst_n`` is asynchronous to the clock on assertion. Its release passes
  a two-flop synchronizer in each macro, so the chip may release the two
  instances from one net.
- ``cfg_id`` is a static strap, tied at the chip top (1 for ``u_l1``, 2 for
  ``u_l5`` in ``stap_pair``).

Hold cells in stap_pair
-----------------------

The pair has no registers of its own, so its input budgets count from its
clock port, with a minimum input delay of 0 ns. Behind the port the clock
passes the pair's trunk (0.40 ns at slow, 0.17 ns at fast) and the macro's own
tree before it reaches the capturing registers, so each input needs delay in
the ring to meet the hold requirement at the macro pin. Hold repair puts it in
as delay cells, four on most sample inputs, because the fast corner binds: its
requirement of 0.71 ns with the 0.1 ns margin needs four cells of 0.23 ns.
``make pair-ring-cost`` gives their cost (run r13):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Hold cells (delay cells and hold buffers)
     - 1,088
   * - Their area
     - 16,961 um2, 77% of the ring's cell area
   * - Their power at slow, inputs toggling once in six cycles
     - 0.447 mW of the ring's 0.613 mW
   * - Delay that they add to an input path at slow
     - up to 2.85 ns, 2.52 ns on average over 252 inputs

The input paths keep 2.15 ns of setup slack at slow with them. In a chip,
where the sample and chain drivers sit behind the same trunk with a similar
clock latency, most of these cells would not be needed: the requirement comes
from the pair's budget convention, not from the data paths.

We tried to cut the requirement at its cause, and neither change was kept:

- A shorter tree in the macro. Building the tree with buffers up to 400 or
  600 um apart, or with sink clusters up to 120 um wide, gave mean insertion
  delays of 1.94 to 2.26 ns at slow after the tree, against 1.95 ns as built.
- Port registers on an earlier branch. Hanging the 157 registers behind the
  sample, chain, epoch and scan inputs 0.35 ns ahead of the mean lowered the
  hold requirement at ``smp_i[0]`` from 1.06 to 0.84 ns at slow, but only
  cut the ring by 80 cells (7%), because the fast corner and the other inputs
  still needed the same number of cells. The routed macro then had a skew of
  0.91 ns over its flip-flops, over the specified 0.6 ns, and port registers
  0.67 ns ahead of the mean, over the 0.5 ns that sign-off allows.

Timing budgets at the boundary
------------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the macro
   * - ``smp_*``
     - 2.9 ns input delay
   * - ``out_*``
     - 3.3 ns output delay
   * - ``cfg_*``, ``epoch_*``
     - 4.65 ns in the macro's own constraints, so that the macro's inside path
       is at most 2.4 ns on each side. Two abutted instances then fit one
       period between their registers.
   * - ``scan_in``, ``scan_out`` in shift
     - 16 ns each way of the 40 ns shift period

Latency
-------

A sample at the input pins leaves the output pins 6L + 16 clocks later
through the reference tap (element 0's tap 0 at TAPS 2), for any setting of
L from 32 to 255. The correlators can time-stamp on that figure, which is the
same at every TAPS value. ``doc/interface.rst`` gives the edge of each output.

Test
----

Full scan with eight chains, 5,543 scan flops (the reset synchronizer is left
out) and 18 lockup latches, one
wherever a chain passes from one clock branch to another. In shift mode
``scan_en`` and ``test_mode`` are high and ``core_clk`` runs at up to 25 MHz.
``test_mode`` also bypasses the reset synchronizer, so the tester controls the
reset. The clock gates have ``scan_en`` on their test enable, so every
register shifts.
