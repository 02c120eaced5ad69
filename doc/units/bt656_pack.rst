bt656_pack
==========

``bt656_pack`` turns the levels of ``chroma_demod`` into the bytes of a BT.656 stream and passes them
to the line store on the byte bus. It registers one turn per cycle. A turn with levels gives two
bytes, the chroma byte first, so a line reads Cb Y Cr Y from its first byte, because the demodulator
emits Cb on even and Cr on odd output pairs. A turn without levels gives none.

Ports
-----

================================== ===== ====== ===========================================================
Port                               Dir   Width  Function
================================== ===== ====== ===========================================================
``core_clk``                       in    1      clock
``rst_n``                          in    1      core reset, active low, asynchronous assertion
``demod_*``                        in           levels and tags from ``chroma_demod``
``pk_valid``, ``pk_ch``            out   1, 3   a turn of channel ``pk_ch``
``pk_count``                       out   2      bytes of the turn, 0 or 2
``pk_byte0``, ``pk_byte1``         out   8      chroma byte, then luma byte, 1 to 254
``pk_line_start``                  out   1      the turn holds the first two bytes of a line
``pk_field``, ``pk_vblank``,       out   1, 1,  tags of the line, valid with ``pk_line_start``
``pk_std``                               2
================================== ===== ====== ===========================================================

The byte bus follows the demodulator's outputs one cycle later, eleven cycles after the turn on the
sep bus. During reset ``pk_valid`` and ``pk_count`` are 0.

Rounding and clipping
---------------------

A level is in quarter codes from 0 to 1,023. Its byte is ``(level + 2) >> 2``, which rounds halves
up, held to 1 .. 254 because 0 and 255 are reserved for the timing codes.

Line length
-----------

The demodulator emits levels for output pairs 0 to 719 (720H) or 959 (960H) of each separated line,
so a line has exactly 1,440 or 1,920 bytes whenever the comb delivers the whole line. A line that the
comb cuts short also ends short here, and the lane ends it by its underflow rule.
