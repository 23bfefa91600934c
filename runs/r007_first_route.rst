r007: first detailed route, GDS and sign-off by group
======================================================

This run took the design from synthesis to a routed, filled and streamed
layout for the first time, and ran the sign-off command on it group by group.
It is not a run of ``make signoff``: the flow files were those of commit
3058f37 with the router options of commit f73a5c9, the RTL that of commit
0552f71 (before the ``axis_tlast`` reset), and the sign-off configuration and
testbench those of commit 5a7cbed. The ECO stage was left out, so
``final.odb`` was written from ``7_route.odb``. The SRAMs have a typical view
only, so every timing figure is an estimate.

Physical design
---------------

The placement at 55 % local density is that of run r006. The clock trees are
the project's own (specification, clock trees and scan): at ss with placement
parasitics ``core_clk`` arrived at 2.28 to 3.59 ns, the lane clocks at 1.25 to
1.59 ns and ``pclk`` at 1.07 to 1.25 ns. Global route had no overflow
anywhere, and none in the four middle-row gaps, so the divergence of run r006
does not recur with the built trees::

    Layer    Resource   Demand   Usage   Overflow
    met1       532759   138712  26.04%   0
    met2       600438   124306  20.70%   0
    met3       622311   158274  25.43%   0
    met4       421736    36879   8.74%   0

Detailed route took 101 minutes on 7 threads, in three passes: one of about
12 iterations and two after the antenna repairs.

========================= ============ ========== =========
Router pass               Iteration 0  Last       Antennas
========================= ============ ========== =========
First route               36,913       0          72 nets
After antenna repair 1    7,055        0          2 nets
After antenna repair 2    602          0          0
========================= ============ ========== =========

The first pass fell slowly over its first three iterations (36,913, 20,278,
17,913, mostly met1 shorts) while the east third of the die held no logic,
which is why commit bf6404d lowers the placement density to 40 %. A run of
that placement (same flow) reached 0 violations after 33 minutes.

Fill put 338,315 filler cells in the rows. The stream holds 437,233 instances
of 192 masters, the eight macros and all 300 pin labels.

Sign-off by group
-----------------

Each group ran as ``signoff run signoff/molasse_evm.toml --only GROUP`` with
an output folder of its own.

=============== ========= ===================================================
Check           Verdict   Figure or first fault
=============== ========= ===================================================
lock, design    pass
size            pass      44,918 synthesized cells
equiv           pass      final netlist equal to the synthesized one
rtl             error     the lane buffer entries, written from 16 gated
                          clocks, read as a memory that no mapping takes
structure       fail      apb_paddr[1:0] and apb_penable unread, not listed
crossings       fail      ``u_apb.req*`` took the held address and data too
corners         pass
parasitics      pass
constrained     pass
exceptions      pass
sdc             pass
slack           fail      setup func ss -2.824 ns, ``axis_tready`` into the
                          stream FIFO, 30 of 23,891 endpoints; hold +0.029 ns,
                          every other mode and corner met
clocks          fail      port-register skew on ``core_clk`` 0.772 ns at ss
                          (limit 0.5), clock-pin slew at tt 1,017 ps (limit
                          150) on 7,577 of 11,368 pins
electrical      fail      slew at ss on 642 pins (worst 3.68 ns), capacitance
                          on 104 pins, SRAM ``dout1`` loads up to 94.6 fF
                          (limit 27.6), 196 ports without a buffer
placement       pass
grid            pass
antenna         pass
gatesim         pass      every run on the synthesized and the final netlist,
                          from three random starts and from all ones
routing         fail      1,131 met3 pieces under the minimum area, which the
                          router's own check passed
macros          pass
power           pass      74.4 mW on the workload, 30.4 mW of it in the SRAMs
                          by their Liberty (an estimate)
ir              pass      0.21 % (3.8 mV), without the 5 mW budget per SRAM
drc             fail      the same 1,131 shapes (m3.6, met3 area 0.24 um2)
lvs             pass      11 of 11 items
=============== ========= ===================================================

The IR analysis took the SRAMs' power from their Liberty alone; the
configuration now adds the specification's 5 mW for each macro.

Project scripts on the same layout, with the sign-off SPEF of each corner:

=============== ========= ===================================================
Script          Verdict   Figure
=============== ========= ===================================================
Gray buses      pass      worst spread 0.749 ns and delay 1.508 ns at ss,
                          0.288 ns and 0.535 ns at ff (lane 2 write pointer)
Scan flush      pass      16 chains, 11,368 flops shift as listed
Clock report    fail      ``core_clk`` 2.331 to 4.535 ns, skew 2.204 ns at ss;
                          0.907 to 1.849 ns, skew 0.943 ns at ff (limits 3.5
                          and 0.6); lanes at most 1.865 ns and 0.454 ns of
                          skew, ``pclk`` at most 1.195 ns
Floorplan       pass      32 of 32 items, utilization 49.4 %
=============== ========= ===================================================

The floorplan script first stopped on the routed database (it asked a wire
for its shapes) and then failed every scan chain, because it did not follow
the chains through the hold buffers that repair adds; both were mended in the
script, and the scan flush simulation had already shown the chains whole.
With routed parasitics the ``core_clk`` tree is 1 ns slower at its far end
than with placement estimates: the trunk wires detour round the macros.

Causes and fixes
----------------

The setup miss and most of the port-register skew come from the flow, not
the design. After the tree, the global-route, route and ECO stages read the
constraints with the port budgets on the ideal clock edge, about 3 ns before
the registers' mean arrival that sign-off uses, so their repairs never saw
the ``axis_tready`` paths. Commit 5a7cbed reads them as after the tree.

The rtl error, the structure and the crossings faults were mended in commit
ddd182e: the lane buffer entries are gated registers, the two unused APB
inputs are listed with a reason, and the handshake flops are named exactly.

Still open, for the next pass: the clock-pin slew at tt, which needs lighter
leaves and gate copies; the skew of ``core_clk``; buffers at the ports and at
the SRAM ``dout1`` pins; slew repair after routing; and the ECO stage, which
stopped with RSZ-0074 when it was tried on this database (the resizer found
no global route for a net after detailed routing).
