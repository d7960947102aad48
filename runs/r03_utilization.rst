r03: utilization counted with the SRAMs
=======================================

The plan sizes the core from the cells and the SRAMs at 53%, and r02 had
counted the cells alone over the core less the SRAMs, which gave a smaller
core at about 59% in the plan's terms. The floorplan now takes
(cells + SRAMs) / 0.53 with a 4:1 outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Core (um)
     - 2536.3 x 635.0
     - 2689.4 x 672.8
   * - Die (um)
     - 2545.9 x 650.2
     - 2699.0 x 688.0
   * - Utilization, cells and SRAMs over the core
     - 0.595
     - 0.530
   * - Centre column (um)
     - 436.8
     - 436.8
   * - Setup WNS
     - +0.675 ns
     - +0.602 ns
   * - Worst hold (ideal clocks)
     - -0.312 ns
     - -0.202 ns

The worst setup paths are now the detectors' floor update
(``floor_shift`` to ``floor[31]``, +0.60 ns), the solver's energy sum
(+0.61 ns) and the combiner's second adder stage (+0.65 ns). The floorplan
check passes 50 of 50 items. The congestion map shows a horizontal band of
lane-to-centre wiring at mid-height, at up to about 95%.
