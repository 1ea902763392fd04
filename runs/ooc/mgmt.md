# Management unit, out of context

The management unit without its I/O cells (`mgmt_core` with `rtl/mgmt_*.sv`,
`rtl/regproto_engine.sv` and `rtl/cdc/*.sv`) was synthesized with `synth_ecp5 -nowidelut` and
placed and routed with nextpnr-ecp5 0.11.1 on seed 1 through

```
make ooc OOC_TOP=mgmt_core OOC_FILES="rtl/cdc/*.sv rtl/mgmt_*.sv rtl/regproto_engine.sv" OOC_FREQ=167 BUILD=build/mgmt
```

Runs 5 to 15 used the same `yosys` and `nextpnr-ecp5` commands on copies of the sources, so that
each change was placed and routed alone, and ran `make -C tests/tb/mgmt all` on the same copy.

The target is 167 MHz on mac_clk and phy_rx_clk, a third above 125 MHz. The same figure is applied
to every clock of the block, so clk40 and osc_clk are held to far more than they need.
`mgmt_top` itself does not elaborate out of context, because the flow reads no blackboxes for
IDDRX1F, ODDRX1F and USRMCLK, so its I/O cells are left out of these figures.

## Runs

The runs are listed below. Runs 5 to 15 each add one change to the run before, and every one of
them passed the testbench with its planted fault caught. The target was not met on mac_clk, and
the unit is handed over with that miss.

| Run | Change | mac_clk | phy_rx_clk | clk40 | clk120 | osc_clk |
|---|---|---|---|---|---|---|
| 1 | first netlist | 97.48 | 143.25 | 130.29 | 242.13 | 325.10 |
| 2 | registered bus access, 64-entry receive FIFO | 123.76 | 161.26 | 137.12 | 251.26 | 350.14 |
| 3 | read side decoupled from the stack, 16-entry FIFO | 131.10 | 211.01 | 136.39 | 269.69 | 346.38 |
| 4 | stack verdict from registered flags | 128.44 | 205.72 | 137.67 | 254.32 | 323.10 |
| 5 | verdict registered, request slot loaded a cycle later | 136.02 | 208.86 | 124.05 | 280.58 | 343.29 |
| 6 | frame builder byte multiplexer | 131.54 | 203.54 | 132.12 | 280.98 | 317.66 |
| 7 | EX reads the LK register, redundant table copies removed | 139.63 | 199.28 | 121.33 | 300.75 | 341.06 |
| 8 | slave registers the old value before the merge | 141.88 | 186.08 | 143.00 | 235.85 | 324.57 |
| 9 | clk40 counters in one EBR | 147.32 | 195.81 | 144.57 | 256.67 | 315.36 |
| 10 | transmit FCS in its own process | 150.20 | 181.82 | 149.84 | 307.22 | 292.06 |
| 11 | stack request slot is the RX stage | 150.69 | 195.73 | 158.45 | 302.11 | 316.56 |
| 12 | field checks combined into registered flags | 157.01 | 196.08 | 153.02 | 274.95 | 289.60 |
| 13 | LK table compares registered | 154.66 | 199.12 | 155.52 | 320.51 | 346.14 |
| 14 | builder multiplexer split by lane registers | 154.68 | 201.25 | 150.08 | 296.65 | 305.62 |
| 15 | EtherType decoded into flags | 162.31 | 216.87 | 154.80 | 282.49 | 339.21 |

Figures are Fmax in MHz from the final report of each run on seed 1. Run 4 was repeated before
the work and gave the same figures. Run 15 gave the figures below on seeds 2 and 3.

| Seed | mac_clk | phy_rx_clk | clk40 | clk120 | osc_clk |
|---|---|---|---|---|---|
| 1 | 162.31 | 216.87 | 154.80 | 282.49 | 339.21 |
| 2 | 154.82 | 208.90 | 152.84 | 286.62 | 326.58 |
| 3 | 152.02 | 212.13 | 151.84 | 279.41 | 321.03 |

## Causes and fixes

In run 1 the register slave decoded the engine's address, selected the read value (through the
lock-loss subtractors), merged the write and drove the write enables in one cycle. The access is
now registered after the decode and the subtractions are registered. phy_rx_clk was limited by
the write pointer of the 1,024-entry receive FIFO, which `cdc_fifo` converts from Gray to binary
on every cycle.

```
ERROR: Max frequency for clock    'mac_clk': 97.48 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source engine.ex_request_TRELLIS_FF_Q_31.Q
```

In run 2 the take decision of the stack reached the FIFO read pointer through the MAC's
two-entry output buffer. The buffer now has three entries and the read depends on registered
levels only. The FIFO was cut to 16 entries, which put phy_rx_clk at 206 to 211 MHz. The
section on the management unit gives the cost, a frame lost when it arrives while the stack is
stopped at a full request slot.

In runs 3 and 4 the mac_clk path is the load enable of the request register in the stack (about
300 flops of payload and source fields), formed from the verdict of the frame's end entry. Run 4
moved every compare of that verdict into flags registered while the bytes pass, but the path is
still ten cells deep, mostly routing of the enable fan-out.

```
ERROR: Max frequency for clock    'mac_clk': 128.44 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source udp.request_valid_..._TRELLIS_FF_Q.Q
Info:    setup  0.00 ... Sink udp.request_payload_TRELLIS_FF_Q_22.CE
```

In run 5 the verdict is registered on the end entry and the slot is loaded one cycle later, with
the slot counted as occupied in that cycle. The critical path moved to the register slave, where
the decoded target selected the old value through the read multiplexer, and the merged value then
drove the MDIO and flash start strobes into the wide load enables of those masters. Run 8 registers
the old value first and merges the write a cycle later.

```
ERROR: Max frequency for clock    'mac_clk': 136.02 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source regs.decoded_TRELLIS_FF_Q_1.Q
```

The paths that followed were the transmit FCS, whose update was merged into the transmit state
machine (run 10), the end-entry verdict reaching the FIFO take (run 12,
where the field checks are ANDed into one registered flag a cycle after they settle), the 58:1
byte multiplexer of the frame builder (run 14) and the 16-bit EtherType compares in front of the
field checks (run 15). Once the builder path was cut, the LK row became critical, 12 logic steps
from the stored tables through the compares and the stored sequence + 1 carry chain (144.95 MHz on
seed 1 with run 15's stack but without run 13). Run 13 registers those compares every cycle and holds LK until neither
its request nor the tables changed in the cycle before, which costs one cycle for a request that
writes the tables. Runs 13 and 14 alone did not move the seed 1 figure, because the path they
remove was hidden behind the builder path.

Run 15 leaves three paths within 0.3 ns of each other, which is why the seeds spread from 152 to
162 MHz. On seed 1 it is the old value read in the slave (6.16 ns, seven cells), on seed 2 the
byte checks of the receive parser (6.46 ns, seven cells) and on seed 3 the flash start strobe
into the flash master's load (6.58 ns).

```
ERROR: Max frequency for clock    'mac_clk': 162.31 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'phy_rx_clk': 216.87 MHz (PASS at 167.00 MHz)
```

Two further changes were tried and not kept. A one-hot read multiplexer in the slave with the
setting read a cycle ahead gave 155.18 and 151.08 MHz on seeds 1 and 2. Registering the MDIO and
flash start strobes gave 159.57 and 154.87 MHz, no better than run 15, and it also changes what the
masters send (see below).

## Resources

The utilization before and after is given below, from the synthesis report (`stat`) and the
nextpnr packer, against the requirement's estimate for the whole management unit (RGMII, register
bus, spy buffers and counters: 4,500 LUTs and 24 EBR).

| Resource | Run 4 | Run 15 |
|---|---|---|
| LUT4 | 5,225 | 3,318 |
| CCU2C | 646 | 310 |
| TRELLIS_COMB (nextpnr) | 6,803 | 4,236 |
| TRELLIS_FF | 5,367 | 4,035 |
| DP16KD | 2 | 3 |
| TRELLIS_DPR16X4 | 2 | 2 |

The unit now fits the estimate with about 6 percent to spare in logic cells, before the link
spies are built. Most of the saving (2,346 logic cells and 484 flip-flops in run 9) is the 26
counters of 32 bits on clk40. Each had its own saturating adder, clear and read multiplexer, and
they now share one adder in a scan over one EBR, with a 5-bit pending count for each counter. The
58-byte frame shift register (run 6, 450 flip-flops) and the copies of the request in the engine's
RX and EX stages and of the stored sequence and session (runs 7 and 11, 498 flip-flops) make up
most of the rest. Runs 6 and 10 saved 115 and 83 LUT4, run 12 added 86, and the other runs
changed the count by less than 70 each.

The counter bank was checked against the previous counter module in a scratch testbench outside
the repository, with random increments on every counter (at the nine-cycle spacing), random drop
counts and 3,000 random reads and clears: for every counter the cleared values and the final
value add up to the increments sent, on three seeds and with random initial values. The same
check fails when the pending count is not cleared on a fold or when the hazard wait is removed.

## Not checked

Only run 15 was placed on more than one seed, and no run met 167 MHz on mac_clk. clk40 is held to
167 MHz here like every other clock, and its figures only show that it stays far above 40 MHz. The
routed crossing delays were not checked with `check_crossings.py`, and the rules file has no rows
yet for the one-stage captures of the settings, command and response words (`settings_sync0`,
`command_sync0`, `response_sync0`) or for the lock-loss Gray counts.

The testbench covers EVENTS among the counters, and no MDIO, flash or spy access, so the counter
bank beyond EVENTS rests on the scratch check above. Writing the MDIO or flash command register
with its start bit set starts the master with the command fields of the previous write, because
the start strobe and the field register are loaded on the same edge. This is older than these runs
and is left as it was. A scratch testbench shows it (an MDIO write to PHY 5, register 3 sends PHY 0,
register 0, and a flash command of opcode 0x06 sends nothing), and the registered start of the
change not kept above removes it.

## Flip-flop reduction

The placement of the whole design is limited by flip-flops rather than LUTs, so the unit's largest
register groups were counted by name in the netlist after `proc`, `flatten` and `opt`. The source
fields of a request (MAC, IPv4 address and port, 96 bits) were held six times on their way to the
answer frame (parser, request slot, LK, WB, TX and builder) and the ARP sender once more. They are
now written once into a peer table of 16 entries of 96 bits in distributed RAM when the slot is
loaded, and the builder reads its entry through the frame. Answers leave the engine in request
order, so a ring of eight entries is indexed by a count of loaded requests on the write side and a
count of taken answers on the read side. The engine keeps the IPv4 address and port in LK for the
owner compare and writes the owner as a HELLO leaves EX, so WB no longer carries them.

The reserved field and the high five status bits of the stored answer are always zero, but
synthesis kept them in WB, TX, the stored answer and the builder because the replay path loops
back through the stored answer. The replay now takes them as constants. The request slot keeps the
reserved payload bytes as one flag. Together these remove 21 bits from each of the four answer
copies and 23 bits from the slot.

The run used the flow of this record with `BUILD=build/mgmtff`, on seeds 1 and 2. The before columns
are the unchanged sources, built and placed again in the same folder.

| Resource or clock | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|
| LUT4 | 3,333 | 3,333 | 3,234 | 3,234 |
| CCU2C | 310 | 310 | 310 | 310 |
| TRELLIS_COMB | 4,251 | 4,251 | 4,296 | 4,296 |
| TRELLIS_FF | 4,037 | 4,037 | 3,478 | 3,478 |
| TRELLIS_DPR16X4 | 2 | 2 | 26 | 26 |
| mac_clk (MHz) | 150.01 | 157.93 | 152.02 | 160.26 |
| phy_rx_clk (MHz) | 223.51 | 187.16 | 215.52 | 192.79 |
| clk40 (MHz) | 152.23 | 152.74 | 155.98 | 151.95 |

The change removes 559 flip-flops for 45 logic cells. The 24 new DPR16X4 cost 144 cells, which is
more than paid back by the peer and ARP multiplexers that are gone from the builder. The repeated
seed 1 run of the unchanged sources gave 150.01 MHz on mac_clk, not the 162.31 MHz of run 15, so
the tools or the surrounding sources differ from that run. After the change the mac_clk path on
seed 1 runs in the receive parser and on seed 2 ends at the engine's answer register.

```
ERROR: Max frequency for clock    'mac_clk': 152.02 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock    'mac_clk': 160.26 MHz (FAIL at 167.00 MHz)
```

`make -C tests/tb/mgmt all` passed on the final sources, with both planted faults caught. The
reduction is short of the 1,000 flip-flops that the design needs from this unit. The testbench sends one ARP request and
no requests back to back, so the ring of eight entries with five in use and the alternating ARP
entries were not driven to their limits, and no equivalence check against the previous netlist
was run. 167 MHz is still not met on mac_clk, and seed 3 was not run.

This change was not merged. It saves 559 of about 59,000 flip-flops in the whole design, and it
changes the path of every answer's address while the testbench does not send requests back to
back, so a fault in the peer ring would reach a client unseen.

## Second pass

The MDIO and flash start strobes are now registered, so the unchanged sources were placed again
on seeds 1, 2 and 3 before any change. They gave 150.01, 157.93 and 158.53 MHz on mac_clk. On all
three seeds the path ran through the receive parser, into the enable of a field flag, seven cells
deep (6.31 to 6.67 ns). Runs 16 to 20 below used the yosys and nextpnr-ecp5 commands of this
record on copies of the sources under `build/mgmtt`, and each passed `make -C tests/tb/mgmt all`.

```
ERROR: Max frequency for clock    'mac_clk': 150.01 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock    'mac_clk': 157.93 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock    'mac_clk': 158.53 MHz (FAIL at 167.00 MHz)
```

### Causes and fixes

The parser decoded its offset, compared the byte against the expected value of that offset and
gated the result with the take decision of the end entry, all in one cycle. The checks and the
capture windows are now decoded one byte ahead into registers, a failed check is registered and
clears its flag a cycle later, and the captured fields are enabled by the byte alone, since a byte
is never consumed on an end entry. The ARP and IPv4 checks clear separate flags, so no compare
waits for the EtherType. In run 16 the windows were decoded from offset + 1, which put a carry
chain in front of them (seed 1, 6.64 ns, nine cells), so run 17 keeps a count that already runs a
byte ahead. The take decision of the end entry then reached the MAC's read buffer through seven
cells (run 18 seed 2, 6.09 ns). Run 19 folds the length condition into the registered field flag
in the cycle its byte is taken, which removes two inputs from that decision.

With the parser out of the way, the register slave's address decode became critical. The engine's
address went through the nested compares of the map, an encoded target and a one-hot expansion
into the access register, seven cells deep (run 17 seed 2, 6.72 ns). Neither registering the
decode (run 17) nor writing it as one flat AND term per register (run 18) shortened it, because
synthesis chained the shared compares (run 19 seed 2, 6.02 ns, seven cells). Run 20 registers the
page and word halves of the address separately in every cycle and ANDs them when the access is
taken, which leaves two cells. This relies on the address being stable in the cycle before
`bus_valid` rises, which LK guarantees, and the specification now states it. A simulation-only
check in `mgmt_regs` stops the run when an access is taken on an address that changed in the cycle
before. It passed the management testbench and stopped it at the first access when the engine was
made to drive a different address outside `bus_valid`. The read multiplexer
is an AND-OR on the one-hot target, and the setting is read a cycle ahead from the engine's
address (run 16).

Run 17 on seed 1 was limited by the spy buffer's EBR, whose clock-to-output of 4.26 ns left room
for two cells into the answer register (6.09 ns). Its word is now registered alone, so a read of
SPY_OUTPUT is answered four cycles after `bus_valid` instead of three. The specification gave the
three-cycle figure for local registers only, and it now gives the spy figure. Run 18 on seed 1
ended in the frame builder, where the 3-bit lane position selected each lane's byte through the
ARP and UDP frame select (6.10 ns, seven cells). Run 19 holds the position one-hot, so each lane
is an AND-OR of eight bytes.

The flash master now registers its shift word and bit counts from the command fields in every
cycle and starts one cycle later, two cycles after the write. This follows the seed 3 path of run
15. No flash path was critical in these runs, so the change is not shown to be needed. The
specification gave no cycle figure for the start and now states it.

| Run | Change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 15 again | unchanged sources | 150.01 | 157.93 | 158.53 |
| 16 | parser windows from offset + 1, one-hot read, setting read ahead, flash word registered | 150.49 | 155.35 | |
| 17 | parser count one byte ahead, decode registered | 164.12 | 148.83 | |
| 18 | flat one-hot decode, spy word registered | 163.88 | 164.18 | |
| 19 | length in the field flag, one-hot lane position | 170.50 | 166.06 | 169.66 |
| 20 | decode registered in halves | 172.12 | 178.28 | 173.46 |

Figures are mac_clk Fmax in MHz. The clocks before and after are listed below for each seed.

| Seed | Sources | mac_clk | phy_rx_clk | clk40 | clk120 | osc_clk |
|---|---|---|---|---|---|---|
| 1 | before | 150.01 | 223.51 | 152.23 | 276.85 | 316.66 |
| 1 | run 20 | 172.12 | 200.20 | 152.74 | 320.20 | 312.70 |
| 2 | before | 157.93 | 187.16 | 152.74 | 285.39 | 356.89 |
| 2 | run 20 | 178.28 | 206.95 | 155.35 | 253.23 | 310.66 |
| 3 | before | 158.53 | 202.22 | 160.10 | 300.57 | 312.89 |
| 3 | run 20 | 173.46 | 212.95 | 157.41 | 299.40 | 313.68 |

```
Info: Max frequency for clock    'mac_clk': 172.12 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock    'mac_clk': 178.28 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock    'mac_clk': 173.46 MHz (PASS at 167.00 MHz)
```

Seed 1 of run 20 was also placed through `make ooc` of this record with `BUILD=build/mgmtt/make`
and gave the same figures. The target exits with an error there because clk40 misses 167 MHz.

After run 20 the mac_clk path on seed 1 is the receive FIFO's EBR into the MAC's read buffer
(5.81 ns, one cell after a 4.26 ns clock-to-output), on seed 2 the Gray-to-binary conversion of a
lock-loss count (5.61 ns) and on seed 3 a path inside the engine from the LK register (5.77 ns).

The resources before and after are given below, from `stat` and the nextpnr packer.

| Resource | Before | Run 20 |
|---|---|---|
| LUT4 | 3,333 | 3,251 |
| CCU2C | 310 | 293 |
| TRELLIS_COMB | 4,251 | 4,123 |
| TRELLIS_FF | 4,037 | 4,247 |
| DP16KD | 3 | 3 |
| TRELLIS_DPR16X4 | 2 | 2 |

The logic cells fell by 128, but the unit gained 210 flip-flops: 79 for the flash master's
prepared word, about 100 in the register slave (decode halves, one-hot target, setting and spy
words) and about 40 for the parser's registered windows.

### Not checked

clk40 is still held to 167 MHz here and misses it on every seed, as before, and phy_rx_clk stays
above 167 MHz. The testbench passed with both planted faults caught, but it makes no spy access, so
the added cycle of a SPY_OUTPUT read was not simulated, and it sends no requests back to back. The
parser was checked only by the testbench cases (ARP, requests, a bad FCS and a frame for another
address), and no equivalence check against the previous netlist was run. The added flip-flops were
not weighed against the placement of the whole design. The routed
crossing delays were not checked.
