# Top-Level Testbench Runs

The top-level bench (`tests/tb/top`) drives the real pins of `l1vtx_top` in Verilator 5.046
and compares every output word with the board model. `make tb-top-short` runs the ten short
cases of CI, and `make tb-top-long` runs the thirty full-length cases outside CI.

## Short cases

At commit 798636d, after the bench fixes below, all seven short cases matched the model bit for
bit: smoke, latency with links early, every vote into one bin, back-to-back releases, clk80 reset
alone, orbit and resync, and a CRC fault. They pass again at cf40382.

The first runs at 5db4d17 failed every case. The causes and fixes were these.

| Cause | Owner | Fix |
|---|---|---|
| links realigned before the first RESYNC, since the phase was free, and were masked for about nine events after it | bench | a settling RESYNC sixteen events ahead of the compared one |
| a RESYNC decoded on phase 71 released the ending event under the previous number | design | a RESYNC closes the period like a wrap (a186866) |
| frames of the settling events still arrived after the compared RESYNC | bench | comparison starts five periods later, where world event 0 leaves |
| frames after the links stop were compared | bench | tail frames are not expected |
| grid-invalid was allowed only during admission | bench | allowed from row 0 to the clustering result |

## Full-length cases

The first full-length run at 798636d gave the results below.

```
18 passed, 0 failed
smoke                    pass  74 passed, 0 failed
latency_link0_early      pass  164 passed, 0 failed
latency_link0_late       pass  164 passed, 0 failed
latency_balanced_early   pass  164 passed, 0 failed
latency_balanced_late    pass  164 passed, 0 failed
latency_spread           pass  164 passed, 0 failed
grid_one_bin             pass  59 passed, 0 failed
grid_beamline            pass  59 passed, 0 failed
grid_one_bank            pass  59 passed, 0 failed
grid_back_to_back        pass  164 passed, 0 failed
release_back_to_back     pass  204 passed, 0 failed
reset_clk120             FAIL  208 passed, 19 failed
reset_clk80              pass  284 passed, 0 failed
orbit_resync             FAIL  1643 passed, 1 failed
fault_crc                pass  284 passed, 0 failed
fault_align              FAIL  282 passed, 2 failed
fault_clock              pass  284 passed, 0 failed
fault_event_number       FAIL  256 passed, 28 failed
long_run                 FAIL  1543 passed, 1 failed
```

The five failures were traced and four were fixed.

| Case | Cause | Fix | Rerun |
|---|---|---|---|
| orbit_resync, long_run | the PLL model drifts 1.4 to 1.5 ps against the crossing clock over 300 events, over the bench's 1 ps limit | limit of 10 ps, far below the 4,158 ps of a real slip | pass at b0a436d (1,644 and 1,544 checks) |
| fault_align | relocking takes up to three events before the unmask count, one more than the bench allowed | allowance follows the receiver section | pass at b0a436d |
| fault_event_number | the release that closes the period cut by a RESYNC cleared the resync flag; then the receiver watchdog realigned a link that was only out of step | closing release keeps the flag state (b0a436d); watchdog ignores whole, aligned frames that name another event (5f6d473) | pass at 5f6d473, with fault_clock, fault_crc and reset_clk80 |
| reset_clk120 | a frame cut by the reset broke the format check, every link recovers after the reset, and after the event numbers restart the bench matches a post-reset frame to a pre-reset event of the same number | the first two fixed in the bench (cf40382) | still fails, 216 passed and 8 failed |

The long run of 300 events at 80 tracks an event with 32 candidates passed at b0a436d, with a
latency of 2,955.4 to 2,955.5 ns at the pins and no event dropped.

## reset_clk120 and the whole long set at 8fdfdca

The last reset_clk120 failures had two causes. Frames of events 1 to 3 were still in the event
path when clk120 was reset and were lost with it, while the case listed them as required. After
the reset the bench took the first frame whose number matched, and event numbers restart after a
clk120 reset. The case now lists as optional every frame that can still be in flight at the
reset, and the bench takes an entry only within half an event period of the position of the
first matched frame (every output frame keeps one position against its input frame). The frame
that the first RESYNC after the reset releases closes a period that began at a free phase, so it
has no model event. The specification now says so (Event Timing Unit), and the bench takes one
such frame in each cadence break when it carries the resync flag:

```
     71867.723 ns: frame of event 5 closes the period cut by the RESYNC
218 passed, 0 failed
```

`make tb-top-long` was then run from a clean worktree of 8fdfdca, and every case passed:

```
smoke                    pass  74 passed, 0 failed
latency_link0_early      pass  164 passed, 0 failed
latency_link0_late       pass  164 passed, 0 failed
latency_balanced_early   pass  164 passed, 0 failed
latency_balanced_late    pass  164 passed, 0 failed
latency_spread           pass  164 passed, 0 failed
grid_one_bin             pass  59 passed, 0 failed
grid_beamline            pass  59 passed, 0 failed
grid_one_bank            pass  59 passed, 0 failed
grid_back_to_back        pass  164 passed, 0 failed
release_back_to_back     pass  204 passed, 0 failed
reset_clk120             pass  218 passed, 0 failed
reset_clk80              pass  284 passed, 0 failed
orbit_resync             pass  1644 passed, 0 failed
fault_crc                pass  284 passed, 0 failed
fault_align              pass  284 passed, 0 failed
fault_clock              pass  284 passed, 0 failed
fault_event_number       pass  284 passed, 0 failed
long_run                 pass  1544 passed, 0 failed
```

The whole long set was run again at f19f500, after the area work on the engines, admission, the
grid, the receivers, the decoders and the store. All 19 cases passed with the same check counts.
In that run the latency at the pins ranged from 2,942.9 ns (links late in the window) to
2,968.0 ns (links early), and 2,955.4 to 2,955.5 ns over the 300 events of long_run, and the end
of every output frame lay 3,487.8 ns after its event's nominal start in every case. The logs of
the 8fdfdca run were overwritten by it. The set passed once more at 6cd7c38, after the area work
on clustering and the detail pass, again 19 of 19. Not run: coverage, and the four-state Icarus run of the
top level.

At b722ac5, after the timing work on admission and the management unit and the logic-cell cuts
in the engines, the grid, clustering and the detail pass, the long set ran in 7 minutes and all
19 cases passed with the same check counts. The latency at the pins again ranged from 2,942.9 ns
to 2,968.0 ns (2,955.4 to 2,955.5 ns over the 300 events of long_run), and every output frame
ended 3,487.8 ns after its event's nominal start.

At 5d7f8d8, after the MIN_DPHI floor of the settings register, the long set ran in 5 minutes 20
seconds and all 19 cases passed with the same check counts. The latency at the pins ranged from
2,942.9 ns to 2,968.0 ns (2,955.4 to 2,955.5 ns over the 300 events of long_run), and every output
frame ended 3,487.8 ns after its event's nominal start.

## Setting writes and phase moves at 0a0593e

Six cases were added to the long set: `settings_mid_event` and `resync_move_p1`, `_p2`, `_m1`,
`_m2` and `_large`. They drive register requests on the RGMII pins and fail on this RTL, as
expected until the event path carries its settings with each event and keeps the schedule of
events released before a RESYNC. The whole long set ran in 1 minute 47 seconds, with the board
build of 30 seconds, about 2 seconds a new case and 16.5 seconds to generate the six. The 19
earlier cases passed with the same check counts.

```
settings_mid_event       FAIL  208 passed, 10 failed
resync_move_p1           FAIL  109 passed, 5 failed
resync_move_p2           FAIL  109 passed, 5 failed
resync_move_m1           FAIL  104 passed, 6 failed
resync_move_m2           FAIL  109 passed, 4 failed
resync_move_large        FAIL  106 passed, 5 failed
```

In `settings_mid_event` the five writes left their answers as listed below. The event that
matches neither value is the one whose rows 44 to 61 run after the wrap at which the new value
reaches the engines.

| Write | Answer (event, phase) | First event with the new value | Event with neither value |
|---|---|---|---|
| 0 | 4, 2 | 3 | 2 |
| 1 | 8, 45 | 8 | 7 |
| 2 | 12, 69 | 12 | 11 |
| 3 | 16, 20 | 16 | 15 |
| 4 | 19, 58 | 19 | 18 |

Write 0 was executed at phase 65 of event 3's period (seen on the settings unit in a debugging
run), so its value took effect at the wrap before its answer left, and event 3 was the first to
use it. Write and answer are 72 ns apart, and a request frame starts 796 to 802 ns before its
answer.

In every move case the frames of events 4 to 7, released before the RESYNC, were not sent:

```
FAIL 68865.395 ns: frame 4 (event 4) not seen
...
FAIL 68865.395 ns: frame 8 (event 0) differs from the model
```

After the moves of one and two cycles ahead, event 0 followed its predecessor by 71 and 70
cycles and was sent with a zero count, MET and vertex block, because the candidate store skips
a record less than 72 cycles after the last. After the move of one cycle back, event 0 was
loaded one cycle after an idle word, and the pins showed the first four bits of its header
before the header itself (`output word bbc000000012 is neither idle nor a frame header`). After
the large move, event 0 was sent, since the frame before it was missing. Not checked at the
pins: `skip_count`, which no register reads.

## Phase moves across the wrap at 487f0d0

Five cases were added to the long set, `resync_wrap_p1`, `_p2`, `_m1`, `_m2` and `_large`. The
first four decode the RESYNC on phase 71 of world event 8 with `RESYNC_OFFSET` 1, 2, 71 and 70,
so the cut period is whole. The decode cycle follows from the Command Decoder's 26 cycles from
the start bit to the loaded phase, and the generator checks it. At this commit the cases
required event 8 to leave under its own number and world event 9 as event 0, with the resync
flag by Event Phase and Flags. Every frame had to match the model at its position to 10 ps,
from event 0 on moved by the offset. Event 8 was expected one cycle ahead with offset 1 and one
or two cycles back with 71 and 70. With offset 2 event 8 could leave on its old cycle or one
cycle ahead, and the bench took either. The large move is decoded on phase 41 with offset 71,
and event 8 was expected 43 cycles after event 7, not sent, with event 0 one period later, 29
cycles ahead of the old phase. Each case reads FRAMES_LOST over RGMII in event 16 and expected
0, or 1 for the large move. These expectations were later revised to the period rules (see the
next section).

Every new case fails on this RTL, as expected until the mends land. The full long set ran in
3 minutes 3 seconds, and the 19 earlier cases and `settings_mid_event` passed with unchanged
check counts.

```
resync_move_p1           FAIL  129 passed, 1 failed
resync_move_p2           FAIL  129 passed, 1 failed
resync_move_m1           FAIL  124 passed, 2 failed
resync_move_m2           pass  129 passed, 0 failed
resync_move_large        pass  125 passed, 0 failed
resync_wrap_p1           FAIL  128 passed, 5 failed
resync_wrap_p2           FAIL  124 passed, 5 failed
resync_wrap_m1           FAIL  106 passed, 24 failed
resync_wrap_m2           FAIL  106 passed, 23 failed
resync_wrap_large        FAIL  106 passed, 22 failed
```

The causes seen in the logs are listed below.

| Case | Seen at the pins | Cause |
|---|---|---|
| every new case | `FRAMES_LOST reads 0 with status 3` | the register does not exist yet, so the read is answered with `BUS_ERROR` |
| `resync_wrap_p1` | event 8 sent with a zero MET word and no vertices, event 0 masked on every link for the window | the candidate store skips event 8, released 71 cycles after event 7, and the load of phase 1 skips phase 0, where the link decision is taken |
| `resync_wrap_p2` | `frame 8 (event 8) not seen`, event 0 masked for the window without the resync flag | the phase wraps before the next release, so event 8 is never released and event 0 takes the flag state of the closing release (why its links miss the window was not traced) |
| `resync_wrap_m1` | `output word bbc00000ff10 is neither idle nor a frame header`, then every frame one number high | `output_link` repeats the first bits of a header loaded a cycle after an idle word, and the wrap after the load counts an event, so event 8 leaves as 0 |
| `resync_wrap_m2`, `_large` | every frame from event 8 on one number high, links masked for an event mismatch | the wrap after the load counts an event, as above (the lost frame of the large move leaves no trace) |

With the numbers of the RTL put into a copy of the expectations, the frames of `_m2`, `_m1` and
`_large` were found at their expected positions and failed only on their words, so the
schedule of the cases agrees with the RTL.

The bench now reads a register value out of the answer's own bytes and checks the data and the
status, and it takes a second allowed shift for a frame. `make tb-top-selftest` shows both
failing on a bad input: the stand-in answering FRAMES_LOST with 1 fails with `FRAMES_LOST reads
1 with status 0, expected 0`, and a frame one cycle late fails against a second shift of two
cycles. A second shift of one cycle places the same frames, which then fail only on their
spacing.

The three passing cases `resync_move_m2`, `resync_move_large` and `settings_mid_event` were added
to the short set. Each runs in about 2 to 3 seconds, and each move case is generated in half a
second, while `settings_mid_event` takes 14 seconds to generate. `make tb-top-short` went from 25
to 38 seconds with the board build up to date (a cold build adds 29 seconds). Adding the eight
failing move cases once they pass would add about 22 seconds more. The whole of `make ci` was
not run, so its total time with the longer stage was not measured.

## Wrap cases under the revised period rules at 58f3ed3

The five `resync_wrap` cases now follow the period rules of Event Phase and Flags and Phase
Moves. A period ends only on a wrap, so every event released before the RESYNC, and the period
ended by a RESYNC decoded on phase 71, keeps its own release and leaves at its own fixed latency.
A RESYNC decoded on phase 71 that loads a phase of 36 or more ends no period, and the running
period runs on to the next wrap as event 0. A RESYNC decoded on another phase renumbers the
running period 0. The case names, the RESYNC timing, the traffic and every check are kept. The
revised expectations are listed below.

| Case | Decoded on phase | `RESYNC_OFFSET` | Event 0 | Release after the one before | Frames moved | FRAMES_LOST |
|---|---|---|---|---|---|---|
| `resync_wrap_p1` | 71 | 1 | world event 9 | 71 cycles | from event 0, 1 cycle ahead | 0 |
| `resync_wrap_p2` | 71 | 2 | world event 9 | 70 cycles | from event 0, 2 cycles ahead | 0 |
| `resync_wrap_m1` | 71 | 71 | world event 8, run on | 73 cycles | from event 0, 1 cycle back | 0 |
| `resync_wrap_m2` | 71 | 70 | world event 8, run on | 74 cycles | from event 0, 2 cycles back | 0 |
| `resync_wrap_large` | 41 | 71 | world event 8, not sent | 43 cycles | from event 1, 29 cycles ahead | 1 |

Event 8 of `_p1` had been expected one cycle ahead of its own position, and in `_p2` on either of
two cycles, so `_p2` no longer uses a second allowed shift. The window in which the frame
spacing may differ from one period now spans only the start of the first moved frame, from 0.4
of a period before its expected start to 0.6 after. It used to open at the decode cycle, so the
spacing of the frames in flight at the RESYNC is now checked as well. The generated files of
every other case are byte for byte those of the generator before the change (compared over the
whole long set).

The ten RESYNC cases were run on the RTL of 58f3ed3 with the old and the revised expectations,
after `make tb-top-build`, with
`gen_top_cases.py --out build/tb_top/long --cases <the ten> --long` and
`build/tb_top/board/tb +case_dir=build/tb_top/long/<case>`.

| Case | Old expectations | Revised expectations |
|---|---|---|
| `resync_move_p1` | 128 passed, 1 failed | 128 passed, 1 failed |
| `resync_move_p2` | 128 passed, 1 failed | 128 passed, 1 failed |
| `resync_move_m1` | 129 passed, 0 failed | 129 passed, 0 failed |
| `resync_move_m2` | 128 passed, 0 failed | 128 passed, 0 failed |
| `resync_move_large` | 124 passed, 0 failed | 124 passed, 0 failed |
| `resync_wrap_p1` | 126 passed, 6 failed | 134 passed, 3 failed |
| `resync_wrap_p2` | 129 passed, 3 failed | 134 passed, 3 failed |
| `resync_wrap_m1` | 104 passed, 26 failed | 127 passed, 10 failed |
| `resync_wrap_m2` | 103 passed, 27 failed | 127 passed, 7 failed |
| `resync_wrap_large` | 107 passed, 20 failed | 131 passed, 0 failed |

`resync_wrap_large` passes: events 0 to 7 leave at their own positions, event 0 is not sent,
event 1 leaves 29 cycles ahead with every link masked and the resync flag, the frames after it
keep the period, and FRAMES_LOST reads 1. `make tb-top-selftest` passed as before (76 and 90
checks on the replays, every refused input refused).

The remaining failures are all in the RTL, as listed below.

| Case | Seen at the pins | Cause |
|---|---|---|
| `resync_wrap_p1`, `_p2`, `resync_move_p1`, `_p2` | frame of event 0 sent with its header and link fields only, `FRAMES_LOST reads 1 with status 0, expected 0` | the candidate store skips a record less than 72 cycles after the one before, and event 0 follows by 71 or 70 |
| `resync_wrap_m1` | frame of event 0 at event 8's own position (`-8316.7 ps off its expected position`), masked on every link, the next frame 292 bits later, FRAMES_LOST 1 | `event_timing` takes the decode cycle and the loaded phase 71 as two wraps, so two periods end one cycle apart and the second is not sent (why the frame sent carries 0 and not 8 was not traced) |
| `resync_wrap_m2` | `frame of event 8 not expected here`, `frame 8 (event 0) not seen`, the next frame 296 bits later, FRAMES_LOST 1 | the decode cycle ends period 8 under its own number, and the wrap two cycles later ends an event 0 of two cycles, which is not sent |
| `resync_wrap_m1`, `_m2` | frames of events 6 and 7, released before the RESYNC, differ from the model in word 4 and the CRC | not traced; seen only where two releases come one or two cycles apart, and the same with the old expectations |

`make tb-top-short` passed, all ten cases, after the revision only
(smoke 73, orbit_resync 243, settings_mid_event 217, resync_move_m2 128, resync_move_large 124).
Not run: the rest of the long set on the board and `make ci`, because neither the generated
files of those cases nor the bench changed.

## Full-length run at b8f51d1

With the 70-cycle store spacing, FRAMES_LOST counting each event once, the run-on period for a
move back decoded on phase 71 and the revised wrap cases, `make tb-top-long` passed all 30 cases.
The 18 cases of the short set, the RESYNC move and wrap cases among them, passed in
`make tb-top-short` in about a minute.

```
smoke                    pass  73 passed, 0 failed
latency_link0_early      pass  163 passed, 0 failed
latency_link0_late       pass  163 passed, 0 failed
latency_balanced_early   pass  163 passed, 0 failed
latency_balanced_late    pass  163 passed, 0 failed
latency_spread           pass  163 passed, 0 failed
grid_one_bin             pass  58 passed, 0 failed
grid_beamline            pass  58 passed, 0 failed
grid_one_bank            pass  58 passed, 0 failed
grid_back_to_back        pass  163 passed, 0 failed
release_back_to_back     pass  203 passed, 0 failed
reset_clk120             pass  216 passed, 0 failed
reset_clk80              pass  283 passed, 0 failed
orbit_resync             pass  1643 passed, 0 failed
fault_crc                pass  283 passed, 0 failed
fault_align              pass  283 passed, 0 failed
fault_clock              pass  283 passed, 0 failed
fault_event_number       pass  283 passed, 0 failed
long_run                 pass  1543 passed, 0 failed
settings_mid_event       pass  217 passed, 0 failed
resync_move_p1           pass  129 passed, 0 failed
resync_move_p2           pass  129 passed, 0 failed
resync_move_m1           pass  129 passed, 0 failed
resync_move_m2           pass  128 passed, 0 failed
resync_move_large        pass  124 passed, 0 failed
resync_wrap_p1           pass  137 passed, 0 failed
resync_wrap_p2           pass  137 passed, 0 failed
resync_wrap_m1           pass  137 passed, 0 failed
resync_wrap_m2           pass  136 passed, 0 failed
resync_wrap_large        pass  131 passed, 0 failed
```

## Close releases after a RESYNC at aae4c1e

The RESYNC cases above used light traffic with no vertices, so they could not show what a close
release did to the events released before it. The close-release cases drive model generator
events with one to four decays and compare every word of the three frames before the RESYNC.
On the RTL of 12ab55e they failed on exactly those frames.

```
resync_close_phase0_70   frame 9 (event 3) word 4 got 010000000000 expected 014c28000000
resync_close_phase2_71   frame 9 words 4, 5 and 7 lose nsum and tracks (010000d5667f)
resync_close_phase20_71  frame 11 word 1 got 000000000000 expected 00cdb2e80d10
```

Two causes were found in the RTL. Every verdict restarted the decoders' 32-cycle sum timer and
replaced their release flags, so a release within 32 cycles took the sums of the earlier event
away (its MET word zero), and one within 42 cycles changed the prompt flags the accumulator
copied for it. The engines' vote record slot and the candidate table half came from the release
count, which also counted the event 0 that the store skipped, so the events after it wrote the
vote records of the three events before it while their detail passes still read them. The same
slot reuse explains the vertex words seen wrong earlier with releases one or two cycles apart.
The mend decides on the release whether it is sent and whether it is taken, each counted from the
last release that met the rule. Only taken releases change decoder, store, accumulator and
engine-setting state, the store counts its own engine slot, and the builder gives slots to sent
releases only. The event timing burst case then found that a release could be taken without
being sent, 70 cycles after the last taken one and 24 after a sent one, which would have put its
parts into the slot of that sent event, so a taken release must now also be sent (04083c5).

| Set | RTL of 12ab55e | RTL of 04083c5 (aae4c1e) |
|---|---|---|
| `make tb-top-short` | 18 pass, 5 fail (the close-release cases) | 23 pass |
| `make tb-top-long` | 112 pass, 63 fail | 175 pass, 7 min 19 s |
| sweep of event 0 from 2 to 72 cycles, phases 0 and 2 | fails from 2 to 31 cycles, passes from 32 | passes at every spacing |

On the old RTL the sweep at 30 and 31 cycles also read FRAMES_LOST as 2 where 1 was expected.
Each spacing runs one traffic seed, and from 4 to 68 cycles no link frame reaches a window after
the RESYNC, so those cases carry no tracks after it. The sweep was run once with this commit and
is not in CI; the five close-release cases are.
