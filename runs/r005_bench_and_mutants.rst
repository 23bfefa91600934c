r005: testbench and mutants on the pipelined RTL
================================================

``make ci-function`` at commit 77a9658 ran the lock, design, testbench and
mutant checks of the sign-off command.

::

    figures: bench_deskew_cycles=7 bench_symbol_cycles=1371
    SIGNOFF PARTIAL molasse_evm (not signed off): 3 passed; open: mutants

All ten runs pass. They cover the workload (in-band case, bit-exact, 1,371
cycles per branch-symbol against 1,372, deskew latency 7 against 8), four
sweeps of skew 0 to 6 samples and lane phase over the three cases, every
reset alone and together at the minimum length, the design review's R3 and R4
cases, the loss on clearing ``CONTROL.enable``, and back-pressure that drops
symbol and event packets.

========================== ========= ========= ========= =====
Mutants caught             r002      r005      r005b     Bar
========================== ========= ========= ========= =====
All modules (of 30)        24        25        25        26
Control logic (of 20)      16        17        18        14
========================== ========= ========= ========= =====

The two caught since are a leakage acknowledge one step early and a leakage
write while the tracker is busy, both found by reading the leakage memory
back after each case. Run r005b added a lane reset while the lane's buffer
holds a frame-start word behind the deskew's head, at six samples of skew,
which catches a drain stuck at 0 in the control set. The five survivors of the
all-modules draw are listed in ``signoff/pending``.
By analysis none changes an output under the inputs that the specification
allows. The sign-off command did not try them for equivalence because it
cannot model the SRAM macros. Each still needs a test or a proof.

Not run: coverage, gate-level simulation and the four-state simulation.
