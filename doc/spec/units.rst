Event Path Units
================

Six clk120 units carry an event from the link receivers to the pair engines and from the vertex
detail pass to the pins. ``event_timing`` decodes the timing commands and keeps the event phase.
Two ``track_decoder`` instances, one for each side of the die, turn tracks into candidate records
and prompt contributions and hold them until the link verdict. ``candidate_store`` numbers the
candidates, broadcasts them to the eight engine tables and issues the pair rows.
``met_accumulator`` forms the MET word and the z0 bins. ``event_builder`` assembles the output
frame, and ``output_link`` serializes it on clk240.

Every step is taken on a clk120 cycle that is fixed relative to the release, and the release is
a fixed event phase. The model functions ``decoder.decode``, ``store.number``, ``store.rows``,
``met.accumulate`` and ``outframe.frame`` are the references, and every unit output listed below
equals them bit for bit.

Release Timing
--------------

The release is the cycle ``R`` on which the link receivers present their verdicts, event phase 1
of the period after the event's acceptance window (Event Path), or another phase when a RESYNC
has just loaded one (Event Phase and Flags). The record of the event follows
on ``R + 1``. The cycles of one event are listed below with the default ``TRANSIT`` of 1.

==========================================  ===============  ===============
Step                                        Cycle            Event phase
==========================================  ===============  ===============
verdicts, ``release_strobe``                ``R``            1
record, decoder release flags               ``R + 1``        2
accepted event (``event_valid``)            ``R + 2``        3
candidate count to the builder              ``R + 7``        8
read of candidate ``t`` at a decoder side   ``R + 13 + t``   14 + t
candidate ``t`` on the engine ports         ``R + 21 + t``   22 + t
decoder prompt sums                         ``R + 33``       34
prompt reads at the decoder sides           ``R + 45`` to    46 to 85
                                            ``R + 84``
MET word to the builder                     ``R + 66``       67
pair row ``r`` on the engine ports          ``R + 27 + r``   28 + r
z0 bins complete (``bins_valid``)           ``R + 92``       21, next period
==========================================  ===============  ===============

Rows 44 to 61 and the prompt reads run into the next event period, while the next event is
numbered and broadcast. The next event's first candidate read comes on ``R + 85``, one cycle
after the last prompt read.

Event Timing
------------

Command Decoder
~~~~~~~~~~~~~~~

The command pair (Timing Command Stream) passes a two-stage synchronizer and is sampled on
every clk120 cycle, three samples a crossing. After a reset the first low sample is taken to lie
in a start bit, and the sample after it is the middle of that bit whatever the edge position, so
every later bit is decided on every third cycle from there. A reset released inside a command
would otherwise decode a false code, so the decoder takes no start bit until it is armed. It is
armed when the line was high for 24 samples before its first low sample, or else after seven
decided ones in a row, where the code bits of a cut command count as well. It stays armed until
the next clk120 reset, so from then on the first low bit after the last code bit of a command
starts the next one, and commands may follow each other without idle bits. ``command_valid`` is
asserted for one cycle after the seventh code bit is decided.

With the command line driven from the rising edge of the crossing clock, the cycle that takes
phase ``RESYNC_OFFSET`` begins 26 clk120 cycles after the edge that begins the RESYNC's start
bit.

Codes act on the cycle of ``command_valid`` as listed below.

=========  ====================================================================================
Code       Action at the end of the decode cycle
=========  ====================================================================================
RESYNC     the event phase is loaded with ``RESYNC_OFFSET`` modulo 72, the local event number is
           cleared, the resync flag is armed and the BC0 expectation is dropped
EC0        the local event number is cleared, so the period that holds the cycle after the decode
           carries the number 0 and the next period 1 (an EC0 decoded on phase 71 leaves its
           own period its number)
BC0        the event phase of the decode cycle is checked
other      ``unknown_count`` is incremented, saturating at 65,535
=========  ====================================================================================

Every command is decoded on the same cycle modulo 3, so after a RESYNC the event phase of a
decode cycle is ``RESYNC_OFFSET - 1`` modulo 3. A BC0 can be decoded at phase 0 or 36 only when
``RESYNC_OFFSET`` has the form ``3n + 1``.

Event Phase and Flags
~~~~~~~~~~~~~~~~~~~~~

The event phase counts 0 to 71, and a period ends on every wrap, the cycle of phase 71 (Event
Timing). ``period_end`` is high on the next cycle, on which the link receivers decide, and
``release_cycle`` on the cycle after that, the release. These are phases 0 and 1, except after a
RESYNC decoded on phase 71, which ends a period and loads ``RESYNC_OFFSET`` on its decision
cycle, or on phase 0, which loads it on the release cycle. A RESYNC decoded on phase 71 that
loads phase 36 or more moves the phase back, and its decode cycle ends no period, so the running
period runs on to the next wrap as event 0. The two strobes are timed from the
wrap, never from the phase that was loaded. The phase is arbitrary after a reset, so
``release_strobe`` follows ``release_cycle`` only from the first RESYNC on. A first RESYNC decoded
on phase 71 ends the period that began at the free phase, so the first frame after a reset
carries the number counted since the reset, and event 0 follows it. Decoded on another phase, it
makes that period event 0. The link mask, the link flags and the resync flag of the first frame,
and with them its MET and vertex words, depend on where the link frames fell against the free
phase, so they are free. Every later step of an event is timed from its own release, and nothing
in the event path is timed from another clock.

A BC0 is good at phase 0 or 36 when no BC0 is expected, and afterwards only at the other one of
the two phases, because an orbit holds 148.5 events. A BC0 at any other phase, or at the phase of
the previous one, increments ``bc0_error_count`` (saturating) and sets the orbit flag, and the
next BC0 is again accepted at either phase. A RESYNC also drops the expectation. A bad BC0
decoded on phase 0 or 1 flags the event released on phase 1 of that period, and one decoded on a
later phase flags the event released in the next period.

The resync flag is armed by a reset and by every RESYNC. The record of an event carries it
unless every link enabled in ``link_enable`` was accepted for that event, and the first event
with every enabled link accepted disarms it and is not flagged. The first release after a RESYNC
takes the flag state from before the RESYNC and never disarms it. It is the release of the period
ended by the wrap on or just before the decode cycle when the RESYNC is decoded on phase 0, or on
phase 71 without a move back, and the release of event 0 otherwise.

Releases and Their Use
~~~~~~~~~~~~~~~~~~~~~~

Releases follow each other by 72 cycles except after a RESYNC, which can bring the release of
event 0, and after a further RESYNC the release of a later event 0, as close as two cycles to the
release before it. Two flags, decided on the release cycle, say what the units behind it make of
each release, so that no release can cut or overwrite the work on an earlier one.

* A release is **sent** when it comes 44 cycles or more after the last sent release, or is the
  first since the reset. Only a sent release gets a builder slot and a frame, and sent releases
  are counted modulo 8 for the slot tag.
* A release is **taken** when it is sent and comes 70 cycles or more after the last taken
  release, or is the first since the reset. Only a taken release is decoded into the store,
  paired, summed, voted and given vertices. A release 70 cycles after the last taken one but
  less than 44 after a sent one that was not taken is neither, because its parts would go to the
  slot of that sent one.

Both rules count from the last release that met them, not from the release just before, so a
run of close releases cannot push a later one out. The decoders, the store, the accumulator, the
engines and the top-level engine settings act on taken releases only. A release that is not sent
is counted in ``skip_count`` of the builder on its record cycle (Event Builder, Phase Moves).

The record follows the release by one cycle. Its fields are listed below.

=================  =====  ==================================================================
Field              Width  Content
=================  =====  ==================================================================
``record_tag``     3      sent releases counted modulo 8, the event's builder slot; a record
                          that is not sent repeats the tag of the last sent one
``record_send``    1      the release is sent
``record_take``    1      the release is taken
``record_event``   24     local event number on the wrap that ended the event's period
``record_resync``  1      resync flag of the event
``record_orbit``   1      a bad BC0 since the previous record
=================  =====  ==================================================================

Ports
~~~~~

The ports of ``event_timing`` are listed below. All are on clk120.

===================  =====  =====  ================================================================
Port                 Dir    Width  Function
===================  =====  =====  ================================================================
``command_in``       in     1      command pair, after the input buffer
``resync_offset``    in     7      ``RESYNC_OFFSET`` setting
``link_enable``      in     4      links expected to return after a RESYNC
``link_accept``      in     4      ``verdict_accept`` of the four receivers
``event_phase``      out    7      event phase, 0 to 71
``event_number``     out    24     local event number
``period_end``       out    1      first cycle after a wrap, the link decision
``release_cycle``    out    1      second cycle after a wrap, also before the first RESYNC
``release_strobe``   out    1      release cycle of an event, from the first RESYNC on
``release_take``     out    1      with ``release_strobe``, the release is taken
``record_*``         out    32     record of the released event, with ``record_valid``
``command_locked``   out    1      the bit phase has been found
``command_valid``    out    1      a command was decoded, with ``command_code``
``bc0_error_count``  out    16     BC0 at an unexpected phase
``unknown_count``    out    16     unknown command codes
===================  =====  =====  ================================================================

Track Decoder
-------------

Structure
~~~~~~~~~

One ``track_decoder`` serves the two links of a side (``SIDE`` 0 for links 0 and 1, 1 for links 2
and 3). Each link has its own cut logic, queue, stage registers and two MULT18X18D. The sine and
reciprocal tables and the commit RAM are shared by the side. A commit RAM of one link alone would
take four DP16KD for a 144-bit read every cycle, and in distributed RAM it took 908 logic cells
and 105 RAMW cells for one link, so the side shares four DP16KD. The side has seven DP16KD, and the
decoders of the image fourteen.

Decode
~~~~~~

The cuts of ``decoder.decode`` are evaluated on the cycle after ``track_valid`` and registered with
the track. A track that passes either cut enters a 16-entry queue, and a ``frame_end`` enters it
behind the frame's last track as a marker. Entries of link 0 leave the queue only on cycles 0 modulo
3 of a free-running count and those of link 1 only on cycles 1 modulo 3, one every three cycles at
most, so the fixed uses of each multiplier and table port by one track never meet those of the next,
and the two links write the commit RAM on different cycles. Tracks arrive at up to three in eight
cycles, so a frame of 20 tracks that all need products leaves at most about eight cycles of backlog.
The random and worst-case testbench cases reach 4 entries. Two further cases push the tracks of a
link on consecutive cycles, one until the queue holds 16 entries, which must not overflow, and one
until a push meets 16 entries, which must set ``queue_overflow``.

The cycles of a track are counted from the cycle after it leaves the queue and are listed below.

=====  ===========================================================================================
Cycle  Work
=====  ===========================================================================================
0      ``|kappa|`` and its shift, sine table read, reciprocal address registered, ``d0 * d0``
       issued
1      sine word registered, cosine and reciprocal tables read
2      cosine and reciprocal words registered, signed sine formed, ``kappa * ((d0 * d0) >> 3)``
       issued
3      ``tanl * sin`` issued, signed cosine formed, ``pt`` registered
4      ``pt * cos`` and ``pt * sin`` issued, ``e`` taken
5      ``tanl * cos`` issued, ``b`` taken, fields, sine and cosine moved to the last stage
6      ``px`` and ``py`` saturated
7      ``a`` taken, ``e`` moved to the last stage, write enable registered
8      commit RAM written, prompt sums updated
=====  ===========================================================================================

The commit word is not registered as a whole. It is written from the last stage registers,
which the next track of the link loads no earlier than the end of cycle 8.

``(d0 * d0) >> 3`` reaches 2^17 only for ``d0 = -1024``, where the signed operand would wrap, so
``e`` is then taken as ``kappa >> 3``, which is the same value. Sine and cosine enter the
multipliers with their sign, formed from the registered table words a cycle before use, so every
product is final and no negation follows it.

Commit RAM and Release
~~~~~~~~~~~~~~~~~~~~~~

Each link keeps four frames in the commit RAM, at address ``{link, frame mod 4, slot}``. A word
holds record bits 143 to 7, the prompt flag and a 4-bit frame tag. The candidate and prompt
flags of a frame are collected as its tracks arrive and are closed by a good ``frame_end``. On the
verdict of a taken release (``verdict_take``) the flags of the closed frame, or zero for a
rejected link, are registered for the store and the accumulator together with the frame number,
and they are held until the next taken release. The prompt sums of a frame are closed when its
marker leaves the pipeline, and those of a taken release are presented 32 cycles after its
verdict. A verdict of a release that is not taken changes none of these, so the store reads the
flags on ``R + 1``, the accumulator copies them on ``R + 42`` and the sums are taken on ``R + 32``
for the taken release ``R`` whatever releases follow it. A link frame fills the event period
(Link Receiver), so the marker of the next frame leaves the pipeline more than 32 cycles after
the verdict, and the closed sums are still those of the released frame when they are taken. The
error outputs ``queue_overflow``, ``sum_late`` and ``release_unclosed`` report a full queue, sums
not closed by then and an accepted verdict, taken or not, without a fresh frame.

The read port answers a read of ``{link, frame, slot}`` three cycles later with the full record,
whose link and slot fields are filled from the address. ``record_stale`` follows one cycle later
when the word's tag is not the frame asked for.

The reads are placed by the latest commit write. A frame that closes at phase 71, with 20 tracks
that all need products, has its last word written on ``R + 11``. A single candidate in slot 19
behind 19 prompt tracks is then candidate 0 and is read first, on ``R + 13``, two cycles after
the write. The testbench reproduces this case with slot 0 arriving 57 cycles before
``frame_end``, the shortest gap the link word spacing allows.

Ports
~~~~~

The ports of ``track_decoder`` are listed below. All are on clk120, and the ports with two
entries carry link ``2 SIDE`` in entry 0 and link ``2 SIDE + 1`` in entry 1.

======================  =====  ========  ===========================================================
Port                    Dir    Width     Function
======================  =====  ========  ===========================================================
``cand_*``              in     3 to 13   candidate cut settings of Track Decoder
``prompt_*``            in     3 to 13   prompt cut settings of Track Decoder
``track_valid``         in     2 x 1     from the receivers, with ``track_slot`` and ``track_word``
``frame_end``           in     2 x 1     from the receivers, with ``frame_good``
``verdict_valid``       in     2 x 1     from the receivers, with ``verdict_accept``
``verdict_take``        in     1         with ``verdict_valid``, the release is taken
``release_valid``       out    1         the cycle after the verdict of a taken release
``release_cand``        out    2 x 20    candidate flags by slot, zero for a rejected link
``release_prompt``      out    2 x 20    prompt flags by slot, zero for a rejected link
``release_frame``       out    2 x 4     frame number of the released frame
``sums_valid``          out    1         33 cycles after the verdict of a taken release
``sum_px``              out    2 x 19    prompt px sum of the released frame, zero when rejected
``sum_py``              out    2 x 19    prompt py sum, zero when rejected
``sum_pt``              out    2 x 19    prompt pt sum, zero when rejected
``read_valid``          in     1         read request, with ``read_link``, ``read_frame``,
                                         ``read_slot``
``record_valid``        out    1         three cycles after the request, with ``record_data``
                                         (144)
``record_stale``        out    1         a cycle after its record, the word is of another frame
``queue_overflow``      out    2 x 1     held until reset
``sum_late``            out    2 x 1     held until reset
``release_unclosed``    out    2 x 1     held until reset
======================  =====  ========  ===========================================================

Candidate Store
---------------

Numbering
~~~~~~~~~

The store takes the candidate flags of the four links on the record cycle. Slot ``s`` holds
``count[s]`` candidates, and its first number ``base[s]`` is the sum of the counts of the
earlier slots, formed in three registered steps (counts, sums within groups of four slots, group
bases). Candidate ``t`` is then the one of slot ``s`` with ``base[s] <= t < base[s] + count[s]``,
at rank ``t - base[s]`` among the set link bits of that slot. A sequencer steps ``t`` from 0 to 31
and resolves it in three pipelined cycles, so nothing feeds back but ``t`` and exactly one read
leaves the store every cycle whatever the distribution of candidates over the links. The first
32 candidates are kept, and the overflow flag is set when there are more.

A record is accepted when ``record_take`` is set, that is when its release came at least 70
cycles after the last taken release, the least spacing of Event Builder, Phase Moves. A record
closer than that, which only a RESYNC can cause, is skipped, asserts ``skip`` for its cycle and is
counted in ``skip_count``. The store reports every accepted event on ``event_valid`` with its
tag. It also counts the accepted events modulo 4 and gives each its count as the event's engine
slot (``count_slot``), which names the vote record slot in the engines and, by its bit 0, the
candidate table half. A skipped record takes no engine slot, so the slot of an accepted event is
written again only by the fourth accepted event after it, and a table half only by the second.

Broadcast
~~~~~~~~~

Each read goes to the side of its link through ``TRANSIT`` register stages. Only the side that was
read answers on a cycle, so the record is chosen by the valid flags before the first stage back, and
a single 144-bit word returns through as many stages. The number of the read waits in a delay line
and becomes the table address ``{slot bit 0, t}``. The record then passes a tree of registered
copies, one root, one, two and four. Each copy of the last level drives the ports of the two engines
of one half-row, so that placement can carry it towards them. The register blocks of the tree carry
the ``keep`` attribute, because synthesis otherwise merges the equal copies into one flop a bit. The
pair rows pass a tree of the same depth that carries the row number, the pair valid flags and the
engine slot, and the pairs of each engine are read from the row table into the engine's own
registers at the last level. The table half is the parity of the engine slot rather than of the
local event number or the builder tag, because an EC0 or RESYNC can give two consecutive events
the same event number parity, a skipped record can give them the same tag parity, and
consecutive accepted events must use different halves. The half is not seen in any output word.

Scheduler Start
~~~~~~~~~~~~~~~

Row ``r`` carries pairs ``8r`` to ``8r + 7`` in column order, so its highest candidate is
``jmax(r)``, the ``j`` of pair ``8r + 7``. An engine writes a record presented on cycle ``w`` at the
end of cycle ``w + 1``, and a row may name it from cycle ``w + 1`` (Pair Engine Implementation).
Candidate ``t`` is presented on ``R + 21 + t`` for every distribution of candidates, including 20
on one link, because the sequencer reads one candidate a cycle in number order from any link. The
earliest fixed start ``S`` therefore satisfies ``R + S + r >= R + 21 + jmax(r) + 1`` for every row,
that is ``S = 22 + max(jmax(r) - r)``. The lead ``jmax(r) - r`` of the first rows is listed below,
and it falls below 5 for every later row.

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====
Row        0      1      2      3      4      5      6      7      8
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====
``jmax``   4      6      7      8      9      10     11     11     12
Lead       4      5      5      5      5      5      5      4      4
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====

The largest lead is 5, so row ``r`` is on the engine ports on ``R + 27 + r``. The RTL derives the
start from the same rule (``SCHEDULE_AGE``), and the testbench checks on every row that no valid
pair names a table word written on the same or a later cycle. Of the 27 cycles from the release
to row 0, three wait for the latest commit write of the decoders. Pair ``p`` is valid when
``p < kept (kept - 1) / 2``, which is ``j < kept`` in column order.

Ports
~~~~~

The ports of ``candidate_store`` are listed below. All are on clk120.

====================  =====  ========  ==============================================================
Port                  Dir    Width     Function
====================  =====  ========  ==============================================================
``record_valid``      in     1         record of ``event_timing``, with ``record_tag`` and
                                       ``record_take``
``link_candidates``   in     4 x 20    ``release_cand`` of both sides, link order
``link_frame``        in     4 x 4     ``release_frame`` of both sides
``read_*``            out    2 x 11    read request to each side, valid, link, frame, slot
``met_read_*``        in     2 x 11    prompt reads of the accumulator, passed to the sides
``side_*``            in     2 x 146   ``record_valid``, ``record_data`` and ``record_stale``
``cand_we``           out    8 x 1     candidate write to each engine
``cand_addr``         out    8 x 6     table half and candidate number
``cand_data``         out    8 x 144   candidate record
``row_issue``         out    8 x 1     a row is issued
``pair_valid``        out    8 x 1     pair present
``pair_i``            out    8 x 5     lower candidate number
``pair_j``            out    8 x 5     higher candidate number
``pair_table``        out    8 x 1     table half of the row's event
``pair_row``          out    8 x 6     row number
``pair_event``        out    8 x 2     engine slot of the row's event, the vote record slot
``count_valid``       out    1         ``R + 7``, with ``count_tag``, ``count_slot``,
                                       ``cand_count``, ``cand_overflow``
``event_valid``       out    1         an accepted event, with ``event_tag``
``skip_count``        out    16        records skipped after a RESYNC
``skip``              out    1         a record is skipped on this cycle
``read_error``        out    1         stale record, missing record or a read collision, held
====================  =====  ========  ==============================================================

MET Accumulator
---------------

Sums and CORDIC
~~~~~~~~~~~~~~~

The accumulator adds the four link sums of the decoders, which are zero for a rejected link, and
runs the CORDIC of MET Accumulator on ``(-sum_px, -sum_py)``. Each of the 14 iterations takes two
cycles, one to register the shifted operands and one to add them. The magnitude
``(x * 39797) >> 24`` is formed with ``x`` split at bit 14 over two MULT18X18D. The MET word is
ready 64 cycles after the accepted event, on ``R + 66``.

z0 Bins
~~~~~~~

Each side has a bank of 512 words of 36 bits in one DP16KD, at address ``{tag, bin}``, holding
18-bit px and py sums of the links of that side. After the store's last candidate read the
accumulator reads all 20 slots of both links of each side, 40 reads in 40 cycles, and adds the
prompt words into the bin ``(z0 + 1024) >> 5``. A bin that is read for the first time in an event
counts as zero, so no clearing pass is needed, and the map of touched bins of every event is
kept beside the bank. The bank word is registered before the add, so the three updates ahead of
an add are forwarded from their stages. The last of them is written on the same edge as the read.

The prompt reads of an event and the candidate reads of the next one fill the decoder read ports
on all 72 cycles of an event period. When the next event is accepted less than 72 cycles after
the last, its first candidate read takes the ports before the prompt window ends. The window then
stops short, the last ``72 - S`` reads of each side (``S`` the spacing) are not made, and
``bins_valid`` is not asserted for that tag, whose bins stay incomplete.

The bin read port returns ``bin_px`` and ``bin_py``, the sum of both banks, four cycles after an
accepted request. A request is accepted when ``bin_read_ready`` is high, which is every cycle in
which neither bank takes a prompt word, at least 32 cycles of every 72. Bins of a tag stay valid
until the tag is used again eight events later. The second MET sum over a z window is formed from
this port after release 1.

Ports
~~~~~

The ports of ``met_accumulator`` are listed below. All are on clk120.

====================  =====  ========  ==============================================================
Port                  Dir    Width     Function
====================  =====  ========  ==============================================================
``event_valid``       in     1         accepted event of the store, with ``event_tag``
``link_prompts``      in     4 x 20    ``release_prompt`` of both sides
``link_frame``        in     4 x 4     ``release_frame`` of both sides
``sums_valid``        in     1         ``sums_valid`` of the decoders
``link_px``           in     4 x 19    px sums of the decoders
``link_py``           in     4 x 19    py sums of the decoders
``link_pt``           in     4 x 19    pt sums of the decoders
``met_valid``         out    1         MET word, with ``met_tag``
``met_magnitude``     out    16        ``met`` field
``met_phi``           out    13        ``phi`` field
``met_sumpt``         out    16        ``sumpt`` field
``read_*``            out    2 x 11    prompt reads, to ``met_read_*`` of the store
``side_valid``        in     2 x 1     ``record_valid`` of the sides
``side_data``         in     2 x 144   ``record_data`` of the sides
``bins_valid``        out    1         bins of ``bins_tag`` complete
``bin_read_valid``    in     1         bin read, with ``bin_read_tag`` and ``bin_read_bin``
``bin_read_ready``    out    1         the read is accepted this cycle
``bin_data_valid``    out    1         with ``bin_px`` and ``bin_py``, 19 bits each
``met_error``         out    1         a prompt word missing or sums out of their window, held
====================  =====  ========  ==============================================================

Event Builder
-------------

Event Slots
~~~~~~~~~~~

Every part of an event is written into the slot named by the event's tag. The record of a sent
release writes the header fields, with the link verdicts captured one cycle earlier, and clears
the slot's other parts, so every part must arrive after the record. A record that is not sent
touches no slot. A slot is read until its frame's word 10 is loaded, ``S + 42``, which is
``R + 329`` (Top Level), and the eighth sent release after it, the next to take the same tag, comes at least
8 x 44 = 352 cycles later. The count, the MET word, the vote statistics,
the four vertex blocks and the second MET word arrive with their own tags.

The builder starts the frame of an event on the cycle on which the event's record is exactly
``FRAME_DELAY`` cycles old, whatever the event phase is then. Every frame is therefore tied to the
release of its own event and leaves at the fixed latency of Top Level. A frame holds the link for
44 cycles, and the next frame may start on the 44th cycle after its start.

Phase Moves
~~~~~~~~~~~

A RESYNC that moves the event phase by ``m`` cycles puts ``72 - m`` cycles before the release of
event 0 (Event Timing). The events released before it keep the frame times of their own
releases, and event 0 and the events after it follow the new phase. A frame lasts 44 cycles, and
frame starts come closer than that only when releases do, since every frame starts
``FRAME_DELAY`` after its record. The rule is decided on the release (Releases and Their Use):

* a release that comes less than 44 cycles after the last sent release is not sent, its record
  takes no slot and is counted in ``skip_count`` on its record cycle,
* every sent release keeps its slot to the end of its frame, and its frame is sent whole and on
  time,
* no frame is delayed, so every frame that leaves does so at its fixed latency.

Only an event 0 can be lost in this way, when its release follows the last sent one by less than
44 cycles, and no frame is lost when it follows by 44 cycles or more. Nothing in the next frame
marks the loss. That frame belongs to event 1 and carries the resync flag by the rule of Event
Phase and Flags. A bad BC0 that only the lost record reported appears in no frame and is still
counted in ``bc0_error_count``.

A release must come at least 70 cycles after the last taken release to be taken, so moves of one
and two cycles lose nothing. The least spacing of two taken releases that each unit behind the
release needs without a change to its results is listed below, from its RTL and its section.
Every unit follows each taken event from its own start and keeps its state for it until its
work is done, because a release that is not taken changes no state of the decoders, the store,
the accumulator, the engines or the top-level engine settings, and takes no engine slot. The
result list of the top level matches the drop figures of ``event_done``, which come 71 cycles
after ``event_start``, by the entry's count.

==========================  =======  ========================================================
Unit                        Spacing  Reason
==========================  =======  ========================================================
decoder sums                33       the sums of a taken release are taken on ``R + 32``
decoder release flags       43       the accumulator copies them on ``R + 42``
event builder               44       one frame holds the link for 44 cycles
engine settings (top)       51       Z_WINDOW is kept from the release to row 24 (``R + 51``)
vertex detail pass          57       occupancy of the pass (Top Level, Throughput)
store rows and engines      62       row 61 (``R + 88``) before the next row 0
result list (top)           62       the outside count closes with row 61
vote admission              63       the flush (cycle 62) before the next row 0
MET accumulator             65       the MET word (``R + 66``) before the next ``event_valid``
clustering                  67       a pending report waits at most 11 cycles, below 12
grid copies                 71       clear of a copy before the event three after fills it
decoder read ports          72       prompt reads of the z0 bins, then next candidate reads
==========================  =======  ========================================================

The least spacing is set by the grid copies (Vote Grid, Latency). When one of three spacings is
70, the first entry of the event three after can reach the bank 152 cycles after the token edge,
7.9 ns before the latest release and clear of the copy end. A bank can then wait one clk80 cycle
for its copy and set ``hold_error``, with its bins and the result unchanged, so 70 is taken. The
decoder read ports give way instead, and the z0 bins of the event before a spacing below 72 are
left incomplete (MET Accumulator, z0 Bins), which no frame uses. Admission drains its credit
over the cycles up to the next ``event_start``, which ``grid.admit`` reproduces with the period
set to the spacing. State kept over more than one spacing is not reached either. The engines
write a vote record slot from ``R + 56`` and the detail pass reads it up to ``R + 288``, while the
fourth accepted event after, the next in that slot, writes it from ``R + 336`` at the earliest
(4 x 70 + 56). A candidate table half is read up to row 61 and written again by the second
accepted event after, from ``R + 161``.

When the release of event 0 follows the last sent release by 44 cycles or more and the last
taken one by less than 70, it is sent and not taken. Its frame is sent on time with only its header and link fields, every other part is
sent as zero, and the frame is counted in ``late_count``.

Each release not sent (``skip``) and each frame sent with a part missing (``late``, the pulse that
``late_count`` counts) adds one to FRAMES_LOST, so an event is counted at most once. Either, and a
record skipped by the store, lights the error LED.

Frame
~~~~~

Word ``w`` of the frame forms on cycle ``S + 2 + 4w``, where ``S`` is the start cycle, and is
passed to ``output_link`` on the next cycle. The slot is read into registers every cycle and each
word is selected from them a cycle before it forms, so a part must be written three cycles
before the first word that carries it forms. The deadlines are listed below.

=====================  ==============  ==============
Part                   First word      Written by
=====================  ==============  ==============
count                  0               ``S - 1``
MET word               1               ``S + 3``
vote statistics        2               ``S + 7``
vertex block 0         3               ``S + 11``
vertex block 1         4               ``S + 15``
vertex block 2         6               ``S + 23``
vertex block 3         7               ``S + 27``
second MET word        9               ``S + 35``
=====================  ==============  ==============

A part that misses its deadline is sent as zero and the frame is counted in ``late_count``. The
CRC of words 0 to 9 is folded 16 bits a cycle from the cycle each word is loaded, so it is
complete on the cycle the trailer forms, and the trailer alone is formed on that cycle.

Frame Delay
~~~~~~~~~~~

Vertex block 0 is the part that decides the frame start, because it is the last to arrive before
its deadline. ``FRAME_DELAY`` is the number of cycles from the record to the start ``S`` that lets
block 0 meet ``S + 11``. The top level derives it from the cycle of block 0 (Top Level).

Ports
~~~~~

The ports of ``event_builder`` are listed below. All are on clk120.

======================  =====  ========  ===========================================================
Port                    Dir    Width     Function
======================  =====  ========  ===========================================================
``verdict_valid``       in     1         verdicts of the receivers, with ``verdict_accept`` (4) and
                                         ``verdict_flags`` (4 x 5)
``record_*``            in     31        record of ``event_timing``, with ``record_send``
``count_*``             in     11        count of the store
``met_*``               in     49        MET word of the accumulator
``stats_valid``         in     1         with ``stats_tag``, ``grid_invalid``, ``vote_drop``,
                                         ``drop_count`` and ``outside_count``
``vertex_valid``        in     1         with ``vertex_tag``, ``vertex_index``, ``vertex_block``
``met2_valid``          in     1         with ``met2_tag`` and ``met2_word``, unused in release 1
``word_load``           out    1         a frame word, with ``word_data`` (48)
``frame_busy``          out    1         a frame holds the link, from the cycle after its start
                                         to the 43rd
``frame_count``         out    16        frames sent
``late_count``          out    16        frames with a part sent as zero
``skip_count``          out    16        records not sent, and events that came due while a frame
                                         held the link (none, by the sent rule)
``skip``                out    1         a record not sent, or an event due while a frame holds the
                                         link, on this cycle
``late``                out    1         a frame with a part missing ends on this cycle
======================  =====  ========  ===========================================================

The header mask is the complement of ``verdict_accept``, and the link fields of the error flag
word are the ``verdict_flags`` bits.

Output Link
-----------

``output_link`` loads a clk120 hold register with a frame word on ``word_load`` and flips a
toggle flop. Only frame words cross to clk240, so every held word stays in the register for at
least four cycles. Idle words are made on the clk240 side. A lane shift register that has sent
the last bit of a word and takes no new word loads the idle pattern, so the idle words keep the
cadence of the last frame word. A frame that starts off that cadence, as the first frame after a
reset or a RESYNC that moves the phase does, cuts the idle word in flight, and every frame word
stays whole.

The clk240 side is the phase-locked crossing of Clocks and Resets. The toggle is captured one
clk240 period after the clk120 edge that launched it, and the held word is captured two clk240
cycles later, 12.5 ns into its 33.3 ns hold. Both captures are flops fed straight from the clk120
flops ``word_toggle_cdc_src`` and ``word_hold_cdc_src``, named ``toggle_sync0`` and ``word_sync0``
for the routed-delay check. A lane shift register loads the captured word a cycle later and sends
two bits a clk240 cycle through ``out_link_phy``, bit 15 on D0. A stopped clk120 side therefore
leaves the link idle. A clk240 reset clears the shift registers to idle, and the ODDRX1F reset
holds the lane and clock pads low until it ends.

The first bit of a frame leaves the pins 54.06 ns after the beginning of its cycle ``S``, that is
four clk120 cycles and five clk240 cycles. The frame of 11 words then takes 366 ns.

The ports of ``output_link`` are listed below.

===============  ====  =====  ======  ===========================================================
Port             Dir   Width  Clock   Function
===============  ====  =====  ======  ===========================================================
``clk120``       in    1              word clock
``reset120``     in    1              clk120 reset
``clk240``       in    1              lane clock, from the same PLL
``reset240``     in    1              clk240 reset, also the ODDRX1F reset
``word_load``    in    1      clk120  load ``word_data``
``word_data``    in    48     clk120  lane ``k`` in bits ``16k + 15`` to ``16k``
``data_pad``     out   3              lane pads
``clk_pad``      out   1              forwarded clock pad
===============  ====  =====  ======  ===========================================================

Resources and Timing
--------------------

Each unit was placed and routed alone at 160 MHz on clk120, and ``output_link`` also at 320 MHz
on clk240, with its ODDRX1F cells removed. The figures are listed below, with the range over
three seeds.

==========================  ===========  ======  ===  ======  ==============================
Unit                        Logic cells  FF      EBR  MULT18  Fmax, MHz
==========================  ===========  ======  ===  ======  ==============================
``event_timing``            201          157     0    0       229.3 to 244.1
``track_decoder``, a side   1,957        2,373   7    4       170.9 to 179.4
``candidate_store``         1,677        2,114   0    0       193.3 to 198.3
``met_accumulator``         2,444        1,344   2    2       181.5 to 184.2
``event_builder``           1,706        864     0    0       165.3 to 176.9
``output_link``             106          154     0    0       432.7 to 495.1, clk240 372.4
                                                              to 414.3
==========================  ===========  ======  ===  ======  ==============================

The two decoder sides exceed the requirement's estimate of 3,600 LUTs for the decoders, and the
accumulator its 1,200. The worst routed delay of the clk120 to clk240 nets was 1.53 ns against
the 4.16 ns bound. The figures of each run are kept in the run records.

Verification
------------

Each unit has a testbench in ``tests/tb/units`` on vectors that ``scripts/gen_unit_cases.py``
writes into ``tests/cases/units`` from the model. ``make -C tests/tb/units all`` runs them in
Verilator, and every bench is also run with a planted fault for each kind of check, which must
fail. The benches are listed below.

=========================  ====================================================================
Bench                      Cases
=========================  ====================================================================
``event_timing_tb``        RESYNC at six phases and offsets up to 127, BC0 at good, repeated and
                           bad phases, EC0, an unknown code, a reset inside a command, the three
                           crossing phases, resync flag with a link left out of ``link_enable``,
                           runs of RESYNCs on successive command slots with releases 2 to 71
                           cycles apart, whose sent and taken flags count from the last sent and
                           the last taken release, all against a cycle reference in the
                           generator, and a sweep that loads every ``RESYNC_OFFSET`` from 0 to
                           71 from every decode phase, checked every cycle against the phase,
                           number, decision and release rules and on every release against the
                           sent, taken and tag rules
``event_builder_tb``       builder and output link, frames bit-compared at the pins with
                           ``outframe.frame``, each 54.06 ns from its start cycle to the pin, a
                           late vertex and a late MET word sent as zero, records 71, 70, 73 and
                           74 cycles apart (phase moves of 1 and 2 cycles) and 43, 44, 1 and 50
                           cycles apart, where the records 43 and 1 cycles after a sent one and
                           a stray record are not sent, are skipped on their own cycle and leave
                           the frame of the sent event whose tag they repeat whole, the bits
                           ahead of every frame since the last whole word checked to be the
                           start of an idle word
``track_decoder_tb``       one side against ``decoder.decode`` with generated and random tracks,
                           overlapping cuts, bad frames, rejected links, 20 candidates a link
                           closing at phase 71, reads at the store's cycles, sums, and verdicts
                           that are not taken 2 to 31 cycles after a taken one, which leave the
                           release flags and sums held and set ``release_unclosed`` only when
                           accepted
``candidate_store_tb``     both sides and the store against ``store.number`` and ``store.rows``
                           with exact cycles, 20 candidates on link 0 or 3 against 8 a link,
                           back to back, 80 candidates, rejections, a lone candidate behind 19
                           prompts, records not taken 2 to 74 cycles after a taken one, which
                           are skipped on their own cycle and take no engine slot, the engine
                           slot on ``count_slot``, ``pair_event`` and the table half, the row
                           rule and the least read slack
``met_accumulator_tb``     both sides, the store and the accumulator against ``met.accumulate``,
                           MET words on their cycle and all 64 bins of every event, saturated
                           ``met`` and ``sumpt``, a rejected link, no prompt, runs into one bin
=========================  ====================================================================

The benches do not cover a reset in mid-traffic, a clk240 reset or the wiring between the units,
and the event timing reference is the generator's own model of the rules above, not a model
function.
