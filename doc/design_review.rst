Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and worked concrete cases through it. A
second reading of the plan added cases S1 to S4, and a reading of the RTL
against the reference model added S5. Each row gives the failing
case, its severity, the fix that the specification now carries and the test or
run that covers it. A covering entry names a run only once that run exists.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the FFT datapath south of its buffers only port 0 is reachable.
       Radix-2 on one port takes 1,792 cycles a branch, more than the 5,840
       cycles in which a buffer is refilled, so symbols are overwritten or the
       output rate drops.
     - serious
     - Three radix-4 passes and one radix-2 pass on port 0 (about 1,024 cycles
       a branch), readout on port 1 to the tracker on the north side.
     - Workload run, ``FIGURE symbol_cycles`` 1,371 (limit 1,372, run r005);
       assertion in ``fft_engine`` that no buffer is filled while its
       transform or readout is pending.
   * - R2
     - At 32 taps at least 14 of 32 reads per output come from port 1, whose
       data leaves the FIR macros on the north face, while the filter logic is
       south. About 64 bits cross a 60 um gap every cycle.
     - moderate
     - Port 1 capture registers north of the FIR macros, one more pipeline
       stage, 100 um between the FIR macros, and the signals of each gap
       counted against its tracks.
     - Global route of run r007: no overflow anywhere, none in the four
       middle-row gaps, and a detailed route with no violation.
   * - R3
     - Deskew aligned once and never checked again. A dropped ``valid``, a
       lapped pointer, a spurious or late frame start, or a frame-start word
       lost in a lane reset locked the lanes to the wrong words, unreported.
     - serious
     - Every lane cycle is written with ``valid`` as a 34th bit. Overflow is
       flagged on the lane side. Frame start is checked in every group, and a
       mismatch, overflow or underflow sets a sticky bit and restarts the search.
     - Testbench runs errors and lane_resets (run r005): a dropped ``valid``, a
       late and a spurious frame start, and a lane reset in mid-traffic,
       checked against the status bits and the realignment.
   * - R4
     - While ``rst_core_n`` is held, an APB access waits for an acknowledge that
       never comes. A core reset in mid-handshake replays the access after
       release.
     - serious
     - Core reset level synchronized into ``pclk``, every access during it ends
       with ``apb_pslverr``. The core takes a request only after seeing it low
       since its reset. Held address and data are off the asynchronous reset.
     - Testbench runs apb and resets (run r005): APB read and write during a
       core reset, core and APB resets in each cycle of a handshake, an access
       in the first cycle after each reset.
   * - R5
     - A lane reset cleared a live write pointer in one step, and its level
       could cross a cycle after the pointer, so the core saw 27 words, issued
       stale data and rotated the branch order.
     - moderate
     - Pointers never jump. A one-sided reset leaves them as they are, the reader
       drains up to the synchronized write pointer, and pointers clear only
       while both sides are in reset.
     - Assertion in ``lane_buffer`` that each pointer changes at most one bit
       per clock; testbench resets of each lane and of the core alone in
       mid-traffic (run r005).
   * - R6
     - In ``shift`` the six clocks are timed together and the scan flop's D hold
       check ignores ``scan_en``. Gray bits and handshake data miss hold by 0.6
       to 1.5 ns against the longer core tree, and hold buffers would then break
       the 1.0 ns spread and the 6.5 ns bound.
     - serious
     - One crossing file read by both modes, with the reason that no chain
       crosses a domain and D is never captured while ``scan_en`` is 1.
     - Sign-off timing of run r009: hold in ``shift`` at ff met, as in every
       mode and corner (worst +0.082 ns; run r007 +0.029 ns). Gray-bus script
       on the layout of run r007: worst spread 0.749 ns and delay 1.508 ns at
       ss, 0.288 ns and 0.535 ns at ff.
   * - R7
     - The SRAM address, mask and select pins carry a 0.04 ns transition limit
       that a buf_16 misses by about 6 ps at ss, and the north row had no
       channels for the west-face pins.
     - moderate
     - A dedicated buf_16 at each such pin inside the SRAM wrapper, kept from
       the resizer; a 60 um channel west of every macro. Sign-off reads a
       copy of the SRAM views that limits the 170 address and mask pins to
       0.11 ns, just above the worst transition that the layout gives them.
     - ``signoff run --early`` on the placed design passes (runs r006 and
       r009). The electrical check at every corner holds the 170 pins to
       0.11 ns and passes (run r036). The worst transition on them is
       0.108 ns at ss and 0.052 ns at ff (run r036), beyond the 0.04 ns at
       which the macros' setup and hold tables end.
   * - R8
     - The size table summed to 44,000 cells and the filter length moves the
       count by only about 100 cells a tap, so 40,000 could not be reached.
     - moderate
     - Size table re-estimated per unit, slope stated, and the estimate
       corrected rather than the design padded or cut.
     - First synthesis (run r003): 43,831 cells against 40,000, per unit in
       the specification's size table.
   * - R9
     - The core tree's farthest sinks are about 3 mm from the clock pin. The
       estimate of 3.0 to 3.4 ns at ss leaves little of the 3.5 ns cap.
     - moderate
     - Trial clock tree on the first placement, root and trunk placed per the
       plan.
     - Trial tree (run r006): ``core_clk`` 4.45 to 6.09 ns and 1.64 ns of skew
       at ss. The project's own H-tree (run r007): 2.33 to 4.54 ns and 2.20 ns
       at ss with extracted parasitics, over both caps. After the balanced
       H-tree, the routed balance in the ECO and first-level buffers on the
       side facing their branches, full run r031 gives 2.898 to 3.421 ns and
       0.523 ns of skew at ss with the sign-off parasitics, within both caps.
       Lane clocks and ``pclk`` meet theirs.
   * - S1
     - With the carrier at DC, the 12 subcarriers lie at odd multiples of
       7.5 kHz, halfway between FFT bins, so each splits between two bins. A
       continuous 7.5 kHz offset in the mixer flips sign between repetitions.
     - serious
     - The carrier stays at DC through the filter. Each FFT window is rotated by
       -7.5 kHz with the phase restarting at the window's first sample.
     - Reference model stimulus built on the LTE grid, so the NB-IoT subcarriers
       sit at half-subcarrier offsets; the model's in-band EVM; bit-exact bench.
   * - S2
     - Loss of alignment was not passed downstream. The decimator phase, FFT fill
       and repetition sums were left in an undefined state.
     - serious
     - ``sample_start`` on the first group after each alignment restarts every
       unit. On loss the FFT drops symbols not yet read out, and the next start
       overwrites the repetition sums.
     - Bench runs with a lane reset and a spurious frame start, checking the
       type 4 packet and the output after realignment.
   * - S3
     - Scan capture with all six clock ports on one test clock races across the
       domains, because a crossing's new value can reach a flop of another
       domain before that flop's clock edge.
     - serious
     - Capture pulses one domain's clock at a time while the others are held
       (integration notes).
     - Scan capture simulation (``make scan-capture``) on the layout of run
       r008: each domain captured alone after a random load, at ss and ff
       with delays from the sign-off parasitics, against a zero-delay run.
       The held domains unload unchanged and every captured flop equals the
       zero-delay result (18 of 18). Capturing all six clocks at once fails
       at ff in six first synchronizer stages. The run's verdict failed on an
       SDF header line at ff, since mended. On the layout of run r031 every
       domain captured alone passes again (18 of 18).
   * - S4
     - At six samples of skew plus most of a sample of phase and uneven pointer
       delays, the earliest lane can hold 8 words before the latest lane's
       frame start is seen, and the "more than 7 words" rule dropped it every
       frame.
     - serious
     - A held frame-start word is dropped only above 8 words, which the
       16-entry buffer allows.
     - Sweep run with 6.99 samples of spread between the earliest and latest
       lanes (run r005). ``make sync-delay-sweep`` (run r011): every bench run,
       and the same sweep at four more seeds and at zero skew, with each bit
       of every ``sync_2ff`` captured 0 or 1 cycle late at random. All pass
       bit-exact with a deskew latency of 7 or 8 cycles. A probe showed the
       earliest lane holding 8 words at alignment, the most that the rule
       keeps, with and without the delay. With every capture 2 cycles late
       the sweep fails at 9 cycles.
   * - S5
     - A timing step to t - 1 that reaches the FFT engine in the last two
       samples of the gap ahead of a slot's first window (a step to t + 1 in
       the last) is applied a slot late, and one that arrives in the gap
       ahead of slot n + 1 a slot early, while the reference model applies
       every step decided in slot n at slot n + 2.
     - minor
     - None in the logic. The step trails the window of symbol 6 or 13 by 35
       to 114 samples, at least 24 samples after the gap ahead of slot n + 1
       and 838 before the last two samples ahead of slot n + 2, as the
       specification derives under FFT and symbol timing. The assertion
       ``step_outside_slot_gap`` in ``fft_symbol_timing`` fails on a step
       taken in any slot gap.
     - Sweep runs on the timing and tracking cases (run r012): six steps, 25
       to 77 samples after the gap, none in a gap. A step delayed by 37,360
       cycles (``tests/faults/late_timing_step.patch``, planted by the
       sign-off command's fault check) fails the assertion at the
       second-to-last gap sample ahead of slot 2, and the bit-exact comparison
       after it.
