r26: mutants of release 2.1's floor release
============================================

``scripts/release_mutants.py`` reads ``rtl/stap_floor_release.sv`` of the
patched copy and the lines that ``eco/rtl.patch`` adds to
``rtl/stap_lane.sv``, and writes each mutant into its own copy under
``build/eco/mutants/NAME`` (``rtl/`` and ``tb/`` copied, ``tests`` linked to
the copy's). Every mutant runs the floor release cases with the copy's
``tb/run.sh`` at 6.0606 ns, three copies at a time on four CPUs. The
unchanged copy runs first and must pass.

Operators
---------

Each operator is applied at every site it finds:

- each of ``& | && || == != + -`` swapped with its partner
- each ``if`` condition negated, and replaced by ``1'b1`` (enable dropped)
- each sized constant changed by one in both directions, and the ``'0`` of
  the run clear set to 1 and 7
- each reset value inverted
- each non-blocking assignment outside reset replaced by a hold
- each inversion removed, and each operand of a two-operand logic
  expression kept alone
- each input and each signal of the module stuck at 0 and at all ones, and
  each bit of ``write_ptr`` and ``run_ticks`` stuck at 0 and at 1
- each connection of the lane's new lines moved to a neighbouring net
  (``cycle[k]`` to ``cycle[k-1]`` and ``cycle[k+1]``, ``lane_clk`` to
  ``clk``, ``blk_fill`` and the detector's ``floor_fast`` to ``slot_fill``)

This gives 98 mutants, none of them a textual duplicate. The cases are
floor_release, floor_release_noise, floor_release_runs,
floor_release_events and the sequences lookahead, enables, guards and
resets on ``stap``. pair_floor_release runs only on a mutant that passes all
of these, to save the pair's build. A mutant is killed when a case ends with
``BENCH FAIL``. A failed build, a case without a verdict or a run over
30 minutes is an error.

First run
---------

On the tree of commit 85b37f4 with the script::

    make eco-release-mutants
    python3 scripts/release_mutants.py --out build/eco/mutants_survivors \
        --only keep_23_left keep_25_left reset_32 enable_33 reset_40 \
        swap_46_plus stuck1_rst_n stuck1_live stuck1_fill_stage \
        lane_284_clk lane_286_cycle_6
    python3 scripts/release_mutants.py --cases workload \
        --only const_15_5 keep_34_left stuck0_release_on \
        --out build/eco/mutants_weak

The make run rebuilt ``build/eco/src`` first (``locked cases unchanged:
35``), because ``flow/eco_source.mk`` had changed. It ran with an empty
``eco/mutants_equivalent.txt`` and took 24 min 29 s (84 min of CPU)::

    baseline passes in 38 s
    98 mutants: 87 killed, 0 equivalent, 11 survived, 0 errors in 1413 s
    make: *** [flow/eco_source.mk:99: eco-release-mutants] Error 1

floor_release killed 84 of the 87, floor_release_events killed negate_33
and lane_289_cycle_3, and floor_release_runs killed keep_48_right. No mutant
needed the pair case to be killed.

Survivors
---------

Seven survivors are equivalent and are now listed with their reasons in
``eco/mutants_equivalent.txt``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why nothing can see it
   * - reset_32
     - ``fast`` resets to 1
     - ``fast`` is read only at a live floor stage, and the cycle 4 edge of
       that slot reloads it
   * - enable_33, stuck1_fill_stage
     - ``fast`` loads at every lane clock edge
     - the value seen at the floor stage is the one loaded at cycle 4 in
       either version
   * - reset_40
     - ``run_ticks`` resets to 7
     - L is at least 32, so the first live slots fill and the first floor
       stage clears the count before a tick
   * - swap_46_plus
     - ``run_ticks`` counts down
     - the count starts at 0 and is only compared with 4, and -k mod 8 is 4
       exactly when k mod 8 is 4
   * - lane_284_clk
     - the release runs on ``clk``, not ``lane_clk``
     - the extra edges fall in slots without a floor stage and only reload
       ``fast``
   * - lane_286_cycle_6
     - the run steps at cycle 6
     - samples are at least six edges apart, so every input holds from
       cycle 5 to cycle 6

Four survivors change the function, so the cases were too weak for them.
Each needed one more release event:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Stimulus that would kill it
   * - keep_23_left, stuck1_live
     - the run steps without ``slot_live``
     - Disable an element after the fourth tick of its run and enable it
       again by an ELEM_EN write that lands in a tick slot (n mod 256 = 255)
       before cycle 5, with L 128. The lane clock runs in that slot, so the
       mutant sets ``release_on``, and the floor keeps the fast shift from
       the end of the fill to the next tick. A FLOOR_HI and FLOOR_LO read
       in that span shows it.
   * - keep_25_left
     - ``held`` without ``~fast``
     - An interferer that the fill's fast shift does not reach (THRESH
       0x11, as in release_in_fill) from before a tick inside a fill of L
       255. The mutant counts that tick and trips one tick early. A second
       step up just before the tick that ends a release also works, because
       the mutant then trips six ticks later instead of five.
   * - stuck1_rst_n
     - no reset of the run and release flags
     - A reset during a release, that is between the deciding tick and the
       next one. After the reset the fill of L 128 ends at sample 128, and
       the mutant keeps the fast shift until sample 255.

The seven equivalent mutants and the four open ones were then run again
alone with the equivalence list in place::

    11 mutants: 0 killed, 7 equivalent, 4 survived, 0 errors in 353 s

The script exited with 1, so ``make eco-release-mutants`` failed on that
tree. The events below were added for the four.

Weakened case list
------------------

To see the check fail on a bad input, three mutants that floor_release
kills were run on workload alone, where no run ever trips::

    3 mutants, cases workload, 3 at a time on CPUs 0,1,2,3
    baseline passes in 19 s
    const_15_5         15: 3'd4 -> 3'd5                                         survived  -
    keep_34_left       34: fast <= blk_fill | release_on; -> fast <= blk_fill;  survived  -
    stuck0_release_on  release_on stuck: 1'b0                                   survived  -
    3 mutants: 0 killed, 0 equivalent, 3 survived, 0 errors in 56 s

The script exited with 1. A case list that cannot run stops it before any
mutant, with exit 2::

    $ python3 scripts/release_mutants.py --cases no_such_case --only drop_48 \
          --out build/eco/mutants_bad
    the unchanged copy does not pass the cases: killed no_such_case

The bench's log there reads ``ERROR: edge 0: missing vector files in
tests/cases/no_such_case/``.

Added events
------------

``eco/cases.patch`` now appends three builders to two sequences. Every
builder of a sequence starts from its own reset, so the vectors of the
earlier builders are unchanged (their stimulus lines are a prefix of the new
files), and the other cases are written as before. ``release_settings`` takes
the look-ahead as an option, with 32 as before.

.. list-table::
   :header-rows: 1

   * - Builder
     - Sequence
     - Event
     - Checks on the model's trace
   * - release_tick_in_fill
     - floor_release_runs
     - L 255 from the start and a LOOKAHEAD write landing in slot 2, so
       the fill covers slots 2 to 256 and tick 255 is its second last slot.
       The tone on every element steps from 300 to 1,200 at sample 253, at
       THRESH 0x11 and POST_GUARD 0.
     - every element fills and blanks at tick 255, no run is counted in
       the fill, the run from 257 trips at 1,535 (not at 1,279) with the
       256 released samples, then the detection bound and the guards after
       it
   * - release_enable_at_tick
     - floor_release_events
     - L 128, noise 40, the step on element 1 alone from tick 255 (THRESH
       0x80, POST_GUARD 4). ELEM_EN 0xD lands before slot 1,031, after the
       fourth tick, and ELEM_EN 0xF is taken two edges after the take of
       tick 1,279. FLOOR_HI and FLOOR_LO of element 1 are read at slot
       1,495.
     - run count 4 before the disable, kept with the element off up to slot
       1,279, fill in slots 1,280 to 1,407 only, run count 0 after the
       enable, detections end within the bound and no blanking after the
       post-guard, no release anywhere
   * - release_reset_in_release
     - floor_release_events
     - L 128, noise 40, the step on every element from tick 255. The run
       trips at 1,279 and a reset follows sample 1,302. The same settings are
       written again, and the FLOOR_HI and FLOOR_LO of all four elements are
       read at sample 215 after the reset.
     - all four trip at 1,279 and are released up to the reset, fill flags
       set in samples 0 to 127 after it and clear after, no blanking from
       sample 128 on, no release in the 264 samples after the reset

Each check raises ``CaseError`` when the trace does not follow the rule, as
in the other builders. The floor reads fall where the survivors keep the
fast shift and the rule does not: from the end of the refill to tick 1,535
for keep_23_left and stuck1_live, and from sample 128 to 255 after the reset
for stuck1_rst_n. Noise of 40 per rail makes the fast and slow floors differ
at the reads.

The runs grow as follows (``make eco-source``, edges of each case):

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - floor_release_runs
     - 90,819
     - 102,068
   * - floor_release_events
     - 104,569
     - 123,516
   * - stap total
     - 864,123
     - 894,317

Second run
----------

Before the full run, the four survivors were run on a scratch copy of
``build/eco/src`` with the new generator and vectors, on the two changed
cases only::

    python3 scripts/release_mutants.py --tree build/eco/dev \
        --out build/eco/mutants_dev --equivalent /dev/null \
        --cases floor_release_runs floor_release_events \
        --only keep_23_left stuck1_live keep_25_left stuck1_rst_n

    baseline passes in 16 s
    4 mutants: 4 killed, 0 equivalent, 0 survived, 0 errors in 66 s

Each failed first at its own event. keep_23_left and stuck1_live read a
different floor at the read of release_enable_at_tick::

    ERROR: edge 113585: chain byte 795: cfg_out valid 1 start 0 data 86, expected start 0 data f0

stuck1_rst_n at the read after the reset in release_reset_in_release::

    ERROR: edge 123149: chain byte 927: cfg_out valid 1 start 0 data 1f, expected start 0 data 4e

and keep_25_left trips a tick early in release_tick_in_fill, where its
outputs come back unblanked before the rule's::

    ERROR: edge 100130: output 16639 (taken at 100113): out_i fffe out_q 0002 out_blank 0, expected 0000 0000 1

Then, on the tree of commit 935fc6b with this change::

    make eco-source
    make eco-bench
    make eco-release-fault
    make eco-release-mutants

The last three ran under ``taskset -c 0-3``. ``make eco-source`` rebuilt the copy in 58 s (``locked cases unchanged:
35``). ``make eco-bench`` passed in 2 min 46 s: the model's 20 self-tests,
44 of 44 cases at TAPS 2 at 6.0606 ns, and 62 of 62 at TAPS 3 and 4.
``make eco-release-fault`` passed in 35 s. Both fault copies (release_early
and release_kept) failed floor_release_runs and floor_release_noise
(``0 passed, 2 failed``) as they must.

The first ``make eco-release-mutants`` stopped after 20 min 49 s, with 66
killed and 4 equivalent so far (the four former survivors among the killed).
Another make run had rebuilt ``build/eco/src`` meanwhile, because a new
commit changed ``scripts/power_table.py``, one of the copy's inputs. The
script then failed to copy the missing ``tb/``::

    FileNotFoundError: [Errno 2] No such file or directory: '/work/main/build/eco/src/tb'
    make: *** [flow/eco_source.mk:99: eco-release-mutants] Error 1

The rebuilt copy has the same vectors (``stap total edges 894317``,
``locked cases unchanged: 35``). The target was run again on it, on the tree
of commit c49dec5 with this change, whose new commits touch neither the
RTL, the model nor the cases. It exited with 0 after 19 min 42 s (71 min of CPU)::

    baseline passes in 42 s
    98 mutants: 91 killed, 7 equivalent, 0 survived, 0 errors in 1181 s

floor_release killed 84, floor_release_runs killed keep_25_left, negate_33,
keep_48_right and lane_289_cycle_3, and floor_release_events killed
keep_23_left, stuck1_live and stuck1_rst_n. negate_33 and lane_289_cycle_3
now fail first in floor_release_runs because release_tick_in_fill runs
before floor_release_events. The seven equivalent mutants are those listed
above, and ``eco/mutants_equivalent.txt`` is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Killed
     - Equivalent
     - Survived
     - Time
   * - First, empty equivalence list
     - 87
     - 0
     - 11
     - 24 min 29 s
   * - First, the eleven again with the list
     - 0
     - 7
     - 4
     - 353 s
   * - Second, with the added events
     - 91
     - 7
     - 0
     - 19 min 42 s

Not checked
-----------

- The equivalence reasons are argued from the RTL and the interface rules.
  No formal proof was run for them.
- The mutants ran only at TAPS 2 at 6.0606 ns. The new events passed on the
  unchanged RTL at TAPS 3 and 4, but the mutants were not run there.
- The gate-level netlist was not simulated with the longer runs, so their
  time at gate level (floor_release_events now 123,516 edges) is not known.
- pair_floor_release ran only on the mutants that passed the lane cases.
- A mutant that fails to build, or a case without a verdict, has not been
  seen in a run, since no mutant hit either.
