r036: one make signoff of both releases, commit 6119921
=======================================================

This run took a clean clone of commit 6119921 through every stage of
release 1.0, signed it off while it built release 1.1 as an ECO on release
1.0's final database, and then signed off release 1.1, in one
``make signoff RECORD=1.1 THREADS=8`` on cores 0 to 12, from 06:34 to 09:15,
with no resume and no stamp edited, and make exited 0. ``signoff run
signoff/molasse_evm_eco.toml --release --out build/signoff/release_eco`` ran
on the same build, pinned to cores 9 to 14, from 08:42 to 09:12, once
release 1.1's views were written. The SRAMs have a typical view only, so every
timing and power figure is an estimate. The verdicts::

    SIGNOFF PASS molasse_evm: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS molasse_evm-eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS molasse_evm-eco: 32 passed; not applicable: rebuilt, levels      (--release)

Release 1.0's record check compared its figures with run r031's rows of
``runs/signoff.csv`` and passed 18 of 18. Release 1.1's run renewed its own
rows (``RECORD=1.1``), and the release run's record check passed 18 of 18.

Release 1.0
-----------

Every stage figure equals run r031's, as in run r035 (setup +0.451 ns at
ss, hold +0.079 ns at ff). The new sign-off view of the SRAMs holds the
address and mask pins to 0.11 ns, and the electrical check passed 19 of 19
items on them and every other pin.

Release 1.1
-----------

The patch, as in runs r033 and r035::

    eco_patch: 34 endpoints moved to their new cones, with 3 clock gate copies
    eco_patch: 167 cells added, 158 removed, 111 nets emptied, 277 nets to route

The ECO timing pass ran with buffer removal skipped (run r035) and repaired
the patch's long cones from -10.548 ns, priced by placement estimates, to
-0.804 ns; on the extraction of its own routes the worst core path was
+0.355 ns, which sign-off confirmed. The final database is byte for byte
the one of run r035's copy, so the layout picture drawn from that copy
shows this layout.

======================== ============= ============= ==================
Figure                   Release 1.0   Release 1.1   Limit
======================== ============= ============= ==================
Setup (ss)               +0.451 ns     +0.355 ns     0
Hold (ff)                +0.079 ns     +0.080 ns     0
core_clk insertion, ss   2.898-3.421   2.908-3.432   3.5 ns
core_clk skew, ss        0.523 ns      0.524 ns      0.6 ns
Clock-pin slew, tt       137.6 ps      137.8 ps      150 ps
Gray-bus spread, delay   0.699, 1.438  0.707, 1.438  1.0 ns, 6.5 ns
IR drop                  0.276 %       0.277 %       3 %
Power (tt, estimate)     130.0 mW      130.1 mW      none
Cells added, removed     n/a           259, 111      300, 200
Cells moved, resized     n/a           12, 23        400 moved
Nets rerouted            n/a           990           1,200
======================== ============= ============= ==================

The [frozen] check kept ports, pins, pin order, outline and the clock trees
of release 1.0's final database. Equivalence passed 6 of 6 items, RTL
comparison 7 of 7 and gate-level simulation 20 of 20, the ``counters`` run
on both netlists among them.

SRAM address and mask pins
--------------------------

``make sram-pin-slew`` on each final database with the sign-off
parasitics::

    sram_pin_slew: 170 pins at slow, worst 0.1075 ns at u_fir_line_b.u_macro/addr1[0], best 0.0611 ns   (1.0)
    sram_pin_slew: 170 pins at fast, worst 0.0519 ns at u_fir_line_b.u_macro/addr1[0], best 0.0303 ns   (1.0)
    sram_pin_slew: 170 pins at slow, worst 0.1074 ns at u_fir_line_b.u_macro/addr1[0], best 0.0611 ns   (1.1)
    sram_pin_slew: 170 pins at fast, worst 0.0519 ns at u_fir_line_b.u_macro/addr1[0], best 0.0303 ns   (1.1)

These lie under the 0.11 ns that the sign-off view sets and beyond the
0.04 ns at which the macros' setup and hold tables end, so the SRAM timing
at these pins rests on extrapolation as well as on the typical-only view.

Project checks
--------------

On both layouts: the Gray buses at ss and ff (8 of 8), the clock reports at
ss, tt and ff (0 failures), the floorplan (34 of 34), the scan flush (16
chains, 11,368 flops), the four-state run (1,588 checks, none unknown) and
the views check (five model checks and the abstract routed as a macro).

Not run: the scan capture simulation (``make scan-capture``) and the run
with a random capture delay at every synchronizer (``make
sync-delay-sweep``) on release 1.1. Both ran on release 1.0 (runs r031 and
r011).
