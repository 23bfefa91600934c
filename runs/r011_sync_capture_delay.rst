r011: random capture delay at the synchronizers
===============================================

This run simulates the testbench on the RTL of commit 3e41019, unchanged since
the freeze at ddd182e, with the first stage of every ``sync_2ff`` capturing
late at random. It covers design review item S4, whose sweep at 6.99 samples
of lane spread had only been run with every crossing on time.

Model
-----

When ``SYNC_CAPTURE_DELAY`` is defined, ``tb/sync_2ff_capture_delay.sv``
defines ``sync_2ff`` in place of the RTL module. Without the define, the file
includes the RTL module unchanged. Synthesis and the sign-off bench read
``rtl/sync_2ff.sv`` alone. At every edge of its clock, each of the 55 first
stages takes the input of the previous edge instead of the present one with a
probability of 50%, drawn for each bit and each capture. A changed input is
therefore captured either on time or one cycle of the capturing clock late,
which is the effect of a routed delay that ends near the capturing edge. Each
instance draws from its own stream, set by ``+seed`` and its instance path, so
a run repeats exactly. At the end the model prints how many captures took a
value other than the present input. ``+sync_late_cycles`` and
``+sync_late_percent`` set the delay and its probability.

You can repeat the run with ``make sync-delay-sweep THREADS=2``. It builds the
testbench with Verilator and the kit's cell and SRAM models (about 4 minutes),
then runs every run of the sign-off bench, the widest lane-skew sweep at seeds
2 to 5, zero skew at seeds 1 and 2, and one run with every capture 2 cycles
late, which must fail on the deskew latency. The runs take about 2 minutes, so
the target stays outside ``make ci``. Every run must also count late captures.
Built without the define (``SYNC_DELAY_DEFINE=``), the widest sweep passed at
7 cycles and the target failed as it should::

    exit 0, BENCH PASS 1, BENCH FAIL 0, worst deskew 7 cycles, no late captures of no input changes
    FAIL (no late capture counted), log build/sync_delay_off/test=sweep,case=guardband,skew=6031,phase=99005025.log
    sync-delay-sweep: 0 of 1 runs as expected
    make: *** [Makefile:260: sync-delay-sweep] Error 1

Results
-------

The widest sweep drives the guardband case with lane skews of 6, 0, 3 and 1
samples and lane phases of 0.99, 0.00, 0.50 and 0.25 periods, so lane 0 is
6.99 samples behind lane 1. The model's and the bench's own lines at seed 3::

    sync capture delay: on, seed 3, 50% of captures take the input of 1 cycle(s) earlier
    [37200000] deskew: latest frame start to acquired timestamp 8 core cycles
    [1248193000] check guardband, every expected packet: packets are bit-exact (0 differ): ok
    BENCH PASS
    sync capture delay: 86914 late captures, 174020 input changes, 55 synchronizers

========================================= ======== ============= ============ ============== ========
Run                                       Seed     Worst deskew  Late         Input changes  Result
                                                   (cycles)      captures
========================================= ======== ============= ============ ============== ========
Widest sweep, built without the model     1        7             0            n/a            pass
Widest sweep                              1        8             87,345       174,030        pass
Widest sweep                              2        7             87,278       174,034        pass
Widest sweep                              3        8             86,914       174,020        pass
Widest sweep                              4        7             87,247       173,986        pass
Widest sweep                              5        8             86,810       174,007        pass
Zero skew, all phases 0                   1        8             87,062       174,096        pass
Zero skew, all phases 0                   2        8             87,048       173,860        pass
Widest sweep, every capture 2 cycles late 1        9             348,272      174,138        fails
========================================= ======== ============= ============ ============== ========

Every packet stayed bit-exact against the reference model, including in the
run with every capture 2 cycles late, which fails only on its latency::

    [51471000] deskew: latest frame start to acquired timestamp 9 core cycles
      failed: deskew latency within 8 core cycles (worst 9)
    BENCH FAIL: 1 of 25 checks failed in test sweep

The other eight runs of the sign-off bench pass with the model as well: the
workload (1,371 cycles a branch-symbol, deskew 7), the tracking and timing
sweeps (deskew 8), resets (7), lane resets (worst 8 of six alignments),
errors (worst 8 of five alignments), APB and back-pressure (7). Seed 1 of the
widest sweep was run twice from one build and gave identical logs apart from
the wall time.

A probe copy of the testbench, not kept, read the deskew's fill counts in the
widest sweep. At alignment the earliest lane held 8 words, the most that the
drop rule keeps, with the model off, at seeds 1 to 5, with every capture
1 cycle late and with every capture 2 cycles late, so the rule keeps no spare
word at this spread.

Testbench timeout
-----------------

The first run with every capture 2 cycles late failed on an APB read of the
leakage memory that did not end within the testbench's 200 pclk cycles. Such
an access waits until the tracker has finished its branch-symbol, which takes
about 290 core cycles (190 pclk cycles). The probe showed the longest wait
close to the timeout even with every crossing on time, so the timeout was
marginal and not a fault of the design. It is now 400 pclk cycles.

============================================= =================== ==============
Longest APB access in the widest sweep        Timeout 200 cycles   Timeout 400
============================================= =================== ==============
No capture delay                              194 cycles, pass     pass
Random 1-cycle delay, seed 1                  199 cycles, pass     pass
Every capture 2 cycles late                   200 cycles, fails    fails on the deskew latency only
============================================= =================== ==============

With the new timeout ``signoff run --only lock,design,bench`` passes, its
bench check with 17 of 17 items, deskew 7 and 1,371 cycles a branch-symbol.
Its nine runs took 46 s and 51 s in two such checks.

What went unchecked
-------------------

In the lane domain one cycle is 65 ns, far beyond the 6.5 ns bound on the
source-to-synchronizer delay, so the model is harsher there than the layout
can be. With random delays the core read pointer of lane 1 moved two steps
between lane edges at about a quarter of that lane's edges, and mixing the bits
of two such values can show the lane a read pointer one step ahead of the
true one. That would hide a full buffer, but no run came near one and none
flagged an overflow. The reset synchronizers (``reset_sync``) are not
modelled. Gate-level simulation and the layout's own delays were not run with
the model. The mutant check was not rerun after the timeout change.
