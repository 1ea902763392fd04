# Full-Size Runs

Each run below is `make full` (whole design through `flow/synth.tcl`, then nextpnr-ecp5 0.11.1
with `--85k --package CABGA381 --speed 8 --placer static` on seeds 1 to 4), started from a
clean worktree of the commit named.

## Run 1, commit 1b321af: the design does not fit

Synthesis of the whole design took 726 s (yosys 0.69, `synth_ecp5 -nowidelut`, peak 2.5 GB) and
gave the counts below (from `scripts/check_synth.py`).

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 | 57,188 | | |
| CCU2C | 9,796 | | |
| Logic cells at packing (TRELLIS_COMB) | 87,263 | 83,640 | 104 % |
| Flip-flops | 78,807 | 83,640 | 94 % |
| EBR (DP16KD) | 205 | 208 | 98 % |
| MULT18X18D | 147 | 156 | 94 % |

nextpnr packed the netlist and started the static placer, but the logic cells exceed the device,
so the four seeds were stopped before placement finished. The LUT-equivalents (LUT4 plus two per
CCU2C) and flip-flops of each top-level instance, counted from the flat netlist, are below.

| Instance | LUT-equivalents | Flip-flops | EBR | MULT18 | Requirement's LUT estimate |
|---|---|---|---|---|---|
| vote admission | 20,464 | 5,870 | 0 | 0 | none listed |
| eight pair engines | 14,554 | 38,141 | 112 | 136 | 20,800 |
| vote grid, 16 banks | 13,627 | 8,599 | 64 | 0 | 5,600 |
| management | 6,465 | 5,294 | 2 | 0 | 4,500 |
| four link receivers | 6,102 | 4,564 | 8 | 0 | 5,600 |
| clustering | 4,746 | 3,019 | 5 | 0 | 4,500 with details |
| vertex details | 4,546 | 4,360 | 0 | 0 | |
| two decoder sides | 4,192 | 4,832 | 14 | 8 | 3,600 |
| MET | 1,384 | 818 | 0 | 2 | 1,200 |
| candidate store | 1,349 | 1,872 | 0 | 1 | 3,000 |
| event builder | 1,284 | 734 | 0 | 0 | 2,000 with output |

The vote admission and the grid banks together take 34,000 LUT-equivalents where the plan counted
5,600, and the engines hold 48 % of all flip-flops in pipeline delay lines. The next attempt
reworks admission (per-lane decisions instead of a bank crossbar), the grid banks, clustering and
the detail pass, the management unit, and the engine delay lines, each unit held to its own bench
against the model. A synthesis without `-nowidelut` is run beside it to see what the wide-LUT
multiplexers save.

Not run: placement, routing, timing and the crossing check, since the netlist does not fit.

A second synthesis of the same commit without `-nowidelut` (759 s) gave 78,087 LUT4 and 5,483
PFUMX against 76,780 LUT4 with the option, so the wide-LUT multiplexers do not save logic cells
here and the flow keeps `-nowidelut`.

## Run 2, commit cdb391c: the netlist packs but does not place

The unit reductions of run 1 brought synthesis (773 s) to the figures below
(`scripts/check_synth.py`), and nextpnr packed the netlist.

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 plus two per CCU2C | 72,004 | | |
| DPR16X4 RAM sites (six LUTs each) | 4,236 | | |
| Logic cells at packing (TRELLIS_COMB) | 82,467 | 83,640 | 98.6 % |
| Flip-flops | 81,456 | 83,640 | 97.4 % |
| EBR (DP16KD) | 206 | 208 | 99 % |
| MULT18X18D | 146 | 156 | 94 % |

Only 24,762 of the flip-flops were paired with the LUT that drives them, because most of the
rest are delay lines fed by other flip-flops. The counts of each top-level instance were taken
with `scripts/instance_usage.py` (cells named by synthesis are given to the instance of most of
their neighbours, so the split is an estimate).

| Instance | LUT-equivalents | Flip-flops |
|---|---|---|
| vote admission | 20,917 | 6,655 |
| vote grid, 16 banks | 13,583 | 8,311 |
| eight pair engines | 14,254 | 40,195 |
| management | 4,258 | 4,151 |
| vertex details | 3,861 | 3,992 |
| clustering | 3,822 | 2,937 |
| two decoder sides | 4,887 | 5,088 |
| four link receivers | 5,898 | 4,466 |
| event builder | 1,592 | 803 |
| MET | 1,393 | 859 |
| candidate store | 1,328 | 3,781 |

Two placements of seed 1 were started side by side. The analytical placer (`--placer heap`)
stopped after 7 min 13 s:

```
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

The static placer (`--placer static`) spread the cells to 13.5 % COMB overlap and then stayed in
its strict legalisation (`Strict legalising 112772 cells...`) from 7 min after its start until
it was stopped 36 min later without a result.
Both attempts show that the netlist has to shrink before the design can be placed. The next
attempt moves the engine delay lines into distributed RAM and reworks admission, the grid banks,
clustering and the detail pass for area, each against its own bench.

## Run 3, commits c378ac3 and d93bd37: packs at 86 %, placement cannot be legalised

The engine delay lines in distributed RAM, the admission queues, the grid banks, the receivers
and the decoders were reduced for area, each against its own bench (Out-of-Context Runs). The
whole design then synthesized (716 s at d93bd37) and packed as below.

| Resource | c378ac3 | d93bd37 | Device |
|---|---|---|---|
| LUT4 plus two per CCU2C | 64,392 | 61,503 | |
| DPR16X4 RAM sites (six LUTs each) | 5,052 | 5,052 | |
| Logic cells at packing (TRELLIS_COMB) | 74,963 (89.6 %) | 71,954 (86.0 %) | 83,640 |
| Flip-flops | 64,741 (77.4 %) | 64,348 (76.9 %) | 83,640 |
| EBR | 206 | 206 | 208 |
| MULT18X18D | 146 | 146 | 156 |

Every placement of these netlists failed to legalise:

| Netlist | Placer | Result |
|---|---|---|
| c378ac3 | static, seeds 1 and 2 | in `Strict legalising 85484 cells...` for 15 min, stopped for the newer netlist |
| d93bd37 | static, seeds 1 and 2 | in `Strict legalising 83713 cells...` for 62 min, then stopped |
| d93bd37 | heap, beta 0.9, 0.7 and 0.5 | `ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.` |
| d93bd37 | sa | initial placement stopped at 123,000 of 137,497 cells after 20 min |
| d93bd37, eight-way selects left to synthesis | heap | `ERROR: Unable to find legal placement for cell 'g_engine[0].engine.vote_quality_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts` |

The last run names the cause. nextpnr-ecp5 places a flip-flop only in a logic tile (four slices,
eight flip-flops) whose flip-flops all share its clock and set/reset net, and in a slice whose
flip-flops share its clock enable. Counted from the d93bd37 netlist, the 64,348 flip-flops fall
into 714 clock and set/reset groups (613 of them synchronous clears on LSR, 342 of those with
fewer than eight flip-flops) and need at least 8,570 of the 10,455 tiles before any LUT is
placed, and the 842 distributed RAMs take the write clock and enable of another 842 tiles. The
logic-cell share alone does not decide whether the design places.

## Run 4, commits f19f500 and a5b9c80: synchronous resets out of the tiles, the design places

Only 7,130 to 7,523 tiles were needed for the flip-flops at f19f500 by the count above, yet the
placers still failed, and 613 of the 714 clock and set/reset groups were synchronous clears that
yosys maps to the flip-flop LSR. `flow/synth.tcl` now legalises flip-flops without synchronous
reset cells, so those clears stay in the LUTs (a5b9c80). The groups fell from 708 to 101 at
f19f500 for 4,565 more LUTs, and both placers then legalised the netlist, while the netlist
synthesized the old way failed again beside it.

| Netlist | LUTs with RAM sites | Logic cells at packing | Flip-flops | heap | static |
|---|---|---|---|---|---|
| f19f500, old flow | 67,734 | 73,117 (87.4 %) | 56,023 | `Unable to find legal placement` | in strict legalisation after 10 min, stopped |
| f19f500, synchronous resets in LUTs | 72,299 | 77,706 (92.9 %) | 56,021 | legalised, refining | legalised, routing |
| a5b9c80 (admission flip-flop cut) | 72,113 | 77,532 (92.7 %) | 54,487 | legalised | legalised on seeds 1 and 2 |

The placer's own estimate after placing f19f500 on seed 1 shows how far the clocks are from
closure:

```
Info: Max frequency for clock                  '$glbnet$clk240': 171.61 MHz (FAIL at 240.50 MHz)
Info: Max frequency for clock        '$glbnet$g_link[0].rx_clk': 109.59 MHz (FAIL at 120.25 MHz)
Info: Max frequency for clock                 '$glbnet$mac_clk': 103.47 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                   '$glbnet$clk80': 66.93 MHz (FAIL at 80.16 MHz)
Info: Max frequency for clock                  '$glbnet$clk120': 65.92 MHz (FAIL at 120.25 MHz)
```

Routing of that placement with router1 started on 342,949 arcs and slowed to a few thousand arcs
in five minutes with 313,786 left after 716 s, because the routing is congested at this fill.
The a5b9c80 placements did the same, and router2 on four threads reduced its overused wires only
slowly. The figures when the session ended are below. No routing completed, so there is no
routed timing, hold figure, crossing check or bitstream.

| Run | Router | Time routing | State |
|---|---|---|---|
| a5b9c80, static, seed 1 | router1 | 3,704 s | 299,567 of about 343,000 arcs left |
| a5b9c80, static, seed 2 | router1 | 3,594 s | 276,887 arcs left |
| a5b9c80, static, seed 3 | router2, 4 threads | about 38 min | iteration 4, 116,185 wires overused (145,521, 120,756 and 114,379 after iterations 1 to 3) |
| f19f500, synchronous resets in LUTs, static, seed 2 | router2, 3 threads | about 30 min | iteration 3, 116,721 wires overused |
| f19f500, synchronous resets in LUTs, static, seed 1 | router1 | 1,334 s | 310,241 arcs left, stopped to free the cores |

`flow/full.mk` now routes with router2 on four threads and lets nextpnr through a missed clock,
so that the report of a completed run can be read by `scripts/check_timing.py`. The next steps
are to let one router2 run finish, which takes longer than a session at this fill, and to take
the logic cells of the design further down, since the congestion follows from 92.7 % of the
logic cells and 206 of 208 EBR in use.

A fifth static placement of a5b9c80 (seed 4) was run with `--no-route` for the placement
picture and utilisation kept at the time; both were replaced by those of run 6. Its estimates
after placement were:

```
Info: Max frequency for clock                  '$glbnet$clk240': 147.99 MHz (FAIL at 240.50 MHz)
Info: Max frequency for clock                 '$glbnet$mac_clk': 102.87 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                   '$glbnet$clk80': 79.40 MHz (FAIL at 80.16 MHz)
Info: Max frequency for clock                  '$glbnet$clk120': 70.10 MHz (FAIL at 120.25 MHz)
Info: Max frequency for clock        '$glbnet$g_link[0].rx_clk': 140.39 MHz (PASS at 120.25 MHz)
```

The paths behind these estimates were not analysed in this run.

## Run 5, commit 4456ec0: router2 stalls, the wires are full

The area work of run 4 brought synthesis (12 min) to 45,792 LUT4, 8,415 CCU2C and 1,100
DPR16X4, and the netlist packs at 74,153 logic cells (88.7 %) and 53,434 flip-flops (63.9 %).
Three placements were routed side by side with router2 on four threads each: the committed flow
on seed 1, the static placer on seed 2 with `--router2-heatmap`, and the HeAP placer on seed 1.
All three placed in 30 to 35 minutes. Their overused wires stopped falling after the third pass
of router2 and then rose, so the runs were stopped.

| Placement | Pass 1 | Pass 2 | Pass 3 | Pass 4 | Pass 5 |
|---|---|---|---|---|---|
| static, seed 1 | 137,956 | 109,722 | 100,712 | 101,683 | 106,922 |
| static, seed 2 | 133,629 | 102,641 | 91,685 | 90,107 | stopped |
| HeAP, seed 1 | 133,181 | 101,836 | 90,668 | 89,335 | 92,129 |

The heatmap of the third pass shows why. The short general wires are close to full across the
die, not in one spot: 163,443 of about 192,000 V02 wires and 154,982 of about 191,000 H02 wires
were in use, and the overuse sat mostly on V02 (21,041), H06 (16,097), H02 (12,577) and the
switch-box wires that nextpnr does not type (21,741). By tile the overuse was about twice as high
in the middle third of the die, where admission and the grid are placed, as at the edges. By net,
admission held 25 % of the overuse (its lane words fan out to the 48 queue-write selects of the
16 banks), the grid 16 %, the eight engines 31 % and clustering and details 8 %.

Two costs of the packed netlist were found on the way. nextpnr adds a feed-in and a feed-out
CCU2C to every carry chain, 2,464 cells (4,928 logic cells) for the 1,232 chains of this netlist,
which is why 69,222 LUTs before packing became 74,153 logic cells. And of the 5,351 flip-flops
with synchronous clears, 4,959 share one of 234 clear nets with at least eight others, so the
choice of run 4 to put every clear into the LUTs cost about 2,700 LUTs that the LSR can carry
without splitting tiles. `flow/synth.tcl` now puts clears of eight or more flip-flops on the LSR
(13ea617), which packs the same sources at 71,362 logic cells (85.3 %).

The placer's estimates after placement on seed 1 were clk120 58.93 MHz, clk80 69.81 MHz,
mac_clk 99.08 MHz and the receive clocks 123.1 to 153.3 MHz. Nothing was routed, so no routed
timing, crossing check or bitstream exists for this commit.

## Run 6, commits 13ea617 and b722ac5: fewer logic cells, router2 still stalls

Two more netlists were placed and routed. The first (13ea617, the sources of 3c1579b with the
synchronous clears of eight or more flip-flops on the LSR) packs at 71,362 logic cells (85.3 %).
The second (b722ac5) adds the logic-cell cuts in the engines (312 a engine), the grid (861) and
clustering and details (73), and the timing work on admission (+362) and the management unit.
Its synthesis took 10 min and packs at 68,239 logic cells (81.6 %) and 53,975 flip-flops (64.5 %),
with 206 of 208 EBR and 146 of 156 multipliers.

router2 weighs the congestion cost of an arc by one minus the square of its criticality, so
with every clock far from closure the most critical arcs hardly see congestion. To test whether
that blocks convergence, each netlist was also placed and routed with `--no-tmdriv`, which turns
off timing weights in the placer and the router. The overused wires after each pass of router2
are below.

| Netlist | Placement and routing | Pass 1 | Pass 2 | Pass 3 | Pass 4 | Pass 5 |
|---|---|---|---|---|---|---|
| 13ea617 | static, seed 1 | 143,374 | 119,831 | stopped | | |
| 13ea617 | static, seed 1, `--no-tmdriv` | 141,040 | 113,382 | 108,248 | stopped | |
| b722ac5 | static, seed 1 (the committed flow) | 131,189 | 101,659 | 90,356 | 88,922 | 92,409 |
| b722ac5 | static, seed 1, `--no-tmdriv` | 129,437 | 96,478 | 86,003 | 86,181 | |
| b722ac5 | HeAP, seed 1, `--no-tmdriv`, `--placer-heap-beta 0.8` | 146,894 | 126,442 | stopped | | |
| b722ac5 | static, seed 1, `--router2-alt-weights` | 88,209 | 89,936 | 89,802 | stopped | |

router1 on the 13ea617 placement with `--no-tmdriv` still had 277,973 of 333,342 arcs to route
after 1,118 s, as slowly as in run 4. Without timing weights router2 ends each pass with about
5 % fewer overused wires, and the fall stops in the same way, so criticality is not the main
cause and the flow stays timing-driven. Lowering the HeAP density target spread the cells over
longer wires and made the overuse worse. router2's alternate weights start far lower but stay at
about 89,000 from the first pass, the level where the default weights stall. Cutting 7.9 % of
the logic cells (74,153 to 68,239) lowered the overuse after the third pass by only about 10 %,
because the wire demand of the middle of the die is set by the nets that cross it: the lane words
that admission fans out to the 48 queue-write selects of the sixteen banks, the votes from the
eight engines, and the grid's reports to clustering.

The placer's estimates for b722ac5 on seed 1 were clk120 70.81 MHz, clk80 83.18 MHz (above its
80.16 MHz clock), clk240 129.05 MHz, mac_clk 141.26 MHz, the RGMII receive clock 124.95 MHz and
the link receive clocks 140.0 to 179.4 MHz. No routing completed, so there is again no routed
timing, hold figure, crossing check or bitstream. The next step is a smaller vote path: the
eight-way selects of the admission queue writes alone take about 4,000 LUTs, and all the lane
selects of admission about 7,300.

The placement picture (`placement.png`, one pixel block a tile, coloured by top-level instance:
the eight engines in reds to purples, admission and the grid in magenta, clustering and details
in pink, receivers and decoders in teal, the candidate store in brown, management in olive, MET
and the event builder in peach) and `pnr_utilization.txt` come from a static placement of
b722ac5 on seed 1 run with `--no-route`, which gave the same estimates as the routed runs of that
seed. The engines are packed into the left third of the die, and admission and the grid, 39 % of
the logic cells, fill most of the middle and the right, so every vote crosses into one large
region whose own nets run between all sixteen banks. The colours follow
`scripts/placement_png.py`, which now tests clustering names before the grid's, since clustering
cells also carry bank names.

## Run 7, commits 555620e and 77e741a: fixed multiplier and block RAM sites

The placement of b722ac5 (run 6) was read cell by cell: each engine had its 17 multipliers
spread over the whole width of the die (engine 4 from column 9 to column 110) and its 14 block
RAMs over three RAM rows, while its logic sat in the left third, so every engine wired its
arithmetic across the die. The placer spreads the multipliers and block RAMs evenly when they are
free. `flow/floorplan.py` now fixes them before placement (nextpnr `--pre-place`): each engine
takes a run of 17 multiplier sites in one multiplier row and 14 block RAM sites in the nearest
RAM row, the grid banks take RAM rows Y82 and Y70, and the links and management take RAM sites by
their pins. The first version (555620e) left the decoder sides and the MET unit free; they took
the sites that remained in the middle of the die and pulled the right-hand decoder side there.
The second version (77e741a) fixes every multiplier and block RAM, with each decoder side at the
row ends by its links. The script stops nextpnr on a group whose cell count does not match its
sites, on a block RAM or multiplier left without a site and on a name that none of a group's
memories match; `tests/scripts/test_floorplan.py` runs it on small netlists that hold only the
image's multipliers and block RAMs, three of which must fail.

Legal wirelength after HeAP's sixth iteration fell from 1,368,839 (run 6, without timing
weights) to 940,790. The overused wires after each pass of router2 (four threads) are below;
runs on the b722ac5 netlist were started by hand with the committed flags plus `--pre-place`,
the 77e741a runs are `make full-seeds SEEDS="1 2"` on the netlist of 8d64216 (same sources as
b722ac5 except a simulation-only check in the register slave).

| Netlist and floorplan | Placement | Pass 1 | Pass 2 | Pass 3 | Pass 4 | Pass 5 | Pass 6 | Pass 7 |
|---|---|---|---|---|---|---|---|---|
| b722ac5, version 1 | static, seed 1 | 118,684 | 82,408 | 65,478 | 57,933 | 55,090 | 55,740 | stopped |
| b722ac5, version 1 | static, seed 2 | 118,954 | 81,751 | 65,629 | 56,432 | 54,345 | 54,487 | 57,155 |
| b722ac5, version 1 | HeAP, seed 1 | 118,325 | 82,932 | 65,723 | 58,694 | 56,493 | 56,908 | 59,386 |
| 8d64216, version 2 | static, seed 1 | 118,687 | 80,650 | 63,422 | 55,086 | 51,982 | 51,736 | stopped |
| 8d64216, version 2 | static, seed 2 | 117,994 | 80,356 | 62,732 | 54,685 | 51,450 | 51,261 | stopped |

The floorplan cuts the stall level of router2 from about 89,000 overused wires (run 6) to about
51,000, but router2 still stops falling after the fifth pass, so no routing completed. Static
placement now takes 12 to 13 minutes, and each router2 pass 2 to 4 minutes.

A heatmap of the version 1 placement on seed 2 (`--router2-heatmap`, pass 6, where the run
stalled) gives where the overuse is now. By the instance that holds most logic cells of a tile,
admission has 34 % of it, the grid 24 %, the engines 17 %, details and clustering 11 % and the
decoder sides 5 %. Per tile the vote path (admission 14.2, grid 16.0, clustering 15.8, details
11.8) is about twice as congested as the engines (6.5), links (4.8) and management (3.2). The
hottest tiles lie in rows 36 to 60 of columns 32 to 72, where admission's lane pipeline sits
beside the engines, and in rows 66 to 90 of columns 72 to 120, under the grid banks. Of
admission's own share, the lane words carry about half: the 80 bits of `lane_address4`, the 80 of
`lane_address_run` and the 96 of each of `lane_run2` to `lane_run4` run as die-wide nets to the
selects of all sixteen banks.

The placer's estimates on the version 2 placements were clk120 74.15 and 75.90 MHz, clk80 79.92
and 70.01 MHz, clk240 134.43 and 129.05 MHz, mac_clk 126.02 and 116.89 MHz, the RGMII receive
clock 153.26 and 187.55 MHz and the link receive clocks 156.9 to 192.3 MHz (seeds 1 and 2).

## Run 8, commit 0ec8048: lane word copies, reverted

Half of admission's share of the overuse in the run 7 heatmap sat on the lane words, which ran as
die-wide nets to the selects of all sixteen banks. Commit 0ec8048 gave each register of a lane
word one copy for each group of four banks (1,373 flip-flops more, `runs/ooc/grid.md`), and the
netlist packs at 68,275 logic cells and 55,348 flip-flops. It was placed with the version 2
floorplan; the `--no-tmdriv` run turns off timing weights in the placer and router.

| Placement | Pass 1 | Pass 2 | Pass 3 | Pass 4 | Pass 5 | Pass 6 | Pass 7 |
|---|---|---|---|---|---|---|---|
| static, seed 2 | 119,090 | 80,899 | 63,663 | 55,571 | 52,635 | 52,984 | stopped |
| static, seed 2, `--no-tmdriv` | 120,143 | 78,489 | 61,062 | 54,536 | 53,904 | 56,116 | 60,971 |
| static, seed 1 | 120,742 | 83,237 | 65,403 | 58,353 | 56,137 | stopped | |

The copies did not lower the stall (51,261 and 51,736 without them in run 7), and without timing
weights the overuse stalled at the same level and then rose faster. The placer's estimates on
seed 2 fell to clk120 65.09 MHz and clk80 65.22 MHz (75.90 and 70.01 MHz in run 7). The copies
were reverted. Together with run 7 this places the cause in the density of the vote path rather
than in any one group of nets: admission, the grid, clustering and details hold about 46 % of
the logic cells and sit in the lower third of the die and along admission's lane pipeline at
about twice the wire demand per tile of the engines, and the device has no free block RAM to
spread the grid banks further. The design needs a vote path with markedly fewer logic cells, or
fewer logic cells in all, before router2 can finish.

## Run 9, commit 8d64216 with the version 2 floorplan: placer settings

Two placer settings were tried on the run 7 netlist and floorplan, to see whether a less dense
vote path would route. HeAP was run on seed 1 with `--placer-heap-beta` 0.85 and with the default
0.9, and the lane-copy netlist of run 8 was placed again on seed 2 with `--parallel-refine`.

| Placement | Pass 1 | Pass 2 | Pass 3 | Pass 4 | Pass 5 | Pass 6 | Pass 7 |
|---|---|---|---|---|---|---|---|
| HeAP, seed 1, beta 0.85 | 115,557 | 80,037 | 63,025 | 55,571 | 52,762 | 53,164 | 55,128 |
| HeAP, seed 1, beta 0.9 | 115,557 | 80,037 | 63,025 | stopped | | | |

Both HeAP runs reported the same estimates and the same overuse pass for pass, so the density
limit did not change this placement, and `--parallel-refine` gave the same overuse as run 8's
seed 2 for the three passes it ran. HeAP stalls at the level of the static placer (about 52,800
after the fifth pass). Its estimates were clk120 74.84 MHz, clk80 64.31 MHz, clk240 155.11 MHz
and mac_clk 129.05 MHz.

The placement picture (`placement.png`) and `pnr_utilization.txt` now come from a static
placement of e879ac3 (the sources of 8d64216 with the MIN_DPHI floor of the settings register) on
seed 1 with the version 2 floorplan, run with `--no-route`. That netlist packs at 68,188 logic
cells (81.5 %) and 53,975 flip-flops, and the placer's estimates were clk120 69.58 MHz, clk80
69.12 MHz, clk240 134.43 MHz and mac_clk 120.55 MHz. In the picture the engines sit as compact
blocks along the three multiplier rows and the vote path fills the lower third of the die.
