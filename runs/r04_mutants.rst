r04: mutation runs
==================

The first mutation run caught 25 of 30 mutants over all modules (the bar is
26) and 17 of 20 in control logic. The survivors showed what the bench did
not reach:

- the rounding bit of the gradient shift and the negative saturation value of
  the accumulators (small steps and saturating weights were never run);
- the rounding bit of the floor update (the floor was not read during the
  fill, where its shift is 2);
- the threshold copy at the slot boundary (no THRESH write landed inside a
  slot);
- the detection register held between slots (no sample crossed the floor
  while it moved fast);
- the lane's write strobe (no pulse followed the last PULSE_COUNT clear).

Three cases were extended: ``smoke`` detects across the fast fill floor,
``adaptation_readback`` steps MU_SHIFT through 3, 9, 6, 0, 1 and 4 so that
rounding and saturation move the weights, and ``chain_corners`` reads the
floor during the fill, writes THRESH around a take edge and ends on a
pulse-count clear followed by pulses.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All modules (bar 26 of 30)
     - 25
     - 28
   * - Control logic (bar 14 of 20)
     - 17
     - 20

Two mutants survive and no input reaches them:

- ``stap_mask.sv``: element 1's mask bits written while it is disabled. Those
  words are read only after the element is enabled again, and by then the fill
  (L + TAPS samples) has rewritten every word that a read can address.
- ``stap_solver.sv``: ``even_c6`` without reset. It gates only the load of the
  error and step registers, and every committed update reloads them in slots
  where the solver clock runs, before they are used.
