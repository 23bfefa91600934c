r008: placement at 40 % density, route and sign-off timing
===========================================================

This run is a clean checkout of commit bf6404d, which lowers the placement's
local density from 55 % to 40 % and has the clock tree of commit f73a5c9
(leaves within 200 um, small leaves sized down, SRAM clock pins behind two
small buffers). The stream writer was that of commit 5a7cbed. As in run r007
the ECO stage was left out and ``final.odb`` was written from
``7_route.odb``. Only the timing group of the sign-off command was run.
SRAM timing is typical-only, so the figures are estimates.

The spread placement routed far faster, so the density was the cause of the
slow first route of run r007:

=============================== =============== ===============
Figure                          r007 (55 %)     r008 (40 %)
=============================== =============== ===============
First route, iteration 0        36,913          32,364
First route to 0 violations     about 53 min    about 33 min
Antenna nets, first round       72              85
Setup, func ss                  -2.824 ns       -2.402 ns
Failing setup endpoints         30              19
Hold, worst                     +0.029 ns       +0.085 ns
Port-register skew, core_clk    0.772 ns (fail) met
Clock pins over 150 ps at tt    7,577           2,950 (worst 236 ps)
Slew misses at ss               642             518
Ports without a buffer          196             208
=============================== =============== ===============

The setup miss is the same ``axis_tready`` path as in run r007: this commit
still times the port budgets on the ideal edge after the tree, which commit
5a7cbed mends. The smaller leaves halved the clock-pin slew misses but do not
reach 150 ps at tt. The slew and capacitance misses sit on the lane buffer
entries, whose outputs run to the core-side read multiplexer, and on the
FIR macros' ``dout1`` pins.
