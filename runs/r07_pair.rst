r07: the abutted pair
=====================

The pair places ``u_l1`` and ``u_l5`` end to end inside a ring 24 um wide on
the west and east and 26.46 um on the north and south, for a die of
5446.08 x 740.88 um. ``u_l5`` starts exactly where ``u_l1`` ends, so the chain
and epoch pins touch. The pair's grid runs TopMetal2 straps over the whole
die, which reach the macros' TopMetal1 pins by vias alone. One trunk from the
north edge, midway between the two clock pins, feeds both macros with 1 ps of
skew between them.

.. list-table:: Layout of the pair
   :header-rows: 1

   * - Figure
     - Value
   * - Port buffers
     - 381
   * - Tie cells
     - 8 (each macro's ``cfg_id`` has its own)
   * - Antenna diodes beside macro pins
     - 386
   * - Hold delay cells
     - 998
   * - Setup slack, slow / fast
     - +0.268 / +2.348 ns (flow, extracted)
   * - Hold slack, slow / fast
     - +0.622 / +0.251 ns
   * - Chain link between the macros, setup slow / hold fast
     - +3.63 / +0.60 ns
   * - Global-route overflow, router violations
     - 0, 0

The hold delay cells follow from the budgets: the pair has no registers of its
own, so its port budgets count from its clock port, while the macros'
registers see the clock about 2 ns later at the slow corner. Each input then
has to be held about 1.1 to 1.75 ns at the macro pin. A chip driver clocked
from the same trunk would meet that without the cells.

The first full sign-off of the pair failed three checks:

- ``parasitics``: the 42 chain and epoch nets that connect by touching pins
  had no wire, so extraction left them bare. The route stage now draws a
  0.72 um Metal3 segment inside each pair of pins, which adds no metal.
- ``crossings``: the configuration named the reset crossing with the
  synchronizer scheme, but at the pair the raw reset goes to the macros' pins,
  whose synchronizers the macro's own sign-off checks. It is now listed as
  ``other`` with that reason.
- ``mutants``: the pair's bench had only two short cases and caught 21 of 30
  mutants drawn over both macros' logic. The pair got cases that exercise
  both instances as the macro's cases do.

Flat timing of the pair from the macro's netlist and parasitics
(``make flat-pair``) agrees with the timing from the models: setup +0.536 ns at
slow inside the block and +3.64 ns across the abutment, hold +0.086 ns at fast.

After these changes the pair's second full run gave SIGNOFF PASS
(``signoff_stap_pair.txt``), timed from the macro's Liberty views, in 13
minutes with eight cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (func, slow)
     - +0.254 ns
   * - Hold slack (func, fast)
     - +0.232 ns
   * - Power on the workload (both macros)
     - 154.5 mW
   * - Static IR drop of the pair's own grid
     - 0.05%
   * - Mutants caught (pair bench)
     - 29 of 30, 20 of 20 in control logic
