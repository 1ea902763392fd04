# Out-of-Context Timing

Every unit is placed and routed alone with `nextpnr-ecp5 --out-of-context` and must run a third
faster than its clock, so clk120 units are held to 160 MHz, clk80 units to 107 MHz and the
management clocks to 167 MHz. The table below gives the last run of each unit, in MHz, with the
record that holds its commands, reports and history. Seeds not listed were not run on that
netlist.

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Record |
|---|---|---|---|---|---|---|
| event_timing | clk120 | 160 | 224.82 | 238.66 | 237.14 | `units.md` |
| link_receiver | rx_clk | 160 | 179.44 | 179.15 | 170.10 | `link_receiver.md` |
| link_receiver | clk120 | 160 | 178.09 | 172.38 | 178.73 | `link_receiver.md` |
| track_decoder, one side | clk120 | 160 | 179.40 | 170.94 | 171.26 | `units.md` |
| candidate_store | clk120 | 160 | 198.29 | 196.23 | 193.27 | `units.md` |
| pair_engine | clk120 | 160 | 170.97 | 181.52 | | `pair_engine.md` |
| vote_admission | clk120 | 160 | 160.95 | 162.52 | | `grid.md` |
| vote_admission | clk80 | 107 | 167.28 | 172.83 | | `grid.md` |
| vote_grid | clk80 | 107 | 127.81 | 108.98 | | `grid.md` |
| cluster | clk80 | 107 | 134.75 | 138.62 | | `cluster.md` |
| vertex_detail | clk120 | 160 | 179.21 | 179.57 | 167.76 | `cluster.md` |
| met_accumulator | clk120 | 160 | 181.75 | 181.49 | 184.16 | `units.md` |
| event_builder | clk120 | 160 | 176.24 | 177.90 | 165.65 | `units.md` |
| output_link | clk120 | 160 | 445.43 | 495.05 | 432.71 | `units.md` |
| output_link | clk240 | 320 | 382.70 | 414.25 | 372.44 | `units.md` |
| mgmt_core | mac_clk | 167 | 172.12 | 178.28 | 173.46 | `mgmt.md` |
| mgmt_core | phy_rx_clk | 167 | 200.20 | 206.95 | 212.95 | `mgmt.md` |

Every clock meets its target on every seed run. Three margins are thin: vote_admission on clk120
(0.6 % on seed 1), vote_grid on clk80 (1.8 % on seed 2) and the event_builder on seed 3 (3.5 %).
The management run holds clk40 to 167 MHz as well, where it reaches 152.7 to 157.4 MHz; its own
target is 53 MHz. Out of context the clocks run on fabric routing and the ports have no I/O cells,
and these runs map synchronous clears as the default yosys flow does, not as the whole-design
flow does, so the figures do not replace a routed full design.
