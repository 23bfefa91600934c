r003: first placement, trial clock tree and global route
========================================================

The flow was run on the RTL of commit 1189c65 through global route. The
floorplan follows the plan: core 2,951.8 x 1,825.1 um (1.617:1) at 46.5 %
starting utilization, with 509,958 um2 of cells after the scan swap and
1,994,830 um2 of macros.

============================ =========== =============
Unit                         Plan        Synthesized
============================ =========== =============
Lane buffers and deskew      4,000       5,081
NCO and mixer                6,000       5,184
CIC decimator                3,000       3,880
Channel filter               5,000       7,720
FFT engine                   8,000       9,140
Tracker and equalizer        9,000       8,843
Stream, APB and CSR          5,000       3,763
SRAM pin buffers             none        218
Total                        40,000      43,831
============================ =========== =============

The count is within 10 % of the plan at the planned 32 taps, so
``FILTER_TAPS`` stays at 32.

Placement without timing repair gave a worst setup slack of -14.17 ns on
``core_clk``. The adders had been mapped as ripple-carry chains (about 0.86 ns
a bit at ss) and the worst paths were the tracker's 48-bit EVM accumulators
(-15.0 ns), the decimator's combs (-9.3 ns), the FFT rotator (-7.4 ns), the
filter's first multiply stage (-5.7 ns) and the mixer (-4.1 ns).

The trial ``core_clk`` tree missed both its caps (design review R9):

========== ================== ========== ===========
Clock      Insertion at ss    Skew       Limits
========== ================== ========== ===========
core_clk   3.72 to 6.72 ns    3.0 ns     3.5 / 0.6
lck0-lck3  1.87 to 2.52 ns    0.46-0.50  3.0 / 0.5
pclk       1.05 to 1.18 ns    0.14 ns    4.0
========== ================== ========== ===========

Global route left an overflow of 178 (met2 114, met3 51, met4 10, met1 3) in
25.6 minutes. None of it is in the middle-row gaps (design review R2). All 126
congested cells lie along the north faces of the middle-row macros.

Next: parallel-prefix adders and Booth multipliers in synthesis,
repair_timing at placement, pipelining of the paths above in the RTL, a
designed ``core_clk`` trunk, and blockages at the macros' north faces.
