r013: hand-off views checked as a macro
=======================================

This run built the hand-off views of run r009's finished database again with
``make views`` on two threads and checked them with ``make views-check`` on
three. The new floorplan will change every figure below, so they only show
that the views and their checks work. The SRAMs have a typical view only, so every
timing figure is an estimate.

The flat constraints source the sign-off command's clock-arrival procedures,
so a chip team could not read them. ``make views`` now writes, for every mode
and corner, a timing model and hand-off constraints that need nothing but the
block's views: Liberty for ``func`` at ss, tt and ff and for ``shift`` at ss
and ff, each in a session of its own, and a copy of
``constraints/handoff/func.sdc`` or ``shift.sdc`` with each tree's mean
insertion delay at that corner.

Hand-off constraints
--------------------

The stream, APB and scan budgets count from the mean clock arrival at the
port registers. In the hand-off constraints the clocks are propagated from
the block's pins, so the model's arcs keep the insertion delay that they
hold, and each of those budgets is set against a virtual clock whose source
latency is the mean insertion delay measured in the session that writes the
model. The lane budgets stay against the lane clock at its pin. With ideal
clocks OpenSTA takes the model's ``min_clock_tree_path`` (2.20 ns for
``core_clk`` at ss) off the required time of every setup check and its
``max_clock_tree_path`` (3.40 ns) off every hold check, shown as "macro clock
tree delay" in the path report. An input would then gain 3.40 ns of hold
credit that the layout does not have, so the clocks must be propagated.

======== ========= ========
Clock    ss (ns)   ff (ns)
======== ========= ========
core_clk 2.916     1.129
lck0     1.501     0.554
lck1     1.517     0.555
lck2     1.372     0.503
lck3     1.468     0.541
pclk     0.885     0.342
======== ========= ========

The shift sessions measured the same delays. Plain ``sta`` read each of the
five hand-off files with its model and a wrapper netlist, and reported no
warning (``handoff_timing: read
build/views/molasse_evm_func_ss_100C_1v60.sdc with no warning``).

Timing model against the flat layout
------------------------------------

``scripts/handoff_timing.tcl`` writes a wrapper that gives each of the 298
signal pins of the abstract a port, links it with the model in plain
``sta``, reads the hand-off constraints and reports the worst path of each
port group. ``scripts/handoff_flat.tcl`` reports the same groups on
``final.odb`` with the corner's SPEF from the views and the flat
constraints. In ``func`` 281 ports have a setup and a hold path and 17 have
none by design: the clock pins, ``scan_en`` and ``test_mode``, the six
resets, ``apb_penable`` and ``apb_paddr[1:0]``. In ``shift`` 287 ports have
both paths, and ``rst_core_n`` has arcs to all six clocks, because with
``test_mode`` set it also clears registers of the other domains; the clocks
are one family in that mode, so each of those paths is timed.

Slack in ns, func at ss, model and flat, with the difference in percent of
the group's clock period:

========= ====== ====== ====== ======== ======
Group     Setup  Flat   Diff   Hold     Flat
========= ====== ====== ====== ======== ======
lane0     33.908 33.817 0.1 %  2.802    2.610
lane2     33.323 33.205 0.2 %  3.039    2.832
axis_in   1.005  0.208  6.1 %  1.456    1.212
axis_out  3.873  3.882  0.1 %  1.193    1.060
apb_in    6.937  6.540  2.0 %  0.509    0.562
apb_out   9.937  9.965  0.1 %  1.023    0.872
scan_in   5.107  4.579  4.1 %  0.581    0.479
scan_out  2.943  2.830  0.9 %  1.561    1.382
========= ====== ====== ====== ======== ======

Lanes 1 and 3 agree as lanes 0 and 2 do. At ff the only difference above
2 % is ``axis_in`` setup, 5.168 against 4.893 ns (2.1 %). In ``shift``,
with its 50 ns period, only the reset group at ss is above 2 % (17.602
against 16.590 ns, 2.02 %). Every hold figure is within 1.9 %, and no slack
is negative in either mode or corner. The tt model was timed with its
hand-off constraints alone, with no flat figure beside it, and passed.

Every difference above 2 % is input setup, where the model is optimistic.
Timing the flat layout again without ``set_driving_cell`` (the model is
written without it) moved ``axis_tready`` from 0.208 to 0.428 ns and the
mean ``core_clk`` insertion from 3.144 to 2.916 ns, the model's own figure.
The ``sky130_fd_sc_hd__buf_4`` that the flat constraints put on every input,
the clock pins included, therefore accounts for 0.22 ns. The rest was split
from the two path reports. The flat check counts the input budget from the
late arrival of one register next to the mean (3.062 ns) rather than from
the mean (2.916 ns), which is 0.146 ns. The model's setup arc for a rising
``axis_tready`` is 2.800 ns, where the flat path with its early capture
clock gives 3.232 ns (0.432 ns); for ``scan_in[0]`` the arcs are -0.611 and
-0.386 ns. The rule by which ``write_timing_model`` folds the capture clock
and its derates into one scalar arc was not traced further. This split was
made for ``func`` at ss only; the smaller differences at ff and on the
``shift`` reset are taken to share its causes. Output paths agree within
0.03 ns for setup. A chip timed with the model therefore sees up to 0.58 ns
more setup slack at the stream and scan inputs at ss than the flat sign-off
gives, and the flat figures are the ones that bind.

Abstract
--------

``scripts/abstract_check.tcl`` reads the abstract in OpenROAD, places it in
a die with a margin of 62.56 um (four times the common multiple of the met2
and met3 pitches), checks that every pin sits on its edge (lanes, lane
clocks, ``core_clk`` and the stream south, APB, ``pclk``, resets and test
west), puts a top-level pin across the margin from each, and routes all 298
nets with ``global_route`` and ``detailed_route``. It passed with no
violation and no pin off the track grid. ``VDD`` and ``VSS`` each have 67
met5 straps across the whole width, and met5 is not obstructed.

With a margin of 50 um the router warned for each of the 122 west pins that
no met3 track passes through its centre (``DRT-0419``), because the block's
pins sit on tracks counted from its own origin. The integration notes now
ask for an origin on the met2 pitch in x and the met3 pitch in y.

How the checks fail
-------------------

====================================================== ==========================================================
Bad input                                              Result
====================================================== ==========================================================
Model without the setup and hold arcs of               ``FAIL  lane2_iq[5] has no setup path through the model``,
``lane2_iq[5]``                                        the same for hold and for the pin count, exit 1
Hand-off constraints with a port that does not exist   ``Warning 366 ... port 'nosuch_port' not found``,
                                                       ``FAIL ... gave warnings``, exit 1
Flat timing file missing                               ``FAIL  flat timing ... is missing`` and one failure
                                                       for each figure, exit 1
SPEF missing in the flat session                       ``handoff_flat: FAIL ... nothing.spef is missing``,
                                                       exit 1
Hand-off constraints with zero insertion delay         ``FAIL  hold slack of axis_in is -1.460 ns at axis_tready``
(the committed file)                                   and two more groups, exit 1
Abstract with ``lane0_iq[0]`` moved 100 um into the    ``FAIL  lane0_iq[0] is on the inside of the block``,
block, under the obstruction                           ``FAIL  global route: GRT-0116``, exit 1
====================================================== ==========================================================

Before the pin was placed on its expected edge anyway, the moved pin left
its top-level pin without a shape and ``detailed_route`` crashed in
``TopLayerBTermHandler::stackVias`` (signal 11). The check now places it and
stops after a failed global route.

Not run
-------

``make views-check`` took 10 minutes, most of it in the four flat
sessions. ``shift`` has no tt view. The GDS was copied from run r009, not
streamed again. Pin access of the supplies was checked on the abstract's
shapes only, and no chip grid was built against them. The hand-off
constraints were read in OpenSTA alone.
