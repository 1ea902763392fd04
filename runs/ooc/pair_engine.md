# Pair engine, out of context

One pair engine (`pair_engine` with `rtl/pair_math.sv` and `rtl/isqrt.sv`) was synthesized alone
with `synth_ecp5 -nowidelut` and placed and routed with nextpnr-ecp5 0.11.1
(`--85k --package CABGA381 --speed 8 --placer static --out-of-context --freq 160`) through the
generic target of `flow/ooc.mk`:

```
make -f flow/ooc.mk ooc OOC_TOP=pair_engine OOC_DIR=build/engine/ooc8 \
    OOC_FILES="rtl/pair_engine.sv rtl/pair_math.sv rtl/isqrt.sv" \
    OOC_PARAMS="--empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v"
```

Seeds 2 to 4 were routed from the same netlist with the same options. The target is 160 MHz on
clk120, a third above 120.24 MHz. Out of context the clock runs on fabric routing and the ports
have no I/O cells, so these figures do not replace the full-design run. Every netlist below passed
the engine testbench before it was routed.

## Fabric operand registers

The first verified netlist let yosys infer the 17 multipliers, which it maps to MULT18X18D
without registers, and fed each one from fabric registers. Operands shared by several multipliers
were already registered once for each, and a product that feeds another multiplier passed one
register near its source. The limit was the path from a register through the multiplier to the
next register whenever the placer put one of the two registers a few columns or rows away.

```
Info: Max frequency for clock 'clk120': 171.73 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source math.big_d_j_TRELLIS_FF_Q_13.Q
Info:    routing  1.14  1.54 Net math.big_d_j[11] (63,59) -> (63,58)
Info:      logic  3.07  4.60 Source math.cosphi_i_at[16]_MULT18X18D_B9.P17
Info:    routing  1.22  5.82 Net math.cosphi_i_at[16]_MULT18X18D_B9_P9[17] (63,58) -> (74,59)
```

Seed 3 gave 160.51 MHz, with a copy of `x` placed 21 rows away from its multiplier. The margin was
too thin for a full design in which eight engines share the multiplier rows.

## Operands inside the multiplier

The multipliers are now instantiated through `pair_multiplier`, which sets `REG_INPUTA_CLK` and
`REG_INPUTB_CLK` to `CLK0`. The operand registers of a product are inside the block, and the logic
that used to feed the fabric operand register feeds the block directly, so the latency stays 25
stages in `pair_math` and 29 cycles in the engine. The copies of shared operands were removed.
The multiplier then costs 3.05 ns from its clock to its output, and the routing on each side of
it is no longer in series with it.

```
Info: Max frequency for clock 'clk120': 184.37 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source math.dz_magnitude_TRELLIS_FF_Q_2.Q
Info:      setup  0.29  5.42 Source math.z_TRELLIS_FF_Q_5.LSR
```

The new limit was the z window comparison feeding the vote and the clear of the vote fields. The
window is now compared with `dz` on the stage before, in parallel with `|dz|`. The saturation of
`x` and `y` to 18 bits and the grid test then limited the run, because they were carry-chain
comparisons ahead of six multiplier operands. They now test the bits above the result.

## Results

The figures of each netlist are listed below (seed 1). COMB is the count of logic cells in the
nextpnr report, in which a CCU2C counts twice.

| Netlist                            | LUT4 | CCU2C | COMB  | FF    | EBR | MULT18 | clk120 MHz |
|------------------------------------|------|-------|-------|-------|-----|--------|------------|
| fabric operand registers           | 706  | 619   | 2,316 | 5,657 | 14  | 17     | 171.73     |
| operands inside the multiplier     | 699  | 597   | 2,241 | 5,201 | 14  | 17     | 184.37     |
| z window a stage earlier           | 702  | 631   | 2,340 | 5,200 | 14  | 17     | 180.57     |
| saturation on the upper bits       | 703  | 563   | 2,147 | 5,200 | 14  | 17     | 172.80     |

The seeds of the first and the last netlist are listed below. Every run exited with code 0.

| Seed | fabric operand registers MHz | final netlist MHz |
|------|------------------------------|-------------------|
| 1    | 171.73                       | 172.80            |
| 2    | 169.58                       | 190.04            |
| 3    | 160.51                       | 180.41            |
| 4    | not run                      | 192.64            |

Seeds 2 and 4 of the final netlist end on the clock-to-output of the candidate table, which
nextpnr takes as 4.26 ns for a DP16KD without its output register, so about 190 MHz is the
ceiling of the present table read. Seed 1 ends on the saturated `y` that feeds three multiplier
operands in different columns, with 4.63 ns of its 5.79 ns in routing.

The engine latency is 29 clk120 cycles (241 ns) from the pair row to the vote, against the 36
cycles of the latency budget.

## Not checked

The figures are for one engine placed alone on an empty device, with its multipliers free to
spread over all three multiplier rows. The full design places eight engines in two rows and was
not run. Hold was not checked separately out of context, though the logs contain no hold
violation. The FF count, 5,200 for one engine or about 41,600 for eight, is half of the device's
registers, and most of it is the delay lines of the pipeline. The whole-design synthesis script
does not yet read the ECP5 cell library as blackboxes, which the MULT18X18D instances need just as
the PLL and I/O cells do, so the engine builds out of context only with the option shown above.

## Flip-flops

The first full-size synthesis (Full-Size Runs, run 1) needs 78,807 flip-flops and 87,263 logic
cells against 83,640 of each, and the eight engines hold 38,141 of those flip-flops. This run
reduces the registers of one engine without adding logic cells or multipliers, with the same
ports, the same 29-cycle latency and the same values at every probed stage. It was synthesized and
routed with the command above and `OOC_DIR` under `build/engineff`. Every netlist below passed
`make all` in `tests/tb/pair_engine` before it was routed, and the kept one was routed on four seeds.

Most of the 5,200 registers are delay lines that the stage interface of `pair_math` fixes. The
largest groups of the previous netlist are listed below, counted in its synthesized netlist.
Counts are after yosys has removed the bits that nothing reads.

| Registers                                       | FF  |
|-------------------------------------------------|-----|
| row tag (row, record slot, both track indices)  | 550 |
| `px_sum`, `py_sum` from stage 1 to 18           | 474 |
| fabric registers after the multipliers          | 439 |
| `(d0 << 4) - e` from stage 1 to 13              | 416 |
| `a`, `b` from stage 12 to 18                    | 364 |
| sum of squares tree up to `p2`                  | 322 |
| `z0` to stage 21, low bits in the engine        | 320 |
| square root and its delay to `pmag`             | 311 |
| table words in fabric after the EBR             | 288 |

The changes kept are the following. The root of `p2` takes two result bits a stage for its first six
bits and one a stage for the last six, and is delayed by five stages instead of two. The direction
and z products register only the bits above their shift, with the borrow or carry of the bits below,
which enters the next difference or sum as its least significant bit. `z_score` is formed from the
low byte of `dz` and a range test of the upper bits, so the 19-bit `|dz|` register is gone. The
comparison of `|x|` and `|y|` uses ones' complements and a zero and minus-one test instead of two
18-bit magnitudes. The square root with this schedule was also run in a copy of the square-root
testbench at 24 bits (200,000 radicands, latency 9), which failed as expected with latency 8. The
kept netlist also passed the `soak` target (202,507 pairs, 24,800 rows and 358,475 record reads).

The netlists on the way are listed below (seed 1). COMB counts a CCU2C twice.

| Netlist                                       | LUT4 | CCU2C | COMB  | FF    | clk120 MHz |
|-----------------------------------------------|------|-------|-------|-------|------------|
| previous netlist                              | 703  | 563   | 2,147 | 5,200 | 172.80     |
| root two bits a stage                         | 701  | 563   | 2,145 | 5,122 | 174.89     |
| rows and first tree level in one stage        | 776  | 588   | 2,238 | 5,130 | 176.09     |
| high product bits, borrow by comparison       | 790  | 566   | 2,256 | 5,038 | 172.29     |
| high product bits, borrow as carry-in         | 701  | 567   | 2,169 | 5,038 | 178.76     |
| z window without negating it                  | 717  | 560   | 2,167 | 5,038 | 166.56     |
| z score from the low byte                     | 701  | 555   | 2,141 | 5,026 | 169.95     |
| ones' complement comparison                   | 706  | 536   | 2,100 | 4,991 | 163.61     |
| last four root bits one a stage               | 726  | 537   | 2,122 | 5,019 | 164.74     |
| last six root bits one a stage (kept)         | 726  | 539   | 2,126 | 5,032 | 180.18     |

The merged tree level was dropped because yosys kept wider sums and the tree grew. The borrow by
comparison mapped to LUTs and was rewritten as a carry-in. The z window change saved nothing and
lost margin. Two bits a stage throughout the root gave 163.61, 163.93 and 160.90 MHz on seeds 1 to
3, ending on the pair of wide steps:

```
Info:   clk-to-q  0.40  0.40 Source math.magnitude_root.step[7].root_after_TRELLIS_FF_Q_1.Q
Info:    routing  0.88  1.27 Net math.magnitude_root.step[7].root_after[0] (86,49) -> (84,48)
```

The figures of the previous and the kept netlist are below. Both use 14 EBR and 17 MULT18X18D, and
every run exited with code 0.

| Figure          | previous netlist | kept netlist |
|-----------------|------------------|--------------|
| LUT4            | 703              | 726          |
| CCU2C           | 563              | 539          |
| COMB            | 2,147            | 2,126        |
| FF              | 5,200            | 5,032        |
| EBR             | 14               | 14           |
| MULT18X18D      | 17               | 17           |
| seed 1 MHz      | 172.80           | 180.18       |
| seed 2 MHz      | 190.04           | 178.22       |
| seed 3 MHz      | 180.41           | 165.70       |
| seed 4 MHz      | 192.64           | 171.70       |

Seed 3 of the kept netlist ends on the saturated `x` that feeds the z multipliers, as seed 1 of the
previous netlist did. The reduction is 168 registers (3.2 %), far short of the 35 % that the
full-size run needs from the engines, and about 1,340 registers over eight engines if the counts
carry over to the full design.

The larger reductions below were counted in the netlist but not made, because each changes a file
outside the engine or its stage interface.

| Change                                                     | FF per engine | Needs                                              |
|------------------------------------------------------------|---------------|----------------------------------------------------|
| output register of the MULT18X18D (`REG_OUTPUT_CLK`)       | 351           | the testbench multiplier model, which stops on it  |
| output register of the DP16KD (`OUTREG`) on every memory   | 432           | DP16KD instances and a model in the synthesis run  |
| late fields taken at 11, 15 and 18 by three table reads    | about 460     | new `pair_math` ports and testbench stimulus       |
| track fields written to the record store with the early read | 350         | a record write window 26 cycles earlier            |

The candidate table cannot give a third read without new EBR, because its eight blocks already
deliver the 144 bits of both candidates every cycle. A read at a later stage therefore only moves
fields between the halves, and moving the link and slot into the late half costs as many registers
in `z0` as it saves in the tag. The write register of the broadcast (144) and the output register
of the record reads (96) were kept, because the table write rules and the port timing depend on
them.

Not checked: the full design was not synthesized or routed with the new engine, hold was not
checked separately, and the schedule of the square root with single steps at the end is covered in
the committed testbenches only through `pmag` in `pair_math`.

## Delay lines in distributed RAM

The latest full-size synthesis fills 98.6 % of the logic cells and 97.4 % of the flip-flops, and
the eight engines hold about 40,000 of those flip-flops, most of them in pipeline
delay lines. Because the logic cells are just as full, each register saved here may cost only a
small fraction of a logic cell.

The long lines now run through `delay_ram`, a circular buffer of TRELLIS_DPR16X4 cells that is
written every cycle at a free-running 4-bit pointer and read asynchronously a fixed lag behind it.
`pair_math` and `pair_engine` each keep one pointer for all their lines, and a line of more than 16
cycles chains two RAMs. The lines are those listed in Pair Engine Implementation, Delay Lines:
`(d0 << 4) - e`, the momentum sums with `angle_ok`, `z0`, the link and slot tag, the late table
addresses with the low bits of `z0`, and the row and slot. The row and slot no longer pass through
`pair_math` but through a RAM of the engine that ends in `vote_row` and `vote_event`, so the tag of
`pair_math` is 14 bits wide. Ports, the 25 stages of `pair_math`, the 29 cycles of the engine and
every probed value are unchanged, and the control bits keep their registers and resets.

A DPR16X4 costs six logic cells for 4 bits whatever the lag, so only lines of many stages pay.
Where the consumer of a line is itself a register (the block RAM address, another delay RAM, the
vote registers, the z sums) the read feeds it without an output register. The same step for
`(d0 << 4) - e`, whose sum with the curvature term feeds the operand registers of the cosecant
products, failed on both seeds, so that line keeps its output register:

```
Info:   clk-to-q  0.40  0.40 Source math.pointer_TRELLIS_FF_Q.Q
Info:      logic  0.18  2.99 Source math.base_delay.tail.0.0$DPRAM_COMB1.F
Info:    routing  1.32  6.31 Net math.dprime_i[14] (70,57) -> (54,58)
Info:      setup  0.04  6.35 Source math.big_d_multiplier_i.multiplier.A14
ERROR: Max frequency for clock 'clk120': 157.48 MHz (FAIL at 160.00 MHz)
```

The netlists were built with the command above, with `rtl/delay_ram.sv` added to `OOC_FILES` and
`OOC_DIR` under `build/engineram/ooc`. Every netlist passed the engine testbench before it was
routed, and all but the third passed `make all` in `tests/tb/pair_engine`. They are listed below. COMB counts a CCU2C twice and a DPR16X4 six times (four RAM
LUTs and two write-port LUTs).

| Netlist                                        | LUT4 | CCU2C | COMB  | FF    | DPR16X4 | seed 1 MHz | seed 2 MHz |
|------------------------------------------------|------|-------|-------|-------|---------|------------|------------|
| every line registered after its RAM            | 741  | 535   | 2,367 | 3,265 | 39      | 179.60     | 173.01     |
| addresses, low `z0` bits and tag unregistered  | 739  | 536   | 2,367 | 3,229 | 39      | 160.95     | 171.26     |
| also `(d0 << 4) - e` and `z0` unregistered     | 749  | 538   | 2,381 | 3,175 | 39      | 157.48     | 155.81     |
| only `z0` also unregistered (kept)             | 739  | 535   | 2,365 | 3,207 | 39      | 174.86     | 177.59     |

Seed 1 of the second netlist ends on a multiplier placed 22 rows from the borrow logic it feeds,
outside the delay lines. The kept logic, built once more from a copy of the sources in another
folder, gave 2,374 logic cells and 169.23 and 178.06 MHz, so differences of that size between
netlists are within the spread of the tools. In the kept netlist the latest arrival through a delay RAM is the unregistered `z0`
into the z sums, 5.25 ns into the 6.25 ns period on seed 1, and seeds 1 and 2 end in the square
root. Every run exited with code 0 except the two of the third netlist.

The previous and the kept netlist compare as follows. Both use 14 EBR and 17 MULT18X18D.

| Figure          | previous netlist | delay RAMs |
|-----------------|------------------|------------|
| LUT4            | 726              | 739        |
| CCU2C           | 539              | 535        |
| COMB            | 2,126            | 2,365      |
| FF              | 5,032            | 3,207      |
| DPR16X4         | 0                | 39         |
| seed 1 MHz      | 180.18           | 174.86     |
| seed 2 MHz      | 178.22           | 177.59     |
| seed 3 MHz      | 165.70           | 180.83     |
| seed 4 MHz      | 171.70           | 179.92     |

One engine loses 1,825 registers (36 %) for 239 logic cells, or about 14,600 registers for 1,900
logic cells over eight engines if the counts carry over. The aim of 3,000 registers an engine is
missed by 207. The lines moved save six to ten registers a logic cell, and those left in registers
would save two to four. The largest of them are `a` and `b` (364 registers), `cosphi` and
`sinphi` (208), the signed cosecant (126), `x` and `y` after stage 19 (110) and the root before
`pmag` (48). The kept netlist also passed the `soak` target (202,507 pairs, 24,800 rows and 358,475
record reads). The engine bench failed for each of the six lines with its lag one cycle short or
long, with the second RAM of a chained line read one word off, and with `angle_ok` held at one.

Not checked: the full design was not synthesized or routed with the new engine, and hold was not
checked separately (the logs contain no hold violation). The synthesized engine netlist was not
simulated, so the mapping of the delay RAMs is covered only by the RTL benches and the routed
timing.

## Remaining delay lines in distributed RAM

nextpnr-ecp5 could not legalise the full design at 77 % of the flip-flops, because every
flip-flop of one logic tile must share its clock and set/reset net. The flip-flop count therefore
sets the tile demand, and the engines had to give up at least 600 more registers each.

Four more register groups that only delay values now run through `delay_ram`, all behind the one
pointer of `pair_math`: `a` and `b` of both tracks (stages 11 to 18), the signed cosecant (6 to
13), the square root (17 to 22) and the grid fields of `x` and `y` with the grid test and
`angle_ok` (19 to 24). The cosecant is negated before it is written, so each read feeds its
consumer with no adder in between. The reads of `a`, `b` and the cosecant go straight into the
operand registers inside the MULT18X18D, the root read is `pmag` itself and the grid fields feed
the vote registers. `angle_ok` is written into the grid line straight from the momentum RAM. Ports,
the 25 stages of `pair_math`, the 29 cycles of the engine and every probed value are unchanged. The
testbench probes of `angle_ok` and the grid test follow the new register names.

The first netlist read every line at the pointer minus its lag, as before. yosys shared the
subtractions between lines, so the address of the root RAM came two LUTs behind the pointer and
the root then ran through the twelve-bit comparisons into `below`. It failed on both seeds:

```
Info:      logic  0.18  3.01 Source math.grid_delay.read_pointer_LUT4_Z_2.F
Info:      logic  0.18  3.76 Source math.root_delay.tail.0.0$DPRAM_COMB2.F
Info:      setup  0.00  6.57 Source math.below_TRELLIS_FF_Q_1.DI
ERROR: Max frequency for clock 'clk120': 152.09 MHz (FAIL at 160.00 MHz)
```

`delay_ram` now registers its read address one cycle ahead (the next pointer minus the lag), so
every read starts at a flip-flop. Lines of equal lag share the register after synthesis, which
costs 20 flip-flops in the engine and saves about 20 logic cells. Both seeds then end inside the
square root (seed 1) and on the borrow after the `x` products (seed 2), outside the delay lines:

```
Info: Max frequency for clock 'clk120': 170.39 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'clk120': 176.43 MHz (PASS at 160.00 MHz)
```

The netlists were built with `OOC_DIR` under `build/engine2/ooc` and the same command and options
as the previous section, from a copy of the sources. The kept sources passed `make all` and `soak`
in `tests/tb/pair_engine` (`soak`: 202,507 pairs, 24,800 rows and 358,475 record reads, 0 failed).
The figures compare as follows. All three use 14 EBR and 17 MULT18X18D, and COMB is the count of
TRELLIS_COMB cells from nextpnr.

| Figure     | previous netlist | subtracted read address | registered read address (kept) |
|------------|------------------|-------------------------|--------------------------------|
| LUT4       | 739              | 745                     | 742                            |
| CCU2C      | 535              | 543                     | 536                            |
| COMB       | 2,365            | 2,541                   | 2,520                          |
| FF         | 3,207            | 2,577                   | 2,597                          |
| DPR16X4    | 39               | 64                      | 64                             |
| seed 1 MHz | 174.86           | 152.09                  | 170.39                         |
| seed 2 MHz | 177.59           | 149.43                  | 176.43                         |

One engine loses 610 registers (19 %) for 155 logic cells, 3.9 registers a cell, or about 4,900
registers and 1,240 logic cells over eight engines if the counts carry over. The aim of 1,000 is
missed by 390. The largest line left in registers is `cosphi` and `sinphi` on stages 12 to 15 (208
registers). Moved the same way it would need 13 more DPR16X4 (78 logic cells), 2.7 registers a
cell, so it was not made. The other groups left are the control bits with their resets and lines
of at most three stages.

Planted fault M08 lost its anchor, the register chain of `b_i`, and now mutates the lag of the
`a` and `b` line (`delay_ram #(.DELAY(7), .WIDTH(52)) slope_delay (`, lag 8). `python3
scripts/mutants.py run --only M08` reports it caught by `make -C tests/tb/pair_engine run`.

Not checked: the full design was not synthesized, placed or routed with the new engine, so the gain
in tiles is not measured. Seeds 3 and 4 were not run, hold was not checked separately, and the
synthesized netlist was not simulated, so the mapping of the new lines is covered only by the RTL
benches (the cell bench included) and the routed timing.

## Logic cells

The full design now places but does not route. It packs at 88.7 % of the logic cells (74,153
TRELLIS_COMB of 83,640) with 64 % of the flip-flops, and router2 stalls at about 90,000 overused
wires, so the logic cells must come down by several thousand. The engines hold about 18,500 of them.
This run cuts the logic cells of one engine and trades a few flip-flops for them, with the same
ports, the same 25 stages of `pair_math`, the same 29 cycles of the engine and the same value at
every probed stage. It was synthesized and routed with the command of the first section from copies
of the sources, with `rtl/delay_ram.sv` added and the output under `build/enginelc/ooc`.

In nextpnr a logic cell count is the LUT4 count, plus two for every CCU2C, plus six for every
DPR16X4, plus about four for every carry chain, which gets a CCU2C at each end. The previous netlist
has 742 LUT4, 536 CCU2C on 80 chains and 64 DPR16X4, which gives its 2,520 logic cells. Each LUT4
and CCU2C was charged to the registers, multiplier or RAM inputs it feeds. The largest groups are
listed below, without the chain ends.

| Group                                              | Logic cells | Chains |
|----------------------------------------------------|-------------|--------|
| sum of squares for `p2`, magnitudes included       | 451         | 21     |
| delay RAMs (64 DPR16X4)                            | 384         |        |
| square root                                        | 174         | 10     |
| seven pointing comparisons                         | 96          | 7      |
| blends, keep tests and selection of `r`            | 121         | 5      |
| `p` and `q`                                        | 89          | 2      |
| magnitudes of `x` and `y` compared                 | 74          | 1      |
| `z_ok`, two 20-bit comparisons                     | 62          | 3      |
| magnitude of `cross`                               | 57          | 1      |

The changes kept are the following, all in `rtl/pair_math.sv`.

- The squares of `px_sum` and `py_sum` are taken without their magnitudes, from the low 12 bits and
  a sign term, and the rows that share no bit are packed into seven operands a square. The tree has
  13 adders instead of 25 and the two magnitude chains are gone. The sums wait two stages so that
  `p2` stays on stage 8.
- `z_ok` is one 10-bit subtraction on the ones' complement of `dz` with an equality test of the
  upper bits. `z_score` for a negative `dz` is a decrement built in LUTs, and its range test uses
  bit tests only.
- `fold` and `fold - 1` are selected from `angle` and a registered `angle - 1`, and the `narrow` and
  table range tests on `fold` are bit tests.
- The larger of `p` and `q` is selected first and its 7/8 formed behind the selection, so one blend
  and one keep test remain.
- The direction test compares the magnitudes of `x` and `y` with the signs of `x - y` and `x + y`
  and a zero test of the sum.
- `q_full` is 23 bits wide and `q` is not saturated, which the bounds of `total` and `sec_half` allow.
- Three pairs of adders share a carry chain (the negations of `p_full` and `q_full`, the `x` and `y`
  differences, the two slopes). The bit between the parts has equal inputs, so it passes a chosen
  carry whatever the carry below. yosys splits a chain at a bit whose inputs are both constant, which
  a small test module showed, so a constant separator saves nothing.
- The pointing score tests the odd `m` on stage 23 and one even `m` on stage 24, four chains
  instead of seven, for about 30 more flip-flops.
- The cosecant is registered as its ones' complement when `negative` is set, so its negation is a
  chain with the sign as carry-in and no select behind it. `csc` is kept as a wire for the
  testbench and drives no logic.

The `sec_address` line keeps `10'd0 - fold[9:0]`, the anchor of planted fault M07, although the
complement of `fold - 1` gives the same address. The complement saved 7 logic cells.

The netlists on the way are listed below. Each passed `make run` in `tests/tb/pair_engine` before
it was routed, except the one with `sec_address` on its anchor line, which was not simulated on its
own. Every run exited with code 0.

| Netlist                                             | LUT4 | CCU2C | COMB  | FF    | seed 1 MHz | seed 2 MHz |
|-----------------------------------------------------|------|-------|-------|-------|------------|------------|
| previous netlist                                    | 742  | 536   | 2,520 | 2,597 | 170.39     | 176.43     |
| signed squares in packed operands, `z_ok`           | 722  | 497   | 2,386 | 2,580 | 179.21     | 173.61     |
| fold, range bits, radius and direction tests       | 648  | 491   | 2,292 | 2,587 | 177.71     | 181.75     |
| `q` width, shared chains, `z_score`, pointing       | 672  | 470   | 2,250 | 2,613 | 174.40     | 186.15     |
| 7/8 behind the selection                            | 661  | 465   | 2,225 | 2,613 | 167.20     | 178.03     |
| cosecant as ones' complement                        | 648  | 465   | 2,212 | 2,613 | 172.38     | 173.70     |
| `sec_address` back on its anchor line               | 641  | 470   | 2,219 | 2,613 | 173.04     | 173.91     |
| `dz_far` by bit tests (kept)                        | 638  | 468   | 2,208 | 2,613 | 170.97     | 181.52     |

The figures of the previous and the kept netlist compare as follows.

| Figure        | previous netlist | kept netlist |
|---------------|------------------|--------------|
| LUT4          | 742              | 638          |
| CCU2C         | 536              | 468          |
| carry chains  | 80               | 62           |
| DPR16X4       | 64               | 64           |
| TRELLIS_COMB  | 2,520            | 2,208        |
| TRELLIS_FF    | 2,597            | 2,613        |
| DP16KD        | 14               | 14           |
| MULT18X18D    | 17               | 17           |
| seed 1 MHz    | 170.39           | 170.97       |
| seed 2 MHz    | 176.43           | 181.52       |

One engine loses 312 logic cells (12.4 %) for 16 flip-flops, or about 2,500 logic cells over eight
engines if the counts carry over. Seed 1 ends on the saturated `x` into the z multipliers and seed 2
on the carry below the shift after the `a x` product, both outside the changed logic:

```
Info:   clk-to-q  0.40  0.40 Source math.x_full_TRELLIS_FF_Q_20.Q
Info:      setup  0.04  5.85 Source math.ax_multiplier_j.multiplier.B12
Info:   clk-to-q  3.05  3.05 Source math.ax_multiplier_j.multiplier.P2
Info:      setup  0.00  5.51 Source math.slope_carry_j_TRELLIS_FF_Q.DI
```

The kept sources pass `make all` in `tests/tb/pair_engine` with `BUILD` under `build/enginelc`,
where the square root bench and both engine benches pass and the planted square root fault, both
wrong expected values and the unknown input register are caught. They also pass `soak`:

```
pair_math: 202507 pairs compared, 0 failed
pair_engine: 24800 rows (2051 votes) and 358475 record reads compared, 0 rows and 0 reads failed
```

Three steps were tried and dropped. The magnitude of `p_full` from its ones' complement and an
increment took 68 logic cells against 54 in a small test module. Loading `engine_sec` in reverse
order would make its `fold - 1` address free, but Verilator stops on `$readmemh` with a start
address above the finish address (`$readmem file address beyond bounds of array`). The pointing
tests on the ones' complement of `cross` need `pmag - 1`, which costs a chain in front of the
comparisons or a second register of `pmag` that only the testbench reads.

Not checked: the full design was not synthesized, placed or routed with the new engine, so the
effect on routing is not measured. Seeds 3 and 4 were not run, hold was not checked separately, and
the synthesized netlist was not simulated. The shared chains rely on yosys keeping a chain whole at
a separator with non-constant inputs, which the chain count of this netlist shows but no check
guards. The mutation run was not made; the anchors of M05 to M08 are present in `rtl/pair_math.sv`.
