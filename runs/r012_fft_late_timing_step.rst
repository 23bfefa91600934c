r012: timing steps against the slot gaps
========================================

This run checks when the tracker's timing step reaches the FFT engine. The
engine applies a pending step in the gap ahead of a slot's first window, and
a step to ``t - 1`` needs two gap samples still to come. Such a step that
arrives in the last two samples of that gap therefore waits a whole slot, as
does a step to ``t + 1`` in the last one, and a step that arrives in the gap
ahead of slot n + 1 is applied a slot early. The
reference model applies every step decided in slot n at slot n + 2, so in
either case the two disagree. No test reached the case, and no document
listed it.

Cause and fix
-------------

The step leaves the tracker at the end of the tail of symbol 6 or 13. It
trails the window's last sample by the buffer write, one transform of 1,056
cycles for each branch up to its own, and about 320 cycles of readout and
tracking. The specification (FFT and symbol timing) derives the margins from
the RTL. A step arrives at least 24 samples after the gap ahead of slot
n + 1 and at least 838 samples before the last two samples ahead of slot
n + 2, so the case cannot be reached, and the logic is unchanged. The
concurrent assertion ``step_outside_slot_gap`` in ``fft_symbol_timing`` now
fails on a step taken in any slot gap, including the last sample of a
window that ends in one. It is ignored by synthesis and runs in the
testbench.

Runs
----

The testbench runs of ``signoff run signoff/molasse_evm.toml --only
lock,design,bench`` on commit 3e41019 with the assertion added:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 84 s
    figures: bench_deskew_cycles=7 bench_symbol_cycles=1371

The Verilator model built for these runs holds the assertion, with its
message, in all four ``g_timing`` instances.

A copy of the RTL with a trace in ``fft_symbol_timing`` ran the nine bench
runs. Only the timing and tracking sweeps enable timing tracking, and they
give six steps, all in the first window of a slot:

=================== ====== ====== ======================== ============================
Sweep run           Branch Symbol After the last gap       Before the second-to-last
                                  sample                   gap sample ahead of n + 2
=================== ====== ====== ======================== ============================
timing, skew 3306   0      7      25 samples (982 cycles)  933 samples (37,338 cycles)
timing, skew 3306   1      7      51 samples (2,030)       909 samples (36,370)
timing, skew 3306   2      7      77 samples (3,078)       883 samples (35,322)
timing, skew 3306   0      0      26 samples (1,022)       beyond the run
tracking, skew 1460 2      7      77 samples (3,078)       883 samples (35,322)
tracking, skew 1460 2      0      76 samples (3,038)       beyond the run
=================== ====== ====== ======================== ============================

The steps of one symbol are 1,056 cycles apart, one transform each, as
derived.

Failure on a late step
----------------------

A second copy of the RTL delays every step in ``tracker_eq`` by 37,360
cycles, which puts branch 0's first step of the timing sweep into the
second-to-last sample of the gap ahead of slot 2. The sweep run with the same
plusargs fails:

::

    [1044704000] %Error: fft_symbol_timing.sv:181: Assertion failed in
    molasse_evm_tb.dut.u_fft.g_timing[0].u_timing.step_outside_slot_gap:
    timing step taken in a slot gap (symbol 0, window 0, count 2)

Run on past the assertion, the same binary shows the step applied a slot
late, and the testbench's own comparison fails:

::

    check timing, every expected packet: packets are bit-exact (1 differ): FAILED
    BENCH FAIL: 1 of 11 checks failed in test sweep

A short simulation of ``fft_symbol_timing`` alone, with one sample every 40
cycles, put a step on chosen samples around the gap ahead of slot 1 (samples
976 to 985). The assertion failed with the last window sample of symbol 6
(sample 975) and with gap samples 984 and 985, and passed with samples 974
and 986. Run on past the assertion, the step with sample 984 moved the window
from slot 2 on instead of slot 1.

================================== ======================== ========================
Figure                             Commit 3e41019           With the assertion
================================== ======================== ========================
Bench items passing                17 of 17                 17 of 17
Assertion instances in the bench   none                     4
``fft_symbol_timing`` synthesized  190 generic cells        the same netlist
Step delayed by 37,360 cycles      not run                  assertion at 1,044,704 ns
================================== ======================== ========================

The traced copy, the delayed copy and the short simulation were built under
``build/`` and are not kept in the repository.

Not run
-------

Coverage, mutants, gate-level simulation and the four-state simulation were
not run. Icarus only compiled the RTL with the assertion. The model and the
test cases are unchanged, so ``make ci-model`` was not run. The assertion
cannot see a step more than 970 samples late, which lands in a window, and
only the bit-exact comparison would catch that. No bench run has a step
near a loss of alignment, so the gap after a restart is covered by the
analysis alone.
