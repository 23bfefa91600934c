Integration notes
=================

``molasse_evm`` is a flat hard block with eight SRAM macros, signal routing on
met1 to met4 and its power grid on met4 and met5. These notes tell you what
the chip around it must provide. A figure that comes from a run is marked
with that run. The figures come from run r031, the full run of the
released layout.

Pins
----

The signal pins sit on the south and west edges. The south pins are on met2
at a pitch of ten met2 tracks, the west pins on met3 at a pitch of seven met3
tracks. Place the block with its origin on a multiple of the met2 pitch
(0.46 um) in x and of the met3 pitch (0.68 um) in y, so that every pin stays
on the kit's routing tracks. The pins are placed with the floorplan and do
not move after it. The tables below are written from the layout database by
``make pin-table``.

The lane group is centred on the south edge and follows the deserializer's
pin order, which interleaves the lanes bit by bit, so the lane bits can be
routed from the deserializer to the block without crossing.

.. include:: pin_order.rst

Supplies and power
------------------

``VDD`` and ``VSS`` run across the whole block on horizontal met5 straps,
which also cross the SRAM macros and join their rings. Join your grid to
both ends of every strap, on the east and west edges. The block's IR
analysis fed the supplies there and nowhere else, so its figures hold only
when every strap is fed at both ends. Met5 between the straps is free for
your routing, and li1 to met4 are blocked over the whole block.

The sustained workload of the testbench draws 130.0 mW at tt (run r031),
about 72 mA from the 1.8 V supply. The analysis counts 5 mW for each SRAM
macro, as the specification sets, so this figure and the IR drop below are
estimates.

The specification allows a static IR drop of 3 % of the supply on each rail,
counted from your supply to every cell of the block, so the drops of your
grid and of the block add. The block's own share is measured at tt with its
strap ends held at 1.8 V, and the rest of the 54 mV is left to your grid.

======== ======================= =================================
Rail     Block, strap ends to    Left to the chip grid, supply to
         cells (run r031)        strap ends (run r031)
======== ======================= =================================
``VDD``  4.96 mV (0.276 %)       49.04 mV (2.724 %)
``VSS``  4.97 mV (0.276 %)       49.03 mV (2.724 %)
======== ======================= =================================

Clocks
------

Drive ``core_clk`` from the monitor's clock generator and each ``lckN`` from
the deserializer that recovers lane N. The lane clocks must be
frequency-locked to ``core_clk`` at exactly one fifth of its rate, because
the block accepts four lane samples every five core cycles with no
back-pressure. Their phase is free. ``pclk`` is asynchronous to all of them.

Every register of the block is clocked the insertion delay of its tree after
the rising edge at the clock pin. The table gives the shortest and the
longest delay of each tree for the rising edge, as the functional timing
models state them (``min_clock_tree_path`` and ``max_clock_tree_path``). The
shift models carry the same delays. The cap is the specification's, at ss.

========== ======== ================ ================ ================
\          \        Run r031, shortest to longest, in ns
---------- -------- --------------------------------------------------
Clock      Cap (ns) ss               tt               ff
========== ======== ================ ================ ================
core_clk   3.5      2.534 to 3.029   1.409 to 1.699   0.935 to 1.120
lck0       3.0      1.351 to 1.725   0.743 to 0.956   0.498 to 0.632
lck1       3.0      1.296 to 1.750   0.715 to 0.969   0.476 to 0.644
lck2       3.0      1.273 to 1.703   0.704 to 0.964   0.470 to 0.643
lck3       3.0      1.315 to 1.675   0.724 to 0.925   0.484 to 0.611
pclk       4.0      0.853 to 0.916   0.483 to 0.523   0.329 to 0.356
========== ======== ================ ================ ================

These figures were read from the timing models that ``make views`` wrote
from the layout of run r031. The caps themselves are judged by the block's
own clock report, which adds the 5 % late derate and a ``buf_4`` at each
clock pin. On the same layout that report gave ``core_clk`` 2.898 to
3.421 ns at ss, within its 3.5 ns cap, and the lane clocks at most
2.083 ns. With the same derate the mean arrival at the ``core_clk``
registers is 2.981 ns at ss, 1.681 ns at tt and 1.108 ns at ff (the sign-off
command's clocks group).

The lane inputs are timed against the lane clock at the block's pin, with an
input delay of 29.3 ns at most and 4.0 ns at least. The 4.0 ns is the
deserializer's hold window, the time for which it keeps a word after its
clock edge. A lane register takes the word one insertion delay after the
edge at the pin, so the longest lane tree and the register's hold time must
fit inside that window, which is why the specification caps the lane trees
at 3.0 ns. Bring each lane clock and its 34 data and control bits from the
deserializer to the block with matched delays, because a clock that reaches
the block later than its data takes the difference out of the same window.

The stream, APB and scan budgets count from the clock edge at the block's
port registers, which is the pin edge delayed by the mean insertion delay.
Your interface registers on ``core_clk`` and ``pclk`` meet these budgets when
your tree clocks them that much after the block's clock pin, which is what a
tree does when it balances the pin by the model's own insertion delay. If
your tree treats the block's clock pin as an ordinary sink, the block's
registers switch about 2.98 ns after yours on ``core_clk`` at ss (run r031).
Your registers that capture the stream then lose that time from the
13.02 ns cycle, and the block's stream inputs need that much more hold.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
inside the block through a two-flop synchronizer of its domain, so you can
release it at any point of the clock cycle. Hold every reset low for at least
its minimum length with all six clocks running, because the synchronous
pointer clears and the crossing of each reset level need the clocks on both
sides. To clear the lane buffers' pointers, assert all resets together for
that time, which is what a power-on reset must do.

================= ================ =================================================
Reset             Minimum length   Effect when asserted alone
================= ================ =================================================
``rst_core_n``    521 ns           Clears the core and its registers, which return to
                  (40 ``core_clk`` their reset values. The lane sides go on writing
                  cycles)          until their buffers are full. An APB access in
                                   flight, or begun in the three ``pclk`` cycles
                                   after the fall, ends within five ``pclk`` cycles
                                   of it, with its normal response if the core had
                                   already answered it, otherwise with
                                   ``apb_pslverr``. Later accesses end at once with
                                   ``apb_pslverr``, and ``axis_tvalid`` is low.
``rst_laneN_n``   521 ns           Stops lane N's writes. The core drains lane N's
                  (8 ``lckN``      buffer, and an aligned deskew loses alignment. It
                  cycles)          sets ``STATUS.underflow`` and ``STATUS.lost`` and
                                   sends an alignment-lost packet.
``rst_apb_n``     521 ns           Clears the APB front end. An access in progress
                  (27 ``pclk``     ends without a response. A write that had reached
                  cycles)          the core completes, otherwise it is lost. A new
                                   access waits until the previous handshake has
                                   returned to idle.
All together      521 ns           Everything above, and the lane buffers' pointers
                                   are cleared.
================= ================ =================================================

The specification gives the full rules under Clocks and resets.

Configuration
-------------

Write the configuration registers and the leakage memory while
``CONTROL.enable`` is clear, then set ``enable``. The block then searches for
frame start on all four lanes, aligns them, and sends an alignment-acquired
packet on the stream. Results follow about two symbols later.

Test modes
----------

``scan_en`` and ``test_mode`` must be 0 in functional operation. With
``test_mode`` set, the reset synchronizers are bypassed so that the tester
controls reset directly.

Scan shift runs at 20 MHz (a 50 ns period with a 50 % duty cycle) with all
six clock ports driven in phase from the chip's test clock. Each of the 16
chains stays within one clock domain, so shift does not depend on the skew
between the trees.

========== =================================== ========== ===============
Chains     Ports                               Clock      Flops per chain
========== =================================== ========== ===============
0 to 10    ``scan_in[k]`` to ``scan_out[k]``   core_clk   819
11 to 14   ``scan_in[11+N]`` to                lckN       568
           ``scan_out[11+N]``
15         ``scan_in[15]`` to ``scan_out[15]`` pclk       87
========== =================================== ========== ===============

A load or unload therefore takes 819 shift cycles. In shift every port is
timed against the test clock at the registers of its domain, as in
functional mode. Inputs have an input delay of at most 20 ns (40 % of the
period) and at least 2.5 ns, and outputs an output delay of at most 20 ns
and at least 0 ns. The test clock's setup uncertainty is 1.5 ns.
``scan_en`` reaches about 11,600 scan flops and clock gates through a buffer
tree of its own, which the block bounds to 30 ns, so change ``scan_en`` no
later than 20 ns after a test clock edge.

Capture must pulse one domain's clock port at a time while the other five are
held low (Design review, case S3). With every clock port on one test clock, a
crossing's new value can reach a flop of another domain before that flop's
own clock edge arrives, so a simultaneous capture would give results that
vary with process and voltage. Pattern generation must therefore treat each
domain as a separate capture clock.

The scan capture simulation (``make scan-capture``) loads a random pattern
through all 16 chains, pulses one clock port while the other five are held
low, and unloads. It checks that the held domains unload exactly what was
loaded and that the captured domain matches a zero-delay run of the same
netlist, at ss and ff with delays from the sign-off parasitics. Timing
checks are not applied, because Icarus does not support them. On the layout
of run r008 all 18 checks passed, and a capture with all six clock ports
pulsed together failed at ff in six first synchronizer stages of the lane
buffers, which is the race described above. That run's verdict failed on a
header line of the ff delay file, which has been mended since. On the
layout of run r031 every domain, captured alone at ss and ff, passed
(18 of 18 checks). The simultaneous capture was not run again on that
layout.

Views and constraints
---------------------

``make views`` writes every view into ``build/views`` from the finished
database. Each mode and corner's timing model and hand-off constraints come
from an OpenROAD session that holds only that corner's library.

======================================= ========== =============== ==========================================
View                                    Mode       Corners         Content
======================================= ========== =============== ==========================================
``molasse_evm.gds``                                                layout with the standard cells and SRAM
                                                                   macros merged in
``molasse_evm.lef``                                                abstract, li1 to met4 blocked over the
                                                                   die, one ``VDD`` and one ``VSS`` pin
                                                                   over all of its met5 straps
``molasse_evm_func_<corner>.lib``       func       ss, tt, ff      timing model
``molasse_evm_shift_<corner>.lib``      shift      ss, ff          timing model
``molasse_evm_func_<corner>.sdc``       func       ss, tt, ff      hand-off constraints for the model
``molasse_evm_shift_<corner>.sdc``      shift      ss, ff          hand-off constraints for the model
``molasse_evm.v``                       both                       final netlist with scan, without supply
                                                                   pins, fill and tap cells
``molasse_evm_pg.v``                    both                       final netlist with supply pins and every
                                                                   cell
``molasse_evm_<corner>.spef``           both       ss, tt, ff      parasitics extracted with the PDK's
                                                                   maximum, nominal and minimum RC rules
``func.sdc``, ``shift.sdc``,            func,                      the block's own constraints by mode and
``crossings.sdc``                       shift                      its crossings
======================================= ========== =============== ==========================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

The block's budgets are stated in its own constraints, ``func.sdc`` and
``shift.sdc`` with ``crossings.sdc``, which time the flat layout at sign-off.
They source the sign-off command's clock-arrival procedures, so they read
only where that command is installed. The chip reads the hand-off
constraints of each mode and corner with the model of the same mode and
corner. They need no other file and hold the same budgets at the block's
pins. Each clock is propagated from its pin, so the model's arcs keep the
insertion delay that they contain. Each budget that counts from the
registers is set against a virtual clock (``core_clk_io``, ``lck0_io`` and
so on) whose source latency is that tree's mean insertion delay at the
corner, as measured on the final layout. If you time the model with ideal
clocks, the timer takes that insertion delay out of the arcs again, so
propagate the clocks.

The timing models are written from the block's constraints without their
``set_driving_cell``, so that no port driver is counted into an arc. They
include the block's own 5 % derates and the 10 % on the SRAMs, so you must
not derate this instance again. The crossings between the six clocks all lie
inside the block and are bounded there, so the models have no arc between
two clocks and the hand-off constraints set no exception. ``apb_penable``
and ``apb_paddr[1:0]`` have no arc, because the APB slave takes each transfer
in its setup phase and decodes word addresses. ``scan_en`` and ``test_mode``
have none either, because each mode holds them constant.

The models have no combinational arc, and every port path starts or ends at
a register. Their slack agrees with the flat layout's within 2 % of the
clock period everywhere but in input setup. At ss they give up to 0.61 ns
more setup slack at ``axis_tready``, 0.58 ns at the scan inputs and 0.45 ns
at the APB inputs than the flat layout (run r031), so keep that much setup
margin at those inputs.

``make views-check`` checks the views as you will use them. It times each
mode's model at ss and ff with its hand-off constraints in a wrapper that
gives every pin a port, sets the worst path of each port group beside the
flat layout's, and fails on a port with no arc, a negative slack or a
warning from the constraints. It then places the abstract in a larger die,
routes every signal pin to a port across the margin, and fails on a pin off
its edge or off the track grid, on a routing violation, or on a supply that
does not cross the block on met5.

SRAM timing
-----------

The SRAM macros have a typical Liberty view only (TT, 1.8 V, 25 C). The
block reads it at every corner with a 10 % derate, early and late, so every
figure that rests on the SRAMs' timing at ss or ff is an estimate. These are
the block's own setup and hold at ss and ff, the SRAM read paths above all,
which get only the second half of the core cycle. No port path passes
through an SRAM, so the models' arcs and insertion delays depend on the
SRAM view only through the load of the SRAM clock pins on the ``core_clk``
tree. The power and IR drop figures count the specification's 5 mW for
each macro rather than a figure of the view, so they are estimates as well.

Release 1.1
-----------

Release 1.1 is an ECO on the layout of release 1.0. It changes only what is
behind the ports, so you can take it into a chip that holds release 1.0 by
replacing the views that carry logic:

=================================== ==========================================
View                                Change from release 1.0
=================================== ==========================================
``molasse_evm.lef``                 none, the file is the same (run r036)
``func.sdc``, ``shift.sdc``         none
``crossings.sdc``                   none
``molasse_evm.gds``                 new cells and wires inside the block
``molasse_evm_<mode>_<corner>.lib`` new figures, with the same pins and arcs
``molasse_evm.v``, ``_pg.v``        new gates in the cones of the changed
                                    registers
``molasse_evm_<corner>.spef``       new parasitics
``molasse_evm_<mode>_<corner>.sdc`` the source latencies of the virtual
                                    clocks, measured on the final layout:
                                    ``core_clk_io`` is 11 ps later at ss
                                    (2.765 ns), 6 ps at tt and 3 ps at ff,
                                    the others within 1 ps (run r036)
=================================== ==========================================

``make RELEASE=1.1 views`` writes the views of release 1.1 into
``build/eco/views``, and ``make views`` still writes those of release 1.0.

Software sees two changes. A write to ``DROP_COUNT`` or ``INVALID_COUNT``
clears that counter, so you can measure a drop or invalid-sample rate over
an interval without a core reset. In release 1.0 such a write is ignored.
``ID`` reads 0x4D45_0101 where release 1.0 reads 0x4D45_0100, so driver
software can tell the releases apart and clear a counter only on release
1.1. The interface document gives the rules where a clear meets a counted
event.
