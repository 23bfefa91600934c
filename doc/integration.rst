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
database. Each corner's Liberty and SPEF come from an OpenROAD session that
holds only that corner's library.

======================================= ==========================================================
View                                    Content
======================================= ==========================================================
``molasse_evm.gds``                     layout with the standard cells and SRAM macros merged in
``molasse_evm.lef``                     abstract, li1 to met4 blocked over the die, one ``VDD``
                                        and one ``VSS`` pin on each met5 strap end
``molasse_evm_<corner>.lib``            timing model for ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
``molasse_evm.v``, ``molasse_evm_pg.v`` final netlist with scan, without and with supply pins
``molasse_evm_<corner>.spef``           parasitics extracted with the PDK's maximum, nominal and
                                        minimum RC rules for ss, tt and ff
``func.sdc``, ``shift.sdc``,            the block's constraints by mode and its crossings
``crossings.sdc``
======================================= ==========================================================

The timing models are written from ``func.sdc`` without its
``set_driving_cell``, so that no port driver is counted into an arc. They
include the block's own 5 % derates and the 10 % on the SRAMs, so you must
not derate this instance again. They cover the functional mode only.

The supplies join the chip grid at both ends of every met5 strap, on the
east and west edges. Met5 between the straps is free for the chip's routing.

The SRAM macros have a typical Liberty view only, so every figure that rests
on their timing at ss or ff is an estimate.
