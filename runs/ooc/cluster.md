# Clustering and vertex detail, out of context

`cluster` (with `rtl/cdc/*.sv`) and `vertex_detail` were synthesized alone with
`synth_ecp5 -nowidelut` and placed and routed with nextpnr-ecp5 0.11.1 (`--85k --package
CABGA381 --speed 8 --placer static --out-of-context`) through the `ooc` target of
`flow/ooc.mk`, with the output directory moved under `build/cluster`:

```
make ooc OOC_TOP=cluster OOC_FILES="rtl/cluster.sv rtl/cdc/*.sv" OOC_FREQ=107 OOC_SEED=<n> \
    OOC_DIR=build/cluster/ooc/cluster_seed<n>
make ooc OOC_TOP=vertex_detail OOC_FILES="rtl/vertex_detail.sv" OOC_FREQ=160 OOC_SEED=<n> \
    OOC_DIR=build/cluster/ooc/vertex_detail_seed<n>
```

The targets are 107 MHz on clk80 for `cluster` and 160 MHz on clk120 for `vertex_detail`, about a
third above 80.16 and 120.24 MHz. The flow sets one target for every clock, so the small clk120
side of `cluster` (the result FIFO read) also ran at 107 MHz and only its reached figure is
quoted. Out of context the ports have no placement, so the eight engine record buses and the
fan-out of the record address to the engines are not timed here.

## Vertex detail

The first netlist was 4,635 LUT4 and 571 CCU2C. Two changes cut it. The best-record trees carried
the 14 track bits of every candidate, and they now carry only a 4-bit position, the four best
records being read again from the engines after the scan. Yosys also merged every chain of
additions between two registers into one `$macc` and mapped it to LUT compressors, even with the
partial sums in separate variables or marked `keep`. In a test module with the record matches,
the two adder levels that turn the 64 masked z values into 16 sums took 813 LUT4 and 112 CCU2C
this way, against 304 CCU2C and no LUT4 with a register between the levels. The z sums, hit
counts and best records are now reduced one level a register stage.

The first timing runs missed 160 MHz.

```
ERROR: Max frequency for clock 'clk120': 130.82 MHz (FAIL at 160.00 MHz)
Info:      logic  0.18  4.36 Source hit[0]_TRELLIS_FF_Q_5_DI_LUT4_Z.F
Info:    routing  2.03  6.39 Net hit[0]_TRELLIS_FF_Q_5_DI (114,27) -> (117,54)
Info:      setup  0.29  7.64 Source hit_z[0]_TRELLIS_FF_Q_56.LSR
```

Abc had chained the 14-bit record match through six LUTs, and the match drove the synchronous
resets that zero the z of a missing record across the die. The match is now registered first and
zeroes the z one stage later, from a flop. The next run failed on the control instead.

```
ERROR: Max frequency for clock 'clk120': 122.01 MHz (FAIL at 160.00 MHz)
Info:    routing  2.13  4.87 Net vertex_valid_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z[3] (123,91) -> (82,93)
Info:      setup  0.29  8.20 Source quotient[2]_TRELLIS_FF_Q_10.LSR
```

The step counter was decoded by range comparisons that fed the enables of the dividers and
trees. Every phase is now a flag registered a step ahead, and the per-vertex indices are small
counters. That gave 180.08 MHz, and the final netlist (reset record address, Icarus-clean
selects) reaches 178.79 to 179.40 MHz on three seeds.

## Clustering

The first netlist of `cluster`, whose bank lists shifted on every pop, reached 121.77 MHz on
seed 1. The final check on three seeds after the Icarus changes failed on one of them.

```
Info: Max frequency for clock  'clk80': 111.88 MHz (PASS at 107.00 MHz)     seed 1
Info: Max frequency for clock  'clk80': 114.51 MHz (PASS at 107.00 MHz)     seed 2
ERROR: Max frequency for clock  'clk80': 95.42 MHz (FAIL at 107.00 MHz)     seed 3
Info:      logic  0.18  8.82 Source bank_list[0]_TRELLIS_FF_Q_9_CE_LUT4_Z.F
Info:      setup  0.00 10.48 Source bank_list[0]_TRELLIS_FF_Q_262.CE
Info: 2.77 ns logic, 7.71 ns routing
```

The path is the compare at the top of the merge tree, the pop rippling down four levels, and the
clock enable of a whole bank list of 116 flops. The lists now load once and are read through a
3-bit pointer with a 4:1 mux, so the ripple ends at the pointer. A first version let the pointer
wrap, and an exhausted list that kept winning ties between invalid items gave its first bin a
second time. The chain testbench caught this on its beam-line pile-up event, and the clustering
cases gained a single bin in bank 0, which fails with the wrapping pointer. The pointer now stops
at 4.

## Results

The figures of each netlist are listed below, with LUT4 and CCU2C from yosys and logic cells
(TRELLIS_COMB, a CCU2C counting two) from nextpnr.

| Netlist                                   | LUT4  | CCU2C | Logic cells | FF    | EBR | Fmax seed 1, 2, 3 (MHz)        |
|-------------------------------------------|-------|-------|-------------|-------|-----|--------------------------------|
| vertex_detail, first                      | 4,635 | 571   |             |       | 0   | not run                        |
| vertex_detail, one adder level a stage    | 2,949 | 723   | 4,919       | 3,871 | 0   | 130.82                         |
| vertex_detail, match registered           |       |       | 4,984       | 4,239 | 0   | 122.01                         |
| vertex_detail, phase flags registered     |       |       | 5,113       | 4,323 | 0   | 180.08                         |
| vertex_detail, final                      | 3,124 | 734   | 5,126       | 4,321 | 0   | 178.86, 179.40, 178.79         |
| cluster, shifting bank lists (first)      | 2,789 | 313   | 3,525       | 2,992 | 5   | 121.77                         |
| cluster, shifting bank lists, Icarus-clean| 2,794 | 313   | 3,530       | 2,992 | 5   | 111.88, 114.51, 95.42          |
| cluster, final                            | 2,677 | 313   | 3,413       | 3,040 | 5   | 125.03, 120.51, 125.94         |

The clk120 side of the final `cluster` reached 239.41, 202.10 and 215.70 MHz. Every final run
meets its target on all three seeds.

## Area reduction

The whole design did not fit the device, and the two modules together took about 8,500 logic
cells and 7,400 flip-flops against the 4,500 LUTs of the unit table. Each change below was run
through `make all` of `tests/tb/cluster` (both grid orders, the phase run, the detail bench, both
chain benches with the real grid, the Icarus four-state runs and the planted faults) and through
the `ooc` target on seed 1, with the output directories under `build/clusterarea`. A change was
kept only when all of these passed. The final netlists were then run on seeds 1 to 3.

In `vertex_detail` the best-record trees and the hit counts now start from the registered match,
a stage ahead of the z sums, which removes the delayed copies of the match and the 16 qualities.
The hit count of a row pair is a population count instead of four adder trees, and the first-level
quality compare is shared by the four vertices. The track fields have their own registers, zeroed
through the flops' synchronous resets for every record except the best one of a re-read, so the
16:1 track multiplexer became an OR. Its first version failed the Icarus build of `make all`,
because Icarus rejects a part select of a port element chosen by a loop variable, and the ports
are now copied to scalars first. The largest single saving came from the 64 record matches.
Abc mapped each 14-bit bin compare to about 15.6 LUT4, against 10 for seven 2-bit slices and an
AND. In a test module with the 64 matches alone the slices, kept with `(* keep *)`, gave 640 LUT4
against 997. The divider shifts the low dividend bits out of the quotient register.

The divider first left the mean z in the quotient register as well. The netlist with the bin
compare slices and that divider met 160 MHz on seeds 1 and 2 (168.46 and 164.26 MHz) but failed
on seed 3, and it had already been committed on the strength of seeds 1 and 2.

```
ERROR: Max frequency for clock 'clk120': 153.87 MHz (FAIL at 160.00 MHz)
Info:    routing  2.29  2.69 Net divide_load (93,43) -> (115,32)
Info:      setup  0.00  6.50 Source quotient[2]_TRELLIS_FF_Q_1.DI
```

Yosys had shared one negator between the load (`-z_sum`) and the sign step (`-quotient`), so
`divide_load` selected the negator's operand. The mean z has its own register again, which costs
44 flip-flops and reaches 176.83 MHz on that seed. Two other attempts were dropped. Merging the
first two levels of the best-record trees into one stage saved 312 flip-flops but reached only
151.19 MHz on seed 1, the path running from the match through the select, a 9-bit compare and the
second-level select. Trees that carry no record position, with the best record found again on the
re-read by its quality, saved 107 flip-flops in yosys but took 59 LUT4 more, so they were not run
further.

In `cluster` the vertex list of the peak order only ever appends, because the seeds arrive in rank
order. It is now written without the insertion multiplexers and cleared by the first seed of an
event through the flops' synchronous resets, and the insertion is generated only for
`RANK_BY_NSUM` at 1. The first version of the append used a fill counter and dropped the
position search, whose line planted fault M13 anchors, so the fault table no longer found its line.
The append now loads the slot that the unchanged position search names, and M13 applied to it is
still caught by `make -C tests/tb/cluster run` (216 errors). The count and quality of a seed are taken from the centre bin read back
instead of being delayed with the seed. The 16 bank lists (1,856 flip-flops and about 1,230 LUT4
of 4:1 heads, measured by reading only item 0) and the 15 tree nodes are unchanged.

The figures of each netlist on seed 1 are listed below, with LUT4 and CCU2C from yosys and logic
cells and flip-flops from nextpnr.

| Netlist                                        | LUT4  | CCU2C | Logic cells | FF    | Fmax seed 1 (MHz)   |
|------------------------------------------------|-------|-------|-------------|-------|---------------------|
| vertex_detail, before                          | 3,124 | 734   | 5,126       | 4,321 | 178.86              |
| trees and counts from the match                | 2,844 | 743   | 4,880       | 3,987 | 167.98              |
| first two tree levels in one stage (dropped)   | 2,892 | 740   | 4,918       | 3,675 | 151.19, fails       |
| dividend in the quotient register, mean z too  | 2,824 | 741   | 4,852       | 3,899 | 168.52              |
| track fields zeroed and ORed                   | 2,792 | 735   | 4,800       | 3,912 | 170.04              |
| bin compare in 2-bit slices                    | 2,337 | 733   | 4,337       | 3,912 | 168.46              |
| mean z in its own register (final)             | 2,310 | 735   | 4,318       | 3,956 | 177.68              |
| cluster, before                                | 2,677 | 313   | 3,413       | 3,040 | 125.03              |
| vertex list appended                           | 2,368 | 313   | 3,104       | 3,043 | 130.19              |
| count and quality from the centre bin          | 2,351 | 313   | 3,087       | 2,961 | 134.37              |
| append slot from the position search (final)   | 2,347 | 313   | 3,083       | 2,958 | 138.45              |

The final netlists on three seeds are given below.

| Module        | Logic cells     | FF              | EBR | Fmax seed 1, 2, 3 (MHz)                                     |
|---------------|-----------------|-----------------|-----|-------------------------------------------------------------|
| cluster       | 3,083 (-9.7 %)  | 2,958 (-2.7 %)  | 5   | clk80 138.45, 123.37, 134.75; clk120 260.82, 219.78, 229.10 |
| vertex_detail | 4,318 (-15.8 %) | 3,956 (-8.4 %)  | 0   | clk120 177.68, 162.21, 176.83                               |
| both          | 7,401 (-13.3 %) | 6,914 (-6.1 %)  | 5   |                                                             |

Together the two modules lost 1,138 logic cells and 447 flip-flops, 10.0 percent of logic cells
and flip-flops together, against the 30 percent that was aimed at. Most of what remains is in the
bank lists and merge tree of `cluster`, and in the four z-sum trees, four best-record trees and 64
matches of `vertex_detail`, which serve four vertices on 16 records a cycle. Distributed RAM for per-record accumulators was costed for the z
sums and found to take no fewer logic cells (a 4 x 36 LUT RAM is 55 logic cells and nine RAMW
cells in nextpnr), so it was not built.

## Not checked

The first runs predate the modules' entry in `rtl/filelist.f`. The area changes were not run in
the full design either, so their effect on the full-size utilization, the routed crossing check of
the result FIFO and the timing of the wide buses to `vote_grid` and the engines are unchecked. Out
of context the ports have no placement. The track registers of `vertex_detail` take the engine
record buses straight into flops as before, with their synchronous resets driven from a flop. The
intermediate netlists of the area changes were placed on seed 1 only, and only the final ones on
three seeds. The two modules still take about 7,400 logic cells against the 4,500 LUTs that the
requirements estimate for clustering and ranking.

## Second area reduction

The whole design still did not fit, and whole-design synthesis put about 3,800 LUT-equivalents
(LUT4 plus two per CCU2C) in `cluster` and 3,900 in `vertex_detail`, figures that assign cells to
instances by name and so are estimates. The aim was a cut of at least 2,000 over the two, with
fewer flip-flops and the same outputs, ports and result timing. The runs used the same target with
the build folder `build/clusterarea`, seeds 1 and 2 side by side:

```
make ooc BUILD=build/clusterarea OOC_TOP=cluster OOC_FILES="rtl/cluster.sv rtl/cdc/*.sv" \
    OOC_FREQ=107 OOC_SEED=<n> OOC_DIR=build/clusterarea/ooc/<tag>_cluster_seed<n>
make ooc BUILD=build/clusterarea OOC_TOP=vertex_detail OOC_FILES="rtl/vertex_detail.sv" \
    OOC_FREQ=160 OOC_SEED=<n> OOC_DIR=build/clusterarea/ooc/<tag>_vertex_detail_seed<n>
```

Four mapping effects took most of the area. With `-nowidelut` abc builds a 4:1 select from three
LUT4 a bit, and the 16 bank heads of `cluster` alone were 464 such bits. nextpnr adds a feed-in and
a feed-out cell to every carry chain, which the many short compares of the merge tree, the
neighbour test and the best-record trees each paid. Abc cannot mask the operands of an adder inside
its carry cells, so the level-1 z adders read 704 flops of pre-zeroed z. Since a5b9c80 the
whole-design synthesis keeps synchronous resets in the LUTs, so every cleared register costs a LUT
a bit there, while the `ooc` target still maps the resets onto LSR. The figures of this target
therefore show less of the gain than the whole design will.

In `cluster` the heads are now two LUT4 and a PFUMX a bit, with the head emptied at pointer 4 on
the spare LUT input, and a level-4 node loads its head through an L6MUX21. The cells are declared
inside the module for synthesis, with the behavioural select kept for simulation. A list item drops
its valid bit, since an item is valid exactly when its count is above zero. Each tree node compares
only the key and the address bits that can differ between its children (28 bits on levels 3 and 4,
23 on level 2 and the root), the left child winning a tie, and sibling nodes share one carry chain.
The eight neighbour compares sit on two chains and the nsum adders on shared chains, closed by a
`carry_cut` or `carry_pass` flop that synthesis cannot prove constant. The appended vertex list
clears only its valid bits.

In `vertex_detail` every z is offset by 1,024 so that all sums are unsigned, and the divider works
inside the sum register without a sign step or a separate quotient. The level-1 z adders are CCU2C
cells that mask each record's z by its match, which removes the 704 z flops. Hit counts are formed
per row and then per row pair. The level-1 and level-2 quality compares of the best-record trees
are shared by the four vertices, the trees keep only a hit flag and a position up to level 2, and
level 3 selects its candidates' qualities from slice cells. The tracks are a 16:1 select by the
best position in place of 224 cleared track registers and an OR, and the block fields are a 4:1
select with the clears on spare LUT inputs. Vertex block `k` is still on the output on `D + 57 +
k`, and the records are now last addressed on step 44, one cycle earlier than before. The cluster
timing is unchanged (first seed at `L + 5`, release at `L + 21`, result written at `L + 27`), and
the chain testbench still reports this.

```
cluster_chain_tb: tree started at most 5 cycles after report_valid, release at most 26, result written at least 131.0 ns before its due cycle
```

Several versions missed 160 MHz on the way. The block register's clear went to LSR through the
output index, and shared chains of 90 and 60 carry segments were too long in the best-record trees
and at the best-record accumulator.

```
ERROR: Max frequency for clock 'clk120': 133.89 MHz (FAIL at 160.00 MHz)     clear on LSR
ERROR: Max frequency for clock 'clk120': 144.34 MHz (FAIL at 160.00 MHz)     90 carry segments
ERROR: Max frequency for clock 'clk120': 140.57 MHz (FAIL at 160.00 MHz)     60 carry segments into CE
```

The chains were shortened, and each holds the compares of one tree level. Two levels on one chain
also failed the Icarus detail test with eight errors, because a four-state simulator keeps the loop
through a subtraction unknown after power-up, and the best record registers take the reset for that
reason. One version whose PFUMX input LUTs also drove other loads did not route, and the run was
stopped after 870 s:

```
Info:    1617000 |  1613005       3994 | 1000     0 |     10374|       0.44     870.11|
```

A LUT4 that feeds a PFUMX now drives nothing else. Two behavioural rewrites were measured and
dropped: the two-LUT head written as plain code (442 LUT4 more) and shared level-2 selects (220
LUT4 more). In one netlist the names that synthesis derived for the divider cells ran through
unnamed phase-flag flops, and the `grep | head` of the target then ended with `Error 141` under
`pipefail` although nextpnr had finished with exit code 0. The phase flags are marked `keep`, which
changes no cell count and gives those cells short names.

The figures are listed below, with LUT4 and CCU2C from yosys and logic cells (TRELLIS_COMB) and
flip-flops from nextpnr. "Before" is the netlist of the previous section.

| Module        | Netlist | LUT4  | CCU2C | Logic cells | FF    | Fmax seed 1 (MHz)           | Fmax seed 2 (MHz)           |
|---------------|---------|-------|-------|-------------|-------|-----------------------------|-----------------------------|
| cluster       | before  | 2,347 | 313   | 3,083       | 2,958 | clk80 138.45, clk120 260.82 | clk80 123.37, clk120 219.78 |
| cluster       | after   | 1,388 | 328   | 2,098       | 2,890 | clk80 133.96, clk120 255.62 | clk80 137.38, clk120 275.56 |
| vertex_detail | before  | 2,310 | 735   | 4,318       | 3,956 | 177.68                      | 162.21                      |
| vertex_detail | after   | 1,678 | 660   | 3,108       | 3,037 | 168.55                      | 174.64                      |
| both          | before  | 4,657 | 1,048 | 7,401       | 6,914 |                             |                             |
| both          | after   | 3,066 | 988   | 5,206       | 5,927 |                             |                             |

Out of context the two modules lost 1,711 LUT-equivalents (6,753 to 5,042), 2,195 logic cells and
987 flip-flops. Every run meets its target. The same sources were also mapped alone with the map
sequence of the whole-design synthesis, synchronous resets in the LUTs, to see the effect in the
whole design. Those figures are given below.

| Module        | LUT4 before | CCU2C before | LUT-eq. before | LUT4 after | CCU2C after | LUT-eq. after | FF before | FF after |
|---------------|-------------|--------------|----------------|------------|-------------|---------------|-----------|----------|
| cluster       | 2,522       | 313          | 3,148          | 1,391      | 328         | 2,047         | 2,958     | 2,890    |
| vertex_detail | 3,388       | 737          | 4,862          | 1,765      | 660         | 3,085         | 3,954     | 3,035    |
| both          | 5,910       | 1,050        | 8,010          | 3,156      | 988         | 5,132         | 6,912     | 5,925    |

In that sequence the cut is 2,878 LUT-equivalents. `make -C tests/tb/cluster all
BUILD=../../../build/clusterarea/tb` passes, and planted fault M13 is still caught (216 errors).
Both `vertex_detail` netlists, from the target and from the whole-design sequence, pass the detail
testbench in Icarus with the ECP5 cell models. The yosys library has no simulation model of DP16KD,
so `cluster` was also synthesized with the FIFO storage in flops (`RAM_STYLE` "auto" in a copy,
`-nobram -nolutram`). Those netlists pass the clustering testbench for both parameter sets, from
the target's synthesis and from the whole-design sequence, and the netlists with EBR give exactly
the read and release sequence of the RTL.

## Not checked, second reduction

The whole design was neither synthesized nor placed, so the full-size utilization, the routed
crossing check of the result FIFO and the timing of the buses to `vote_grid` and the engines are
unchecked, and the whole-design figures above come from the map sequence run on each module alone.
Out of context the ports have no placement, and seed 3 was not run. The netlist simulations cover
only the unit cases, and no netlist ran the chain or four-state tests. The chain testbench ran
against the admission and grid files of the working tree at that time. The four-state run of the
whole top level was not made. The fields of an absent vertex in the result word are no longer zero,
and only `vertex_detail`, whose block is zero for such a vertex, reads them. The two modules still
take about 5,200 logic cells against the 4,500 LUTs of the requirements' estimate.

## Logic cells

The whole design placed at 88.7 percent of the logic cells and did not route, so the aim was a cut
of at least 1,500 logic cells over the two modules, with every output, port and cycle unchanged
and the same targets. The runs used the `ooc` target with the build folder `build/clusterlc`,
seeds 1 and 2 side by side, and `rtl/slice_cells.sv` in front of the sources:

```
make -f flow/ooc.mk ooc BUILD=build/clusterlc OOC_TOP=cluster \
    OOC_FILES="rtl/slice_cells.sv rtl/cluster.sv rtl/cdc/*.sv" OOC_FREQ=107 OOC_SEED=<n> \
    OOC_DIR=build/clusterlc/ooc/<tag>_cluster_seed<n>
make -f flow/ooc.mk ooc BUILD=build/clusterlc OOC_TOP=vertex_detail \
    OOC_FILES="rtl/slice_cells.sv rtl/vertex_detail.sv" OOC_FREQ=160 OOC_SEED=<n> \
    OOC_DIR=build/clusterlc/ooc/<tag>_vertex_detail_seed<n>
```

The starting netlists gave exactly the figures of the second reduction (2,098 and 3,108 logic
cells on seed 1). Counting the LUT4 and CCU2C of each netlist by the register that they feed
showed where the cells go. In `cluster` the 16 bank heads take 896 LUT4, the tree compares about
420 logic cells, the 2:1 loads of the seven upper tree nodes about 214 LUT4 and the neighbour test
about 150. In `vertex_detail` the 64 record matches take 576 LUT4, the four z-sum trees with their
accumulators about 870 logic cells and the four best-record trees about 880. Each of these is set
by its throughput. A head must choose one of four registered reports, and a 4:1 select is two
LUT4 a bit however the list is stored, because a shift register needs a 2:1 load select for every
item and a LUT RAM needs the same 4:1 select at its write port. A bin compare is nine LUT4 at the
least, since it has 29 inputs. The detail pass must match 16 records against four vertices every
cycle, because the scan of 31 row pairs and the block cycles leave no spare cycle. A distributed
RAM lookup for the match would need 16 write cycles before the first record, against four.

Four small changes were kept. In `vertex_detail` the divider step now runs on the carry chain of
the accumulator, with `accumulate` choosing the operand inside each CCU2C half, which removes the
divider's own 44-bit chain. The count is kept as 511 less the hit count, so the step adds it. The
sign bit of each record z is inverted by the level-1 adders (INIT 4B44) in place of 16 LUT4 in
front of the record registers. In `cluster` the bank pointer counts in Gray code, and the nsum is
added on two carry chains, since yosys had mapped the three-input sum to LUTs.

A pointer without its asynchronous reset, cleared by the start alone, saved 16 more LUT4 in this
target but cost 15 in the map sequence of the whole-design synthesis, where synchronous clears
stay in the LUTs, so the reset was kept.

The figures are listed below. LUT4 and CCU2C come from yosys, and DPR16X4, logic cells
(TRELLIS_COMB) and flip-flops from nextpnr. "Before" is the netlist of the second reduction, whose
seed 2 figures are those of that section.

| Module        | Netlist | LUT4  | CCU2C | DPR16X4 | TRELLIS_COMB | TRELLIS_FF | Fmax seed 1 (MHz)           | Fmax seed 2 (MHz)           |
|---------------|---------|-------|-------|---------|--------------|------------|-----------------------------|-----------------------------|
| cluster       | before  | 1,388 | 328   | 0       | 2,098        | 2,890      | clk80 133.96, clk120 255.62 | clk80 137.38, clk120 275.56 |
| cluster       | after   | 1,365 | 335   | 0       | 2,093        | 2,890      | clk80 134.75, clk120 241.02 | clk80 138.62, clk120 235.85 |
| vertex_detail | before  | 1,678 | 660   | 0       | 3,108        | 3,037      | 168.55                      | 174.64                      |
| vertex_detail | after   | 1,650 | 640   | 0       | 3,040        | 3,037      | 179.21                      | 179.57                      |
| both          | before  | 3,066 | 988   | 0       | 5,206        | 5,927      |                             |                             |
| both          | after   | 3,015 | 975   | 0       | 5,133        | 5,927      |                             |                             |

`vertex_detail` also met 160 MHz on seed 3 (167.76 MHz). In the map sequence of the whole-design
synthesis, run on each module alone, `cluster` went from 2,047 to 2,036 LUT-equivalents (LUT4 plus
two per CCU2C) and `vertex_detail` from 3,085 to 3,030.

The cut is 73 logic cells, far short of the 1,500 that were aimed at. The larger levers lie in the
interfaces. If `vote_grid` delivered the four reports of a bank one a cycle, the bank lists could
be written straight into LUT RAM (seven DPR16X4 a bank) and read by their pointers, which would
replace the 896 LUT4 of the heads with about 450 logic cells and drop the 1,792 list flip-flops.
The record matches, z sums and best-record trees of `vertex_detail` shrink only with fewer records
or vertices a cycle, which needs more cycles for the pass than the output cycles now allow.

`make -C tests/tb/cluster all BUILD=../../../build/clusterlc/tb2` passes, with the chain benches
run against the admission and grid files of the working tree at that time. The synthesized
`vertex_detail` netlist passes the detail testbench in Icarus with the ECP5 cell models, and fails
it when INIT 665A is altered. The `cluster` netlists, with the result FIFO in flip-flops
(`RAM_STYLE` "auto" in a copy, `-nobram -nolutram`), pass the clustering testbench for both
parameter sets.

```
vertex_detail_tb: 29 events, 92 vertices, 0 errors
cluster_tb: COUNT_FIRST 0 RANK_BY_NSUM 0, 60 events, 216 vertices, 0 errors
cluster_tb: COUNT_FIRST 1 RANK_BY_NSUM 1, 60 events, 210 vertices, 0 errors
```

## Not checked, logic cells

The whole design was not synthesized or placed, so the effect on the full-size utilization and
routing is unchecked. Seed 3 of `cluster` was not run. The netlist simulations cover the unit
cases only, and no netlist ran the chain or four-state tests.
