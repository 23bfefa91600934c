r010: the balanced H-tree through global route
===============================================

This run takes commit f9dd361, which gives every H-tree branch of
``core_clk`` parallel ``clkbuf_16`` drivers with at most 8 inputs each, from
the placement of commit ac92962 (the same placement as run r009) through the
cts and global route stages, on four threads. Its detailed route reached 0
violations after 14 iterations, and the route stage was stopped during the
route after the first antenna repair (103 nets), with 139 violations
left, so no routed database was saved and there is no routed figure.
The SRAMs have a typical view only, so every timing figure is an estimate.

Cause
-----

In run r008's routed layout the tap buffers of the core tree received the
clock between 1.85 and 2.39 ns at ss, before any tap wire. Each of the 16
H-tree nodes had one driver, and the nodes carried between 1 and 64 tap
buffers. Run r009 kept that tree and measured 1.27 ns of core skew with its
sign-off parasitics. Commit f9dd361 splits the loads of each branch into equal
groups of at most 8, each with its own ``clkbuf_16``. Buffers replace the
``clkinv_16`` of the levels, because an inverter loads its parent net with
38 fF against 7.5 fF.

Figures
-------

Both trees were measured by ``scripts/clock_report.tcl`` at ss on the same
placement. The global-route figures come from ``CLOCK_GLOBAL_ROUTE=1`` on each
run's ``6_groute.odb``; the routed figure of run r009 comes from its sign-off
SPEF.

============================== ======================= =======================
Figure, core_clk at ss          r009 (commit ac92962)   r010 (commit f9dd361)
============================== ======================= =======================
After cts, placement estimates  2.608-3.684 ns, 1.076   2.782-3.406 ns, 0.624 ns
After global route, estimates   2.566-3.626 ns, 1.060   2.704-3.297 ns, 0.593
Routed, sign-off SPEF           2.554-3.824 ns, 1.270   not reached
core_clk at ff, cts stage       not measured            1.124-1.393 ns, 0.269
Setup after global route        -0.54 ns                -0.28 ns
Global-route overflow           0                       0
============================== ======================= =======================

The lane trees and ``pclk`` are unchanged (lanes at most 1.99 ns and 0.37 ns
of skew with global-route estimates). In run r009 the routed skew was 0.21 ns
above the global-route estimate, so the new tree is likely to land near
0.8 ns routed, still over the 0.6 ns limit, with its insertion near the
3.5 ns limit.

The commit message of f9dd361 quotes 2.36 to 3.68 ns and 1.32 ns for the
old tree, which is the cts stage's own latency report; that report counts
the clock gates' input pins among the sinks, and the clock script does not.

Tried and dropped: sizing each tap buffer down, one size at a time, until
its latest register came within 0.1 to 0.25 ns of the tree's latest. The
smaller buffers unload the node that also feeds their neighbours, so the
neighbours moved earlier, and after legalization and the cts stage's repair
the skew was 0.869 ns and the insertion 3.648 ns. A repeater every 0.7 mm on
the root branch made the root stage slower, not faster, and was dropped too.

What went unchecked
-------------------

No routed, extracted or sign-off figure exists for this tree yet. The
clock-pin slew at tt of the new tree was not measured, since the flow holds
no typical-corner library.
