r014: stages of the core clock tree
===================================

This run measures where the ``core_clk`` tree spends its insertion delay and
where its skew arises, and tries the changes that the measurement points to.
Every experiment starts from the placement of run r010 (the placement of
commit ac92962) and runs only the cts and global route stages, two at a time
on four threads each. Nothing was routed in detail. The clock figures come
from ``scripts/clock_report.tcl`` at ss with ``CLOCK_GLOBAL_ROUTE=1`` on each
experiment's ``6_groute.odb``, and the slew figures from the same script at
the new typical corner. The SRAMs have a typical view only, so every timing
figure is an estimate.

Stage table
-----------

The clock report now also writes ``clock_CORNER_stages.rpt``, which walks the
core tree from the port and sums, for each stage, the delay of its cells and
of the wires that they drive. For the tree of run r010 at ss with global-route
estimates::

    stage        cells   input arrival cell min/mean/max wire min/mean/max  span um mean/max  slew ps wire C dominated
    trunk            1   0.153-0.153   0.622/0.622/0.622 0.083/0.083/0.083     1433/1433        559.7    80% wire
    level 1          9   0.857-0.858   0.665/0.714/0.762 0.031/0.063/0.106     1257/1389        490.7    84% wire
    level 2         49   1.586-1.668   0.462/0.576/0.636 0.005/0.016/0.030      614/786         339.1    74% wire
    tap            284   2.053-2.326   0.302/0.434/0.533 0.000/0.007/0.032      341/644         309.7    71% wire
    leaf           324   2.476-2.846   0.217/0.380/0.518 0.000/0.002/0.006       95/202         294.4    59% wire
    gate          1568   2.466-2.831   0.305/0.415/0.514 0.000/0.001/0.003       65/124         226.2    67% wire
    SRAM buffer     32   2.395-2.953   0.188/0.232/0.312 0.000/0.000/0.001       15/43          296.2    40% buffer

The port wire adds 0.153 ns. The trunk, both H-tree levels and the taps drive
loads that are 70 to 85 % wire, so their delay is set by the wire that each
buffer charges, even though the resistive part of the wire (the wire column)
is at most 0.1 ns. Leaves and gates are balanced between wire and pins, and
the SRAM buffers are buffer-dominated. Over the sinks that each stage
serves, its delay spreads as follows:

========== ========== ========== ==========
Stage      Least (ns) Most (ns)  Range (ns)
========== ========== ========== ==========
Trunk      0.704      0.705      0.000
Level 1    0.729      0.810      0.081
Level 2    0.467      0.659      0.192
Tap        0.303      0.550      0.247
Leaf       0.217      0.521      0.303
Gate       0.305      0.516      0.211
========== ========== ========== ==========

The earliest register (``u_fft.filled[6]``, 2.704 ns) hangs alone on a
``clkbuf_4`` leaf under a tap buffer with two loads. The latest (3.297 ns)
hangs on a full gate copy under a heavily loaded tap. Between the two paths
the tap cell differs by 0.207 ns and the last stage by 0.257 ns (a gate at
0.474 ns against the leaf at 0.217 ns), and the level-1 wire by 0.075 ns.
The arrivals are not symmetric: the mean is 3.100 ns, 0.197 ns below the
latest and 0.396 ns above the earliest, so the skew is set by a short early
tail.

Run r009's routed layout shows where the estimate and the route part. On
its final database, with a global-route estimate against its sign-off SPEF,
the trunk wire grew from 0.135 to 0.221 ns and the wire of the two H-tree
levels on the latest path from 0.151 to 0.317 ns, while the tap, leaf and
gate cells on that path moved by 0.04 ns at most. The 0.21 ns of skew that
run r009 gained after global route therefore lies in the long wires above
the taps.

Experiments
-----------

============================== =========== ======= ========= ============== ============== =======
Experiment                     core_clk ss skew    port regs tt clock slew   setup at       hold
                               (ns)        (ns)    (ns)      over 150 ps    groute (ns)    buffers
============================== =========== ======= ========= ============== ============== =======
r010 tree (before)             2.704-3.297 0.593   0.258     47, 178.8 ps   -0.28 / -1.68  22
A: resize leaves and gates     2.659-3.301 0.643   0.259     625, 191.8 ps  -0.27 / -1.17  40
B: NDR on trunk and levels     stopped in global route
C: A, NDR on trunk and level 1 2.633-3.325 0.692   0.261     not measured   -0.25 / -1.42  352
D: delay early leaves (kept)   2.824-3.291 0.468   0.254     19, 152.3 ps   -0.25 / -0.82  46
D with NDR as in C             stopped in global route
============================== =========== ======= ========= ============== ============== =======

The port-register column is the largest distance of a register on a port
path from the mean arrival that the port budgets count from. Setup is WNS
and TNS after the global route stage's repair, from its own report.

A, resizing. Each of three rounds moved every leaf buffer and gate copy one
size toward the mean arrival of its registers (``clkbuf_2`` to ``clkbuf_16``,
``sdlclkp_1`` to ``sdlclkp_4``), with a dead band of 0.08 ns and a smaller
size kept only under 0.23 ns of slew at ss::

    clock_tree: core_clk round 1, mean 3.206 ns, 343 cells smaller, 56 larger, 48 held by slew
    clock_tree: core_clk round 2, mean 3.139 ns, 235 cells smaller, 72 larger, 283 held by slew
    clock_tree: core_clk round 3, mean 3.112 ns, 60 cells smaller, 11 larger, 293 held by slew

The skew grew. The earliest register's leaf went from ``clkbuf_4`` to
``clkbuf_2`` and arrived earlier still (0.176 against 0.217 ns), because
with one register the smaller buffer is no slower, and the smaller gate
copies broke the slew limit at tt on 625 pins. Dropped.

B, NDR. ``create_ndr`` at double width and spacing on met3 and met4 for the
59 trunk and H-tree nets: the first global route ran over 100 extra
iterations against overflow and gave up the rule on two level-2 nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_h21_s0_0_clock
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_h21_s1_0_clock

It was stopped after 26 minutes of global route, with no result. With the rule
on the trunk and the 9 level-1 nets only (C), the route converged, but the
incremental route of the stage's repair gave the rule up on four of the nine
level-1 nets, which all leave the core centre together, and the rule moved
the clock arrivals enough that the repair found 512 hold misses and inserted
352 hold buffers (40 on the same tree without it)::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_h0_s1_0_clock
    [INFO RSZ-0046] Found 512 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 352 hold buffers.

On the tree of D the first global route with the rule again ran 76 extra
iterations (18 to 20 without it) and dropped a level-1 net, and was stopped.
The rule is not in the flow.

C shows that the global-route estimate does see the rule: the trunk wire
fell from 0.068 to 0.040 ns and the level-1 wire from 0.049 to 0.026 ns. But
the level-1 nets that kept the rule switched earlier than those that lost
it, so the spread at the level-2 inputs grew from 0.090 to 0.140 ns.

D, delay buffers. The flow first sizes up any leaf whose registers see more
than 0.22 ns of slew at ss with placement estimates, then puts a
``clkbuf_2`` ahead of every leaf buffer or gate copy whose registers arrive
more than 0.2 ns before the tree's mean::

    clock_tree: core_clk has 5 leaf buffers sized up for slew, 0 over the limit at the largest size
    clock_tree: core_clk mean arrival 3.205 ns, 50 of 1892 leaves and gates delayed

The 50 delay buffers take 0.18 to 0.27 ns each at ss. The registers alone
now spread over 0.415 ns (2.876 to 3.291 ns), and the earliest sink is the
SRAM pin ``u_fft_buf1`` ``clk1`` at 2.824 ns. At tt the core tree gives 1.647
to 1.936 ns and the port registers lie within 0.149 ns of the mean. The
stage ranges after the change::

    stage              min       max     range
    level 1          0.728     0.808     0.080
    level 2          0.467     0.651     0.184
    tap              0.303     0.550     0.247
    delay            0.178     0.269     0.091
    leaf             0.209     0.470     0.262
    gate             0.298     0.520     0.222

The cts stage ended its repair at -0.04 ns of setup (TNS -0.15 ns), as in
run r010, and the global route stage at -0.25 ns (TNS -0.82 ns) and +0.11 ns
of hold, with no congested global cell.

At tt, 19 clock pins were still over 150 ps, all by 2.3 ps at most, on
leaves that a slew of 0.22 ns at ss had passed. With placement estimates the
worst leaf gave 140.8 ps at tt, and the global route added 8 % to that
(152.3 ps). The leaf limit was therefore lowered to 0.19 ns, which aims at
about 130 ps at tt after global route. Rerun through the cts stage only, this
sized up 19 leaves instead of 5 and gave, with placement estimates at tt::

    Clock-pin slew: 11384 pins, worst 129.6 ps at u_cic.g_comb[1].delay_q[60]_reg/CLK, limit 150.0 ps, 0 over  pass

The worst leaf fell from 140.8 to 124.0 ps, the worst pin is now on a gate
copy (129.6 ps, 140.5 ps after global route in D), and the core tree's
arrivals at tt (1.682 to 1.994 ns) and the cts stage's repair (-0.04 ns,
TNS -0.15 ns) were the same as in D.

The typical corner
------------------

``CLOCK_CORNER=typical`` reads the kit's ``tt_025C_1v80`` Liberty and the
SRAMs' typical view, and counts the register and SRAM clock pins whose slew
exceeds 150 ps (``CLOCK_SLEW_LIMIT`` in ps sets another figure). ``make
clock-report`` runs slow, typical and fast. The typical corner reports and
does not fail, because the specification's insertion and skew limits hold at
ss and ff and the sign-off command judges the slew; it lets the flow see the
slew before sign-off. On run r009's final database with its sign-off
parasitics it counts the 11 pins that the sign-off command found::

    Clock-pin slew: 11384 pins, worst 167.6 ps at u_tracker.u_multiplier.high_low[6]_reg/CLK, limit 150.0 ps, 11 over

What was not done
-----------------

Nothing was routed in detail, so no routed skew exists for the kept tree,
and the fast corner was not run on it. The leaf limit of 0.19 ns was judged
at the cts stage only, not at global route. Neither
``global_route`` nor ``detailed_route`` of this OpenROAD has an option to
route clock nets first, so that lever was not tried. No balancing stage on
the routed database was written. The port registers were already within
0.26 ns of the mean at ss, so they got no leaves of their own. Leaf extents
were not tightened. The SRAM clock pins get no delay buffer, and one of them
is now the earliest sink, 0.05 ns ahead of the earliest register. The tap
stage, which spreads by 0.25 ns, was left as it is, since sizing its buffers
down moved their neighbours in run r010.
