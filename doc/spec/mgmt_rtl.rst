Management Unit
===============

The management unit runs on mac_clk, except for the receive half of the MAC on phy_rx_clk, the
lock-loss counts on osc_clk, the event-path settings and the spy capture on clk120, and the event
counters on clk40. Frames enter through ``rgmii_phy`` and a receive FIFO, the stack turns a UDP
request into a 20-byte payload, and the register protocol engine executes it on the register bus
and hands a 16-byte answer back to the stack. ``mgmt_top`` holds the I/O cells and ``mgmt_core``,
which contains the rest and is the block that is implemented out of context.

The modules are listed below.

=================  ===========================================================================
Module             Function
=================  ===========================================================================
mgmt_top           ``rgmii_phy``, ``mdio_pad``, ``flash_clock`` and ``mgmt_core``
mgmt_core          mac_clk reset bridge, PHY reset, MAC, stack, engine and registers
mgmt_mac           RGMII receive and transmit framing, receive FIFO
mgmt_udp           Ethernet II, ARP, IPv4 and UDP parsing and frame building
regproto_engine    register protocol engine (Register Protocol)
mgmt_regs          register map, register bus slave, domain reset pulses, lock-loss counts
mgmt_settings      clk120 settings shadow and handshake
mgmt_counters      clk40 counters, increment crossings and the clk40 register bridge
mgmt_spy           output frame spy buffer
mgmt_mdio          clause 22 MDIO master
mgmt_flash         SPI NOR flash master
=================  ===========================================================================

Board Addresses
---------------

The board's MAC and IPv4 addresses are parameters of ``mgmt_top``. Their reset values below are
assumed and are to be set for each board.

================  ====================  ======================================================
Parameter         Reset value           Meaning
================  ====================  ======================================================
BOARD_MAC         02:4C:31:56:00:01     locally administered unicast address
BOARD_IP          192.168.1.100         IPv4 address answered by ARP and UDP
FIRMWARE_VERSION  0x0001_0000           FIRMWARE_VERSION register, version 1.0
PHY_RESET_LOG2    21                    ``phy_reset_n`` is held low for 2^21 mac_clk cycles
================  ====================  ======================================================

MAC
---

The receive side takes one byte each phy_rx_clk cycle from ``rgmii_phy`` (RX_DV from the rising
edge, RX_DV xor RX_ER from the falling edge). A frame starts with 0x55 and must reach the SFD
(0xD5) through 0x55 bytes only. Every byte after the SFD is written into the receive FIFO, FCS
included, and the frame is closed by one end entry that carries its verdict. A frame is good when
the CRC residue is 0xDEBB_20E3, no byte had RX_ER, it holds 64 to 1,522 bytes with FCS and none
of its bytes was refused by a full FIFO. A frame that meets a full FIFO loses its tail and gets a
bad verdict. Its end entry waits for space, and every frame that starts meanwhile is not written.

The FIFO is a ``cdc_fifo`` of 16 entries of 10 bits (byte, end flag, good flag). The depth is
kept small because the FIFO converts its Gray pointers to binary on every cycle, and 64 entries
already limited phy_rx_clk to 161 MHz. The stack drains one byte a cycle and stops only while its
request or ARP slot is occupied, so a frame is lost only when the next one arrives during such a
stop. The read side keeps a three-entry buffer in front of the stack, so that the FIFO read
depends on registered levels only while one byte a cycle flows.

A phy_rx_clk reset empties both sides of the FIFO through its joint reset, while the stack may
already hold the head of the frame that was cut. The receive side therefore leaves reset with a
pending end entry that carries a bad verdict. The entry is written in the first cycle in which the
FIFO accepts a write and closes the cut frame on mac_clk, so the stack drops it. It has no effect
when no frame is open on mac_clk. As with any pending end entry, a frame that starts before it is
written is not written.

The transmit side sends 7 bytes of 0x55 and the SFD, the bytes of the stack without gaps, zero
padding up to 60 bytes, the FCS and a gap of 12 byte times. ``tx_frame_end`` is asserted for one
cycle in the first cycle of the gap, after the last FCS byte has been launched.

Stack
-----

The stack checks every received frame while its bytes pass and acts only on the end entry with a
good verdict. A frame is taken as a request when it meets all of the rules below, and every
other frame is dropped without an answer.

* The destination is the board's MAC address.
* The EtherType is 0x0800 and the IPv4 header is 0x45 (no options), the total length is 48, the
  MF bit and the fragment offset are zero and the protocol is 17.
* The header checksum is correct and the destination is the board's IPv4 address.
* The UDP destination port is 50000 and the UDP length is 28, so the payload is 20 bytes.

Bytes that follow the UDP datagram in the Ethernet frame, such as padding, are ignored. The UDP
checksum is not checked. An ARP request (operation 1, Ethernet and IPv4 address sizes)
for the board's IPv4 address, sent to the board or to the broadcast address, is answered with an
ARP reply to the sender's hardware address. ICMP is not answered.

An answer is sent to the source MAC, IPv4 address and UDP port of its request from port 50000.
The fields that the stack chooses are listed below. The answer takes 58 bytes and is padded to
60, so it leaves as a minimum-size frame.

====================  ==========  ============================================================
Field                 Value       Note
====================  ==========  ============================================================
IPv4 identification   0x0000      every answer fits one frame
IPv4 flags            0x4000      don't fragment
IPv4 TTL              64
UDP checksum          0x0000      not computed, legal over IPv4
====================  ==========  ============================================================

The stack holds one parsed request for the engine and one ARP reply. The checks and capture windows
of each byte are decoded from a count that runs one byte ahead, so they are registered before the
byte arrives. A failed check is registered and clears its flag in the next cycle, and the flags are
combined into one registered flag for ARP and one for UDP a cycle after that. The length condition
joins that flag directly in the cycle its last byte is taken, because the end entry of a shortest
request can follow that byte at once. The verdict on the end entry is formed from that flag and the
good bit, and it is registered, so the slot is loaded in the next cycle, in which it already counts
as occupied. While either slot is occupied and a frame of its kind ends, the stack stops reading
the FIFO. The frame builder sums the IPv4 checksum in three cycles and then sends the frame through
a byte multiplexer on its held peer fields, one byte ahead of the MAC. The multiplexer is split by
eight lane registers, each holding the next byte of its group of eight, and the lanes pick that
byte with a one-hot position. The builder takes the next frame only after ``tx_frame_end`` of the
last one. ARP replies go ahead of answers. ``answer_busy`` is high from the hand-over of an answer
until its ``tx_frame_end``.

Engine Pipeline
---------------

The engine follows the Register Protocol section stage by stage. The request slot of the stack is
the RX stage and is emptied when LK takes the request. LK compares the request against the tables
and picks the row of the replay rule. The compares against the tables are registered every cycle,
and LK issues only when EX and WB are empty, no self reset is pending and neither its request nor
the tables changed in the cycle before, so the registered compares always belong to the request and
the current tables. LK registers the row. The request stays in the LK register while it is in EX,
so LK takes the next one when EX finishes. EX drives the register bus for an executed request,
reads the stored answer for a replay or forms the next session number for a HELLO, and builds the
answer. WB writes the session, owner, valid bit and stored answer, and TX holds the answer until
the stack takes it. The stored sequence is the sequence field of the stored answer, and the session
written by a HELLO is the session field of its answer. Without bus wait a request that writes the
tables leaves LK every four cycles, and an access to a local register spends four cycles in EX.

The session register has a configuration value of zero and no reset. Every other table is cleared
by a mac_clk reset. An unknown opcode is any opcode other than 0x01 to 0x04.

A self reset is detected in EX from ``bus_self_reset``, which the register slave asserts with
``bus_ready`` for an error-free write whose merged value sets bit 8 of DOMAIN_RESET. The engine
then holds LK closed and raises ``self_reset`` for one cycle when EX, WB and TX are empty and
``answer_busy`` is low, or 4,095 cycles after EX, whichever is first. ``mgmt_regs`` sends that
pulse through ``cdc_pulse`` to osc_clk in place of the mac_clk bit of the write.

Register Bus
------------

The engine is the only bus master and holds one access at a time. The bus signals are listed
below.

===============  =========  =====  ==================================================================
Signal           Direction  Width  Function
===============  =========  =====  ==================================================================
bus_valid        master     1      access requested, held until ``bus_ready``
bus_write        master     1      write, or read-modify-write with ``bus_mask``
bus_address      master     32     byte address
bus_write_data   master     32     write data
bus_mask         master     32     bits replaced by a write, all ones for WRITE
bus_ready        slave      1      one cycle, the access is complete
bus_read_data    slave      32     register value before the access
bus_error        slave      1      with ``bus_ready``, the access failed
bus_self_reset   slave      1      with ``bus_ready``, the write sets the mac_clk reset bit
===============  =========  =====  ==================================================================

A write stores ``(old & ~mask) | (data & mask)`` and returns the old value, so an RMW is one
access. In every cycle the slave decodes the page and word halves of ``bus_address`` and reads the
setting that the address names, and registers both. The address must therefore be stable in the
cycle before ``bus_valid`` rises, which the engine meets because LK holds a request for at least
one cycle before it issues. The slave registers the access with the decode, then the old value, and
merges the write from the registered old value. It answers a local register three cycles after
``bus_valid`` rises. The answers that the slave gives beyond the register map of the interface
document are listed below.

=============================================  ==============================================
Access                                         Answer
=============================================  ==============================================
write to BOARD_ID, FIRMWARE_VERSION, STATUS,   BUS_ERROR, nothing is written
SESSION or SPY_OUTPUT
read of DOMAIN_RESET or LINK_REALIGN           OK, zero
SPY_LINK[l]                                    BUS_ERROR (link spies are not built)
MDIO_COMMAND start while MDIO is busy          OK, the start is ignored
FLASH_COMMAND start while flash is busy        OK, the start is ignored
=============================================  ==============================================

The mac_clk registers are laid out below. The lock-loss counts are 16 bits wide, run on osc_clk
and are read through two-stage synchronizers as Gray codes. A clear stores the current count as
a base that is subtracted on read. Neither the counts nor the bases are reset by mac_clk, because
a loss of the top PLL resets mac_clk.

==================  =====================================================================
Register            Fields
==================  =====================================================================
STATUS              bit 0 core PLL locked, bit 1 top PLL locked, bits 11:2 reset levels of
                    clk120, clk80, clk240, clk40, rx_clk 0 to 3, mac_clk and phy_rx_clk
MDIO_COMMAND        bit 0 start (write) or busy (read), bit 1 read, bits 12:8 register,
                    bits 20:16 PHY address
MDIO_DATA           bits 15:0 data to write, replaced by the data of a completed read
FLASH_COMMAND       bits 7:0 opcode, bit 8 send opcode, bit 9 send address, bit 10 write data,
                    bit 11 keep the flash selected after the command, bits 14:12 data bytes
                    (0 to 4), bit 31 start (write) or busy (read)
FLASH_ADDRESS       bits 23:0 byte address
FLASH_DATA          data bytes, right-aligned with the first byte most significant, replaced
                    by the bytes of a completed read
SPY_CONTROL         bit 4 arm the output spy (write) or capture in progress (read),
                    bit 12 output spy captured
==================  =====================================================================

Event-Path Settings
-------------------

The settings are held in a mac_clk shadow with configuration values and no reset, so the event
path keeps its settings through a mac_clk reset and the registers read back what it uses. A
write marks the shadow dirty. When the handshake is idle and the shadow is dirty, the whole
shadow (100 bits) and the pending LINK_REALIGN bits are loaded into ``settings_cdc_src`` and
``realign_cdc_src`` and a request toggle is inverted. clk120 synchronizes the toggle, captures the
word in one stage (``settings_sync0``) and returns an acknowledge toggle. The captured word is
applied on the next ``event_release`` that is not also its arrival cycle, and the LINK_REALIGN
bits are pulsed on ``link_realign`` one cycle after arrival. The top level drives
``event_release`` on the release cycle (Event-Path Settings). A reset of either side of the handshake
marks the shadow dirty, so a clk120 reset, which returns the applied settings to their reset
values, is followed by the shadow again on the next ``event_release``. A write to
ENGINE_SETTINGS stores a ``MIN_DPHI`` below 41 as 41 (Pair Engine Arithmetic), so the shadow never
holds a value that the engines cannot use.

The reset values are listed below.

================  ====================  ==============================================
Register          Reset value           Source
================  ====================  ==============================================
RESYNC_OFFSET     0                     assumed
LINK_ENABLE       0xF                   interface document
UNMASK_FRAMES     8                     assumed, as in the top-level testbench
CAND_CUTS         0x3010_0960           Track Decoder (3, 16, 2400)
PROMPT_CUTS       0x3010_0960           Track Decoder (3, 16, 2400)
PROMPT_Z0         600                   Track Decoder
ENGINE_SETTINGS   0x0010_0029           Pair Engine Arithmetic (16, 41)
================  ====================  ==============================================

clk40 Counters and Bridge
-------------------------

The counters are 32 bits wide and saturate. Their values are held in one EBR on clk40, one word
per counter at its word index. Each counter except VOTE_DROPS takes a clk120 pulse through its own
``cdc_pulse``, so two pulses of one counter must be at least nine clk120 cycles apart, and adds it
to a pending count of 5 bits. VOTE_DROPS takes the drop count of an event through a four-entry
``cdc_fifo`` into a pending sum of 14 bits. Both pending counts saturate.

FRAMES_LOST has two sources, the skip and late pulses of the event builder. They can pulse on one
cycle, and RESYNCs at the least command spacing of 24 clk120 cycles can bring two
pulses of one source within nine cycles. Both are therefore added on clk120 into a count of 3
bits (``lost_owed``), which sends one pulse into the crossing every nine cycles while it is not
zero and saturates at 7. Every pulse needs its own release, and releases at most L/18 + 2 in any L
cycles, so the two sources give at most L/9 + 4 pulses in L cycles and the count stays below 6.

A scan walks the 32 words and folds the pending count of one word into the EBR each cycle. The word
is read in the first cycle and registered in the second, in which its pending count is taken and
cleared. The sum is formed and saturated in the third cycle and written in the fourth. An operation
is issued only when its word is in none of the later stages, so no forwarding is needed. The EBR
has no reset, so a word that has not been written since the clk40 reset is taken as zero. A bridge
access takes the next scan slot, answers with the folded sum and, for a clear, writes zero. An
increment in the cycle of the take stays pending, so a clear in the cycle of an increment keeps the
increment.

Every word is folded at least once in 40 cycles, which hold 32 scan slots and at most two accesses
of four cycles, because a request frame takes 86 mac_clk cycles. The pulses of one counter arrive
at least two clk40 cycles apart, so in that time a counter takes at most 20 pulses and VOTE_DROPS
at most 40 entries of 255, a sum of 10,200. Neither pending count reaches its limit.

A register access to 0x0002_xxxx inverts ``request_toggle_cdc_src`` with the write flag and the
word index held in ``command_cdc_src``. clk40 synchronizes the toggle, captures the command in one
stage, issues the read or clear into the scan and returns the folded value in ``response_cdc_src``
with an answer toggle. mac_clk captures the value in one stage when it sees the toggle. A heartbeat
flop on clk40 (``heartbeat_cdc_src``) inverts every cycle, and the clock is taken as absent after
16 mac_clk cycles without a change.

The bridge answers BUS_ERROR at once when its mac_clk half is in reset (clk40 or mac_clk in
reset), when clk40 is absent, or when an earlier access was abandoned and its answer has not yet
arrived. An access that is waiting is answered with BUS_ERROR when clk40 stops or the bridge is
reset, and it may still be performed on clk40 when the clock returns.

Spy Buffer
----------

Writing bit 4 of SPY_CONTROL arms the output spy through a toggle to clk120. The capture starts with
the first ``spy_word_load`` after a cycle in which ``spy_frame_busy`` was low and no word was
loaded, so a capture armed in mid-frame waits for the next whole frame. The capture therefore takes
the first whole frame that starts after the arm has reached clk120, two to three clk120 cycles after
the write is executed. An arm written while a capture is in progress is ignored. The 11 words are
written as 22 words of 32 bits into one EBR (low 32 bits of word k at SPY_OUTPUT + 8 k, the top 16
bits at SPY_OUTPUT + 8 k + 4), which mac_clk reads through its own port. The EBR has no output
register, so the slave registers the word once more and answers a read of SPY_OUTPUT four cycles
after ``bus_valid`` rises, one cycle later than a local register. The done toggle returns through
``cdc_sync``. A read of SPY_OUTPUT while a capture is in progress, or while either side of the spy
is in reset, is answered with BUS_ERROR. The link spies are not built.

MDIO and Flash
--------------

The MDIO master sends clause 22 frames with a preamble of 32 ones. MDC runs at mac_clk / 50
(2.5 MHz). Data changes with MDC low, 200 ns ahead of the rising edge, and read data is taken
through two flops at the last mac_clk cycle before the rising edge, 392 ns after the previous one.

The flash master runs SPI mode 0 at mac_clk / 8 (15.6 MHz) through USRMCLK. It registers its shift
word from the command fields in every cycle and starts two cycles after the write that sets the
start bit, one cycle later than the MDIO master. MOSI changes 32 ns ahead of the rising SCK edge,
and MISO is registered and taken at the end of the high half of SCK. When the flash is not already
selected, ``flash_cs_n`` falls one mac_clk cycle (8 ns) before the first MOSI bit is driven, which
is 40 ns before the first rising SCK edge. After the last bit it rises on the edge that takes SCK
low, 24 ns after the last rising edge and 56 ns after the last bit was driven, unless bit 11 keeps
the flash selected. MOSI holds the last bit until the next command. A command sends the opcode and
the 24-bit address when asked, then up to 4 data bytes. With bit 11 set the flash stays selected, so
a page program or a long read is sent in 4-byte pieces with commands that send neither opcode nor
address. A command of zero length without bit 11 deselects the flash. The opcodes below are those of
a generic 3-byte-address SPI NOR flash and are assumed until the flash is chosen.

=======  ===================  ==================================================
Opcode   Command              FLASH_COMMAND use
=======  ===================  ==================================================
0x03     read                 opcode, address, read bytes
0x06     write enable         opcode only
0x02     page program         opcode, address, write bytes
0x20     sector erase (4 kB)  opcode, address
0x05     read status          opcode, 1 read byte
=======  ===================  ==================================================

Ports
-----

The ports of ``mgmt_top`` are listed below. Reset requests are the asynchronous outputs of the
reset sequencer, and the unit forms its own bridges and joint resets from them.

========================  =====  =====  ==========  ===================================================
Port                      Dir    Width  Domain      Function
========================  =====  =====  ==========  ===================================================
osc_clk                   in     1                  board oscillator, 25 MHz
osc_reset_request         in     1      async       osc_clk side of the reset pulse crossings, low
mac_clk                   in     1                  top PLL, 125 MHz
mac_reset_request         in     1      async       ``rst_mac`` of the sequencer
phy_rx_reset_request      in     1      async       ``rst_phy_rx``
clk120                    in     1                  core PLL CLKOP
clk120_reset_request      in     1      async       ``rst_clk120``
clk40                     in     1                  core PLL CLKOS2
clk40_reset_request       in     1      async       ``rst_clk40``
core_pll_lock             in     1      async       core PLL lock
top_pll_lock              in     1      async       top PLL lock
core_lock_lost            in     1      osc_clk     sequencer pulse for each loss of core lock
top_lock_lost             in     1      osc_clk     sequencer pulse for each loss of top lock
domains_in_reset          in     10     osc_clk     sequencer reset levels in DOMAIN_RESET order
domain_reset_pulse        out    10     osc_clk     one pulse each to the sequencer requests in
                                                    DOMAIN_RESET order
rgmii_rxc ... rgmii_txd   pads                      RGMII, as in the interface document
phy_reset_n               out    1      mac_clk     PHY reset, low for 2^PHY_RESET_LOG2 cycles
mdc, mdio                 pads                      MDIO
flash_cs_n, flash_mosi,   pads                      configuration flash, ``flash_wp_n`` and
flash_miso, flash_wp_n,                             ``flash_hold_n`` held high
flash_hold_n
event_release             in     1      clk120      one pulse on the release cycle of every period
resync_offset             out    7      clk120      RESYNC_OFFSET
link_enable               out    4      clk120      LINK_ENABLE
link_realign              out    4      clk120      one-cycle realignment request per link
unmask_frames             out    8      clk120      UNMASK_FRAMES
cand_cuts                 out    32     clk120      CAND_CUTS, register layout
prompt_cuts               out    32     clk120      PROMPT_CUTS, register layout
prompt_z0_max             out    10     clk120      PROMPT_Z0_MAX
engine_settings           out    32     clk120      ENGINE_SETTINGS, register layout
spy_word_load             in     1      clk120      ``word_load`` of the event builder
spy_word_data             in     48     clk120      ``word_data`` of the event builder
spy_frame_busy            in     1      clk120      ``frame_busy`` of the event builder
count_event               in     1      clk120      one pulse per frame sent
count_crc_error           in     4      clk120      one pulse per link and event
count_align_loss          in     4      clk120      one pulse per link and loss
count_clock_loss          in     4      clk120      one pulse per link and loss
count_window_miss         in     4      clk120      one pulse per link and event
count_event_mismatch      in     4      clk120      one pulse per link and event
count_bc0_error           in     1      clk120      one pulse per BC0 error
count_unknown_command     in     1      clk120      one pulse per unknown command
count_candidate_overflow  in     1      clk120      one pulse per event over 32 candidates
count_grid_invalid        in     1      clk120      one pulse per grid-invalid event
count_frame_skip          in     1      clk120      one pulse per frame not sent
count_frame_late          in     1      clk120      one pulse per frame sent with a part missing
vote_drop_valid           in     1      clk120      ``vote_drop_count`` is valid
vote_drop_count           in     8      clk120      entries dropped in the event
========================  =====  =====  ==========  ===================================================

Crossings
---------

The crossings of the unit are listed below. Each one uses the library of Clock-Domain Crossings
with the naming that the routed-delay check expects.

=========================  ========================================  ======================================
Crossing                   Cells                                     Reset
=========================  ========================================  ======================================
phy_rx_clk to mac_clk      ``cdc_fifo`` of frame bytes               joint, ``rst_phy_rx`` and ``rst_mac``
mac_clk to clk120          toggle, ``settings_cdc_src`` captured in  joint, mac_clk and clk120
                           ``settings_sync0``, acknowledge toggle
mac_clk and clk120         spy arm and done toggles, EBR with one    joint, mac_clk and clk120
                           port in each domain
clk120 to clk40            ``cdc_pulse`` per counter, ``cdc_fifo``   joint, clk120 and clk40
                           of vote drop counts
mac_clk and clk40          request and answer toggles, command and   joint, mac_clk and clk40
                           response words captured in one stage,
                           heartbeat
mac_clk to osc_clk         ``cdc_pulse`` per domain reset            joint, mac_clk and osc_clk
osc_clk to mac_clk         lock-loss Gray counts, reset levels       mac_clk
async to mac_clk           PLL lock levels                           mac_clk
=========================  ========================================  ======================================

The command, response and settings words are captured only after their toggle has passed two
flops, so they have been stable for at least one destination period. Their nets are held to the
bound of a word held by a handshake (Routed-Delay Bounds).

Verification
------------

The testbench in ``tests/tb/mgmt`` drives ``mgmt_top`` with the reset sequencer through the
RGMII cells, with the PHY receive clock 250 ppm slow against mac_clk. The frames and the expected
answers come from ``scripts/gen_mgmt_cases.py``, which runs the protocol model with a register
space that stands for the one of this unit. Every transmitted frame is compared byte for byte
with its expected frame, and its preamble, FCS and IPv4 header checksum are checked on their own.
``make -C tests/tb/mgmt all`` checks that the committed cases match the generator, runs the
cases, and runs them again with one wrong expected byte and with a cut frame that must have
passed more bytes than it holds. Each of these runs must fail with its own error.

The cases are listed below.

=======================  ==================================================================
Case                     Checked
=======================  ==================================================================
ARP                      reply to a request for the board, none for another address
HELLO                    session 1, 2 and 3 in turn, the session survives mac_clk resets
WRITE, READ, RMW         LINK_ENABLE and MDIO_DATA, old value returned by RMW
settings                 LINK_ENABLE unchanged on clk120 before ``event_release``, applied
                         after it, kept through a mac_clk reset and a self reset
MIN_DPHI floor           ENGINE_SETTINGS writes of MIN_DPHI 5, 40, 41 and 1024 read back as
                         41, 41, 41 and 1024 with Z_WINDOW kept
back-to-back requests    twelve requests at the least frame gap, a duplicate RMW replayed,
                         BUS_ERROR for a read-only and an unbuilt register
output spy               a frame before arming not captured, BUS_ERROR during a capture,
                         SPY_CONTROL armed and done, all 22 SPY_OUTPUT words read back to
                         back, a later frame not written over the capture, an arm in
                         mid-frame taking the next whole frame
duplicate                the last request is replayed byte for byte
old duplicate            OUT_OF_ORDER
unmapped address         BUS_ERROR
bad FCS                  no answer, the next request executes
clk40 counter            EVENTS reads 3 after three pulses, BUS_ERROR with clk40 stopped,
                         3 again after it restarts, FRAMES_LOST reads 2 after both of its
                         sources pulse on one cycle
mac_clk reset            the retry of a request is refused with STALE_SESSION and session 0
self reset               the answer leaves before the reset, mac_clk is reset, the next
                         request is refused with STALE_SESSION and session 0
phy_rx_clk reset         the reset asserts while an ARP request is received, after the stack
                         has taken at least 8 of its bytes, which the bench checks. That
                         request gets no reply, and an ARP request 20 us later and a READ
                         20 us after it are answered in the open session
MDIO write and read      every field of both clause 22 frames at the pins, MDC timing, busy
                         while the frame runs, read data in MDIO_DATA
flash read and write     opcode, address, byte count and data at the pins, a read in two
                         pieces with the flash held selected, write enable and page program
=======================  ==================================================================

The MDIO and flash cases come from ``tests/tb/mgmt/gen_mdio_flash_cases.py``. A clause 22 PHY
model and a mode 0 SPI flash model in the bench decode the pins. Each command is started by one
register-protocol write of its command register, so the cases fail when a master starts with the
fields of the previous command. The bench reads busy as clear a fixed time after the last clock
edge of a transfer, since the specification gives no bound for it.

The output spy is driven on the cycles of the event builder, one frame at a time, so a capture at
the full event cadence and a SPY_OUTPUT read with either side of the spy in reset are not covered.
Back-to-back requests go only to registers that the slave answers within four cycles of
``bus_valid``, so a request spends at most five cycles in EX and the limit of 83 cycles is not
approached. The clk120 and clk40 domain resets, receive FIFO overflow and the 4,096-cycle limit
are not covered by the testbench either.
