Molasse-EVM interface
=====================

This document gives everything that can be seen at the ports of
``molasse_evm``: the ports, the APB registers, the stream packets and the
outcome wherever two requests meet on one register, memory word or resource.
You can verify the block from it together with the data path in the
specification.

Ports
-----

================================ ===== ======== ===================================================
Port                             Dir   Clock    Description
================================ ===== ======== ===================================================
``lck0`` .. ``lck3``             in             lane clocks, 15.36 MHz
``laneN_iq[31:0]``               in    lckN     I in bits 31:16, Q in bits 15:0
``laneN_valid``                  in    lckN     the word holds a sample
``laneN_frame_start``            in    lckN     the word is the first sample of a radio frame
``core_clk``                     in             core clock, 76.8 MHz
``axis_tdata[31:0]``             out   core_clk stream data
``axis_tvalid``                  out   core_clk stream word valid
``axis_tlast``                   out   core_clk last word of a packet
``axis_tready``                  in    core_clk sink accepts the word
``pclk``                         in             APB clock, 50 MHz
``apb_psel``, ``apb_penable``    in    pclk     APB3 select and enable
``apb_pwrite``                   in    pclk     write access
``apb_paddr[11:0]``              in    pclk     byte address; bits 1:0 are ignored
``apb_pwdata[31:0]``             in    pclk     write data
``apb_prdata[31:0]``             out   pclk     read data, valid with ``apb_pready``
``apb_pready``                   out   pclk     access ends
``apb_pslverr``                  out   pclk     access failed
``rst_core_n``                   in    async    core reset, active low
``rst_laneN_n``                  in    async    lane N's reset, active low
``rst_apb_n``                    in    async    APB reset, active low
``scan_en``                      in    test     scan shift enable, 0 in functional mode
``test_mode``                    in    test     test mode, 0 in functional mode
``scan_in[15:0]``                in    test     scan chain inputs
``scan_out[15:0]``               out   test     scan chain outputs
================================ ===== ======== ===================================================

Lane interface
--------------

A lane word is sampled on every rising edge of its lane clock from the third
after ``rst_laneN_n`` rises. The lane has no back-pressure. A word with
``valid`` low keeps its place in time and is processed as a zero sample.
``frame_start`` marks the first word of a radio frame, and the block takes it
whether or not ``valid`` is set. It must appear in the same sample period on
all four lanes, apart from the lane-to-lane skew, which may be up to six
samples, so that with the lane clocks' phases the earliest and latest lanes'
frame-start words are less than seven lane clock periods apart.

APB access
----------

Each access is an APB3 transfer with wait states. The access crosses to the
core register file by a request/acknowledge handshake through two-flop
synchronizers, as in The Design of MCU's Communication Interface, section II.D.
``apb_pready`` rises when the acknowledge returns. A register access takes at
most 12 ``pclk`` cycles, counted from the first access-phase cycle to the one
in which ``apb_pready`` is set, both included. A ``LEAK_MEMORY`` access takes
at most 203, because it also waits while the tracker works on a
branch-symbol, which takes up to 290 ``core_clk`` cycles. Both bounds include
the wait for the handshake of the previous access to return to idle. They hold
at the clock rates of the specification and allow every two-flop synchronizer
to pass a change on the second or third edge of its clock. The first access
after an APB reset that cut a ``LEAK_MEMORY`` access also waits for the cut
access to finish, which can take as long as a ``LEAK_MEMORY`` access.

While the core is in reset, an access ends in its first access-phase cycle
with ``apb_pslverr`` set and ``apb_prdata`` zero, and a write has no effect.
The core leaves reset on the second ``core_clk`` edge after ``rst_core_n``
rises, and the APB side sees that two ``pclk`` edges later, so an access whose
setup phase ends up to five ``pclk`` cycles after ``rst_core_n`` rises can
still end this way. The specification gives under Clocks and resets how an
access in flight ends when ``rst_core_n`` falls.

An access to an address that no register decodes ends with ``apb_pslverr``
set and ``apb_prdata`` zero. A write to a read-only register is ignored
without an error.

Registers
---------

============ ================= ==== ============== =============================================
Offset       Name              Type Reset          Description
============ ================= ==== ============== =============================================
0x000        ``ID``            RO   0x4D45_0101    block code and release, below
0x004        ``CONTROL``       RW   0x0000_0000    bit 0 ``enable``, bit 1 ``leak_adapt``,
                                                   bit 2 ``timing_track``
0x008        ``STATUS``        W1C  0x0000_0000    sticky events and live state, below
0x00C        ``NCO_FREQ``      RW   0x0000_0000    mixer frequency word, carrier at
                                                   ``NCO_FREQ / 2^32 x 15.36 MHz``
0x010        ``REPETITION``    RW   0x000F_0401    bits 6:0 ``count`` (R), bits 11:8
                                                   ``LEAK_SHIFT``, bits 19:16 ``eq_shift``
0x014        ``PILOT_PATTERN`` RW   0x0000_0000    bits 15:0, two sign bits per pilot
0x018        ``GAIN_INIT``     RW   0x4000_0000    initial gain, real part in bits 31:16,
                                                   imaginary part in bits 15:0
0x01C        ``TIMING``        RO   0x0000_0000    byte N is branch N's timing offset ``t``,
                                                   which a loss of alignment leaves as it
                                                   is until the next start reaches the FFT
                                                   engine with branch N's first filtered
                                                   sample
0x020        ``DROP_COUNT``    WC   0x0000_0000    bits 15:0, packets dropped, saturating
0x024        ``INVALID_COUNT`` WC   0x0000_0000    bits 15:0, samples with ``valid`` low
                                                   in aligned groups, saturating
0x400-0x7FC  ``LEAK_MEMORY``   RW   undefined      word ``(offset - 0x400) / 4`` of the leakage
                                                   memory
============ ================= ==== ============== =============================================

Type WC means that any write clears the register. The write data is ignored,
and the access ends without an error. Bits outside the named fields of a
register read as zero, and writes to them are ignored. A ``LEAK_MEMORY`` word
keeps all 32 bits.

``ID`` fields:

===== ============= ======= ==================================================
Bits  Name          Value   Meaning
===== ============= ======= ==================================================
31:16 ``code``      0x4D45  block code, ASCII ``ME``
15:8  ``major``     0x01    major release
7:0   ``minor``     0x01    minor release, 1 for release 1.1
===== ============= ======= ==================================================

``STATUS`` bits:

===== ================ ==== ==================================================
Bit   Name             Type Meaning
===== ================ ==== ==================================================
3:0   ``overflow``     W1C  lane N's buffer was full when a word arrived
4     ``mismatch``     W1C  frame start appeared in some words of a group
5     ``underflow``    W1C  an aligned lane was reset or ran empty while another
                            held more than 8 words
6     ``lost``         W1C  alignment was lost
8     ``aligned``      RO   the deskew is aligned
15:12 ``lane_reset``   RO   lane N's side is in reset
===== ================ ==== ==================================================

The leakage memory holds, for branch ``b`` and subcarrier ``sc``, the leakage
``L`` at word ``16 b + sc`` (real part in bits 31:16) and its limits at word
``64 + 16 b + sc`` (real limit in bits 30:16, imaginary limit in bits 14:0).
The other words are free.

Configuration is written while ``CONTROL.enable`` is clear. A register that
changes while the block runs takes effect at its next use, and the results of
the subframe in progress are undefined.

Meeting requests
~~~~~~~~~~~~~~~~

* A write to ``STATUS`` and an event in the same cycle: the event wins, so the
  bit stays set.
* A write to ``DROP_COUNT`` or ``INVALID_COUNT`` and a counted event in the
  same core cycle: the counter is cleared and the event is counted, so it
  reads 1 afterwards. No event is lost across a clear.
* A write to ``DROP_COUNT`` or ``INVALID_COUNT`` while the core is in reset
  ends with ``apb_pslverr``, like every access then, and the counter stays at
  its reset value of zero.
* An APB access to ``LEAK_MEMORY`` and the tracker: the tracker owns the memory
  while it works on a branch-symbol. The APB access is served in the first
  cycle in which the tracker is idle, so it never falls between the tracker's
  read and write of a word. The tracker's next read sees the APB write.
* Two APB accesses never overlap. A second one waits until the first has
  returned its acknowledge and the handshake is idle.

Output stream
-------------

The stream carries packets. Each starts with a header word and ends with
``axis_tlast``. ``axis_tdata`` and ``axis_tlast`` hold while ``axis_tvalid`` is
set and ``axis_tready`` is low. ``axis_tvalid`` is low while the core is in
reset.

Header fields:

======= =============================================================
Bits    Field
======= =============================================================
31:28   type: 1 symbol, 2 EVM, 3 alignment acquired, 4 alignment lost
27:26   branch (types 1 and 2)
25:20   repetition index ``r`` modulo 64 (types 1 and 2)
19:16   symbol index ``l`` (types 1 and 2; 13 for EVM)
27:16   zero (types 3 and 4)
15:0    sequence number from 0 after a core reset, counting every packet
        offered, sent or dropped
======= =============================================================

========== ====== ===========================================================
Type       Length Words after the header
========== ====== ===========================================================
symbol     13     12 points ``{Z_re, Z_im}``, subcarriers 0 to 11
EVM        5      ``err[47:32]``, ``err[31:0]``, ``ref[47:32]``, ``ref[31:0]``
acquired   2      timestamp of the alignment
lost       2      timestamp of the loss
========== ====== ===========================================================

``err[47:32]`` and ``ref[47:32]`` are in bits 15:0 of their words, with bits
31:16 zero.

The timestamp counts core cycles. It is zero in the first cycle after the
synchronized core reset is released and wraps at 2^32. For an acquired packet
it is the cycle in which branch 3 of the start group is in the mixer's input
register. For a lost packet it is the cycle in which ``align_lost`` pulses.
A loss that cuts the start group before its branch 3 reaches the mixer's input
register yields a lost packet with no acquired packet ahead of it. A lane
reset there, for example, sends the lost packet and sets ``STATUS.underflow``
and ``STATUS.lost``.

Packets pass through a 32-word output FIFO, which does not count the word held
on ``axis_tdata``, so up to 33 words can wait. When a header arrives and the
FIFO has fewer free words than the packet's length, the whole packet is
dropped and ``DROP_COUNT`` is incremented. The sequence number still advances,
so the gap shows in the stream. Event packets follow the same rule and also
count in ``DROP_COUNT``. The symbol packet of branch ``b``, symbol 13, is
directly followed by branch ``b``'s EVM packet, and no event packet falls
between them. An event packet waits until the packet being written has ended,
or until the EVM packet after it has ended when that is a symbol-13 packet.
It goes ahead of any other packet whose header arrives in the same cycle or
is held but not yet written. Up to three events can wait, which covers a
loss, an acquisition and a second loss within one packet time.

Release 1.0
-----------

Release 1.0 differs from release 1.1 only in these registers. Its ``ID``
reads 0x4D45_0100. Its ``DROP_COUNT`` and ``INVALID_COUNT`` are read-only: a
write to them is ignored without an error, and only a core reset clears them.
