r035: the ECO timing pass on release 1.1, and the SRAM pin transitions
======================================================================

This run rebuilt release 1.0 from a clean clone of commit f18a15e with
``make RELEASE=1.0 views THREADS=8`` on cores 0 to 7, from 04:32 to 05:44.
Every figure that the stages print equals run r031's: setup +0.30 ns and
hold +0.15 ns after the tree, +0.14 ns after global route, and the same ECO
log line for line (64 sized up and 4 buffered, then 19 and 4, 476 nets
rerouted, antenna rounds 6 then 0). A copy of that build then took release
1.1 through ``make RELEASE=1.1 views`` on four cores, to find the cause of
run r034's stop, and the sign-off command measured the SRAM pins on release
1.0's layout. The SRAMs have a typical view only, so every timing figure is
an estimate.

GRT-0703 in the ECO timing pass
-------------------------------

The patch gave the same counts as in run r033 (34 endpoints, 167 cells
added, 158 removed, 3 clock gate copies), and the timing pass stopped as in
run r034::

    [INFO RSZ-0094] Found 70 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -10.548 |     -235.7 |     -325.0 |     70 | u_csr.invalid_count\[0\]_reg/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The patch's new cells sit at the mean of their neighbours, and the changed
cones reach from the register file at the west edge to the stream output
and the deskew. With the extracted wires, size-1 cells drive up to 0.24 pF
there: before any repair, a path from ``u_csr.request_address[2]_reg``
through ``eco_cell_20`` (``nor4_1``, 12.6 ns slew) reached
``invalid_count[0]`` at -29.75 ns. Release 1.0 reaches this step with no
setup miss, so its ``repair_timing`` makes no move. Here the first move in
the resizer's sequence (``UnbufferMove``) removes a buffer, which joins the
global routes of its two nets, and the router found no segment at the
buffer's pin in the routes loaded from the routed database.

Fix: the ECO's setup repair runs with ``-skip_buffer_removal`` (commit
6119921). The timing pass then ran through::

    146* |       0 |      44 |       16 |      1 |     0 |    +0.0% |   -0.804 |      -31.8 |       -0.8 |     70 | u_csr.ack_rdata\[0\]_reg/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco: 177 nets to route again, 0 of them for their jogs

The -0.804 ns is priced by placement estimates of the edited nets. On the
extraction of the pass's routes the worst core path is +0.355 ns, to
``u_stream.drop_count[8]_reg`` through nine wire buffers across the die.
The electrical pass sized up 2 drivers and rerouted 8 nets, and finish,
stream and views followed.

Release 1.0's ECO stage, run again with the change on this build, gave
``8_eco_timing.odb`` and ``8_eco.odb`` byte for byte equal to the ones
before it.

SRAM address and mask pins
--------------------------

``scripts/sram_pin_slew.tcl`` read release 1.0's final database with the
sign-off command's parasitics (``make sram-pin-slew``). The 170 pins:

====== ============ ============ ===================================
Corner Worst (ns)   Best (ns)    Worst pin
====== ============ ============ ===================================
ss     0.1075       0.0611       ``u_fir_line_b.u_macro/addr1[0]``
ff     0.0519       0.0303       ``u_fir_line_b.u_macro/addr1[0]``
====== ============ ============ ===================================

At ss 33 pins lie above 0.08 ns and 10 above 0.09 ns, so the buf_16
estimate of about 0.046 ns in the design review was low. The sign-off
configurations now read a copy of the SRAM views with 0.11 ns on these pins
in place of 0.04 ns. ``signoff run --only electrical,sdc,macros`` on release
1.0's final layout::

    PASS  macros       11 of 11 items passed, 207 s
    PASS  electrical   19 of 19 items passed, 233 s

The script failed as it must on a missing SPEF and, in its first version,
on a wrong count of the macros' pins (170 found, 172 expected).

Not run here: the whole sign-off of either release. Run r036 is the
``make signoff`` of commit 6119921.
