r016: one make signoff of commit 91f2875
========================================

This run took a clean clone of commit 91f2875 through every stage, the ECO
included, and ran the sign-off command and the project's checks, in one
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on cores 0 to 7, from 09:08
to 13:06, with no resume and no stamp edited. ``make scan-capture`` then ran
on the same build on three other cores. The SRAMs have a typical view only,
so every timing figure is an estimate. The verdict::

    SIGNOFF FAIL molasse_evm (not signed off): 26 passed; failed: slack; open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, record

Slack failed only on its pending row: ``nothing fails under the pending row
molasse_evm:slack: remove the row``. Setup is met in both modes at every
corner (+0.137 ns) and hold too (+0.100 ns), so the row was removed. The
record check was not applicable because the run renewed ``runs/signoff.csv``.

Stages
------

=========================== =========================== ===========================
Stage                       Setup at ss (WNS, TNS)      Notes
=========================== =========================== ===========================
Placement, after repair     +0.18 ns, 0                 46.00 % starting utilization
cts, after repair           +0.28 ns, 0                 hold +0.15 ns
Global route, after repair  -0.02 ns, -0.02 ns          0 overflow; core reset into
                                                        the lane read pointers
Detailed route              n/a                         0 violations; antenna rounds
                                                        93, 5, 1 nets; 77 minutes
ECO, extracted              +0.14 ns, 0                 96 nets rerouted; antenna
                                                        rounds 6, 1 nets
Sign-off                    +0.137 ns                   hold +0.100 ns
=========================== =========================== ===========================

Before and after
----------------

=================================== ======================= =======================
Figure                              r009 (commit 7162075)   r016 (commit 91f2875)
=================================== ======================= =======================
Verdict                             FAIL, 26 passed         FAIL, 26 passed
Setup, hold (sign-off)              -0.488 ns, +0.082 ns    +0.137 ns, +0.100 ns
core_clk at ss, sign-off SPEF       2.554-3.824 ns, 1.270   2.760-3.553 ns, 0.793
core_clk at ff                      0.996-1.471 ns, 0.475   1.038-1.296 ns, 0.258
Port-register skew                  0.642 ns, fail          pass
Clock-pin slew at tt                167.6 ps on 11 pins     156.25 ps on 6 pins
Slew, capacitance misses at ss      37, 16                  71, 17
Die, aspect ratio                   5,428,458 um2, 1.593    5,638,000 um2, 1.593
Synthesized cells                   45,023                  46,877
Power (workload, tt)                125.7 mW                129.8 mW
Gray buses at ss and ff             pass                    pass
Scan flush, four-state              pass, pass              pass, pass
Scan capture                        not run on r009         pass, 18 of 18
views-check                         not written             pass, every mode and
                                                            corner, abstract routed
=================================== ======================= =======================

What stays open
---------------

The core tree is 0.053 ns over its 3.5 ns insertion limit and 0.193 ns over
its 0.6 ns skew limit at ss. Its stage table on this layout shows the tap
stage spreading 0.315 ns and the level-2 stage 0.244 ns, and the earliest
sink is an SRAM clock pin (2.760 ns), which the early-leaf delay does not
reach. Six lane 3 synchronizer clock pins under one leaf exceed 150 ps at tt.
The electrical misses moved to the lane buffer entries, whose outputs drive
both the read multiplexers and the next flop's scan input across the lane
group; this was not traced further in this run.

The project's clock report failed twice: on core_clk at ss, and because its
stage table stopped at an antenna diode on a routed clock net, which commit
681e903 mends. The stage table above was made with the mended script on this
run's database and SPEF, outside ``make signoff``.
