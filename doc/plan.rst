Equuleus-STAP implementation plan
=================================

Equuleus-STAP (``stap``) is a hard macro in IHP SG13G2 that blanks DME and
TACAN pulses ahead of the correlators and combines four antenna elements with
a space-time adaptive beamformer. Each element delivers complex 12-bit samples
one every six cycles of ``core_clk``: 27.5 Msps at 165 MHz (6.0606 ns) in
releases 2.0 and 2.1, and 22.92 Msps at 137.5 MHz (7.2727 ns) in releases 1.x.
The chip places two instances end to end in a strip between the front-end
decimators and the correlator bank, one for L1/E1 (``u_l1``, west) and one for
L5/E5a (``u_l5``, east). We sign off the macro and the abutted pair
(``stap_pair``) as two levels.

This document is the specification. The ports, registers and the
configuration chain are specified in ``doc/interface.rst``, and the bit-exact
reference model in ``model/`` follows both documents.

Data flow
---------

Each element has a lane, placed above its own delay-line SRAM:

- an input register at the north pins, loaded every cycle;
- a pulse detector (power, noise-floor tracker, threshold, post-guard and
  freeze timers, pulse counter);
- a delay line of 256 x 32 bits that gives L samples of look-ahead
  (32 to 255, default 128);
- a history of TAPS + 2 entered samples, each with its power and flags;
- TAPS complex weights, one shared complex multiplier and one shared squarer.

The centre, above the mask SRAM, holds the slot control, the mask line (the
detection, blank and freeze bits of every element for the last 256 samples),
the look-ahead blanking, the combiner, the NLMS solver and the configuration
chain.

Output sample n is formed from the delayed samples x(n-L), x(n-L-1), ...,
x(n-L-TAPS+1) of every element. A sample that is blanked enters the combiner
as zero. Because detection runs on the undelayed input, blanking can cover the
leading edge of a pulse up to the pre-guard before the first sample over
threshold.

Numbering
---------

Samples are numbered n = 0, 1, 2, ... in the order in which they are taken
after reset. A sample is *taken* at the rising edge at which ``smp_valid`` is
sampled high and accepted (``doc/interface.rst`` gives the acceptance rule).
We call that edge t(n). The cycles that follow are the cycles of slot n:
cycle c of slot n is the cycle that ends at edge t(n) + c + 1, so a register
"loaded in cycle c" takes its new value at edge t(n) + c + 1.

Samples are at least six cycles apart, so cycles 0 to 5 of consecutive slots
never overlap. Work that runs past cycle 5 (cycles 6 to 11) overlaps the next
slot and is placed in cycles that the next slot leaves free.

Sizing parameter
----------------

``TAPS`` is the number of taps per element. It is 2, 3 or 4; the build uses 2,
the value whose size comes nearest the specification's estimate (see Size
below). TAPS 3 and 4 are verified against the model.
The reference tap is tap c0 = floor((TAPS-1)/2) of element 0.

Arithmetic
----------

All values are two's complement integers unless marked unsigned.

Rounding right shift
  ``rshift(v, s)`` for s >= 1 is v / 2^s rounded to the nearest integer, ties
  to the even integer. For s = 0 it is v.

Saturation
  ``sat(v, w)`` clamps v to the range of a signed w-bit integer.

Every narrowing in the datapath is a ``rshift`` followed by ``sat``.

.. list-table:: Number formats
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - Input sample x (I and Q)
     - 12 signed
     - integer
   * - Power p = I^2 + Q^2
     - 24 unsigned
     - integer
   * - Noise floor F
     - 32 unsigned
     - 8 fraction bits
   * - Threshold T
     - 8 unsigned
     - 4 fraction bits
   * - Weight w (I and Q)
     - 16 signed
     - 14 fraction bits
   * - Weight accumulator A (I and Q)
     - 26 signed
     - 24 fraction bits (10 more than the weight)
   * - Product of weight and sample
     - 29 signed
     - 14 fraction bits
   * - Lane partial sum
     - 31 signed
     - 14 fraction bits
   * - Combined sum
     - 33 signed
     - 14 fraction bits
   * - Output y (I and Q)
     - 16 signed
     - 2 fraction bits
   * - Energy E
     - 28 unsigned
     - integer

Complex products use the four real products:
(a + jb)(c + jd) = (ac - bd) + j(ad + bc), and
(a + jb)(c - jd) = (ac + bd) + j(bc - ad) for a conjugate.

Pulse detector
--------------

The detector of element e runs once per slot on the undelayed sample x(n).

- Power: p(n) = I^2 + Q^2.
- Detection: det(n) = 1 when p(n) * 2^12 > F * T, where F is the floor before
  this sample's update. Both sides carry 12 fraction bits.
- Post-guard: blank(n) = det(n) or P != 0. P is loaded with the post-guard
  setting on a detection and otherwise counts down to zero.
- Freeze guard: freeze(n) = det(n) or Z != 0. Z is loaded with the
  freeze-guard setting on a detection and otherwise counts down to zero.
- Floor: while the element fills, or when blank(n) = 0,
  F <- F + rshift(p(n) * 2^8 - F, s), with s = 2 while filling and
  s = FLOOR_SHIFT + 1 otherwise. Otherwise F is kept. The difference is signed
  (33 bits) and the new floor always lies between the old one and
  p(n) * 2^8, so it needs no saturation.
- Pulse counter: counts the rising edges of det (det(n) = 1 and
  det(n-1) = 0), saturating at 65535.

With post-guard G the G samples after the last detection are blanked; the
freeze guard works alike. The floor restarts at zero after reset, so the fast
shift during the fill brings it near the noise power before the first sample
of the element enters the combiner.

The detector's three bits for sample n (det, blank, freeze) are written to the
mask line in cycle 5 of slot n, so the write ends at edge t(n) + 6, six cycles
after the sample is in the input register.

Release 2.1
~~~~~~~~~~~

The rules above are those of releases 1.0 to 2.0, and the mainline's RTL,
model and vectors keep them. They leave one weakness. An interferer that
starts after the fill with a power over THRESH times the floor is detected on
every sample, so blank(n) stays set and the floor is never updated again. The
element then blanks and freezes the solver for good, although a steady
interferer is the solver's work and not the blanker's. Release 2.1 takes a
long run of samples whose floor is held as a change of the floor, not as a
pulse, and lets the floor follow the power again. The rule of this section is
release 2.1's alone. Its RTL, model and cases are patches that ``make
eco-source`` applies to a copy of the mainline. The register map, the latency
(K = 16 at TAPS 2 to 4) and the throughput are release 2.0's.

A *tick* is the slot of a sample n with n mod 256 = 255. In every slot in
which an element's detector runs:

- fast = fill(n) or ``release_on``, and held = blank(n) and not fast.
- Floor: when fast = 1 or blank(n) = 0,
  F <- F + rshift(p(n) * 2^8 - F, s), with s = 2 when fast = 1 and
  s = FLOOR_SHIFT + 1 otherwise. Otherwise F is kept.
- Run count ``run_ticks`` (3 bits): cleared when held = 0, and incremented at
  a tick when held = 1.
- Release flag ``release_on``: at a tick it is loaded with held and
  ``run_ticks`` = 4, taking held of this slot and ``run_ticks`` as it stood
  before the slot.

With ``release_on`` clear, fast is the fill flag and the floor update is
release 2.0's. Det, blank and freeze, the post and freeze guards and the
pulse counter are computed exactly as in release 2.0, from the floor in force.
A release changes the floor alone.

Runs and the trip
^^^^^^^^^^^^^^^^^

A run is a sequence of held samples. It ends at the first sample that is not
held, which is a sample with blank clear (the floor is updated), a slot that
fills or a slot with the release in force. A run that starts at sample a
counts the ticks in it and trips at its fifth tick, sample d:

  d = a + ((255 - a) mod 256) + 1024,   W(a) = d - a,   1,024 <= W(a) <= 1,279.

W(a) is 1,024 for a run that starts at a tick and 1,279 for one that starts
in the slot after a tick. A run of W(a) samples or fewer never trips and a
run of W(a) + 1 samples trips at its last sample. So runs of 1,024 held
samples or fewer never trip, and runs of 1,280 or more always do. A run that
does not trip blanks exactly as in release 2.0. No vector of release 2.0
holds a run that trips, and all of them pass on release 2.1 unchanged (run
r25).

``release_on`` is set in slot d and is in force for samples d + 1 to
d + 256, which take the fast shift whether they are blanked or not. Slot
d + 256 is the next tick, where the sample is not held, so ``release_on``
falls there and ``run_ticks`` starts again from zero. An element that still
blanks after the release starts a new run at sample d + 257, which can trip
at d + 1536.

Bound for a steady interferer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

As in the detection rule, T is the integer value of THRESH, 17 for 0x11
(1.0625). Take an interferer of constant power p that holds the floor. From
the trip on, each update takes the floor a quarter of the way to p (in power
units), so after j updates the floor is at least p (1 - (3/4)^j), whatever it
was before. A sample is detected only while p exceeds T / 16 times the floor,
that is while (3/4)^j > (T - 16) / T. For T above 16 (1.0) the detections
after the trip therefore end within

  N(T) = ceil(ln(T / (T - 16)) / ln(4/3)) + 1

samples, on samples d + 1 to d + N(T) at most. The one added covers the
rounding of the floor. The element's blank is then clear from sample
d + N(T) + POST_GUARD + 1 and its freeze from d + N(T) + FREEZE_GUARD + 1.
With d <= a + 1279 the blank of a run that starts at sample a is clear from
sample a + B at the latest, with

  B = 1280 + N(T) + POST_GUARD,

and the freeze from a + 1280 + N(T) + FREEZE_GUARD. ``out_blank`` follows
L + TAPS - 1 samples later: with no other element blanking and no later
detection for the look-ahead, the first clean output is at most
a + 1279 + N(T) + POST_GUARD + L + TAPS, and the solver is free from slot
a + 1279 + N(T) + max(POST_GUARD, FREEZE_GUARD) + L + TAPS at the latest.

.. list-table:: Detection bound and B at POST_GUARD 4
   :header-rows: 1

   * - THRESH
     - Threshold
     - N(T)
     - B
   * - 0x11
     - 1.0625
     - 11
     - 1,295
   * - 0x14
     - 1.25
     - 7
     - 1,291
   * - 0x18
     - 1.5
     - 5
     - 1,289
   * - 0x20
     - 2.0
     - 4
     - 1,288
   * - 0x40 to 0xFF
     - 4.0 to 15.94
     - 2
     - 1,286

N(T) can be reached: from a floor of zero, an interferer of power 1 at
THRESH 0x15 is detected on all six samples after the trip.

At THRESH 0x10 (1.0) or below the released floor settles at the interferer's
mean power, detections recur on its noise alone and no bound exists. B is
given only above 1.0.

The bound covers unbroken runs. A noisy interferer that falls under the
threshold for POST_GUARD + 1 samples in a row (five at the reset value) lets
the floor update and ends the run before its fifth tick. The floor then
creeps up through such samples with the slow shift, as in release 2.0, and
no bound is given for it.

W at 27.5 Msps
^^^^^^^^^^^^^^

W must exceed the held run of a DME pulse pair at the grade's 27.5 Msps. We
take the case that gives the longest runs: THRESH 0x11 (1.0625), the lowest
over 1.0, and POST_GUARD 255. A DME pulse is Gaussian and 3.5 us wide at half
amplitude, so its amplitude has sigma = 3.5 / (2 sqrt(2 ln 2)) = 1.486 us.
Clipping at full scale does not change which samples lie over the threshold,
so a pulse of peak amplitude A, overloaded and clipped, stays over the
threshold amplitude a_T for

  2 sigma sqrt(2 ln(A / a_T)).

With noise of 120 per rail the floor is 28,800, and a_T is
sqrt(1.0625 x 28,800), about 175. Full scale is 2,895 in amplitude (2047 on
both rails).

- An X pair (pulses 12 us apart) 58 dB over full scale has A of about
  2.3e6. Each pulse lies over the threshold for about 12.9 us, longer than
  the spacing, so the pair makes one span of 12.9 + 12 = 24.9 us, 686
  samples. With the post-guard the held run is about 941 samples, under
  1,024.
- A Y pair (36 us apart) at the same level leaves about 634 samples between
  its two spans. The post-guard holds 255 of them and the floor is updated
  on the rest, so each pulse makes a run of its own, about 611 samples.
- An X pair's run passes 1,024 samples only about 101 dB over full scale at
  this noise level.

These figures are derived from the formula, not measured. The derivation
takes noise alone under the pulse. At THRESH 0x11 a pulse that beats with a
steady tone can pull the floor under the tone's own power, and the tone then
holds the floor as any steady interferer does. Release 2.0 keeps such an
element blanked for good, and release 2.1 trips its run (run r25).

Two pairs whose spans of detection lie no more than POST_GUARD samples apart
join into one run, which can pass W(a) and trip. The release then starts
wherever the tick falls, which may be inside a pulse. The floor follows that
pulse with the fast shift for up to 256 samples, so its later samples stop
being detected once T / 16 times the floor exceeds their power, and they reach
the combiner when the post-guard has run out. When the pulse ends within the
release the floor falls back with the fast shift as well.

Pulse across the deciding tick
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A pulse that lies across the tick d at which a new interferer's run trips does
not stop the trip, and during the release the floor follows the pulse too. If
the pulse ends in time for the fast shift to bring the floor back down before
sample d + 256 (about 8 updates for a pulse 10 times the interferer's power),
the floor returns to the interferer and the blanking ends with the post-guard
after the pulse's last detection. Otherwise the floor is left above the
interferer and falls back only with the slow shift, on samples that are not
blanked. That takes about 2^(FLOOR_SHIFT + 1) times the natural logarithm of
the ratio of the floor to the interferer's power, 590 updates for a ratio of
10 at FLOOR_SHIFT 7. Meanwhile the interferer lies under the floor and is not
blanked, and a pulse weaker than T / 16 times the floor is not detected.

Fill, enables, LOOKAHEAD writes and reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- A slot that fills takes the fast shift anyway and is not held, so a run
  starts no earlier than the first slot past the fill. A LOOKAHEAD write or a
  re-enable restarts the fill and so ends a run.
- ``run_ticks`` and ``release_on`` change only in slots in which the
  detector runs. A disabled element keeps them with its floor, and its
  re-enable restarts its fill, which ends the run.
- A reset clears ``run_ticks`` and ``release_on``, and the floor restarts at
  zero as in release 2.0.

Readback and the solver
^^^^^^^^^^^^^^^^^^^^^^^

- FLOOR_HI and FLOOR_LO read the floor as it moves, the fast updates of a
  release included, and change at edge t(n) + 6 as before.
- PULSE_COUNT counts the rising edges of det as before. An interferer of
  constant power is detected without a break from its start to its last
  detection after the trip, so it counts once.
- Once the blanking and the freeze have ended, the solver cancels the
  interferer. At the reset MU_SHIFT, with L 32, THRESH 8.0 and POST_GUARD 4,
  a tone of amplitude 1000 on all four elements, at any frequency and with
  any phases between the elements, in noise of 20 per rail falls at the
  output after a release by 30 dB on average over realizations of the noise
  (30.3 dB at TAPS 3 and 4), and varies by about 0.3 dB rms between them, so
  a single realization can fall a little short of 29 dB (run r29). The fall
  is the tone's power at element 0 against the mean of ``|y|^2`` / 16 over
  outputs 256 to 511 after the first clean output.

Implementation
^^^^^^^^^^^^^^

Each lane adds five flops (``run_ticks``, ``release_on`` and a fast-floor
register) in ``stap_floor_release``. The fast-floor register is loaded at
every lane clock edge with the next value of the slot fill flag or
``release_on``, and stands beside the fill flag. The floor adder's shift
select is therefore driven by one register, as in release 2.0, and gains no
logic in front of it. ``release_on`` changes only in cycle 5 of a slot, at
least six cycles before the next floor update reads it. Release 2.1 is built
as a metal-only ECO from release 2.0's spare cells, and the integration notes
give what a chip needs for it.

Delay and mask lines
--------------------

Each element's delay line holds sample n at address n mod 256, with I in bits
23:12 and Q in bits 11:0. Bits 31:24 are not written (bit mask zero). The mask
line holds at address n mod 256 the bits of every element: bit 3e is det,
bit 3e+1 blank, bit 3e+2 freeze. Bits 15:12 are written as zero. The word of
a disabled element is written as zero.

.. list-table:: SRAM accesses in slot n
   :header-rows: 1

   * - Cycle
     - Delay line (each enabled element)
     - Mask line
   * - 0
     -
     - read the stored word at (n - L) mod 256
   * - 1
     - read x(n - L) at (n - L) mod 256
     - read the look-ahead word at (n - L + Pe) mod 256
   * - 2
     - write x(n) at n mod 256
     -
   * - 5
     -
     - write the bits of sample n at n mod 256

Pe is the effective pre-guard, min(PRE_GUARD, L - 1). PRE_GUARD is one
setting for all elements, because one look-ahead read serves them all, and
each element keeps its own pre-guard counter in the centre. Because Pe <= L - 1, the
look-ahead word belongs to a sample no later than n - 1, whose write ended at
edge t(n-1) + 6 <= t(n). The pointers count taken samples, so they stay aligned
whatever the gaps in the stream.

The SRAM read data are registered in flip-flops at the macro pins in the cycle
after the read, because the macro's clock-to-output at the slow corner leaves
little of the period.

Blanking
--------

For each element e and slot n the centre derives:

- ``fill(n)``: the element is filling (see below);
- ``la(n)``: det of element e in the look-ahead word, ignored (taken as 0)
  while the element fills or is disabled;
- the pre-guard counter H: H <- Pe when la(n) = 1, otherwise H counts down to
  zero. H is updated in every slot;
- ``b(n)`` = fill(n) or the stored blank bit of sample n - L or H != 0;
- ``s(n)`` = b(n) or the stored freeze bit of sample n - L.

The entered sample is u(n) = 0 when b(n) = 1, and x(n - L) otherwise. Its
power q(n) = ``|u(n)|^2`` is kept with it. The look-ahead rule blanks the Pe
samples before each detection, because a detection at sample m is seen by the
look-ahead read of slot m - Pe + L and H then covers delayed samples m - Pe to
m - 1. Sample m itself carries its own stored blank bit.

Fill
----

Each element has a fill counter. It is cleared at the slot boundary that
follows a reset, the element's enable going from 0 to 1, or any write to
LOOKAHEAD. In every slot in which the element is enabled it counts the sample
written, saturating at L + TAPS, so after a clear it reads 1 in the first slot.
The element fills while the counter is below L + TAPS. A filling element:

- enters its samples as zero with b = 1, so ``out_blank`` is set and the
  solver is frozen;
- contributes zero to the combined sum (its partial sum is dropped, because
  its history may still hold samples from before it was disabled);
- is ignored by the look-ahead;
- runs its detector with the fast floor shift.

SRAM contents are random at power-up and stale after a change of L, which the
fill covers: a sample enters only once all L + TAPS words behind it have been
written since the clear.

The zeros entered during the fill keep b set in the history, so ``out_blank``
and the freeze last until every tap in the window holds a sample written since
the clear. With no detection nearby, the first output with ``out_blank`` clear
after a clear in slot c is output c + L + 2 TAPS - 2.

This is release 1.1's rule, which stays as the frozen release's.

Release 1.2
~~~~~~~~~~~

Release 1.1 waits for L + TAPS written words, although a slot reads only one
delay-line word, x(n - L), and the history then holds what earlier slots
entered. Release 1.2 ends the fill in the first slot whose delay-line read is
of a word written since the clear, and lets the look-ahead act on every
look-ahead word written since the clear. It needs no new register:

- the fill target is L + 1, so the element fills while its counter is below
  L + 1;
- la(n) of the element is taken once its counter exceeds L - Pe, whether the
  element still fills or not;
- the clear that restarts the counter also clears the pre-guard counter H.

Everything else that follows the fill (the zero entries, the fast floor shift,
the STATUS filling bits and the solver's use of the lane) follows the shorter
fill.

The counter is loaded at the first edge of each slot, t(n) + 1, so after a
clear in slot c it reads n - c + 1 in slot n. In slot n the delay-line read
and the stored mask word are those of sample n - L, which was written in
slot n - L, since the clear when n - L >= c, that is when the counter is at
least L + 1. The look-ahead word is that of sample n - L + Pe, written since
the clear when n - L + Pe >= c, that is when the counter exceeds L - Pe. This
is the distance between the mask line's write and look-ahead pointers, which
are both loaded at the slot's first edge, so the RTL compares the counter with
their difference. Because Pe <= L - 1, the look-ahead starts at a counter of
at least 2, in the slot after the clear or later.

.. list-table:: Fill and look-ahead after a clear in slot c
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Fill target
     - L + TAPS
     - L + 1
   * - Slots that fill
     - c to c + L + TAPS - 2
     - c to c + L - 1
   * - First slot that enters a sample, and that sample
     - c + L + TAPS - 1, sample c + TAPS - 1
     - c + L, sample c
   * - First slot in which the look-ahead acts, counter there
     - c + L + TAPS - 1, L + TAPS
     - c + L - Pe, L - Pe + 1
   * - Pre-guard counter H at the clear
     - kept
     - cleared in slot c
   * - First clean output after a LOOKAHEAD write or a re-enable
     - c + L + 2 TAPS - 2
     - c + L + TAPS - 1

In slot cycles, the fill flag and STATUS bit 4 + e fall at edge t(c + L) + 1,
where the counter is loaded with L + 1. The look-ahead word of sample c is
read in cycle 1 of slot c + L - Pe, is in the read register in cycle 3, and
loads H, b and s at edge t(c + L - Pe) + 4. H is cleared by the same cycle 3
load in slot c. Both words of sample c are written by edge t(c) + 6, before
either read.

After a LOOKAHEAD write or a re-enable, output n has ``out_blank`` clear when,
for every enabled element, slots n - TAPS + 1 to n are past the fill, carry no
stored blank bit and have H = 0. The first output past the fill is
c + L + TAPS - 1. Slot k has H != 0 when the look-ahead acted on a detection
in samples k - L + 1 to k - L + Pe, so that output is clean, and the solver
free in its slot, when samples c to c + TAPS - 1 carry no blank or freeze bit
and samples c + 1 to c + TAPS - 1 + Pe hold no detection. A detection before
the clear matters only through post and freeze guards that reach sample c,
because its H is cleared and its own bits are never entered. The fill and the blanking thus end
TAPS - 1 slots earlier than in release 1.1, one slot at TAPS 2.

After a reset or an element's first enable, the detector's floor starts at
zero, so sample c is a detection whenever its power is nonzero. Its post-guard
blanks samples c to c + POST_GUARD and its freeze guard freezes samples c to
c + FREEZE_GUARD. Its look-ahead in slot c + L - Pe sets H only over slots
inside the fill. The first clean output is then c + L + POST_GUARD + TAPS, and
the solver is free from slot c + L + max(POST_GUARD, FREEZE_GUARD) + TAPS,
because b also sets s. With L 32, TAPS 2 and the reset values of POST_GUARD
(4) and FREEZE_GUARD (16) these are c + 38 and c + 50, the same as in release
1.1, whose fill ends before the post-guard does.

A detection first seen at sample m = c + j, with 1 <= j <= Pe - 1, is seen by
the look-ahead in slot m + L - Pe, where the counter is j + L - Pe + 1, so H
covers slots m + L - Pe to m + L - 1. The slots before c + L fill anyway, so
every output that carries a sample from c to m is blanked. With POST_GUARD 0
the first clean output after it is m + L + TAPS.

Combiner
--------

For every slot n:

  y(n) = sat(rshift(sum over e of P_e(n), 12), 16), for I and Q alike,

  P_e(n) = sum over k = 0 .. TAPS-1 of w_e,k * u_e(n-k),

where the sum over e takes only elements that are enabled and not filling in
slot n, and w_e,k are the weights in force during slot n. ``out_blank`` of
output n is 1 when an enabled element has b = 1 for any of u(n) to
u(n-TAPS+1). A disabled element is left out of the sum and of ``out_blank``.

Each output n is presented once, with ``out_valid`` high for one cycle. The
result of slot n is registered at edge t(n) + 10 for every TAPS value. The
latency is counted through the reference tap, because the correlators
time-stamp on the signal, which passes that tap at unity gain. Output n
carries x(n - L - c0) there, so with samples every six cycles a sample's
input and the output that carries it in the reference tap are 6L + K cycles
apart, with K = 6 c0 + D for an output register loaded at t(n) + D. c0 is 1
for TAPS 3 and 4 and 0 for TAPS 2, so D = 10 gives K = 16 for TAPS 3 and 4,
and for TAPS 2 the result waits one slot in a second register (D = 16). K is
then 16 for every TAPS value and setting, within the limit of 24. The solver
takes the error from the first register, so its schedule is the same for
every TAPS.

Solver
------

The solver minimizes the output power with normalized LMS. The error of sample
n is the output itself, e(n) = y(n). Updates are computed from even samples
only (n mod 2 = 0).

For even m, with the energy

  E(m) = sum over enabled, non-filling elements e and k < TAPS of q_e(m-k),

and lg = floor(log2 E), or 0 when E = 0, the step exponent is

  r = max(MU_SHIFT + lg - 22, -8).

MU_SHIFT is the value that slot m uses.

For each element and tap the gradient g = y(m) * conj(u_e(m-k)) (29 bits,
I and Q) gives the accumulator step

  U = sat(rshift(g, r), 26) for r >= 0, and sat(g * 2^-r, 26) for r < 0.

The weight then moves by 2^-MU_SHIFT * y * conj(u) / 2^lg in weight units,
because y carries 2 fraction bits and A carries 24: 24 - 2 - MU_SHIFT - lg
= 22 - MU_SHIFT - lg.

The update from m is skipped when any of these holds:

- m is odd;
- the solver is disabled in slot m;
- an element enabled in slot m has s = 1 for any of u(m) to u(m-TAPS+1).

Otherwise it is committed to element e at the end of cycle 4 of slot m + 4,
provided element e and the solver were enabled in every slot from m to m + 4:

  A_e,k <- sat(A_e,k - U_e,k, 26),   w_e,k = sat(rshift(A_e,k, 10), 16).

All taps of all elements commit at the same edge, t(m+4) + 5, so outputs
n <= m + 4 use the weights before the update and outputs n >= m + 5 use them
after it. The reference tap keeps A = 2^24 (w = 1.0, 16384) and is never
updated. After reset every other accumulator is zero.

The commit needs slot m + 4 to exist: when the stream stops, a pending update
waits for the samples that follow.

Enables and clock gating
------------------------

Every setting that a slot uses is copied into an active register at the
slot's first edge, t(n) + 1, so a setting never changes inside a slot.

A disabled element has its lane clock stopped and its SRAM idle (``A_MEN``
low). Its samples enter as zero, it is left out of ``out_blank``, the freeze
and the energy, and its weights and detector state are held. Its mask bits are
written as zero. Element 0 carries the reference tap and cannot be disabled.

Only the lane's data path is behind the gate. ELEM_EN is in the centre, and
the element registers and the pulse counter run on the free-running clock, so
writes to a disabled element are kept and used from its enable on.

The lane clock runs while the programmed or the active enable is set, so the
slot that enables a lane sees its first edge, and the slot that disables it
completes the work of the slot before. The solver's clock is gated in the same
way by the solver enable. Each consumer of a gated unit is qualified by the
enable on its own clock: the centre drops the partial sum, energy and flags of
a disabled lane, the mask bits are written as zero, and the commit needs the
enable history above, so a stopped register never feeds a running one.

The gate cell is ``sg13g2_slgcp_1``, which the kit marks dont_use, so the gate
wrapper instantiates it by hand with ``scan_en`` on its test enable.

Register banks
~~~~~~~~~~~~~~

Most registers take new data at most once in a six-cycle slot, so the clock
of every register bank is gated by its enable as well. The RTL gives each
pipeline an enable that is set only in the cycles whose data is used:

.. list-table::
   :header-rows: 1

   * - Registers
     - Load in slot cycle
   * - Input registers (``pin_i``, ``pin_q``)
     - ``smp_valid`` high
   * - Multiplier operands
     - 2 and 3, and 4 and 5 of even slots. TAPS 3 adds 1, and 4 of odd
       slots. TAPS 4 adds 0, and 5 of odd slots, to those.
   * - Multiplier products
     - one cycle after the operands
   * - ``grad_hold``, ``delta``
     - two and three cycles after an update operand
   * - ``square_now``, ``square_prev``
     - 1 to 4, and 2 and 4
   * - Delay-line read register
     - 2
   * - Combiner adder stages
     - 7 and 8
   * - Solver energy sum
     - 7 to 9 of even slots

Synthesis turns the enable of every bank of at least four bits into a gate
of the same cell, in front of at most 32 flops (in practice about eight,
which is the cell's fanout limit). A bank inside a lane sits behind its
bank gate and the lane gate in series. The scan swap puts every gate's test
enable on ``scan_en``, so that shift holds all of them open. Each gate's
latch holds its enable while the clock is high, so an enable that settles
late in the cycle cannot glitch the gated clock, and its setup to the gate is
timed like a data path.

Slot schedule
-------------

Lane, slot n (cycle numbers as above; "reg" is the register loaded at the end
of the cycle):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lane
     - Centre
   * - 0
     - sample register <- input register; addresses and active settings
     - accept; read stored mask word; active settings
   * - 1
     - delay-line read; squarer on I of x(n)
     - read look-ahead word; stored word reg
   * - 2
     - delay-line write; squarer on Q of x(n)
     - look-ahead word reg
   * - 3
     - p(n) reg; delayed sample reg read; squarer on I of the delayed
       sample; multiplier operand for tap 0
     - b, s and fill of every element reg
   * - 4
     - det, blank and freeze reg; squarer on Q of the delayed sample;
       b, s and fill reg from the centre; commit (slot m + 4)
     -
   * - 5
     - tap-0 product enters the partial sum, gated by b; history shift;
       floor update; partial sum and window flags reg
     - mask write
   * - 6
     - lane energy reg
     - partial sums reg
   * - 7 to 9
     -
     - two adder stages, then rounding and saturation into the result
       register at edge t(n) + 10, which drives the output pins for TAPS 3
       and 4

The multiplier is pipelined in three stages (operands, four real products,
combination and accumulation). The combiner's products for taps TAPS-1 down to
0 take operand cycles 4-TAPS to 3, so the partial sum is complete at the end
of cycle 5 for every TAPS value. Operand cycles 4 and 5 are free in every slot
and carry the update products: taps 0 and 1 of even sample m in slot m + 2,
taps 2 and 3 in slot m + 3. At that point the history has shifted, so
u(m-k) is history entry k + 1 in slot m + 2 and entry k + 2 in slot m + 3.
The history therefore holds TAPS + 2 entries.

The error y(m) and the step exponent r reach the lanes before slot m + 2
starts and are copied into working registers at its first edge. The skip
decision is formed in the centre from the lanes' window flags in slot m, and
the commit flag of each lane is sent to it early in slot m + 4.

Reset
-----

``core_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, so there is one reset domain. ``test_mode`` bypasses the
synchronizer so that the tester controls the reset during scan. The first
edge that takes a sample or a chain byte after the release is given in
``doc/interface.rst``.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Output per sample
     - one, six cycles apart at the full rate
   * - Take of sample n to its output register
     - D = 10 cycles (TAPS 3 and 4), 16 cycles (TAPS 2)
   * - K, through the reference tap
     - 16 cycles for every TAPS value
   * - Input pins to output pins, regular stream
     - 6L + 16 cycles
   * - Sample in the input register to its mask bits written
     - 6 cycles
   * - Update from sample m in force
     - from output m + 5

Special cases
-------------

- In release 1.1 the pre-guard counter H is not cleared when an element's fill
  restarts. After L drops, H can still blank a few samples after the fill
  ends. Release 1.2 clears H with the fill counter.
- In release 1.1 the look-ahead ignores an element while it fills, so a
  detection within Pe samples after the first sample that enters gets no
  pre-guard blanking. In release 1.2 a detection at samples c + 1 to
  c + Pe - 1 after a clear in slot c blanks back to sample c.
- After a reset or an element's first enable, a later sample can also be
  detected while the floor settles. At THRESH 8.0 sample c + 1 is detected
  when its power is over twice that of sample c, and its guards then end the
  blanking and the freeze later than the Fill section gives.
- The mask bits written for an element in slots in which it is disabled are
  never read by it, because its enable clears the fill, so the zeros written
  there cannot be seen at the ports.
- A disabled element keeps its detector state (floor, guard counters, last
  detection) and resumes from it.
- An element is enabled when the active copy of its enable changes from 0 to 1,
  so a 1-0-1 sequence of writes between two slots does nothing.

Release 1.2 ECO
---------------

This section describes release 1.2 as it was built at its own commit,
3dc5084. The mainline has since taken release 1.2's function into its RTL and
builds release 2.0 from it, so the ECO's stages, its sign-off configurations
(``stap_eco``, ``stap_pair_eco``) and the make targets named below stand in
that commit alone. ``make release-1.2-rebuild`` checks the commit out in a
tree of its own, runs the ECO there and checks the final DEF against the
release's checksum in ``releases/``. In run r20 both checksums matched,
that of release 1.1's base and that of release 1.2's ECO'd DEF.

Release 1.2 changes only the fill and the look-ahead of the mask line (Fill,
Release 1.2). Release 1.1's layout is signed off and chips are built on its
abstract, so we make the change as a functional ECO on release 1.1's routed
database instead of running the flow again. A new run would place, build the
clock tree and stitch the chains afresh for a change in one unit, and every
path would have to be closed again. The ECO keeps release 1.1's pins,
outline, placement, clock tree and scan chains, and places and routes only
the new logic and the nets that it touches.

Before the ECO starts, make rebuilds release 1.1's routed database from the
frozen sources and checks its DEF against release 1.1's SHA-256 sum, so the
patch always lands on the signed-off layout.

Finding the patch
~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with release 1.1's settings. An equivalence
run of the frozen and the new synthesized netlist, with registers paired by
name, must fail, and it lists every register whose next state differs. All 80
are in the mask line (``u_mask_line``):

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
   * - ``fill_count``
     - 36, 9 per element
   * - ``filling``
     - 4
   * - ``guard``
     - 32, 8 per element
   * - ``blk_b``
     - 4
   * - ``blk_s``
     - 4

Synthesis folds part of a register's next state into the enable of the bank
gate in front of it, such as a counter's hold at its end. Nine bank-gate
enables differ for that reason. The layout's gate takes the new enable only
when every register behind it stands behind a gate with that enable in the
new netlist, and the patch stops otherwise.

The patch copies into the layout the fan-in cone of each changed register's D
pin and of each new gate enable, from the new netlist back to registers, SRAM
outputs and ports. A cone net whose structure the layout already has is taken
from the layout and ends the cone there. A net's structure is its driving
cell's function over the structures of its inputs, with drive strength left
out and buffers passed through, so nets that the layout resized or buffered
still match. A changed register keeps its name and its clock, reset and scan
pins, and takes the new D. The old cones left without loads are then swept
back along their inputs. Storage cells, clock gates, SRAMs, diodes and
dont_touch cells are never removed.

.. list-table:: The patch in run r18
   :header-rows: 1

   * - Figure
     - Value
   * - Registers that change
     - 80
   * - Bank-gate enables moved
     - 9
   * - Cells copied from the new netlist
     - 542
   * - Cone nets taken from the layout
     - 146
   * - Cells swept
     - 384

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

- Every cell of release 1.1's layout is locked. A new cell starts at the
  mean place of the placed cells on its nets, in eight rounds so that cells
  fed only by new cells follow their neighbours, and is then legalized into
  free sites.
- Timing repair runs with every frozen cell dont_touch, so only new cells are
  resized and only new buffers are added, with 0.15 ns of setup and 0.1 ns of
  hold margin. After repair 605 cells are new outside the spares.
- The spare cells are placed next (below). The stage stops if a frozen cell
  moved or was removed outside the sweep.
- The router takes out the wires of every net that the patch touched (1,166
  nets with the spares' tie nets) and routes them again. Every other wire stays. Antenna repair places
  diodes with every other cell locked.
- The release's own finishing stage adds fill, extracts, and writes the
  database, DEF, netlist and parasitics.

Sign-off's frozen check compares the ECO'd layout with release 1.1's routed
DEF and must find the pins, outline, placement and clock tree unchanged. Its
table allows the swept cells and the spare cells (``spare_*``) alone, and
``make eco-frozen-list`` holds it equal to the ECO's own list of swept cells.
Sign-off's goals bound the ECO with the spares included, at 2,080 cells added,
400 removed and 1,990 nets rerouted (2,015, 384 and 1,928 in run r18).

Spare cells
~~~~~~~~~~~

The ECO also places spare cells, so that the next functional fix can be
made in metal alone. They stand in clusters of 15 cells:

.. list-table:: Spare cells in run r18
   :header-rows: 1

   * - Kind
     - Master
     - Per cluster
     - In all
   * - Inverter
     - ``sg13g2_inv_1``
     - 2
     - 188
   * - NAND2
     - ``sg13g2_nand2_1``
     - 2
     - 188
   * - NOR2
     - ``sg13g2_nor2_1``
     - 2
     - 188
   * - XOR2
     - ``sg13g2_xor2_1``
     - 1
     - 94
   * - MUX2
     - ``sg13g2_mux2_1``
     - 1
     - 94
   * - A21O
     - ``sg13g2_a21o_1``
     - 1
     - 94
   * - Buffer
     - ``sg13g2_buf_2``
     - 1
     - 94
   * - Scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 94
   * - Tie-low
     - ``sg13g2_tielo``
     - 4
     - 376
   * - All
     -
     - 15
     - 1,410

Every input of a cluster, clock and reset included, is tied low, and each of
the four tie cells drives six of the 24 inputs, under the fanout limit of
eight. With eight inputs a tie, one tie net at the core's east edge was
routed with a via on a four-way Metal2 junction, which sign-off's extractor
read as two pieces while LVS saw one net. The shorter nets of six route
without it.
The flop therefore rests in reset with its clock and scan enable low, and it
stays out of the scan chains and the clock tree. Every spare cell and tie net
is dont_touch, so no repair or sweep removes them. Their names start with
``spare_`` (``spare_c12_nand2_1``), which the frozen table and a later ECO go
by.

A cluster should lie within 100 um of every logic cell, so that the wire to a
spare stays short. Clusters stand on a staggered lattice, every other row
shifted by half the x pitch p_x, with the outer rows e = 50 um inside the core
and an odd row count, so that both outer rows carry points at the core's west
and east edges. A lattice point then serves a disc of radius

  r = (p_y^2 + p_x^2 / 4) / (2 p_y),

the circumradius of two neighbours in one row and the nearest point of the
next, and the core's edge midway between two outer points lies
sqrt(p_x^2 / 4 + e^2) away. The edge alone needs
p_x <= 2 sqrt(100^2 - 50^2) = 173.2 um. The settings give pitches of
180 x 150 um, which the lattice rounds down to whole steps of the
2586.72 x 650.16 um core. That gives 15 columns of 172.45 um, and four row
steps of 137.54 um over the 550.16 um between the outer rows, so five rows and
78 points. Then

  r = (137.54^2 + 86.22^2) / (2 x 137.54) = 95.8 um

and the edge lies sqrt(86.22^2 + 50^2) = 99.7 um from its nearest points.

A point that falls on an SRAM or its halo moves to the nearest free row span,
and a cluster forms around its widest cell in the nearest free sites, which in
dense logic can lie tens of microns off its point. Where a logic cell is still
over 100 um from every cluster, a cluster is added at that cell, up to a
quarter of the lattice's count. Run r18 adds 16 clusters to the 78, and its
largest distance from a logic cell to the nearest cluster is 100.0 um
(140.5 um Manhattan).

The 94 clusters take 17,567 um2, 2.24% of the 784,416 um2 of the other
cells, a little over the 1 to 2% that we aimed at. The lattice alone would
take 1.86%, and the 16 added clusters bring it over 2%.

Size
----

The specification estimates about 31,000 cells and asks for the TAPS value
that comes nearest. The first synthesis gave 47,046 cells at TAPS 2, 51,523 at
3 and 55,201 at 4 (``runs/r01_first_synthesis.rst``), so the block is built at
TAPS 2 and its planned size is about 47,000 cells, neither padded nor cut. The
difference from the estimate is in the registers: each lane keeps a history of
TAPS + 2 samples with their powers and flags, 26-bit accumulators and the
pending updates, and every register of the RTL is kept under its own name.

Release 1.1 gates the clock of every register bank (Enables and clock
gating), which takes out the hold multiplexers, so the flat netlist that the
layout takes has 40,768 cells, 5,566 of them registers, against 47,180 in
release 1.0. The table gives the TAPS 2 netlist by unit, from a synthesis
that keeps every module (``make synth-units``, run r17).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - Lane multipliers
     - 13,526
     - 708
     - 159,745
   * - Lane weights and NLMS update
     - 7,604
     - 1,392
     - 130,303
   * - Lane detectors
     - 7,490
     - 444
     - 89,103
   * - Lane squarers
     - 964
     - 0
     - 9,402
   * - Lane settings
     - 1,061
     - 172
     - 17,021
   * - Lane control, history and delay line
     - 6,137
     - 1,696
     - 129,034
   * - Delay line SRAM wrappers
     - 184
     - 96
     - 5,625
   * - Combiner
     - 2,003
     - 481
     - 39,343
   * - Solver
     - 961
     - 259
     - 20,002
   * - Mask line and look-ahead
     - 570
     - 93
     - 9,479
   * - Mask SRAM wrapper
     - 24
     - 12
     - 673
   * - Configuration chain and registers
     - 277
     - 76
     - 5,718
   * - Slot counter
     - 240
     - 64
     - 4,940
   * - Clock gates of the lanes and the solver
     - 5
     - 0
     - 154
   * - Reset synchronizer
     - 3
     - 2
     - 111
   * - Top level
     - 163
     - 71
     - 4,384
   * - Standard cells in all
     - 41,212
     - 5,566
     - 625,035
   * - SRAMs (5)
     - 
     - 
     - 226,081

Floorplan
---------

The flat TAPS 2 netlist that the layout takes has 660,249 um2 of cell area
(run r13), a little less than the kept hierarchy above. With the SRAMs (four
416.64 x 118.78 um and one 236.8 x 118.78 um, 226,081 um2 together) at 53%
utilization the core is

  (660,249 + 226,081) / 0.53 = 1,672,321 um2,

and a 4:1 outline gives 2586.7 x 646.7 um, rounded up to whole rows:
2586.72 x 650.16 um. The die adds a 4.8 um margin east and west and 7.56 um
north and south, 2596.32 x 665.28 um or 1.727 mm2, within the limit of
1.76 mm2.

This outline is frozen from release 1.0 on, because chips are built on its
abstract. Release 1.1's gated netlist has 622,559 um2 of cells, which
at 53% would give a core of 2531.04 x 635.04 um. The layout keeps the 1.0
core instead and starts at 50.5% utilization. A netlist that no longer
fits the core at 53% stops the floorplan stage.

.. code-block:: text

    north: smp e0      smp e1     clk valid id scan_in     smp e2      smp e3
   +--------------------------------------------------------------------------+
   |W lane 0         lane 1        centre: slot, mask    lane 2        lane 3 |E
   |cfg_in           ...           line, combiner,       ...          cfg_out |
   |epoch_in                       solver, chain                     epoch_out|
   |  +---------+    +---------+     +------+     +---------+    +---------+  |
   |  | dly0 MX |    | dly1 MX |     |mask MX|    | dly2 MX |    | dly3 MX |  |
   +--------------------------------------------------------------------------+
    south: scan_out in the SRAM channels, out_* in the channels beside the mask

- The five SRAMs form one row along the south edge, mirrored about the x axis
  so that their pins face north into the logic. The order west to east is
  ``dly0``, ``dly1``, ``mask``, ``dly2``, ``dly3``.
- The centre column is the mask SRAM with a 100 um channel on each side,
  436.8 um wide. The rest of the width is shared equally by the four lane
  columns (537.5 um each), and each delay line is centred in its column.
- The SRAMs keep 4.8 um of halo at their sides and 7.56 um at the pin edge.
- Pins are on Metal4 along the north and south edges and on Metal3 along the
  west and east edges, at a pitch of 2.52 um. The chain and epoch pins take the
  same heights on both edges, so two instances abut pin to pin.
- Lanes are kept to their columns by a placement stage that labels each cell
  with its lane and spreads the cells into the column.

Power grid
----------

- Metal1 rails along every row.
- Metal5 straps, 2.2 um wide every 12 um, over the SRAMs, where they cross
  the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
- TopMetal1 straps, 2.2 um wide every 50.4 um, which carry the block's supply
  pins. TopMetal2 is left to the chip.
- Signals use Metal2 to Metal5. Metal1 carries rails and cell pins.

The static drop is budgeted at 2.0% in the macro and 1.0% in the pair, which
add up to the 3% limit.

Clocking
--------

``core_clk`` enters at the north centre. A trunk runs east and west to the
lane clock gates and to the centre. Targets over the flip-flops are an
insertion delay of at most 2.7 ns and a skew of at most 0.6 ns at every
corner, which lets the chip feed both instances from one trunk. Releases 2.0
and 2.1 run the clock at 6.0606 ns (165 MHz).

Each lane gate is placed at the centroid of the cells that it clocks and is
fixed there before the tree is built. In release 1.x each lane gate stood
beside its delay-line SRAM at the south edge, so the trunk ran south first and
the lane's subtree climbed back over some 500 um of rows. In trial r19 the
move took the mean insertion from 2.09 to 1.77 ns and the depth from 9 to 11
levels to 6 to 8, by the tree's estimate. No option of the tree builder alone
came close.

Bank gates sit beside their flops, behind a lane gate or on the free tree,
and the tree builder balances their leaves against the free ones. A leaf
buffer that the port clock moves leave without loads is removed.

The SRAMs are kept off the tree while it is built and are then hung on their
lane's subtree about 0.75 ns ahead of the mean flip-flop arrival at the slow
corner (0.71 to 0.79 ns in r19). Their input hold times are 0.85 to 0.94 ns
against a flip-flop clock-to-output of about 0.34 ns, and the early clock
also helps the read path, whose clock-to-output is about 5.3 ns at the slow
corner.

Early port registers
~~~~~~~~~~~~~~~~~~~~

The flops that drive ``out_*``, ``scan_out``, ``cfg_out_*`` and
``epoch_out*`` are clocked ahead of the mean, because the pair's outputs
leave its clock port after the trunk, the macro's insertion and the path from
register to pin (Budgets, Output budget). Three stages prepare them:

- Synthesis puts no bank gate in front of the output and pass registers, and
  their enables stay multiplexers. The flow's settings list them
  (``SYNTH_GATE_EXCEPT``: ``out_valid``, ``out_blank``, ``out_i*``,
  ``out_q*``, ``epoch_out*``, ``u_config.cfg_out_*``).
- Placement moves them to their pins and holds them there through the second
  global placement pass. The last flop of each scan chain joins them at its
  pin once the chains are stitched (Scan). Their port buffers keep the size
  that the repairs give them: a size-2 buffer is the fastest into the
  specified load, and the size that the layout once forced on them was
  undone by the repairs.
- After the tree, the port flops of each leaf move to a buffer of their own
  (``sg13g2_buf_16``, dont_touch) on an earlier net of the same gating. The
  buffer stands at the tap's driver, so the tap carries a short stub and the
  buffer carries the wire.

The tree stage tries the ten taps whose estimate comes nearest the target and
weighs each at both corners, since a lead made mostly of wire survives at the
fast corner and one made of cells shrinks:

- at the slow corner the target is 0.34 ns ahead of the mean, and no group
  may come earlier than the latest flop less 0.52 ns;
- at the fast corner a group may lead the fast mean by 0.12 ns at most;
- nets with eight or more loads, the SRAMs' taps and other port taps are
  left out.

A port flop that still sits behind a bank gate gets a copy of that gate, four
flops to a copy, with the same enable and test inputs, so that it can be
clocked early without the rest of its bank.

An early flop also shifts into the next flop of its chain ahead of that
flop's clock. We put a delay cell (``sg13g2_dlygate4sd3_1``) on the scan
branch of its output, so that the hold repair pads that branch and leaves the
path to the pin alone.

Skew around the early flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The early flops take up to 0.4 ns of the 0.6 ns skew, so the rest of the tree
must stay near the mean.

- Late banks. A bank gate whose flops arrive more than 0.15 ns after the mean
  is hung on an earlier net of the gating above it, where one brings its
  latest flop nearer the mean.
- Late leaves. A leaf whose flops arrive more than 0.12 ns after the mean is
  moved to an earlier net of its own gating, where one brings its latest flop
  nearer the mean without taking it more than 0.1 ns before the mean.
- Hold into gated flip-flops. Each lane or solver gate takes its clock near
  the root, so a transfer from a free flop to a gated one shares little of
  the tree. Where such a transfer, or a path to an output, keeps under
  0.14 ns of hold at the fast corner, the launching free leaf is made later
  by a larger buffer or else by one more buffer, so that the repair need not
  pad the data. A leaf made later must stay within 0.44 ns of the earliest
  flop, the early port flops included. Past that ceiling the repair pads the
  data instead. The early flops' own leaves are not touched.

Clock ECO on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage can only estimate the port buffers' new wires, and it took the
long ones up to 0.3 ns slow, so the port flops land 0.06 to 0.33 ns away from
where they were aimed. The routed layout therefore passes a clock ECO stage
(``flow/clock_eco.tcl``) before it is finished. It reads the layout as
sign-off will time it:

- The layout is extracted as the views are, with the vias' resistance of the
  technology LEF, and the slow, typical and fast corners are loaded, so that
  the register that the constraints take as the mean (``at_mean_arrival``)
  is picked as sign-off picks it.
- An output's hold is counted from that register's early clock arrival at the
  fast corner, and its setup in the macro from the late arrival at the slow
  corner, as sign-off's reports show. The timer of the layout tools takes the
  late arrival for hold too, which read the early outputs 0.06 ns short where
  sign-off found 0.003 ns (run r22's ``out_q[3]``).
- An output's room at the pair is counted from the macro's first clock
  buffer: the pair's trunk takes the place of the specified driver there
  (Output budget).

Each round then gives each group of port flops at most one change, whichever
leaves the least miss of output hold (2.2 times, the ratio of the corners'
cell delays) and of the skew floor (the latest flop less 0.57 ns at slow):

- a repeater half way along the group's wire, where the clock slew at its
  flops is over 0.17 ns at slow;
- a smaller size of its port clock buffer, measured in place, as long as the
  clock slew stays under that limit;
- a delay buffer ahead of its port clock buffer, judged by what one added in
  run r23 (size 16: 0.11 ns at slow and 0.048 ns at fast; size 2: 0.15 and
  0.065 ns), since its net has no wires until it is routed.

No change may take an output's room under 0.05 ns, or lower it where it is
under already, and none may leave the hold into the group's flops under
0.03 ns. Where an output's hold is still short after that, its port buffer
takes the next size down (about 0.02 ns at slow, 0.01 ns at fast) if the
room stays. Every other cell stays where it is, the new and resized cells are
placed beside their nets, the touched nets are routed again, and the next
round measures the result, four rounds at most.

Scan
----

Every flip-flop but the two reset synchronizer stages is a scan flop. Eight
chains are stitched by location after the second global placement pass: one
chain for each column, and the three remaining chains split the longest ones
north and south. Chains are numbered west to east, and chain c ends at
``scan_out[c]`` next to its column.

Inside a chain the flops of one clock branch are kept together, so that a
chain changes branch as seldom as its flops allow. A branch is a clock root:
the free-running tree, a lane's gate or the solver's gate. The bank gates of
synthesis below a root do not start a branch of their own, since shift holds
them open and the tree balances them against their root's other leaves. At
each change a lockup latch (``sg13g2_dllrq_1``, reset tied off) follows the
last flop of the branch. It is clocked from that branch and open while its
clock is low, so it adds no shift cycle and lets the next branch be late by up
to half a period.

In function ``scan_out`` is a plain register output with the budget of
``out_*``, both in the macro and at the pair. The last flop of each chain is
therefore an early port register (Clocking):

- It must have no bank gate, which would hold its clock late. The stitch
  ends the chain on the southmost flop without one in its last branch. Where
  that branch has none, the last branch in shift order that has one is moved
  to the end of the chain, which adds no lockup latch.
- Once the chains are stitched, that flop is moved to its pin.

The output and pass registers stay in the chains like any other flop. Each
launches into the next flop of its chain ahead of that flop's clock, and its
scan branch carries a delay cell for hold (Clocking).

Budgets
-------

Release 2.0 runs ``core_clk`` at 6.0606 ns. At the slow corner, after
0.22 ns of setup uncertainty and about 0.1 ns of 5% variation on the clock
insertion:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Register to register
     - about 5.5 ns after derates
   * - Sample pin to input register
     - 6.06 - 2.9 - 0.22 - 0.1 = 2.84 ns
   * - Output register to pin, in the macro
     - 6.06 - 3.3 - 0.22 - 0.1 = 2.44 ns
   * - SRAM clock to read register
     - 6.06 - 5.57 - 0.22 = 0.28 ns, plus the SRAM clock lead
   * - Chain or epoch input, pin to pass register
     - 6.06 - 2.6 - 0.22 = 3.24 ns
   * - Chain or epoch output, pass register to pin
     - 3.24 - 0.42 - 1.9 = 0.92 ns after the mean (0.42 ns for the pair's
       trunk and port buffer), set as 4.9 ns outside
   * - Reset pin to the synchronizer
     - 3.0 ns, half the period, with no hold check
   * - Pair output (``l*_out_*``, ``l*_scan_out*``) from the pair's clock port
     - 6.06 - 0.22 - 3.3 = 2.54 ns for trunk, insertion and register to pin
   * - Pair chain and epoch output from the pair's clock port
     - 6.06 - 0.22 - 2.6 = 3.24 ns

The pair binds. It has no registers, so its budgets count from its clock port.
Its trunk to the macros' clock pins took 0.42 ns with a stock tree of two
levels (run r19); since run r23 the port drives one strong buffer for each
macro and the trunk takes 0.30 ns, and the pair's port buffer takes another
0.12 ns of each output's budget. Sign-off times the macro to the specified
budgets and the pair to its own.

The chain and epoch ports are split unequally between the two sides of the
pass register. The register stands at the east edge, next to the outputs, and
the input side carries the wire across the strip. The inputs keep the
specification's 2.6 ns outside. The outputs are held to what the pair's
3.24 ns at its east edge leaves after the trunk and a mean insertion of about
1.9 ns. Across the abutment both sides together take 3.24 + 0.92 = 4.16 of
the 5.84 ns.

Run r19 measured these paths on release 1.2's placement with the grade's
tree, before any design change:

.. list-table::
   :header-rows: 1

   * - Item (slow corner, r19)
     - Measured
   * - Mean insertion (min, max), skew
     - 1.785 ns (1.549, 1.964), 0.415 ns
   * - SRAM clock arrival, lead
     - 1.00 to 1.08 ns, 0.70 to 0.79 ns
   * - Register to pin: ``out_*``, ``scan_out``, ``cfg_out``, ``epoch_out``
     - 1.087, 1.304, 0.988, 1.021 ns
   * - Pin to register: ``smp_*``, ``cfg_in``, ``epoch_in``
     - 0.889, 1.445, 0.826 ns
   * - Worst register to register, by unit
     - lane +0.340 (SRAM read), clock gate enables +0.497, combiner +0.540,
       solver +0.722 ns
   * - Pair from its clock port: ``l*_out_*``, ``l*_scan_out*``, ``cfg_out``,
       ``epoch_out``
     - -0.668, -0.841, +0.162, +0.099 ns

Output budget
~~~~~~~~~~~~~

An output of the pair must reach its pin 2.54 ns after the pair's clock port.
After 0.30 ns of trunk and 0.12 ns of port buffer, the macro's output must be
at its pin 2.12 ns after the macro's clock pin, which is 0.22 ns after a mean
insertion of about 1.9 ns. With the flop at its pin, its clock to output and
the port buffer take about 0.5 ns at the slow corner, so the flop must be
clocked about 0.3 ns before the mean. The tree stage aims at 0.34 ns, inside
sign-off's rule of 0.5 ns from the mean for port registers, and the clock ECO
delays each group from there. Once the tree is built, the layout stages also
read ``constraints/stap_tree.sdc``, which holds ``out_*`` and ``scan_out`` to
5.6 ns outside, the same 2.12 ns counted from a mean of about 1.9 ns. Sign-off
reads only the function and shift constraints.

Timed alone, the macro's clock pin takes the specified driver (a size-2
buffer), which reached the first clock buffer in 0.063 to 0.130 ns in run
r23's layouts; in the pair the trunk takes its place, and that first buffer
takes up to 0.03 ns more with the trunk's slower edge. An output timed alone
must therefore be at its pin within 2.127 ns plus the driver's delay to the
first clock buffer (2.827 ns for the chain and epoch outputs). Two layouts of
run r23 checked this: ``out_q[15]`` at 2.184 ns alone came to 2.444 ns at the
pair's port, and ``out_i[0]`` at 2.194 ns to 2.540 ns. Sign-off's timing of
the pair then read about 0.04 ns less than this count, in the trunk's wire
(sign-off's extraction gives it 0.74 to 0.82 kOhm, the layout's 0.31 kOhm
with its double width) and in the macro's arcs, which the clock ECO keeps as
its 0.05 ns margin.

The macro's output hold binds the other way. In the function constraints,
which sign-off reads, the outputs keep ``-min 0.0`` against the mean clock
arrival, with 0.05 ns of hold uncertainty, and sign-off counts that mean from
the reference register's early arrival at the fast corner. At the fast corner
the flop's clock to output and the port buffer take about 0.19 ns, so a port
flop may lead that arrival by about 0.14 ns at most.

Both bounds act on the same lead, and the tree does not keep its shape across
corners. Its paths are about 2.3 times slower at slow than at fast (mean
insertion 1.910 ns against 0.83 ns in run r21), and long wires scale less
than cells. A lead of 0.3 ns at slow therefore comes with about 0.13 ns or
more at fast. With the mean insertion at about 1.9 ns, and not the 1.6 ns
that we planned after r19, the window between setup at the pair and hold at
the macro's pins is a few hundredths of a nanosecond wide, and the skew over
every flip-flop must fit the same early flops within 0.6 ns of the latest.

Release 2.0 meets the three by these means, each found in runs r21 to r23:

- The pair's trunk gives back 0.10 ns (one buffer for each macro).
- The clock ECO judges the outputs as sign-off does, so that it neither pads
  hold that sign-off does not miss nor spends setup that the pair needs.
- The clock ECO moves each group by the finest step that it has: a smaller
  clock buffer, a size-16 delay buffer, or a smaller output buffer.
- The layout's hold repair keeps 0.02 ns on the early outputs instead of its
  usual 0.1 ns, because padding them costs the pair's setup. The tree
  constraints do this with ``-min 0.08`` on ``out_*``, ``scan_out`` and, since
  run r23, the chain and epoch outputs, whose padding once turned an output
  buffer into a 0.7 ns delay cell.
- The input buffers stand at their pins, which ended the long pin nets on
  the epoch inputs (0.36 pF) that broke the pair's capacitance and slew
  limits.

The margins are thin: in run r23 the macro's output hold came to a few
picoseconds by sign-off's count and the skew to within a few picoseconds of
its limit, and they depend on where the tree stage's taps land. A lower mean
insertion (an own trunk above the lane gates) would widen the window and has
not been tried.
