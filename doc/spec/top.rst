Top Level
=========

``l1vtx_top`` connects the units of the image to the pins of Pins and Banks. Apart from wiring it
holds the power-up sequence of the link cells, the bridges of the clk120, clk80 and clk240
resets, the masking of disabled links, a short list that carries each event's builder tag from
the candidate store to its result, the counter pulses of the management unit and the LEDs. Every
other function sits in a unit with its own section.

Instances
---------

The instances of the top level are listed below.

==================  ======================  =====  ===============================================
Instance            Module                  Count  Function
==================  ======================  =====  ===============================================
clock_gen           clocks                  1      core and management PLLs
resets              reset_ctrl              1      power-up hold and domain resets on osc_clk
g_link[l]           link_rx_phy,            4      link cells and receiver of link ``l``
                    link_receiver
timing              event_timing            1      command decoder, event phase, release
                                                   strobe, event records
g_side[s]           track_decoder           2      decoder of links ``2s`` and ``2s + 1``
store               candidate_store         1      numbering, broadcast and pair rows
met                 met_accumulator         1      MET sums and CORDIC
g_engine[e]         pair_engine             8      pair engine ``e``
admission           vote_admission          1      admission, bank queues
grid                vote_grid               1      sixteen banks on clk80
clustering          cluster                 1      seeds, vertices and the result crossing
details             vertex_detail           1      mean z and tracks of each vertex
builder             event_builder           1      output frame assembly
out_link            output_link             1      clk240 lanes and ODDRX1F cells
management          mgmt_top                1      RGMII, registers, counters, MDIO, flash
==================  ======================  =====  ===============================================

The grid, the clustering and the board model rank bins with quality ahead of count, and the
vertices by the total order of their peak (``COUNT_FIRST`` and ``RANK_BY_NSUM`` both 0), as the
vertex efficiency run decided.

Clocks and Resets
-----------------

The link cells are started from osc_clk by flops that take their values from the configuration,
because they come before every other reset. The steps are listed below in osc_clk cycles after
configuration.

============  ===================================================================
Cycles        Step
============  ===================================================================
0 to 31       core PLL held in reset
0 to 95       ``phy_reset`` of the four ``link_rx_phy`` held, CLKDIVF and IDDRX2F
64 to 127     ``eclk_stop`` of the ECLKSYNCB cells, so that every divider and its
              gearing leave reset on one edge clock edge
============  ===================================================================

``reset_ctrl`` holds every domain until its PLL is locked and 1,024 osc_clk cycles have passed,
and stretches each request of the management registers to 16 osc_clk cycles. Its outputs are
asynchronous requests. The top level forms the domain resets from them as listed below.

============  ===========  ================================================================
Domain        Request      Reset
============  ===========  ================================================================
clk120        rst_clk120   ``cdc_reset`` in the top level (``reset120``)
clk80         rst_clk80    ``cdc_reset`` in the top level (``reset80``), also requested by a
                           clk120 reset
clk240        rst_clk240   ``cdc_reset`` in the top level (``reset240``)
rx_clk[l]     rst_rx[l]    bridge inside ``link_receiver``
clk40         rst_clk40    bridges and joint resets inside ``mgmt_top``
mac_clk       rst_mac      bridge inside ``mgmt_top``
phy_rx_clk    rst_phy_rx   bridge and joint reset inside ``mgmt_top``
============  ===========  ================================================================

The requests are also registered on osc_clk into ``domains_in_reset_cdc_src``, which the STATUS
register reads through a synchronizer. The management registers request a domain reset with a
one-cycle osc_clk pulse. The pulses of clk120 and clk80 are the nets ``reset_pulse_clk120`` and
``reset_pulse_clk80``, and a testbench forces one of them high to reset that domain alone
without the register protocol (``TB_RESET_CLK120=tb_top.dut.reset_pulse_clk120`` and
``TB_RESET_CLK80=tb_top.dut.reset_pulse_clk80``). The osc_clk side of the management reset
pulses takes no reset of its own, since it is held by the joint reset with mac_clk.

Event Schedule
--------------

Every step of an event takes place on a clk120 cycle fixed relative to its event phase. The
cycles below are counted from the release ``R``, event phase 1 of the period after the event's
acceptance window, on which the receivers present their verdicts and ``release_strobe`` is high.
They were read from the RTL and confirmed in the top-level simulation.

=======  =====  ===========================================================================
Cycle    Phase  Step
=======  =====  ===========================================================================
R - 6    67     ``frame_end`` of a frame on time in the bench (window 66 to 71)
R - 1    0      link decision
R        1      ``verdict_valid`` of every receiver, ``release_strobe``
R + 1    2      record of the event, decoder release, store start (``RECORD_PHASE``)
R + 7    8      ``count_valid`` of the store, candidates kept and overflow
R + 21   22     candidate 0 on the engine ports, candidate ``t`` on ``R + 21 + t``
R + 27   28     row 0 on the engine ports (``ROW_AGE`` 26 after the record), row ``r`` on
                ``R + 27 + r``
R + 56   57     votes of row 0, ``event_start`` of admission (``ENGINE_LATENCY`` 29)
R + 66   67     ``met_valid``
R + 117  46     votes of row 61
R + 127  56     ``event_done``, drop figures of admission
R + 241  26     ``result_due`` (``RESULT_CYCLE`` 185 after ``event_start``)
R + 242  27     ``result_strobe``, statistics to the builder, start of the detail pass
R + 287  0      the builder starts the frame (``FRAME_DELAY`` after the record)
R + 289  2      word 0 loaded into ``output_link``, word ``n`` on ``R + 289 + 4n``
R + 298  11     vertex block 0 (``BLOCK_DELAY`` 57 after ``result_due``), block ``k`` on
                ``R + 298 + k``
R + 299  12     word 3 reads block 0 (``WORD3_READ`` 12 after the strobe)
R + 329  42     word 10 loaded
=======  =====  ===========================================================================

A candidate is written on the cycle before the first row that names it, since row ``r`` names
candidates up to ``r + 5``. The engines write their vote records from ``R + 56`` to ``R + 117``
and the detail pass reads them from ``R + 243`` to ``R + 288``. The same record slot is written
again by the fourth accepted event after, from ``R + 344`` at the steady spacing and from
``R + 336`` at the least spacing of 70.

Builder Tags and Engine Slots
-----------------------------

``event_timing`` gives every sent release a 3-bit tag (``record_tag``), which names the event's
slot in the builder, and the store gives every accepted event a 2-bit engine slot
(``count_slot``), which names its vote record slot in the engines and its candidate table half.
Both count from 0 at reset, so the first accepted event has tag 1 and engine slot 1, and they
part after a release that is sent and not taken, which takes a tag and no engine slot.
They reach the units as listed below.

=============================  ===================================================================
Unit                           Use of the tag and the engine slot
=============================  ===================================================================
candidate_store                takes ``record_tag`` with the record and returns it as
                               ``count_tag`` and ``event_tag``; counts the engine slot
pair_engine                    ``pair_table`` is slot bit 0, ``pair_event`` (the record slot) is
                               the engine slot
met_accumulator                takes ``event_tag`` of the store and returns it as ``met_tag``
vertex_detail                  ``result_tag`` is the tag of the due event and ``result_event``
                               its engine slot, so the pass reads the slot the engines wrote
event_builder                  every part is written into the slot of its tag
=============================  ===================================================================

The tag and engine slot of the due event are held in a list of three entries in the top level.
An entry is opened by ``event_start`` with the tag and slot of the store's last ``count_valid``,
collects the outside count over rows 0 to 61, and counts down to ``RESULT_CYCLE``. The drop
figures of ``event_done`` go to the entry whose count shows 71 cycles since its ``event_start``,
because after a RESYNC they can follow the next ``event_start``. On ``result_due`` the entry that
reaches zero gives the tag, the statistics and ``result_event``, which are presented on the next
cycle together with ``result_strobe``. Because the entries are matched by time from the event's
own row 0, and not by order or by event phase, every event keeps the schedule of its own release
across a RESYNC. A ``result_due`` without an entry sets ``flight_error`` until reset.

The outside count is the number of ``vote_outside`` bits of the eight engines over the 62 rows,
saturated at 255.

Event-Path Settings
-------------------

The management unit applies new event-path settings on ``event_release``, driven by
``release_cycle`` of the event timing, event phase 1 except just after a RESYNC (Event Phase and
Flags). That cycle is the release ``R`` of the event whose window has just closed, which keeps
the old values, and the event of the period then running takes the new ones. Every use of a
setting by an event ``E`` falls between the release cycle before ``R`` and ``R`` itself, or is
kept from ``R``, as listed below.

======================  ===============================================  ====================
Setting                 Use for event ``E``, released on ``R``           Cycles
======================  ===============================================  ====================
CAND_CUTS, PROMPT_CUTS  cuts of every track of ``E`` in the decoders     ``R - 67`` to
and PROMPT_Z0                                                            ``R - 2``
UNMASK_FRAMES           compared for the link decision                   ``R - 2``
LINK_ENABLE             accept bits to the decoders and the builder,     ``R``
                        resync flag of the record
ENGINE_SETTINGS         MIN_DPHI and Z_WINDOW of rows 0 to 61, kept      ``R + 31`` to
                        from ``R`` of a taken release                    ``R + 113``
======================  ===============================================  ====================

The first track of a frame follows the frame end before it by at least 12 cycles (Link
Receiver), so the tracks of a frame that ends in the window (phases 66 to 71) reach the decoders
from phase 6 on, and all of them before its frame end. In the top-level bench cases they reached
the decoders on phases 10 to 66. The decoders compare with the new cuts from phase 3.

The rows of ``E`` run from ``R + 27`` to ``R + 88``, past the next release, so the top level
keeps ``MIN_DPHI`` and ``Z_WINDOW`` from ``R``. An engine uses ``MIN_DPHI`` as presented 4 cycles
after a row and ``Z_WINDOW`` as presented 25 cycles after it (Pair Engine Implementation), so the
kept values are registered for the engines with rows 3 and 24 and reach their ports on
``R + 31`` and ``R + 52``. Every row of ``E`` then meets its own values and no row of another
event does, even when the rows of two events follow without a gap. The kept values are loaded on
taken releases only, so a release that is not taken leaves them to ``E``, and the next taken
release must come no earlier than ``R + 51``, the cycle of row 24.

``LINK_ENABLE`` masks a link by clearing its accept bit on the way to the decoders and the
builder, and the reason flags of a disabled link are sent as the receiver reports them. A RESYNC
uses the ``RESYNC_OFFSET`` in force on its decode cycle.

The settings reach clk120 less than 150 ns after a write of the management shadow, a transfer
already in flight included, and the last bit of the write's answer leaves the board at least
576 ns after it, the length of a minimum Ethernet frame with its preamble. A write whose answer
has left by the end of period ``P`` is therefore applied on phase 1 of period ``P + 1`` at the
latest, which gives the rule that the interface document states (Registers).

Frame Release
-------------

The frame of an event is started on the first cycle that lets ``event_builder`` read vertex
block 0 for word 3. The builder reads the parts of word ``n`` into registers on cycle
``S + 4n`` after its start ``S``, and a part must be written by then, so block 0 on cycle
``R + 298`` sets ``S + 12 >= R + 299``. Every other part is ready earlier, the last one (block 3
for word 7) by 13 cycles. ``FRAME_DELAY`` counts from the record, as the builder does. The
settings that follow are listed below.

===============  ======================================================  =======
Parameter        Derivation                                              Value
===============  ======================================================  =======
FRAME_DELAY      ROW_AGE + ENGINE_LATENCY + RESULT_CYCLE + BLOCK_DELAY   286
                 + 1 - WORD3_READ
===============  ======================================================  =======

The builder starts the frame of an event when its record is exactly ``FRAME_DELAY`` cycles old,
whatever the event phase is then (Event Builder). A unit that becomes slower without a change
here leaves zero vertex words in the frame and counts in ``late_count``, which lights the error
LED.

The frame strobe of event ``E`` falls on event phase 0 of period ``E + 5``, 287 cycles after the
release of ``E`` and 288 cycles after the acceptance window of ``E`` closes. The first bit leaves
the pins 54.06 ns after the strobe (Event Path Units, Output Link), which is 2,449.3 ns after the
window closes and in crossing 2 of that period. The last bit ends 2,815.2 ns after the window
closes, in crossing 16.

Latency
-------

The latency is counted from the end of the last bit of the trailer (link word 15) at the input
pins to the end of the last bit of output word 10 at the output pins. Clock periods are those of
the 40.08 MHz crossing clock (clk120 8.317 ns, clk240 4.158 ns). The derivation for a frame whose
``frame_end`` falls on phase 67, the position of a frame on time in the top-level bench, is given
below.

=================================================================  ========  =========
Step                                                               Cycles    ns
=================================================================  ========  =========
trailer end at the pins to the start of the ``frame_end`` cycle    12        99.8
(gearing, alignment, deframing, CRC, buffer crossing), measured
``frame_end`` on phase 67 to the release on phase 1                6         49.9
release to row 0 on the engine ports                               27        224.5
engine pipeline to ``event_start``                                 29        241.2
admission, grid, clustering and result crossing to ``result_due``  185       1,538.6
``result_due`` to vertex block 0                                   57        474.1
block 0 to the frame start, ``FRAME_DELAY`` less the above         -11       -91.5
start to the end of the word 10 load cycle (word 0 loads on the    44        365.9
third cycle after the start)
word 10 through the clk240 toggle, shift register and ODDRX1F                54.1
to the end of its last bit (13 clk240 periods)
total                                                              349       2,956.6
=================================================================  ========  =========

The output frame is fixed to the release of its event, which is fixed to the event phase, so the
latency of a link depends only on where its frame ends in the acceptance window. The figures are
listed below. A frame one link word late (the most the model allows) ends four cycles later and
has 33.3 ns less latency. The buffer crossing of the receiver may add one cycle to the 12 of the
bench, which gives the last row.

=========================  =====================  ============
``frame_end`` phase        Receive path (cycles)  Latency (ns)
=========================  =====================  ============
71                         12                     2,923.3
67                         12                     2,956.6
66                         12                     2,964.9
66                         13                     2,973.2
=========================  =====================  ============

The largest latency is therefore 2,973.2 ns, 26.8 ns inside the 3.0 us of the requirement, and
the latency of every event is the same for a given link timing whatever its track count. The
full-length top-level cases measured 2,955.4 to 2,955.6 ns for links on time.

Throughput
----------

Every unit must finish the work of one event within the 72 clk120 cycles (48 clk80 cycles) of an
event period at the sustained load of 80 tracks an event with 32 candidates, because events
arrive back to back. The occupancy of each unit in its own clock is listed below, from the unit
sections.

==============================  ================================================  ===========
Unit                            Work of one event                                 Cycles used
==============================  ================================================  ===========
link receiver (rx_clk)          18 link words of 4 cycles                         72 of 72
track decoder, per link         20 tracks on a 3-cycle multiplier cadence         60 of 72
candidate store                 one candidate read a cycle                        32 of 72
pair scheduler and engines      62 rows of 8 pairs, one row a cycle               62 of 72
vote admission                  62 rows and the end-of-event push                 63 of 72
grid bank (clk80)               drain bound of the worst bank, token included     37 of 48
clustering (clk80)              16 neighbourhood reads and their latency          19 of 48
vertex detail pass              31 row pairs, 12 divider cycles and a re-read     57 of 72
event builder and output link   11 frame words of 4 cycles                        44 of 72
==============================  ================================================  ===========

The link receiver is fully occupied by design, since its frame fills the event period. Every
other unit leaves idle cycles, so no event is dropped at the sustained load, and the full-length
top-level case of 300 events back to back at that load shows no dropped event.

Status Outputs
--------------

The LEDs are driven from osc_clk, so the lock state stays visible while the crossing clock is
absent. Their meaning is listed below.

=====  =====================  ========================================================================
LED    Name                   Lit when
=====  =====================  ========================================================================
0      core PLL locked        the core PLL reports lock
1      top PLL locked         the management PLL reports lock
2      output link active     a frame started within the last 255 clk120 cycles
3      error seen             an event of the last 2^24 clk120 cycles (140 ms) had a masked enabled
                              link, a dropped vote, a late result or late frame word, a frame not
                              sent or a record skipped by the store, or a unit error flag is set
                              (staging, hold, cluster, detail, store read, MET, decoder queue, late
                              sums, unclosed release, event list)
=====  =====================  ========================================================================

The management counters take one clk120 pulse per count. The sources are listed below.

========================  ====================================================================
Counter input             Pulse
========================  ====================================================================
count_event               first cycle of ``frame_busy`` of the builder
count_crc_error[l]        ``release_strobe`` with the crc flag of link ``l``
count_window_miss[l]      ``release_strobe`` with the window flag
count_event_mismatch[l]   ``release_strobe`` with the evmismatch flag
count_align_loss[l]       falling edge of ``link_aligned``
count_clock_loss[l]       falling edge of ``clock_present``
count_bc0_error           change of ``bc0_error_count`` of ``event_timing``
count_unknown_command     change of ``unknown_count``
count_candidate_overflow  ``count_valid`` with ``cand_overflow``
count_grid_invalid        ``result_due`` with ``result_gridinvalid``
count_frame_skip          ``skip`` of the builder
count_frame_late          ``late`` of the builder
vote_drop_valid           ``event_done``, with ``event_dropcount`` as the count
========================  ====================================================================

Crossings
---------

The top level adds the crossings below to those of the units. Each uses a module of Clock-Domain
Crossings.

====================  ==========================================  ===================
Crossing              Cells                                       Bound
====================  ==========================================  ===================
osc_clk to mac_clk    ``domains_in_reset_cdc_src`` into the       min(Ts, Td)
                      STATUS synchronizer of ``mgmt_regs``
clk120 to osc_clk     ``frame_active_cdc_src``, ``cdc_sync``      osc_clk period
clk120 to osc_clk     ``error_seen_cdc_src``, ``cdc_sync``        osc_clk period
clk80 to osc_clk      ``grid_error_cdc_src``, ``cdc_sync``        osc_clk period
PLL lock to osc_clk   ``cdc_sync`` of both lock outputs           none
osc_clk to clk120,    ``cdc_reset`` bridges of the sequencer      none
clk80, clk240         requests
====================  ==========================================  ===================

The ``phy_reset`` and ``eclk_stop`` inputs of the link cells are driven from osc_clk flops and are
asynchronous inputs of the ECLKSYNCB, CLKDIVF and IDDRX2F cells. The command pair enters
``event_timing`` through its own two-flop synchronizer on clk120.

Resources
---------

The whole image was synthesized with ``flow/synth.tcl`` and packed with nextpnr for the
LFE5U-85F-8 in the CABGA381 package. The figures are listed below.

======================  ========  ========  =======
Resource                Used      Device    Share
======================  ========  ========  =======
LUT4                    57,309
CCU2C                   9,939
logic cells (COMB)      87,698    83,640    104.9 %
flip-flops              78,867    83,640    94.3 %
LUT RAM (DPR16X4)       694
EBR (DP16KD)            205       208       98.6 %
MULT18X18D              147       156       94.2 %
======================  ========  ========  =======

The image does not fit the device. nextpnr counts 4,058 more logic cells than the device holds,
and on an earlier netlist of the same size its placer started at 104.6 percent of the COMB
sites, so no placement is possible. The out-of-context runs of the units account for the excess
as listed below, against a total of about 51,000 LUTs in the unit table of the requirements.

=========================  ====================  ======================
Unit                       Logic cells           Requirement estimate
=========================  ====================  ======================
vote_admission             22,664                5,600 (grid banks)
vote_grid                  17,918
pair_engine, eight         17,176                20,800
link_receiver, four        6,584                 5,600
mgmt_core                  6,803                 4,500
vertex_detail              5,126                 4,500 (with clustering)
cluster                    3,413
other units and top level  about 8,000           9,800
=========================  ====================  ======================

The top level itself adds about 250 flip-flops and a few hundred LUTs (the event list, the
counter pulses and the LEDs).

Verification
------------

The checks below were run on the whole image. The latency figures of this section were measured
in the top-level bench, which reported 2,947.1 ns at the sampling point of the last bit (1.04 ns
before its end) for frames on time and 2,959.6 ns for links 12.5 ns early, constant over every
event of a case.

=====================================  ==============================================================
Check                                  Result
=====================================  ==============================================================
``make lint``                          passes without warnings
``make synth``, ``make pack``          pass, with the figures of Resources
place and route                        not possible, the logic cells exceed the device
``tb-top-short`` with the reset        every short case fails on frames that the bench expects
points of Clocks and Resets            differently, for the causes below
=====================================  ==============================================================

The failures of the short cases and their causes are listed below.

==========================================  =======================================================
Failure                                     Cause
==========================================  =======================================================
links masked with the align flag for about  the phase is free before the first RESYNC, so every
ten events after the first RESYNC           frame misses its window, the links realign every eight
                                            events and must then show ``unmask_frames`` good
                                            frames, which the bench does not expect
a frame with a stale event number right     a RESYNC decoded on phase 71 releases the period that
after each RESYNC, after which the bench    ends with it and records it with the number of the
loses its place (release, reset, orbit,     period before, so one event number repeats
CRC cases)
last event masked with the clock flag and   the bench stops the forwarded clocks after the last
later frames not expected                   frame and lists no frames after it
grid-invalid flag on the event whose        the bench allows the flag only while admission runs,
result falls inside a clk80 reset           while the flag covers every cycle up to the result
==========================================  =======================================================
