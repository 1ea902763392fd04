# Level-1 Displaced-Vertex and Track-MET Board Image

Firmware for the Level-1 displaced-vertex and track-MET board on an LFE5U-85F, speed grade 8,
CABGA381. The image receives four 480 Mb/s track links, intersects every pair of displaced
candidate tracks in eight pair engines, votes the intersections into a 1 mm grid, finds up to four
vertices, computes the track MET and returns one output frame per event a fixed number of crossings
after the event's acceptance window. Every output word is defined by the bit-exact Python model in
`model/l1vtx`.

The specification is `doc/specification.rst`, the ports and registers seen from outside are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

## Test command

```
make -j6 --output-sync=target ci
```

It lints the RTL, checks the documents, runs the model and script tests, the unit testbenches and
the short top-level testbench, synthesizes and packs the whole design, checks the pin plan against
the Trellis database, and runs the planted-fault table, six stages at a time. `.ci/run` installs
what it needs and calls it.

## Full-size and outside-CI targets

| Target | What it does |
|---|---|
| `make release` | every recorded result from the committed files: CI, model check, efficiency, skeleton, full-length cases, full-size run and its record |
| `make full` | whole design synthesized, placed with every multiplier and block RAM on its floorplan site and routed on four seeds, timing and crossing checks, bitstream |
| `make full-record` | copies the figures of the last `make full` into `runs/full/` |
| `make skeleton` | I/O skeleton that froze the pin plan, and the failing split-bank variant |
| `make model` | Murphi models of the register protocol (apt package rumur) |
| `make efficiency` | vertex efficiency run of the model at 80 tracks an event |
| `make tb-top-long` | full-length top-level cases, including 80 tracks an event with 32 candidates |
| `make ooc OOC_TOP=...` | one unit placed and routed out of context |

`build/` is a link to a folder under `/var/cache` on the development machine and a plain folder
elsewhere. Stages are redone when the content of their inputs changes.

## Sign-off checks

`make full` runs nextpnr on every seed without an allow-fail option, keeps the exit code, report
and log of each, and then judges them with two checks (Timing Sign-Off and Routed-Delay Bounds in
the specification).

- `scripts/check_timing.py` passes a seed when every clock of `flow/clocks.tsv` is in its report
  at no less than its frequency, its log shows a completed routing and no hold violation, and
  nextpnr exited with 0. Timing is signed off when seed 1 and one other seed pass and the run
  output of every seed can be read, and every seed must report every clock.
- `scripts/check_crossings.py` gives every crossing net of seed 1 the bound of the first class of
  `flow/crossings.tsv` that matches its cells, chosen by the driving flop where synthesis keeps
  its name: min(Ts, Td) for Gray pointer bits, multi-bit synchronizer buses and handshake words,
  Td for single-bit levels, toggles and running flags, and none for reset requests. Nets with
  an unclocked end at a pin or clock cell are classed by their own rules, each with its reason,
  and any other unclocked net fails.

No full-size routing has completed, so neither check has run on a routed design. Both run in CI on
the reports of `tests/cases`, the crossing rules on all 721 crossing endpoints of the packed
netlist with one pointer bit made too slow in each failing case. The timing check passes the
four routed seeds of the I/O skeleton, which carries the same eleven clocks
(`runs/full/signoff_checks.md`, known issue 19).

## Status

The figures below come from the run records in `runs/`, each of which names its commit. Unless a
row says otherwise they hold at the commit that last changed this file.

| Item | State |
|---|---|
| Specification, interface, review table | written; review rows DR-01 to DR-11, R2-1 to R2-5 and R3-1 to R3-13 |
| Pin and bank plan | frozen; I/O skeleton packed, placed and routed on four seeds with every clock met (`runs/skeleton`) |
| Bit-exact model | every unit; 648 model and script tests pass, 4 listed misses run as strict expected failures |
| Vertex efficiency | 97.65 % within two bins at 80 tracks an event, quality ranked ahead of count (`runs/efficiency`) |
| Register protocol model check | both Murphi models pass at e0909f2, with the registered lookup compares; seven planted protocol faults caught (`runs/model`) |
| RTL | every unit of the event path and the management unit, at full size |
| Unit benches | every unit against the model, each shown to fail on a planted fault; MDIO and flash decoded at the pins; the management bench resets phy_rx_clk in mid-frame and answers the next request |
| Planted-fault table | eight active rows caught (one in the constraints), five shown equivalent or not building and replaced (`tests/mutants/table.tsv`) |
| Top-level bench, short cases (CI) | 23 of 23 match the model bit for bit at the pins, among them ENGINE_SETTINGS written while events run, RESYNC moves of plus and minus one and two cycles and large moves decoded on phases 68 and 71, and RESYNCs that release event 0 2 to 22 cycles after vertex-carrying events |
| Top-level bench, full-length cases | 175 of 175 pass at aae4c1e, among them the sweep of event 0 from 2 to 72 cycles after the release before it; the 30 earlier ones also at b8f51d1, the first 19 also at 8fdfdca, f19f500, 6cd7c38, b722ac5 and 5d7f8d8 (`runs/tb_top`) |
| Latency | 2,956.6 ns on time, at most 2,973.2 ns, fixed per event (`doc/spec/top.rst`); 2,942.9 to 2,968.0 ns measured at the pins at f19f500, b722ac5 and 5d7f8d8, every frame ending 3,487.8 ns after its event's nominal start |
| Out-of-context timing | every unit meets its clock plus a third on every seed run, vote admission since 6714e33 and the management unit since 3c1579b; margins thin on admission clk120 and the grid's clk80 (`runs/ooc/README.md`) |
| Full-size implementation | synthesized and packed at e879ac3: 68,188 logic cells (81.5 %), 53,975 flip-flops (64.5 %), 206 of 208 EBR, 146 of 156 multipliers; every multiplier and block RAM on a fixed site (`flow/floorplan.py`, 77e741a); placed on the static and HeAP placers, no routing completed: router2 stalls near 51,000 overused wires with the floorplan, down from about 89,000 without it (`runs/full`, runs 5 to 9) |

## Known issues

1. **Full-size routing and timing.** The design packs at 81.6 % of the logic cells (8d64216)
   with 206 of 208 EBR and places on both placers, but no routing has completed, so no clock of
   the full design is met, hold is unchecked, the crossing delays are not checked in context
   (review row R2-5), and no full-design bitstream exists. Fixing every multiplier and block RAM
   to a floorplan (`flow/floorplan.py`) cut the level at which router2 stalls from about 89,000
   to about 51,000 overused wires, after the fifth pass. Copies of admission's lane words for each
   group of four banks, running without timing weights, the HeAP placer and nextpnr's parallel
   refinement did not lower it further. A router2 heatmap puts about two thirds of the overuse in
   the vote path (admission, the grid, clustering and details), which holds about 46 % of the
   logic cells at about twice the wire demand per tile of the engines, in the lower third of the
   die where the grid's block RAM rows are; the device has no free block RAM to spread the banks
   further (`runs/full`, runs 7 to 9). The vote path needs markedly fewer logic cells, or the
   design fewer in all, before it can route. The placer's estimates with the floorplan were
   clk120 74 to 76 MHz, clk80 70 to 80 MHz, clk240 129 to 134 MHz and mac_clk 117 to 126 MHz, so
   closure of clk120, clk240 and mac_clk needs large further work once the design routes.
2. **Resources far above the plan's estimates.** The image needs about 64,000 LUTs with its
   distributed RAM before packing against the requirement's total of about 51,000, and 206 of 208
   EBR. Vote admission (about 16,000 logic cells, 7,300 of them lane selects) has no line in the
   estimate, and the grid banks take about 10,500 against 5,600. nextpnr adds two CCU2C to every
   carry chain, about 4,000 logic cells in all. The estimates are neither padded nor cut. The room
   left for the second MET sum after release 1 is small (its partial sums are already kept by the
   decoders).
3. **Thin out-of-context margins.** Vote admission meets 160 MHz on clk120 by 0.6 % on seed 1,
   and the grid meets 107 MHz on clk80 by 1.8 % on seed 2 (`runs/ooc/README.md`). The whole device
   is expected to take that margin back.
4. **Hand-built cells and tool-dependent chains.** The grid and clustering benches now also run
   the hand-built LUT4, PFUMX, L6MUX21 and CCU2C branches with the cell models of the installed
   yosys (admission's selects, the grid bank chains, the neighbourhood select, the clustering heads
   and the five places in vertex details), each shown to fail on one wrong INIT value. The
   grid-to-details chain bench, the clk80 phase run and the four-state runs stay behavioural, and
   the engine's MULT18X18D branch is not run with these models (yosys has none for it). The
   engine's shared carry chains rely on yosys keeping a chain whole across a bit with non-constant
   inputs, which only the cell count shows (area, not function, depends on it).
5. **Management bench gaps.** The management bench now sends requests back to back and reads the
   output spy, but its back-to-back requests spend at most five cycles in EX (the limit is 83),
   no capture runs at the full event cadence or meets a spy reset, and the receive parser
   rewritten for timing is checked only by the bench's frames (ARP, requests, a bad FCS, a frame
   for another address, the burst, a phy_rx_clk reset in mid-frame).
6. **Engine residual for opposite charges.** The single curvature correction leaves up to 10 mm
   at |sin dphi| 0.1 for two 2 GeV tracks of opposite charge, against the 2 mm of its design
   target. Four spec-derived tests stay in as strict expected failures.
7. **A RESYNC that moves the event phase** keeps the frames of the events released before it
   whole and at their fixed latency (Event Builder, Phase Moves). The top-level close-release
   cases compare them word for word with the model for event 0 released 2 to 22 cycles after
   the release before it, and the full-length sweep for every spacing from 2 to 72 cycles. Event 0 loses its data when its release follows the last taken release
   by less than 70 cycles, a move forward of more than two cycles: its frame carries only its
   header and link fields, and below 44 cycles it is not sent. Either is counted in FRAMES_LOST.
   At 70 cycles a grid bank may wait one clk80 cycle for its copy and set `hold_error`, which
   lights the error LED, and below 72 cycles the z0 bins of the event before stay incomplete (no
   frame uses them yet; the second MET sum will). The model runs admission over 72 cycles for
   every event, so under heavy traffic the event before a short spacing may differ from the
   model. The close-release generator refuses traffic whose admission credit depends on the
   spacing, so no top-level case runs that load. Each spacing runs one traffic seed, and from 4
   to 68 cycles no link frame reaches a window after the RESYNC, so those cases carry no tracks
   after it. Several RESYNCs in close succession are run only in the event timing unit bench.
8. **The first frame after a reset** closes the period that began at the free phase before the
   first RESYNC when that RESYNC is decoded on phase 71, and is event 0 otherwise. It carries a
   number counted since the reset in the first case, and its link fields, resync flag and
   content depend on where the link frames fell against the free phase, as the specification
   says (Event Phase and Flags).
9. **No eye centring.** DELAYF is held at a fixed value and the edge-clock insertion delay is
   not modelled, so the sampling point of an input lane is not proven (R3-10).
10. **One RESYNC_OFFSET for four links.** Links whose cables differ by more than the acceptance
    window cannot all be accepted, since no per-link arrival delay is built (R3-4).
11. **Not built:** the input-frame spy buffers (reads answer `BUS_ERROR`), ICMP echo, and the
    second MET sum, which follows release 1 on the same pins and clocks.
12. **Clustering after a lost result** takes every later result one event late until the next
    grid-invalid event; this only follows a `cluster_error`.
13. **Block RAM behaviour taken from synthesis.** The grid banks rely on the synchronous output
    reset and the NORMAL write mode of DP16KD as yosys maps them, and no simulation model of
    DP16KD is run, so these are checked only in RTL simulation.
14. **Admission relies on tight bounds.** A bank queue flags `staging_error` at level 15 and the
    derived worst level is 14 (Vote Grid, Queue Bound), which depends on the RAM 0 read count
    meeting its routed bound. A bank that stalls now overflows its queue. Its eight-way selects are
    LUT4, PFUMX and L6MUX21 cells written out by hand, simulated with yosys's cell models in the
    grid bench but not as a synthesized netlist.
15. **Decoder queue corner.** The decoder bench now fills a link queue to its 16 entries without
    an overflow and sets `queue_overflow` on the next push, so the flip-flop cut did not shorten
    the queue. The specification does not say which cycle of the free-running count is 0 modulo 3,
    whether a push and a leave on one cycle at 16 entries overflow, or what becomes of the track
    that meets a full queue, and the bench checks none of these.
16. **Release runs not yet done:** four-seed timing with hold, line coverage, the smoke test on
    the synthesized netlist, the four-state Icarus run of the top level (Icarus does not yet parse
    `link_receiver`, `met_accumulator` and `grid_bank`), and the bitstream of the full design.
17. **Assumed figures.** Track-finder resolutions, the timing command format, PHY delays, DELAYF
    step, IDDRX2F bit order and the I/O timing figures are assumed and marked so in the
    specification.
18. **nextpnr prints hold results only when it finds a violation**, so the hold check reads the
    absence of that line together with a completed routing.
19. **Crossing bounds not checked on every net.** The committed crossing rules class all 721
    crossing endpoints of the packed netlist, and the check classes the pin and clock cell nets
    that nextpnr leaves unclocked, but it has not run on a routed report of the whole design.
    nextpnr does not time LUT RAM from its write clock, so the 2 Td bound of the vote-drop FIFO
    and the admission queues is not checked. The command, MDIO and flash pins have no I/O
    budget in the specification.
20. **Smaller open points.** CORE_LOCK_LOSSES and TOP_LOCK_LOSSES stop at 65,535 losses since
    configuration, after which a clear no longer restarts them. The MET accuracy bounds beyond
    1,024 GeV rest on a worked bound, not on the search (`scripts/met_cordic_bounds.py`). The
    crossing check adds the clock-to-output time to nextpnr's arrival time, which may already
    hold it, so its bounds may be tighter than the rule. The committed crossing endpoint list
    (`tests/cases/crossings/design_crossings.tsv`) is made from a synthesized and packed
    netlist outside CI and can fall behind the RTL. The rewritten LINK_REALIGN capture was
    compared with the previous one by co-simulation only, as its equivalence proof timed out.
    The FRAMES_LOST gathering count's bound of 5 is derived, and no test reaches it. The
    management bench cuts a frame with a phy_rx_clk reset only in its payload, not in its
    preamble or the frame gap. A link receive FIFO closes a frame cut by an rx_clk reset only by
    the flush after a missing heartbeat, so it relies on that reset lasting more than 16 clk120
    cycles; the power-up sequencer's pulse of 16 osc_clk cycles (about 77) meets it, and the
    specification does not state the dependence. The committed stand-in case `tests/cases/top/selftest` no longer
    equals what the top-level generator writes today. The top-level generator places links by
    a trailer-to-verdict figure of 14 cycles, meant to put a link without offset in the middle
    of the acceptance window, but on the board RTL such a link has its verdict on phase 67, and
    a shift of a fraction of a cycle moves it by one cycle. The cases resync_wrap_p2 and
    resync_wrap_m2 therefore sit on the window edge; the close-release cases place their links
    from phase 67. The planted-fault stage counts any failure of a check command as a catch
    and does not first run that command on the clean design; the unit and board stages of CI
    run the same benches clean, but not always with the same command line.
