Clock-Domain Crossings
======================

Every signal that passes between two clock domains goes through one of the modules of
``rtl/cdc``. nextpnr neither times paths between domains nor honours false-path constraints, so
each crossing is built to be correct for any phase and frequency relation of its two clocks, and
its routed delays are checked against the bounds of this section after place and route.

Modules
-------

The library holds the modules below.

==================  ===========================================================================
Module              Function
==================  ===========================================================================
cdc_sync            two flop stages for a level, or for a bus that changes one bit at a time
cdc_pulse           single-cycle pulse carried as a toggle and re-formed by an edge detector
cdc_reset           reset bridge with asynchronous assertion and synchronous release
cdc_reset_pair      joint reset of the two sides of one crossing
cdc_fifo            asynchronous FIFO with Gray-coded pointers and a joint reset
==================  ===========================================================================

Every flop that launches a crossing is named ``*_cdc_src`` and every first capture flop
``*_sync0``, followed by ``*_sync1``. A flop that feeds a synchronizer drives it directly, with no
logic between the two, and the user of ``cdc_sync`` must name its source flop the same way. The
routed-delay check finds the crossings by the names of the driving and capturing cells. Net names
are not reliable for this, because yosys may name a pointer net after a LUT input that the same
net also feeds. Synthesis can rename a flop in the same way, which happens mostly to capture flops
behind a handshake, so the check selects the bound by the driving cell wherever it can.

Level Synchronizer
------------------

``cdc_sync`` samples its input with two flops of the destination clock. Its bits are captured
independently, so a bus may be passed only when at most one bit changes at a time. The ports are
listed below.

==========  =========  =====  ================================================================
Port        Direction  Width  Function
==========  =========  =====  ================================================================
clk         in         1      destination clock
rst         in         1      destination reset, asynchronous, loads ``RESET_VALUE``
async_in    in         WIDTH  level from a ``*_cdc_src`` flop of the source domain
sync_out    out        WIDTH  level after two destination edges
==========  =========  =====  ================================================================

Pulse Crossing
--------------

``cdc_pulse`` inverts a toggle flop (``toggle_cdc_src``) on every source pulse. The destination
synchronizes the toggle and registers one pulse for each change, two to three destination cycles
after the source pulse. Two source pulses must be at least three destination cycles apart, since
two toggles inside one sampling interval cancel. Both sides must be reset together, because a
toggle left high on one side alone gives a false pulse, and the module is therefore reset through
``cdc_reset_pair``. The ports are listed below.

==========  =========  ================================================================
Port        Direction  Function
==========  =========  ================================================================
src_clk     in         source clock
src_rst     in         source side reset of the pair
src_pulse   in         single-cycle pulse in the source domain
dst_clk     in         destination clock
dst_rst     in         destination side reset of the pair
dst_pulse   out        single-cycle pulse in the destination domain, registered
==========  =========  ================================================================

Reset Bridge and Joint Reset
----------------------------

``cdc_reset`` presets two flops (``hold_sync0`` and ``hold_sync1``) asynchronously while its input
is high and shifts a zero through them on the clock. Its output is asserted without a clock and
released on the second clock edge after the input falls. Every domain reset of the image is
formed by one such bridge.

A reset of either side of a crossing resets both halves and holds both until both have left
reset. ``cdc_reset_pair`` implements this rule as follows.

#. Each side has two bridges, one preset by its own request and one by the far request, and it
   is held while either is set. Both halves therefore enter reset at once, even when one clock
   has stopped, and no gate joins the two domains ahead of a preset.
#. Each side leaves its hold two of its own edges after both requests have fallen, and then sets
   a running flag (``a_running_cdc_src``, ``b_running_cdc_src``). The flag is cleared
   asynchronously by the hold.
#. Each side synchronizes the far running flag. Its output reset (``a_rst``, ``b_rst``) falls only
   when its own hold has ended and the far flag has been seen, so neither port opens before the
   far half has left reset.

Each output reset falls three edges of the far clock and three of its own after both requests
have fallen, give or take one edge for the synchronizers. A side whose clock is stopped stays in its
hold, and the far side is held with it until that clock returns. A request that arrives during the
release presets both holds again and restarts the sequence.

Asynchronous FIFO
-----------------

``cdc_fifo`` keeps its write and read pointers as Gray-coded registers (``wr_gray_cdc_src`` and
``rd_gray_cdc_src``) that are ``DEPTH_LOG2 + 1`` bits wide and step by at most one count a source
cycle. Each side synchronizes the far pointer with ``cdc_sync`` and converts it to binary for its
flag and level. The storage is inferred, with a write on the write clock and a registered read on
the read clock, so ``rd_data`` holds the word one cycle after a read is accepted. ``RAM_STYLE``
selects ``"block"`` (EBR), ``"distributed"`` (LUT RAM) or ``"auto"`` (left to yosys), and
``DEPTH_LOG2`` must be 2 or more. The ports are listed below.

==========  =========  ============  =====================================================
Port        Direction  Width         Function
==========  =========  ============  =====================================================
wr_clk      in         1             write clock
wr_rst      in         1             write domain reset request
wr_en       in         1             write request, accepted when ``wr_full`` is low
wr_data     in         WIDTH         word to write
wr_full     out        1             no space, or either side in reset
wr_level    out        DEPTH_LOG2+1  words stored as seen from the write side
rd_clk      in         1             read clock
rd_rst      in         1             read domain reset request
rd_en       in         1             read request, accepted when ``rd_empty`` is low
rd_data     out        WIDTH         word read, valid on the cycle after the read
rd_empty    out        1             no word, or either side in reset
rd_level    out        DEPTH_LOG2+1  words stored as seen from the read side
==========  =========  ============  =====================================================

The two requests drive an internal ``cdc_reset_pair``. A reset of either side empties the FIFO,
clears both pointers and forces ``wr_full`` and ``rd_empty`` high until both sides have left
reset, so no port accepts a transfer while the logic behind it is in reset. The first cycle
after ``wr_full`` falls accepts a write. A word written before the reset is never read after it.
The levels are conservative, since each side sees the far pointer two to three cycles late.

Routed-Delay Bounds
-------------------

The delay of a crossing net is measured from the clock pin of the source flop to the data pin of
the capture flop, and so includes clock-to-output. ``Ts`` is the source period and ``Td`` the
destination period, each taken from the frequency of its domain in the sign-off clock table
(Timing Sign-Off). The routed-delay check gives every crossing net the bound of the first row below
that matches its driving cell, capture cell and capture pin.

==============================  =============================  ============================  ============
Crossing                        Driver                         Capture                       Bound
==============================  =============================  ============================  ============
Reset request into a bridge     any                            LSR pin of ``hold_sync0`` or  none
                                                               ``hold_sync1``
Gearing reset of a link lane    ``link_phy_reset``             LSR pin of an IDDRX2F         none
Gray pointer bit                ``*_gray_cdc_src``             ``*_sync0``                   min(Ts, Td)
Running flag of a reset pair    ``*_running_cdc_src``          ``a_watch`` or ``b_watch``    Td
Single-bit level or toggle      ``*_cdc_src``                  a single-bit synchronizer     Td
Word held by a handshake        ``settings_cdc_src``,          its capture flop              min(Ts, Td)
                                ``command_cdc_src``,
                                ``response_cdc_src``,
                                ``realign_cdc_src``,
                                ``word_hold_cdc_src``
Multi-bit ``cdc_sync`` bus      ``*_cdc_src``                  any other ``*_sync0``         min(Ts, Td)
FIFO storage in LUT RAM         write clock through the RAM    ``rd_data``                   2 Td
Pin or clock cell control       fabric, or an input pad        a listed pad or port          pin
==============================  =============================  ============================  ============

The single-bit synchronizers are the ``toggle_sync`` of every ``cdc_pulse``, the
``toggle_sync0`` flop of the output link, and the ``cdc_sync`` instances ``request_sync``,
``acknowledge_sync``, ``answer_sync``, ``heartbeat_sync``, ``done_sync``, ``arm_sync``,
``grid_ready_sync``, ``active_sync``, ``error_sync`` and ``grid_error_sync``. Every other
synchronizer is held to the bound of a bus, so the pointer synchronizers of ``cdc_fifo``
(``rd_pointer_sync`` and ``wr_pointer_sync``) are held to min(Ts, Td) by their capture flops as
well as by their drivers. Synthesis names some bridge flops after the hold gate that they feed
(``*_hold_LUT4_*``, ``rx_reset_any_LUT4_*``), and the check takes these names as bridge flops too.
A crossing that matches no row fails the check.

nextpnr gives a net between the fabric and a pad, or a control of a clock cell, an unclocked end.
The check takes such a net only by the last row, which lists the pads and ports below, and fails
any other unclocked net. Each one is listed in the summary of the check with its reason. These
nets are not bounded by the check, and the I/O Timing budgets do not yet cover them.

=====================================================  ==============================================
Pad or port                                            Reason
=====================================================  ==============================================
``ttc_cmd_p`` (in)                                     two-flop synchronizer on clk120
``flash_miso``, ``mdio`` (in)                          sampled in steps of several mac_clk cycles
``mdc``, ``mdio``, ``flash_cs_n``, ``flash_mosi``      change in steps of several mac_clk cycles
USRMCLK ``PADDO`` and ``PADDT`` (flash clock)          changes in steps of several mac_clk cycles
``phy_reset_n``, ``led[0:3]``                          static levels, not timed
CLKDIVF ``RST``, ECLKSYNCB ``STOP``, core PLL ``RST``  changed only in the osc_clk start-up sequence
=====================================================  ==============================================

The bound for a Gray pointer holds every bit to the shorter of the two periods. A bound of ``Td``
alone is too loose when the source is faster: with a delay above ``Ts``, a bit may still be in
flight when the next pointer step starts, two bits may change within one capture, and the
destination can see a code that is neither the old nor the new pointer. Below ``Ts`` the bits of
one step arrive before the next step leaves, and below ``Td`` the new value is seen by the second
edge after it was launched. A multi-bit ``cdc_sync`` bus is legal only as a code that changes one
bit at a time, so it takes the same bound, and so does a word held by a handshake, which is
captured in one stage after its toggle has passed two flops. A single bit has no code to break,
so only the destination period matters. Data read from LUT RAM is captured at the earliest two destination edges after the
pointer that announces it, which gives the bound of ``2 Td``, while EBR has registered ports on
both clocks and needs no bound. nextpnr 0.11.1 does not time a path from the write clock through
LUT RAM (an out-of-context ``cdc_fifo`` with LUT RAM storage reported no such net), so the ``2 Td``
bound is not checked on the routed design. A reset request is asserted without a
clock and its release is resolved by the two bridge flops, so its delay is free. The gearing reset
is released while ``eclk_stop`` holds the edge clock, and with it rx_clk, so no capture edge comes
near its release.

The net from ``*_sync0`` to ``*_sync1`` lies inside the destination domain and is timed by
nextpnr as an ordinary path. Its slack is the settling time left for a metastable capture.
