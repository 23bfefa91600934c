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

Hand-off views
--------------

``make views-check`` in this run timed each mode's model against the flat
layout and routed the abstract as a macro. Every session passed
(``handoff_timing: PASS`` for ``func`` at ss, tt and ff and ``shift`` at ss
and ff, and ``abstract_check: 298 of 298 nets routed, 0 violations``). The
figures of ``func`` at ss, slack in ns, with the difference in percent of
the group's clock period::

    group     check     model      flat      diff %period  port
    lane0     setup    34.082    33.964     0.118     0.2  lane0_iq[8]
    lane0     hold      2.897     2.690     0.207     0.3  lane0_iq[28]
    axis_in   setup     2.242     1.624     0.618     4.7  axis_tready
    axis_in   hold      1.871     1.664     0.207     1.6  axis_tready
    axis_out  setup     4.429     4.461    -0.032     0.2  axis_tdata[14]
    axis_out  hold      0.942     0.821     0.121     0.9  axis_tdata[21]
    apb_in    setup     7.085     6.632     0.453     2.3  apb_psel
    apb_in    hold      0.524     0.577    -0.053     0.3  apb_pwdata[24]
    apb_out   setup     9.881     9.912    -0.031     0.2  apb_pready
    apb_out   hold      1.017     0.869     0.148     0.7  apb_prdata[27]
    scan_in   setup     5.626     5.036     0.590     4.5  scan_in[10]
    scan_in   hold      0.598     0.502     0.096     0.7  scan_in[15]
    scan_out  setup     2.865     2.750     0.115     0.9  scan_out[8]
    scan_out  hold      1.614     1.434     0.180     1.4  scan_out[15]

The three differences above 2 % are input setup at ``axis_tready``, the APB
inputs and the scan inputs, where the model is optimistic, as run r013
found on r009's layout and split into the driving cell of the flat
constraints, the registers' arrival next to the mean, and the model's
scalar setup arc. At ff and in ``shift`` no difference was reported above
2 %. The flat figures are the ones that bind.
