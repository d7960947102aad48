r11: second review cases and sign-off from a clean checkout
===========================================================

A second review of the plan worked four cases (R10 to R13 in
``doc/design_review.rst``). Each got a directed case, a rule test on the
model and a faulty copy of the RTL, and each was run on the design as it
stood before any change.

.. list-table::
   :header-rows: 1

   * - Finding
     - Directed case
     - Design as it stood
     - Faulty copy (``make review-cases``)
   * - R10, one look-ahead read for four pre-guards
     - ``preguard_elements``
     - pass, PRE_GUARD was already global with a counter per element
     - element 0's look-ahead bit used for every element: fails at output 344
   * - R11, fill zeros left in the taps
     - ``fill_boundary``
     - pass, the zeros keep b and hold ``out_blank`` and the freeze
     - fill zeros entered without b: ``out_blank`` clear at output 452
   * - R12, writes to a stopped lane
     - ``disabled_writes``
     - pass, the element registers run on the free clock
     - writes dropped while the lane is stopped: read-back 0x80 for 0x40
   * - R13, K through the newest tap
     - ``reference_latency``
     - fail: through the reference tap K was 16 at TAPS 3 and 4 but 10 at
       TAPS 2, and the specification said 10
     - TAPS 2 without its output slot, which is the design as it stood:
       every output a slot early

R13 was a fault of the specification. The correlators time-stamp on the
signal, and the signal passes element 0's reference tap, which is tap 1 at
TAPS 3 and 4. K is now stated through that tap, 16 clocks for every TAPS
value, and at TAPS 2 the result waits one slot in a second register. At
TAPS 3 the change is a generate branch that is not taken, and the synthesized
netlist was byte-identical to the frozen one, so the layout did not move. The
bench's latency figure went from 10 to 16 at both levels and was recorded
again (``signoff.csv``). The sign-off bench takes at most twelve runs and no
parameter override, so the four directed cases also run there as phases of
one case (``directed``), and the TAPS copies of the bench are written by
``scripts/bench_at_taps.sh``.

``make signoff`` then ran in a fresh clone of commit 73389e6 with an empty
build folder, in 43 minutes, and gave SIGNOFF PASS at both levels in one run
(``make_signoff.txt``, ``signoff_stap.txt``, ``signoff_stap_pair.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - ``stap`` setup, slow (ns)
     - +0.554
     - +0.554
   * - ``stap`` hold, fast (ns)
     - +0.093
     - +0.093
   * - ``stap_pair`` setup, slow (ns)
     - +0.211
     - +0.211
   * - ``stap_pair`` hold, fast (ns)
     - +0.240
     - +0.240
   * - Latency excess through the reference tap (clocks)
     - 16 (reported as 10, newest tap)
     - 16
   * - Bench runs against the model at TAPS 2 and 4
     - 24
     - 34
   * - Sign-off checks passed, ``stap`` and ``stap_pair``
     - 30 and 29 (record), 30 on re-run
     - 30 and 30

Not changed: after each fill ``out_blank`` stays set TAPS - 1 outputs longer
than the window needs, because the fill counts L + TAPS samples and its zeros
then pass through the taps. The bench prints ten mismatches in detail, so on
the faulty TAPS 2 copy the reference latency check's own lines came after
earlier output mismatches and were seen only with a higher limit; the run
fails either way.

r12 repeated ``make signoff`` in a fresh clone of commit 084f80e, after the
benches' shared code had been moved into include files and the case
generator's repeated set-up into two functions (every vector byte-identical).
It took 40 minutes and gave SIGNOFF PASS at both levels with the same figures
as r11, which the excerpts in ``runs/`` now show.
