r009: port buffers, ECO stage and the first full sign-off
==========================================================

This run is a clean clone built with ``make signoff THREADS=8`` on eight
cores, resumed twice at a stage boundary after a fix. Synthesis to global
route ran at commit 717cc71, which has the flow of commit ac92962 (port
buffers, clock gates of at most 6 registers). The route stage was stopped
after 15 minutes and run again at commit 128a063, which saves the routed
database before its extraction. The ECO stage first stopped at once,
because the running make still held the old ECO recipe, and then ran with
the finish and stream stages at commit 7162075. The views stage stopped on a
check that was too strict; the views, the sign-off command and the project's
checks then ran on the same layout with the check, the scan capture target
and the pending list of commits b8ee528 and 08e3f33 added to 7162075. The
stages that were kept have the same inputs at each of these commits, which
their content stamps confirmed. The cts stamp was written back by hand to
the hash of the inputs that had built the stage, after a pull of the later
clock tree had replaced it, and the kept databases were touched in stage
order. The clock tree is the one of commit ac92962,
not the one of commit f9dd361. The SRAMs have a typical view only, so every
timing figure is an estimate.

Flow
----

Global route had no overflow. Detailed route reached 0 violations in ten
iterations, then two antenna rounds (96 and 7 nets) left none. The route
stage took 84 minutes.

========================= ============ ========== =========
Router pass               Iteration 0  Last       Antennas
========================= ============ ========== =========
First route               33,902       0          96 nets
After antenna repair 1    10,346       0          7 nets
After antenna repair 2    1,454        0          0
ECO route                 969          0          4 nets
ECO after antenna repair  828          0          0
========================= ============ ========== =========

The ECO read parasitics extracted in a session of its own, repaired 56 slew
and 45 capacitance misses (30 buffers, 23 cells resized), found no hold miss,
and routed 115 nets again. None of them had to be routed again for an
unreadable wire, so saving the route stage before its extraction mended
the DRT-1010 stops too. Setup did not improve::

    before ECO   worst slack max -0.43   worst slack min 0.09   tns max -2.13
    after ECO    worst slack max -0.49   worst slack min 0.09   tns max -2.27

The six failing endpoints are one path: a ripple carry of 14 ``maj3`` cells
(0.69 ns each at ss) from ``u_tracker.u_gain_work`` to
``u_tracker.u_expected``, which the capture clock reaches at 2.67 ns and the
launch clock at 3.33 ns. The 0.66 ns of skew against it is the clock tree's,
and the tree of commit f9dd361 narrows the core skew from 1.08 to 0.62 ns
at the cts stage (run r010).

Sign-off by group
-----------------

Each group ran as ``signoff run signoff/molasse_evm.toml --only GROUP`` with
its own output folder, on the final layout, before the views stage.

=============== ========= ===================================================
Check           Verdict   Figure or first fault
=============== ========= ===================================================
function        pass      bench 9 of 9, symbol period 1,371 cycles, deskew
                          7 cycles, coverage and mutants over their bars
logic           pass      size (45,023 cells), equiv, rtl, structure,
                          crossings; the pending rows of the last three were
                          stale
gatesim         pass
slack           open      setup func ss -0.488 ns on 6 of 25,417 endpoints;
                          hold +0.082 ns at ff, every mode and corner met
clocks          open      clock-pin slew at tt 167.6 ps on 11 of 11,368 pins
                          (run r008: 2,950); core_clk port-register skew
                          0.642 ns at ss on 6 of 60 (limit 0.5)
electrical      open      slew at ss on 37 pins (worst 2.07 ns on the
                          ``test_mode`` select pins of the reset bypass
                          multiplexers), capacitance on 16 (worst SRAM
                          ``dout1[10]`` 55.1 fF against 27.6 fF); every port
                          has a buffer
corners, sdc,   pass
constrained,
exceptions,
parasitics
placement,      pass      power 125.7 mW with 5 mW for each SRAM, IR drop
macros, grid,             0.267 % (4.8 mV)
antenna, power,
ir
routing         pass      no met3 minimum-area shape (run r007: 1,131)
lvs             pass      11 of 11 items
drc             pass      no marker (run r007: 1,131 of rule m3.6); the
                          deck leaves density and the SRAMs' insides out
=============== ========= ===================================================

Full make signoff
-----------------

``make signoff`` then ran the sign-off command in full on the same layout
(about an hour, most of it in the deck's DRC) and the project's own
checks::

    SIGNOFF FAIL molasse_evm (not signed off): 26 passed; failed: record;
    open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for molasse_evm: run once with --record, and commit it

Every check judged the same figures as the groups above. The only failure is
the record check, because no figures had been recorded yet. They were then
recorded with ``--record`` from the checks that give them (bench, size,
timing and layout) on the same layout, and ``runs/signoff.csv`` is committed
with this record, so the next full run compares against it.

The project's own checks ran on the final layout with the sign-off SPEF:

================== ========= ================================================
Check              Verdict   Figure
================== ========= ================================================
Gray buses         pass      worst spread 0.628 ns and delay 1.348 ns at ss,
                             0.245 ns and 0.481 ns at ff (limits 1.0, 6.5)
Clock report, ss   fail      core_clk 2.554 to 3.824 ns, skew 1.270 ns;
                             lanes at most 2.01 ns and 0.39 ns; pclk 1.19 ns
Clock report, ff   pass      core_clk 0.996 to 1.471 ns, skew 0.475 ns
Floorplan check    pass      32 of 32, on the final database
Scan flush         pass      16 chains, 11,368 flops
Four-state run     pass      1,588 checks, no control output unknown
================== ========= ================================================

What failed or went unchecked
-----------------------------

The setup, clock and electrical misses above stand in ``signoff/pending``.
The ECO made setup 0.06 ns worse on the carry path, because its resizer
prices the nets that it changes by placement estimates. The clock tree of
commit f9dd361 has not been routed to the end yet (run r010). The scan
capture simulation was not run on this layout.

The ``test_mode`` slew misses come from a net that case analysis holds in
both modes, so the flow's repair leaves it. Releasing that case analysis in
the flow, with a false path from the port, was tried at placement and
dropped: the reset bypass multiplexers then time every reset port into the
asynchronous reset pins under the 5.0 ns bound, and setup after repair fell
from -0.04 ns to -3.62 ns (TNS -705 ns).
