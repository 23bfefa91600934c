r021: one make signoff of commit 1f3d19c
========================================

This run took a clean clone of commit 1f3d19c through every stage, the ECO
included, and ran the sign-off command and the project's checks, in one
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on cores 0 to 7, from 20:15
to 00:43, with no resume and no stamp edited. ``make scan-capture`` then ran
on the same build on three other cores. The SRAMs have a typical view only,
so every timing figure is an estimate. The verdict::

    SIGNOFF FAIL molasse_evm (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, record

Every group of the sign-off command passed except electrical. The record
check was not applicable because the run renewed ``runs/signoff.csv``, and
the lock check because a clean clone has no lock folder beside it. The
databases up to detailed routing are byte for byte those of runs r016 and
r018, and the ECO's own lines repeat run r019's, except that the edited nets
are now buffered once (23 drivers, 17 sized up and 6 buffered, against 25, 17
and 8).

Stages
------

=========================== =========================== ===========================
Stage                       Setup at ss (WNS, TNS)      Notes
=========================== =========================== ===========================
cts, after repair           +0.28 ns, 0                 hold +0.15 ns
Global route, after repair  -0.02 ns, -0.02 ns          0 overflow
Detailed route              n/a                         0 violations, 88 minutes
ECO, extracted              +0.16 ns, 0                 290 nets rerouted; antenna
                                                        rounds 11, 3 nets
Sign-off                    +0.163 ns                   hold +0.099 ns (ff)
=========================== =========================== ===========================

Electrical
----------

The one failed group::

    FAIL  electrical   15 of 19 items passed, 1193 s
            fail slew/func/ss_100C_1v60: 13 pins over; worst g_lane[2].u_buffer.g_entry[0].u_entry.q[33]_reg/SCD 1.508 ns (at most 1.5), _33939_/B2 1.508 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_lane[2].u_buffer.g_entry[10].u_entry.q[7]_reg/Q 103.2 fF (at most 102.5)

The same two items fail in ``shift``. The 13 pins lie on two nets, the
output of the lane buffer entry ``g_lane[2].u_buffer.g_entry[10].u_entry.q[7]_reg``
(a ``sdfxtp_1`` that drives the read multiplexer and, as the next link of the
scan chain, an entry far away) and the output of
``u_tracker.u_amplitude.q[6]_reg``. Run r018 ended at 102.4 fF on the same
kind of net and passed. Timed with the flow's own extraction of the ECO
result, both nets read 1.51 ns too, while the ECO's last size-up found no
driver over the limit (``eco: round 2, 0 drivers on nets over the slew or
capacitance limit``). The antenna diodes and reroutes that follow the
size-up (two diodes sit on the lane entry's net) added the last load.
Commit b4cfd01 holds slew 3 % under the limit when the ECO sizes up.

Run r027 tried it: the ECO stage of commit 6b240dc on this run's routed
database, with this run's route SPEF, on four threads, then the flow's
extraction of the result. The first size-up round took 48 drivers (44 sized
up, 4 buffered) against 20 without the margin, 413 nets were rerouted, and
the antenna rounds found 12 and then 0 nets. Timed with that extraction,
no pin is over the slew or capacitance limit, and both drivers above are
now ``sdfxtp_2``. The flow's extraction read the two nets at 1.51 ns as the
sign-off command did, but it did not show the 103.2 fF, so only a full run
can close the item.

Project checks
--------------

===================================== =============================================
Check                                 Result
===================================== =============================================
Gray buses at ss and ff               pass, 8 buses; worst spread 0.707 ns, longest
                                      delay 1.424 ns at ss
Clock report at ss                    FAIL, core_clk 2.933-3.549 ns, skew 0.617 ns
Clock report at tt                    stopped (see below); rerun passes, worst
                                      clock-pin slew 135.2 ps
Clock report at ff                    pass, core_clk 1.090-1.319 ns, 0.229 ns
Floorplan (``check_floorplan.tcl``)   34 passed, 0 failed
Scan flush (``scan-sim``)             FAIL on a resized flop (see below); rerun
                                      with commit a2a509f passes
Four-state run                        pass, 1,588 checks, 0 unknown outputs
Views check                           pass, every mode and corner; abstract 298
                                      of 298 nets routed, 0 violations
Scan capture (``scan-capture``)       FAIL on a resized flop; rerun with commit
                                      a2a509f passes, 18 of 18 checks
===================================== =============================================

Scan benches. ``scan_bench.py`` and ``scan_capture_bench.py`` compared each
flop's cell in the netlist with the cell that the chain file, written at
placement, gives it::

    scan_bench: FAIL  chain 0: u_filter.far_data[9]_reg is sky130_fd_sc_hd__sdfxtp_2 in the netlist, sky130_fd_sc_hd__sdfxtp_1 in the chain file

The ECO and the repairs after placement sized up 35 scan flops (such as
``sdfxtp_1`` to ``sdfxtp_2``), which keeps their function and their place in
the chain. Commit a2a509f compares the cell without its drive strength; a
chain file in which one flop is given ``sdfrtp_1`` for ``sdfxtp_1`` still
fails it::

    scan_capture_bench: FAIL  chain 0: u_csr.request_data[4]_reg is sky130_fd_sc_hd__sdfxtp_1 in the netlist, sky130_fd_sc_hd__sdfrtp_1 in the chain file

With commit a2a509f on the same build, ``make scan-sim`` passed (``scan_flush:
PASS, 16 chains and 11368 flops shift as listed``) and ``make scan-capture``
passed every domain captured alone at ss and ff in 109 minutes::

    scan_capture: PASS  every domain captured alone at ss_100C_1v60, ff_n40C_1v95 in 109 min

Clock report at tt. The typical-corner session stopped with a Tcl error on
an empty slew value (``clock_report.tcl, 197 expected floating-point number
but got ""``). The same script on the same database and SPEF, run again at
eight threads and at one, found a slew at every clock pin and passed, so
the cause was not found. Commit 6b240dc makes the report name such a pin
and count it as a failure instead of stopping.

Before and after
----------------

=================================== ======================= =======================
Figure                              r016 (commit 91f2875)   r021 (commit 1f3d19c)
=================================== ======================= =======================
Verdict                             FAIL, 26 passed         FAIL, 28 passed
Setup, hold (sign-off)              +0.137 ns, +0.100 ns    +0.163 ns, +0.099 ns
core_clk at ss, sign-off SPEF       2.760-3.553 ns, 0.793   2.933-3.549 ns, 0.617
core_clk at ff                      1.038-1.296 ns, 0.258   1.090-1.319 ns, 0.229
Port-register skew, core at ss      0.304 ns                0.275 ns (limit 0.5)
Clock-pin slew at tt                156.25 ps on 6 pins     135.19 ps, none over
Slew, capacitance misses at ss      71, 17                  13, 1 (two nets)
Power (workload, tt)                129.8 mW                130.2 mW
IR drop VDD, VSS                    0.272 %, 0.267 %        0.273 %, 0.267 %
Gray buses, four-state              pass, pass              pass, pass
Scan flush, scan capture            pass, pass              pass, pass (benches of
                                                            a2a509f)
=================================== ======================= =======================

``runs/signoff.csv`` is renewed from this run. The exceptions check records
``max_delays_ns = 11.5``; the constraints hold two values of
``set_max_delay``, 6.5 ns on the crossings and 5.0 ns on the reset inputs,
whose sum that is. The command's help does not define the figure, so this
reading is not confirmed.

Build folder after the run
--------------------------

After the run, a ``make picture`` from a worktree of a later commit on the
same build found the tree stage's inputs changed (commit b66370c) and
rebuilt the tree and global-route stages into it before it was stopped in
detailed routing. The ``5_cts.odb`` and ``6_groute.odb`` of that folder are
therefore no longer this run's; its routed, ECO and final databases, its
sign-off folder and its views are. The layout picture was then drawn from
the final database by the two commands of ``make picture`` run by hand.

What stays open
---------------

The core tree misses its limits at ss by 0.049 ns of insertion and 0.017 ns
of skew, as in run r018; runs r022 to r026 took the next step to the tree
stage (commit b66370c). Electrical misses by 8 ps of slew and 0.7 fF on two
nets (commit b4cfd01, run r027). Both commits need a full run.
