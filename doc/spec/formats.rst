Link Formats
============

Input Link
----------

Each track-finder link has six data lanes and a forwarded clock. A lane carries 480 Mb/s, double
data rate on the 240 MHz forwarded clock. The receiver samples each lane with IDDRX2F into 4 bits
per rx_clk cycle and assembles a 16-bit lane word every four rx_clk cycles. Bit 15 of a lane word
is the first bit in time. The six lane words form one 96-bit link word every 33.3 ns, with lane
``k`` carrying bits ``16k+15`` to ``16k``, so an event period of 24 crossings holds exactly 18 link
words.

A frame occupies the 18 link words of one event period. Its content is given below.

========  ============================================================
Words     Content
========  ============================================================
0         header
1 to 14   track slots 0 to 20, three slots to two words
15        trailer with the CRC
16, 17    idle
========  ============================================================

Every lane of an idle word carries the alignment pattern ``0xF628``, which differs from each of
its own 15 rotations. The receiver aligns a lane when it finds the pattern at one bit offset in
both idle words of two consecutive frames, and loses alignment when either idle word of a frame
does not match at the locked offset.

The header word carries the marker ``0xBC`` in bits 15 to 8 of every lane. Its payload bytes, in
bits 7 to 0 of the lanes, are listed below. Lane 0 also serves as the deskew reference, because
every lane carries the marker in the same word.

=====  ======================================================================
Lane   Bits 7 to 0
=====  ======================================================================
0      format version (bits 7 to 4, value 1), zero (bits 3 and 2), link number (bits 1 and 0)
1      zero (bits 7 to 5), track count 0 to 20 (bits 4 to 0)
2      event number bits 23 to 16
3      event number bits 15 to 8
4      event number bits 7 to 0
5      zero
=====  ======================================================================

Track slots fill words 1 to 14 in pairs. Words ``2m+1`` and ``2m+2`` are concatenated, the
earlier word in bits 191 to 96, and hold slot ``3m`` in bits 191 to 128, slot ``3m+1`` in bits
127 to 64 and slot ``3m+2`` in bits 63 to 0. A frame with ``n`` tracks fills slots 0 to ``n-1``
and sends zero in the other slots. Slot 20 is always zero.

The trailer word carries the CRC in bits 95 to 64 and zero in bits 63 to 0. The CRC uses the
polynomial ``0x04C11DB7``, initial value ``0xFFFFFFFF``, no bit reflection and no final
inversion, and covers words 0 to 14 fed bit 95 first. The idle words, the trailer and slot 20
are not decoded as tracks. A track count above 20 is a framing error, which is handled like a
CRC error.

Track Word
----------

A track is a 64-bit word. Its fields are given below, with the resolution that sets each width.
The resolutions of the track finders are assumed (see Assumptions), so the widths carry about a
quarter of the assumed resolution in the least significant bit.

=========  ======  ======  =====================  ======================================
Field      Bits    Width   LSB                    Range and reason
=========  ======  ======  =====================  ======================================
kappa      63:50   14 s    2^-22 mm^-1            signed curvature q/R, \|R\| of 512 mm and more
phi0       49:37   13 u    2 pi / 8192            azimuth at the point of closest approach
tanl       36:25   12 s    2^-8                   tan lambda, +-8
z0         24:14   11 s    0.25 mm                +-256 mm
d0         13:3    11 s    2^-4 mm                signed transverse impact parameter, +-64 mm
quality    2:0     3 u     1                      track-finder quality class, 7 is best
=========  ======  ======  =====================  ======================================

The helix convention is the following. The direction at the point of closest approach is
``u = (cos phi0, sin phi0)`` and the normal is ``n = (-sin phi0, cos phi0)``. The point of closest
approach is ``d0 n``, and a track with positive kappa turns counter-clockwise seen from +z, so its
circle centre is ``(d0 + 1/kappa) n``. The transverse momentum is ``pT = 0.3 B / kappa`` with
B = 3.8 T, which is ``4781.5 / k`` GeV for a kappa field value ``k``. Along the track,
``z = z0 + s tanl`` where ``s`` is the transverse path length from the point of closest approach.

Timing Command Stream
---------------------

The command pair carries 40.08 Mb/s NRZ data synchronous to the crossing clock, high when idle.
A command is a start bit (low) followed by seven code bits, most significant bit first, eight
crossings in all. The board samples the stream on clk120, three samples a crossing, and decides
each bit on the sample in the middle of the bit, the phase being found from the first start bit
after a clk120 reset. The first command after that reset is decoded only when the line was high
for at least eight crossings from the end of the reset to its start bit, or when seven ones in a
row were decided before it. Later commands may follow each other without idle bits (Command
Decoder). The codes are listed below. The timing system's own format was not available to the
project, so this format is assumed.

======  ===========  ==========================================================
Code    Name         Action
======  ===========  ==========================================================
0x01    BC0          orbit marker, checked against the event phase and counted
0x02    RESYNC       loads the event phase and clears the local event number
0x03    EC0          clears the local event number only
other   unknown      counted, no action
======  ===========  ==========================================================

Output Link
-----------

The output link has three data lanes and a forwarded clock at 480 Mb/s, driven by ODDRX1F cells
on clk240. A 48-bit output word carries lane ``k`` in bits ``16k+15`` to ``16k``, bit 15 first in
time, so an event period holds 18 output words. The frame takes the first 11 words of the event
period and the remaining 7 words are idle, each lane sending ``0xF628``. The forwarded clock lane
sends ``1010`` patterns through the same ODDRX1F cells as the data, so the 240 MHz clock is edge
aligned with the data bits, its rising edge coinciding with the first bit of each pair. The
receiver centres its own sampling point, as for any edge-aligned source-synchronous link.

The words are ordered by when the data is ready, so the header, MET and flag words leave while
the vertex details are still being computed. The frame is listed below.

=====  ================================================================================
Word   Content
=====  ================================================================================
0      header
1      MET
2      error flags
3-8    vertex blocks 0 to 3, 72 bits each, vertex 0 in word 3 bits 47 to 0 and word 4
       bits 47 to 24, vertex 1 in word 4 bits 23 to 0 and word 5, and so on
9      second MET sum, zero in release 1
10     trailer with the CRC
=====  ================================================================================

The header word holds the fields below.

=======  ======  =========================================================
Field    Bits    Content
=======  ======  =========================================================
marker   47:40   ``0xBC``
event    39:16   local event number
mask     15:12   links masked for this event, bit ``l`` for link ``l``
version  11:8    frame format version, 1
ncand    7:2     candidates kept, 0 to 32
ovf      1       more than 32 candidates were found
zero     0       zero
=======  ======  =========================================================

The MET word holds the sums over prompt tracks of unmasked links. Its fields are below.

========  ======  =================  =========================================
Field     Bits    LSB                Content
========  ======  =================  =========================================
met       47:32   2^-3 GeV           magnitude, saturating at 0xFFFF
phi       31:19   2 pi / 8192        angle of the missing momentum vector
sumpt     18:3    0.5 GeV            scalar sum, saturating at 0xFFFF
zero      2:0                        zero
========  ======  =================  =========================================

The error flag word holds the fields below.

============  ======  ==========================================================
Field         Bits    Content
============  ======  ==========================================================
crc           47:44   link had a CRC or framing error, one bit a link
align         43:40   link not aligned or lost alignment during the frame
clock         39:36   forwarded clock stopped
window        35:32   frame missing or outside the acceptance window
evmismatch    31:28   header event number differs from the local event number
resync        27      event lies between a RESYNC and the return of every unmasked link
gridinvalid   26      event overlaps the grid clearing sweep after a clk80 reset
candovf       25      more than 32 candidates
votedrop      24      at least one vote entry was dropped by admission
dropcount     23:16   vote entries dropped in this event, saturating at 255
outside       15:8    intersections outside the grid, saturating at 255
orbit         7       BC0 seen at an unexpected event phase since the last frame
zero          6:0     zero
============  ======  ==========================================================

A vertex block is 72 bits. Its fields are below, with bit 71 the most significant bit of the
block.

==========  ======  =============  ======================================================
Field       Bits    LSB            Content
==========  ======  =============  ======================================================
valid       71      1              vertex present
x           70:64   1 mm           grid column, x = column - 64 mm at the bin's low edge
y           63:57   1 mm           grid row
z           56:46   0.25 mm        mean z of the votes in the peak bin, signed
count       45:36   1              votes in the peak bin
quality     35:28   1              best vote quality in the peak bin
nsum        27:16   1              votes in the 3 x 3 neighbourhood, saturating at 4095
track_a     15:9    1              link (bits 15:14) and slot (bits 13:9) of the first track
track_b     8:2     1              link and slot of the second track
zero        1:0     1              zero
==========  ======  =============  ======================================================

The two tracks of a vertex are the tracks of the best-quality vote in its peak bin, the earlier
vote in pair order winning a tie, with ``track_a`` the lower candidate number. A block without a
vertex is all zero.

The trailer word holds the CRC of words 0 to 9 in bits 47 to 16, with the same polynomial and
settings as the input CRC, and ``0xF00D`` in bits 15 to 0.
