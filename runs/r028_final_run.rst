r028: one make signoff of commit 4a3af8f
========================================

This run took a clean clone of commit 4a3af8f through every stage, the ECO
included, and ran the sign-off command and the project's checks, in one
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on cores 0 to 7, from 01:59
to 06:06, with no resume and no stamp edited. ``make scan-capture`` ran on
the same build on three other cores, from 05:17, once the sign-off
parasitics were written. The SRAMs have a typical view only,
so every timing figure is an estimate. The verdict::

    SIGNOFF OPEN molasse_evm (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

Every group of the sign-off command passed except electrical, which failed
on one net and is open because its row stands in ``signoff/pending``. The
lock check compared the project's limits with the locked ones and passed.
The record check was not applicable because the run renewed
``runs/signoff.csv``. The core clock tree now meets its limits with the
sign-off parasitics, for the first time in a full run.

The databases up to detailed routing are byte for byte those of run r026,
which built the same tree stage from the same placement, and the ECO
database is byte for byte the one that the same ECO made from r026's routed
database on four threads.

Stages
------

=========================== =========================== ===========================
Stage                       Setup at ss (WNS, TNS)      Notes
=========================== =========================== ===========================
cts, after repair           +0.30 ns, 0                 hold +0.15 ns
Global route, after repair  +0.14 ns, 0                 0 overflow
Detailed route              n/a                         0 violations, 73 minutes
ECO, extracted              +0.46 ns, 0                 395 nets rerouted; antenna
                                                        rounds 5 nets, then 0
Sign-off                    +0.460 ns                   hold +0.079 ns (ff)
=========================== =========================== ===========================

Core clock tree
---------------

Commit b66370c places each first-level buffer of the core tree on the side
of the centre macro that faces its branch. Routed, the tree reached its
registers between 2.668 and 3.411 ns. The ECO's balance then delayed the
early leaves, and no tap needed a split::

    clock_balance: core_clk sinks 9041, late arrivals 2.668 to 3.411 ns, skew 0.743 ns
    clock_balance: core_clk has 239 early leaves delayed, 0 left early
    clock_balance: core_clk has 0 late buffers split
    clock_balance: core_clk sinks 9041, late arrivals 2.931 to 3.411 ns, skew 0.480 ns

With the sign-off SPEF the project's clock report gives::

    clock      sinks      min      max     mean     skew  max limit skew limit  result
    core_clk    9025    2.898    3.421    3.129    0.524        3.5        0.6  pass

The latest register is 0.079 ns inside the insertion limit and the skew is
0.076 ns inside its limit. The lane trees reach at most 2.084 ns with at
most 0.481 ns of skew, and ``pclk`` 1.196 ns. The sign-off command's clocks
group passed all 40 items, with 0.297 ns of port-register skew and a worst
clock-pin slew of 137.6 ps at tt. The earlier core tree also gave the setup
paths more room: the worst setup slack at ss went from +0.163 ns in run
r021 to +0.460 ns.

Electrical
----------

The one failed group::

    OPEN  electrical   15 of 19 items passed, 939 s
            fail slew/func/ss_100C_1v60: 25 pins over; worst _46293_/X 1.503 ns (at most 1.495), ANTENNA_195/DIODE 1.503 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst _46293_/X 141.5 fF (at most 140.1)

The same two items fail in ``shift``. All 25 pins lie on one net, from
``_46293_`` (an ``xor2_4``, which has no larger size) to
``u_filter.final_q[21]_reg/D`` about 490 um away, with 23 antenna diodes
from the route stage on it. With the route's extraction, which the ECO
reads, the net was at 1.439 ns and 135.1 fF, inside the 1.455 ns to which
the ECO held slew (3 % under the SDC's limit), and the ECO had no margin on
capacitance. After the ECO the flow's own extraction reads the net's wire at
116.6 fF against 110.3 fF before, although neither its driver nor any of its
pins changed, so the ECO's detailed routing lengthened it.

Commit ee56760 runs the ECO twice. The second pass reads a fresh extraction
of the first pass's routes and sizes up or buffers only the drivers that came
near a limit. Both passes now hold slew and capacitance 3 % under each pin's
own limit, as ``report_check_types`` lists the worst pins.

Run r029 tried it: the second pass of commit ee56760 on this run's ECO
database, with this run's ECO extraction, on four threads, then the flow's
extraction, the finishing stage and ``signoff run --only
parasitics,slack,clocks,electrical``::

    eco: electrical pass
    eco: round 1, 22 drivers on nets within 3 % of the slew or capacitance limit, 20 sized up, 2 buffered
    eco: round 2, 0 drivers on nets within 3 % of the slew or capacitance limit, 0 sized up, 0 buffered
    eco: 75 nets to route again, 0 of them for their jogs
    eco: round 1, 0 nets break the antenna rule

    FAIL  electrical   19 of 20 items passed, 460 s
            fail pending/*: nothing fails under the pending row molasse_evm:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 461 s
    PASS  slack        48 of 48 items passed, 462 s
    PASS  clocks       40 of 40 items passed, 873 s

So on that database no pin is over any slew or capacitance limit, and the
only failing item is the pending row itself. Setup stays at +0.459 ns and
hold at +0.079 ns. With the flow's extraction the pin nearest its limit is
at 1.464 ns of 1.498 ns (``u_tracker.step[3]_reg/Q``). Run r029 is not a
full run, so the row stays until one passes.

Run r030 then ran the whole ECO stage of commit 8edcfdc, both passes and
their extractions as the Makefile runs them, on eight threads, on a copy of
this run's routed database, which is also what a full run of that commit
will route. The first pass took more drivers than in this run, and the
second pass found few left::

    eco: timing pass
    eco: round 1, 68 drivers on nets within 3 % of the slew or capacitance limit, 64 sized up, 4 buffered
    eco: round 1, 23 drivers on nets within 3 % of the slew or capacitance limit, 19 sized up, 4 buffered
    eco: 476 nets to route again, 0 of them for their jogs
    eco: electrical pass
    eco: round 1, 5 drivers on nets within 3 % of the slew or capacitance limit, 4 sized up, 1 buffered
    eco: 14 nets to route again, 0 of them for their jogs
    eco: round 1, 0 nets break the antenna rule

With the flow's extraction of the result no pin is over a limit. The pin
nearest its slew limit is at 1.451 ns of 1.5 ns, the one nearest its
capacitance limit at 19.1 of 20.2 fF, setup is +0.450 ns and hold +0.080 ns.
Run r030 stopped there, without the finishing stage or the sign-off command.

Project checks
--------------

===================================== =============================================
Check                                 Result
===================================== =============================================
Gray buses at ss and ff               pass, 8 buses; worst spread 0.701 ns, longest
                                      delay 1.438 ns at ss
Clock report at ss                    pass, core_clk 2.898-3.421 ns, skew 0.524 ns
Clock report at tt                    stopped (see below); the mended script on
                                      the same layout passes
Clock report at ff                    pass, core_clk 1.072-1.269 ns, 0.196 ns
Floorplan (``check_floorplan.tcl``)   34 passed, 0 failed
Scan flush (``scan-sim``)             pass, 16 chains, 11,368 flops
Four-state run                        pass, 1,588 checks, 0 unknown outputs
Views check                           pass, every mode and corner; abstract 298
                                      of 298 nets routed, 0 violations
Scan capture (``scan-capture``)       pass, every domain captured alone at ss and
                                      ff, 18 of 18 checks, 90 minutes
===================================== =============================================

Clock report at tt. The typical session stopped again, as in run r021::

    Error: clock_report.tcl, 204 expected floating-point number but got ""

The Makefile exports ``CLOCK_SLEW_LIMIT`` for the clock report, and GNU make
4.4 exports a variable that it does not define as an empty string, so under
make the report read an empty slew limit and stopped where it prints it.
Run by hand, as after run r021, the variable is absent and the report
passes, which is why the cause was not found then. With the variable set
empty by hand, the script of this commit stops in the same way, and the
script of commit 8edcfdc, which counts an empty variable as unset, passes on
the same layout and SPEF with a worst clock-pin slew of 137.6 ps.

Before and after
----------------

=================================== ======================= =======================
Figure                              r021 (commit 1f3d19c)   r028 (commit 4a3af8f)
=================================== ======================= =======================
Verdict                             FAIL, 28 passed         OPEN, 29 passed
Setup, hold (sign-off)              +0.163 ns, +0.099 ns    +0.460 ns, +0.079 ns
core_clk at ss, sign-off SPEF       2.933-3.549 ns, 0.617   2.898-3.421 ns, 0.524
core_clk at ff                      1.090-1.319 ns, 0.229   1.072-1.269 ns, 0.196
Port-register skew, at ss           0.275 ns                0.297 ns (limit 0.5)
Clock-pin slew at tt                135.19 ps               137.59 ps
Slew, capacitance misses at ss      13, 1 (two nets)        25, 1 (one net)
Power (workload, tt)                130.2 mW                130.0 mW
IR drop VDD, VSS                    0.273 %, 0.267 %        0.276 %, 0.276 %
Cells after the ECO                 61,941 placed           61,916 placed
Gray buses, four-state              pass, pass              pass, pass
Scan flush, scan capture            pass, pass              pass, pass
=================================== ======================= =======================

``runs/signoff.csv`` is renewed from this run.

What stays open
---------------

One net misses its slew limit by 8 ps and its capacitance limit by 1.4 fF.
Commit ee56760 closes it on this layout's ECO database (run r029), and a
full run of that commit is the next step.
