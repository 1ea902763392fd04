# Sign-off Checks Before Routing, Netlist of 1bbf810

No routing has completed, so the two sign-off checks were run on the nearest reports there are.
Before f1e9190 the crossing rules picked a row by clock pair and capture cell name, and the Gray
pointer rows matched only `gray...sync0`. The pointer synchronizers of `cdc_fifo` capture in
`rd_pointer_sync.level_sync0` and `wr_pointer_sync.level_sync0`, so the pointers of the result,
vote-drop, receive and elastic FIFOs fell under the level rows with a bound of Td, as did every
multi-bit `cdc_sync` bus. The rules now pick the class by the driving flop first
(`flow/crossings.tsv`, f1e9190), and the timing check requires the clocks of `flow/clocks.tsv` on
every seed, with nextpnr run without `--timing-allow-fail` (1a0bece).

The crossing report was built from the synthesized netlist of `make synth` (53,975 flip-flops):
every path from a flip-flop through LUTs and carry cells to a flip-flop of another clock, 697
endpoints, with the clock nets named as `make pack` promotes them and 1.5 ns on every net. One
pointer bit was then made slow in three variants (delays below include clock-to-output). The script
that built the reports was a one-off and is not kept, and pins, block RAM and multiplier outputs
were left out.

| Report | Rules before | Rules now |
|---|---|---|
| every net at 1.5 ns | 68 unlisted: 27 reset requests into bridge flops, 37 command and response captures, 4 realign bits | 4 unlisted: the realign bits |
| result FIFO read pointer bit at 11.0 ns, clk120 to clk80 | no error for the bit (bound 12.475 ns) | exceeds 8.317 ns |
| vote-drop FIFO write pointer bit at 20.0 ns, clk120 to clk40 | no error for the bit (bound 24.950 ns) | exceeds 8.317 ns |
| admission queue pointer bit at 11.0 ns, clk120 to clk80 | exceeds 8.317 ns | exceeds 8.317 ns |

Now 358 endpoints are Gray pointer bits, 18 multi-bit bus bits (the link status and the STATUS
reset levels), 186 handshake word bits, 47 single-bit levels and toggles, 20 running flags and 64
reset requests. The four realign bits (`realign_cdc_src` to `realign_sync0`, mac_clk to clk120)
lost both names in synthesis and stay unlisted. The next section removes this gap.

The timing check was run on the routed reports of the I/O skeleton on seeds 1 to 4 (the skeleton's
place-and-route target with `SKELETON_SEED` and `SKELETON_BUILD` set for each seed), which name the
same eleven clocks as `flow/clocks.tsv`, and passed with the figures of `runs/skeleton`. Four seeds
whose reports hold only clk120 at 125 MHz passed the previous check and fail the new one on the ten
missing clocks. A small design routed without `--timing-allow-fail` showed that nextpnr 0.11.1
exits with 1 on a missed clock and still writes its report, log and configuration.

Not checked: any routed report of the whole design, hold, and the reads of LUT RAM, which nextpnr
does not time from the write clock (an out-of-context `cdc_fifo` with LUT RAM storage showed no
such net).

## Realign Bits, Pin Nets and Gearing Resets

`realign_sync0` was loaded on arrival and cleared after its pulse, so a LUT sat between
`realign_cdc_src` and the capture flop, and both registers fed only LUTs, which abc9 renames. The
capture is now loaded on arrival alone, like `settings_sync0`, with a flag for the one pulse on
`link_realign`, and `realign_sync0` carries a keep attribute. The case generator now follows
every register output through logic to a register of another clock, the I/O registers included,
and so found that `link_phy_reset` reaches the IDDRX2F reset of all 24 link lanes. These resets
now have a row with no bound. nextpnr gives pad nets and clock cell controls an unclocked end,
and the check now takes them only by pin rows, lists each one, and fails any other.

`make synth`, then `nextpnr-ecp5 --pack-only --write` with the flags of `flow/full.mk`, then
`scripts/gen_crossing_cases.py`, gave these results against the committed rules:

| Netlist | Endpoints | Through logic | Unclassed |
|---|---|---|---|
| before the RTL change, flip-flop ends only | 697 | 4 | 4 realign captures |
| after it, flip-flop ends only | 697 | 0 | 0 |
| after it, I/O registers included, before the gearing row | 721 | 0 | 24 gearing resets |
| after it, with the gearing row | 721 | 0 | 0 |

The I/O skeleton was placed and routed on seed 1 with `--detailed-timing-report`. All 24 nets of
its report with an unclocked end are classed except `phy_int_n`, which the image does not use.
Logic LUTs rose from 57,586 to 57,620 and flip-flops from 54,012 to 54,013. A scratch co-simulation of
the old and new `mgmt_settings` over 249,922 clk120 cycles showed no output difference. A bounded
equivalence proof of the two timed out after 15 minutes and decided nothing.

Not checked: a routed report of the whole design, so the pin rows were matched only against the
skeleton's names and the netlist's pad cells.

