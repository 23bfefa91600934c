r015: outline at 46 %, prefix adders kept, SRAM read buffers
=============================================================

These runs took the flow from synthesis through global route on four
threads, one change at a time, to judge the changes of commits df59c35 to
9a879d6 before the full run. They share synthesis and floorplan where the
change allowed. The SRAMs have a typical view only, so every timing figure is
an estimate.

Outline
-------

The floorplan of run r009 sized the core at 46 % and then removed 11 rows,
so that the north edge fell on the 6.9 um macro grid. That left 47.47 %
starting utilization. The core now keeps the size that 46 % gives, rounded to
whole rows and sites, and the north macro row is placed on the highest grid
line under the north edge. The strip above it is blocked and has no rows.
``scripts/check_floorplan.tcl`` reads the starting utilization from the
floorplan database::

    check_floorplan: FAIL  starting utilization (47.47% of a 2920.5 x 1825.1 um core against 46% within 0.5 points)
    check_floorplan: pass  starting utilization (46.00% of a 2976.7 x 1860.5 um core against 46% within 0.5 points)
    check_floorplan: pass  north strip (0.66 um, blockage present, 0 rows)

The first line is run r009's database, the second the new netlist below.

Adders
------

Run r009's only setup miss was a ripple of 14 ``maj3`` cells from
``u_tracker.u_gain_work`` to ``u_tracker.u_expected``, although synthesis
builds carry chains as prefix trees. Timing the synthesized netlist alone at
ss, with no wires, gave -2.65 ns on that path and 15 ``maj3`` cells in a row,
so the ripple was made in synthesis. The ABC script was run with one pass
left out at a time:

================================== ========== ============ ================
ABC script                          Cell area  Longest maj3  Gain path slack
                                    (um2)      chain
================================== ========== ============ ================
Yosys's script for Liberty          464,478    15            -2.652 ns
without ``&dch``                    466,567    13            +3.234 ns
without ``dc2``                     481,248    5             +6.820 ns
without ``dc2`` and ``&dch``        540,825    6             +7.895 ns
``&if -g`` added ahead of ``&dch``  470,389    12            -1.535 ns
================================== ========== ============ ================

The ``&nf`` delay target changed nothing between 13,020 and 1,500 ps, nor
between 10 and 6 library units, so the mapper never saw a binding target.
``dc2`` rewrites the prefix trees into ripple chains, and without it the
longest chain is 5 (in the Booth compressors). Without ``&dch`` alone, a
13-cell ripple remained in the FFT (``u_fft.read_im`` to ``u_fft.b_im``,
-0.93 ns). Commit e5aa90c drops ``dc2``: 46,846 cells, 552,475 um2 after the
scan swap, 3.1 % more than the freeze's netlist, and a die of
2,996.78 x 1,881.36 um (5,638,050 um2, 1.593:1).

Electrical
----------

Every used SRAM read-data pin now drives one ``buf_4`` beside it (360 pins),
and ``scan_en`` and ``test_mode`` get buffer trees built by location::

    place: 360 SRAM read-data buffers at their pins
    flow: net763 level 0, 11583 loads in 1099 groups
    flow: net763 level 1, 1099 loads in 142 groups
    flow: net763 level 2, 142 loads in 17 groups
    flow: net763 level 3, 17 loads in 2 groups
    flow: test_mode_port_buffered864 level 0, 6 loads in 5 groups

After placement every SRAM output drives only its buffer, and the placed
design has one capacitance miss of -0.00 fF.

Figures
-------

Setup at ss in ns, worst slack and total negative slack, from the stages'
own reports (placement estimates, then global-route parasitics).

=============================== ============== ============== ============== ==============
Stage                           r009           new outline,   new outline,   and 0.15 ns
                                               old netlist    new netlist    setup margin
=============================== ============== ============== ============== ==============
Placement, before repair        -4.53, -124.4  -4.52, -152.9  -0.34, -0.90   -0.34, -0.90
Placement, after repair         -0.04, -0.10   -0.00, -0.00   +0.06, 0       +0.18, 0
After cts and its repair        n/a            not run        +0.05, 0       +0.27, 0
Global route, before repair     -1.35, -81.65  not run        -0.62, -7.01   -0.36, -2.42
Global route, after repair      -0.54, -2.94   not run        +0.08, 0       +0.03, 0
Hold after global route (ff)    +0.14          not run        +0.12          +0.11
Global-route overflow           0              not run        0              0
=============================== ============== ============== ============== ==============

At global route the 20 worst paths of the new netlist start at one register,
``g_lane[2].u_buffer.g_wr_sync[4].u_wr_sync.stage2_reg``, and end in the
read pointers of all four lane buffers and the deskew (+0.085 to +0.44 ns),
followed by the tracker's leakage limit into ``u_coef_din`` (+0.26 ns). The
synchronized write pointer decides every lane's read, so its fanout spans the
lane group. Commit 9a879d6 repairs setup to a margin of 0.15 ns at
placement, cts and global route.

With the margin the design reached global route 0.26 ns better, but the
repair there ended at +0.03 ns, short of the 0.15 ns aim. The worst path now
starts at the core reset synchronizer, ``u_core_reset.stage2_reg``, whose
net reaches the read pointers of every lane buffer (+0.026 ns), with the
lane 2 pointer synchronizer and the tracker's leakage limit next. Both are
long nets of a few cells, spread over the lane group, which the resizer
buffers but cannot shorten. The ``shift`` mode at global route, with
placement estimates on the same database, has +4.17 ns of setup and
+0.10 ns of hold at ss.

The first global route with the margin stopped in antenna repair::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_fir_line_b_u_macro_dout1_0__read512

because the SRAM read-data pin nets are dont_touch. Commit 49cbcbb clears
dont_touch around every antenna round, and the stage then passed.
