r02: first placement
====================

The first full placement used a core sized from the cell area alone (2536 by
635 um) with the SRAM row along the south edge and 100 um channels beside the
mask SRAM.

The placer mixed lanes 0 and 1 into each other's columns, so the long wires
from each lane to its own SRAM and to the centre doubled. Region fences were
tried, but a region in the placer is closed to all other cells, and clock and
repair buffers would have had no place to go. The fix was a stage that labels
cells by lane (from the register names, then from their neighbours), spreads
them into their columns and re-places incrementally, followed by a setup
repair. Moving the cells cost the chain read path 0.67 ns until the repair
ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS
     - +0.675 ns, 0
   * - Worst hold (ideal clocks)
     - -0.312 ns, only at SRAM data and address pins
   * - Recovery slack of the reset
     - +1.63 ns
   * - Routability estimate
     - peak 95%, nothing over 100%
   * - Scan flops
     - 6,352 in eight chains

Worst setup paths ran from ``u_solver.energy_pair`` to ``energy_sum``, from
the lane multiplier's ``prod_conj`` to ``psum_q`` and from ``cfg_in_valid``
to ``u_config.cfg_out_data``. The hold misses are expected with ideal clocks,
since the SRAM inputs need about 0.9 ns of hold and are to be clocked early by
the tree.

Not checked in this run: clock tree, routing, IR drop.
