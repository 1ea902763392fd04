=============
Design Review
=============

The plan of the board image was reviewed before design work by breaking it with concrete cases
(rates, buffer depths, clock crossings, resources and pins). A second review of the plan added
the rows R2-1 to R2-5, and rows from later work follow them. The table gives each failing case,
its severity, the fix taken in the specification and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-01
     - critical
     - Links 0 and 1 in banks 7 and 6 both get edge clock 0, because the nextpnr packer numbers
       the first edge clock of every bank 0, and both dividers then claim left CLKDIVF 0, which
       takes only ECLK0. Packing fails, and banks 2 and 3 collide the same way.
     - Both links of a side share one bank (7 and 2) with their forwarded clocks on PCLKT7_0,
       PCLKT7_1, PCLKT2_0 and PCLKT2_1, so they get ECLK0 and ECLK1.
     - I/O skeleton packed and routed before the pins were frozen, with the failing two-bank
       variant shown (skeleton run record). CI packs the whole design. The pin check tests a
       split link.
   * - DR-02
     - critical
     - Latency counted with the worst cases exceeds 3.0 us: 20 candidates on one link take 20
       release cycles, the tables take one write a cycle, and the acceptance window, the
       clk240 crossing and the rounding to a crossing were missing.
     - Pair issue in column order starts as soon as the first candidates are written, so release
       and broadcast hide under it. The output frame is ordered by readiness. The release phase
       is derived from the RTL in the latency section.
     - Top-level latency case at the pins with 20 candidates on link 0 and 8 per link, links
       early and late in the window.
   * - DR-03
     - critical
     - A two-track vertex has one vote and ties with every stray one-vote bin, so the lowest
       address decides and a true vertex survives with about a third probability.
     - Every vote carries a quality figure (agreement in z, pointing of the summed transverse
       momentum). Bins keep the best quality and every ranking uses a total order with quality
       ahead of the address.
     - Vertex efficiency run at 80 tracks an event, which also sets the order of count and
       quality.
   * - DR-04
     - major
     - Beam-line pile-up: merging only within a row gives about 55 entries to one bank against a
       cap of 32, so later votes to every bin of that bank are lost, and even an even spread
       sets the flag on most full events.
     - An open entry per bank merges runs of votes to one bin across rows. A credit count per
       bank, carried across events, models the queue and drops an entry only above 32 queued.
     - Grid unit cases and top-level cases: every vote into one bin, the four beam-line bins,
       votes four bins apart into one bank, full events back to back.
   * - DR-05
     - major
     - A slow release followed by a fast one overwrites candidates 24 to 31 of the table while
       the previous event's last rows still read them, so up to 24 pairs use the wrong tracks.
     - Engine candidate tables hold two events, addressed by event parity.
     - Engine unit case with both table halves in use, top-level back-to-back maximal events.
   * - DR-06
     - major
     - The vertex detail pass needs two reads and a write a cycle on the vote records, and one
       EBR gives one read, so the pass takes 62 cycles and the latency reserve is gone.
     - Two copies of the vote records per engine (even and odd rows), each record holding link
       and slot.
     - Latency case of DR-02, memory plan.
   * - DR-07
     - major
     - A clk80 reset in mid-traffic leaves stale counts in the grid because EBR contents survive,
       and a clk120 reset clears one side of a vote FIFO so the other replays stale entries.
     - A reset of either side of a crossing resets and holds both halves. A clk80 reset is
       followed by a sweep of all three copies, with the grid-invalid flag on the events it
       touches. The MAC's receive side leaves reset with a bad end entry pending, so a frame cut
       by a phy_rx_clk reset is closed and dropped on mac_clk.
     - Grid unit case and top-level cases: clk120 and clk80 reset alone in mid-traffic, then an
       access in the first cycle after release. Management testbench: phy_rx_clk reset while a
       frame is received, then a request that must be answered.
   * - DR-08
     - major
     - With the crossing clock absent, management on clk40 is unreachable. A mac_clk reset loses
       the stored response, so a retransmitted request executes twice, and the first request
       after reset can match the reset value of the stored sequence number.
     - Management runs from the board oscillator, event-path registers sit behind a bridge that
       answers at once when clk40 is down, the stored response has a valid bit and responses
       carry a session number.
     - Murphi models of the register protocol with loss, duplication, reordering and reset
       (make model), and their counterexamples as model tests.
   * - DR-09
     - major
     - An orbit holds 148.5 events, so a counter reset by the orbit signal jumps 300 ns every
       orbit, and a free-running counter has an arbitrary phase.
     - A modulo-72 event phase on clk120, loaded only by RESYNC at a register offset. BC0 is
       checked and counted.
     - Top-level case with BC0 and RESYNC at several phases, cadence unbroken and flags as
       specified.
   * - DR-10
     - minor
     - ODDRX1F needs two new bits every clk240 cycle, and without clk240 logic each bit goes out
       twice, so a frame takes longer than an event period.
     - A 16-bit shift register per lane on clk240, loaded from a clk120 register held for four
       cycles, as the one phase-locked crossing.
     - Full-size timing with clk240 met, output I/O budget.
   * - DR-11
     - minor
     - nextpnr times every path in a domain as one cycle, so a designed two-cycle path fails
       sign-off.
     - No multicycle paths, long paths are pipelined.
     - Full-size timing on four seeds.
   * - R2-1
     - major
     - A bank takes up to three entries in one clk120 cycle. With its queue crossing to clk80 on
       Gray pointers, a pointer that steps from 0 to 2 (000 to 011) can be sampled as 010, so
       the bank reads an entry that was never written.
     - Admission writes the entries of each bank in rotation into three Gray FIFOs, and each
       FIFO has one write port, so its pointer steps by at most one a clk120 cycle. The clk80
       side reads the three in the same rotation.
     - Grid unit cases with three entries a row to one bank, checked entry by entry against the
       model.
   * - R2-2
     - major
     - A link exactly one event out of step after a resync passes CRC, alignment and the
       window, so tracks of two events are mixed in every later frame with no flag.
     - A local event number, cleared by RESYNC and EC0, is compared with every link header. A
       link that differs is masked with the event-mismatch reason, and the output header
       carries the local number.
     - Top-level link fault case with one link an event late.
   * - R2-3
     - major
     - Event release crossing from clk40 to clk120 through a synchronizer lands on one of two
       cycles when the routed delay nears a clk120 period, so events are 71, 72 or 73 cycles
       apart and the admission credit differs from the model.
     - The command stream is sampled on clk120 and the event phase runs on clk120, so no strobe
       crosses from clk40 into the event path.
     - Top-level DR-09 case with an assertion that events are exactly 72 cycles apart.
   * - R2-4
     - major
     - A request that is executed and then lost by a mac_clk reset is executed again when the
       client retries, and a request that resets mac_clk itself is repeated for ever.
     - Settled in the register protocol (Register Protocol section).
     - Murphi message model, counterexample tests in the model tests.
   * - R2-5
     - major
     - With the destination period as the bound, a Gray pointer bit from clk120 to clk80 may take
       12.2 ns while the pointer changes every 8.32 ns, so clk80 samples a code that is neither
       pointer value.
     - The routed delay of every Gray pointer bit, clock-to-output included, is bounded by the
       shorter of the source and destination periods.
     - Routed crossing-delay check of the full-size run, with a planted violation caught once.
   * - R3-1
     - critical
     - The grid bank defaulted to count first while clustering and the total order ranked quality
       first, so a single quality-255 vote could be lost in its bank's report.
     - One order everywhere (quality, count, address), vertices ranked by the peak's order, model
       and RTL defaults set to it.
     - Spec-derived model test of the default order, grid and clustering benches against the
       model.
   * - R3-2
     - critical
     - The output forwarded clock is edge aligned (every core PLL output is used, so no
       quadrature clock exists), while the top-level bench sampled on the edge.
     - The output link is specified edge aligned, and the bench samples mid-bit.
     - Top-level bench sampling-window check.
   * - R3-3
     - major
     - The result cycle of clustering was given as 178 in one section and 185 in another, and
       at 178 the worst-case arrival would be late.
     - The top-level section derives every cycle from the RTL.
     - Top-level latency case, ``result_late`` assertion.
   * - R3-4
     - major
     - One RESYNC_OFFSET serves four links whose cables differ, and a frame one word late can
       fall outside the six-cycle window, so the receiver masks what the model accepts.
     - Open. The links must arrive within the window at one offset. A per-link arrival delay
       is not built.
     - Known issue.
   * - R3-5
     - major
     - A setting written during an event reaches the engine pipeline, which spans the event
       phase wrap, so one event can see two values of MIN_DPHI or Z_WINDOW.
     - Settings are applied on event phase 1, the release cycle, which falls between the
       tracks of two events in the decoders. The top level keeps ENGINE_SETTINGS of each
       released event and presents MIN_DPHI and Z_WINDOW to the engines with rows 3 and 24, the
       cycles at which the engines use them, so every part of an event uses one value. A write
       answered in period P is used from event P + 1 on.
     - Engine bench with the settings changed from event to event, failing on each of five
       wrong change cycles. Top-level case settings_mid_event: ENGINE_SETTINGS written five
       times, answered at phases 2 to 68, while pairs near both limits flow; every frame
       matches the model with exactly one value, and each write is first used by event P or
       P + 1.
   * - R3-6
     - major
     - After a clk120 or clk240 reset the clk240 load could fall on the edge at which the held
       output word changes.
     - The output link carries a word toggle with the held word and loads on a fixed clk240
       edge after it.
     - Output link unit bench, routed delay of the hold-to-shift path.
   * - R3-7
     - major
     - The crossing list missed the management, counter, spy, status and command-input
       crossings.
     - Every crossing is found in the routed netlist by the crossing check, which fails on one
       that no rule names.
     - Routed crossing check of the full-size run.
   * - R3-8
     - major
     - No section derived the end-to-end latency or the release phase.
     - The top-level section derives both from the RTL.
     - Top-level latency case.
   * - R3-9
     - major
     - A RESYNC that moves the event phase while events are in flight. A frame start matched to
       the new phase loses the frames of the events released before the RESYNC, and a move can
       bring two frame starts closer than one frame.
     - Every frame starts when its record is ``FRAME_DELAY`` cycles old, whatever the phase, and
       the result list counts from each event's own row 0, so every event keeps the schedule of
       its release. A frame that would start less than 44 cycles after the one before is not
       sent and is counted in FRAMES_LOST, and no frame is delayed (Event Builder, Phase Moves).
       A period ends only on a wrap, and its link decision and release follow that wrap whatever
       phase a RESYNC loads. A RESYNC off phase 71, or on it with a move back, renumbers the
       running period 0 and cuts no period, so one interval between releases, ``72 - m`` cycles
       for a move of ``m``, differs from an event period (Event Timing). A release is sent 44
       cycles or more after the last sent one and taken 70 cycles or more after the last taken
       one, and a release that is not taken changes no state kept for an earlier event (Releases
       and Their Use), and the prompt reads give way to the next event, so moves of up to two
       cycles lose nothing and no move changes the frames released before it. The output link
       makes its idle words on clk240, so a frame may start on any cycle.
     - Builder unit case with records 70, 71, 73 and 74 cycles apart and frame starts 1, 43, 44
       and 50 cycles apart, with the bits ahead of every frame checked for a cut idle word.
       Event timing sweep of every ``RESYNC_OFFSET`` from every decode phase against the rules of
       Event Timing, and a burst of RESYNCs whose sent and taken flags count from the last sent
       and last taken release. Store and MET unit cases with records 70, 71 and 72 cycles apart,
       store records not taken 2 to 74 cycles after a taken one, decoder verdicts not taken 2 to
       31 cycles after a taken one, builder records not sent.
       Management bench reads FRAMES_LOST. Top-level cases resync_move and resync_wrap: moves of
       plus and minus one and two cycles decoded on phases 68 and 71, and large moves with frame
       starts 43 cycles apart, FRAMES_LOST read over RGMII. Top-level cases resync_close and
       resync_spacing: vertex traffic, event 0 released 2 to 72 cycles after the release before
       it, every word of the three frames before the RESYNC compared with the model.
   * - R3-10
     - major
     - DELAYF is held fixed and the edge-clock insertion delay is unknown, so the sampling point
       can sit anywhere in the 2.08 ns bit.
     - Open. Eye centring with DELAYF on the idle words is not built.
     - Known issue.
   * - R3-11
     - major
     - The EBR and multiplier budgets had no device total.
     - The memory and multiplier plan gives the totals of the full-size synthesis.
     - Full-size utilization.
   * - R3-12
     - major
     - The orbit check was relative to the first BC0 in one section and to a fixed phase in the
       bench.
     - A BC0 is good only at event phase 0 or 36, and after a good one only at the other, so
       it can pass only with a RESYNC_OFFSET of the form 3n + 1. The rule is stated once, in
       Event Phase and Flags.
     - Top-level orbit case.
   * - R3-13
     - minor
     - Smaller contradictions and missing rules: record lifetime, multiplier allocation of the
       engine, output pin state in reset, credit text, VOTE_DROPS on clear, link spies, the
       MIN_DPHI floor, masked-link candidates, reset values, the command input phase, the
       second MET sum budget and an omitted section.
     - Masked-link candidates, VOTE_DROPS, link spies, reset values, the output pin state in
       reset and the omitted section are settled in the documents. The rest are listed as known
       issues.
     - Interface and specification text.
