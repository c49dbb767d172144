Run r16: merge pass timing at both periods
==========================================

The README gave the estimate's 527 cycles from the specification's count of
the merge and estimate pipelines, and no run had measured it. ``make
pass-timing`` (commit 97b5669) runs the testbench's ``test=estimate`` run
unchanged inside a top that counts the ``clk_core`` edges from the edge that
sets ``merge_start`` to the flip of the completion toggle::

    make pass-timing SIM_THREADS=2                         # 0.943 ns, 45 s
    make pass-timing SIM_THREADS=2 PASS_TIMING_PERIOD=0.870
    make pass-timing-fault SIM_THREADS=2

Both periods give the same result::

    BENCH PASS
    FIGURE pass_cycles 527
    PASS TIMING PASS: 259 passes, at most 527 cycles

Every one of the 259 passes took exactly 527 cycles, one under the
specification's 528. The fault run, against a limit of 526 cycles, reported
``PASS TIMING FAIL: 527 cycles is over 526`` and the target passed.

The count covers the passes of one run. Passes that a reset aborts never flip
the toggle and are not counted.
