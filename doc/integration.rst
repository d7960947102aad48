Integration notes
=================

``stap`` is delivered as a hard macro of 2699.04 x 687.96 um, and the chip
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

The timing models agree with the extracted netlist within 2.1 ps at every
corner (``make check-views``). The fast corner's standard cells are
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

- ``core_clk`` drives the macro's own tree. The insertion delay over the
  flip-flops is about 1.7 ns at the slow corner and 0.7 ns at the fast one,
  with a skew of about 0.15 ns. The timing models carry it in their arcs.
- Because of that latency, an input's hold requirement at the macro pin is
  about 1.1 ns at the slow corner (``smp_valid``) against the clock pin, and
  its setup requirement is negative. A driver clocked from the same trunk with
  a similar latency meets it. In ``stap_pair``, whose port budgets count from
  its clock port, the ring carries hold delay cells for it.
- ``core_rst_n`` is asynchronous to the clock on assertion. Its release passes
  a two-flop synchronizer in each macro, so the chip may release the two
  instances from one net.
- ``cfg_id`` is a static strap, tied at the chip top (1 for ``u_l1``, 2 for
  ``u_l5`` in ``stap_pair``).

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
through the reference tap (element 0's tap 1 at TAPS 3), for any setting of
L from 32 to 255. The correlators can time-stamp on that figure, which is the
same at every TAPS value. ``doc/interface.rst`` gives the edge of each output.

Test
----

Full scan with eight chains, about 6,350 scan flops, with a lockup latch
wherever a chain passes from one clock branch to another. In shift mode
``scan_en`` and ``test_mode`` are high and ``core_clk`` runs at up to 25 MHz.
``test_mode`` also bypasses the reset synchronizer, so the tester controls the
reset. The clock gates have ``scan_en`` on their test enable, so every
register shifts.
