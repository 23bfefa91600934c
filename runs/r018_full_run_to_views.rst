r018: make signoff of commit a439381, stopped in the sign-off command
=====================================================================

This run took a clean clone of commit a439381 through every stage, the ECO
included, to the GDS and the hand-off views, in one ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on cores 0 to 7 from 16:44. Routing ended at 18:34
with 0 violations, the ECO at 19:17 and the views at 19:41. The run was
stopped by hand in the sign-off command at 19:44, when the session's work
was handed in, after the groups design, size, structure, equiv and bench had
passed. It has no verdict and no record of the project's own checks. The
SRAMs have a typical view only, so every timing figure is an estimate.

Its routed database (``7_route.odb``) and its netlist are byte for byte
those of run r016, so the ECO of run r019 started from exactly this
database, and the ECO's own lines of both runs agree::

    clock_balance: core_clk sinks 9041, late arrivals 2.945 to 3.508 ns, skew 0.563 ns
    eco: round 1, 25 drivers on nets over the slew or capacitance limit, 17 sized up, 8 buffered
    eco: 291 nets to route again, 0 of them for their jogs

While the run went on, ``signoff run signoff/molasse_evm.toml --only
parasitics,slack,clocks,electrical --out build/signoff/r018_partial`` ran on
its final database on other cores, and ``scripts/clock_report.tcl`` at ss
with that run's SPEF::

    FAIL  electrical   19 of 20 items passed, 397 s
            fail pending/*: nothing fails under the pending row molasse_evm:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 398 s
    PASS  slack        48 of 48 items passed, 398 s
    FAIL  clocks       40 of 41 items passed, 712 s
            fail pending/*: nothing fails under the pending row molasse_evm:clocks: remove the row

    core_clk    9025    2.933    3.549    3.235    0.617        3.5        0.6  FAIL

================================== ======================= =======================
Figure                             r016 (commit 91f2875)   r018 (commit a439381)
================================== ======================= =======================
Setup, hold (sign-off timing)      +0.137 ns, +0.100 ns    +0.162 ns, +0.101 ns
Clock-pin slew at tt               156.25 ps on 6 pins     135.19 ps, none over
Slew, capacitance misses at ss     71, 17                  0, 0 (worst 102.4 fF of
                                                           102.5 fF)
Port-register skew, core at ss     0.304 ns                0.275 ns
core_clk at ss, sign-off SPEF      2.760-3.553 ns, 0.793   2.933-3.549 ns, 0.617
================================== ======================= =======================

The sign-off command passes clocks and electrical on this layout and fails
them only because ``signoff/pending`` still listed them, so both rows are
removed. The core tree still misses the specification's 3.5 ns and 0.6 ns,
as run r019 explains. DRC, LVS, IR drop, power, the testbench on the
netlists, the Gray-bus, scan and four-state checks and ``views-check`` did
not run on this layout.
