Yabby-TSM interface
===================

``yabby_tsm`` meets the chip through three valid/ready streams, a serial
register ring and its scan ports, and holds eight match tiles (``tsm_tile``)
with ports of their own. Here we give what is seen at the ports of both, the
record formats on every stream and the ring registers, fully enough to verify
the block from. Bit 0 is the least significant bit of every field, and a field
``[h:l]`` is a two's-complement value unless it is called unsigned.

Top-level ports
---------------

All ports except ``ring_`` ports, ``ring_clk`` and ``ring_rst_n`` are in the
``clk`` domain.

================  =====  =====  ===========================================
Port              Dir    Width  Function
================  =====  =====  ===========================================
``clk``           in     1      Core clock, 1.125 GHz
``rst_n``         in     1      Core reset, active low, asynchronous
``ring_clk``      in     1      Ring clock, 250 MHz
``ring_rst_n``    in     1      Ring reset, active low, asynchronous
``sa_data``       in     128    Side-A segment beat
``sa_valid``      in     1      Side-A beat valid
``sa_last``       in     1      Third beat of a side-A trailer
``sa_ready``      out    1      Side-A beat accepted when valid and ready
``sb_data``       in     128    Side-B segment beat
``sb_valid``      in     1      Side-B beat valid
``sb_last``       in     1      Third beat of a side-B trailer
``sb_ready``      out    1      Side-B beat accepted when valid and ready
``mt_data``       out    128    Merged-track record
``mt_valid``      out    1      Record valid
``mt_last``       out    1      Record is a window trailer
``mt_ready``      in     1      Record taken when valid and ready
``ring_si``       in     1      Ring serial input
``ring_shift``    in     1      Shift one bit per ``ring_clk`` edge
``ring_update``   in     1      Copy the shift register to the update register
``ring_so``       out    1      Ring serial output, from a register
``scan_en``       in     1      Scan shift enable
``test_mode``     in     1      Test mode: reset synchronizers bypassed
``scan_in``       in     17     Scan chain inputs
``scan_out``      out    17     Scan chain outputs
================  =====  =====  ===========================================

Every output comes from a register, except that ``mt_data`` and ``mt_valid``
come from one of two port-stage registers, selected by a registered pointer.
``sa_ready``, ``sb_ready`` and ``mt_valid`` are also gated by the
synchronized core reset, and ``mt_last`` by ``mt_valid``. Every stream is a
valid/ready stream: a beat is transferred on a rising ``clk`` edge where both
are high. The sender must hold a beat and its valid until it is taken.
``sa_ready`` and ``sb_ready`` may change at any edge, and ``mt_valid`` may rise
at any edge, then stays high with its beat until the beat is taken, except in
a core reset.

Scan chains 0 to 15 each run through one chain of one tile (chain ``2t + c``
holds chain ``c`` of tile ``t``) and then through top-level flip-flops of the
``clk`` domain, so ``scan_in`` enters the tile directly, as in the RTL. Chain
16 holds the ``ring_clk`` flip-flops. In functional mode ``scan_en`` and
``test_mode`` are low, and no register samples ``scan_in``, so the scan inputs
have a setup budget only in shift mode, where both clocks run at 10 ns.

With ``test_mode`` high the synchronized resets follow ``rst_n`` and
``ring_rst_n`` directly, and every clock gate in the tiles passes the clock,
so each tile register loads at every ``clk`` edge. The top-level clock gates
follow ``scan_en`` alone. A pair that is in a tile at an edge with
``test_mode`` high gets an undefined result, and the merged records of its
window are undefined as well, the trailer's matched count included. Windows
with no pair in a tile at such an edge are not affected.

Segment record
--------------

A segment record is 384 bits in three beats. The trailer of a window has the
``trailer`` bit set in beat 0 and its beats 1 and 2 are ignored.

======  ============  ==========================================
Beat    Bits          Field
======  ============  ==========================================
0       [19:0]        p0, y
0       [39:20]       p1, z
0       [59:40]       p2, phi
0       [79:60]       p3, tan lambda
0       [99:80]       p4, q/pT
0       [107:100]     window number, unsigned
0       [123:108]     tracker segment identifier, not used
0       [126:124]     zero
0       [127]         trailer
1       [16k+15:16k]  covariance element c_k, k = 0..7
2       [16k+15:16k]  covariance element c_(k+8), k = 0..6
2       [127:112]     zero
======  ============  ==========================================

``sa_last`` (``sb_last``) is high on the third beat of a trailer and low on
every other beat. The feeders count beats themselves and use ``sa_last`` only
to find the end of a trailer after a core reset.

Merged-track record
-------------------

One 128-bit beat per record. For each window the egress sends one record per
stored side-A segment in index order, then one trailer.

=========  ==========================================
Bits       Field of a segment record
=========  ==========================================
[19:0]     x_0, combined y
[39:20]    x_1, combined z
[59:40]    x_2, combined phi
[79:60]    x_3, combined tan lambda
[99:80]    x_4, combined q/pT
[115:100]  chi16, unsigned, Q4
[123:116]  side-B index, unsigned
[124]      matched
[125]      first beat of the window
[126]      trailer, 0 here
[127]      zero
=========  ==========================================

An unmatched segment has ``matched = 0``, side-B index 0, ``chi16 = 65535`` and
``x`` zero.

=========  ==========================================
Bits       Field of the trailer
=========  ==========================================
[7:0]      window number
[16:8]     side-A segments stored, 0 to 256
[25:17]    side-B segments stored, 0 to 256
[35:26]    side-A segments dropped, saturating at 1023
[45:36]    side-B segments dropped, saturating at 1023
[61:46]    pairs issued, saturating at 65535
[70:62]    side-A segments matched, 0 to 256
[124:71]   zero
[125]      first beat of the window (set when no segment record came before)
[126]      trailer, 1
[127]      zero
=========  ==========================================

``mt_last`` is high on the trailer only, and low in every cycle where
``mt_valid`` is low, a core reset's first cycle included. A receiver that sees
``first`` before a trailer has ended the previous window must drop the
unfinished window. This happens only after a core reset.

Ring registers
--------------

The frame is 40 bits. Bit 0 of the frame leaves ``ring_so`` first, and after 40
shifts bit ``i`` of the frame shifted in is in bit ``i`` of the shift register.

==========  ===================  ==============  ===========================
Bits        Field                Reset value     Meaning
==========  ===================  ==============  ===========================
[15:0]      ``gate``             1600 (100.0)    Chi-square gate, unsigned Q4
[19:16]     ``bin_shift``        13              Bin width 2^bin_shift urad.
                                                 Values under 11 act as 11
[39:20]     ``phi_lo``           -262144         Lower edge of bin 0, urad
==========  ===================  ==============  ===========================

The shift register resets to zero, and the update and held registers to the
reset values above. ``ring_update`` is acted on only when ``ring_shift`` is
low. Values of ``bin_shift`` over 15 act as 15.

Match tile ports
----------------

================  =====  =====  ===========================================
Port              Dir    Width  Function
================  =====  =====  ===========================================
``clk``           in     1      Core clock
``rst_n``         in     1      Synchronous reset, active low, from the top's
                                synchronizer
``pr_data``       in     348    Pair bus beat
``pr_load``       in     1      This tile's load of the current beat
``pr_half``       in     1      0: side-A half, 1: side-B half
``pr_ready``      out    1      Input register free
``rs_data``       out    73     Result beat
``rs_valid``      out    1      Result beat valid
``rs_ready``      in     1      Result beat taken
``cfg_gate``      in     16     Chi-square gate, static while a pair is in
                                flight
``scan_en``       in     1      Scan shift enable
``test_mode``     in     1      Test mode
``scan_in``       in     2      Scan chain inputs
``scan_out``      out    2      Scan chain outputs
================  =====  =====  ===========================================

All tile inputs except ``rs_ready`` and ``rst_n`` are registered at the
pins, and all outputs come from registers. ``rs_ready`` is an ordinary ready:
it enables the tile's result register in the same cycle, so the path from the
collector's register to that enable is one cycle long. ``rst_n`` is already
synchronized by the top, and it clears ``pr_ready`` and ``rs_valid`` at the
first edge that sees it low.

While the tile is in reset (from the first edge R that sees ``rst_n`` low to
the first edge D that sees it high), ``pr_ready`` and ``rs_valid`` are low.
``pr_ready`` rises at edge D + 1, and the first beat the tile takes is the one
sampled at D + 1. Everything the tile held at edge R is lost, including a
result of which only beat 0 was taken. ``rs_data`` is not reset. It changes
only at an edge after which ``rs_valid`` is high, and it holds its last beat
while ``rs_valid`` is low.

Pair bus
~~~~~~~~

``pr_data`` carries one half of a pair per beat:

=========  ==========================================
Bits       Field
=========  ==========================================
[99:0]     stepped parameters, 20 bits each, p0 at [19:0]
[339:100]  covariance c_0 to c_14, 16 bits each, c_0 at [115:100]
[347:340]  segment index, unsigned
=========  ==========================================

A pair is two beats with ``pr_load`` high: the side-A half (``pr_half`` = 0),
then the side-B half (``pr_half`` = 1) in the next cycle. The distributor
loads a tile only when that tile's ``pr_ready`` was high, and it keeps the
side-A halves of two pairs to one tile at least four cycles apart, so a load
never meets a full input register. A side-B half whose side-A half was not the
previous beat to that tile is ignored.

Result bus
~~~~~~~~~~

A result is two beats on the tile's own bus.

======  =========  ==========================================
Beat    Bits       Field
======  =========  ==========================================
0       [7:0]      side-A index
0       [15:8]     side-B index
0       [31:16]    chi16, unsigned, Q4
0       [32]       under the gate
0       [52:33]    x_0
0       [72:53]    x_1
1       [19:0]     x_2
1       [39:20]    x_3
1       [59:40]    x_4
1       [72:60]    zero
======  =========  ==========================================

A beat moves at every edge where ``rs_valid`` and ``rs_ready`` are both high.
``rs_valid`` stays high from beat 0 until beat 1 is taken. The collector raises
``rs_ready`` for exactly two consecutive cycles per result, so it takes beat 0
and beat 1 in consecutive transfers and results of different tiles never
interleave.

Where requests meet
-------------------

================================================  ==========================================
Case                                              Outcome
================================================  ==========================================
Two results for one table entry back to back      The second is compared with the first,
                                                  forwarded, so the better of the two stays
Store write and pair read in the same cycle       The write goes first, the read waits a cycle
Bin index update and pair generator read          The update goes first
Results of several tiles ready together           Round robin, starting after the last tile
                                                  served
Ring update during a window                       Taken at the next window start
Ring update during a handshake                    Kept in the update register and sent after
                                                  the handshake ends. A later update replaces it
``ring_shift`` and ``ring_update`` together       The shift is done, the update ignored
Core reset during any phase                       Window abandoned, ``mt_`` cut off, see the
                                                  specification
Ring reset during a window                        Window unaffected, reset values from the
                                                  first window start after the ring has left
                                                  reset and answered
Back-pressure on ``mt_``                          DRAIN waits. The next window's PAIR waits for
                                                  DRAIN, and its LOAD runs until its stores fill
Back-pressure on a result bus                     The tile keeps its results and holds
                                                  ``pr_ready`` low while its buffer is full
Segment after 256 stored, or in a closed bin      Dropped and counted in the trailer
Windows with unequal numbers                      The older side's window is discarded, and
                                                  side A's window when the numbers differ by
                                                  exactly 128
================================================  ==========================================
