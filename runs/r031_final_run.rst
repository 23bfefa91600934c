r031: one make signoff of commit 1b7ee57, and release 1.0
=========================================================

This run took a clean clone of commit 1b7ee57 through every stage, the ECO
included, and ran the sign-off command and the project's checks, in one
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on cores 0 to 7, from 07:11
to 11:05, with no resume and no stamp edited, and make exited 0.
``make scan-capture`` ran on the same build on three other cores from 09:43
to 11:47, once the sign-off parasitics were written. The SRAMs have a
typical view only, so every timing figure is an estimate. The verdict::

    SIGNOFF PASS molasse_evm: 30 passed; not applicable: frozen, rebuilt, levels, record

Every group of the sign-off command passed. The lock check compared the
project's limits with the locked ones and passed. The record check was not
applicable because the run renewed ``runs/signoff.csv``; the release run
below compared the figures with it. The other three had nothing to judge,
because the configuration freezes nothing, lists no rebuilt view and has no
hardened partition.

Commit 1b7ee57 differs from commit 8edcfdc only in the README, the
documents, ``runs/`` and ``signoff/pending``, from which it removes the
electrical row. With that row in place a passing electrical group fails on
the row itself ("nothing fails under the pending row"), so a full run of the
fix could not have given SIGNOFF PASS.

Stages
------

The databases up to detailed routing are byte for byte those of run r028,
and both ECO databases are byte for byte those of run r030, which ran the
same ECO stage on a copy of r028's routed database.

=========================== =========================== ===========================
Stage                       Setup at ss (WNS, TNS)      Notes
=========================== =========================== ===========================
cts, after repair           +0.30 ns, 0                 hold +0.15 ns
Global route, after repair  +0.14 ns, 0                 0 overflow
Detailed route              n/a                         0 violations, 62 minutes
ECO timing pass, extracted  +0.45 ns, 0                 91 drivers, 476 nets
                                                        rerouted; antenna rounds
                                                        6 nets, then 0
ECO electrical pass         +0.45 ns, 0                 5 drivers, 14 nets
                                                        rerouted
Sign-off                    +0.451 ns                   hold +0.079 ns (ff)
=========================== =========================== ===========================

The ECO's log::

    eco: timing pass
    eco: round 1, 68 drivers on nets within 3 % of the slew or capacitance limit, 64 sized up, 4 buffered
    eco: round 1, 23 drivers on nets within 3 % of the slew or capacitance limit, 19 sized up, 4 buffered
    eco: 476 nets to route again, 0 of them for their jogs
    eco: electrical pass
    eco: round 1, 5 drivers on nets within 3 % of the slew or capacitance limit, 4 sized up, 1 buffered
    eco: 14 nets to route again, 0 of them for their jogs

Electrical
----------

The group that was open in run r028 passes in both modes at every corner::

    PASS  electrical   19 of 19 items passed, 858 s

The net that missed in r028 (``_46293_`` to ``u_filter.final_q[21]_reg/D``)
is sized up or buffered by the ECO's first pass, which now holds slew and
capacitance 3 % under each pin's own limit, and the second pass, on a fresh
extraction of the first pass's routes, took the five drivers that the
reroutes had brought near a limit. With the sign-off parasitics the
standard-cell pin nearest its capacitance limit is at 19.11 of 20.15 fF,
and no pin is over a slew limit.

Before this run the same result was seen on the ECO database of run r030,
which this run's ECO reproduced byte for byte: the finishing stage and
``signoff run --only parasitics,slack,clocks,electrical`` on it passed all
four groups (setup +0.451 ns, hold +0.079 ns).

Project checks
--------------

===================================== =============================================
Check                                 Result
===================================== =============================================
Gray buses at ss and ff               pass, 8 buses; worst spread 0.699 ns, longest
                                      delay 1.438 ns at ss; 0.256 ns and 0.518 ns
                                      at ff
Clock report at ss                    pass, core_clk 2.898-3.421 ns, skew 0.523 ns
Clock report at tt                    pass, core_clk 1.615-1.921 ns; clock-pin
                                      slew 137.6 ps, none over 150 ps
Clock report at ff                    pass, core_clk 1.073-1.269 ns, 0.196 ns
Floorplan (``check_floorplan.tcl``)   34 passed, 0 failed
Scan flush (``scan-sim``)             pass, 16 chains, 11,368 flops
Four-state run                        pass, 1,588 checks, 0 unknown outputs
Views check                           pass, every mode and corner; abstract 298
                                      of 298 nets routed, 0 violations
Scan capture (``scan-capture``)       pass, every domain captured alone at ss and
                                      ff, 18 of 18 checks, 121 minutes
===================================== =============================================

The clock report at tt, which stopped under make in runs r021 and r028,
passes with commit 8edcfdc.

Release
-------

With ``signoff/pending`` cleared and ``runs/signoff.csv`` renewed from this
run (commit ca402ef, which changes nothing else), the release bars ran on
the same clone and build, on eight threads, from 10:43 to 11:51, into a
folder of its own while the project's checks and the scan capture still
read the build::

    signoff run signoff/molasse_evm.toml --release -j 8 --out build/signoff/release

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS molasse_evm: 31 passed; not applicable: frozen, rebuilt, levels

Every group passed again under the release bars, including the faults
group, which plants the project's fault and sees the bench catch it, and
the record check, which held all 18 items of the run's figures within 2 %
of ``runs/signoff.csv``. The report marks the run as a release. Version 1.0
is commit ca402ef, whose design, flow and layout are those of commit
1b7ee57 and run r031. ``.ci/run`` on a clean clone of commit ca402ef passed
in 28 minutes on four cores.

Mutants
-------

The mutants group passes its bars, and four mutants of its draw survive the
testbench: numbers 3, 10, 91 and 98. Each was applied by hand to a copy of
the RTL and run through the nine runs of the testbench and through three
more runs that time a core reset to land while the mutated register is 1.
Every trace at the ports matched the unmutated RTL, cycle for cycle, so no
test was added. The reasons, from the RTL:

====== ============================================ ============================================
Number Mutant                                       Why no allowed input can show it
====== ============================================ ============================================
3      ``count[3]`` of the FFT symbol timing of      The flush clears ``active``, and while
       branch 3 stuck at 0 on the flush branch      ``active`` is 0 the count neither moves nor
                                                    is read: ``position`` reaches the FFT only
                                                    through writes gated by the window, and the
                                                    next start loads the count with 25.
10     the CIC's last ``comb_valid`` never reset    A core reset holds ``rst_core_n`` for at
                                                    least 40 core edges, and the register
                                                    clears on the first, from a stage that is
                                                    reset. The stray valid before it writes
                                                    filter line address 0 and queue entry 0,
                                                    and both are written again by the first
                                                    branch 0 sample before anything reads them.
91     ``event_second`` of the stream output         It clears on the first core edge in reset,
       never reset                                  and on that edge every signal that it
                                                    steers is held by registers that are reset,
                                                    so it loads nothing.
98     the tracker's ``pkt_valid`` never reset       It clears on the first core edge in reset.
                                                    The stray word that it writes goes to hold
                                                    entry 0, which the first packet word after
                                                    the reset overwrites before the entry can
                                                    be read.
====== ============================================ ============================================

Mutant 98 shows at the stream only under a core reset of 2 ns with
``test_mode`` set, which breaks both the minimum reset length and the
functional mode's ``test_mode`` of 0. The four stay listed here as
survivors with these reasons.

Before and after
----------------

=================================== ======================= =======================
Figure                              r028 (commit 4a3af8f)   r031 (commit 1b7ee57)
=================================== ======================= =======================
Verdict                             OPEN, 29 passed         PASS, 30 passed
Setup, hold (sign-off)              +0.460 ns, +0.079 ns    +0.451 ns, +0.079 ns
core_clk at ss, sign-off SPEF       2.898-3.421 ns, 0.524   2.898-3.421 ns, 0.523
core_clk at ff                      1.072-1.269 ns, 0.196   1.073-1.269 ns, 0.196
Port-register skew, at ss           0.297 ns                0.296 ns (limit 0.5)
Clock-pin slew at tt                137.59 ps               137.59 ps
Slew, capacitance misses at ss      25, 1 (one net)         0, 0
Power (workload, tt)                130.0 mW                130.0 mW
IR drop VDD, VSS                    0.276 %, 0.276 %        0.276 %, 0.276 %
Cells after the ECO                 61,916 placed           61,927 placed
Clock report at tt                  stopped                 pass
Gray buses, four-state              pass, pass              pass, pass
Scan flush, scan capture            pass, pass              pass, pass
=================================== ======================= =======================

An RTL run of the testbench that starts from random register values
(Verilator's ``+verilator+rand+reset+1``) stops at 7 ns on the assertion
``events_never_collide`` of the stream output. The core reset port is low
from time 0 with no falling edge, so the asynchronous reset is not applied
before the first core edge, and a random second stage of the reset
synchronizer leaves the assertion enabled in that window. The sign-off
bench starts without random values and the mutant runs have no assertions,
so neither is affected. The testbench's own random start state, reached by
running traffic before every reset is asserted, is not affected either. The
assertion is unchanged and this stays listed here.

What was not run
----------------

The SRAM macros are black boxes to DRC and LVS and have a typical timing
view only, so their paths and power are estimates. The DRC deck does not
check density.
