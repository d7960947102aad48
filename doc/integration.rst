Integration notes
=================

``stap`` is delivered as a hard macro of 2596.32 x 665.28 um, built at
TAPS 2, and the chip places two of them end to end as ``stap_pair``. Release
1.1 keeps release 1.0's outline, pins and blockages, so a chip built on 1.0
takes it unchanged. Only the antenna figures of the abstract's pins changed,
with the wiring behind them. Release 1.2 is a functional ECO on release 1.1's
routed layout and keeps the same abstract. Release 2.0, the 165 MHz grade, is
a new layout of release 1.2's function on that abstract, and release 2.1
changes one rule of the pulse detector by a metal-only ECO on release 2.0's
layout. This note gives what the chip needs to place, power, clock and time
the macro. The ports and the register map are in the Equuleus-STAP
interface.

Release 2.1
-----------

Release 2.1 mends the pulse detector's held floor. In releases 1.0 to 2.0 a
steady interferer that starts after an element's fill with a power over
THRESH times its floor keeps that element blanked and the solver frozen for
good. In release 2.1 a run of held-floor samples that reaches its fifth tick
gives the floor the fast shift for 256 samples, so the interferer is passed
to the solver within a bound that the settings give (Equuleus-STAP
implementation plan, Pulse detector, Release 2.1). Shorter runs, and so every
pulse, blank as in release 2.0. The ports, register map, latency, clock
period and port budgets are release 2.0's.

Release 2.1 is a metal-only ECO on release 2.0's routed macro. Spare cells
of release 2.0 are rewired in metal, and no cell is added, removed, moved or
resized. The fill, the outline, the pins and the supply grid on TopMetal1
and TopVia1 are kept. What this means for the chip:

- A chip that has taken release 2.0's base layers takes release 2.1 with new
  metal and via masks only, TopMetal1 and TopVia1 unchanged.
- The abstract is unchanged. ``make eco-abstract`` holds release 2.1's LEF to
  release 1.0's 241 pins and 548 shapes, as for release 2.0.
- The netlist, parasitics, timing models and resolved constraints must be
  taken from release 2.1's hand-off (``make eco-handoff``), because the
  spare flops that the ECO uses are new sinks of the clock tree and every
  touched net was routed again. Release 2.0's views do not describe this
  layout.
- The used spare flops are stitched into the scan chains of their lane, so
  the chains are longer than release 2.0's. Test patterns must be generated
  from release 2.1's netlist. The unused spares stay in reset with every
  input tied low.
- The pair's netlist, placement and wires are release 2.0's pair as it
  stands. Only its GDS differs, since it is merged with release 2.1's macro,
  and it is timed from release 2.1's models.

Host workaround for releases 1.0 to 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A held floor shows at the ports as ``out_blank`` set for far longer than a
pulse's blanking, with the element's FLOOR_HI and FLOOR_LO unchanged from
one read to the next. The host can release it by a write of LOOKAHEAD with
the value in force. Any LOOKAHEAD write clears every element's fill counter,
so every floor takes the fast shift again during the fill and reaches the
interferer's power before the element's samples enter. Writing the value in
force keeps L, and with it the latency. The weights are kept.

The outputs after the write are blanked for the fill, L + TAPS - 1 outputs in
releases 1.2 and 2.0 and L + 2 TAPS - 2 in releases 1.0 and 1.1. A detection
near the restart adds its post-guard. Run r25 plays the case on release
2.0's model and RTL. The write at sample 3000, with L 128 and TAPS 2, gave
the first clean output at 3134, and the solver committed updates again.

ELEM_EN cannot restart element 0. A write of ELEM_EN with bit 0 clear is
ignored as a whole and sets STATUS bit 1, so element 0 is never disabled and
enabled again. Elements 1 to 3 can be restarted alone, at the cost of their
own fill, by two writes that keep bit 0 set, the first clearing their bits
and the second setting them. The two writes must reach different slots,
because a disable and an enable between the same two slots do nothing. When
element 0 holds its floor, only the LOOKAHEAD write releases it.

Release 2.1's figures
~~~~~~~~~~~~~~~~~~~~~

Sign-off's record run r27 gave SIGNOFF PASS on ``stap_165_eco`` and
``stap_pair_165_eco``. The figures that integration needs are release
2.0's within a few picoseconds, but for the macro's setup margin:

- setup +0.188 ns at slow (release 2.0: +0.438), on the lanes' floor
  adders, which stay inside the macro;
- hold +0.008 ns at fast, skew 0.598 ns, mean insertion 1.900 ns at slow;
- the output registers 0.106 to 0.365 ns ahead of the mean arrival at slow,
  as in release 2.0, and the pair's setup +0.021 ns and hold +0.115 ns from
  release 2.1's models;
- 47.02 mW on the workload at typical, and 96.37 mW for the pair;
- the changed masks Metal1 to Metal5 and Via1 to Via4.

Release 2.0
-----------

Release 2.0 is the 165 MHz grade. It runs ``core_clk`` at 6.0606 ns and takes
a sample every six clocks, so each element may deliver up to 27.5 Msps. The
function and the latency are release 1.2's, with K = 16 clocks through the
reference tap at TAPS 2, 3 and 4, so an output leaves the pins 6L + 16 clocks
after its sample. The layout is new, built by the flow from release 1.2's
function, and keeps release 1.0's outline, pins, layers and blockages. It is
signed off at two levels, ``stap_165`` and ``stap_pair_165``, and its power
goal on the sign-off bench's workload is 48.5 mW.

The sections after Release 1.2 give release 1.1's figures at 137.5 MHz (run
r17). Where the grade differs, this section gives what holds for it, and the
README's Release 2.0 section gives its final figures.

Abstract
~~~~~~~~

The abstract is release 1.0's. ``make check-abstract`` holds the grade's LEF
to release 1.0's 241 pins and 548 shapes, in name, direction, layer, place and
size, and it runs among the checks of ``make signoff``. A chip built on a 1.x
abstract places release 2.0 as it is, and only its timing changes.

Budgets at the ports
~~~~~~~~~~~~~~~~~~~~

The budgets at the ports are the specification's, as in release 1.x. They
are given outside the macro, as input or output delay against the mean clock
arrival at the macro's flip-flops, with a minimum of 0 ns. The function period is 6.0606 ns and the shift period 40 ns,
with 0.22 ns of setup and 0.05 ns of hold uncertainty in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Function (ns)
     - Shift (ns)
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - 2.9 in
     - 2.9 in
   * - ``out_valid``, ``out_i``, ``out_q``, ``out_blank``
     - 3.3 out
     - 3.3 out
   * - ``cfg_*``, ``epoch_*``
     - 2.6 in and out
     - 2.6 in and out
   * - ``scan_in``
     - 2.9 in
     - 16 in
   * - ``scan_out``
     - 3.3 out
     - 16 out
   * - ``core_rst_n``
     - 3.0 to the synchronizer, no hold check
     - 20 to every register, no hold check
   * - ``cfg_id``
     - 6.0, no hold check
     - 7.0, no hold check

The chain and epoch ports keep the specification's 2.6 ns each way for the
chip. Inside, the macro splits the period unequally, since two abutted
instances must fit their chain path into one period. The inputs have 3.24 ns
from the pin to the pass register. The outputs are held to 0.92 ns after the
mean clock arrival, 4.9 ns outside, which is what the pair's budget at its
east edge leaves after its trunk and the macro's insertion. Release 1.x held
both sides to 4.65 ns.

Clock
~~~~~

The targets over the flip-flops are unchanged, an insertion delay of at most
2.7 ns and a skew of at most 0.6 ns at every corner. Run r23 gives a mean
insertion of 1.899, 1.205 and 0.804 ns at the slow, typical and fast corners,
with a skew of 0.597, 0.392 and 0.267 ns, from the macro's clock pin with the
specified driver. The timing models carry the insertion, the early output
clocks among it, in their arcs. The SRAMs still take their clock about
0.75 ns ahead of the mean.

In ``stap_pair`` the clock port drives one size-16 buffer for each instance,
beside the port, and each buffer drives one wire along the north ring to its
instance's clock pin: 0.30 ns at slow and 0.13 ns at fast from the pair's
port to both pins, within 1 ps of each other (run r23). A chip that feeds the
pair from its own trunk should give the pair's port an edge at least as
sharp as the specified size-2 driver gives it, since the pair's outputs were
closed with about 0.02 ns to spare at slow.

Early output registers
~~~~~~~~~~~~~~~~~~~~~~

The registers that drive ``out_*``, ``scan_out``, ``cfg_out_*`` and
``epoch_out*`` stand at their pins and are clocked ahead of the macro's mean
clock arrival, by 0.11 to 0.37 ns at the slow corner in run r23. The pair's
outputs need that lead to meet their budget from the pair's own clock port.
In release 1.x these registers sat near the mean and far from their pins, so
their outputs changed much later after the clock edge than they do now.

For the chip's hold on these outputs the macro gives the rule that sign-off
checks at every corner in both modes, ``-min 0.0`` against the mean clock
arrival. An output that passes it changes no earlier than the macro's mean
clock arrival plus the 0.05 ns hold uncertainty, and run r23 meets it with a
few picoseconds to spare at the fast corner. A register on the chip that
takes ``out_*`` meets hold without delay cells only where its clock arrival
plus its hold time stays below that. The chip should time these paths from
the grade's models and not from release 1.x's margins.

Releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~

The mainline no longer builds releases 1.1 and 1.2. Each is rebuilt from its
own commit in a tree of its own under ``build/releases``:

.. list-table::
   :header-rows: 1

   * - Target
     - Commit
     - What it does
   * - ``make release-1.1-rebuild``
     - 6045cc0
     - builds release 1.1's final DEF and checks it against
       ``releases/release_1_1_final_def.sha256``
   * - ``make release-1.2-rebuild``
     - 3dc5084
     - rebuilds release 1.1's base, applies the ECO and checks the final
       DEF against ``releases/release_1_2_final_def.sha256``
   * - ``make signoff-1.1``, ``make signoff-1.2``
     - as above
     - the release's own ``make signoff`` in its tree, after the rebuild
   * - ``make release-1.1``, ``make release-1.2``
     - as above
     - the release's own ``make release`` in its tree, after the rebuild

Both rebuilds matched their checksums in run r20. The releases' own sign-off
and release runs were not repeated there, and their last runs are r17 and
r18.

Open for release 2.0
~~~~~~~~~~~~~~~~~~~~

- Sign-off lists no miss (run r23). The early output registers meet the
  pair's setup and the macro's output hold with a few hundredths to spare,
  and the skew over every flip-flop is 0.597 ns against 0.6 (Equuleus-STAP
  implementation plan, Budgets, Output budget). A chip should time the pair
  from its own models and clock edge, not from these margins.

Release 1.2
-----------

Release 1.2 changes what ``out_blank`` and the solver's freeze do after a
clear, and nothing else at the ports. Its layout is release 1.1's routed
database with a patch of the mask line and 94 clusters of spare cells added
(Equuleus-STAP implementation plan, Release 1.2 ECO). The outline, pins,
placement, clock tree and scan chains are release 1.1's.

.. list-table:: After a clear in slot c, with no detection near unless stated
   :header-rows: 1

   * - Case
     - Release 1.1
     - Release 1.2
   * - First output with ``out_blank`` clear, and first slot with the solver
       free, after a LOOKAHEAD write or a re-enable
     - c + L + 2 TAPS - 2
     - c + L + TAPS - 1
   * - A detection first seen at sample m, 1 to Pe - 1 samples after the
       clear
     - no sample before m is blanked by the pre-guard
     - every output that carries a sample from c to m is blanked

After a reset or an element's first enable the detector's floor starts at
zero, so sample c is a detection whenever its power is nonzero. The first
clean output is then c + L + POST_GUARD + TAPS, and the solver is free from
slot c + L + max(POST_GUARD, FREEZE_GUARD) + TAPS. At L 32 and the reset
values these are c + 38 and c + 50, as in release 1.1. A later sample that is
detected while the floor settles moves both later. The Equuleus-STAP interface
gives these rules in Where requests meet.

The abstract is unchanged. Release 1.2's own ``make eco-abstract``, a target
of its commit 3dc5084, held the ECO'd LEF to release 1.0's 241 pins and 548
shapes, in name, direction, layer, place and size, and it passed on the ECO'd
views (run r18). A chip built on the 1.0 or
1.1 abstract therefore takes release 1.2 as it is.

The netlist, parasitics and timing models are rebuilt from the ECO'd layout
by the same writer, constraints and checks as release 1.1's. The power,
clock, timing, scan and ring figures in the sections below are release 1.1's
(run r17), and run r18 records release 1.2's. The 94 spare flops are held in
reset with every input tied low, clock included, so they are no sinks of the
clock tree. A later fix that uses the spares needs new metal masks only.

Hand-off views
--------------

``make eco-handoff`` builds the views of release 2.1's ECO'd layout and
collects them in ``build/handoff`` with a list of their SHA-256 sums
(``SHA256SUMS``): the GDS, LEF, netlist, Liberty and SPEF at three corners,
the resolved constraints of both modes and the pair's GDS. ``make release``
runs it and then the release runs of ``stap_165_eco`` and
``stap_pair_165_eco``. ``make handoff`` still builds the same views of the
mainline's own layout, release 2.0's.

Release 1.2's views were built by the ``make release`` of its own commit,
from the ECO'd layout (``make eco-handoff`` there), and were checked through
that commit's ``make eco-checks``, with ``make eco-abstract``,
``make eco-equiv`` (against the patched RTL) and ``make eco-scan-flush`` in
place of ``make check-abstract``, ``make equiv-final`` and
``make scan-flush``. On the mainline ``make release-1.2`` runs that
release's own ``make release`` again in its tree (Release 2.0, Releases 1.1
and 1.2). The table gives how each view is made and checked on the mainline.

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - Checked by
   * - ``stap.gds``
     - the merge of the routed DEF with the kit's cell and SRAM layouts
     - sign-off's drc, lvs and antenna checks at ``stap_165``
   * - ``stap.lef``
     - the layout tool's abstract writer on the routed database, every layer
       that the macro uses blocked, antenna values on every pin
     - ``make check-abstract``, which also holds every pin shape to release
       1.0's table in ``tests/abstract``, and the pair's layout and sign-off,
       which place and route against it
   * - ``stap_slow.lib``, ``stap_typ.lib``, ``stap_fast.lib``
     - the timing-model writer, one corner loaded in each session, from
       ``constraints/stap_views.sdc`` (no driving cell, no uncertainty) with
       the extracted parasitics, so that the clock insertion is in every arc
     - ``make check-views`` (every boundary arc against the extracted netlist
       within 50 ps), and the pair's sign-off at every corner
   * - ``stap.v``
     - the routed database, fill cells left out
     - ``make equiv-final`` (every compare point proved against the RTL),
       ``make scan-flush``
   * - ``stap_slow.spef``, ``stap_typ.spef``, ``stap_fast.spef``
     - extraction with the platform's rules and the technology LEF's via
       resistances, capacitance scaled 1.12, 1.0 and 0.88 as sign-off does
     - ``make check-views`` and ``make clock-report``, which time the netlist
       with them
   * - ``stap_func.sdc``, ``stap_shift.sdc``
     - ``constraints/stap_func.sdc`` and ``constraints/stap_shift.sdc`` as
       they resolve on the routed macro at the slow corner, with the
       reference pin of each port budget written out
     - not checked as written; sign-off times the macro from the
       source files, which these only resolve
   * - ``stap_pair.gds``
     - the pair's routed DEF merged with the kit's layouts and the macro's
       GDS
     - sign-off's drc, lvs and antenna checks at ``stap_pair_165``

Release 1.1's models agree with the extracted netlist within 6.5 ps at slow,
5.8 ps at typical and 3.8 ps at fast (``make check-views``, run r17). The
fast corner's standard cells are characterized at -40 C and its SRAMs at
-55 C, and the model is labelled -40 C. The abstract has the layout's 239
signal pins where the layout has them and both supply pins on TopMetal1
(``make check-abstract``). Its 241 pins and 548 shapes, supply shapes included, are those of release
1.0, in name, direction, layer, place and size.

Placement and abutment
----------------------

- The macro is placed in R0 only. A mirrored copy would swap the chain's
  inputs and outputs or turn the sample pins away from the decimators.
- The chain and epoch inputs lie on the west edge and the outputs on the east
  edge, on Metal3, at the same heights. When ``u_l5`` abuts ``u_l1`` on the
  east, each output pin touches the input pin it drives, and no wire is
  needed between them. The pair's route stage still draws a 0.72 um Metal3
  segment inside each pair of touching pins, so that extraction annotates
  those nets. It adds no metal outside the pins.
- Sample pins, ``cfg_id`` and the test inputs are on the north edge on
  Metal4, each element's sample bits above the lane that takes them and the
  rest at the centre. The combined output lies on the south edge in the
  channels beside the mask SRAM, and each scan output in the SRAM channel of
  its chain, also on Metal4.
- The abstract blocks Metal1 to TopMetal1 over the whole macro, pins aside.
  TopMetal2 is free over the macro for the chip. No halo is needed at the
  abutment. Along the other edges the chip should keep standard-cell rows
  two sites (0.96 um) east and west and 1 um north and south away from the
  macro, because a row's outer rail would otherwise lie on the macro's edge.
  ``stap_pair`` cuts its rows so.

Power
-----

``VDD`` and ``VSS`` are pins on TopMetal1 straps, 2.2 um wide every 50.4 um.
The pair reaches them with TopMetal2 straps and vias only.

The specification allows 3% of static drop per rail over the whole chip, and
the drops of the levels add. We give 2.0% to the macro and 1.0% to the level
above. Sign-off measured 0.060% in the macro and 0.038% in the pair (run r17),
each fed over its own top straps, because no bump map of the chip exists yet.

Power on the sign-off bench's workload (``+case=workload``, the run that also
measures the throughput), at the typical corner, 1.2 V and 25 C, from sign-off's
power check (run r17, release 1.1, beside run r14, release 1.0):

.. list-table::
   :header-rows: 1

   * - Part
     - 1.1 (mW)
     - 1.0 (mW)
   * - Total of one macro
     - 36.7
     - 67.3
   * - Internal, switching, leakage
     - 25.2, 11.6, 0.011
     - 47.9, 19.4, 0.011
   * - Clock tree and gates
     - 12.0
     - 14.6
   * - Flip-flops and latches
     - 13.2
     - 35.4
   * - Combinational logic
     - 8.8
     - 14.4
   * - Five SRAMs
     - 2.8
     - 2.8
   * - ``stap_pair``, both macros and the ring
     - 75.5
     - 136.6

Release 1.1 gates the clock of every register bank by its enable (702 gates
of ``sg13g2_slgcp_1``), so the clock power follows the activity. A macro whose
elements or solver are disabled draws less again, and one held in reset or
with no samples arriving draws little beyond its free-running tree and gates.

The workload runs for 263.5 us: 6,000 samples on all four elements, one every
six cycles, with three interferers, ten pulses and the solver adapting, and a
new epoch word every cycle. Power at the slow corner was not computed.

Clock
-----

``core_clk`` drives the macro's own tree, with the five lane and solver gates
and 702 bank gates in it. The table gives the insertion delay from the clock
pin to the clock pins of the 5,566 flip-flops (the 5,564 scan flops and the
two of the reset synchronizer, with clock gates, lockup latches and SRAMs
left out) and their skew, the latest minus the earliest arrival, from the
extracted netlist with one corner loaded at a time and the function
constraints' 5% derates (``make clock-report``, run r17). The timing models
carry the insertion in their arcs.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
     - SRAM lead (ns)
   * - slow
     - 1.840
     - 2.002
     - 2.240
     - 0.400
     - 0.66 to 0.87
   * - typical
     - 1.169
     - 1.277
     - 1.420
     - 0.250
     - 0.42 to 0.56
   * - fast
     - 0.774
     - 0.856
     - 0.942
     - 0.168
     - 0.29 to 0.38

- The SRAMs take their clock ahead of the mean flip-flop arrival by the lead
  in the last column, which helps their read paths and their input hold.
- One trunk at the chip feeds both instances. Data cross between them only
  from ``u_l1``'s chain and epoch registers to ``u_l5``'s, so the trunk may
  deliver the clock to ``u_l5`` later than to ``u_l1`` by less than the
  hold slack of those paths, and earlier by less than their setup slack.
  Flat timing of the pair with both clock pins driven at once gives +0.501 ns
  of hold at fast and +3.693 ns of setup at slow on the 54 abutment paths
  (``make flat-pair``, run r17). We suggest a trunk skew of at most 0.25 ns
  between the two pins, which keeps half of the hold slack.
- Because of the insertion delay, an input's hold requirement at the macro
  pin is up to 1.40 ns at the slow corner and 0.58 ns at the fast one
  against the clock pin (``smp_*``, the largest entries of the models' hold
  tables, against 1.15 and 0.52 ns in release 1.0), and its setup
  requirement is negative.
  A driver clocked from the same trunk with a similar latency meets it. In
  ``stap_pair``, whose port budgets count from its clock port, the ring
  carries hold delay cells for it (see below).

Reset
-----

``core_rst_n`` is asserted asynchronously and clears every register of the
macro at once. Its release passes a two-flop synchronizer in each macro, so
the chip may release the two instances from one net without timing it to the
clock. Let R be the first rising edge of ``core_clk`` at which
``core_rst_n`` is sampled high. The macro leaves reset at edge R + 1, and
R + 2 is the first edge that takes a sample, a chain byte or an epoch word.
Until then ``smp_valid`` and chain bytes are ignored and every output is low.
``doc/interface.rst`` gives the rest (Reset).

The synchronized reset and ``scan_en`` reach the flip-flops through balanced
buffer trees, one subtree for each lane column and the centre at equal depth
and fanout 8 at most (``make tree-report``, run r17). The ``scan_en`` tree
also reaches the test enable of every clock gate:

.. list-table::
   :header-rows: 1

   * - Net
     - Buffer levels
     - Arrival spread slow / typ / fast (ns)
     - Recovery, removal slack at slow (ns)
   * - reset behind its synchronizer
     - 5
     - 1.05 / 0.68 / 0.46
     - 3.52, 2.23 (function)
   * - ``scan_en`` from its port
     - 6, the port buffer included
     - 0.48 / 0.34 / 0.25
     - none, held constant in each mode

``cfg_id`` is a static strap, tied at the chip top (1 for ``u_l1``, 2 for
``u_l5`` in ``stap_pair``). It must not change while the macro is out of
reset.

Hold cells in stap_pair
-----------------------

The pair has no registers of its own, so its input budgets count from its
clock port, with a minimum input delay of 0 ns. Behind the port the clock
passes the pair's trunk (0.40 ns at slow, 0.17 ns at fast in release 1.x;
0.30 and 0.13 ns in release 2.0) and the macro's own
tree before it reaches the capturing registers, so each input needs delay in
the ring to meet the hold requirement at the macro pin. Hold repair puts it in
as delay cells, four on most sample inputs. The fast corner binds, because
its requirement of 0.71 ns with the 0.1 ns margin needs four cells of 0.23 ns.
``make pair-ring-cost`` gives their cost (run r17, with release 1.0's run
r14 beside it):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.0
   * - Hold cells (delay cells and hold buffers)
     - 1,068
     - 1,088
   * - Their area (um2)
     - 17,244
     - 16,961
   * - Their power at slow, inputs toggling once in six cycles (mW)
     - 0.452 of the ring's 0.623
     - 0.447 of the ring's 0.613
   * - Delay that they add to an input path at slow, most and mean (ns)
     - 3.02, 2.61
     - 2.85, 2.52

The input paths keep 1.89 ns of setup slack at slow with them (2.15 ns in
release 1.0). The macro's mean insertion at slow grew from 1.84 to 2.00 ns
with the bank gates, and the longest delay in the ring grew with it, while
the count of cells stayed within 2% of release 1.0's. In a chip,
where the sample and chain drivers sit behind the same trunk with a similar
clock latency, most of these cells would not be needed. The requirement comes
from the way the pair's budgets are counted, not from the data paths.

We tried three changes at the cause in run r13, and none was kept:

- A shorter tree in the macro. Building the tree with buffers up to 400 or
  600 um apart, or with sink clusters up to 120 um wide, gave mean insertion
  delays of 1.94 to 2.26 ns at slow after the tree stage, against 1.95 ns
  for the tree as built at the same stage.
- Port registers on an earlier branch. Hanging the 157 registers behind the
  sample, chain, epoch and scan inputs 0.35 ns ahead of the mean lowered the
  hold requirement at ``smp_i[0]`` from 1.06 to 0.84 ns at slow after the tree
  stage, but only
  cut the ring by 80 cells (7%), because the fast corner and the other inputs
  still needed the same number of cells. The routed macro then had a skew of
  0.91 ns over its flip-flops, over the specified 0.6 ns, and port registers
  0.67 ns ahead of the mean, over the 0.5 ns that sign-off allows.
- Port registers scheduled 0.25 ns early by the tree builder. The ring fell
  to 1,005 hold cells, 16,230 um2 and 0.428 mW (8% less), while the macro's
  skew rose from 0.18 to 0.48 ns and its setup slack fell from +0.405 to
  +0.326 ns. The saving did not pay for the skew.

Timing budgets at the boundary
------------------------------

These are release 1.x's budgets at 137.5 MHz. Release 2.0's are given in its
own section above.

Budgets are given outside the macro, as input or output delay against the
mean clock arrival at the macro's flip-flops, with a minimum of 0 ns. The
function period is 7.2727 ns and the shift period 40 ns, with 0.22 ns of setup
and 0.05 ns of hold uncertainty in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Function (ns)
     - Shift (ns)
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - 2.9 in
     - 2.9 in
   * - ``out_valid``, ``out_i``, ``out_q``, ``out_blank``
     - 3.3 out
     - 3.3 out
   * - ``cfg_*``, ``epoch_*``
     - 4.65 in and out
     - 4.65 in and out
   * - ``scan_in``
     - 2.9 in
     - 16 in
   * - ``scan_out``
     - 3.3 out
     - 16 out
   * - ``core_rst_n``
     - 3.6 to the synchronizer, no hold check
     - 20 to every register, no hold check
   * - ``cfg_id``
     - 7.0, no hold check
     - 7.0, no hold check

The specification gives 2.6 ns each way on the chain and epoch ports. The
macro's own constraints set 4.65 ns there, so that its inside path is at most
2.4 ns on each side and two abutted instances fit one period between their
registers. In shift the neighbouring blocks keep their function timing, so the
function ports keep their budgets, and the tester reaches the scan ports
through the chip's pads and test multiplexers in 16 ns each way.

Latency
-------

A sample at the input pins leaves the output pins 6L + 16 clocks later
through the reference tap (element 0's tap 0 at TAPS 2), for any setting of
L from 32 to 255. The correlators can time-stamp on that figure, which is the
same at every TAPS value. ``doc/interface.rst`` gives the edge of each output.

Test
----

The macro has full scan: 5,564 scan flops in eight chains, with the reset
synchronizer left out. Each chain lies in one lane column or the centre and
is stitched by placement. A lockup latch sits wherever a chain passes from one
clock root (the free-running tree, a lane gate or the solver gate) to the
next, 20 in all. The bank gates below a root start no branch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Region
     - Flops
     - Lockup latches
   * - 0
     - lane 0
     - 999
     - 2
   * - 1, 2
     - lane 1
     - 597, 598
     - 2, 2
   * - 3, 4
     - centre
     - 528, 528
     - 3, 3
   * - 5, 6
     - lane 2
     - 634, 634
     - 3, 3
   * - 7
     - lane 3
     - 1,046
     - 2

- Chain n runs from ``scan_in[n]`` to ``scan_out[n]`` without inversion.
  A load takes 1,046 shift cycles, 42 us at 25 MHz.
- In shift ``scan_en`` and ``test_mode`` are high and ``core_clk`` runs at up
  to 25 MHz. All 707 clock gates have ``scan_en`` on their test enable, so
  every register shifts. ``make scan-flush`` counts the gates held open in
  shift against the netlist.
- ``test_mode`` high bypasses the reset synchronizer, so the tester drives
  every register's clear from ``core_rst_n``, which must be held high while
  the chains shift. In function both are held low.
- ``make scan-flush`` shifts a pattern through every chain of the final
  netlist and checks it at ``scan_out`` (run r17).
- Release 1.2 adds 94 spare scan flops (``sg13g2_sdfrbpq_1``) in no chain,
  so the chains are release 1.1's. The ``make eco-scan-flush`` of release
  1.2's commit shifted release 1.1's chains through the ECO'd netlist.
- Release 2.0 stitches its own eight chains by the same rules, and each
  chain ends on a flop without a bank gate, placed at its ``scan_out`` pin
  and clocked early. The figures above are release 1.1's (run r17).
  ``make scan-flush`` shifts the grade's chains through its final netlist.

What is open
------------

- The pair's ring carries 1,068 hold cells because its port budgets count
  from its own clock port (Hold cells in stap_pair, above).
- Static drop is computed with each level fed over its own top straps. The
  chip must check the drop again from its bump map, against the 1.0% left to
  it.
- The kit's extra DRC rules and its density rules were not run on the macro,
  because sign-off leaves them out of a release over 10,000 cells.
- The reset tree's arrival spreads by 1.05 ns at the slow corner, with 3.5 ns
  of recovery slack left.
- The README lists what is open in the design itself.
