r022 to r026: core tree attempts at the tree stage
===================================================

Runs r018 and r019 left the routed core tree at 2.933 to 3.549 ns with
0.617 ns of skew at ss, and showed that the ECO's balance cannot take the
rest, because the late end sits in the H-tree's upper levels. These runs
changed the tree stage instead. Each started from run r018's placement
(``4_place.odb`` of commit a439381, byte for byte that of run r021), ran
``flow/cts.tcl`` and then ``scripts/clock_report.tcl`` at ss with a global
route of its own (``CLOCK_GLOBAL_ROUTE=1``), on cores 8 to 14 beside run
r021. The tree of commit 1f3d19c, measured the same way on run r018's
databases, is the reference. The SRAMs have a typical view only, so every
timing figure is an estimate.

The routed stage table of run r018 showed where the time goes::

    stage        cells   input arrival cell min/mean/max wire min/mean/max  span um mean/max  slew ps
    trunk            1   0.148-0.148   0.654/0.654/0.654 0.126/0.126/0.126     1509/1509        660.6
    level 1         11   0.919-0.927   0.653/0.754/0.816 0.042/0.091/0.233     1304/1452        626.2
    level 2         59   1.661-1.822   0.421/0.568/0.691 0.009/0.029/0.121      633/768         408.7

The trunk and first-level nets are the longest of the tree and switch with
over 0.6 ns of slew. Each first-level buffer drives 1.3 to 1.45 mm.

Results
-------

================================ ================= ======= ======================
Run and change                   core_clk at ss    skew    Notes
                                 (global route)    (ns)
================================ ================= ======= ======================
reference, tree of 1f3d19c       2.874-3.407       0.533   tree stage mean
                                                           3.249 ns
r022: a repeater every 650 um    3.521-4.109       0.587   mean 3.696 ns, dropped
r023: double spacing on trunk    2.884-3.459       0.575   routed below
and first-level nets
r024: double spacing on trunk    2.862-3.433       0.571   dropped
r025: first level on the root's  2.674-3.365       0.691   mean 2.981 ns, dropped
side of the centre macro
r026: first level on the side    2.879-3.362       0.483   mean 3.127 ns, kept
facing each branch
================================ ================= ======= ======================

The first column is the tree stage's database; r023 and r024 are measured on
the global-route stage's database, against 2.880 to 3.402 ns (0.522 ns) for
the reference there.

Repeaters (r022). Halving the longest wires put a second ``clkbuf_16`` on
the trunk and on each of the 11 first-level branches. Each of those stages
costs about 0.5 ns at ss whatever it drives, so the tree came 0.45 ns later
(``clock_tree: core_clk mean arrival 3.696 ns``) and the wire saved was
worth far less. The long wires are the cheapest way to cover the distance;
their load has to come down another way.

Double spacing (r023, r024). A rule of minimum width and double spacing on
met3 and met4 takes most of the coupling off a net, which the global-route
estimate does not model; the estimates barely moved. Unlike the rule of
double width and spacing in run r014, it routed globally with no overflow
and the rule kept on all 12 nets (``ndr: 12 nets on clock_spaced``, no
GRT-0273). Run r023 was therefore routed, on four threads, and its routed
database extracted by the flow. Before the ECO it gave 2.758 to 3.490 ns
(0.732 ns), against 2.757 to 3.545 ns (0.789 ns) for run r018's routed
database read the same way. The stage table shows how little of that the
rule itself made, because the first-level buffers and the trunk barely
moved::

    r018  trunk    0.657 cell, 0.122 wire   level 1 cell 0.648/0.756/0.818
    r023  trunk    0.650 cell, 0.124 wire   level 1 cell 0.667/0.751/0.794

Coupling is thus a small part of these nets' load, and the gain is within
what a different routing of the same tree gives. The rule was not taken
into the flow. The ECO of run r023 was stopped to free the cores for run
r021's scan capture, so r023 has no balanced figure.

Centre placement (r025, r026). The core centre lies in a macro of the
middle row, and the flow placed every first-level buffer on the macro's
nearest side, the north. The trunk therefore climbed past the south nodes
and the south branches, which carry most of the loads, ran 0.35 mm further
than the north ones. Moving all of them to the side that faces the root
(r025) shortened the trunk but turned the imbalance round: the north
branches came late, and the stream output's gate copies in the south 0.40 ns
ahead of the mean. Placing each first-level buffer on the side that
faces its own branch (r026) makes the four branches about 0.9 mm each::

    r026 level 1   11   0.957-1.011   0.691/0.712/0.741 0.021/0.034/0.062   881/923   347.6

The global-route stage of r026 then gave 2.850 to 3.312 ns (0.462 ns),
against 2.880 to 3.402 ns (0.522 ns) for the reference, and setup after its
repair of +0.14 ns against -0.02 ns, with no congested global cell. Commit
b66370c takes this change into the flow.

Run r026 was then routed on three threads (0 violations) and its routed
database extracted by the flow. Before the ECO it gives 2.668 to 3.411 ns
(0.743 ns), against 2.757 to 3.545 ns (0.789 ns) for run r018's routed
database read the same way, so the latest register comes 0.134 ns earlier
and within the 3.5 ns limit before any balance::

    r018  level 1   11   0.918-0.926   0.648/0.756/0.818 0.039/0.088/0.220   1304/1452
    r026  level 1   11   0.906-0.973   0.658/0.705/0.757 0.027/0.047/0.118    882/923

The earliest sink is an SRAM clock pin at 2.668 ns, which the ECO's
early-leaf delay lifts toward its 2.95 ns window. The ECO of run r026 was
still running when the session's work was handed in, so r026 has no
balanced or sign-off figure; the next full run gives it.
