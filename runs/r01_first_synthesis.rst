r01: first synthesis at each TAPS value
=======================================

The full RTL was synthesized at the slow corner with the LEFs' wire values, at
7.2727 ns, with every register kept under its own name. The specification
estimates about 31,000 cells and asks for the TAPS value that comes nearest.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Estimated slack (ns)
   * - 2
     - 47,046
     - 5,506
     - 885,173
     - +0.21
   * - 3
     - 51,523
     - 6,354
     - 958,070
     - +0.16
   * - 4
     - 55,201
     - 7,102
     - 1,022,390
     - +0.20

No TAPS value comes near 31,000 cells. Each lane synthesizes to about 11,000
cells at TAPS 3, against 5,500 in the plan's estimate. The difference is in
the registers (6,354 against about 3,000): each lane holds a history of
TAPS + 2 entries with their powers and flags, 26-bit accumulators and the
pending updates, the three-stage multiplier and the slot settings. Every
register of the RTL is kept, so the netlist and the RTL checks see the same
registers, which costs about 5% in cells. Going to TAPS 2 would save 9% and
drop a tap of the specified function, so the build stays at the planned
TAPS 3. The locked size limit (62,000 planned cells, 1.5 times allowed) holds.

The worst estimated paths ran through the lane multiplier's last stage into
the partial sum and through the solver's energy sum.
