r006: placed timing after pipelining and timing repair
======================================================

The flow at commit 5aa2dc2 synthesized 44,885 cells with Booth multipliers
and Kogge-Stone adders, placed them in a 2,920.5 x 1,825.1 um core (1.600:1,
48.5 % utilization after taps and repair) and repaired setup at ss with the
specification's uncertainty and 5 % derates. The SRAMs have a typical view
only, so the figures are estimates.

The cause of the first placement's -14.17 ns was twofold. The generic ABC
pass mapped every adder as a ripple-carry chain, and the tracker, decimator,
filter, FFT rotator and mixer each had a stage with a wide adder behind a
select or a fanout. The adders now map to parallel-prefix trees without the
generic pass (+5.5 % cells), and each of those stages was pipelined without
changing the arithmetic.

=================================== =========== ==========
core_clk at ss                      r003        r006
=================================== =========== ==========
WNS after placement, no repair      -14.17 ns   -4.59 ns
WNS after repair_timing             not run     -0.049 ns
TNS after repair_timing             not run     -0.19 ns
Failing endpoints                   n/a         4
=================================== =========== ==========

::

    unit                 WNS   failing
    u_tracker         -0.049         4

The four failing endpoints lie in the tracker's expected-value register, well
within the milestone's 5 % of the period (-0.65 ns). The other clocks meet
setup.

The trial clock tree moves each clock gate to the centre of its registers
and buffers the ``core_clk`` root at its pin. ``scripts/clock_report.tcl``:

::

    clock      sinks      min      max     mean     skew  max limit skew limit  result
    core_clk    9025    4.450    6.091    5.142    1.641        3.5        0.6  FAIL
      registers 9009    4.450    5.621    5.141    1.171
      SRAM pins   16    4.757    6.091    5.574    1.334
    lck0         568    2.129    2.446    2.275    0.317        3.0        0.5  pass
    pclk          87    1.186    1.221    1.206    0.035        4.0       none  pass

``core_clk`` misses both caps (design review R9). The tree builder's H-tree
starts from the root at the south edge. The plan's trunk through the
middle-row gaps is not built yet, and the gates still see their clock about
1 ns before their registers. After the tree and before repair, setup is
-3.48 ns, mostly on clock-gate enables in the stream FIFO.

Global route of this placement was stopped after 9 minutes without
converging: a capped run showed an overflow of 1,127, in routing rows of zero
vertical capacity where the middle-row macros' top edges cross the routing
grid, and on nets routed over ``u_fft_buf0``. The layout picture shows the
logic packed west of x = 2,100 um with the east third of both bands empty.
Next: find why the routing rows at the middle-row macros' top edges have no
vertical capacity although those edges sit at the same 6.9 um grid offset
as the north row, spread the logic over the whole south band, and build the
trunk.
