Link Receiver
=============

One ``link_receiver`` serves each track-finder link. Its receive side runs on the link's own
rx_clk and turns the 24 bits that the gearing delivers each cycle into aligned lanes, 96-bit link
words, track slots and a CRC verdict. An elastic buffer carries the tracks and the verdict into
clk120, where the tracks go to the decoder as they arrive and the link is accepted or masked for
each event on a fixed cycle of the event phase. A link that fails is realigned on its own,
without touching the other links or the clk120 side.

Receive Path
------------

Gearing and Bit Order
~~~~~~~~~~~~~~~~~~~~~

``link_rx_phy`` samples each lane with IDDRX2F and presents four bits a lane on every rx_clk
cycle, with ``rx_bits[4k]`` (Q0) the earliest bit of lane ``k`` and ``rx_bits[4k+3]`` the latest.
The receiver reverses each nibble so that the earliest bit lands in the highest position, the
order of the lane word (bit 15 first). The parameter ``Q0_FIRST`` is cleared if the gearing ever
delivers Q3 first.

The DELAYF controls are brought out but held idle (``LOADN`` high, ``MOVE`` and ``DIRECTION``
low), so every lane keeps its fixed ``DEL_VALUE``. No eye centring is built. The bit period of
2.08 ns is then sampled at a fixed point, and a lane whose skew to the forwarded clock drifts
across a bit boundary loses alignment and is realigned.

Word Alignment
~~~~~~~~~~~~~~

Each lane keeps the last 19 bits received. Four comparators check the idle pattern ``0xF628``
at bit offsets 0 to 3 within the newest nibble on every cycle, and the cycle of a match within
the four-cycle word gives the other two bits of the offset. The 16 bit positions of a word are
therefore covered by four comparators. A 4-to-1 selector takes the nibble at the kept offset on
every cycle and shifts it into a 16-bit window, which holds the aligned word once four nibbles
have entered. The offset found in HUNT steers the selector on the cycle of the match already,
so the first word taken after it is whole. The lane states are listed below.

=======  ===================================================================================
State    Behaviour
=======  ===================================================================================
HUNT     The first match at any offset is taken as word 16 of a frame, and the offset is kept.
CHECK    Words are taken at the kept offset and counted modulo 18. Words 16 and 17 must be
         idle. When both have matched in two consecutive frames, the lane is locked.
LOCKED   Words 16 and 17 are still checked. Either one failing returns the lane to HUNT.
=======  ===================================================================================

A mismatch in CHECK also returns to HUNT, so a false first match (word 17, or data that happens
to equal the pattern) costs one frame. A lane locks within two frames of its first idle word.

Deskew
~~~~~~

Every lane writes word ``w`` into one of two stores selected by the parity of ``w``, where it
stays for eight cycles until word ``w + 2`` replaces it. The deskew unit counts a target word
from 0 to 17, remembers which lanes have delivered it, and also remembers which have already
delivered the next one. On the cycle after the last lane delivers the target, all six stores of
that parity are read into the 96-bit link word. The lanes may be skewed by up to one lane word
(16 bit periods, 33.3 ns) against each other. Assembly takes place at most five cycles after
the earliest lane delivered the word, which leaves three cycles before that lane overwrites it.

The target starts at word 0 whenever all lanes have just locked, so the first link word is a
header. Every lane carries the marker ``0xBC`` in that word, and the deframer checks it in each
lane, so a lane counted one word off is seen as a framing error. Once aligned, a link word is
due every four cycles. If none completes within seven cycles (80 cycles before the first
header), the skew exceeds the store and all lanes are sent back to HUNT.

Deframing
~~~~~~~~~

Words 0 to 17 of a frame are handled as listed below.

=======  ===================================================================================
Word     Action
=======  ===================================================================================
0        header fields captured and checked, CRC preset to ``0xFFFFFFFF``
1 to 14  slots emitted, one slot after an odd word and two after an even word, in slot order
15       CRC compared with bits 95 to 64, verdict written to the buffer
16, 17   idle, checked by the lanes only
=======  ===================================================================================

A header fails framing when any of the following holds. These are the rules of the model's link
check (``check_frame``), with the link number compared as the model's board does.

* a lane does not carry ``0xBC`` in bits 15 to 8,
* the format version (lane 0 bits 7 to 4) differs from 1,
* the link number (lane 0 bits 1 and 0) differs from the ``LINK`` parameter,
* the track count (lane 1 bits 4 to 0) exceeds 20,
* a zero field (lane 0 bits 3 and 2, lane 1 bits 7 to 5, lane 5 bits 7 to 0) is not zero.

A slot is written to the buffer only when its number is below the track count and the header
passed, so the decoder receives slots 0 to ``n - 1`` in order and never slot 20. The link word is
passed on in three 32-bit chunks, bit 95 first, on its strobe cycle and the two cycles after it.
Each chunk enters the low half of the buffer entry, and the low half moves into the high half on
every cycle, so the entry holds a whole track two chunks after the track starts. The cycles on
which the slots of words ``2m + 1`` and ``2m + 2`` are taken are listed below, and each slot taken
is written to the buffer on the next cycle.

==========  ==============================================  ===================================
Slot        Taken on                                        Track bits
==========  ==============================================  ===================================
``3m``      the cycle after the strobe of word ``2m + 1``   bits 95 to 32 of word ``2m + 1``
``3m + 1``  the strobe cycle of word ``2m + 2``             bits 31 to 0 of word ``2m + 1`` and
                                                            bits 95 to 64 of word ``2m + 2``
``3m + 2``  two cycles after the strobe of word ``2m + 2``  bits 63 to 0 of word ``2m + 2``
==========  ==============================================  ===================================

The CRC is computed over words 0 to 14 from the same chunks, one 32-bit step a cycle, with the
parameters of the input link format (these are the CRC-32/MPEG-2 parameters, whose check value
for the ASCII string ``123456789`` is ``0x0376E6E7``). The XOR taps of the step are computed from
the polynomial when the design is elaborated. Groups of four feedback bits that recur in several
remainder bits are formed once and shared, and elaboration stops unless the shared network
gives the taps. The preset of the header is applied inside its first step. The verdict is
written on the cycle after the trailer word, when the last chunk of word 14 has entered the
remainder. A trailer whose bits 63 to 0 are not zero counts as a CRC error.

When the link loses alignment between a header and its trailer, the frame is cut and a verdict
with the aborted bit is written instead, so every frame that reached the buffer is closed by
exactly one verdict.

Elastic Buffer
~~~~~~~~~~~~~~

The buffer is a ``cdc_fifo`` of 32 entries of 72 bits in two EBR, written on rx_clk and read on
clk120 (Clock-Domain Crossings). Its two entry kinds are listed below.

=========  ===========  ============================================================
Kind       Bits         Fields
=========  ===========  ============================================================
track      71:70 = 01   slot (69:65), spare (64), track word (63:0)
verdict    71:70 = 10   event number (63:40), track count (39:35), CRC error (34),
                        framing error (33), aborted (32), zero (31:0)
=========  ===========  ============================================================

The receive side writes at most one entry a cycle and 21 entries in each frame of 72 cycles. The
core side reads an entry on every cycle in which the buffer is not empty, and rx_clk and clk120
have the same frequency, so the level stays within the pointer synchronization delay of three to
four entries (the testbench saw at most one entry from the core side). A write into a full
buffer marks the frame's verdict with a framing error.

Core Side
---------

Tracks and Frame Close
~~~~~~~~~~~~~~~~~~~~~~

The EBR output is registered once before use. A track entry appears on ``track_valid``,
``track_slot`` and ``track_word`` in the cycle after, so decoding can start before the CRC
verdict. A verdict entry raises ``frame_end`` for one cycle with ``frame_good`` (CRC and framing
good, not aborted), ``frame_event`` and ``frame_count``, and the event phase of that cycle is
kept in ``arrival_phase``. All tracks between two ``frame_end`` pulses belong to one frame. The
first track of the next frame follows a ``frame_end`` by at least 12 cycles. The testbench
measured 98 ns (twelve cycles) from the last bit of a trailer on the latest lane to its
``frame_end``, without the IDDRX2F gearing.

Acceptance Window and Verdict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A verdict whose ``frame_end`` falls in event phases 66 to 71 (``WINDOW_OPEN`` to
``WINDOW_CLOSE``) is recorded as the link's frame for the event of that period. The decision is
taken from registers on ``period_end``, the first cycle after the period ends (phase 0 in normal
running, Event Phase and Flags). It is presented on ``verdict_valid``, ``verdict_accept`` and
``verdict_flags`` for one cycle on the next cycle, the release, for every event whatever the
state of the link. The header event number is compared with the local event number of phase 71.
The flags follow the error flag word of the output link, and their
rules are listed below. The clock and align conditions are sampled over the 72 cycles from one
decision to the next.

=====  ===========  =================================================================================
Bit    Flag         Set when
=====  ===========  =================================================================================
4      crc          the frame in the window had a CRC or framing error
3      align        the lanes were not all aligned or a realignment was active at some cycle of the
                    period, the frame in the window was aborted, or the link is still recovering
2      clock        the forwarded clock was missing at some cycle of the period
1      window       no frame ended in the window, or more than one did
0      evmismatch   the frame in the window was not aborted and its header names another event
=====  ===========  =================================================================================

A link is accepted for the event when no flag is set. A frame that would be accepted except for
recovery counts as a good frame.

The model allows a frame to be up to one link word (four cycles) late and never early. The
receiver matches that rule when the event phase is set so that a frame on time ends at phase
66 or 67, since the buffer crossing adds one cycle of uncertainty. A late frame then ends at
phase 70 or 71, and anything earlier or later falls outside the window. A lane slip is flagged
in the same event only when the loss of alignment, seen two to three cycles after the frame end,
still falls before the decision, which holds for frames on time.

Masking, Recovery and Realignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CRC, framing or event-number error masks only the event concerned. A loss of lane alignment,
a missing forwarded clock and every realignment put the link into recovery. A recovering link
stays masked with the align flag until it has shown ``unmask_frames`` good frames in a row, and
it is accepted from the next good frame on. Any event that is not good restarts the count. With
``unmask_frames`` at zero the first good frame is accepted.

A realignment holds the link's receive domain and its elastic buffer in reset. It is started by
the conditions below and lasts until 16 clk120 cycles after the last of them.

* ``realign_request`` is asserted for a cycle,
* the forwarded clock is missing (the realignment then lasts as long as the clock is missing),
* eight events in a row had no good frame. A frame that is whole, aligned and passes its CRC
  but names another event does not count toward the eight, because realigning cannot bring
  such a link back into step.

The receive domain reset is asserted asynchronously, so it takes effect while rx_clk is stopped,
and it is released on rx_clk. The buffer sides are reset together and the core side is held
until the receive side has left reset (Clock-Domain Crossings). The lanes then hunt again, and a
link realigned from a running clock is accepted again after about three events plus
``unmask_frames``. Three cycles after a realignment starts, ``frame_end`` is pulsed with
``frame_good`` low so that the decoder drops the tracks of a frame that will not be closed. The
clk120 side, the verdict cadence and the other links are not affected.

Forwarded Clock Monitor
~~~~~~~~~~~~~~~~~~~~~~~

A heartbeat flop (``heartbeat_cdc_src``) toggles every four rx_clk cycles and is reset only by
``rx_rst``, so a realignment does not stop it. The core side synchronizes it and declares the
clock missing after 16 clk120 cycles without a toggle (``clock_present`` low).

Resets
~~~~~~

The effect of each reset alone is listed below.

==================  ==========================================================================
Reset               Effect
==================  ==========================================================================
rx_rst              The receive domain and both sides of the buffer restart. The heartbeat
                    stops until the reset ends, so a reset longer than 16 cycles is also
                    seen as a missing clock. The link relocks and recovers, while the
                    clk120 side keeps presenting verdicts.
rst120              The core side, the buffer and the clock monitor restart, and a
                    realignment of 16 cycles restarts the receive domain as well. The link
                    recovers from the start.
realignment         As rx_rst, requested from clk120, with the heartbeat kept running.
==================  ==========================================================================

Interface
---------

The parameters of ``link_receiver`` are listed below.

==============  =======  ===================================================================
Parameter       Default  Function
==============  =======  ===================================================================
LINK            0        link number expected in the header
Q0_FIRST        1        ``rx_bits[4k]`` is the earliest bit of lane ``k``
WINDOW_OPEN     66       first event phase of the acceptance window
WINDOW_CLOSE    71       last event phase of the acceptance window
==============  =======  ===================================================================

The ports are listed below. Ports above ``clk120`` belong to the receive domain.

================  =========  =====  =============================================================
Port              Direction  Width  Function
================  =========  =====  =============================================================
rx_clk            in         1      CLKDIVF output of the link's forwarded clock, 120.24 MHz
rx_rst            in         1      receive domain reset, asynchronous
rx_bits           in         24     four bits a lane each cycle, ``rx_bits[4k]`` earliest
delay_loadn       out        6      DELAYF ``LOADN`` of each lane, held high
delay_move        out        6      DELAYF ``MOVE``, held low
delay_direction   out        6      DELAYF ``DIRECTION``, held low
delay_limit       in         6      DELAYF ``CFLAG``, not used
clk120            in         1      core clock
rst120            in         1      core domain reset, asynchronous
event_phase       in         7      event phase, 0 to 71
event_number      in         24     local event number
period_end        in         1      first cycle after a period ends, the decision cycle
unmask_frames     in         8      good frames shown before a recovering link is accepted
realign_request   in         1      single-cycle request to realign the link
track_valid       out        1      a track is presented
track_slot        out        5      its slot, 0 to 19
track_word        out        64     the track as received
frame_end         out        1      the current frame is closed
frame_good        out        1      the closed frame had good CRC and framing
frame_event       out        24     header event number of the closed frame
frame_count       out        5      header track count of the closed frame
arrival_phase     out        7      event phase of the last ``frame_end`` from a verdict
verdict_valid     out        1      one cycle on the release, the cycle after ``period_end``
verdict_accept    out        1      link accepted for the event that just ended
verdict_flags     out        5      crc, align, clock, window, evmismatch (bits 4 to 0)
link_aligned      out        1      all lanes locked and deskewed
lanes_locked      out        6      lock state of each lane
clock_present     out        1      forwarded clock toggling
recovering        out        1      link in recovery
buffer_level      out        6      elastic buffer level seen from clk120
================  =========  =====  =============================================================

The status outputs are synchronized from the receive domain bit by bit and can be up to three
cycles late.

Resources and Timing
--------------------

One receiver synthesizes to 1,102 LUT4, 59 carry cells, 1,123 flip-flops and 2 EBR, which
nextpnr packs into 1,298 logic cells. The requirement estimates 1,400 LUTs and 2 RAMs a link, and
the receiver takes 1,220 LUTs with two for each carry cell, so it is within its share. Placed and
routed alone, it reaches 179 MHz on rx_clk and 172 to 178 MHz on clk120 over two seeds, which
keeps both at least a third above the 120.24 MHz that they run at. The figures of each run are
kept in the run records.
