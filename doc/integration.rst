Integration notes
=================

``molasse_evm`` is a flat hard block with eight SRAM macros, signal routing on
met1 to met4 and its power grid on met4 and met5. These notes tell you what
the chip around it must provide.

Clocks
------

Drive ``core_clk`` from the monitor's clock generator and each ``lckN`` from
the deserializer that recovers lane N. The lane clocks must be
frequency-locked to ``core_clk`` at exactly one fifth of its rate, because
the block accepts four lane samples every five core cycles with no
back-pressure. Their phase is free. ``pclk`` is asynchronous to all of them.

The lane ports are timed against the lane clock at the block's pin. Inside
the block the lane clock trees are limited to 3.0 ns of insertion delay, so
that the deserializer's 4 ns hold window holds at the pin.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
inside the block through a two-flop synchronizer. Hold every reset low for at
least 521 ns (8 lane clock periods) with its clocks running. To clear the lane
buffers' pointers, assert all resets together for that time, which is what a
power-on reset must do. The effect of each reset alone is given in the
specification.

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

Scan shift runs at 20 MHz with all six clock ports driven from the chip's test
clock. The 16 chains each stay within one clock domain (11 on ``core_clk``, one
on each lane clock, one on ``pclk``), so shift is safe with the clocks in
phase.

Capture must pulse one domain's clock port at a time while the other five are
held. With every clock port on one test clock, a crossing's new value can
reach a flop of another domain before that flop's own clock edge arrives, so
a simultaneous capture would give results that vary with process and voltage.
Pattern generation must therefore treat each domain as a separate capture
clock.

The scan capture simulation (``make scan-capture``) loads a random pattern
through all 16 chains, pulses one clock port while the other five are held
low, and unloads. It checks that the held domains unload exactly what was
loaded and that the captured domain matches a zero-delay run of the same
netlist at ss and ff. Timing checks are not applied, because Icarus does not
support them. With all six clock ports pulsed together, six first
synchronizer stages of the lane buffers capture differently at ff, which is
the race described above.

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
                                                                   die, one ``VDD`` and one ``VSS`` pin on
                                                                   each met5 strap
``molasse_evm_func_<corner>.lib``       func       ss, tt, ff      timing model
``molasse_evm_shift_<corner>.lib``      shift      ss, ff          timing model
``molasse_evm_func_<corner>.sdc``       func       ss, tt, ff      hand-off constraints for the model
``molasse_evm_shift_<corner>.sdc``      shift      ss, ff          hand-off constraints for the model
``molasse_evm.v``, ``molasse_evm_pg.v`` both                       final netlist with scan, without and
                                                                   with supply pins
``molasse_evm_<corner>.spef``           both       ss, tt, ff      parasitics extracted with the PDK's
                                                                   maximum, nominal and minimum RC rules
``func.sdc``, ``shift.sdc``,            func,                      the block's own constraints by mode and
``crossings.sdc``                       shift                      its crossings
======================================= ========== =============== ==========================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

The block's budgets are stated in its own constraints, ``func.sdc`` and
``shift.sdc`` with ``crossings.sdc``, which time the flat layout at sign-off.
They count the stream, APB and scan budgets from the mean clock arrival at the
block's registers, and the lane budgets from the lane clock at its pin. They
source the sign-off command's clock-arrival procedures, so they read only
where that command is installed. The chip reads the hand-off constraints of
each mode and corner with the model of the same mode and corner. They need
no other file and hold the same budgets at the block's pins. Each clock is
propagated from its pin, so the model's arcs keep the insertion delay that
they contain. Each budget that counts from the registers is set against a
virtual clock (``core_clk_io``, ``lck0_io`` and so on) whose source latency
is that tree's mean insertion delay at the corner, as measured on the final
layout. Your clock tree meets these budgets when it clocks your interface
registers that much after the block's clock pin, which is what a tree does
when it balances the pin by the model's own insertion delay
(``min_clock_tree_path`` and ``max_clock_tree_path``). If you time the model
with ideal clocks, the timer takes that insertion delay out of the arcs
again.

The timing models are written from the block's constraints without their
``set_driving_cell``, so that no port driver is counted into an arc. They
include the block's own 5 % derates and the 10 % on the SRAMs, so you must
not derate this instance again. The crossings between the six clocks all lie
inside the block and are bounded there, so the models have no arc between
two clocks and the hand-off constraints set no exception. ``apb_penable``
and ``apb_paddr[1:0]`` have no arc, because the APB slave takes each transfer
in its setup phase and decodes word addresses. ``scan_en`` and ``test_mode``
have none either, because each mode holds them constant.

Place the block with its origin on a multiple of the met2 pitch (0.46 um) in
x and of the met3 pitch (0.68 um) in y, so that its south pins on met2 and
west pins on met3 stay on the kit's routing tracks. The supplies join the
chip grid at both ends of every met5 strap, on the east and west edges. Met5
between the straps is free for the chip's routing.

``make views-check`` checks the views as you will use them. It times each
mode's model at ss and ff with its hand-off constraints in a wrapper that
gives every pin a port, sets the worst path of each port group beside the
flat layout's, and fails on a port with no arc, a negative slack or a
warning from the constraints. It then places the abstract in a larger die,
routes every signal pin to a port across the margin, and fails on a pin off
its edge or off the track grid, on a routing violation, or on a supply that
does not cross the block on met5.

The SRAM macros have a typical Liberty view only, so every figure that rests
on their timing at ss or ff is an estimate.
