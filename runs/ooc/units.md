# Event-path units, out of context

Each of the six event-path units was synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8 --placer static
--out-of-context`) through `make ooc` with `BUILD=build/units`, at 160 MHz on clk120. Units
that instantiate `pair_multiplier` were read with `OOC_PARAMS="--empty-blackboxes
<yosys datdir>/ecp5/cells_bb.v"` so that slang sees MULT18X18D. `track_decoder` is one side,
two links. Out of context the clocks run on fabric routing and the ports have no I/O cells, so
these figures do not replace the full-design run.

`output_link` drives ODDRX1F cells, which nextpnr places only at pins. It was synthesized with
`expose w:tx_bits; delete t:ODDRX1F` after flattening and routed with clk120 at 160 MHz and
clk240 at 320 MHz from a `--pre-pack` script (`ctx.addClock`). Its clk120 to clk240 nets were
checked with `scripts/check_crossings.py` and a one-line rule (bound 4.16 ns, flop driver, end
points `word_sync0|toggle_sync0`). The same check with a 1.00 ns bound failed on all 49 nets,
as it should.

## First runs

Four of the six units missed 160 MHz on their first netlist, and two did not synthesize.

```
ERROR: Max frequency for clock 'clk120': 121.73 MHz (FAIL at 160.00 MHz)   event_builder
ERROR: Max frequency for clock 'clk120': 107.05 MHz (FAIL at 160.00 MHz)   track_decoder
ERROR: Max frequency for clock 'clk120': 111.97 MHz (FAIL at 160.00 MHz)   met_accumulator
rtl/candidate_store.sv:72:9: error: unroll limit of 4000 exhausted [--unroll-limit=]
rtl/pair_math.sv:705:5: error: unknown module 'MULT18X18D'
```

The store computed each row's pairs with a `while` loop inside a clocked block. A flat constant
table with a variable part-select then ran for over five minutes in synthesis and was stopped,
and a ROM filled by an `initial` loop hit an assertion in the slang frontend. The pairs are now
a `localparam` table of 62 rows built by a constant function.

The causes and fixes of the timing misses were the following.

* Builder: the age test of the eight slots fed the frame start and its enables in one cycle. It
  is now registered a cycle ahead against a separate `now + 1` counter, the slot parts are read
  into registers, the due slot is read while idle, missing parts are zeroed at word selection
  instead of through flop resets, and each word is selected a cycle before it forms. The last
  step moved word 0 one cycle later at the pins (54.06 ns after the strobe cycle instead of
  45.74 ns) and left every part deadline where it was.
* Decoder: the cuts fed the queue level, and the unregistered DP16KD output (4.1 ns clock to
  output) fed the sign, the peak and the pT shift. The comparisons are registered one by one,
  the table words are registered as they leave the RAM, sine and cosine enter the multipliers
  as magnitudes with the sign applied to the product, `pt sin` is issued before `tanl cos` so
  that both saturations start from registers, the saturation is a sign-extension test, and
  `|kappa|` is computed at entry and queued.
* MET accumulator: the bin reader summed the banks behind a 64-way map select, the bank add sat
  behind the RAM output, the magnitude add behind the MULT18X18D output, and the prompt flag of
  a read was a 40-way select on the RAM address. Each is now registered first, the bank add has
  three forwarded updates, the CORDIC takes two cycles a step with its angle step chosen in the
  first, and the rounding constant starts in the angle accumulator.
* Store: the group bases and the total were chains of adders, the found slot was selected
  through a 20-deep priority chain, the pair limit was an inferred MULT18X18D, and the number
  was a subtraction from the age. Each is now registered, an OR tree or a table.

Two of the fixes changed behaviour that the testbenches check. Output words were first captured
on clk240 through the lane load mux, so the crossing nets were driven from LUTs, which the
crossing rule forbids. A `word_sync0` flop now captures the held word straight from
`word_hold_cdc_src`. It needed `keep`, because synthesis had renamed it out of the check's reach.
The store's tree of eight engine copies had been merged into one flop a bit (144 distinct
drivers for 1,152 output bits), since `keep` on a wire does not stop the merge. `keep` on the
register blocks does, and the store grew from 1,913 to 3,827 flops.

## Results

The final netlists are listed below, LUT4 and carry cells from synthesis and logic cells from
packing.

| Unit                    | LUT4  | CCU2C | Logic cells | FF    | DPR16X4 | EBR | MULT18 |
|-------------------------|-------|-------|-------------|-------|---------|-----|--------|
| event_timing            | 111   | 35    | 203         | 156   | 0       | 0   | 0      |
| track_decoder, one side | 1,671 | 346   | 2,827       | 2,941 | 44      | 7   | 4      |
| candidate_store         | 787   | 281   | 1,687       | 3,827 | 0       | 0   | 0      |
| met_accumulator         | 1,726 | 218   | 2,444       | 1,344 | 32      | 2   | 2      |
| event_builder           | 894   | 42    | 1,704       | 864   | 116     | 0   | 0      |
| output_link, no ODDRX1F | 105   | 0     | 106         | 154   | 0       | 0   | 0      |

The maximum frequencies over three seeds are listed below, against the first netlist.

| Unit            | Clock  | First  | Seed 1 | Seed 2 | Seed 3 | Target |
|-----------------|--------|--------|--------|--------|--------|--------|
| event_timing    | clk120 | 224.82 | 224.82 | 238.66 | 237.14 | 160    |
| track_decoder   | clk120 | 107.05 | 178.76 | 169.00 | 169.87 | 160    |
| candidate_store | clk120 | none   | 196.70 | 190.19 | 191.06 | 160    |
| met_accumulator | clk120 | 111.97 | 181.75 | 181.49 | 184.16 | 160    |
| event_builder   | clk120 | 121.73 | 176.24 | 177.90 | 165.65 | 160    |
| output_link     | clk120 | 480.08 | 445.43 | 495.05 | 432.71 | 160    |
| output_link     | clk240 | 394.01 | 382.70 | 414.25 | 372.44 | 320    |

The worst routed clk120 to clk240 delay of `output_link` was 1.525 ns against 4.16 ns on seeds
1 and 3 and 1.517 ns on seed 2, clock to output included.

Against the requirement's estimates the two decoder sides take 5,654 logic cells for 3,600 LUTs
and 14 EBR for 16, and the accumulator 2,444 cells for 1,200 LUTs. The store, the builder and the
output link are within theirs. The decoders hold 5,882 flops and the store 3,827, mostly stage
registers and the broadcast tree.

## Not checked

No unit was timed in place. The broadcast tree and the read paths between the store at the die
centre and the decoder sides at the edges cross half the die in one `TRANSIT` stage each way,
which only the full-design run measures. Hold on the clk240 toggle capture, which shares its
launching edge with a clk240 edge, is not reported by nextpnr between clocks. The ODDRX1F cells
and the forwarded clock were not placed.

## Decoder area reduction

The whole design packs to more logic cells than the device holds, so one decoder side was cut
for area. Each change was measured by synthesis and packing of the side alone, and the last
netlist was run through `make ooc` with `BUILD=build/linkdec` on seeds 1 and 2, beside the
netlist of the same commit before the change. The changes kept are these.

* Cuts. Each cut now compares `|kappa|`, `|d0|` or `|z0|` with its unsigned setting, as the
  specification states it. Five comparisons a link replace ten signed ones, `|kappa|` is the one
  already queued for the pT lookup, and the five negated settings are gone.
* Signed trigonometric operands. Sine and cosine enter the multipliers with their sign, so the
  two 36-bit product negations of each link and their selectors are gone. The sine table is now
  read on cycle 0 and the cosine on cycle 1, and the signed values are registered on cycles 2
  and 3, one cycle before each is used, so no carry chain lies on a path into a multiplier.
  The products, the commit word and every output keep their cycles.
* Synchronous clears. The open flags, the open sums, the released flags and the taken sums were
  cleared through a multiplexer on every bit. They now clear through the set-reset input of
  their flops, driven by a flop preset by `reset120`, so the reset stays asynchronous and the
  project lint stays clean. The clear ends one cycle after the reset, when these registers can
  only load zero. The table word registers take the sine peak of 4095 the same way.
* Queue pointers. The pointers carry a wrap bit, so the full and empty tests come from registers
  and the push only enables the write.

Intermediate netlists failed timing on three runs. Negating the operand after the operand
select left a carry chain and up to three LUT levels in front of the multiplier input, and the
queue level adder took the push from the cut registers.

```
ERROR: Max frequency for clock 'clk120': 148.37 MHz (FAIL at 160.00 MHz)
ERROR: Max frequency for clock 'clk120': 143.55 MHz (FAIL at 160.00 MHz)
ERROR: Max frequency for clock 'clk120': 158.03 MHz (FAIL at 160.00 MHz)
```

The earlier table reads and the pointer tests removed both paths.

```
Info: Max frequency for clock 'clk120': 177.65 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'clk120': 178.51 MHz (PASS at 160.00 MHz)
```

The netlists of one side are listed below, LUT4, carry cells and flip-flops from synthesis and
logic cells (TRELLIS_COMB) from packing. Every row has 44 DPR16X4, 7 DP16KD and 4 MULT18X18D.

| Netlist                                     | LUT4  | CCU2C | COMB  | FF    |
|---------------------------------------------|-------|-------|-------|-------|
| before                                      | 1,671 | 346   | 2,827 | 2,941 |
| magnitude cuts, signed operands             | 1,556 | 208   | 2,366 | 2,838 |
| synchronous clears                          | 1,201 | 208   | 2,011 | 2,838 |
| table reads a cycle earlier, queue pointers | 1,135 | 214   | 1,965 | 2,825 |

The maximum frequencies of the first and the last netlist are listed below.

| Netlist | Seed | clk120 MHz | Exit |
|---------|------|------------|------|
| before  | 1    | 178.76     | 0    |
| before  | 2    | 169.00     | 0    |
| after   | 1    | 177.65     | 0    |
| after   | 2    | 178.51     | 0    |

Seeds 3 and 4 of the last netlist gave 180.12 and 181.03 MHz. Against both sides the change
saves 1,724 logic cells and 232 flip-flops.

`make -C tests/tb/units track-decoder` passes (`td_random` 278 outputs, `td_worst` 226 outputs,
deepest queue 4), and the planted fault still fails it. The store and accumulator benches, which
contain both decoder sides, pass as well (`cs_distribution`, `cs_overflow`, `met_events`). A
comparison bench outside the repository ran the old and the new side in lockstep for 6,000 event
periods on each of five seeds, with random tracks and settings, missing and bad frame ends and
verdicts, a read on about every other cycle and resets, and every output agreed on every cycle.
The seven short top-level cases pass at commits bfd3305 and c378ac3 with the new decoder and
receiver files, with the latencies of bfd3305 alone, and `make lint` is clean on both.

Not checked: no full-design run was made, and hold was not checked separately. The cycle table,
the sentence on the multiplier signs and the resource figures of the specification (Event Path
Units, Track Decoder) still describe the earlier netlist.

## Store and decoder flip-flops

The whole design could not be legalised by nextpnr, because every flip-flop of a logic tile must
share the tile's clock and set-reset net, so the flip-flops and not the LUTs set the number of
tiles. The store and the two decoder sides held 9,477 of them. Each change below keeps every port
and every output cycle.

* Store, returning records. Only the side that was read answers on a cycle, so the record is
  chosen by `side_valid` before the transit stage and one 144-bit word crosses instead of two.
* Store, broadcast tree. The tree is now one root, one, two and four copies, and each last copy
  drives the ports of the two engines of a half-row. The depth is unchanged.
* Store, pair rows. The row tree carries the row number, the eight valid flags and the tag
  instead of the 80 pair bits, and the pairs are read from the row table at the last level into
  each engine's registers. That table read sits in a block without `keep`, because the same
  read into a kept block made synthesis run away (a 380 MB log after four minutes, stopped).
* Store, sequencer. `hit` tests `0 <= t - base < count`, so the 20 slot limits and their local
  sums are gone.
* Decoder. Link 1 pops on cycles 1 modulo 3 instead of 0, so the links no longer write the commit
  RAM on the same cycle. Both write on their cycle 8 straight from the last stage registers, and
  the 144-bit word register of each link and the late copy of link 1 are gone. The signed sine
  moves to the last stage with the cosine, `e` and `a` get 12- and 13-bit holding registers, and
  `px` and `py` are saturated as they are registered.

A link 1 entry now leaves its queue at most one cycle later than before, and two cycles earlier
when it reaches an empty queue on its new pop cycle. Its commit write no longer waits a cycle, so
it comes no later than before, and a marker closes the sums at most one cycle later, well inside
the 32 cycles before they are taken. The least slack from commit write to read in `cs_distribution` stays at 2 cycles, and
`cs_overflow` goes from 35 to 38.

Each unit was run through `make ooc` with `BUILD=build/storedec`, the decoder with the same
blackbox options as above, beside the netlist of the same commit before the change. LUT4, CCU2C
and FF are from synthesis, COMB (TRELLIS_COMB) from packing. The decoder keeps 44 DPR16X4, 7
DP16KD and 4 MULT18X18D.

| Netlist                    | LUT4  | CCU2C | COMB  | FF    | Seed 1 | Seed 2 | Seed 3 |
|----------------------------|-------|-------|-------|-------|--------|--------|--------|
| candidate_store, before    | 787   | 281   | 1,687 | 3,827 | 196.70 | 190.19 | 191.06 |
| candidate_store, after     | 807   | 276   | 1,677 | 2,114 | 198.29 | 196.23 | 193.27 |
| track_decoder side, before | 1,135 | 214   | 1,965 | 2,825 | 177.65 | 178.51 | 180.12 |
| track_decoder side, after  | 1,127 | 214   | 1,957 | 2,373 | 179.40 | 170.94 | 171.26 |

Seed 3 of the netlists before is taken from the runs above and was not repeated. Over the store
and both sides the change saves 2,617 flip-flops and 26 logic cells. The critical paths are the
new slot test of the store and the queue write enable of the decoder.

```
Info: Max frequency for clock 'clk120': 198.29 MHz (PASS at 160.00 MHz)   candidate_store
Info: Max frequency for clock 'clk120': 170.94 MHz (PASS at 160.00 MHz)   track_decoder
```

`make -C tests/tb/units candidate-store track-decoder met-accumulator` passes (`cs_distribution`
567 outputs, `cs_overflow` 626, `td_random` 278, `td_worst` 226, `met_events` 715, deepest queue
4), and each planted fault still fails. Verilator `--lint-only -Wall` is clean on both files.

Not checked: no full-design run was made, so neither the legalisation nor the timing of a last
copy driving two engines across the die is known. The decoder was not compared in lockstep with
the old side, and no bench fills a queue, where link 1 may now overflow a cycle earlier than
before. Hold was not checked separately.

## Frame start on the event age

At 88dc090 the builder starts a frame when its record is `FRAME_DELAY` cycles old, with no frame
strobe, and keeps `frame_busy` one cycle longer, so a start less than 44 cycles after the
previous one is not sent. `event_timing` no longer makes the strobe. Both units were run through
`make ooc` with `BUILD=build/ooc_s<seed>` on seeds 1 to 3, beside seed 1 of the netlists of
1bbf810. LUT4, CCU2C and FF are from synthesis, COMB (TRELLIS_COMB) from packing.

| Netlist                | LUT4 | CCU2C | COMB  | FF  | Seed 1 | Seed 2 | Seed 3 |
|------------------------|------|-------|-------|-----|--------|--------|--------|
| event_timing, before   | 111  | 35    | 203   | 158 | 248.82 |        |        |
| event_timing, after    | 109  | 35    | 201   | 157 | 244.08 | 242.95 | 229.31 |
| event_builder, before  | 894  | 42    | 1,704 | 864 | 176.24 |        |        |
| event_builder, after   | 896  | 42    | 1,706 | 864 | 176.90 | 170.01 | 165.29 |

```
Info: Max frequency for clock 'clk120': 229.31 MHz (PASS at 160.00 MHz)   event_timing
Info: Max frequency for clock 'clk120': 165.29 MHz (PASS at 160.00 MHz)   event_builder
```

The event_timing netlist of 1bbf810 has 158 flip-flops against the 156 of the Results table,
which came from an earlier netlist. Whole design, `make synth pack`: 68,188 logic cells and
53,975 flip-flops at 1bbf810, 68,220 and 53,974 at 88dc090.

Not checked: seeds 2 and 3 of the netlists before, and no full-design place and route.
