Event Path
==========

Event Timing
------------

All event timing runs on clk120. The event phase counter counts clk120 cycles from 0 to 71, so
one event period is 72 clk120 cycles (24 crossings). It is loaded with the ``RESYNC_OFFSET``
register on the cycle on which a RESYNC command is decoded, and it is never loaded by BC0. The
local event number is cleared by RESYNC and by EC0 and is incremented on every wrap of the event
phase, the cycle of phase 71. A period ends on every wrap and on nothing else, and its event is
released on the second cycle after that wrap. A RESYNC decoded on phase 71 falls on a wrap, so
the period then ending keeps its number and the next period is event 0. When that RESYNC loads
phase 36 or more it moves the phase back, and the wrap on its decode cycle ends no period, so no
period shorter than the move is made. A RESYNC decoded on any other phase, or on phase 71 with
such a load, ends no period. The running period is renumbered 0 and ends at the next wrap on the
new phase, so no partial period is released on its own.

A RESYNC decoded on phase ``d`` with ``RESYNC_OFFSET`` ``k`` moves the phase by ``m = k - d - 1``
cycles, or when ``d`` is 71 by ``m = k`` for ``k`` below 36 and by ``m = k - 72`` otherwise, and it
is in phase when ``m`` is 0. The release of
event 0 then follows the release of the last period ended by the decode cycle by ``72 - m``
cycles, from 2 cycles for the largest move forward to 143 cycles for the largest move back, and
every later release follows 72 cycles after the one before. Every later step of an event, its
output frame included, is timed from its own release, so the events released before the RESYNC
leave at their fixed latency and the events after it follow the new phase. A release that comes
less than 44 cycles after the last sent one is not sent, one that comes less than 70 cycles after
the last taken one is not processed, and neither changes the work on the releases before it
(Releases and Their Use, Event Builder, Phase Moves). Because the
timing command stream is sampled on clk120 and the event phase lives on clk120, the event path
has no crossing from clk40, and every cycle named below is a fixed clk120 cycle of the event
phase.

The acceptance window of event ``E`` is the last six cycles of period ``E`` (phases 66 to 71,
two crossings). A link's frame is accepted for event ``E`` when its CRC verdict reaches clk120
inside that window, its CRC and framing are good, its lanes stayed aligned, its forwarded clock
ran, and its header event number equals ``E`` modulo 2^24. A link that fails any of these is
masked for event ``E``, and the reason is set in the error flag word. The four links are
released in lockstep at a fixed phase of period ``E+1``, so the cycle of every later step depends
on the event phase alone.

Because an orbit of 3,564 crossings holds 148.5 events, successive BC0 commands decode at event
phases that differ by 36 cycles (12 crossings), alternating from orbit to orbit. The BC0 check,
the orbit flag and the resync flag are given in Event Phase and Flags (Event Path Units).

Internal Records
----------------

The units exchange the fixed-format records below. Signed fields are two's complement, and the
least significant bit of each field is given.

The decoder turns each track into a candidate record, a prompt contribution, both or neither.
Tracks of a masked or disabled link are not decoded, so they are neither numbered as candidates,
counted in ``ncand`` and ``candovf``, paired, nor summed. The
candidate record is written into the candidate tables of all eight engines, so it holds every
per-track product that the engine needs and is exactly 144 bits (four 36-bit memory words). Its
fields are below, from bit 143 down.

=======  =======  =====  ===============  ====================================================
Field    Bits     Width  LSB              Content
=======  =======  =====  ===============  ====================================================
phi      143:131  13 u   2 pi / 8192      phi0
cosphi   130:118  13 s   2^-12            cos phi0, +1 saturates to 4095
sinphi   117:105  13 s   2^-12            sin phi0, +1 saturates to 4095
d0       104:94   11 s   2^-4 mm          d0
kappa    93:80    14 s   2^-22 mm^-1      kappa
e        79:68    12 s   2^-8 mm          kappa d0^2 / 2
z0       67:57    11 s   0.25 mm          z0
a        56:44    13 s   2^-9             tanl cos phi0
b        43:31    13 s   2^-9             tanl sin phi0
px       30:19    12 s   2^-3 GeV         pT cos phi0, saturating
py       18:7     12 s   2^-3 GeV         pT sin phi0, saturating
link     6:5      2 u                     input link
slot     4:0      5 u                     slot in the link frame
=======  =======  =====  ===============  ====================================================

Candidates are numbered by slot and then by link, so candidate numbers rise with the slot and,
within one slot, with the link number. The first 32 are kept and the candidate overflow flag is
set when there are more. A prompt track contributes its px, py and pT to the MET sums, and its
px and py are also added into one of 64 z0 bins of 8 mm, kept for the second MET sum.

The pair scheduler issues one row a clk120 cycle, 62 rows an event. Row ``r`` holds pairs
``8r`` to ``8r+7`` in column order, pair ``p`` being ``(i, j)`` with ``j(j-1)/2 <= p < j(j+1)/2``
and ``i = p - j(j-1)/2``, so pair ``8r+e`` goes to engine ``e``. A pair is valid when ``j`` is
below the number of kept candidates. Each engine receives the fields below for its pair.

=======  =====  ===============================================
Field    Width  Content
=======  =====  ===============================================
valid    1      pair present
i        5      lower candidate number
j        5      higher candidate number
table    1      candidate table half (event parity)
row      6      row number 0 to 61
=======  =====  ===============================================

An engine that finds an intersection inside the grid that passes the z check emits a vote, and
it stores a vote record for the vertex detail pass. The vote sent to admission and the stored
record hold the fields below.

==========  =====  ===============  ===============================================================
Field       Width  LSB              Content
==========  =====  ===============  ===============================================================
valid       1                       vote present
column      7      1 mm             grid column, x + 64 mm rounded down
gridrow     7      1 mm             grid row, y + 64 mm rounded down
quality     8      1                vote quality, 255 is best
z           11 s   0.25 mm          z of the intersection, mean of the two tracks
track_i     7                       link and slot of candidate i (record only)
track_j     7                       link and slot of candidate j (record only)
==========  =====  ===============  ===============================================================

The grid has 128 columns and 128 rows of 1 mm covering x and y from -64 mm to +64 mm. Bin
(column, gridrow) belongs to bank ``(column mod 4) + 4 (gridrow mod 4)`` at bank address
``32 (gridrow div 4) + (column div 4)``, so the nine bins of every 3 x 3 neighbourhood lie in nine
different banks. A bin holds a 10-bit vote count in bits 17 to 8 and the best vote quality in
bits 7 to 0. Admission sends each bank entries of the fields below.

==========  =====  ==========================================================
Field       Width  Content
==========  =====  ==========================================================
kind        1      0 for a vote entry, 1 for the end-of-event token
address     10     bank address
count       9      votes merged into the entry, 1 to 496
quality     8      best quality among the merged votes
copy        2      grid copy of the event (admitted events counted modulo 3 since the last
                   grid reset)
==========  =====  ==========================================================

Bins are ranked by a total order: a higher quality wins, then a higher count, then a lower grid
address ``128 gridrow + column``. The vertex efficiency run set quality ahead of count (Vertex
Efficiency). Each bank reports its top four bins under this order, with
count, quality and address. Clustering merges the 64 reports into 16 seeds and returns up to four
vertices, which the vertex detail pass completes with their mean z and tracks.
