r19: trial of the 165 MHz grade on release 1.2's placement
===========================================================

Before any RTL or floorplan change for the 165 MHz grade, we rebuilt the clock
tree of release 1.2's placed database (release 1.1's placement, on which the
ECO was made) at 6.0606 ns and timed the macro and the pair from it. The
constraints were the grade's first ones: the period, the reset bound at half a
period, and the chain and epoch ports at 2.6 ns outside on the input side and
4.4 ns on the output side. The figures below are at the slow corner from the
extracted netlist of the views, which adds the technology's via resistance as
sign-off does, and from the pair laid out on those views.

Tree
----

With release 1.1's tree script at 6.0606 ns the mean insertion was 2.09 ns at
the tree's estimate, depth 9 to 11. Almost every flip-flop passes two gates
(a lane or solver gate, then a bank gate of synthesis). The lane gates stood
beside their delay-line SRAMs at the south edge, so the trunk ran south first
and each lane's subtree climbed back over 500 um of rows. Options of the tree
builder alone did not help:

.. list-table::
   :header-rows: 1

   * - Tree (estimate after the tree)
     - Mean insertion (ns)
     - Skew (ns)
     - Depth
   * - release 1.1's settings
     - 2.09
     - 0.44
     - 9 to 11
   * - clusters of 100 um, buffers 300 um apart
     - 2.64
     - 0.28
     - 9 to 11
   * - buffers 500 um apart
     - 2.15
     - 0.30
     - 9 to 11
   * - a non-default rule on every level
     - 2.09
     - 0.44
     - 9 to 11
   * - skew bounded at 0.3 or 0.55 ns
     - 2.41
     - 0.39
     - 9 to 11
   * - insertion delays of sinks ignored
     - 2.24
     - 1.78
     - 4 to 13
   * - lane gates at the centroid of their loads
     - 1.77
     - 0.36
     - 6 to 8

Moving each lane gate to the centroid of the cells that it clocks took three
levels off, and the SRAMs still hang on their lane's subtree with a lead of
0.71 to 0.79 ns. The routed trial used that tree.

Budget table
------------

.. list-table::
   :header-rows: 1

   * - Item (slow corner)
     - Trial r19
     - What the grade needs
   * - Pair trunk, clock port to the macros' clock pins
     - 0.42 ns
     - fixed by the pins
   * - Macro mean insertion, alone (min, max)
     - 1.785 ns (1.549, 1.964), skew 0.415 ns
     - about 1.6 ns, insertion at most 2.7 ns, skew at most 0.6 ns
   * - Macro mean insertion in the pair, from the pair's clock port
     - 2.025 ns
     -
   * - Port registers from the mean
     - inputs -0.08 to +0.06 ns, outputs -0.08 to +0.02 ns
     - within 0.5 ns; outputs about 0.3 to 0.45 ns early
   * - ``out_*`` register to pin, clock to output included
     - 1.087 ns (``out_q[12]``)
     - about 0.65 ns
   * - ``scan_out`` register to pin
     - 1.304 ns (``scan_out[2]``)
     - about 0.65 ns
   * - ``cfg_out``, ``epoch_out`` register to pin
     - 0.988, 1.021 ns
     - 1.44 ns less the register's offset
   * - ``cfg_in``, ``epoch_in`` pin to register
     - 1.445, 0.826 ns
     - 3.24 ns
   * - ``smp_*`` pin to register
     - 0.889 ns
     - 2.84 ns
   * - SRAM clock arrival
     - 1.00 to 1.08 ns, lead 0.70 to 0.79 ns
     - lead at least about 0.6 ns for the SRAMs' input hold
   * - Worst register to register, by unit
     - lane +0.340 (SRAM read), clock gate enables +0.497, combiner +0.540,
       solver +0.722, configuration +0.729, mask +0.737, mask line +0.765,
       slot +0.826 ns
     - 0 or more
   * - Pair setup from its clock port, by port group
     - ``l*_out_*`` -0.668, ``l*_scan_out*`` -0.841, ``cfg_out`` +0.162,
       ``epoch_out`` +0.099, samples +0.546, ``cfg_in`` +0.795, ``epoch_in``
       +1.431, across the abutment +2.676 ns
     - 0 or more

The model-based timing of the pair (its layout on the trial's views) agreed
with the flat timing within 16 ps (-0.857 against -0.841 ns).

Reading
-------

The macro itself meets 6.0606 ns with the trial tree. Its worst path is an
SRAM read into its register (+0.34 ns), then the gate enables and the
combiner's adders. The pair does not meet: an output leaves the pair's clock
port after 0.42 ns of trunk, 1.77 ns of insertion and 1.09 ns from register to
pin, 3.23 ns against 2.54 ns. The chain and epoch outputs meet with 0.1 to
0.16 ns, because the grade's constraints already hold their inside to 1.44 ns.

For ``l*_out_*``: 2.54 = 0.42 + (mean - early) + register to pin. With the
output registers at their pins, register to pin is about 0.65 ns, and with a
mean of 1.785 ns they must be clocked at least 0.32 ns early. At 0.45 ns early
the slack is about +0.13 ns, still inside sign-off's 0.5 ns rule for port
registers. The same holds for ``l*_scan_out*`` with the last flop of each
chain at its pin. A lower mean is the other lever, and each 0.1 ns of it is
worth as much as 0.1 ns of early clock.

What we take into the grade's flow:

- lane gates at the centroid of their loads;
- output registers, and the last flop of each scan chain, placed at their
  pins and clocked early by about 0.45 ns;
- the chain and epoch pass registers at the east edge;
- flat timing of the pair on the pair's own layout, from the pair's clock
  port as sign-off reads it.

Not done in this trial: hold at the fast corner of the pair with its ring's
hold cells (the trial's pair had +0.26 ns, with the synthesized ring), the
typical and fast corners of the flat timing, and any sign-off run.
