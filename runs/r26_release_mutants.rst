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

Commands
--------

On the tree of commit 85b37f4 with this change::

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

Four survivors change the function, so the cases are too weak for them. We
have not changed ``eco/cases.patch``. Each needs one more release event:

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

The script exited with 1, so ``make eco-release-mutants`` fails until the
four are killed, and it is left failing as a listed miss.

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

Not checked
-----------

- The equivalence reasons are argued from the RTL and the interface rules.
  No formal proof was run for them.
- Only TAPS 2 at 6.0606 ns was run. The cases at TAPS 3 and 4 and the
  gate-level netlist were not used.
- pair_floor_release ran only on the 11 mutants that passed the lane cases.
- A mutant that fails to build, or a case without a verdict, has not been
  seen in a run, since no mutant hit either.
