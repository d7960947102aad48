r29: figures behind release 2.1's specification text
=====================================================

Run on a clean clone of commit b6c7720 with ``make eco-adaptation-spread
eco-floor-zero`` (2 min 40 s at eight processes). Both targets run on the
bit-exact model of release 2.1, the patched copy that ``make eco-source``
writes; the RTL and the gate-level benches were not run for this record.
The model and the RTL agree on every case of the copy (``make eco-bench``,
r25, and sign-off's gate-level runs, r27 and r28), ``release_adaptation``
included.

The figures back three statements of the specification's Release 2.1
section and the interface's port table, which were made exact in the same
change. Nothing in the RTL, the constraints' values or the layout changed.

Adaptation after a release
--------------------------

``scripts/adaptation_spread.py`` builds the generator's
``release_adaptation`` case (tone of amplitude 1000 on all four elements
from sample 300, noise of 20 per rail, reset MU_SHIFT, L 32, THRESH 8.0,
POST_GUARD 4), with its trip and recovery checks, for each noise seed, tone
frequency and phase pattern, and measures the same fall: the tone's power
at element 0 against the mean of ``|y|^2 / 16`` over outputs 256 to 511
after the first clean output. Frequencies 0, 0.003, 0.0191, 0.2, 0.45, 0.5,
-0.33 and -0.49 cycles per sample; phases between the elements equal (in
phase), rising by a random step in (-pi, pi) (a plane wave on a
half-wavelength line) or random; 84 noise seeds for each pair, 2,016 runs
at each TAPS. Every run tripped and recovered as the case's checks ask.

.. list-table:: Fall in dB over 2,016 runs at each TAPS
   :header-rows: 1

   * - TAPS
     - Mean
     - rms between runs
     - Lowest
     - Means by frequency
     - Means by phase pattern
     - Runs under 29 dB
   * - 2
     - 30.00
     - 0.29
     - 29.11
     - 29.97 to 30.03
     - 30.00 to 30.01
     - 0
   * - 3
     - 30.26
     - 0.29
     - 29.35
     - 30.22 to 30.28
     - 30.25 to 30.26
     - 0
   * - 4
     - 30.28
     - 0.29
     - 29.35
     - 30.24 to 30.31
     - 30.28 to 30.29
     - 0

No run fell under 29 dB. At TAPS 2, 29 dB lies 3.4 rms under the mean, so if
the spread is taken as normal about one realization in 3,500 falls short of
it (an estimate, not a count): a check of at least 29 dB on one noise
realization can fail. The generator's case is one realization (29.4 dB, r25)
and keeps its check. The noise limits the fall: element 0 carries the
reference tap at 1.0, and its own noise of 800 in power lies 31.0 dB under
the tone, so on average the output cannot fall further than that; the
cancelling weights' noise takes the mean to 30 dB.

Detections after a trip from a floor of zero
--------------------------------------------

``scripts/release_floor_zero.py`` feeds zero up to sample 255 and then a
constant interferer on every element, whose run holds the floor at zero and
trips at sample 1279, and counts the detections after the trip at every
THRESH from 0x11 to 0xFF. The count reaches N(T) only for the two smallest
interferers, at one threshold:

.. list-table::
   :header-rows: 1

   * - Interferer (I, Q)
     - Power
     - THRESH at which the count is N(T)
     - THRESH with fewer
     - Over N(T)
   * - (1, 0)
     - 1
     - 0x15 (6 of 6)
     - 238
     - none
   * - (1, 1)
     - 2
     - 0x15 (6 of 6)
     - 238
     - none
   * - (1000, 0)
     - 10^6
     - none
     - 239 (N(T) - 1 each, as the self-test of r25 finds)
     - none

At THRESH 0x15 (T = 21) with power 1 the floors after samples d + 1 to
d + 8 are 64, 112, 148, 175, 195, 210, 222 and 230, so the floors before
samples d + 1 to d + 6 (0 to 195) all lie under 4096 / 21 = 195.05 and all
six samples are detected. The rounding of the fast shift slows it near small
values. A second probe with the interferers (2, 0), (2, 1), (2, 2), (3, 0),
(4, 0), (5, 0), (8, 0), (16, 0) and (100, 0) found no THRESH at which the
count reaches N(T).

The script exits 1 when a count passes N(T) or no trip from a floor of zero
is seen. It did so on two bad inputs: a copy of it whose N(T) dropped the
added one (``interferer (1, 0) THRESH 0x15: 6 detections, over N(T) = 5``)
and release 2.0's model, which has no release (``no trip at 1279 from a
floor of zero``). After the run the script took its block, feed, run length
and N(T) from the patched self-tests and generator in place of its own
copies; its output on the patched model is byte-identical to this run's, the
shortened N(T) fails as before, and release 2.0's model, which lacks those
helpers, now stops it with ``no floor release in this model's generator and
self-tests`` (exit 1). ``adaptation_spread.py`` loads the model once per
process; its output at TAPS 2 is byte-identical to this run's.

Read, not run
-------------

- Which MU_SHIFT an update uses: ``stap_slot.sv`` copies MU_SHIFT into its
  active register at each slot's first edge, and ``stap_solver.sv`` samples
  that register in cycle 6 of slot m, the last cycle in which it holds slot
  m's settings; the model's solver takes slot m's settings. No case writes
  MU_SHIFT next to an update's slot.
- The chain outputs' budget inside the macro: the macro's function
  constraints hold a pass register's output to 0.92 ns after the mean clock
  arrival (4.9 ns outside), and the pair's comment now gives that figure. No
  constraint value changed, so no timing or sign-off run was repeated.
