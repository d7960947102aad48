r25: sustained interferer and the floor release of release 2.1
==============================================================

Cause
-----

The detector updates its floor only while the element fills or when blank(n)
is clear. An interferer that starts after the fill with a power over THRESH
times the floor is detected on every sample, so blank stays set, the floor is
never updated again and the element blanks and freezes the solver for good.
We reproduced it on release 2.0's model and RTL with noise of 120 per rail,
the reset settings and a steady tone on all four elements from sample 1200.

Release 2.1 counts ticks (slots of samples n with n mod 256 = 255) over a run
of held samples. At the fifth tick the floor takes the fill's fast shift until
the next tick. A run from sample s trips at s + W(s), with W(s) between 1,024
and 1,279, and a constant interferer is then detected on at most K(T) more
samples. The RTL is ``eco/rtl.patch``, and the model follows it in
``eco/model.patch``.

Commands
--------

All runs are on commit 79b1db5's tree, with the patches of ``eco/`` applied in
``build/eco/src``::

    make eco-source
    make eco-bench
    make eco-shadow-fault
    make eco-release-fault
    make weakness-cases

Release 2.0
-----------

``make weakness-cases`` first runs ``scripts/weakness_cases.py --release 2.0``
on the locked model and RTL. The vectors come from the locked model, so the
bench matches the RTL against them, and the rule check reads the same
vectors. The rule check fails as recorded, which is the expected result::

    sustained_tone_600     model rule FAIL, as recorded for release 2.0: element 0 blanked from 1201 to 4999, past its trip at 2303; outputs 2000 to 4999 blanked True, updates from 1400 0
                           bench PASS (0.2 s, /work/main/build/weakness/2.0/logs/sustained_tone_600.log)
    sustained_tone_1500    model rule FAIL, as recorded for release 2.0: element 0 blanked from 1200 to 4999, past its trip at 2303; outputs 2000 to 4999 blanked True, updates from 1400 0
    host_workaround        model PASS: ELEM_EN 0xE refused (STATUS 0x0002), detections [3000], first clean output 3134, 927 updates

The host workaround for releases 1.0 to 2.0 is a LOOKAHEAD write of the value
in force. It restarts every element's fill and fast floor, at the cost of
L + TAPS - 1 blanked outputs after the write (here 129, plus the post-guard of
the one detection at the restart). An ELEM_EN write with bit 0 clear is
refused and sets STATUS bit 1, so element 0 cannot be restarted by an enable.

Release 2.1
-----------

The same stimulus on the patched copy::

    sustained_tone_600     model rule PASS: trips at [2303], first clean output 3407, 790 updates
    sustained_tone_1000    model rule PASS: trips at [2303], first clean output 2438, 1275 updates
    sustained_tone_1500    model rule PASS: trips at [2303], first clean output 2438, 1275 updates

.. list-table:: Sustained tone from sample 1200, reset settings
   :header-rows: 1

   * - Amplitude
     - Release 2.0
     - Release 2.1
   * - 600
     - blanked from 1320 to 4999, no update
     - trip at 2303, first clean output 3407
   * - 1000
     - blanked from 1320 to 4999, no update
     - trip at 2303, first clean output 2438
   * - 1500
     - blanked from 1320 to 4999, no update
     - trip at 2303, first clean output 2438

At 600 the tone is detected on about five samples in six, so the runs of
elements 1 and 3 break before their fifth tick. Those two floors then creep up
through the undetected samples, as in release 2.0, and hold the outputs
blanked until 3406. The rule covers unbroken runs only, so this is within it.

Benches
-------

``make eco-source`` rewrote all 35 locked cases byte for byte (``diff -r``
of each folder against ``tests/cases``). ``make eco-bench`` ran the patched
model's 20 self-tests and then the patched RTL in Verilator:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - TAPS 2, every case of the copy, 6.0606 ns
     - 44 passed, 0 failed
   * - TAPS 3 and 4, every macro case written afresh
     - 62 passed, 0 failed in 102 s
   * - fill shadow monitor on every macro case
     - 31 passed, and both fault copies caught on late_enable
   * - ``eco/faults/release_early.patch``, ``release_kept.patch``
     - floor_release_runs and floor_release_noise fail on both

The whole of ``make eco-bench`` took 3 minutes. The new runs took 0.4 to
0.9 s each at TAPS 2.

The new cases come to these lengths. ``directed``, at 114,253 edges, is the
longest run that sign-off already takes.

.. list-table::
   :header-rows: 1

   * - Case
     - Edges
   * - floor_release
     - 84,195
   * - floor_release_noise
     - 63,955
   * - floor_release_runs
     - 90,819
   * - floor_release_events
     - 104,569
   * - pair_floor_release
     - 40,065

Model figures
-------------

The self-tests confirm W = 1,024 for a run from a tick and W = 1,279 from
the sample after one. Runs of W samples never trip, and runs of W + 1 trip at
their last sample. From a floor of zero the detections after the trip last
ceil(ln(T/(T-16))/ln(4/3)) samples, one under K(T), for every THRESH from
0x11 to 0xFF (10 at 0x11, 4 at 0x18, 1 from 0x40 up).

After a release at the reset MU_SHIFT, a tone of 1000 on all four elements in
noise of 20 per rail falls to -29.4 dB at the output. This is the mean of
``|y|^2 / 16`` over outputs 256 to 511 after the first clean one, against the
tone's power at element 0. It settles at -30 dB, which the noise sets. The same
tone with no noise reaches -66 dB. The generator holds the case to a fall of
29 dB.

Not covered
-----------

- Pair cases carry no checks in the generator, so the trip of
  ``pair_floor_release`` is seen only through the bench against the model.
- A DME pulse that beats with a steady tone at THRESH 0x11 pulls the floor
  under the tone's own power, and the tone then holds the floor. Release 2.0
  keeps it blanked for good and release 2.1 trips. The DME case therefore
  runs on a silent input, where no run passes 968 samples and nothing trips.
- The gate-level bench and sign-off did not run on release 2.1.
