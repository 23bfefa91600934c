r032: the release 1.1 ECO on release 1.0's final database
==========================================================

This run built release 1.1 with ``make RELEASE=1.1 THREADS=8 views`` at
commit 1e9793d and ran its sign-off configuration and the project's checks
on the result. It started from a copy of run r031's build of release 1.0, not
from a clean clone: ``make RELEASE=1.0 views`` found every stage of that
copy up to date, so its final database is the one that r031 signed off. It
is therefore no release run. The uninterrupted ``make signoff`` of both
releases from a clean clone is still to be done, and ``signoff/pending``
lists it. The SRAMs have a typical view only, so every timing and power
figure is an estimate.

The sign-off command on release 1.1's final database::

    SIGNOFF FAIL molasse_evm-eco (not signed off): 28 passed; failed: gatesim, equiv, rtl; not applicable: rebuilt, levels, record

    FAIL  equiv        5 of 6 items passed, 588 s
            fail registers: 12 of 11368 registers' next states differ from the synthesised netlist:
            u_csr.invalid_count[0]_reg, u_csr.invalid_count[10]_reg, u_csr.invalid_count[11]_reg, ...
    FAIL  gatesim      19 of 20 items passed, 1884 s
            fail final/test=counters,seed=11: fails from seed1, seed2, seed3, ones: BENCH FAIL: 5 of 31 checks failed
    FAIL  rtl          5 of 6 items passed, 2247 s

All three failures have one cause. Release 1.0's clock tree split the clock
gate of ``invalid_count`` into ``u_invalid_gate.u_cell`` and three copies,
``u_cell_copy_1`` to ``_3``, each with the same enable, and the patch moved
only the original gate's enable to the new cone. The 12 registers behind the
copies kept the old enable, so a clear did not reach them unless a sample
was invalid in the same cycle. Bits 8, 12, 13 and 14, behind the original
gate, passed. The bench's ``counters`` run failed on the final netlist and
passed on the synthesized one. Commit da015cf moves a gate's copies with it.
Run r033 ran that patch on release 1.0's final database again::

    eco_patch: 34 endpoints moved to their new cones, with 3 clock gate copies
    eco_patch: 167 cells added, 158 removed, 111 nets emptied, 277 nets to route

and the three checks on the patched database, before the ECO passes::

    PASS  equiv        6 of 6 items passed, 65 s
    PASS  rtl          7 of 7 items passed, 408 s
    PASS  gatesim      20 of 20 items passed, 586 s

Run r034 then took that patched database through ``flow/eco_diodes.tcl``
(47 diodes renamed) into release 1.0's ECO timing pass, which stopped in
its first ``repair_timing`` step::

    [INFO RSZ-0094] Found 70 endpoints with setup violations.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 230 GRT-0703

The same pass ran through on r032's patch, so the difference lies in the
mended patch's routing. The message names no net, and the cause was not
found in this session. Every one of the 312 nets on the patch's cells and
endpoints has routed wire at each of its pins (a check of the wire points
against the cells, run on the patched database in this session). One
candidate is the pass's own buffer: ahead of ``repair_timing`` it sized up
8 drivers and buffered 1 in the database, and such a buffer's input joins
the driver's net without any wire of its own. The next step is to catch the
error in a copy of the timing pass and list the nets whose wires miss one of
their pins.

The other 28 checks passed on r032's layout, and so did every project
check: the Gray buses at ss and ff, the clock reports at ss, tt and ff, the
floorplan (34 of 34), the scan flush (16 chains, 11,368 flops), the
four-state run (1,588 checks) and the views check. The layout with the
mended patch has not been through the ECO passes, the views and a sign-off
run yet.

Cones
-----

``flow/eco_cones.py`` compared 13,212 endpoints of the two synthesized
netlists. 2,058 differed in structure, because synthesis rebuilt the
register file, the stream output and the mixer around the change, and
Yosys's ``equiv_simple`` proved 2,024 of them equal::

    eco_cones: 13212 endpoints in both netlists, 2058 differ in structure, 0 new, 0 gone
    eco_cones: 2024 of them proved equal, 34 changed
    eco_cones: 34 endpoints, 167 cells to add, 28 old nets read again, 102 cells of the synthesized netlist left without loads

The 34 are the D inputs of ``drop_count[15:0]``, ``invalid_count[15:0]`` and
``ack_rdata[0]`` and the GATE input of ``u_invalid_gate``, as the
specification's estimate has them. A first try proved with ``-undef`` and
left 375 endpoints unproven, the output register and FIFO words among them,
because undefined inputs let the two cones differ. The netlists hold no
undefined value, so the proof is two-valued.

Patch and route
---------------

``flow/eco_patch.tcl`` on release 1.0's final database::

    eco_patch: 34 endpoints and 167 cells to copy
    eco_patch: 167 cells added, 144 removed, 102 nets emptied, 283 nets to route

The 144 removed are the 102 cells of the old cones and 42 antenna diodes on
their nets. Legalization moved the new cells by at most 119 um. The
incremental detailed route reached 0 violations in its twelfth iteration
and left 29 nets over the antenna ratio for the timing pass.

Four tries failed before this one, each on a fault of the flow that the
next commit mended:

========================================== ================================================
Failure                                    Fix
========================================== ================================================
``global_route -end_incremental`` crashed  the nets emptied by the patch are destroyed
in ``updateDirtyRoutes``                   after the incremental route ends
``repair_antennas`` crashed in the patch   the patch only counts the antenna faults; the
session                                    timing pass repairs them in its own session
the timing pass stopped: the clock         ``ECO_CLOCKS=keep`` skips the clock balance,
balance tried to make                      and ``ECO_NAMES=eco_1v1`` names the pass's
``core_clk_balance_delay_0``, which        buffers apart; release 1.0 runs the pass as
release 1.0 already holds                  before
``repair_antennas`` crashed in the timing  ``flow/eco_diodes.tcl`` renumbers the diodes
pass: it names a new diode by the count of without gaps (42 renamed)
diodes, and the 42 removed ones left
``ANTENNA_5736`` in use
========================================== ================================================

Because the released ECO script changed, its two passes were run again on a
copy of run r031's routed database of release 1.0, with release 1.0's
settings: both databases are byte for byte those of r031 (``cmp``).

ECO passes
----------

The timing pass kept the clock trees and repaired the new cones, which the
placement estimate had at -26.85 ns before any buffer::

    eco: clock trees kept as they are
    [INFO RSZ-0039] Resized 44 instances.
    [INFO RSZ-0038] Inserted 68 buffers in 53 nets.
    eco: round 1, 6 drivers on nets within 3 % of the slew or capacitance limit, 5 sized up, 1 buffered
    [INFO RSZ-0040] Inserted 14 buffers.
    [INFO RSZ-0051] Resized 28 instances: 28 up, 0 up match, 0 down, 0 VT
    eco: round 1, 16 drivers on nets within 3 % of the slew or capacitance limit, 7 sized up, 9 buffered
    eco: 176 nets to route again, 0 of them for their jogs
    eco: round 1, 11 nets break the antenna rule
    eco: round 2, 2 nets break the antenna rule
    eco: electrical pass
    eco: round 1, 1 drivers on nets within 3 % of the slew or capacitance limit, 1 sized up, 0 buffered
    eco: round 1, 0 nets break the antenna rule

With the flow's extraction after the electrical pass, setup was +0.46 ns
and hold +0.08 ns at the slow corner, with no endpoint failing.

Frozen figures
--------------

The ``[frozen]`` table keeps ports, pins, pin order, outline and clock trees,
and all five held with no change. The goals came from the specification's
estimate, written from the cone file before this run:

=================== ======= ======== ==================================
Figure              Goal    r032     Note
=================== ======= ======== ==================================
cells_added         300     260      167 cone cells, 92 buffers and
                                     one cloned gate of the ECO passes;
                                     diodes are not counted
cells_removed       200     102      the old cones; diodes are not
                                     counted
cells_resized       none    17
cells_moved         400     8
nets_rerouted       1,200   1,019
=================== ======= ======== ==================================

``except`` lists no removed cell. The table does not keep placement, which
the requirement leaves out, and a trial with placement kept and one removed
cell listed failed with "frozen.except names that match no change" for a
diode, while the 102 removed cells failed placement. So removed cells can
only be listed where placement is kept, and then every one of them must be;
``cells_removed`` and its goal bound them instead.

The clear's path
----------------

``drop_clear`` itself ends up short: the placement of the copied cones put
its driver (``eco_cell_74``) beside the stream output, so the net runs
211.6 um to 17 loads within 99.6 um. The distance is covered before it, on
the decode's nets. ``scripts/eco_net_report.tcl`` on the final database
with the sign-off parasitics at ss::

    eco_net_report: drop_clear (eco_net_23) from eco_cell_74/Y: 1 nets, 0 buffers, 211.6 um routed, 17 loads, farthest 99.6 um away
    eco_net_report: worst setup slack through it at ss 2.832 ns, to u_stream.drop_count[0]_reg/D
    eco_net_report: that path has 14 nets with 4688.4 um of wire, from u_stream.drop_count[0]_reg/D to u_csr.request_address[2]_reg/Q, 1717.6 um apart

The path runs through release 1.0's repeaters on the request address
(``wire3192`` to ``wire3196``), one reused decode gate and the new cone,
with one ``buf_16`` that the timing pass added.

Before and after
----------------

Release 1.0's figures are run r031's. Setup and hold are the worst over
both modes and all corners.

============================== ========================= =========================
Figure                         Release 1.0, r031         Release 1.1, r032
============================== ========================= =========================
Setup slack                    +0.451 ns                 +0.456 ns
Hold slack                     +0.079 ns                 +0.079 ns
core_clk at ss, insertion      2.898 to 3.421 ns         2.909 to 3.433 ns
core_clk at ss, skew           0.523 ns                  0.524 ns
Lane clocks at ss              at most 2.083 ns, 0.480   at most 2.083 ns, 0.480
pclk at ss                     1.196 ns                  1.196 ns
Clock-pin slew at tt           137.6 ps                  137.7 ps
Port-register skew             0.296 ns                  0.296 ns
Gray buses, spread and delay   0.699 ns, 1.438 ns        0.708 ns, 1.438 ns
Electrical                     19 of 19                  19 of 19
Power at tt                    130.0 mW                  130.1 mW
IR drop                        0.276 %                   0.277 % (4.99 mV)
Cell area                      706,082 um2               708,012 um2
Wire                           3.779 m                   3.823 m
============================== ========================= =========================

The layout picture is not redrawn, since 167 cells in 62,000 do not show at
its scale.

Not run
-------

No ``make signoff`` ran: release 1.0 came from r031's build, and release
1.1 was built and checked target by target. The first ``make RELEASE=1.1
views-check`` failed on missing flat-timing files, because a second copy of
the same target, started by mistake and stopped, had emptied its folder; the
check was run again alone and passed. A ``make RELEASE=1.1 gray-bus`` started
while ``flow/eco_patch.tcl`` was being mended began to rebuild the ECO and was
stopped before it wrote a database; the Gray-bus and clock reports then ran
with ``-o build/eco/final.odb`` on r032's layout. ``make scan-capture`` and ``make
sync-delay-sweep`` did not run on release 1.1. The random-start runs of the
patched bench (``+verilator+rand+reset+2``, seeds 1 to 3) were run outside
the sign-off command: all 30 stop at 7 ns on the Gray-step assertion of
``lane_buffer.sv`` line 222, whose ``$past`` starts from a random value and
which has no ``disable iff``. That assertion is in the released RTL, so the
patch does not touch it. With it guarded in a local copy, seeds 2 and 3 pass
every run, and seed 1 fails five runs because ``invalid_count``, on a gated
clock, starts from a random value when the synchronized core reset starts
low and never sees a falling edge.

The same-cycle rule of a clear cannot be seen at the ports: a clear that
loses the event in its own cycle looks like a clear one cycle later. The
bench sweeps each clear over every core cycle around dense events, and the
RTL assertions ``invalid_clear_keeps_event`` and ``drop_clear_keeps_drop``
check the rule in every RTL run. Gate-level runs and mutant runs have no
assertions, so there only the bench's bounds and ordering checks hold.

