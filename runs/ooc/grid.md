# Out-of-context runs of the grid modules

The three grid modules were placed and routed alone with `flow/ooc.mk` (yosys `synth_ecp5
-nowidelut`, nextpnr-ecp5 0.11.1 `--out-of-context`, LFE5U-85F-8 CABGA381, seed 1). The targets
are a third above the operating clocks: 160 MHz for `vote_admission` (clk120) and 107 MHz for
`grid_bank` and `vote_grid` (clk80). nextpnr applies `--freq` to every clock of a module, so the
clk80 read side of the admission FIFOs was also held to 160 MHz, where it needs 107 MHz.

```
make -f flow/ooc.mk ooc BUILD=build/grid OOC_TOP=grid_bank OOC_FILES="rtl/grid_bank.sv" OOC_FREQ=107
make -f flow/ooc.mk ooc BUILD=build/grid OOC_TOP=vote_grid OOC_FILES="rtl/vote_grid.sv rtl/grid_bank.sv" OOC_FREQ=107
make -f flow/ooc.mk ooc BUILD=build/grid OOC_TOP=vote_admission OOC_FREQ=160 \
    OOC_FILES="rtl/vote_admission.sv rtl/cdc/cdc_fifo.sv rtl/cdc/cdc_sync.sv rtl/cdc/cdc_reset.sv rtl/cdc/cdc_reset_pair.sv"
```

## Results

The final figures of each module are given below.

| Module         | Target   | Fmax clk80 | Fmax clk120 | TRELLIS_COMB | TRELLIS_FF | RAMW LUTs | DP16KD | Result |
|----------------|----------|------------|-------------|--------------|------------|-----------|--------|--------|
| grid_bank      | 107 MHz  | 123.92 MHz |             | 889          | 511        | 0         | 4      | met    |
| vote_grid      | 107 MHz  | 119.83 MHz |             | 15,406       | 8,298      | 0         | 64     | met    |
| vote_admission | 160 MHz  | 152.51 MHz | 129.80 MHz  | 21,760       | 6,509      | 1,024     | 0      | missed |

```
grid_bank       Info: Max frequency for clock 'clk': 123.92 MHz (PASS at 107.00 MHz)
vote_grid       Info: Max frequency for clock 'clk80': 119.83 MHz (PASS at 107.00 MHz)
vote_admission  ERROR: Max frequency for clock  'clk80': 152.51 MHz (FAIL at 160.00 MHz)
                ERROR: Max frequency for clock 'clk120': 129.80 MHz (FAIL at 160.00 MHz)
```

The critical path of `vote_grid` runs from the touched-list EBR output (4.10 ns clock-to-output
without the output register) to the address of the bin EBR that is being cleared. It is left
unregistered on purpose, because a register there adds a cycle to every clear and the clear
budget has less than one cycle of margin.

## Admission timing

The first routed admission closed clk120 at 89.36 MHz. The path ran from the credit register
through the floor at zero, the room test, the acceptance count and the staging level check into
the overflow flag (11.19 ns, 7.47 ns of it routing). The room is now tested on the credit before
the drain (89, 92 and 95 instead of 87, 90 and 93 after it), the four possible next credits are
formed in parallel, the run sums got their own stage and the staging queue is written one cycle
after the decision. The next run reached 116.65 MHz, limited by the open-entry compare feeding
the staged item words. The open entry's bin does not depend on the credit, so its compare with
the row's first vote moved a stage earlier, and the flush token no longer waits for the credit
decision. That run reached 118.50 MHz with the path in the same compare, now through the bank
decode and an 8-lane select. The bank decode is now registered one-hot and every lane is compared
with its bank's open bin in parallel, which gave 114.01 MHz on the same seed with the limit moved
to the per-event drop count (16 bank counts summed and accumulated in one cycle). That sum now
takes two stages, and the last run reached 120.60 MHz. Its path is the credit loop of one bank
(credit, room test, acceptance, next credit), 8.29 ns of which 6.08 ns is routing.

| Step | Change                                                             | clk120      | clk80      | COMB   |
|------|--------------------------------------------------------------------|-------------|------------|--------|
| 1    | first routed version                                               | 89.36 MHz   | 141.98 MHz | 22,357 |
| 2    | credit room before the drain, run sums staged, staging write later | 116.65 MHz  | 131.94 MHz | 23,250 |
| 3    | open compare a stage early, token independent of the credit        | 118.50 MHz  | 133.24 MHz | 22,756 |
| 4    | one-hot bank decode, parallel compare per lane                     | 114.01 MHz  | 149.12 MHz | 22,578 |
| 5    | drop count summed in two stages                                    | 120.60 MHz  | 158.93 MHz | 22,664 |

Every step passed the grid testbenches against the model before its run. The 160 MHz target is
not met. Routing takes 67 to 78 percent of each critical path, because the module spreads 22,000
LUTs over a quarter of the die, so more pipelining alone gains little.

## Admission per lane

The admission was then restructured so that every decision before the credit is made per lane.
Each lane finds its bank, its previous and next lane of that bank, whether its run ends and its
rank among the bank's pushes, and the banks see only one-hot lane selects. The open bin compare
moved a stage earlier, beside the tracking of the bank's last bin. The pushes and the attempt
count of each bank are registered before the credit stage, so the credit loop no longer passes
through the carry and push logic. The three-way item select and the rotation into the staging
RAMs were replaced by one select per RAM, formed a cycle before the write from the bank's queue
position, so each RAM write is a single AND-OR of the eight lane words and the bank's open entry.

The output timing is unchanged. Besides the grid and chain testbenches, a random bench in the
build area compared the new module with the previous one on every output and every cycle
(random seeds 1 to 7 with 200 events and 1 to 4 with 300 events, pile-ups on few banks and bins,
row-limit and credit drops, clk80 and clk120 resets), and a planted error in the merged count
was caught. That bench is not part of the repository. The runs are compared below.

| Seed | Version                           | clk120     | clk80      | COMB   | FF    |
|------|-----------------------------------|------------|------------|--------|-------|
| 1    | before (step 5)                   | 120.60 MHz | 158.93 MHz | 22,664 | 5,879 |
| 2    | before (step 5)                   | 124.15 MHz | 135.80 MHz | 22,664 | 5,879 |
| 1    | per lane, committed               | 129.80 MHz | 152.51 MHz | 21,760 | 6,509 |
| 1    | per lane, room flags in registers | 129.37 MHz | 153.70 MHz | 22,272 | 6,557 |
| 2    | per lane, room flags in registers | 132.29 MHz | 154.30 MHz | 22,272 | 6,557 |

The committed run had a copy of the lane words for every four banks, which yosys merged into one,
so the source now keeps a single copy. Its path was the credit loop again, now through the room
compare on a carry chain into the staging write enables (7.70 ns, 5.61 ns of it routing):

```
Info: 2.09 ns logic, 5.61 ns routing
ERROR: Max frequency for clock 'clk120': 129.80 MHz (FAIL at 160.00 MHz)
```

Keeping the room flags in registers, formed from compares of the present credit with six
constants, removed that path. The next limit was the open bin compare, which yosys mapped as a
chain of eight LUTs through the lane OR (7.73 ns) on seed 1. That version gave no gain on seed 1
and was not committed. The committed version was not run on seed 2. Written as a balanced reduction, or with the lane compares registered, the compare
should leave the credit stage as the limit.

The area fell by 4 percent only. The lane-to-RAM AND-OR is about 5,000 LUTs (measured by
synthesizing without the lane words), because 48 RAM write ports each take any of seven lanes,
and the bank selects of the last and first runs of the row take about 1,900 more. The module is
still wire-bound. Routing seed 1 took 628 s against 186 s before (175,278 router iterations
against 151,119).

The clk80 limit is the read side of the bank FIFOs. yosys merges the sixteen identical reset pairs
of the FIFOs into one, and its `b_rst` flop reaches every bank (3.45 ns of routing). clk80 needs
107 MHz and is only held to 160 MHz by `--freq`. A run with separate clock targets
(`--pre-pack` with `ctx.addClock`) was prepared but not run.

## Area

Admission is large because each of the sixteen banks can take three entries a row from any of
the eight engines. Removing only the entry data from the staging writes cuts its synthesized LUT4
count from 16,427 to 5,106, so about 11,000 LUTs are the crossbar from eight lanes to 48 staging
write ports and the rotation into the three staging RAMs. The requirement's table has no line for
admission. The sixteen banks and the neighbourhood routing take 15,406 logic cells (17,918 before the
bank area work below) against the 5,600 LUTs of the requirement's grid estimate, and the touched lists add a fourth EBR per bank (64 against 48).

## Bank area

The whole image did not fit, and `vote_grid` held 17,940 logic cells and 8,588 flops out of
context. A synthesis by parts put about 330 LUTs of each bank's 888 into the top four and about
1,800 LUTs of the grid into the report bus, where every bit of the 64 slots was gated by its
valid bit. The changes below were made together and tested together. Their shares come from
synthesis of `grid_bank` alone (LUT4 and CCU2C, before placement).

| Change                                                              | LUT4 a bank | FF a bank |
|---------------------------------------------------------------------|-------------|-----------|
| before                                                              | 728         | 531       |
| S2 loads the entry without gating, only its valid bit is gated      | 702         | 531       |
| top four by prefix and shift, cleared through the flop LSR          | 740         | 531       |
| addresses exchanged between the compare operands, not inverted      | 683         | 531       |
| one fill register and one read register behind the three EBRs      | 687         | 511       |

The inversion of the address for the lower-address-wins rule put a LUT in front of every carry
chain input, 50 LUTs a bank. The report bus now passes the bank's slots unchanged and gates only
the four constant residue bits, because an empty slot is all zeros. That took 1,823 LUTs out of
`vote_grid`. A two-stage neighbourhood select (columns within a bank row, then rows) synthesized
to 36 LUTs more than the 16-way selects and was dropped.

Removing the fill register altogether, with port A addressed from S2 and port B written from S4,
saved 38 flops a bank but failed in the grid. The EBR output, the copy select, the forwarding
select and the add fell into one cycle:

```
Info:   clk-to-q  4.10  4.10 Source g_bank[0].bank.g_copy[1].bin_memory.0.0.DOA7
Info:      setup  0.00 10.21 Source g_bank[0].bank.s4_value_TRELLIS_FF_Q_12.DI
ERROR: Max frequency for clock 'clk80': 97.93 MHz (FAIL at 107.00 MHz)
```

The copy is now selected ahead of one register, which keeps the original stages. The committed
version gave the figures below (seed 1, `COUNT_FIRST` 0).

| Module    | Version | Fmax       | TRELLIS_COMB | of it carry | TRELLIS_FF | DP16KD |
|-----------|---------|------------|--------------|-------------|------------|--------|
| grid_bank | before  | 132.61 MHz | 930          | 160         | 531        | 4      |
| grid_bank | after   | 123.92 MHz | 889          | 160         | 511        | 4      |
| vote_grid | before  | 112.54 MHz | 17,940       | 2,608       | 8,588      | 64     |
| vote_grid | after   | 119.83 MHz | 15,406       | 2,608       | 8,298      | 64     |

The logic cells of `vote_grid` fell by 14 percent and its flops by 3 percent, short of the 40
percent aimed for. The limit of `vote_grid` is still the touched-list EBR into the address of the
bin EBR being cleared. The bank testbenches in both orders, the planted forwarding fault, the grid
cases, the planted model fault and every clustering target including the chain benches passed on
the committed files.

The flops are bound by the report structure. The top four and the report register take 232 of
the 511 flops of a bank, and both must stay, because the report bus has to hold for at least 12
cycles while the next copy fills. The per-copy port selects of the three bin EBRs (about 190
LUTs a bank), the neighbourhood selects (about 900 LUTs) and the comparator logic of the top four
were not reduced further.

## Not checked

Only seed 1 was run for the committed admission, and seed 2 for the version before it. The
160 MHz target for admission is not met on any seed. The `grid_bank` and `vote_grid` runs of the bank area used the default `COUNT_FIRST` 0, and
the count-first order was not placed. The routed delays of the Gray pointer bits were 1.12 ns and 1.16 ns out of
context, which says nothing about the full design. The modules were not run in the whole-design
flow, and no hold figures were taken from these runs.

## Grid area, second pass

The whole design did not fit, and `vote_grid` was the largest block left after the engines. The
ideas below were measured on `grid_bank` synthesized alone and then built into the bank and the
grid. The runs used the same flow as above with `BUILD=build/gridarea`, and `vote_grid` was placed
on seeds 1, 2 and 3.

```
make -f flow/ooc.mk ooc BUILD=build/gridarea/after_s2 OOC_TOP=vote_grid OOC_SEED=2 OOC_FREQ=107 \
    OOC_FILES="rtl/vote_grid.sv rtl/grid_bank.sv"
```

Most of the bank's logic was in its comparisons. yosys maps a `>` compare of 28 bits onto 14 carry
cells and then rebuilds the result from the sum outputs with 24 more LUTs. The borrow of an
explicit subtraction maps onto 15 carry cells with no LUT. The four list comparisons and the
quality maximum are now borrows, and the low ten bits of the list difference, zero exactly when
the addresses are equal, replace the four address compares. The touched list had no
`no_rw_check`, so yosys had built read-during-write bypass logic around it (about 40 flops a
bank). A list is never read while it is written, so the bypass is gone. Each first touch now
writes its own half of a list word, which removes the pending address register, and the token
marks the last word, which removes the word counts.

The copy selects were the other large part. Every EBR port that is not read is held at zero by
its synchronous output reset, so the three copies meet in an OR in front of the fill register and
of `read_data`, with clustering reads moved to port B. A write leaves the port output unchanged,
and every port spends a cycle under reset before its copy starts writing. A forward hit clears
the fill register and the S5 register holds the S4 value only when it will be used, so S3 takes
one OR before the adder. The clear writes zero to both halves of every list word, because every
bin of a cleared copy is zero anyway, so the list needs no valid bits and the clear word reaches
the EBR address through one LUT. The sweep and the clears share one index. In `vote_grid` each
bank counts its reports not yet passed on, and the copy of each report follows 0, 1, 2 from a
reset, which admission guarantees. The neighbourhood addresses need one increment and one
decrement for each axis instead of eight 7-bit adders.

The steps were measured as below (`grid_bank` synthesis, per bank, `COUNT_FIRST` 0).

| Step                                                                      | LUT4 | CCU2C | FF  |
|---------------------------------------------------------------------------|------|-------|-----|
| before                                                                    | 687  | 80    | 511 |
| list and quality compares as borrows                                      | 607  | 85    | 511 |
| output resets and ORs, reads on port B, S3 one OR, shared index, end flag | 512  | 79    | 481 |
| clear word through one LUT to the EBR addresses                           | 508  | 79    | 481 |
| address match from the low bits of the list difference                    | 495  | 79    | 481 |
| touched list without bypass, written by halves, no valid bits             | 458  | 79    | 415 |
| final, both uses of a list difference merged into one subtraction         | 455  | 79    | 415 |

The logic of `vote_grid` outside the banks (banks as black boxes) went from 1,031 LUT4, 24 CCU2C
and 152 flops to 967 LUT4, 12 CCU2C and 128 flops. The placed results are given below.

| Module                 | Seed | Version | LUT4   | CCU2C | TRELLIS_COMB | TRELLIS_FF | Fmax       |
|------------------------|------|---------|--------|-------|--------------|------------|------------|
| vote_grid              | 1    | before  | 12,132 | 1,304 | 15,406       | 8,298      | 119.83 MHz |
| vote_grid              | 1    | after   | 8,245  | 1,276 | 11,327       | 6,736      | 128.85 MHz |
| vote_grid              | 2    | before  | 12,132 | 1,304 | 15,406       | 8,298      | 121.45 MHz |
| vote_grid              | 2    | after   | 8,245  | 1,276 | 11,327       | 6,736      | 111.69 MHz |
| vote_grid              | 3    | before  | 12,132 | 1,304 | 15,406       | 8,298      | 120.90 MHz |
| vote_grid              | 3    | after   | 8,245  | 1,276 | 11,327       | 6,736      | 132.93 MHz |
| grid_bank              | 1    | before  | 687    | 80    | 889          | 511        | 123.92 MHz |
| grid_bank              | 1    | after   | 455    | 79    | 647          | 415        | 154.39 MHz |
| grid_bank, count first | 1    | before  | 687    | 80    | 889          | 511        | 141.14 MHz |
| grid_bank, count first | 1    | after   | 455    | 79    | 647          | 415        | 152.00 MHz |

The LUT-equivalents of `vote_grid` (LUT4 and two for each CCU2C) fell from 14,740 to 10,797,
by 3,943 or 27 percent, and its flops by 1,562 or 19 percent. The limit on every seed is still
the touched-list EBR into the address of a bin EBR, now through one LUT. Seed 2 placed the list
of bank 3 far from its copies:

```
Info:   clk-to-q  4.10  4.10 Source g_bank[3].bank.touched.0.0.DOA8
Info:    routing  2.18  6.28 Net g_bank[3].bank.clear_word[8] (96,46) -> (69,45)
Info:    routing  2.29  8.75 Net g_bank[3].bank.g_copy[2].a_address[8] (69,45) -> (44,46)
Info: Max frequency for clock 'clk80': 111.69 MHz (PASS at 107.00 MHz)
```

If the whole design needs more margin there, the list read can start a cycle earlier, on the
cycle that starts the clear, and the word can pass a 21-bit register, which keeps the clear at 39
cycles for 21 more flops a bank. That was not built.

The grid benches (`make -C tests/tb/grid all`, bank benches in both orders, the planted forwarding
and model faults, the grid cases and the clk80 reset) and the chain benches (`run-chain`,
`run-chain-nsum`) passed. Against the admission and clustering of the last commit they gave the
same figures as before the change (smallest result margin 66.9 ns, 66 and 64 vertices). A random
bench in the build area compared the old and the new `grid_bank` in both orders on 60 runs of
400 events each, with stalls, pile-ups on a few bins, saturation, empty events and resets in
mid-traffic. It compared every output on every cycle, except in runs that hold entries often,
where reports and clustering reads were compared in order, because the end flag adds a clear
cycle for an even number of first touches. All runs agreed. That bench is not part of the
repository.

Not checked: the whole-design flow and hold timing were not run. The output reset and the NORMAL
write mode of the EBRs are taken as yosys models them, because the tools have no simulation model
of DP16KD. Icarus does not parse `grid_bank`, as before.

## Admission area

Admission was the largest unit of the whole design, about 20,900 LUT-equivalents (LUT4, plus two
per CCU2C and six per TRELLIS_DPR16X4). Knock-out syntheses of the unit alone showed where they
went. The lane select of the 48 staging write ports took 3,838 LUT4 on top of its gating, the
compare of all eight lanes with each bank's open bin about 1,200, and the credit about 1,350,
with its room compares on carry chains of their own beside four parallel adders. The staging
queue, the mover and the `cdc_fifo` of each bank held 32 DPR16X4, 512 in all.

Each bank queue is now three Gray FIFOs that admission writes directly in rotation and clk80
reads in the same rotation into one output register (`admission_queue`). The read side counts the
copy from the tokens, so a RAM word has 28 bits and a bank 21 DPR16X4. Every lane select is a lane
number into an eight-way select of four LUT4, two PFUMX and one L6MUX21 a bit (`admission_mux`),
where `-nowidelut` would build seven LUTs a bit. The open entry is input 7, since lane 7 never
pushes. The open bin is compared once with the bank's first lane, the level for `staging_error`
comes from the RAM 0 read count (four Gray bits back to clk120), the best lane of a run is flagged
once per lane, and the credit is one adder with the room tests written out on its top bits. Only
the head's count can pass 7, so its bits 8 to 3 reach the RAMs from a register that clears for
every other word. The steps were measured by synthesis as below.

| Step                                                              | LUT4   | CCU2C | DPR16X4 | LUT-eq | FF    |
|-------------------------------------------------------------------|--------|-------|---------|--------|-------|
| before                                                            | 16,149 | 791   | 512     | 20,803 | 6,509 |
| queues written directly, lane numbers into slice selects          | 14,316 | 840   | 336     | 18,012 | 5,830 |
| level from RAM 0, one open-bin compare a bank, best flag per lane | 13,409 | 488   | 336     | 16,401 | 5,679 |
| credit adder, head count bits in registers, binary row on clk80   | 12,923 | 360   | 336     | 15,659 | 5,942 |

Two intermediate runs showed new limits. The floor case of the credit, written as `3 * writes`,
became a MULT18X18D in every bank and put the multiplier into the credit loop:

```
Info:      logic  3.07  8.24 Source g_bank[13].credit_next_LUT4_Z_B_MULT18X18D_P3.P3
ERROR: Max frequency for clock 'clk120': 105.45 MHz (FAIL at 160.00 MHz)
```

It is now a table. A clk80 path ran from the Gray row counter through three LUTs of conversion
into the RAM read address, so the row is also kept in binary. Earlier, the head lane was derived
from the lane ranks and limited clk120, so the lane that closes the first run is again a flag per
lane. The final runs used the command below on seeds 1 and 2.

```
make -f flow/ooc.mk ooc BUILD=build/admission/final_s1 OOC_TOP=vote_admission OOC_SEED=1 OOC_FREQ=160 \
    OOC_FILES="rtl/admission_mux.sv rtl/admission_queue.sv rtl/vote_admission.sv rtl/cdc/cdc_sync.sv rtl/cdc/cdc_reset.sv rtl/cdc/cdc_reset_pair.sv"
```

| Version | Seed | LUT4   | CCU2C | DPR16X4 | TRELLIS_COMB | TRELLIS_FF | clk120     | clk80      |
|---------|------|--------|-------|---------|--------------|------------|------------|------------|
| before  | 1    | 16,149 | 791   | 512     | 21,729       | 6,509      | 131.58 MHz | 132.43 MHz |
| before  | 2    | 16,149 | 791   | 512     | 21,729       | 6,509      | 125.05 MHz | 146.09 MHz |
| after   | 1    | 12,923 | 360   | 336     | 16,009       | 5,942      | 153.28 MHz | 174.58 MHz |
| after   | 2    | 12,923 | 360   | 336     | 16,009       | 5,942      | 140.86 MHz | 185.74 MHz |

The LUT-equivalents fell by 5,144 (25 percent) and the flops by 567. The clk120 limit is now the
credit loop of one bank (6.52 ns on seed 1 and 7.10 ns on seed 2, 2.00 ns of it logic), and
160 MHz is still not met.

The grid testbenches (`make -C tests/tb/grid all`) passed, and both planted faults were caught. A
random bench in the build area, not part of the repository, ran the new module beside the
previous one on 40 seeds of 100 events with pile-ups, row-limit and credit drops, and clk80,
clk120 and joint resets of three cycles or more. It compared every clk120 output and every bank's
credit on every cycle, and 551,672 entries bank by bank, with no difference, and it caught a
planted wrong rank. After a clk120 reset of one cycle the previous module kept the open entries
of the cut row, because the bank membership of the lanes had no reset, and charged their pushes
to the next event. The membership is now reset with the valid bits, and 20 more seeds with such
resets found no open entry at row 0 of an event.

The pointer synchronizers are `cdc_sync` instances named `write_gray_sync` and `read_gray_sync`,
whose flops carry a dot before `level_sync0`, so the Gray pointer rows of `flow/crossings.tsv` now
match `gray[\w.]*_sync0`. Before, the clk120 to clk80 pointers of admission fell under the level
rule of 12.48 ns. `scripts/check_crossings.py` on the routed reports, with the clock patterns of a
copy of the rules changed to the out-of-context names, found 192 pointer endpoints to clk80
(worst 1.66 ns) and 64 back (worst 1.53 ns) against 8.32 ns, and no errors.

Not checked: the whole-design flow, seeds 3 and 4 and hold timing were not run. The eight-way
select was simulated as a netlist against the primitive models for all 2,048 inputs, the whole
unit was not. A bank that holds now fills its queue until a level of 15 sets `staging_error`,
where the staging queue used to absorb such a stall. With the bank stalled on 20 percent of its
cycles the bench saw the flag set and entries lost, which the previous module absorbed.

## Grid flip-flops

The whole design could not be legalised by nextpnr, which sets its tile demand by flip-flops, so
the flops of `vote_grid` were counted by register name in its synthesized netlist. Of 6,736, the
top four lists take 1,862 and the bank reports 1,856. Both must stay, because clustering loads its
leaves from the held report bus up to 12 cycles after `report_valid` while the next copy fills the
list. The read-modify-write pipeline takes most of the rest (S2 496, S3 about 500, S4 with its
value 496, the fill register, the S5 value and `read_data` 288 each).

Only one change was made. The neighbourhood select no longer carries the nine decoded bank offsets
and inside flags through three stages. The seed's residues and its four grid-edge flags travel
for two stages, and the offsets are decoded into one register for the last stage, so the select
keeps its timing. The runs used the command below on seeds 1 and 2.

```
make -f flow/ooc.mk ooc BUILD=build/gridff/after_s1 OOC_TOP=vote_grid OOC_SEED=1 OOC_FREQ=107 \
    OOC_FILES="rtl/vote_grid.sv rtl/grid_bank.sv"
```

The figures before the change are those of the second area pass above, on the same bank and grid
sources.

| Seed | Version | LUT4  | CCU2C | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | Fmax       |
|------|---------|-------|-------|--------------|------------|---------|------------|
| 1    | before  | 8,245 | 1,276 | 11,327       | 6,736      | 0       | 128.85 MHz |
| 2    | before  | 8,245 | 1,276 | 11,327       | 6,736      | 0       | 111.69 MHz |
| 1    | after   | 8,244 | 1,276 | 11,326       | 6,716      | 0       | 131.54 MHz |
| 2    | after   | 8,244 | 1,276 | 11,326       | 6,716      | 0       | 130.21 MHz |

The cut is 20 flops, far short of the 1,500 aimed for. The pipeline registers left do not pay as
delay lines, because their delays are one or two cycles, and a 16 x 4 distributed RAM costs six
logic cells for 64 bits. Folding the S5 value into the fill register saves 288 flops but needs a
second LUT a bit in front of the fill register, about 288 logic cells. The fill and `read_data`
registers (576 flops) could move into the DP16KD output registers, but yosys maps the EBRs with
`NOREG` only, and a hand-placed DP16KD has no simulation model in the testbenches.

The grid benches (`make -C tests/tb/grid all`) passed with the grid Makefile as it stands, and
both planted faults failed as intended. The chain benches (`run-chain`, `run-chain-nsum`) failed
to build from the working tree, because the admission being changed beside this work now uses
`delay_ram`, which the clustering Makefile does not list. With the admission, clustering and
vertex detail of the last commit given on the command line, both passed (66 and 64 vertices, 0
errors). Not checked: the whole-design flow, hold timing and seeds 3 and 4.

## Admission flops

The whole design did not place, because flops, not LUTs, set the number of logic tiles. The
flops of `vote_admission` were counted by register name in the synthesized netlist. The largest
groups were the `read_data` registers of the sixteen queues (480), the bin of the open entry on
its way to the head word (`open_address2`, `open_address3` and part of `head_word_q`, 480), the
lane bins from P3 to the write (240) and the registered head and last runs (`head3`, `last3`,
384). The changes below were made together. Their shares are counted from the source, and only
the total was measured.

| Change                                                                | FF saved |
|-----------------------------------------------------------------------|----------|
| queue RAM output addressed at the last word read serves as `read_data` | 432      |
| head and last run selected on cycle c + 5, head cleared in the LUT     | 288      |
| open bins through a 160-bit LUT RAM delay line of three cycles         | 480      |
| lane bins through an 80-bit LUT RAM delay line of three cycles         | 240      |
| membership decoded from registered bank numbers, quality compare at P1 | about 90 |

The head select is cleared through the spare D input of the first-level LUTs of
`admission_mux`, so the clear costs no LUT. The delay lines are `delay_ram` instances on one
free-running pointer. The runs used the command below on seeds 1 and 2.

```
make -f flow/ooc.mk ooc BUILD=build/admff/after_s1 OOC_TOP=vote_admission OOC_SEED=1 OOC_FREQ=160 \
    OOC_FILES="rtl/delay_ram.sv rtl/admission_mux.sv rtl/admission_queue.sv rtl/vote_admission.sv rtl/cdc/cdc_sync.sv rtl/cdc/cdc_reset.sv rtl/cdc/cdc_reset_pair.sv"
```

The before figures are those of the last run of the admission area above, which used the same
sources. They were not run again.

| Version | Seed | LUT4   | CCU2C | DPR16X4 | TRELLIS_COMB | TRELLIS_FF | clk120     | clk80      |
|---------|------|--------|-------|---------|--------------|------------|------------|------------|
| before  | 1    | 12,923 | 360   | 336     | 16,009       | 5,942      | 153.28 MHz | 174.58 MHz |
| before  | 2    | 12,923 | 360   | 336     | 16,009       | 5,942      | 140.86 MHz | 185.74 MHz |
| after   | 1    | 12,936 | 360   | 394     | 16,370       | 4,428      | 144.26 MHz | 192.83 MHz |
| after   | 2    | 12,936 | 360   | 394     | 16,370       | 4,428      | 129.65 MHz | 174.37 MHz |

The flops fell by 1,514 (25 percent) for 361 more logic cells, about one cell for four flops.
The clock targets were not held. On seed 1 the path now runs from `lane_run3` through the head
select and the merge adder into the open quality (6.93 ns, 4.84 ns of it routing). On seed 2 it
is the run sum of P3, which did not change (7.71 ns, 6.06 ns of it routing):

```
Info:   clk-to-q  0.40  0.40 Source in_run_TRELLIS_FF_Q_13.Q
Info:    routing  2.43  2.83 Net in_run[40] (78,85) -> (77,48)
ERROR: Max frequency for clock 'clk120': 129.65 MHz (FAIL at 160.00 MHz)
```

Keeping `head3` in registers would give back 144 flops and should remove the seed 1 path. That
was not run.

The grid testbenches (`make -C tests/tb/grid all`) passed, and both planted faults were caught.
Not checked: the chain benches, which do not list `delay_ram`, the whole-design flow, hold timing,
seeds 3 and 4, and the delay from the queue RAM output through `entry_data` into the bank, which
now starts at a LUT RAM read instead of a flop and is timed only in the whole design.

## Admission timing, second pass

The admission flops run left clk120 at 144.26 MHz on seed 1 and 129.65 MHz on seed 2. Both paths
put two selects in series where the first needs only data that is registered a stage earlier. On
seed 1 the head run was selected from `lane_run3` on cycle c + 5, in front of the merge adder and
the quality compare of the open entry. On seed 2 the best-of-run flags were formed at P3 from
`in_run` and used at once in the run quality select. `in_run` also fed the best flags of other
lanes, which pulled its flops away from their own lane (`in_run[40]` over 37 tiles).

Three changes fix these paths and the credit loop that stood behind them (6.5 to 7.1 ns in the
area pass). The head run is selected on cycle c + 4 and registered (`head3`, 192 flops in place
of the 48 of `head_lane3`). The quality compare of each lane pair moves to P1 (`quality_above1`), so the
best-of-run flag is formed and registered at P2 (`best_run`) and P3 only sums and selects. The
room flags of the credit are registered. They are formed a cycle ahead from compares of the
present credit with 98 - 3j (j = 0 to 5), selected by the number of writes, because the next
credit is C - 2 + 3 writes. The outputs and their cycles are unchanged. These changes are run 1,
and they are the version kept.

The command was that of the admission flops run with `rtl/slice_cells.sv` added in front of the
file list, since the slice cells are now declared there, on seeds 1 and 2. The runs are compared
below. The before figures are those of the admission flops run, which was not repeated.

| Run    | Seed | LUT4   | CCU2C | DPR16X4 | TRELLIS_COMB | TRELLIS_FF | clk120     | clk80      |
|--------|------|--------|-------|---------|--------------|------------|------------|------------|
| before | 1    | 12,936 | 360   | 394     | 16,370       | 4,428      | 144.26 MHz | 192.83 MHz |
| before | 2    | 12,936 | 360   | 394     | 16,370       | 4,428      | 129.65 MHz | 174.37 MHz |
| 1      | 1    | 13,298 | 360   | 394     | 16,732       | 4,628      | 160.95 MHz | 167.28 MHz |
| 1      | 2    | 13,298 | 360   | 394     | 16,732       | 4,628      | 162.52 MHz | 172.83 MHz |
| 2      | 1    | 13,122 | 360   | 394     | 16,556       | 4,597      | 156.32 MHz | 170.47 MHz |
| 2      | 2    | 13,122 | 360   | 394     | 16,556       | 4,597      | 164.07 MHz | 163.24 MHz |
| 3      | 1    | 13,125 | 360   | 394     | 16,559       | 4,709      | 139.80 MHz | 170.01 MHz |
| 3      | 2    | 13,125 | 360   | 394     | 16,559       | 4,709      | 150.04 MHz | 178.89 MHz |
| 4      | 1    | 13,169 | 360   | 394     | 16,603       | 4,743      | 146.82 MHz | 165.95 MHz |
| 4      | 2    | 13,169 | 360   | 394     | 16,603       | 4,743      | 147.80 MHz | 174.46 MHz |
| 5      | 1    | 13,083 | 360   | 394     | 16,517       | 4,640      | 159.80 MHz | 156.01 MHz |
| 5      | 2    | 13,083 | 360   | 394     | 16,517       | 4,640      | 150.81 MHz | 152.86 MHz |
| 6      | 1    | 13,179 | 360   | 394     | 16,613       | 4,628      | 159.08 MHz | 170.24 MHz |
| 6      | 2    | 13,179 | 360   | 394     | 16,613       | 4,628      | 152.16 MHz | 177.15 MHz |

Run 1 meets 160 MHz on both seeds with 362 more logic cells and 200 more flops. Its limit on both
seeds is the rank of each lane on its way to the lane-by-rank select of all sixteen banks:

```
Info:    routing  2.15  4.24 Net head_lane2_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_C_Z_LUT4_Z_D[1] (79,86) -> (105,75)
Info: 1.29 ns logic, 4.92 ns routing
Info: Max frequency for clock 'clk120': 160.95 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'clk120': 162.52 MHz (PASS at 160.00 MHz)
```

The room compares take about 300 of the added LUTs, measured by synthesis with and without them,
so run 1 is above the area budget of about 300 logic cells. The later runs tried to give that
back and to widen the margin, and none met both seeds:

- Run 2 added a credit floor before the adder, as max(C, 2) - 2 + 3 writes, which saves about
  120 LUTs and the select after the carry chain, and found the lane by rank at P4 from one-hot
  ranks and a copy of the bank membership. Seed 1 then failed on the open-bin compare, which yosys maps as a
  chain of four LUTs behind the first-lane select (6.40 ns, a hop of 1.73 ns from
  `lane_address_run`).
- Runs 3 and 4 selected the first bin at P1 so that the compare starts at flops. The first-lane
  decode from the P1 flops then took four or five LUTs in front of the select (up to 7.15 ns).
- Run 5 went back to the select of run 2, wrote the compare out as LUT4 cells (three levels) and
  copied the push flags for each group of four banks. Seed 1 missed by 0.01 ns, and seed 2 failed
  on the first-lane decode at P2 (6.63 ns, `lane_valid1[7]` routed over 18 tiles).
- Run 6 was run 1 with only the credit floor. It failed on the open-bin compare (seed 1, 6.29 ns)
  and on `tag3.flush` reaching the write selects of all banks (seed 2, 2.40 ns over 43 tiles).

The kept version has little margin (0.95 and 2.52 MHz), and runs 2, 5 and 6 missed on paths of
four to seven levels with 4.5 to 5.5 ns of routing each. The module is spread over most of the
die (the critical paths above reach from x = 23 to x = 116), so a stage move only shifts the limit
to the next wide fan-out. These are the lane bins to the sixteen first and last selects, the P2
flags to the push counts, and the flush tag to the write selects.

The grid testbenches (`make -C tests/tb/grid all`) passed on the kept version and on every version
that was run, and both planted faults were caught. A random bench in the build area, not part of
the repository, ran each version beside the committed module (seeds of 100 or 150 events with
pile-ups, row-limit and credit drops, bank stalls and clk80, clk120 and joint resets) and compared
every clk120 output and every bank's credit on every cycle and every entry bank by bank, with no
difference. It caught a planted wrong rank and a planted wrong credit floor. The synthesis branch
of run 5, with its hand-placed LUT4 cells, was also simulated in that bench with behavioural
models of the slice cells.

Not checked: the whole-design flow, hold timing, seeds 3 and 4, and clk80 at its own target
(nextpnr holds it to 160 MHz here). The LUT budget is exceeded by about 60 logic cells. The chain
benches were not run.

## Bank logic cells

The whole design packed at 88.7 percent of the logic cells and could not be routed, so the logic
cells of the grid had to come down. The LUT4 and CCU2C cells of `grid_bank` were counted by the
register or memory port that they feed. The top four took about 109 LUT4 and 60 CCU2C a bank,
the port B addresses 81 LUT4, the port B data 90 LUT4 and 11 CCU2C, the port A addresses 43 and
the forwarding 52. Each bank had eight carry chains (four list comparisons, the quality maximum,
the count adder, the clear index and the list word count), and nextpnr adds two CCU2C to every
chain for its feed-in and feed-out, so the chains alone cost 32 logic cells a bank. Outside the
banks the neighbourhood select took 882 LUT4.

Three changes were made.

- The four list comparisons and the S3 update now take three hand-placed CCU2C chains (list
  entries 0 and 1, entries 2 and 3, the update). A bit of 1 minus 0 after each field carries the
  field's result out and restarts the next field, so the fields stay independent. yosys splits an
  inferred chain at such constant bits, hence the hand placement. The update subtracts in both
  fields, with the count added as the complement of `~old - count`, and its cells invert the old
  count in their own LUTs. The two short counters are built in LUTs. This leaves three chains a
  bank instead of eight.
- The forwarding tests no longer compare the copy, because the entries of two events always have
  the first event's token between them. The S5 test also requires that S4 holds no token.
- The neighbourhood select in `vote_grid` is built from two steps of four-way selects (bank row for
  each neighbourhood row, then bank column for each bin), each of two LUT4 and a PFUMX, with the
  grid-edge gate on the spare input of the second.

The first version placed the update at the start of the first list chain, and timing followed
the carry from the update inputs through both list fields into the list enables. Placed at the
end of the second chain it ended at the EBR write data instead:

```
v1, update first   Info: Max frequency for clock 'clk80': 107.77 MHz (PASS at 107.00 MHz)
v2, update last    ERROR: Max frequency for clock 'clk80': 104.56 MHz (FAIL at 107.00 MHz)
                   routing 2.41  8.50 Net s3_new -> g_copy[1].b_value   (after 68 CCU2C from s4_value)
```

The update therefore has its own chain, which costs 64 logic cells in the grid. The runs used the
command below, now with `rtl/slice_cells.sv`, on seeds 1 and 2.

```
make -f flow/ooc.mk ooc BUILD=build/gridlc/v3_s1 OOC_TOP=vote_grid OOC_SEED=1 OOC_FREQ=107 \
    OOC_FILES="rtl/slice_cells.sv rtl/vote_grid.sv rtl/grid_bank.sv"
```

The before runs used the committed sources. Synthesis of `grid_bank` alone gave 455 LUT4, 79
CCU2C and 415 flops before and 459 LUT4, 68 CCU2C and 415 flops after, in both orders. The placed
results of `vote_grid` are given below.

| Version                               | Seed | LUT4  | CCU2C | PFUMX | DPR16X4 | TRELLIS_COMB | TRELLIS_FF | clk80      |
|---------------------------------------|------|-------|-------|-------|---------|--------------|------------|------------|
| before                                | 1    | 8,244 | 1,276 | 0     | 0       | 11,326       | 6,716      | 131.54 MHz |
| before                                | 2    | 8,244 | 1,276 | 0     | 0       | 11,326       | 6,716      | 130.21 MHz |
| v1, bank chains, update first         | 1    | 8,213 | 1,100 | 0     | 0       | 10,559       | 6,716      | 107.77 MHz |
| v1, bank chains, update first         | 2    | 8,213 | 1,100 | 0     | 0       | 10,559       | 6,716      | 109.88 MHz |
| v2, with select, update last          | 1    | 8,055 | 1,100 | 378   | 0       | 10,401       | 6,716      | 104.56 MHz |
| v2, with select, update last          | 2    | 8,055 | 1,100 | 378   | 0       | 10,401       | 6,716      | 107.08 MHz |
| after, update on its own chain        | 1    | 8,055 | 1,100 | 378   | 0       | 10,465       | 6,716      | 127.81 MHz |
| after, update on its own chain        | 2    | 8,055 | 1,100 | 378   | 0       | 10,465       | 6,716      | 108.98 MHz |

The logic cells of the grid fell by 861 (7.6 percent), with no change in flops. The third chain
of a bank accounts for the 64 cells between the last two versions, whose LUT4 and CCU2C counts
are equal. That is about a
third of the 2,500 aimed for. The limit on seed 1 is now a list chain into the list enables
(7.82 ns). On seed 2 it is again the touched-list EBR into the clear logic of the bin EBRs
(9.18 ns, 4.26 ns of it clock-to-output and 2.59 ns the next net), which leaves 1.8 percent of
margin at 107 MHz.

The rest of the bank is close to its floor in this structure. Each copy needs its own port B
address select of three sources (fill write, clustering read, clear), its own port A select of two
and its own zero gate on the write data, about 48 LUTs a copy and 144 a bank, because the three
copies can fill, be read and be cleared on the same cycle. The list moves (84 LUTs a bank) are one
two-way select a bit. Serving the sweep addresses from `vote_grid` through `read_address` would
save 10 LUTs a bank but changes what the bank testbench must drive, so it was not built.

The grid benches (`make -C tests/tb/grid all`) passed, with both planted faults caught, and the
chain benches (`run-chain`, `run-chain-nsum`) passed with 66 and 64 vertices and 0 errors. The
benches simulate the behavioural branches, so two harnesses in the build area, not part of the
repository, compared the hand-placed branches with them. One forced 200,000 random operand pairs
onto the three chains of `grid_bank`, with a CCU2C model written from the yosys cell model, and
the other 20,000 random bank words and selects onto the neighbourhood select. Both found no
difference, and each caught a wrong INIT value. Verilator lint with `-Wall` reports nothing on
the two files.

Not checked: the whole-design flow, hold timing, seeds 3 and 4, and the count-first order in
place and route (it was only synthesized). The CCU2C, LUT4 and PFUMX INIT values are checked
against models written for the harness, not against nextpnr's bitstream. The margin of seed 2 is
small, and the full design, which routes the grid among admission, may not keep it.

## Lane word copies (reverted)

The whole design did not route (runs/full, run 7), and a router2 heatmap put about half of
admission's share of the overuse on the lane words: the lane bins and run sums run as die-wide
nets to the selects of all sixteen banks, which lie along the two lowest RAM rows. Each register
of a lane word that the banks select from now has one copy for each group of four banks
(`lane_copy`, slice flip-flops that synthesis does not merge), and a bank selects only from the
copy of its group. The run sums become combinational before their copies, and the lane bins leave
their delay line after two cycles and take the third cycle in their group's copy, so every cycle of
the schedule is kept (specification, Vote Grid, Queues and Crossing).

```
make -f flow/ooc.mk ooc BUILD=build/dup/s1 OOC_TOP=vote_admission OOC_SEED=1 OOC_FREQ=160 \
    OOC_PARAMS="-D SYNTHESIS" OOC_FILES="rtl/slice_cells.sv rtl/delay_ram.sv rtl/admission_mux.sv \
    rtl/lane_copy.sv rtl/admission_queue.sv rtl/vote_admission.sv rtl/cdc/cdc_sync.sv \
    rtl/cdc/cdc_reset.sv rtl/cdc/cdc_reset_pair.sv"
```

| Run    | Seed | LUT4   | CCU2C | DPR16X4 | TRELLIS_COMB | TRELLIS_FF | clk120     | clk80      |
|--------|------|--------|-------|---------|--------------|------------|------------|------------|
| before | 1    | 13,298 | 360   | 394     | 16,732       | 4,628      | 160.95 MHz | 167.28 MHz |
| before | 2    | 13,298 | 360   | 394     | 16,732       | 4,628      | 162.52 MHz | 172.83 MHz |
| copies | 1    | 13,300 | 360   | 394     | 16,734       | 6,001      | 163.83 MHz | 168.49 MHz |
| copies | 2    | 13,300 | 360   | 394     | 16,734       | 6,001      | 164.72 MHz | 166.11 MHz |

The copies cost 1,373 flip-flops and two logic cells and keep 160 MHz on both seeds. Out of
context the die is empty and the banks are not spread along RAM rows, so the gain in wire that the
copies aim at shows only in the whole design. The grid benches (`make tb-unit-grid`, with both
planted faults caught) and the clustering chain benches (`make tb-unit-cluster`) passed, and
Verilator lint with `-Wall` reports nothing. The benches simulate the behavioural branch of
`lane_copy`; the slice flip-flop branch was only synthesized and placed.
