#!/usr/bin/env python3
# ============================================================================
# gen_top_cases.py  Stimulus and expected frames for the top testbench
# ============================================================================

from __future__ import annotations

import argparse
import copy
import dataclasses
import importlib
import itertools
import math
import pathlib
import random
import sys
import zlib
from dataclasses import dataclass, field

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from l1vtx import decoder, engine, generator, linkframe, outframe, store, tracks  # noqa: E402

# Request and answer frames come from the management bench's generator
sys.path.insert(0, str(ROOT / "scripts"))
import gen_mgmt_cases as management  # noqa: E402
from l1vtx.regproto import OK, READ, WRITE  # noqa: E402

try:
    board = importlib.import_module("l1vtx.board")
except ModuleNotFoundError as error:
    if error.name != "l1vtx.board":
        raise
    board = None

# ---- Link and event geometry ---------------------------------------------------
CROSSING_PS     = 1.0e6 / 40.08
EVENT_CROSSINGS = 24
EVENT_PS        = EVENT_CROSSINGS * CROSSING_PS
CLK120_PS       = CROSSING_PS / 3.0
CLK80_PS        = CROSSING_PS / 2.0
OSC_PS          = 40000.0
LINK_WORDS      = 18
WORD_PS         = EVENT_PS / LINK_WORDS
LINKS           = 4
LANES           = 6
SLOTS           = 21
MAX_TRACKS      = 20
ORBIT_CROSSINGS = 3564
PERIOD_CYCLES   = 72

IDLE_LANE       = 0xF628
HEADER_MARKER   = 0xBC
FORMAT_VERSION  = 1

CODE_BC0    = 0x01
CODE_RESYNC = 0x02
CODE_EC0    = 0x03

LATENCY_LIMIT_PS = 3.0e6

# ---- Board timing at the pins --------------------------------------------------
# Figures the specification does not give yet. Each is marked assumed and can
# be set from the command line once the latency section and the register map
# fix it.
RESYNC_OFFSET     = 0       # assumed reset value of RESYNC_OFFSET
RX_LATENCY_CYCLES = 14.0    # trailer end at the pins to the verdict in clk120, measured
                            # on the link receiver RTL with the primitive models
BOARD_READY_PS    = 48.0e6  # assumed, power-up hold of 1,024 osc_clk cycles and PLL lock
RELEASE_PHASE     = 1       # assumed, event phase of the release strobe
UNMASK_FRAMES     = 8       # assumed, good frames before a realigned link is unmasked
WINDOW_FIRST      = 66
WINDOW_LAST       = 71

# A command bit is decided on its middle clk120 sample after a two-stage
# synchronizer and the code takes one more register, so a RESYNC loads the
# event phase two clk120 cycles after the crossing edge that ends its last
# code bit. The command's own decode cycle is the one before.
LOAD_AFTER_END_CYCLES = 2

# Domain reset requests are stretched to 16 osc_clk cycles, and a clk80 reset
# is followed by a sweep of 512 clk80 cycles.
RESET_STRETCH_PS = 18 * OSC_PS
SWEEP_PS         = 512 * CLK80_PS
ADMISSION_CYCLES = 64
# The frame of an event leaves in the fifth period after it (top-level schedule),
# so frames of the settling events still arrive after the compared RESYNC.
FRAME_RELEASE_PERIODS = 5
EVENT_START_CYCLES = 56     # release to the votes of row 0 (top-level schedule)
RESULT_CYCLES      = 185    # votes of row 0 to the clustering result (grid section)

CANDIDATE_D0_MM = decoder.DEFAULT.cand_d0_min * tracks.D0_LSB
CANDIDATE_PT    = tracks.PT_PER_CURVATURE / (decoder.DEFAULT.cand_kappa_max * tracks.KAPPA_LSB)

REASONS = ("crc", "align", "clock", "window")


# ---- CRC and frame encoding ----------------------------------------------------
# A second encoder, written from Link Formats, checks the model's frames
def _crc_table() -> list[int]:
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
        table.append(crc & 0xFFFFFFFF)
    return table


CRC_TABLE = _crc_table()


def crc32(words: list[int], width: int) -> int:
    crc = 0xFFFFFFFF
    for word in words:
        for byte in word.to_bytes(width // 8, "big"):
            crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def lanes_word(lane_values: list[int]) -> int:
    word = 0
    for lane, value in enumerate(lane_values):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


IDLE_WORD = lanes_word([IDLE_LANE] * LANES)


def reference_frame(link: int, event_number: int, track_words: list[int]) -> list[int]:
    payload = [(FORMAT_VERSION << 4) | link, len(track_words) & 0x1F,
               (event_number >> 16) & 0xFF, (event_number >> 8) & 0xFF, event_number & 0xFF, 0]
    words = [lanes_word([(HEADER_MARKER << 8) | value for value in payload])]
    slots = list(track_words) + [0] * (SLOTS - len(track_words))
    for group in range(7):
        pair = (slots[3 * group] << 128) | (slots[3 * group + 1] << 64) | slots[3 * group + 2]
        words += [pair >> 96, pair & ((1 << 96) - 1)]
    words.append(crc32(words, 96) << 64)
    return words + [IDLE_WORD, IDLE_WORD]


# ---- Tracks --------------------------------------------------------------------
def track_through(x: float, y: float, direction: float, z: float, pt: float, charge: int,
                  tanl: float = 0.0, quality: int = 7) -> int:
    """Track word of a helix through (x, y) with the given direction there."""
    curvature = tracks.curvature_of(pt, charge)
    radius = 1.0 / curvature
    centre_x = x - radius * math.sin(direction)
    centre_y = y + radius * math.cos(direction)
    d0 = math.copysign(math.hypot(centre_x, centre_y), radius) - radius
    normal_x, normal_y = centre_x / (d0 + radius), centre_y / (d0 + radius)
    phi0 = math.atan2(-normal_x, normal_y)
    turn = (direction - phi0 + math.pi) % (2.0 * math.pi) - math.pi
    z0 = z - radius * turn * tanl
    return tracks.quantize(curvature, phi0 % (2.0 * math.pi), tanl, z0, d0, quality).pack()


def prompt_track(rng: random.Random) -> int:
    return tracks.quantize(
        tracks.curvature_of(rng.uniform(CANDIDATE_PT + 0.5, 40.0), rng.choice((-1, 1))),
        rng.uniform(0.0, 2.0 * math.pi), rng.uniform(-1.5, 1.5),
        rng.uniform(-100.0, 100.0), rng.uniform(-0.4, 0.4), rng.choice((4, 5, 6, 7)),
    ).pack()


def displaced_track(rng: random.Random) -> int:
    d0 = rng.choice((-1, 1)) * rng.uniform(CANDIDATE_D0_MM + 0.5, 40.0)
    return tracks.quantize(
        tracks.curvature_of(rng.uniform(CANDIDATE_PT + 1.0, 30.0), rng.choice((-1, 1))),
        rng.uniform(0.0, 2.0 * math.pi), rng.uniform(-1.0, 1.0),
        rng.uniform(-80.0, 80.0), d0, 7,
    ).pack()


def is_candidate(word: int) -> bool:
    return decoder.decode(word, 0, 0).candidate is not None


def vertex_tracks(rng: random.Random, count: int, radius_mm: float) -> list[int]:
    """Daughters of one displaced decay that pass the decoder's candidate cut."""
    angle = rng.uniform(0.0, 2.0 * math.pi)
    x, y = radius_mm * math.cos(angle), radius_mm * math.sin(angle)
    z = rng.uniform(-50.0, 50.0)
    words = []
    while len(words) < count:
        word = track_through(x, y, angle + rng.uniform(-1.2, 1.2), z,
                             rng.uniform(CANDIDATE_PT + 1.0, 15.0), rng.choice((-1, 1)),
                             rng.uniform(-0.8, 0.8))
        if is_candidate(word):
            words.append(word)
    return words


# ---- Vote placement --------------------------------------------------------------
# Candidates that meet at one point vote into its bin. Groups kept 16 mm
# apart in z never vote across groups, because the z window is 4 mm.
def tracks_through_point(x: float, y: float, z: float, count: int) -> list[int]:
    """Straight candidates through (x, y), directions spread over half a turn,
    skipping directions whose d0 would fall below the candidate cut."""
    point_angle = math.atan2(y, x)
    distance = math.hypot(x, y)
    usable = [point_angle + math.pi * step / 4096 for step in range(4096)
              if abs(distance * math.sin(math.pi * step / 4096)) >= CANDIDATE_D0_MM + 0.07]
    if len(usable) < count:
        raise ValueError(f"cannot place {count} candidates through ({x:.2f}, {y:.2f}) mm "
                         f"with |d0| of at least {CANDIDATE_D0_MM} mm")
    spacing = len(usable) / count
    words = [track_through(x, y, usable[int(spacing * (n + 0.5))], z, 400.0, 1)
             for n in range(count)]
    for word in words:
        if not is_candidate(word):
            raise ValueError(f"a track through ({x:.2f}, {y:.2f}) mm fails the candidate cut")
    return words


def placement_note(per_link: list[list[int]], wanted: set[tuple[int, int]]) -> str:
    """Where the model's decoder and engines put the votes of the event."""
    if board is None:
        return "vote placement unchecked: the model has no board chain"
    result = board.process(board.BoardState(), per_link, 0)
    votes = [vote for row in result.votes for vote in row if vote is not None]
    inside = sum(1 for vote in votes if (vote.column, vote.gridrow) in wanted)
    if inside == 0:
        raise ValueError("no vote lands in the wanted bins")
    return (f"placement: {result.store.kept} candidates, {len(votes)} votes, {inside} in the "
            f"wanted bins, {result.grid.drops} entries dropped")


# ---- Scenario ------------------------------------------------------------------
@dataclass
class LinkTiming:
    offset_ps: float = 0.0
    drift_step_ps: float = 0.0
    drift_span_ps: float = 0.0
    clock_phase: float = 0.5
    skew_ps: tuple[float, ...] = (0.0,) * LANES


@dataclass
class Scenario:
    name: str
    description: str
    seed: int
    events: list[list[list[int]]]
    timing: list[LinkTiming] = field(default_factory=lambda: [LinkTiming() for _ in range(LINKS)])
    commands: list[tuple[int, int]] = field(default_factory=list)
    resets: list[tuple[str, float, float]] = field(default_factory=list)
    clock_stops: list[tuple[int, int, int]] = field(default_factory=list)
    faults: dict = field(default_factory=dict)            # (link, frame) -> "crc" | "align"
    number_shift: dict = field(default_factory=dict)      # (link, frame) -> added to header
    hidden: dict = field(default_factory=dict)            # (frame, link) -> (required, reasons)
    gridinvalid: dict = field(default_factory=dict)       # frame -> allowed values, nominal first
    grid_resets: set = field(default_factory=set)         # model grid restarts before frame
    forced_resync: set = field(default_factory=set)
    optional: set = field(default_factory=set)
    cadence_breaks: list[tuple[float, float]] = field(default_factory=list)
    notes: list[str] = field(default_factory=list)
    # management requests, in the order of the protocol model's frames
    requests: object = None                               # gen_mgmt_cases.Scenario
    request_at: list[float] = field(default_factory=list)
    # ENGINE_SETTINGS words that may be in force, index 0 after reset
    setting_values: list[int] = field(default_factory=list)
    setting_writes: list[tuple[str, int, int]] = field(default_factory=list)
    # event phase moves: frame shift in clk120 cycles (positive is earlier)
    shifts: dict = field(default_factory=dict)            # frame -> cycles
    skipped: set = field(default_factory=set)             # frames whose output is not sent
    unlinked: set = field(default_factory=set)            # frames no link frame reaches
    phase_moves: list[tuple[float, float]] = field(default_factory=list)
    position_tolerance_ps: float = 0.0
    # RESYNCs decoded on phase 71 whose running period runs on as event 0
    run_on: set = field(default_factory=set)              # crossings
    # event phase ahead of the nominal one from a RESYNC on, in clk120 cycles
    phase_offsets: list[tuple[int, int]] = field(default_factory=list)   # (crossing, cycles)
    # RESYNCs whose event 0 receives no link frame, so the next frame is event 1
    frameless_zero: set = field(default_factory=set)      # crossings
    untaken: set = field(default_factory=set)             # frames of releases not taken,
                                                          # sent with header and link fields
    spacing: dict = field(default_factory=dict)           # frame -> cycles to the next taken
                                                          # release, when not 72
    content: set = field(default_factory=set)             # frames that must carry MET and vertex
                                                          # words, compared exactly
    register_reads: list[tuple[str, str, int]] = field(default_factory=list)
    # bench self-check: another ENGINE_SETTINGS word for one frame, and the
    # expectations with a wrong value or a wrong schedule
    wrong_value: int | None = None
    wrong_frame: int | None = None
    wrong_read: bool = False


# World event w is link frame WARMUP_EVENTS + w. Frames before the first
# RESYNC keep the links aligned while the board starts. A settling RESYNC
# SETTLE_EVENTS earlier, in phase with the first, gives the links the event
# phase so that they are accepted and unmasked before the compared events.
SETTLE_EVENTS = 16
WARMUP_EVENTS = math.ceil(BOARD_READY_PS / EVENT_PS) + 4 + SETTLE_EVENTS
TAIL_EVENTS   = 8


def frame_of(world_event: int) -> int:
    return WARMUP_EVENTS + world_event


# Crossings added ahead of everything so that link word 0 falls after time zero
LEAD_CROSSINGS = 8


def resync_crossing(world_event: int) -> int:
    """Start crossing of a RESYNC whose load starts the board period of the
    world event, to within the crossing."""
    return frame_of(world_event) * EVENT_CROSSINGS - 9 + LEAD_CROSSINGS


def load_ps(crossing: int) -> float:
    return (crossing + 8) * CROSSING_PS + LOAD_AFTER_END_CYCLES * CLK120_PS


PHASE_ZERO_PS = load_ps(resync_crossing(0)) - RESYNC_OFFSET * CLK120_PS


def period_start_ps(frame: int) -> float:
    """Board period of the link frame, phase 0, after the first RESYNC."""
    return PHASE_ZERO_PS + (frame - WARMUP_EVENTS) * EVENT_PS


def first_word_ps() -> float:
    """Link word 0 placed so that a link with no offset has its verdict in the
    middle of the acceptance window (phases 66 to 71)."""
    middle = (WINDOW_FIRST + WINDOW_LAST + 1) / 2.0
    trailer_end = period_start_ps(0) + (middle - RX_LATENCY_CYCLES) * CLK120_PS
    return trailer_end - 16 * WORD_PS


def decode_time_ps(crossing: int) -> float:
    return load_ps(crossing) - CLK120_PS


def decode_position(crossing: int, scenario: Scenario | None = None) -> tuple[int, int]:
    """Link frame and event phase of the cycle that decodes a command, with the
    phase moved by the earlier RESYNCs that the scenario lists."""
    cycles = round((decode_time_ps(crossing) - PHASE_ZERO_PS) / CLK120_PS)
    if scenario is not None:
        cycles += sum(offset for at, offset in scenario.phase_offsets if at < crossing)
    return WARMUP_EVENTS + cycles // PERIOD_CYCLES, cycles % PERIOD_CYCLES


def numbering(scenario: Scenario) -> list[int | None]:
    """The board's local event number of each frame, None before the first
    RESYNC. A RESYNC or EC0 restarts the count from the period it is decoded
    in. One decoded at phase 71 ends that period, which keeps its number, and
    restarts it from the next one, unless it is a RESYNC whose period runs on.
    After a RESYNC whose event 0 gets no link frame the count restarts at 1."""
    restarts = {}
    for crossing, code in scenario.commands:
        if code in (CODE_RESYNC, CODE_EC0):
            frame, phase = decode_position(crossing, scenario)
            kept = phase == PERIOD_CYCLES - 1 and crossing not in scenario.run_on
            restarts[frame + 1 if kept else frame] = int(crossing in scenario.frameless_zero)
    numbers: list[int | None] = []
    current = None
    for frame in range(len(scenario.events)):
        if frame in restarts:
            current = restarts[frame]
        elif current is not None:
            current = (current + 1) & 0xFFFFFF
        numbers.append(current)
    return numbers


def orbit_frames(scenario: Scenario) -> set[int]:
    """Frames flagged for a BC0 away from phase 0 and 36. After a good BC0 the
    next one is expected half a period away. The flag goes to the event that
    is released next."""
    flagged = set()
    expect_half = None
    for crossing, code in sorted(scenario.commands):
        if code == CODE_RESYNC:
            expect_half = None
        if code != CODE_BC0:
            continue
        frame, phase = decode_position(crossing, scenario)
        good = (phase == 0 and expect_half is not True) or (phase == 36 and expect_half is not False)
        if good:
            expect_half = phase == 0
        else:
            expect_half = None
            flagged.add(frame if phase > RELEASE_PHASE else frame - 1)
    return flagged


def grid_touched(scenario: Scenario) -> dict[int, tuple[bool, ...]]:
    """gridinvalid per frame from the resets. An event is exposed from the
    votes of its row 0 to its clustering result. Events clearly inside the
    reset or sweep must carry the flag, events within one period of either end
    may."""
    allowed = {}
    for domain, start, end in scenario.resets:
        if domain not in ("clk80", "clk120"):
            continue
        first = start
        last = end + RESET_STRETCH_PS + SWEEP_PS
        for frame in range(WARMUP_EVENTS, len(scenario.events)):
            admit_start = (period_start_ps(frame + 1)
                           + (RELEASE_PHASE + EVENT_START_CYCLES) * CLK120_PS)
            admit_end = admit_start + RESULT_CYCLES * CLK120_PS
            if admit_end > first + EVENT_PS and admit_start < last - EVENT_PS:
                allowed[frame] = (True,)
            elif admit_end > first - EVENT_PS and admit_start < last + EVENT_PS:
                allowed[frame] = (False, True)
    return allowed


# ---- Management requests ---------------------------------------------------------
RESYNC_OFFSET_ADDRESS   = 0x0001_0000
ENGINE_SETTINGS_ADDRESS = management.ENGINE_SETTINGS
FRAMES_LOST_ADDRESS     = 0x0002_0074

# Bytes of an answer frame before its data field: Ethernet, IPv4 and UDP
# headers, then opcode, status, session, sequence, reserved and address
ANSWER_DATA_BYTE = 14 + 20 + 8 + 12
ANSWER_FCS_BYTE  = 60

# Start of a WRITE request frame at the pins to the start of its answer,
# measured on the board RTL as 796 to 802 ns. The write is executed about
# 72 ns (nine clk120 cycles) before its answer starts.
REQUEST_TO_ANSWER_PS = 800.0e3


def engine_settings(word: int) -> engine.EngineSettings:
    return engine.EngineSettings(min_dphi=word & 0x7FF, z_window=(word >> 16) & 0xFF)


def open_session(scenario: Scenario, at_ps: float) -> None:
    requests = management.Scenario()
    requests.bus.registers[RESYNC_OFFSET_ADDRESS] = 0
    requests.client.accept(requests.exchange(requests.client.hello(), "hello"))
    scenario.requests = requests
    scenario.request_at.append(at_ps)


def write_register(scenario: Scenario, answer_ps: float, address: int, value: int,
                   label: str) -> None:
    """A WRITE sent so that its answer nominally leaves at answer_ps."""
    _, outcome = scenario.requests.request(WRITE, address, value, note=label)
    if outcome is None or outcome.status != OK:
        raise ValueError(f"{label}: the protocol model does not accept the write")
    scenario.request_at.append(answer_ps - REQUEST_TO_ANSWER_PS)


def read_register(scenario: Scenario, answer_ps: float, address: int, value: int, name: str,
                  label: str) -> None:
    """A READ sent so that its answer nominally leaves at answer_ps, answered
    with value."""
    scenario.requests.bus.registers[address] = value
    _, outcome = scenario.requests.request(READ, address, note=label)
    if outcome is None or outcome.status != OK or outcome.data != value:
        raise ValueError(f"{label}: the protocol model does not answer the read with {value}")
    scenario.request_at.append(answer_ps - REQUEST_TO_ANSWER_PS)
    scenario.register_reads.append((label, name, value))


def wrong_read_stream(scenario: Scenario) -> bytes:
    """The expected answer stream with the data of the first register read
    one higher and its frame check sequence made good again."""
    stream = bytearray(scenario.requests.expect)
    _, answered = management_steps(scenario)
    label = scenario.register_reads[0][0]
    offset = next(offset for offset, _, name in answered if name == label)
    data = offset + ANSWER_DATA_BYTE
    value = int.from_bytes(stream[data:data + 4], "big") + 1
    stream[data:data + 4] = (value & 0xFFFFFFFF).to_bytes(4, "big")
    fcs = offset + ANSWER_FCS_BYTE
    stream[fcs:fcs + 4] = zlib.crc32(bytes(stream[offset:fcs])).to_bytes(4, "little")
    return bytes(stream)


def management_steps(scenario: Scenario) -> tuple[list, list]:
    """(offset, length, label) of every request and of every answer."""
    sent, answered = [], []
    for step in scenario.requests.steps:
        kind, offset, length, label = step.split(maxsplit=3)
        if kind == "send":
            sent.append((int(offset), int(length), label))
        elif kind == "expect":
            answered.append((int(offset), int(length), label))
        else:
            raise ValueError(f"management step {step!r} has no place in a top-level case")
    if len(sent) != len(scenario.request_at) or len(answered) != len(sent):
        raise ValueError("every request needs a start time and an answer")
    return sent, answered


def answer_times(scenario: Scenario) -> dict[str, float]:
    sent, _ = management_steps(scenario)
    return {label: at + REQUEST_TO_ANSWER_PS
            for (_, _, label), at in zip(sent, scenario.request_at)}


# ---- Model run -------------------------------------------------------------------
def link_frames(scenario: Scenario, frame: int, number: int) -> list:
    """The LinkFrame of every link, faults included, as sent on the pins."""
    frames = []
    for link in range(LINKS):
        header = (number + scenario.number_shift.get((link, frame), 0)) & 0xFFFFFF
        fault = scenario.faults.get((link, frame))
        encoded = linkframe.encode_frame(link, header, scenario.events[frame][link],
                                         linkframe.Faults(crc_error=fault == "crc"))
        if fault is None:
            reference = reference_frame(link, header, scenario.events[frame][link])
            if reference != encoded.words:
                raise SystemExit(f"{scenario.name}: frame {frame} link {link}: the model's frame "
                                 "encoder and Link Formats disagree")
        words = list(encoded.words)
        if fault == "align":
            words[16] ^= 1 << 3
            words[17] ^= 1 << 3
        frames.append(linkframe.LinkFrame(link, number, words))
    return frames


def fault_mask(scenario: Scenario, frame: int) -> tuple[int, int]:
    """Links that must and links that may be masked for a frame, from the faults
    alone: a CRC error or a broken idle word masks its own frame, a broken idle
    word also the next one, and a header one event out of step every frame it
    is sent in. Masks the words cannot show are marked by the case."""
    must = may = 0
    if frame in scenario.unlinked:
        return 0xF, 0
    for link in range(LINKS):
        bit = 1 << link
        if scenario.faults.get((link, frame)) in ("crc", "align"):
            must |= bit
        if scenario.faults.get((link, frame - 1)) == "align":
            must |= bit
        if scenario.number_shift.get((link, frame), 0):
            must |= bit
        if (frame, link) in scenario.hidden:
            if scenario.hidden[(frame, link)][0]:
                must |= bit
            else:
                may |= bit
    return must, may & ~must


@dataclass
class Expected:
    frame: int
    number: int
    must: int
    may: int
    optional: bool
    variants: list[list[int]] | None
    values: list[int] = field(default_factory=list)     # setting value mask of each variant
    shift_ps: float = 0.0
    wrong: list[int] | None = None                      # words with the self-check's wrong value
    other_shift_ps: float | None = None


def nominal_values(scenario: Scenario, numbers: list[int | None]) -> dict[int, int]:
    """Setting value of each frame if every write takes effect from the latest
    event that the switch window allows after the period of its answer."""
    if not scenario.setting_values:
        return {}
    switches = []
    for label, _, new in scenario.setting_writes:
        answer = answer_times(scenario)[label]
        switches.append((math.floor((answer - period_start_ps(0)) / EVENT_PS) + SWITCH_LAST,
                         new))
    values = {}
    for frame in range(len(numbers)):
        value = 0
        for first, new in switches:
            if frame >= first:
                value = new
        values[frame] = value
    return values


def armed_frames(scenario: Scenario) -> set[int]:
    """Frames from which a RESYNC arms the resync flag. The first release after
    the RESYNC keeps the flag state from before it. Decoded on phase 0, or on
    phase 71 without a move back, that release belongs to the period before,
    so event 0 is armed. Otherwise it is event 0, and event 1 is armed. An
    event 0 without a link frame is masked and leaves the flag armed."""
    armed = set()
    for crossing, code in scenario.commands:
        if code != CODE_RESYNC:
            continue
        frame, phase = decode_position(crossing, scenario)
        if phase == PERIOD_CYCLES - 1 and crossing not in scenario.run_on:
            armed.add(frame + 1)
        elif phase == 0 or crossing in scenario.frameless_zero:
            armed.add(frame)
        else:
            armed.add(frame + 1)
    return armed


def untaken_words(number: int, result) -> list[int]:
    """Frame of a release that is sent and not taken: the header, the link fields
    and the record's flags, zero in every other part."""
    seen = result.flags
    flags = outframe.ErrorFlags(crc=seen.crc, align=seen.align, clock=seen.clock,
                                window=seen.window, evmismatch=seen.evmismatch,
                                resync=seen.resync, orbit=seen.orbit)
    return outframe.frame(number, result.mask, 0, False, 0, 0, 0, flags, [])


def content_missing(words: list[int]) -> str:
    """What a frame lacks of a MET word and a vertex with its tracks."""
    joined = 0
    for word in words[3:9]:
        joined = (joined << 48) | word
    block = joined >> 216
    missing = []
    if words[1] == 0:
        missing.append("MET word")
    if not block >> 71 & 1 or not block >> 16 & 0xFFF or not block >> 2 & 0x3FFF:
        missing.append("vertex block 0 with nsum and tracks")
    return " and ".join(missing)


def expected_frames(scenario: Scenario, numbers: list[int | None]) -> list[Expected]:
    """Every allowed output frame of every event, from the board model."""
    expected = []
    state = board.BoardState() if board is not None else None
    orbit = orbit_frames(scenario)
    armed = armed_frames(scenario)
    pending_values = {False}
    last_data = len(scenario.events) - TAIL_EVENTS
    nominal = nominal_values(scenario, numbers)

    for frame in range(WARMUP_EVENTS, last_data):
        number = numbers[frame]
        if number is None:
            continue
        optional = frame in scenario.optional or frame >= last_data
        shift_ps = -scenario.shifts.get(frame, 0) * CLK120_PS
        if board is None:
            expected.append(Expected(frame, number, 0, 0, optional, None, [], shift_ps))
            continue

        if frame in scenario.grid_resets:
            state.grid = board.grid.GridState()
        if frame in armed:
            pending_values = {True}
        state.event = number
        inputs = link_frames(scenario, frame, number)
        if frame in scenario.unlinked:
            inputs = [None] * LINKS
        visible = outframe.ErrorFlags()
        board.check_links(inputs, number, board.DEFAULT, visible)
        visible_mask = board.link_faults(visible)

        # choices for links whose masking the words cannot show
        links = sorted(link for (hidden_frame, link) in scenario.hidden if hidden_frame == frame)
        choices = []
        for link in links:
            required, reasons = scenario.hidden[(frame, link)]
            choices.append(list(reasons) if required else [frozenset()] + list(reasons))
        grid_values = scenario.gridinvalid.get(frame, (False,))

        # each setting value that may be in force, the nominal one first
        settings = [board.DEFAULT]
        if scenario.setting_values:
            order = [nominal[frame]] + [value for value in range(len(scenario.setting_values))
                                        if value != nominal[frame]]
            settings = [(value, engine_settings(scenario.setting_values[value])) for value in order]

        variants = []
        values = []
        masks = []
        outcomes = set()
        nominal_state = None
        nominal_result = None
        wrong = None
        for combination in itertools.product(settings, *choices, grid_values,
                                             sorted(pending_values)):
            setting, *reasons_of_links, gridinvalid, pending = combination
            value_bit = 0
            if scenario.setting_values:
                value_bit = 1 << setting[0]
                setting = dataclasses.replace(board.DEFAULT, engine=setting[1])
            flags = outframe.ErrorFlags()
            mask = 0
            for link, reasons in zip(links, reasons_of_links):
                for reason in reasons:
                    setattr(flags, reason, getattr(flags, reason) | (1 << link))
                    mask |= 1 << link
            total_mask = mask | visible_mask
            flags.gridinvalid = gridinvalid
            flags.orbit = frame in orbit
            flags.resync = frame in scenario.forced_resync or (pending and total_mask != 0)
            if frame == scenario.wrong_frame and wrong is None:
                wrong = board.process(copy.deepcopy(state), inputs, mask, dataclasses.replace(
                    board.DEFAULT, engine=engine_settings(scenario.wrong_value)),
                    copy.deepcopy(flags)).words
            trial = copy.deepcopy(state)
            result = board.process(trial, inputs, mask, setting, flags)
            words = untaken_words(number, result) if frame in scenario.untaken else result.words
            if words not in variants:
                variants.append(words)
                values.append(0)
            values[variants.index(words)] |= value_bit
            masks.append(result.mask)
            outcomes.add(pending and result.mask != 0)
            if nominal_state is None:
                nominal_state = trial
                nominal_result = result
            elif trial.grid.credit != nominal_state.grid.credit:
                raise ValueError(f"frame {frame}: the admission credit after the event depends "
                                 "on the link mask or the setting value, so later events have "
                                 "no single expectation")
        # admission over the real spacing must leave the credit of 72 cycles
        if frame in scenario.spacing:
            early = copy.deepcopy(state.grid)
            board.grid.admit(early, nominal_result.votes, early.copy, scenario.spacing[frame])
            if early.credit != nominal_state.grid.credit:
                raise ValueError(f"frame {frame}: the admission credit after the event depends "
                                 f"on the spacing of {scenario.spacing[frame]} cycles")
        # a release that is not taken leaves every unit as it was
        if frame not in scenario.untaken:
            state = nominal_state
        pending_values = outcomes
        # the mask rule comes from the injected faults, and the model must agree
        must, may = fault_mask(scenario, frame)
        for mask in masks:
            if mask & must != must or mask & ~(must | may):
                raise ValueError(f"frame {frame}: the model masks links {mask:x}, the injected "
                                 f"faults need {must:x} and allow {may:x}")
        if frame in scenario.content:
            if optional or frame in scenario.skipped or len(variants) != 1:
                raise ValueError(f"frame {frame} must be compared exactly, with one variant")
            if content_missing(variants[0]):
                raise ValueError(f"frame {frame} has no {content_missing(variants[0])}, so the "
                                 "case could pass without them")
        if frame in scenario.skipped:
            continue
        if wrong in variants:
            raise ValueError(f"frame {frame}: the wrong setting value gives a frame of the case")
        expected.append(Expected(frame, number, must, may, optional, variants,
                                 values if scenario.setting_values else [], shift_ps, wrong))
    return expected


# ---- Writers -------------------------------------------------------------------
def header_lines(scenario: Scenario, command: str) -> list[str]:
    lines = [f"# generated by tests/tb/top/gen_top_cases.py {command}",
             f"# case {scenario.name}: {scenario.description}",
             f"# seed {scenario.seed}"]
    return lines + [f"# {note}" for note in scenario.notes]


def expected_text(scenario: Scenario, command: str, expected: list[Expected],
                  first_value: dict | None = None, wrong: bool = False) -> str:
    """expected.txt, optionally with the variant of first_value[frame] placed first
    (the one the stand-in replays) or the wrong-value words for the wrong frame."""
    lines = header_lines(scenario, command)
    if board is None:
        lines.append("# expected words pending: the model has no board chain")
    for index, item in enumerate(expected):
        shifts = ""
        if item.shift_ps or item.other_shift_ps is not None:
            shifts = f" {item.shift_ps:.3f}"
        if item.other_shift_ps is not None:
            shifts += f" {item.other_shift_ps:.3f}"
        lines.append(f"frame {index} {item.number} {item.frame} {item.must:x} {item.may:x} "
                     f"{int(item.optional)}" + shifts)
        if item.variants is None:
            lines.append("pending")
            continue
        variants = list(zip(item.variants, item.values or [0] * len(item.variants)))
        if wrong and item.frame == scenario.wrong_frame:
            variants = [(item.wrong, values) for _, values in variants[:1]]
        if first_value and item.frame in first_value:
            variants.sort(key=lambda variant: not variant[1] >> first_value[item.frame] & 1)
        for words, values in variants:
            label = f" {values}" if item.values else ""
            lines.append("variant " + " ".join(f"{word:012x}" for word in words) + label)
    return "\n".join(lines) + "\n"


# The stand-in's self-check sends this entry and every later one a clk120
# cycle late (+standin_shift_from)
SELFTEST_SHIFT_FROM = 4


def write_self_checks(scenario: Scenario, command: str, expected: list[Expected],
                      directory: pathlib.Path) -> None:
    """Expectations the bench must reject: one frame computed with a wrong
    setting value, and replays in which the first write takes effect one event
    late or an event after the last write goes back to the value before it.
    Two more give the late entries of the stand-in a second allowed shift, one
    clk120 cycle late, which their position must match, or two cycles late,
    which it must not."""
    for name, cycles in (("expected_other_shift.txt", 1), ("expected_other_wrong.txt", 2)):
        shifted = [dataclasses.replace(item, other_shift_ps=item.shift_ps + cycles * CLK120_PS)
                   if index >= SELFTEST_SHIFT_FROM else item
                   for index, item in enumerate(expected)]
        (directory / name).write_text(expected_text(scenario, command, shifted))
    (directory / "expected_wrong_value.txt").write_text(
        expected_text(scenario, command, expected, wrong=True))
    nominal = nominal_values(scenario, numbering(scenario))
    switches = [frame for frame in sorted(nominal)
                if frame and nominal[frame] != nominal[frame - 1]]
    late = {switches[0]: nominal[switches[0] - 1]}
    revert = {switches[-1] + 2: nominal[switches[-1] - 1]}
    (directory / "replay_late.txt").write_text(expected_text(scenario, command, expected, late))
    (directory / "replay_revert.txt").write_text(expected_text(scenario, command, expected, revert))


def write_case(scenario: Scenario, directory: pathlib.Path, command: str) -> dict:
    directory.mkdir(parents=True, exist_ok=True)
    frames = len(scenario.events)
    numbers = numbering(scenario)
    origin = first_word_ps()

    # link word files
    for link in range(LINKS):
        lines = header_lines(scenario, command)
        for frame in range(frames):
            number = numbers[frame]
            if number is None:
                number = (frame - WARMUP_EVENTS) & 0xFFFFFF
            words = link_frames(scenario, frame, number)[link].words
            lines.append(f"# frame {frame} tracks {len(scenario.events[frame][link])}")
            lines += [f"{word:024x}" for word in words]
        (directory / f"link{link}.hex").write_text("\n".join(lines) + "\n")

    # settings and schedule
    lines = header_lines(scenario, command)
    lines += [f"name {scenario.name}",
              f"crossing_ps {CROSSING_PS:.6f}",
              f"first_word_ps {origin:.3f}",
              f"compare_from_ps {period_start_ps(frame_of(FRAME_RELEASE_PERIODS)):.3f}",
              f"end_ps {origin + (frames + 1) * EVENT_PS + 3.5e6:.3f}"]
    for link, timing in enumerate(scenario.timing):
        skews = " ".join(f"{value:.1f}" for value in timing.skew_ps)
        lines.append(f"link {link} {timing.offset_ps:.1f} {timing.drift_step_ps:.3f} "
                     f"{timing.drift_span_ps:.1f} {timing.clock_phase:.3f} {skews}")
    for link, first, last in scenario.clock_stops:
        lines.append(f"clock_stop {link} {first} {last}")
    for crossing, code in sorted(scenario.commands):
        lines.append(f"command {crossing} {code:02x}")
    for domain, start, end in scenario.resets:
        lines.append(f"reset {domain} {start:.3f} {end:.3f}")
    for start, end in scenario.cadence_breaks:
        lines.append(f"cadence_break {start:.3f} {end:.3f}")
    spread = max(2.0 * timing.drift_span_ps for timing in scenario.timing) + 1.0
    lines.append(f"latency {LATENCY_LIMIT_PS:.1f} {spread:.1f}")
    lines += [f"period_origin_ps {period_start_ps(0):.3f}", f"world_origin {WARMUP_EVENTS}"]
    for start, end in scenario.phase_moves:
        lines.append(f"phase_move {start:.3f} {end:.3f}")
    if scenario.position_tolerance_ps > 0.0:
        lines.append(f"position_tolerance_ps {scenario.position_tolerance_ps:.1f}")
    if scenario.requests is not None:
        sent, answered = management_steps(scenario)
        nominal = answer_times(scenario)
        for (offset, length, label), at in zip(sent, scenario.request_at):
            lines.append(f"request {at:.3f} {offset} {length} {label}")
        for offset, length, label in answered:
            lines.append(f"answer {offset} {length} {label} {nominal[label]:.3f}")
        streams = [("rgmii_rx", scenario.requests.rx), ("rgmii_tx", scenario.requests.expect)]
        if scenario.wrong_read:
            streams.append(("rgmii_tx_wrong_read", wrong_read_stream(scenario)))
        for name, stream in streams:
            (directory / f"{name}.hex").write_text(
                "\n".join(header_lines(scenario, command) + [f"{byte:02x}" for byte in stream])
                + "\n")
    for index, word in enumerate(scenario.setting_values):
        lines.append(f"setting_value {index} {word:08x}")
    if scenario.setting_values:
        lines += ["setting_initial 0", f"switch_window {SWITCH_FIRST} {SWITCH_LAST}"]
    for label, old, new in scenario.setting_writes:
        lines.append(f"setting_write {label} {old} {new}")
    for label, name, value in scenario.register_reads:
        lines.append(f"register_read {label} {name} {value:08x}")
    (directory / "case.txt").write_text("\n".join(lines) + "\n")

    # expected frames
    expected = expected_frames(scenario, numbers)
    (directory / "expected.txt").write_text(expected_text(scenario, command, expected))
    if scenario.wrong_frame is not None:
        write_self_checks(scenario, command, expected, directory)
    return {"frames": frames, "expected": len(expected),
            "pending": sum(1 for item in expected if item.variants is None),
            "variants": sum(len(item.variants or []) for item in expected)}


# ---- Case builders ---------------------------------------------------------------
def base_scenario(name: str, description: str, seed: int, data_events: int) -> Scenario:
    frames = WARMUP_EVENTS + data_events + TAIL_EVENTS
    scenario = Scenario(name, description, seed,
                        [[[] for _ in range(LINKS)] for _ in range(frames)])
    scenario.commands.append((resync_crossing(-SETTLE_EVENTS), CODE_RESYNC))
    scenario.commands.append((resync_crossing(0), CODE_RESYNC))
    rng = random.Random(seed)
    for link in range(LINKS):
        scenario.timing[link] = LinkTiming(
            offset_ps=0.0, drift_step_ps=rng.uniform(2.0, 5.0) * rng.choice((-1, 1)),
            drift_span_ps=150.0, clock_phase=0.5,
            skew_ps=tuple(round(rng.uniform(-120.0, 120.0), 1) for _ in range(LANES)))
    return scenario


def fill_event(scenario: Scenario, event: int, per_link: list[list[int]]) -> None:
    for link in range(LINKS):
        if len(per_link[link]) > MAX_TRACKS:
            raise ValueError(f"{len(per_link[link])} tracks on link {link}")
        scenario.events[frame_of(event)][link] = list(per_link[link])


def mixed_event(rng: random.Random, candidates: list[int], prompts: int) -> list[list[int]]:
    """The given candidates on each link, prompt tracks spread over the rest."""
    per_link = [[displaced_track(rng) for _ in range(count)] for count in candidates]
    for _ in range(prompts):
        room = [link for link in range(LINKS) if len(per_link[link]) < MAX_TRACKS]
        if not room:
            break
        per_link[rng.choice(room)].append(prompt_track(rng))
    return per_link


def mark_hidden(scenario: Scenario, frame: int, link: int, required: bool,
                reasons: tuple[str, ...]) -> None:
    """A link masked for reasons the words cannot show, with the reason bits
    that the specification allows together."""
    sets = [frozenset(chosen) for size in range(1, len(reasons) + 1)
            for chosen in itertools.combinations(reasons, size)]
    scenario.hidden[(frame, link)] = (required, sets)


def case_smoke(short: bool) -> Scenario:
    scenario = base_scenario("smoke", "a few short events, every link good", 101, 6)
    rng = random.Random(scenario.seed)
    for event in range(6):
        per_link = mixed_event(rng, [1, 1, 0, 1], rng.randint(2, 8))
        per_link[event % LINKS] += vertex_tracks(rng, 2, 12.0)
        fill_event(scenario, event, per_link)
    return scenario


def case_selftest(short: bool) -> Scenario:
    scenario = case_smoke(short)
    scenario.name = "selftest"
    scenario.description = "smoke events replayed by the stand-in, to check the testbench"
    return scenario


def case_latency(name: str, distribution: str, window: str, short: bool) -> Scenario:
    events = 6 if short else 24
    scenario = base_scenario(name, f"latency with {distribution} candidates, links {window} "
                             "in the acceptance window", 201, events)
    rng = random.Random(scenario.seed)
    offsets = {"early": (-12500.0,) * 4, "late": (12500.0,) * 4,
               "spread": (-12500.0, 12500.0, -6000.0, 6000.0)}[window]
    for link in range(LINKS):
        scenario.timing[link].offset_ps = offsets[link]
    counts = [20, 0, 0, 0] if distribution == "link0" else [8, 8, 8, 8]
    for event in range(events):
        fill_event(scenario, event, mixed_event(rng, counts, 60 - sum(counts)))
    return scenario


def bin_point(column: int, gridrow: int, inset: float = 0.5) -> tuple[float, float]:
    """A point of the bin, inset from its low edges (bins span 1 mm)."""
    return column - 64 + inset, gridrow - 64 + inset


def case_grid(name: str, pattern: str, short: bool) -> Scenario:
    count = 6 if pattern == "back_to_back" and short else 24 if pattern == "back_to_back" else 3
    scenario = base_scenario(name, f"vote placement: {pattern.replace('_', ' ')}", 301, count)
    for event in range(count):
        words = []
        wanted = set()
        if pattern in ("one_bin", "back_to_back"):
            column, gridrow = (90, 70) if pattern == "one_bin" else (40 + 4 * (event % 8), 84)
            words = tracks_through_point(*bin_point(column, gridrow), 10.0, 32)
            wanted.add((column, gridrow))
        elif pattern == "beamline":
            # the far corner of each bin, because d0 cannot exceed the distance
            for number, (column, gridrow) in enumerate(((63, 63), (63, 64), (64, 63), (64, 64))):
                inset = 0.2 if column == 63 else 0.8
                x, _ = bin_point(column, gridrow, inset)
                _, y = bin_point(column, gridrow, 0.2 if gridrow == 63 else 0.8)
                words += tracks_through_point(x, y, -30.0 + 16.0 * number, 8)
                wanted.add((column, gridrow))
        else:
            for number in range(16):
                column, gridrow = 33 + 4 * (number % 8), 73 + 4 * (number // 8)
                words += tracks_through_point(*bin_point(column, gridrow), -120.0 + 16.0 * number, 2)
                wanted.add((column, gridrow))
        per_link = [words[link::LINKS] for link in range(LINKS)]
        fill_event(scenario, event, per_link)
        if event == 0:
            scenario.notes.append(placement_note(per_link, wanted))
    return scenario


def case_release(short: bool) -> Scenario:
    events = 8 if short else 32
    scenario = base_scenario("release_back_to_back", "back-to-back maximal events, slow and "
                             "fast candidate release in turn", 401, events)
    rng = random.Random(scenario.seed)
    patterns = ([20, 4, 4, 4], [8, 8, 8, 8], [0, 4, 8, 20], [11, 7, 7, 7])
    for event in range(events):
        fill_event(scenario, event, mixed_event(rng, list(patterns[event % 4]), 80 - 32))
    return scenario


def case_reset(domain: str, short: bool) -> Scenario:
    events = 28 if short else 48
    scenario = base_scenario(f"reset_{domain}", f"{domain} reset alone in mid-traffic, then an "
                             "access in the first cycle after release", 501, events)
    rng = random.Random(scenario.seed)
    for event in range(events):
        fill_event(scenario, event, mixed_event(rng, [6, 6, 6, 6], 30))

    # held from the pair issue of event 5 into event 7
    start = period_start_ps(frame_of(6)) + 0.30 * EVENT_PS
    end = start + 1.5 * EVENT_PS
    scenario.resets.append((domain, start, end))
    scenario.notes.append(f"{domain} reset forced on TB_RESET_{domain.upper()} until the top "
                          "routes the management domain resets")
    scenario.gridinvalid.update(grid_touched(scenario))
    if domain == "clk120":
        # the event path stops and frames resume after the next RESYNC
        resume = 14
        scenario.commands.append((resync_crossing(resume), CODE_RESYNC))
        # frames still in the event path at the reset are lost with it
        first_lost = frame_of(0)
        while period_start_ps(first_lost) + EVENT_PS + LATENCY_LIMIT_PS <= start:
            first_lost += 1
        scenario.optional.update(range(first_lost, frame_of(resume)))
        scenario.grid_resets.add(frame_of(resume))
        scenario.forced_resync.add(frame_of(resume))
        scenario.cadence_breaks.append((start, period_start_ps(frame_of(resume)) + 8 * EVENT_PS))
        # every link recovers from the start after a clk120 reset: up to three
        # events to relock, then the unmask count
        for event in range(resume, resume + 4 + UNMASK_FRAMES):
            for link in range(LINKS):
                mark_hidden(scenario, frame_of(event), link, False, ("align", "window"))
    return scenario


def case_orbit(short: bool) -> Scenario:
    events = 40 if short else 320
    scenario = base_scenario("orbit_resync", "BC0 at the expected and other phases, RESYNC and "
                             "EC0 again in phase", 601, events)
    rng = random.Random(scenario.seed)
    for event in range(events):
        fill_event(scenario, event, mixed_event(rng, [2, 2, 2, 2], 20))

    # BC0 every orbit from world event 2. An orbit is 148.5 events, so a BC0
    # sent on the crossing phase of the RESYNC falls near phase 0 and 36 in turn.
    resync = resync_crossing(0)
    crossing = resync + 2 * EVENT_CROSSINGS
    while crossing < resync + events * EVENT_CROSSINGS:
        scenario.commands.append((crossing, CODE_BC0))
        crossing += ORBIT_CROSSINGS
    scenario.commands.append((resync + 9 * EVENT_CROSSINGS + 7, CODE_BC0))
    scenario.commands.append((resync_crossing(17), CODE_RESYNC))
    scenario.commands.append((resync_crossing(29) + 12, CODE_EC0))
    for crossing, code in sorted(scenario.commands):
        if code == CODE_BC0:
            frame, phase = decode_position(crossing)
            scenario.notes.append(f"BC0 at crossing {crossing} decoded in frame {frame} "
                                  f"at event phase {phase}")
    return scenario


def case_fault(kind: str, short: bool) -> Scenario:
    events = 24 if short else 48
    link = {"crc": 1, "align": 2, "clock": 3, "event_number": 0}[kind]
    scenario = base_scenario(f"fault_{kind}", f"{kind.replace('_', ' ')} fault on link {link}, "
                             "other links undisturbed", 701, events)
    rng = random.Random(scenario.seed)
    for event in range(events):
        fill_event(scenario, event, mixed_event(rng, [3, 3, 3, 3], 24))
    hit = frame_of(6)
    if kind == "crc":
        scenario.faults[(link, hit)] = "crc"
        for frame in range(hit + 1, hit + 1 + UNMASK_FRAMES):
            mark_hidden(scenario, frame, link, False, ("align", "window"))
    elif kind == "align":
        scenario.faults[(link, hit)] = "align"
        mark_hidden(scenario, hit + 1, link, True, ("align", "window"))
        # up to three events to relock, deskew and close a good frame, then the
        # unmask count
        for frame in range(hit + 2, hit + 4 + UNMASK_FRAMES):
            mark_hidden(scenario, frame, link, False, ("align", "window"))
    elif kind == "clock":
        scenario.clock_stops.append((link, hit * LINK_WORDS + 4, (hit + 3) * LINK_WORDS + 4))
        mark_hidden(scenario, hit - 1, link, False, ("clock", "align", "window"))
        for frame in range(hit, hit + 4):
            mark_hidden(scenario, frame, link, True, ("clock", "align", "window"))
        for frame in range(hit + 4, hit + 6 + UNMASK_FRAMES):
            mark_hidden(scenario, frame, link, False, ("clock", "align", "window"))
    else:
        out_of_step, back = 8, 18
        scenario.commands.append((resync_crossing(out_of_step), CODE_RESYNC))
        scenario.commands.append((resync_crossing(back), CODE_RESYNC))
        for frame in range(frame_of(out_of_step), frame_of(back)):
            scenario.number_shift[(link, frame)] = 1
    return scenario


# ---- Settings written while events run ---------------------------------------------
# ENGINE_SETTINGS words in turn: the reset value (Z_WINDOW 16, MIN_DPHI 41) and
# Z_WINDOW 10 with MIN_DPHI 52.
SETTING_VALUES = (0x0010_0029, 0x000A_0034)
ANGLE_STEP     = 2.0 * math.pi / 8192

# Each event holds 16 designed pairs, candidates 2k and 2k + 1, at 10 mm steps
# in z so that no two pairs vote together. Pair 0 (row 0) and pair 15 (row 61)
# each sit alone at a vertex site, point back along its direction and vote only
# with the reset value, whichever field is changed. The other pairs take folds
# and z0 differences at and around both limits, at two shared sites or outside
# the grid (seen in the outside count).
PAIR_SITES     = ((-24.5, -20.5), (22.5, -26.5), (26.5, 24.5), (-20.5, 28.5))
OUTSIDE_POINTS = ((90.5, 10.5), (-12.5, 95.5), (-88.5, -30.5))
OUTSIDE_PAIRS  = (3, 9, 13)
EDGE_FOLDS     = (41, 42, 51)
EDGE_Z_STEPS   = (11, 15, 16)
FOLDS          = (40, 41, 42, 51, 52, 53, 160)
Z_STEPS        = (3, 9, 10, 11, 15, 16, 17)

# A write whose answer leaves in period P is used from event P + 1 on at the
# latest (Registers). The setting switches on the release cycle that follows
# its arrival on clk120, which is before its answer leaves, so event P is the
# earliest that can take it.
SWITCH_FIRST = 0
SWITCH_LAST  = 1


def candidate_of(word: int) -> int | None:
    return decoder.decode(word, 0, 0).candidate


def folded_pair(x: float, y: float, z: float, direction: float, fold: int,
                z_steps: int) -> tuple[int, int]:
    """Two straight candidates through (x, y) whose phi differ by fold angle
    steps and whose z0 differ by z_steps of 0.25 mm."""
    first = track_through(x, y, direction, z, 400.0, 1)
    for tenth in sorted(range(-40, 41), key=abs):
        second = track_through(x, y, direction + (fold + 0.05 * tenth) * ANGLE_STEP,
                               z + z_steps * tracks.Z0_LSB, 400.0, 1)
        if candidate_of(first) is None or candidate_of(second) is None:
            continue
        if engine.intersect(candidate_of(first), candidate_of(second)).fold == fold:
            return first, second
    raise ValueError(f"no pair with fold {fold} through ({x:.1f}, {y:.1f}) mm")


def settings_event(rng: random.Random) -> list[list[int]]:
    per_link: list[list[int]] = [[] for _ in range(LINKS)]
    shared = 0
    for pair in range(16):
        if pair in (0, 15):
            point = PAIR_SITES[0 if pair == 0 else 3]
            fold, z_steps = rng.choice(EDGE_FOLDS), rng.choice(EDGE_Z_STEPS)
        elif pair in OUTSIDE_PAIRS:
            point = OUTSIDE_POINTS[OUTSIDE_PAIRS.index(pair)]
            fold, z_steps = rng.choice(FOLDS[:-1]), 0
        else:
            point = PAIR_SITES[1 + shared % 2]
            shared += 1
            fold, z_steps = rng.choice(FOLDS), rng.choice(Z_STEPS)
        # pairs 0 and 15 point back along their site's direction, so their vertices rank high
        spread = (4.0, 8.0) if pair in (0, 15) else (20.0, 60.0)
        direction = math.atan2(point[1], point[0]) + rng.choice((-1, 1)) * math.radians(
            rng.uniform(*spread))
        first, second = folded_pair(*point, -75.0 + 10.0 * pair, direction, fold, z_steps)

        # candidate number is slot major, so slot pair // 2 of links 2 (pair % 2) and the next
        link = 2 * (pair % 2)
        per_link[link].append(first)
        per_link[link + 1].append(second)
    for _ in range(8):
        per_link[rng.randrange(LINKS)].append(prompt_track(rng))
    return per_link


def event_words(per_link: list[list[int]], early: engine.EngineSettings,
                late: engine.EngineSettings | None = None,
                split_row: int = store.ROWS) -> list[int]:
    """Frame words of one event with early in force for rows below split_row and
    late from there on. The model is run with its engine function wrapped, and
    the row of each pair is taken from the candidate numbers."""
    settings = dataclasses.replace(board.DEFAULT, engine=early)
    if late is None:
        return board.process(board.BoardState(), per_link, 0, settings).words
    numbers = {candidate: number for number, candidate in
               enumerate(board.process(board.BoardState(), per_link, 0, settings).store.candidates)}
    original = engine.intersect

    def intersect(cand_i, cand_j, _settings):
        i, j = sorted((numbers[cand_i], numbers[cand_j]))
        row = (j * (j - 1) // 2 + i) // store.ENGINES
        return original(cand_i, cand_j, late if row >= split_row else early)

    engine.intersect = intersect
    try:
        return board.process(board.BoardState(), per_link, 0, settings).words
    finally:
        engine.intersect = original


def settings_visible(per_link: list[list[int]]) -> bool:
    """The four mixes of the two fields give four frames, and a change of value
    between any two rows of designed pairs gives a frame unlike either value."""
    reset, other = (engine_settings(word) for word in SETTING_VALUES)
    mixes = [engine.EngineSettings(min_dphi, z_window)
             for min_dphi in (reset.min_dphi, other.min_dphi)
             for z_window in (reset.z_window, other.z_window)]
    if len({tuple(event_words(per_link, mix)) for mix in mixes}) != 4:
        return False
    pure = {0: event_words(per_link, reset), 1: event_words(per_link, other)}
    rows = sorted({(2 * pair * (2 * pair + 1) // 2 + 2 * pair) // store.ENGINES
                   for pair in range(16)})
    for split in rows[1:]:
        for early, late in ((0, 1), (1, 0)):
            words = event_words(per_link, (reset, other)[early], (reset, other)[late], split)
            if words in (pure[0], pure[1]):
                return False
    return True


def case_settings(short: bool) -> Scenario:
    events = 24
    scenario = base_scenario("settings_mid_event", "ENGINE_SETTINGS written at several phases "
                             "of the event period while pairs near both limits flow", 901, events)
    rng = random.Random(scenario.seed)
    for event in range(events):
        for _ in range(20):
            per_link = settings_event(rng)
            if settings_visible(per_link):
                break
        else:
            raise ValueError(f"event {event}: no draw shows a change of setting in its words")
        fill_event(scenario, event, per_link)

    # Answers at several phases. The first leaves at phase 2, so its write was
    # executed near phase 64 of the period before, close to the wrap.
    scenario.setting_values = list(SETTING_VALUES)
    open_session(scenario, period_start_ps(frame_of(1)))
    current = 0
    for number, (event, phase) in enumerate(((4, 2), (8, 45), (12, 69), (16, 20), (19, 58))):
        label = f"engine_settings_{number}"
        write_register(scenario, period_start_ps(frame_of(event)) + phase * CLK120_PS,
                       ENGINE_SETTINGS_ADDRESS, SETTING_VALUES[1 - current], label)
        scenario.setting_writes.append((label, current, 1 - current))
        current = 1 - current
    return scenario


# ---- RESYNC that moves the event phase ---------------------------------------------
# The RESYNC is decoded at phase 68 of world event 8, so with RESYNC_OFFSET
# at 69 + m the phase moves m cycles ahead (frames m cycles earlier), a wrap
# comes before the next release and that release is event 0. Links are placed
# late enough to stay in the acceptance window on both phases. The large move
# is decoded at phase 20, 40 cycles ahead: its event 0 would start 32 cycles
# into the frame before and is not sent, and no link frame reaches a window
# after it.
MOVE_EVENT  = 8
MOVES       = {"p1": (1, 68, 0), "p2": (2, 68, 0), "m1": (-1, 68, 1), "m2": (-2, 68, 2),
               "large": (40, 20, 0)}
FRAME_CYCLES = 44


def resync_scenario(name: str, description: str, seed: int, move: int, phase: int,
                    late_cycles: int) -> tuple[Scenario, int, int]:
    """Light traffic around a RESYNC decoded on a phase of world event MOVE_EVENT,
    with RESYNC_OFFSET written ahead for the move; gives the offset and the
    RESYNC's crossing."""
    events = MOVE_EVENT + 6
    scenario = base_scenario(name, description, seed, events)
    rng = random.Random(scenario.seed)
    for event in range(events):
        fill_event(scenario, event, mixed_event(rng, [2, 2, 2, 2], 20))
    for timing in scenario.timing:
        timing.offset_ps = late_cycles * CLK120_PS

    offset = (phase + 1 + move) % PERIOD_CYCLES
    open_session(scenario, period_start_ps(frame_of(1)))
    write_register(scenario, period_start_ps(frame_of(3)) + 30 * CLK120_PS, RESYNC_OFFSET_ADDRESS,
                   offset, "resync_offset")
    crossing = resync_crossing(MOVE_EVENT + 1) - (PERIOD_CYCLES - 1 - phase) // 3
    if decode_position(crossing) != (frame_of(MOVE_EVENT), phase):
        raise ValueError(f"RESYNC at crossing {crossing} is decoded at {decode_position(crossing)}")
    scenario.commands.append((crossing, CODE_RESYNC))
    return scenario, offset, crossing


def case_resync_move(name: str, short: bool) -> Scenario:
    move, phase, late_cycles = MOVES[name]
    scenario, offset, crossing = resync_scenario(
        f"resync_move_{name}", f"RESYNC moving the event phase {move:+d} clk120 cycles, light "
        "traffic", 1001, move, phase, late_cycles)

    moved = frame_of(MOVE_EVENT)
    for frame in range(moved, len(scenario.events)):
        scenario.shifts[frame] = move
    first_sent = moved
    if PERIOD_CYCLES - move < FRAME_CYCLES:
        scenario.skipped.add(moved)
        scenario.unlinked.update(range(moved, len(scenario.events)))
        first_sent = moved + 1
    scenario.phase_moves.append((decode_time_ps(crossing),
                                 period_start_ps(first_sent + FRAME_RELEASE_PERIODS)
                                 - move * CLK120_PS + 0.8 * EVENT_PS))
    scenario.position_tolerance_ps = 10.0
    scenario.notes.append(f"RESYNC_OFFSET {offset}, RESYNC decoded at phase {phase} of world "
                          f"event {MOVE_EVENT}, links {late_cycles} cycles late")
    return scenario


# ---- RESYNC decoded on the wrap ---------------------------------------------------
# A RESYNC decoded on phase 71 of world event 8 ends that period, so event 8
# keeps its number and its own release, and world event 9 is event 0. Offsets 1
# and 2 release it 71 and 70 cycles after event 8. An offset of 36 or more
# moves the phase back instead: the decode cycle ends no period, and event 8
# runs on to the next wrap on the new phase as event 0, one cycle longer with
# offset 71 and two with 70. The large move is decoded on phase 41 with offset
# 71, so event 8 is event 0 and is released 43 cycles after event 7. Its frame
# is not sent, event 1 follows one period later, 29 cycles ahead of the old
# phase, and no link frame reaches a window after the RESYNC. Links are placed
# so that they stay in the acceptance window on both phases.
CUT_MOVES       = {"p1": (1, 71, 0), "p2": (2, 71, -1), "m1": (-1, 71, 1), "m2": (-2, 71, 1),
                   "large": (29, 41, 0)}
RUN_ON_OFFSET   = 36
LOST_READ_EVENT = MOVE_EVENT + 8


def case_resync_wrap(name: str, short: bool) -> Scenario:
    move, phase, late_cycles = CUT_MOVES[name]
    scenario, offset, crossing = resync_scenario(
        f"resync_wrap_{name}", f"RESYNC decoded at phase {phase} moving the event phase "
        f"{move:+d} clk120 cycles, light traffic", 1101, move, phase, late_cycles)

    # release of event 0 after the release before it, counted from the decode cycle
    ends_period = phase == PERIOD_CYCLES - 1 and offset < RUN_ON_OFFSET
    if ends_period:
        spacing = PERIOD_CYCLES - offset
    else:
        spacing = PERIOD_CYCLES + 1 + phase - offset
        if phase == PERIOD_CYCLES - 1:
            scenario.run_on.add(crossing)
    if spacing != PERIOD_CYCLES - move:
        raise ValueError(f"event 0 is released {spacing} cycles after the release before it")

    # every release before event 0 keeps its own schedule
    first = frame_of(MOVE_EVENT) + int(ends_period)
    for frame in range(first, len(scenario.events)):
        scenario.shifts[frame] = move
    first_sent = first
    lost = 0
    if spacing < FRAME_CYCLES:
        # a move this large also takes every later verdict out of the window
        scenario.skipped.add(first)
        scenario.unlinked.update(range(first, len(scenario.events)))
        first_sent = first + 1
        lost = 1

    # the interval before the first moved frame differs, and the cadence holds after it
    moved_start = period_start_ps(first_sent + FRAME_RELEASE_PERIODS) - move * CLK120_PS
    scenario.phase_moves.append((moved_start - 0.4 * EVENT_PS, moved_start + 0.6 * EVENT_PS))
    read_register(scenario, period_start_ps(frame_of(LOST_READ_EVENT)) + 30 * CLK120_PS,
                  FRAMES_LOST_ADDRESS, lost, "FRAMES_LOST", "frames_lost")
    scenario.position_tolerance_ps = 10.0
    scenario.notes.append(f"RESYNC_OFFSET {offset}, RESYNC decoded at phase {phase} of world "
                          f"event {MOVE_EVENT}, event 0 is world event "
                          f"{first - frame_of(0)} released {spacing} cycles after the release "
                          f"before it, links {late_cycles} cycles late")
    return scenario


# ---- Close releases after a RESYNC -----------------------------------------------
# A RESYNC decoded on phase d with RESYNC_OFFSET k releases event 0 73 + d - k
# cycles after the release before it. The three events released before the
# RESYNC carry vertices and a MET sum and are compared word for word. Commands
# decode on phases 2 modulo 3 after the settling RESYNCs, so a decode on phase 0
# first takes a RESYNC with offset 1 on phase 71, which moves the phase one
# cycle ahead and releases its own event 0 after 71 cycles. Link verdicts are
# placed at least a cycle inside the acceptance window on the phases that reach
# it and two cycles outside it on the others, whichever way the moves fall.
# On the board RTL a link without offset has its verdict on phase 67, two
# cycles before the middle that RX_LATENCY_CYCLES aims at, and a shift of a
# fraction of a cycle can move it by one cycle either way.
CLOSE_EVENT     = 12
CLOSE_FIRST     = 5
CLOSE_LINK_SIZE = (6, 16)
CLOSE_DRAWS     = 50
SENT_SPACING    = 44
TAKEN_SPACING   = 70
VERDICT_PHASE   = 67


def window_margin(phase: int, inside: bool) -> int:
    """Cycles by which a verdict phase lies inside or outside the acceptance window."""
    if WINDOW_FIRST <= phase <= WINDOW_LAST:
        return min(phase - WINDOW_FIRST, WINDOW_LAST - phase) if inside else -1
    if inside:
        return -1
    return min(WINDOW_FIRST - phase, phase + PERIOD_CYCLES - WINDOW_LAST) - 1


def vertex_event(rng, number: int) -> list[list[int]]:
    """A generator event of 24 to 64 tracks with one to four decays, drawn again
    until the model gives it a MET sum and a vertex with its tracks."""
    for _ in range(CLOSE_DRAWS):
        size = int(rng.integers(CLOSE_LINK_SIZE[0], CLOSE_LINK_SIZE[1] + 1))
        settings = dataclasses.replace(generator.SUSTAINED, tracks_per_link=size)
        drawn = generator.generate_event(rng, number, settings)
        per_link = [[track.pack() for track in link] for link in drawn.links]
        if board is None or not content_missing(board.process(board.BoardState(), per_link).words):
            return per_link
    raise ValueError(f"event {number}: no draw gives a MET sum and a vertex")


def close_resync_scenario(name: str, seed: int, phase: int, offset: int) -> Scenario:
    spacing = 73 + phase - offset
    if phase % 3 == 1 or not 2 <= spacing <= PERIOD_CYCLES:
        raise ValueError(f"no RESYNC on phase {phase} with offset {offset} in this layout")
    events = CLOSE_EVENT + 6
    scenario = base_scenario(name, f"RESYNC decoded on phase {phase} with RESYNC_OFFSET "
                             f"{offset}, event 0 released {spacing} cycles after the release "
                             "before it, vertex traffic", seed, events)
    rng = np.random.default_rng(seed)
    for event in range(events):
        scenario.events[frame_of(event)] = vertex_event(rng, event)

    # verdict phase before, between and after the RESYNCs
    ahead = int(phase % 3 == 0)
    best = None
    for late in (0, 1, -1, 2):
        verdict = VERDICT_PHASE + late
        after = (verdict + ahead - spacing) % PERIOD_CYCLES
        linked = WINDOW_FIRST <= after <= WINDOW_LAST
        margin = min(window_margin(verdict, True), window_margin(verdict + ahead, True),
                     window_margin(after, linked))
        if best is None or margin > best[0]:
            best = (margin, late, linked)
    margin, late, linked = best
    if margin < 1:
        raise ValueError("no link placement keeps the verdicts off the window edges")
    for timing in scenario.timing:
        timing.offset_ps = late * CLK120_PS
    open_session(scenario, period_start_ps(frame_of(1)))

    # RESYNC with offset 1 on phase 71, so that commands decode on phase 0
    if ahead:
        write_register(scenario, period_start_ps(frame_of(3)) + 30 * CLK120_PS,
                       RESYNC_OFFSET_ADDRESS, 1, "resync_offset_first")
        first = resync_crossing(CLOSE_FIRST + 1)
        if decode_position(first) != (frame_of(CLOSE_FIRST), PERIOD_CYCLES - 1):
            raise ValueError(f"first RESYNC is decoded at {decode_position(first)}")
        scenario.commands.append((first, CODE_RESYNC))
        scenario.phase_offsets.append((first, 1))
        scenario.spacing[frame_of(CLOSE_FIRST)] = PERIOD_CYCLES - 1
        for frame in range(frame_of(CLOSE_FIRST + 1), len(scenario.events)):
            scenario.shifts[frame] = 1
        moved_start = period_start_ps(frame_of(CLOSE_FIRST + 1) + FRAME_RELEASE_PERIODS) \
            - CLK120_PS
        scenario.phase_moves.append((moved_start - 0.4 * EVENT_PS, moved_start + 0.6 * EVENT_PS))

    # offset write, then the RESYNC three periods after its answer
    write_register(scenario, period_start_ps(frame_of(CLOSE_EVENT - 4)) + 30 * CLK120_PS,
                   RESYNC_OFFSET_ADDRESS, offset, "resync_offset")
    nominal = resync_crossing(CLOSE_EVENT + 1) - (PERIOD_CYCLES - 1 - phase) // 3
    crossing = next((candidate for candidate in range(nominal - 2, nominal + 3)
                     if decode_position(candidate, scenario) == (frame_of(CLOSE_EVENT), phase)),
                    None)
    if crossing is None:
        raise ValueError(f"no crossing decodes a RESYNC on phase {phase}")
    scenario.commands.append((crossing, CODE_RESYNC))

    # Event 0 takes link frame CLOSE_EVENT when its verdict falls before the
    # wrap that ends event 0, and event 1 takes it otherwise
    resync = frame_of(CLOSE_EVENT)
    frameless = linked and VERDICT_PHASE + late + ahead >= spacing
    if frameless:
        scenario.frameless_zero.add(crossing)
    move = ahead - spacing + (0 if frameless else PERIOD_CYCLES)
    for frame in range(resync, len(scenario.events)):
        scenario.shifts[frame] = move
    if not linked:
        scenario.unlinked.update(range(resync, len(scenario.events)))
    if not frameless and spacing < TAKEN_SPACING:
        scenario.untaken.add(resync)
        if spacing < SENT_SPACING:
            scenario.skipped.add(resync)
    first_sent = resync + int(resync in scenario.skipped)
    taken_after = spacing if spacing >= TAKEN_SPACING else spacing + PERIOD_CYCLES
    if taken_after != PERIOD_CYCLES:
        scenario.spacing[resync - 1] = taken_after
    moved_start = period_start_ps(first_sent + FRAME_RELEASE_PERIODS) - move * CLK120_PS
    scenario.phase_moves.append((moved_start - 0.4 * EVENT_PS, moved_start + 0.6 * EVENT_PS))
    scenario.content.update(range(resync - 3, resync))

    lost = int(spacing < TAKEN_SPACING)
    read_register(scenario, period_start_ps(frame_of(CLOSE_EVENT + 8)) + 30 * CLK120_PS,
                  FRAMES_LOST_ADDRESS, lost, "FRAMES_LOST", "frames_lost")
    scenario.position_tolerance_ps = 10.0
    zero = "no link frame" if frameless else ("not sent" if spacing < SENT_SPACING else
                                             "header only" if spacing < TAKEN_SPACING else "taken")
    scenario.notes.append(f"links {late} cycles late, verdicts {'inside' if linked else 'outside'}"
                          f" the windows after the RESYNC, event 0 {zero}, FRAMES_LOST {lost}")
    return scenario


CLOSE_CASES = {f"resync_close_phase{phase}_{offset}": (phase, offset)
               for phase, offset in ((0, 70), (0, 71), (2, 70), (2, 71), (20, 71))}
SPACING_CASES = {f"resync_spacing_phase{phase}_{spacing:02d}": (phase, 73 + phase - spacing)
                 for phase in (0, 2) for spacing in range(2 + phase, PERIOD_CYCLES + 1)}


def case_selftest_settings(short: bool) -> Scenario:
    events = 10
    scenario = base_scenario("selftest_settings", "ENGINE_SETTINGS writes replayed by the "
                             "stand-in, to check the testbench", 902, events)
    # the stand-in needs no settling RESYNC, and a short warm-up puts it before time zero
    scenario.commands = [command for command in scenario.commands if command[0] >= 0]
    rng = random.Random(scenario.seed)
    for event in range(events):
        fill_event(scenario, event, settings_event(rng))
    scenario.setting_values = list(SETTING_VALUES)
    open_session(scenario, period_start_ps(frame_of(0)) + 10 * CLK120_PS)
    for number, (event, phase) in enumerate(((3, 30), (6, 45))):
        label = f"engine_settings_{number}"
        write_register(scenario, period_start_ps(frame_of(event)) + phase * CLK120_PS,
                       ENGINE_SETTINGS_ADDRESS, SETTING_VALUES[1 - number], label)
        scenario.setting_writes.append((label, number, 1 - number))
    read_register(scenario, period_start_ps(frame_of(8)) + 20 * CLK120_PS, FRAMES_LOST_ADDRESS,
                  0, "FRAMES_LOST", "frames_lost")
    scenario.wrong_read = True
    # the stand-in sends each frame a period ahead of the board, so the frame of
    # event 0 ends before the comparison starts
    scenario.optional.add(frame_of(0))
    scenario.wrong_value = 0x000D_002E
    scenario.wrong_frame = frame_of(1)
    scenario.position_tolerance_ps = 10.0
    return scenario


def case_long(short: bool) -> Scenario:
    """The model generator's stress mode: 80 tracks, at least 32 candidates."""
    events = 300
    scenario = base_scenario("long_run", "80 tracks an event with 32 candidates, events back "
                             "to back", 801, events)
    for event, generated in enumerate(generator.generate(scenario.seed, events, generator.STRESS)):
        fill_event(scenario, event, [[track.pack() for track in link] for link in generated.links])
    return scenario


CASES = {
    "smoke":                  lambda short: case_smoke(short),
    "latency_link0_early":    lambda short: case_latency("latency_link0_early", "link0", "early",
                                                         short),
    "latency_link0_late":     lambda short: case_latency("latency_link0_late", "link0", "late",
                                                         short),
    "latency_balanced_early": lambda short: case_latency("latency_balanced_early", "balanced",
                                                         "early", short),
    "latency_balanced_late":  lambda short: case_latency("latency_balanced_late", "balanced",
                                                         "late", short),
    "latency_spread":         lambda short: case_latency("latency_spread", "link0", "spread",
                                                         short),
    "grid_one_bin":           lambda short: case_grid("grid_one_bin", "one_bin", short),
    "grid_beamline":          lambda short: case_grid("grid_beamline", "beamline", short),
    "grid_one_bank":          lambda short: case_grid("grid_one_bank", "one_bank", short),
    "grid_back_to_back":      lambda short: case_grid("grid_back_to_back", "back_to_back", short),
    "release_back_to_back":   lambda short: case_release(short),
    "reset_clk120":           lambda short: case_reset("clk120", short),
    "reset_clk80":            lambda short: case_reset("clk80", short),
    "orbit_resync":           lambda short: case_orbit(short),
    "fault_crc":              lambda short: case_fault("crc", short),
    "fault_align":            lambda short: case_fault("align", short),
    "fault_clock":            lambda short: case_fault("clock", short),
    "fault_event_number":     lambda short: case_fault("event_number", short),
    "long_run":               lambda short: case_long(short),
    "settings_mid_event":     lambda short: case_settings(short),
    "resync_move_p1":         lambda short: case_resync_move("p1", short),
    "resync_move_p2":         lambda short: case_resync_move("p2", short),
    "resync_move_m1":         lambda short: case_resync_move("m1", short),
    "resync_move_m2":         lambda short: case_resync_move("m2", short),
    "resync_move_large":      lambda short: case_resync_move("large", short),
    "resync_wrap_p1":         lambda short: case_resync_wrap("p1", short),
    "resync_wrap_p2":         lambda short: case_resync_wrap("p2", short),
    "resync_wrap_m1":         lambda short: case_resync_wrap("m1", short),
    "resync_wrap_m2":         lambda short: case_resync_wrap("m2", short),
    "resync_wrap_large":      lambda short: case_resync_wrap("large", short),
    **{name: (lambda short, name=name, seed=seed: close_resync_scenario(
        name, seed, *CLOSE_CASES[name])) for seed, name in enumerate(CLOSE_CASES, 1201)},
    **{name: (lambda short, name=name, seed=seed: close_resync_scenario(
        name, seed, *SPACING_CASES[name])) for seed, name in enumerate(SPACING_CASES, 1301)},
    "selftest":               lambda short: case_selftest(short),
    "selftest_settings":      lambda short: case_selftest_settings(short),
}

SHORT_SET = ["smoke", "latency_link0_early", "grid_one_bin", "release_back_to_back",
             "reset_clk80", "orbit_resync", "fault_crc", "settings_mid_event"] + \
            [f"resync_{kind}_{move}" for kind in ("move", "wrap")
             for move in ("p1", "p2", "m1", "m2", "large")] + list(CLOSE_CASES)
LONG_SET = [name for name in CASES if not name.startswith("selftest")]


def apply_timing(resync_offset: int, rx_latency: float, warmup: int | None) -> None:
    global RESYNC_OFFSET, RX_LATENCY_CYCLES, PHASE_ZERO_PS, WARMUP_EVENTS
    if warmup is not None:
        WARMUP_EVENTS = warmup
    RESYNC_OFFSET = resync_offset
    RX_LATENCY_CYCLES = rx_latency
    PHASE_ZERO_PS = load_ps(resync_crossing(0)) - RESYNC_OFFSET * CLK120_PS


def main() -> int:
    parser = argparse.ArgumentParser(description="Cases of the top-level testbench")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--cases", default="short",
                        help="comma-separated case names, 'short' or 'all'")
    parser.add_argument("--long", action="store_true", help="full-length versions")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--resync-offset", type=int, default=RESYNC_OFFSET,
                        help="RESYNC_OFFSET in force (assumed reset value 0)")
    parser.add_argument("--rx-latency", type=float, default=RX_LATENCY_CYCLES,
                        help="clk120 cycles from a trailer at the pins to its verdict")
    parser.add_argument("--warmup-events", type=int,
                        help="events before the first RESYNC (default covers the power-up hold)")
    arguments = parser.parse_args()
    apply_timing(arguments.resync_offset, arguments.rx_latency, arguments.warmup_events)

    if arguments.list:
        print("\n".join(CASES))
        return 0
    if arguments.out is None:
        parser.error("--out is required")
    names = {"short": SHORT_SET, "all": LONG_SET}.get(arguments.cases,
                                                      arguments.cases.split(","))
    status = 0
    for name in names:
        if name not in CASES:
            print(f"gen_top_cases: unknown case {name}", file=sys.stderr)
            return 2
        command = f"--cases {name}" + (" --long" if arguments.long else "") \
            + f" --resync-offset {RESYNC_OFFSET} --rx-latency {RX_LATENCY_CYCLES}" \
            + f" --warmup-events {WARMUP_EVENTS}"
        try:
            scenario = CASES[name](not arguments.long)
            summary = write_case(scenario, arguments.out / name, command)
        except ValueError as error:
            print(f"gen_top_cases: {name}: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{name}: {summary['frames']} frames a link, {summary['expected']} expected frames "
              f"({summary['variants']} variants, {summary['pending']} pending)")
    return status


if __name__ == "__main__":
    sys.exit(main())
