Molasse-EVM specification
=========================

Molasse-EVM (``molasse_evm``) measures the error vector magnitude (EVM) of an
NB-IoT carrier that sits inside or beside a 10 MHz LTE host carrier, on the
four transmit branches of a radio unit. Each branch arrives on its own
observation-receiver lane at 15.36 Msps. The block deskews the four lanes into
the 76.8 MHz core clock, moves the NB-IoT carrier to DC, decimates by eight to
1.92 Msps, filters to the 180 kHz PRB, transforms each OFDM symbol with a
128-point FFT, tracks gain, phase and timing on the narrowband pilots, combines
repetitions, subtracts host leakage and scores every resource element.
Equalized constellation points and EVM sums leave on a 32-bit AXI4-Stream.
Configuration and status use 32-bit APB3.

The ports, registers and packets are specified in the interface document.
This document gives the data path as the reference model computes it, bit for
bit, and the behaviour of clocks and resets.

Data path
---------

Every arithmetic step below is exact. Values are two's complement integers.
``x >>> n`` is an arithmetic right shift (rounding toward minus infinity).
``sat16(x)`` clamps to -32768..32767. Where a register width is stated, wider
results wrap modulo that width.

Lane samples
~~~~~~~~~~~~

A lane word carries I in bits 31:16 and Q in bits 15:0, each a signed 16-bit
number. A lane cycle with ``valid`` low still occupies its place in time. The
deskew passes it on as I = Q = 0 and counts it in ``INVALID_COUNT``.

The deskew issues an aligned group as four samples in consecutive core cycles,
branch 0 to 3, each with ``sample_start`` set when the group is the first one
after an alignment. The first group after an alignment is a frame-start group
on all four lanes. Every unit downstream restarts on ``sample_start``: it
clears its state for that branch and sets its sample count to zero, as
stated below. Samples issued before an alignment never reach the mixer.

The group count ``g`` counts groups since the last start group (``g = 0`` for
the start group).

Mixer
~~~~~

The phase of group ``g`` is ``phase = (g x NCO_FREQ) mod 2^32``. All four
samples of a group use the same phase. The rotation is by minus that angle,
which moves a carrier at ``+NCO_FREQ / 2^32 x 15.36 MHz`` to DC.

The CORDIC uses ``p = phase[31:14]`` (18 bits, unit 2^-18 turn):

1. Quadrant step, with ``q = p[17:16]`` and I, Q sign-extended to 21 bits and
   shifted left by 2: q = 0 gives ``(x, y) = (I, Q)``; q = 1 gives ``(Q, -I)``;
   q = 2 gives ``(-I, -Q)``; q = 3 gives ``(-Q, I)``.
2. ``z = p[15:0]`` as a signed 20-bit number (0 to 65535).
3. For ``i = 0 .. 15``: if ``z >= 0`` then ``x' = x + (y >>> i)``,
   ``y' = y - (x >>> i)``, ``z' = z - CORDIC_ANGLE[i]``; otherwise
   ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``z' = z + CORDIC_ANGLE[i]``.
   ``x`` and ``y`` are 21 bits, ``z`` 20 bits.
4. The outputs are ``x >>> 3`` and ``y >>> 3`` as signed 18-bit numbers. The
   CORDIC gain of about 1.647 is not removed.

``CORDIC_ANGLE[i] = round(atan(2^-i) / (2 pi) x 2^18)``.

Decimator
~~~~~~~~~

A third-order CIC decimator by eight, with one state per branch. Registers are
27 bits and wrap. For each input sample ``u`` of a branch, all right-hand
sides taking the values before the update::

    i3 = i3 + i2
    i2 = i2 + i1
    i1 = i1 + u

The sample count of the branch runs 0 to 7. When the sample with count 7 has
been taken, ``v = i3`` (the value just written) goes through three combs at the
decimated rate, each with a delay of one decimated sample::

    c1 = v  - v_prev
    c2 = c1 - c1_prev
    c3 = c2 - c2_prev

The output is ``c3[25:10]`` (16 bits). On a start sample the integrators, the
comb delays and the count of that branch are cleared first, and the sample
is then taken as count 0. One decimated output per branch follows every eight
groups, so the decimator delivers four outputs, branches 0 to 3, in four
consecutive cycles every 40 core cycles on average.

Channel filter
~~~~~~~~~~~~~~

A symmetric real FIR of ``FILTER_TAPS`` (32) taps, applied to I and Q alike.
With ``x[m]`` the newest decimated sample of the branch::

    acc = sum over n = 0 .. 15 of FILTER_COEF[n] x (x[m-n] + x[m-31+n])
    out = sat16(acc >>> 15)

Samples from before the branch's start sample count as zero. The taps come
from ``model/tables.py`` (Kaiser-windowed sinc with beta 5, passband edge
90 kHz, stopband edge 250 kHz, DC gain 1, taps in ``evm_tables_pkg``). Each
output keeps the start flag of its input.

The stopband edge trades rejection against the length of the impulse
response. Every tap more than 9 samples from the centre reaches past the
cyclic prefix and adds intersymbol interference, which a single gain per
branch cannot remove. With the edge at 180 kHz the reference model measured
7.8 to 8.0 % EVM on the in-band test case, and with 250 kHz 5.2 to 5.4 %.
With the edge at 400 kHz it was still 4.5 to 5.1 %, which is the floor that
the case's own noise and unadapted leakage set.

FFT and symbol timing
~~~~~~~~~~~~~~~~~~~~~

Decimated samples of a branch are numbered ``n = 0, 1, ...`` from its start
sample. A subframe is 1,920 samples and holds 14 symbols, 7 in each slot of
960. Within a slot, symbol ``s = 0 .. 6`` begins at ``0`` for ``s = 0`` and at
``138 + 137 (s - 1)`` otherwise. Its cyclic prefix is 10 samples for ``s = 0``
and 9 otherwise. Symbol ``l = 0 .. 13`` of subframe ``f`` therefore has its
useful part at ``u = 1920 f + 960 (l div 7) + start(s) + cp(s)``.

Each branch has a timing offset ``t`` (-8 to +8, zero after a start). The FFT
window of branch ``b`` takes samples ``u + D + t .. u + D + t + 127``, where
``D = FILTER_TAPS / 2`` (16) covers the delay of the decimator and the filter
(16.19 samples together), so that ``t = 0`` meets a signal with no delay of
its own. Window sample
``m`` is first rotated by -7.5 kHz, restarting at each window::

    w[m] = rot(x[u + D + t + m], m)

where ``rot(a, e)`` multiplies by ``e^(-j 2 pi e / 256)``::

    re = sat16((a_re x ROTATION_RE[e] - a_im x ROTATION_IM[e]) >>> 15)
    im = sat16((a_re x ROTATION_IM[e] + a_im x ROTATION_RE[e]) >>> 15)

with ``ROTATION_RE[e] = round(32767 cos(2 pi e / 256))`` and
``ROTATION_IM[e] = round(-32767 sin(2 pi e / 256))``. For ``e = 0`` the value
passes unchanged. This places the 12 subcarriers, which lie at odd multiples
of 7.5 kHz around the carrier, exactly on bins -6 to +5.

The transform is a 128-point decimation-in-frequency FFT, done in place: three
radix-4 passes (sub-transform lengths ``L`` = 128, 32, 8) and one radix-2 pass.
In a radix-4 pass with quarter span ``S = L / 4``, for each block base ``B``
(a multiple of ``L``) and ``j = 0 .. S-1``, the four words at
``B + j + k S`` (``k = 0 .. 3``) become::

    a = x0 + x2     b = x0 - x2
    c = x1 + x3     d = x1 - x3
    y0 = a + c
    y1 = (b_re + d_im) + j (b_im - d_re)
    y2 = a - c
    y3 = (b_re - d_im) + j (b_im + d_re)

Each ``y_k`` is shifted (``>>> 2`` on both parts, which always fits 16 bits)
and then multiplied, ``y_k = rot(y_k, 2 e_k)`` with
``e_k = (k j 128 / L) mod 128``, again passing unchanged for ``e_k = 0``. In the
radix-2 pass the pairs at ``B, B + 1`` become ``(x0 + x1) >>> 1`` and
``(x0 - x1) >>> 1``. After the four passes the word at position ``pos`` holds
bin ``k`` where ``pos`` is ``k`` with its base-4, 4, 4, 2 digits reversed (the
reference model gives the table).

Subcarrier ``sc = 0 .. 11`` is bin ``(sc - 6) mod 128``, and the engine hands
them to the tracker in that order, branch 0 to 3 for each symbol.

The engine applies a timing step from the tracker (item 10 under Tracker and
equalizer) in the gap ahead of a slot's first window. A step to ``t + 1``
makes that gap one sample longer and a step to ``t - 1`` one sample shorter.
A step is used from the sample after the one that it arrives with, and a
step to ``t - 1`` needs two gap samples left, because the sample being taken
must stay in the gap. The engine does not know in which slot a step was
decided, so a step decided after symbol 6 or 13 of slot ``n`` must reach it
after the first window of slot ``n + 1`` has begun and before the gap ahead
of slot ``n + 2``. A step that arrives in the gap ahead of slot ``n + 1`` is
applied a slot early. One that arrives with the last gap sample, or for
``t - 1`` with one of the last two, is applied a slot late. The assertion
``step_outside_slot_gap`` in ``fft_symbol_timing`` fails on a step taken in
any slot gap.

The tracker meets this rule with a fixed latency. The table counts samples of
the branch from the last sample ``e`` of the window of symbol 6 or 13, at 40
core cycles a sample, for branch ``b``.

=============================================== ================ =====================
Event                                           Samples after e  Core cycles after e
=============================================== ================ =====================
Last sample of the gap ahead of slot n + 1      10               400
Step of branch b reaches the engine             35 to 114        1,380 + 1,056 b
Last two samples of the gap ahead of slot n + 2 969 and 970      38,760 and 38,800
=============================================== ================ =====================

The step trails ``e`` by the buffer write, the transforms of branches 0 to
``b`` (1,056 cycles each, four passes of 264) and the readout and tracking of
branch ``b`` (about 320 cycles). The engine starts when the latest branch has
written its window. The offsets of two branches differ by at most 16 samples,
so counted from a branch's own ``e`` its step can come up to 16 samples later
than the table gives. A step applied ahead of slot ``n + 1`` moves the end of
that gap, and every later window, by one sample. A step therefore arrives at
least 24 samples (960 cycles) after the gap ahead of slot ``n + 1`` and at
least 838 samples (33,520 cycles) before the last two samples ahead of slot
``n + 2``. Neither margin shrinks in operation, because the tracker never
waits for the output stream, which drops packets instead, and a leakage
memory access delays it by a few cycles at most once a branch-symbol.

The check also covers the gap after a start. A step left over from before a
loss of alignment is taken only if a start reaches the engine first. The
tracker finishes only the branch-symbol in progress, so that step comes
within about 320 cycles of the loss, while a new alignment waits for a frame
start, which comes once a radio frame.

Tracker and equalizer
~~~~~~~~~~~~~~~~~~~~~

The tracker counts subframes ``f`` from the start. The repetition index is
``r = f mod R`` with ``R = REPETITION.count`` (0 counts as 1). Every branch has a
complex gain ``G`` (16-bit parts, ``GAIN_INIT`` after a start), two EVM sums
``err`` and ``ref`` (48 bits), and a slope sum ``S`` (complex, 40-bit parts).

The pilots are in symbols 5, 6, 12 and 13: subcarriers 0 and 6 in symbols 5 and
12, subcarriers 3 and 9 in symbols 6 and 13. They are numbered ``j = 0 .. 7`` in
that order (symbol 5 subcarrier 0 is ``j = 0``, symbol 13 subcarrier 9 is
``j = 7``). Pilot ``j`` has the value ``P = s_re + j s_im``, where
``PILOT_PATTERN`` bit ``2j`` set makes ``s_re = -1`` (else +1) and bit ``2j+1``
set makes ``s_im = -1``.

For each branch-symbol the tracker treats subcarriers 0 to 11 in order. For
subcarrier ``sc`` with bin ``X``:

1. Leakage. ``L`` is the leakage memory word ``16 b + sc`` (L_re in bits 31:16).
   ``Y = (sat16(X_re - L_re), sat16(X_im - L_im))``.
2. Combining. ``A`` is the accumulator of (``b``, ``l``, ``sc``), each part 32 bits.
   For ``r = 0``, ``A = Y``; otherwise ``A = A + Y``.
3. Scaling. ``C = sat16(A >>> s)`` per part, with ``s = ceil(log2(r + 1))``.
4. Equalization with the gain held before this symbol, and with
   ``k = REPETITION.eq_shift``::

       Z_re = sat16((C_re G_re + C_im G_im) >>> k)
       Z_im = sat16((C_im G_re - C_re G_im) >>> k)

5. Decision. ``d_re = +1`` if ``Z_re >= 0``, else -1, and likewise ``d_im``.
   ``a = min((G_re^2 + G_im^2) >>> (k + 1), 32767)``. The ideal point is
   ``(d_re a, d_im a)``.
6. EVM sums. ``e = Z - (d_re a, d_im a)``; ``err += e_re^2 + e_im^2`` and
   ``ref += 2 a^2``.
7. Leakage adaptation, when ``CONTROL.leak_adapt`` is set. The expected value is
   ``E = ((G_re d_re - G_im d_im) >>> 1, (G_re d_im + G_im d_re) >>> 1)``,
   and the error is ``D = C - E``. With the limit word ``64 + 16 b + sc``
   (``lim_re`` in bits 30:16, ``lim_im`` in bits 14:0)::

       L_re = clamp(L_re + (D_re >>> LEAK_SHIFT), -lim_re, lim_re)

   and likewise for the imaginary part. The new ``L`` is written back before the
   next subcarrier is read.

After subcarrier 11, in a pilot symbol:

8. Gain. ``Q_j = C_j conj(P_j)`` for the symbol's two pilots (exact, no shift).
   ``G = (sat16((Q_a_re + Q_b_re) >>> 1), sat16((Q_a_im + Q_b_im) >>> 1))``.
   The new gain applies from the next branch-symbol of this branch.
9. Slope. ``S += Q_b conj(Q_a)``, where ``Q_a`` is the lower subcarrier.
   ``S`` is cleared after symbols 6 and 13.
10. Timing, after symbols 6 and 13 when ``CONTROL.timing_track`` is set. If
    ``S_re > 0`` and ``-S_im > (S_re >>> 2)`` the window moves one sample later
    (``t + 1``); if ``S_re > 0`` and ``S_im > (S_re >>> 2)`` it moves one sample
    earlier (``t - 1``). A step decided in slot ``n`` (counting slots from
    the start) applies from the first symbol of slot ``n + 2``, and ``t`` is
    clamped to -8..+8 when it is applied. A step needs ``S_re > 0``, and the
    pilots of a pair, six subcarriers apart, turn by 16.9 degrees against
    each other per decimated sample of delay, so tracking follows signal
    delays within about five decimated samples of the window.

Each branch-symbol yields a symbol packet of 12 points ``(Z_re, Z_im)``. After
symbol 13 the branch also yields an EVM packet with ``err`` and ``ref``, which
are then cleared. The host computes ``EVM = sqrt(err / ref)``.

The gain ``G`` is about twice the subcarrier amplitude ``A`` at the FFT
output, so the points come out near ``A^2 / 2^(k-1)``. Choose ``k`` to put them
near 10,000, which keeps ``a`` well inside 16 bits (``k = 3`` for
``A = 200``). With ``CONTROL.leak_adapt`` set, write ``GAIN_INIT`` near ``2A``
and the limits near the leakage that you expect. Item 7 adapts ``L`` from the
first symbol, while the first gain from the pilots comes after symbol 5, so
from a gain far from ``2A``, such as the reset value, every ``L`` runs toward
its limit and the EVM stays wrong for many subframes.

Alignment loss
~~~~~~~~~~~~~~

When the deskew loses alignment, it pulses ``align_lost`` and stops issuing
samples. The FFT engine drops every symbol whose readout has not begun and
takes no input until the next start sample. A branch-symbol that the tracker
has begun is finished and its packets are sent, for symbol 13 the branch's EVM
packet as well. After the next start, every count begins again at zero, so
``r = 0`` overwrites the accumulators, and the interrupted subframe yields no
EVM packet for a branch whose symbol 13 the tracker had not begun.

Throughput
~~~~~~~~~~

Each lane delivers one sample per lane clock, so the core receives four
samples every five cycles. Each branch yields one decimated sample every 40
core cycles, and the filter owes one output every 10 cycles. A slot of 960
samples holds one 138-sample and six 137-sample symbols, so one branch-symbol
is due every 1,371.4 core cycles on average (38,400 cycles a slot divided by
28 branch-symbols).

Lane crossing and deskew
------------------------

Elastic buffers
~~~~~~~~~~~~~~~

Each lane has a 16-entry buffer of 34-bit words (``frame_start``, ``valid``,
I/Q), written on every lane clock while the lane is out of reset and the buffer
is not full. The write and read pointers are 5-bit Gray counts. Each crosses to
the other side through a ``sync_2ff`` per bit. A write that finds the buffer
full, judged from the synchronized read pointer, is dropped and reported as an
overflow to the core.

Pointers never jump. Each changes by at most one bit per clock. A reset of one
side leaves both pointers as they are. The level of that reset crosses to the
other side through a ``sync_2ff``. While the lane side is in reset, the core side
steps its read pointer one word a cycle up to the synchronized write pointer,
and the deskew drops what it reads. Both pointers are cleared, synchronously,
only while both sides are in reset. Words that find the buffer full from the
start of a core reset until the first word written after it are dropped
without an overflow report, because the core discards them anyway.

Deskew
~~~~~~

While ``CONTROL.enable`` is clear, the deskew discards every word that arrives.
When it is set, the deskew searches: each lane drops words from its head until
the head word carries ``frame_start``, and holds it there. A lane that holds more
than 8 words while any other lane has no frame-start word at its head drops its
own frame-start word and searches on. When all four heads carry
``frame_start``, the lanes are aligned. From then on one group is issued whenever
all four buffers hold a word, one lane per cycle in lane order.

Clearing ``CONTROL.enable`` while aligned also ends the alignment. It pulses
``align_lost``, so that every unit flushes and a lost packet is sent, but sets
no sticky status bit.

Once aligned, ``frame_start`` must be set in all four words of a group or in
none. A mismatch, an overflow, a lane reset or a lane that holds more than 8
words (counted between groups, the head word included) while another holds
none ends the alignment, and cuts the group in progress. The deskew then sets the
matching sticky status bit, pulses ``align_lost`` and searches again.

Deskew latency is counted from the lane clock edge that writes the latest
lane's frame-start word to the core clock edge that loads the last of the four
aligned samples into the mixer's input register (the deskew's output
register). It is at most 8 core cycles: up to 2 cycles to the first
synchronizer stage, 1 to the second, 1 into the deskew's head register, 1 to
load lane 0 and 3 more for lanes 1 to 3. The head register keeps every
crossing path within its 6.5 ns bound, because all decisions start from it.
It uses the one cycle of margin, so no further register may stand between
the synchronizer and the mixer.

Clocks and resets
-----------------

========== ===================== ============================================
Clock      Frequency             Contents
========== ===================== ============================================
core_clk   76.8 MHz              everything not listed below, and all eight
                                 SRAM macros
lck0-lck3  15.36 MHz             write side of lane N's buffer
pclk       50 MHz                APB3 slave front end
========== ===================== ============================================

The lane clocks are frequency-locked to ``core_clk`` (exactly 1:5) with unknown
phase, so every pair of domains is treated as asynchronous.

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop ``reset_sync`` of its domain. While ``test_mode`` is set, the
synchronizer is bypassed. Every reset must be held low for at least 8 lane
clock periods (521 ns), which covers every synchronizer, pipeline and
handshake that it clears.

=============== ===================================================================
Reset           Effect when asserted alone
=============== ===================================================================
rst_core_n      Clears the core: deskew, data path, tracker, output stream and
                register file (configuration returns to its reset values). The
                lane buffers' read pointers hold. The lane sides go on writing
                until their buffers are full. An APB access in flight, or begun
                in the three ``pclk`` cycles after ``rst_core_n`` falls, ends
                within five ``pclk`` cycles of the fall, with its normal
                response if the core had already answered it, otherwise with
                ``apb_pslverr``. A read answered this way returns the value
                from before the reset, and a register written this way returns
                to its reset value. Later accesses end at once with
                ``apb_pslverr``. AXI4-Stream shows ``axis_tvalid`` low.
rst_laneN_n     Stops lane N's writes; its write pointer holds. The core drains
                lane N's buffer, and an aligned deskew loses alignment.
rst_apb_n       Clears the APB front end. An access in progress ends without a
                response. A write that had already reached the core completes,
                otherwise it is lost; the order is free. A new access waits
                until the previous handshake has returned to idle.
=============== ===================================================================

With all resets asserted together, the lane buffers' pointers are cleared.

Floorplan
---------

The block is a rectangle with the wide side south, in the ratio 1.6:1. Its
starting utilization, counted as standard cells plus macros over the core
area, is 46 %. The floorplan script sizes the core from the synthesized
netlist after the scan swap. With 552,475 um2 of cells and 1,994,830 um2 of
macros (three 479.78 x 397.5 um and five 683.1 x 416.54 um) the core is
2,976.66 x 1,860.48 um, and the die adds 10 um on each side. The height is
rounded to whole rows and the width to whole sites, which keeps the starting
utilization within 0.05 points of 46 %.

The SRAM pins route only where a macro's top edge lies about 0.8 um above a
multiple of 6.9 um. The middle row is lifted to such a line, and the north
row is placed on the highest such line under the north edge. The strip above
the north row, less than 6.9 um high, is blocked and holds no rows.

================================ ==================================================
Band, south to north             Contents
================================ ==================================================
South band, about 650 um         lane buffers and deskew at the lane pins, mixer and
                                 decimator above them, filter logic below
                                 ``u_fir_line_*``, FFT datapath below ``u_fft_buf*``,
                                 stream output at the south-east, APB and register
                                 file at the west
Middle macro row                 ``u_fir_line_a``, ``u_fir_line_b``, ``u_fft_buf0``,
                                 ``u_fft_buf1``, west to east, R0
North channel, about 380 um      ``tracker_eq``, the FIR port 1 capture registers
North macro row                  ``u_leak_coef``, ``u_re_acc0`` to ``u_re_acc2``, on
                                 the macro grid under the north edge, R0
================================ ==================================================

Each macro has its port 0 clock, select and most address pins on its west
face, so every macro has a channel of at least 60 um on its west side, and the
two FIR macros stand 100 um apart. Port 1 read data leaves on the north face,
so the dual-port macros sit in the middle row with logic on both sides. The
macros block met1 to met4, so the gaps of the middle row are the only
passages between the south band and the north channel.

Every SRAM read-data pin that is used drives one ``buf_4``, placed beside the
pin outside the macro's keep-out, and the buffer drives the wire to the
capture register. A macro output is allowed only 27.6 fF, and the capture
registers can sit several hundred microns away.

The lane pins follow the deserializer's order, which interleaves the lanes bit
by bit: ``lane0_iq[0]``, ``lane1_iq[0]``, ``lane2_iq[0]``, ``lane3_iq[0]``,
``lane0_iq[1]`` and so on for bits 0 to 15, then the four ``valid``, the four
lane clocks and the four ``frame_start``, each in lane order, then bits 16 to
31. The group is about 640 um wide at a 4.6 um pitch and centred on the south
edge. ``core_clk`` enters beside it and the AXI4-Stream pins lie east of it.
APB, resets and test pins are on the west edge.

Signals route on met1 to met4. The power grid uses met4 vertical and met5
horizontal straps. The met5 straps cross the macros and join their rings, and
the supplies are fed at the ends of the met5 straps on the east and west
edges. Static IR drop must stay within 3 % of the supply per rail with 5 mW
per macro.

Clock trees and scan
--------------------

``core_clk`` enters beside the lane group and climbs a trunk through the
middle-row gaps to sinks up to about 3 mm away. Its tree must keep insertion
delay within 3.5 ns and skew within 0.6 ns at ss. The SRAM clock pins are
balanced with the core registers, because the SRAM read leaves only the second
half of the cycle. Each lane tree spans only the lane group, within 3.0 ns of
insertion and 0.5 ns of skew, so that the deserializer's 4 ns hold window
holds at the pins. The ``pclk`` tree serves the west side, within 4.0 ns.

The flow builds every tree itself (``flow/clock_tree.tcl``), because the
tool's tree builder gave ``core_clk`` 4.45 to 6.09 ns at ss with a binary
tree nine buffers deep. At the slow corner a ``clkbuf_16`` costs about
0.28 ns before any load, so the tree is built for the fewest stages:

================== ============================================================
Level              ``core_clk``
================== ============================================================
Root               ``clkbuf_16`` beside the pin, driving about 1.6 mm to the
                   first-level buffers on both sides of the middle row
H-tree             two levels of ``clkbuf_16``, from the centre to 4 and then
                   16 nodes, at a quarter and an eighth of the core each way,
                   with parallel buffers so that none drives more than 8
                   inputs
Tap groups         ``clkbuf_16`` at each of the 16 nodes, one for each group of
                   up to 10 loads of the nearest of 64 tap points, wired to the
                   group's centre
Leaves             ``clkbuf_8`` for up to 16 registers within 200 um
                   (``clkbuf_4`` up to 8), one size larger where their
                   registers see more than 0.19 ns of slew at ss, or a copy
                   of a clock gate, ``sdlclkp_4``, for up to 6 of its
                   registers within 120 um
Early leaves       a ``clkbuf_2`` ahead of each leaf or gate copy whose
                   registers arrive more than 0.2 ns before the tree's mean
SRAM clock pins    two ``clkbuf_2`` of their own at each pin, which bring the
                   pin to the registers' arrival
================== ============================================================

The core centre falls in a macro of the middle row. Each first-level buffer
is placed on the side of that macro that faces its own branch, so that the
four first-level branches are about 0.9 mm long each. With all of them on
the north side, the south branches, which carry most of the loads, were
0.35 mm longer than the north ones and switched 0.13 to 0.16 ns later.

Every path from the pin to a register passes the root, two H-tree buffers, a
tap group and a leaf or gate, so the stage count is the same everywhere. A
node whose branches carry few loads gets one buffer, and a node with many
gets several in parallel, so that the nodes of one level switch together. A
gate with more registers than a leaf takes copies with the same enable, so
that no gated branch is a stage deeper than a free one. The gate copies and
the smallest leaf are sized for the clock-pin slew limit of 150 ps at the
typical corner. A leaf's slew at tt is about 0.64 of that at ss, and the
global route adds about 8 % to the placement estimate, so the flow holds
leaves to 0.19 ns at ss with placement estimates, which leaves about 20 ps
of margin at tt. The lane and ``pclk`` trees have no H-tree: the root drives
tap groups at the centre of their sinks. Trunk wires get a repeater every
1.4 mm at most.

Most of the core skew comes from the last two stages. A tap group or a leaf
with few loads switches early: a ``clkbuf_16`` tap with two leaves and a
leaf with one register brought that register 0.4 ns ahead of the tree's
mean, while a full gate copy takes 0.47 ns against 0.22 ns for such a leaf.
Resizing does not move these leaves, because a ``clkbuf_2`` with one
register is no slower than a ``clkbuf_4`` and a smaller gate copy breaks
the slew limit. Instead the flow times the built tree at ss with placement
estimates and puts a ``clkbuf_2`` ahead of every leaf or gate copy that
arrives early.

Routing moves the arrivals again, so the ECO balances the routed tree with
its extracted parasitics at ss. It sizes the leaves of every tree for slew,
puts up to three ``clkbuf_1`` or ``clkbuf_2`` ahead of each leaf or gate
copy whose registers arrive before 2.95 ns, as long as none of them then
arrives after 3.45 ns, and gives each tap buffer whose registers arrive after
3.45 ns a second ``clkbuf_16`` beside it that takes half of its loads. That
window keeps 0.05 ns within the insertion limit and 0.1 ns within the skew
limit. Each tap is split once only, because every split adds an input to a
level-2 net and so delays the other taps on it.

Full scan uses 16 chains, each within one clock domain: 11 on ``core_clk``,
one on each lane clock and one on ``pclk``. The flow stitches them by location
after placement. No chain ends on a synchronizer's first stage. Registers that
load under an enable are gated by ``clock_gate`` cells, whose test enable is
``scan_en``.

The flow builds the ``scan_en`` and ``test_mode`` fanouts as buffer trees
after placement. Their loads are split by location into groups of at most 16
within 150 um, each group gets a ``buf_4`` at its centre, and the same is
repeated on those buffers, with three times the span at each level, until the
port buffer drives at most 16 inputs. The resizer then repeats the long upper
wires. ``scan_en`` has about 11,600 loads and four levels, ``test_mode`` six
loads and one level.

Size
----

================================ =========== ==============================
Part                             Estimate    First synthesis (run r003)
================================ =========== ==============================
Lane buffers and deskew          4,000       5,081
NCO and CORDIC mixer             6,000       5,184
CIC decimator                    3,000       3,880
Channel filter at 32 taps        5,000       7,720
FFT engine                       8,000       9,140
Tracker and equalizer            9,000       8,843
Stream output, APB and CSR       5,000       3,763
SRAM pin drivers                 none        218
Total                            40,000      43,831
================================ =========== ==============================

``FILTER_TAPS`` moves the count by about 100 cells a tap up to 36 taps, the
most that the filter's schedule of 8 read cycles and 1 write cycle serves.
The first count is within 10 % of the estimate at 32 taps, so the filter stays at
32 taps and the estimate of the filter and the FFT is corrected instead.

Release 1.1 ECO
---------------

Release 1.1 adds two register behaviours to release 1.0 and changes nothing
else. A write to ``DROP_COUNT`` or ``INVALID_COUNT`` clears that counter, and
``ID`` reads the new release. The interface document gives the registers.
The change is made as an ECO on release 1.0's final database, so that the
floorplan, pins, clock trees and views that the chip has integrated stay as
they are. Release 1.0's RTL and testbench are kept unchanged, and
``make`` still rebuilds its database with release 1.0's figures. The RTL and
testbench changes are
patches in ``eco/counter_clear/``, which ``make RELEASE=1.1`` applies to a
copy under ``build/eco/src``.

The register file decodes the clearing write in the cycle in which the
request is in ``DECODE``, which is the cycle of every other register write.
``invalid_count`` is in the register file and clears there. ``drop_count``
is in the stream output at the south-east corner, so the clear is a new
``core_clk`` net, ``drop_clear``, from the decode by the west edge across the
die. It is a full-cycle path from the request registers to the
``drop_count`` registers, and the ECO's timing pass buffers it like any long
net. A counted event in the cycle of the clear is counted after the clear,
so the counter reads 1. Assertions in both modules check this rule.

Cones
~~~~~

``flow/eco_cones.py`` reads release 1.0's synthesized netlist and the one of
the patched RTL, which the released synthesis script makes. It compares the
input cone of every register, clock gate, macro input and output port by
structure, and proves the cones that differ in structure with Yosys's
``equiv_simple``, because synthesis also rebuilds unchanged logic in a
module whose neighbours changed. The patch of release 1.1 changes 34 cones:

================================== ======= ===================================
Endpoint                           Inputs  Change
================================== ======= ===================================
``u_stream.drop_count[15:0]``      D       cleared by ``drop_clear``
``u_csr.invalid_count[15:0]``      D       cleared by the write
``u_csr.u_invalid_gate.u_cell``    GATE    clock enabled by the write
``u_csr.ack_rdata[0]``             D       ``ID`` bit 0 is now 1
================================== ======= ===================================

The new netlist holds 167 cells in these cones that have no equal in the
old netlist: 107 for ``drop_count`` with the decode of ``drop_clear``, 57
for ``invalid_count`` and its gate, and 29 for the read multiplexer's bit
0, some of them shared. The rest of each cone reads 28 nets that release
1.0 already has. In the old netlist, 102 cells feed only the changed
endpoints. In release 1.0's database these cells are resized, and the
resizer's buffers and the antenna diodes on their nets go with them.

Estimate
~~~~~~~~

The estimate below was made from the cone file, before the first ECO run.
It sets the goals of the ECO's sign-off configuration. Run r036 measured
259 cells added, 111 removed, 12 moved and 990 nets rerouted.

======================= ========== =============================================
Figure                  Goal       Reason
======================= ========== =============================================
Cells added             300        167 cone cells, ties, and the timing pass's
                                   buffers on ``drop_clear`` and the new nets
Cells removed           200        102 cells of the old cones, with their
                                   buffers and diodes (about 1.4 per cell)
Cells moved             400        release 1.0's timing and electrical ECO
                                   passes resized about 100 drivers, and
                                   legalization moves each resized cell
Nets rerouted           1,200      about 300 nets of the cones, and the 490
                                   nets that release 1.0's passes rerouted
======================= ========== =============================================

No flop, port or clock-tree cell is added. The cleared counters keep their
registers, and the clear only changes what they load: the next value of
``drop_count`` and ``invalid_count``, and the enable of the existing clock
gate of ``invalid_count``. ``drop_clear`` is decoded from registers that
already exist and is used in the same cycle, which the 13.02 ns period
allows across the die. The ID is a constant. So the scan chains, the
clock trees and the ports of release 1.0 stay as they are.

The ECO script, ``flow/eco_patch.tcl``, reads release 1.0's final database,
removes the fill, copies the new cones in (register names match, gate and
net names do not), moves each changed register or gate input to its new
cone, and removes the cells left without loads. The clock tree of release
1.0 copied each clock gate once for each group of its registers
(``u_invalid_gate.u_cell_copy_1`` to ``_3`` beside ``u_invalid_gate.u_cell``),
and the copies share the gate's enable, so the script moves a gate's copies
with it. It places the new cells at
the mean of the pins that they connect to and legalizes them with every
other cell held, and routes the changed nets incrementally.
``flow/eco_diodes.tcl`` then renumbers the antenna diodes without gaps,
because ``repair_antennas`` names a new diode by the count of diodes in the
block. The later stages are release 1.0's: the timing and electrical ECO
passes, which repair the antennas of the new wires, then fill, the stream and
the views. The new cones reach across the die with size-1 cells, so the
timing pass sizes them up and buffers them. Its setup repair removes no
buffer, because joining two nets' routes on the routed database stopped the
global router (GRT-0703). The ECO passes keep the clock trees as they are and give their
cells the prefix ``eco_1v1``, since release 1.0's database already holds
their own cells.
