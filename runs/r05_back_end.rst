r05: clock tree, routing and the wire values
============================================

The back end took the r03 placement through the clock tree, global and
detailed routing, fill and the GDS merge. Three findings decided its shape.

SRAM clock lead
---------------

With the lane clock gates left where the placer put them, near the centre,
the tree builder balanced the SRAM clock pins with the flip-flops' branches
and the SRAMs led by only 0.46 to 0.51 ns at the slow corner, against about
0.75 ns wanted for their input hold. Each lane gate is now fixed one halo above
its SRAM's clock pin, the SRAM clock pins are taken off before the tree is
built, and each is then hung on the tap of its own branch that comes nearest
a 0.75 ns lead.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane gates
     - SRAM lead, slow (ns)
     - Flip-flop skew, slow (ns)
   * - b1
     - where placed
     - 0.46 to 0.51
     - 0.047
   * - b2
     - above the SRAM clock pins
     - 0.70 to 0.83
     - 0.124

Routing layers
--------------

A trial with Metal1 open to signals routed clean but put 80 mm of signal
wire on Metal1. The plan keeps Metal1 to rails and pins, so signals route on
Metal2 to Metal5.

Wire values
-----------

The first sign-off slack check on the routed block passed with only
+0.011 ns of setup slack, against +0.471 ns in the flow's own final report.
The worst path ran from ``u_config.addr_q[7]`` to ``cfg_out_data[3]`` through
gates driving 80 to 86 fF on long Metal5 wires, with slews of 1.1 to 1.5 ns.
Sign-off extracts with the platform's IHP rules and takes the capacitance 1.12
times at the slow corner. The flow had estimated with the platform's layer
values, whose Metal5 capacitance is 1.7 times below this block's extraction
(the worst net had 35 fF at global route and 91 fF extracted). A fit over
21,822 nets longer than 20 um gave the layer values that the back end now uses,
scaled per corner as sign-off scales them.

.. list-table::
   :header-rows: 1

   * - Layer (fF/um, nominal)
     - Platform
     - Fitted
   * - Metal2
     - 0.169
     - 0.135
   * - Metal3
     - 0.183
     - 0.173
   * - Metal4
     - 0.166
     - 0.120
   * - Metal5
     - 0.086
     - 0.147

.. list-table:: Results
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Worst hold (ns)
     - Other
   * - clock tree
     - +0.415
     - +0.100 (fast)
     - skew 0.124 slow, 0.088 fast
   * - global route
     - +0.243
     - +0.101 (fast)
     - overflow 0
   * - detailed route
     -
     -
     - 345 violations to 0 in five passes
   * - final, extracted
     - +0.554
     - +0.083 (fast)
     - DRC 0, antennas 0, 57,056 cells, 877,584 um2
   * - sign-off slack check
     - +0.584
     - +0.085 (fast)
     - clock latency 1.673 ns, skew 0.131 ns

A repair margin of 0.15 ns at global route is kept: without it the final
slack was 0.1 ns worse (r4 of the back-end log). The whole back end takes
under a minute.

Not checked in these runs: DRC by the kit's deck, LVS and IR drop, which the
full sign-off run (r06) covers.
