=================================
Board Image Ports and Registers
=================================

.. sectnum::

This document gives what is seen at the ports and registers of the board image, fully enough to
verify the image from outside. The formats of the input links, the timing command stream and the
output link are given in the specification (Link Formats), and the register protocol in the
specification (Register Protocol).

Ports
=====

The ports are listed below with their I/O standard. The sites are in the specification (Pins and
Banks) and in ``constraints/l1vtx.lpf``.

====================  =====  =====  ==========  ==================================================
Port                  Dir    Width  Standard    Function
====================  =====  =====  ==========  ==================================================
ttc_clk_p             in     1      LVDS        crossing clock, 40.08 MHz at most
ttc_cmd_p             in     1      LVDS        timing command stream, 40.08 Mb/s
link0_clk_p ...       in     1      LVDS        forwarded clock of input link 0 to 3, 240.48 MHz
link3_clk_p
link0_data_p ...      in     6      LVDS        data lanes of input link 0 to 3, 480.96 Mb/s
link3_data_p
out_clk_p             out    1      LVDS        forwarded clock of the output link
out_data_p            out    3      LVDS        data lanes of the output link
osc_clk               in     1      LVCMOS33    25 MHz board oscillator
rgmii_rxc             in     1      LVCMOS33    RGMII receive clock, 125 MHz
rgmii_rx_ctl          in     1      LVCMOS33    RGMII receive control
rgmii_rxd             in     4      LVCMOS33    RGMII receive data
rgmii_txc             out    1      LVCMOS33    RGMII transmit clock
rgmii_tx_ctl          out    1      LVCMOS33    RGMII transmit control
rgmii_txd             out    4      LVCMOS33    RGMII transmit data
mdc                   out    1      LVCMOS33    MDIO clock
mdio                  inout  1      LVCMOS33    MDIO data
phy_reset_n           out    1      LVCMOS33    PHY reset, low active
phy_int_n             in     1      LVCMOS33    PHY interrupt, low active
led                   out    4      LVCMOS33    status LEDs (core PLL locked, top PLL locked,
                                                 output link active, error seen)
flash_cs_n            out    1      LVCMOS33    configuration flash select
flash_mosi            out    1      LVCMOS33    configuration flash data in
flash_miso            in     1      LVCMOS33    configuration flash data out
flash_wp_n            out    1      LVCMOS33    configuration flash write protect, held high
flash_hold_n          out    1      LVCMOS33    configuration flash hold, held high
====================  =====  =====  ==========  ==================================================

The flash clock is driven through the USRMCLK primitive onto the configuration clock pin, so it
has no port.

Output Behaviour
================

While the clk240 domain is in reset, the ODDRX1F reset holds every data lane and the forwarded
clock low. This includes the power-up hold, which lasts until the core PLL is locked and at least
1,024 osc_clk cycles have passed, and a clk240 reset requested through DOMAIN_RESET holds them
for about 650 ns. From the end of that reset the link sends the forwarded clock and idle words
until the first frame, which follows once the event path has left reset and a RESYNC has been
decoded. From then on it sends one frame for every event, a fixed time after the event's
release, so the frames follow one another every event period on a fixed event phase. A frame
whose event was affected by a link fault, a resync or a grid reset carries the matching flags
(Link Formats, error flag word). The latency from the last input word of an event to the last
output word of its frame is a constant given in the specification (Latency), the same for every
event whatever its track count.

A RESYNC that moves the event phase leaves the frames of the events released before it at their
own times, and the frames of later events follow the new phase, so one interval between frame
starts differs from an event period. When that interval would be shorter than one frame (44
clk120 cycles, 366 ns), the earlier frame is sent whole and on time, and the later one, which
belongs to event 0, the first event on the new phase, is not sent. No frame is ever delayed, and
the frames of the events released before the RESYNC are complete whatever the offset and the
phase the RESYNC is decoded on. The
missing frame is not counted in EVENTS and nothing in the next frame marks it. That frame carries
the resync flag by the rule of the specification (Event Builder, Phase Moves). When the interval
is 44 to 69 cycles, the later frame is sent on time with its header and link fields and zero in
every other field.

A lost frame lights the error LED and is counted in FRAMES_LOST, which adds one for every event
whose frame is not sent or is sent with a part of it missing (zero in its place).

Registers
=========

Registers are 32 bits wide at byte addresses that are multiples of four. Unused bits read as
zero and are ignored on write. An address that is not listed is answered with ``BUS_ERROR``.

A write to an event-path setting (RESYNC_OFFSET, LINK_ENABLE, UNMASK_FRAMES, CAND_CUTS,
PROMPT_CUTS, PROMPT_Z0 or ENGINE_SETTINGS) whose answer has left the board by the end of event
period ``P`` is used by event ``P + 1`` and every later event, and by every RESYNC decoded after
event phase 1 of period ``P + 1``. Event period ``P`` is the period that ends with the acceptance
window of event ``P``. Every event uses one value of each setting for all of its work, so an
event before ``P + 1`` uses either the old or the new value.

The register map is listed below. Reset values of the event-path settings are given where the
settings are defined in the specification (Track Decoder, Pair Engine Arithmetic).

============  ========================  ======  =======  ==========================================
Address       Name                      Access  Domain   Content
============  ========================  ======  =======  ==========================================
0x0000_0000   BOARD_ID                  R       mac_clk  0x4C31_5654
0x0000_0004   FIRMWARE_VERSION          R       mac_clk  major (bits 31:16), minor (bits 15:0)
0x0000_0008   STATUS                    R       mac_clk  bit 0 core PLL locked, bit 1 top PLL
                                                         locked, bits 11:2 domains in reset in
                                                         the order of DOMAIN_RESET
0x0000_000C   CORE_LOCK_LOSSES          R/C     mac_clk  core PLL losses of lock since the last
                                                         clear, bits 15:0, read as a 16-bit count
                                                         since configuration less its value at
                                                         the clear. That count stops at 65,535 and
                                                         is kept through every reset.
0x0000_0010   TOP_LOCK_LOSSES           R/C     mac_clk  top PLL losses of lock, as
                                                         CORE_LOCK_LOSSES
0x0000_0014   DOMAIN_RESET              W       mac_clk  write one to reset a domain alone: bit 0
                                                         clk120, 1 clk80, 2 clk240, 3 clk40, 7:4
                                                         rx_clk 3 to 0, 8 mac_clk, 9 phy_rx_clk
0x0000_0018   SESSION                   R       mac_clk  open session number, 0 when closed
0x0000_0020   MDIO_COMMAND              R/W     mac_clk  operation, PHY address, register, start
0x0000_0024   MDIO_DATA                 R/W     mac_clk  data written or read
0x0000_0030   FLASH_COMMAND             R/W     mac_clk  SPI opcode, length, start, busy
0x0000_0034   FLASH_ADDRESS             R/W     mac_clk  flash byte address
0x0000_0038   FLASH_DATA                R/W     mac_clk  data window of 4 bytes
0x0001_0000   RESYNC_OFFSET             R/W     clk120   event phase loaded by RESYNC (bits 6:0),
                                                         a value of 72 or more is taken modulo 72,
                                                         reset 0. BC0 is checked only with an
                                                         offset of the form 3n + 1, and with any
                                                         other offset every BC0 is counted in
                                                         BC0_ERRORS.
0x0001_0004   LINK_ENABLE               R/W     clk120   links taken into the event, reset 0xF
0x0001_0008   LINK_REALIGN              W       clk120   write one to realign a link alone
0x0001_000C   UNMASK_FRAMES             R/W     clk120   good frames before a link is unmasked
                                                         (bits 7:0), reset 8
0x0001_0010   CAND_CUTS                 R/W     clk120   CAND_QUALITY_MIN (bits 30:28),
                                                         CAND_D0_MIN (25:16), CAND_KAPPA_MAX (12:0)
0x0001_0014   PROMPT_CUTS               R/W     clk120   PROMPT_QUALITY_MIN (30:28),
                                                         PROMPT_D0_MAX (25:16),
                                                         PROMPT_KAPPA_MAX (12:0)
0x0001_0018   PROMPT_Z0                 R/W     clk120   PROMPT_Z0_MAX (9:0)
0x0001_001C   ENGINE_SETTINGS           R/W     clk120   Z_WINDOW (23:16), MIN_DPHI (10:0),
                                                         a MIN_DPHI below 41 is stored as 41
0x0002_0000   EVENTS                    R/C     clk40    frames sent
0x0002_0010   CRC_ERRORS[l]             R/C     clk40    per link, at 0x0002_0010 + 4 l
0x0002_0020   ALIGN_LOSSES[l]           R/C     clk40    per link
0x0002_0030   CLOCK_LOSSES[l]           R/C     clk40    per link
0x0002_0040   WINDOW_MISSES[l]          R/C     clk40    per link
0x0002_0050   EVENT_MISMATCHES[l]       R/C     clk40    per link
0x0002_0060   BC0_ERRORS                R/C     clk40    BC0 at an unexpected event phase
0x0002_0064   UNKNOWN_COMMANDS          R/C     clk40    command codes without an action
0x0002_0068   VOTE_DROPS                R/C     clk40    vote entries dropped by admission, the
                                                         sum of each event's ``dropcount``
0x0002_006C   CANDIDATE_OVERFLOWS       R/C     clk40    events with more than 32 candidates
0x0002_0070   GRID_INVALID_EVENTS       R/C     clk40    events flagged grid-invalid
0x0002_0074   FRAMES_LOST               R/C     clk40    events whose frame is not sent or is sent
                                                         with a part missing (Output Behaviour)
0x0010_0000   SPY_CONTROL               R/W     clk120   bit 4 arms the output spy (write) or shows
                                                         a capture in progress (read), bit 12 is
                                                         set from the end of a capture until the
                                                         next arm, bits 3:0 (link spies, not
                                                         built) read zero
0x0011_0000   SPY_LINK[l]               R       clk120   reserved for the input frame spy of link
                                                         l, not built in release 1, so every read
                                                         is answered with ``BUS_ERROR``
0x0012_0000   SPY_OUTPUT                R       clk120   captured output frame, 11 words of 48 bits
                                                         as 22 registers
============  ========================  ======  =======  ==========================================

Access R/C is a counter that is cleared by a write of any value. The clk40 counters are 32 bits
wide and saturate at their maximum, and a clk40 reset clears them. The fields of SPY_CONTROL are
given in the specification (Management Unit).
The clk40 registers sit behind the register bridge, which answers at once with ``BUS_ERROR``
when the crossing clock is absent or clk40 is in reset.

Requests That Meet
==================

Where two requests can meet on one address or resource, the outcome is given below.

=======================================  ===================================================
Case                                     Outcome
=======================================  ===================================================
two votes to one bin in one row or in    order free: the bin gets the sum of the counts and
consecutive rows                         the best quality, whatever the order (forwarding in
                                         the bank read-modify-write)
write to a counter in the cycle of an    the counter is cleared and the increment of that
increment                                cycle is kept, so it reads 1 (VOTE_DROPS reads the
                                         dropcount of that event)
read of a spy buffer while its capture   answered with ``BUS_ERROR``, no data
is armed and not done
write to an event-path setting during    the event uses one value of the setting for all of
an event                                 its work, the old or the new one (Registers)
register request in flight when its      clk40 register: answered with ``BUS_ERROR``;
domain is reset                          mac_clk reset: the session is closed and the retry is
                                         refused (Register Protocol)
request to reset mac_clk itself          executed and answered before the reset takes effect
two domain resets together               union of their effects; the crossings between the two
                                         domains are released only when both have left reset
RESYNC during a frame                    the frame in flight is sent whole, and so are the
                                         frames of the events released before the RESYNC, at
                                         their own times (Output Behaviour); the event phase is
                                         reloaded, the first event released after the RESYNC
                                         keeps the resync flag state from before it, and later
                                         events are flagged until every enabled link is
                                         accepted, so with every enabled link accepted no frame
                                         carries the flag (specification, Event Phase and
                                         Flags)
LINK_REALIGN of a link while its frame   that link is masked with the align reason for the
is being received                        event, the other links are not affected
=======================================  ===================================================
