r019: routed clock balance and electrical repair in the ECO
===========================================================

This run tried the new ECO of commit a439381 on the routed database of run
r016 (``7_route.odb`` of commit 91f2875). Every input of the stages up to
detailed routing is the same in both commits, so the ECO sees the database
that a full run of a439381 routes, up to the thread count: this run used four
threads on cores 8 to 11, where a full run uses eight. The ECO stage ran as
the Makefile runs it (extraction of the routed database, ``flow/eco.tcl``,
extraction of the result, ``flow/timing_report.tcl``), then
``scripts/clock_report.tcl`` at ss with the ECO's SPEF, ``flow/finish.tcl``,
and ``signoff run signoff/molasse_evm.toml --only
parasitics,slack,clocks,electrical --out build/signoff/eco_test``. No GDS,
DRC, LVS, IR, views or own checks other than the clock report ran on this
layout, so it is a test of the ECO and not a sign-off run. The SRAMs have a
typical view only, so every timing figure is an estimate.

Causes found in run r016
------------------------

Slew and capacitance. The worst net of r016 is the output of a lane buffer
entry, ``g_lane[0].u_buffer.entry[1]``. Its ``sdfxtp_1`` drives the read
multiplexer beside it and, as the next link of lane 0's scan chain, the scan
input of an entry 336 um away. The placement estimate gives the net 66 fF
and the extraction 166 fF. ``repair_design`` with the SPEF read found the
violations and changed one cell::

    [INFO RSZ-0034] Found 21 slew violations.
    [INFO RSZ-0036] Found 20 capacitance violations.
    [INFO RSZ-0039] Resized 1 instances.

The resizer chooses its repair on the net's Steiner tree, which shows no
violation, so it left these nets as they were. The ECO now sizes up the
driver of every net that still breaks the limit after ``repair_design``,
and buffers the net with a ``buf_8`` beside a driver that has no larger
size (two ``o21ai_4`` and ``o211ai_4`` gates into single registers).

Clock-pin slew at tt. The six pins over 150 ps in r016 hang on
``lck3_leaf_0``, a ``clkbuf_4``, with 0.266 ns of slew at ss. The tree stage
sized leaves for slew only on ``core_clk``. The ECO now sizes the leaves of
every tree with the extracted parasitics, which took that leaf to 0.164 ns at
ss in a single session on r016's final database.

Core tree. Run r016's core registers arrive at ss from 2.757 to 3.545 ns in
the ECO's own session. The earliest sinks are SRAM clock pins and gate copies
of the tracker in the north channel, under taps that switch at 2.52 to
2.60 ns. The latest are gate copies of the deskew heads and of the stream
FIFO at the south, under taps that switch at 3.00 to 3.05 ns. The taps of the
south-east quadrant get their input 0.35 to 0.40 ns after those of the
north-east quadrant, because the south quadrants carry most of the
registers, so their level-1 and level-2 buffers drive more inputs. The ECO
therefore delays the early leaves and splits the late taps, as
``flow/clock_balance.tcl`` and the specification describe.

First attempt
-------------

Commit 93209f2 made the new cells and nets in the database after reading
the SPEF, and ``repair_design`` then stopped::

    clock_balance: core_clk sinks 9041, late arrivals 2.945 to 3.508 ns, skew 0.563 ns
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 146 EST-0104

A single session showed that any net made in the database after
``read_spef`` stops the resizer in this way, with or without an estimate of
that net, and that estimating all nets and reading the SPEF again lets it
run. Commit a439381 does that after the balance and after the first size-up.
The full run r017 of commit 93209f2 was stopped by hand in detailed routing
for this reason.

What the ECO did
----------------

The ECO's own lines::

    clock_tree: lck3 has 1 leaf buffers sized up for slew, 0 over the limit at the largest size
    clock_balance: core_clk has 34 early leaves delayed, 0 left early
    clock_balance: core_clk_h022_3_0 split, latest register 3.545 ns before, 3.450 ns after
    clock_balance: core_clk has 9 late buffers split
    clock_balance: core_clk sinks 9041, late arrivals 2.945 to 3.508 ns, skew 0.563 ns
    eco: round 1, 20 drivers on nets over the slew or capacitance limit, 18 sized up, 2 buffered
    eco: round 1, 25 drivers on nets over the slew or capacitance limit, 17 sized up, 8 buffered
    eco: 291 nets to route again, 0 of them for their jogs
    eco: round 1, 11 nets break the antenna rule
    eco: round 2, 1 nets break the antenna rule

It added 36 ``clkbuf_1`` ahead of 34 leaves, 9 tap buffers, 3 larger leaves
on ``core_clk`` and one each on ``lck3`` and ``pclk``. Detailed routing of
the 291 changed nets ended with 0 violations.

Results
-------

=================================== ======================= =======================
Figure                              r016, sign-off          r019
=================================== ======================= =======================
Setup, hold (sign-off timing)       +0.137 ns, +0.100 ns    +0.162 ns, +0.101 ns
Sign-off clocks                     fail, 156.25 ps at tt   pass, 135.19 ps at tt
Sign-off electrical                 71 slew, 17 cap over    0 over (worst 102.4 fF
                                                            of 102.5 fF)
Port-register skew, core at ss      0.304 ns                0.275 ns (limit 0.5)
core_clk at ss, clock report        2.760-3.553 ns, 0.793   2.929-3.544 ns, 0.615
=================================== ======================= =======================

The r016 clock figures use the sign-off SPEF and the r019 ones the flow's
extraction of the ECO result, which read r016's tree as 2.757 to 3.545 ns.
The sign-off command passes clocks and electrical on this layout. Its verdict
reads FAIL only because ``signoff/pending`` still lists both::

    FAIL  electrical   19 of 20 items passed, 507 s
            fail pending/*: nothing fails under the pending row molasse_evm:electrical: remove the row
    FAIL  clocks       40 of 41 items passed, 886 s
            fail pending/*: nothing fails under the pending row molasse_evm:clocks: remove the row

The core tree still misses both of its limits, by 0.015 ns of skew and
0.044 ns of insertion. The balance gained 0.188 ns at the early end, but the
late end lost most of the 0.04 ns that the single-session estimate promised.
The stage table of the routed tree shows why::

    stage                 earliest    latest difference
    level 1 cell             0.694     0.818     0.124
    level 2 cell             0.473     0.692     0.219
    tap cell                 0.351     0.511     0.159

Each split adds an input to a level-2 net, so the level-2 buffers of the
south-east quadrant switch later, and the latest register is now a stream
FIFO entry under a tap that was not split. The cause sits in the tree's
upper levels, where the south quadrants' buffers drive up to eight inputs
and the north ones one or two. A fix belongs in the tree stage and needs a
new full run.

Four inputs a level buffer (run r020)
-------------------------------------

To take load off the south quadrants' level-2 buffers, run r020 built the
tree of commit a439381 again from r016's placement with
``clock_level_fanout`` at 4 instead of 8, on cores 8 to 11. The tree
stage's own estimate of the mean arrival moved the wrong way::

    r016:  clock_tree: core_clk mean arrival 3.249 ns, 46 of 1940 leaves and gates delayed
    r020:  clock_tree: core_clk mean arrival 3.545 ns, 60 of 1940 leaves and gates delayed

Every parallel buffer adds a ``clkbuf_16`` input to the level-1 net above
it, whose wire of 1.3 to 1.45 mm already makes those buffers the slowest
stage, so the whole tree came 0.3 ns later. The run was stopped before
global routing and the change dropped. Load on the upper levels has to come
off their wires (a repeater halfway along a level-1 branch, or a lower-
resistance rule there) rather than be spread over more buffers.

Open and unchecked
------------------

- Two of the 10 ``buf_8`` that the size-up inserted drive another of them.
  After the SPEF is read again, a net that the first size-up buffered is
  described by its routed wire with every load, so the second size-up finds
  the same driver over the limit and buffers it again. Those two register
  inputs get about one buffer delay more than they need. Commit dd76a24
  estimates the nets that the ECO edited again after each read. In a single
  session on r016's final database the second size-up then found no driver
  over the limit, and the setup and hold repairs ran after it. Run r018
  started before that change and has the double buffers.
- The worst capacitance is 102.4 fF against 102.5 fF on a lane buffer entry
  output, so a full run routed on eight threads can still miss there.
- This layout was not streamed or checked for DRC, LVS or IR drop, and the
  own checks other than the clock report did not run on it.
