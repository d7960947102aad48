r06: first full sign-off of the macro
=====================================

The first full run of the sign-off command on the routed macro passed every
check but two, both in the configuration rather than the design:

- ``structure``: the configuration allowed ``scan_in`` as an unread input, but
  the final netlist reads every scan input once the chains are stitched, so
  the allowance matched nothing. It was removed.
- ``record``: no ``runs/signoff.csv`` existed yet. The second run wrote it
  with ``--record``.

The second run, on the same layout, gave SIGNOFF PASS (``signoff_stap.txt``
holds the report's lines). It took 20 minutes with eight cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (func, slow)
     - +0.584 ns
   * - Hold slack (func, fast)
     - +0.085 ns
   * - Clock latency, skew (slow)
     - 1.673 ns, 0.131 ns
   * - Clock slew at typical
     - 51.5 ps
   * - Port skew
     - 0.079 ns
   * - Power (workload, typical)
     - 76.3 mW, of which 16.7 mW clock
   * - Static IR drop
     - 0.07% (0.79 mV), fed over the TopMetal1 pins
   * - Utilization after routing
     - 61.0%
   * - Wire length
     - 2,697 mm, none on Metal1
   * - Synthesized cells
     - 51,518

Notes from the run that limit what it says:

- The IR drop is fed over all the macro's TopMetal1 pins, as the pair's grid
  feeds them, so it covers the macro's own grid only.
- 500 of 19,848 compare points of the RTL check (the squarers' product bits)
  rest on 20,000 random cycles and are not proved.
- The SRAMs are black boxes in DRC and LVS.
- The RTL and the gate simulations compare function mode only; the scan
  chains are checked by ``make scan-flush``.
