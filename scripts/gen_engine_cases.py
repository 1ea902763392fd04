#!/usr/bin/env python3
# ============================================================================
# gen_engine_cases.py  Pair engine test cases from the model
# ============================================================================

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from l1vtx import decoder, engine                           # noqa: E402
from l1vtx.records import Candidate, saturate               # noqa: E402
from l1vtx.tracks import quantize, curvature_of, Track      # noqa: E402

CASE_DIR = ROOT / "tests" / "cases" / "pair_engine"
SEED     = 20261221

# ---- Case kinds ------------------------------------------------------------------
KINDS = {
    "random_raw":     1,
    "random_vertex":  2,
    "parallel":       3,
    "bin_edge":       4,
    "grid_edge":      5,
    "z_window":       6,
    "saturation":     7,
    "kappa_max":      8,
    "point_ladder":   9,
    "opposite":       10,
}

# ---- Layouts ---------------------------------------------------------------------
# Each list runs from the most significant field down, as the testbench structs do.
MATH_LAYOUT = [
    ("kind", 8), ("min_dphi", 11), ("z_window", 8), ("cand_i", 144), ("cand_j", 144),
    ("vote", 1), ("outside", 1), ("column", 7), ("gridrow", 7), ("quality", 8), ("z", 11),
    ("dphi", 13), ("negative", 1), ("within", 12), ("swap", 1), ("fold", 12), ("half", 11),
    ("csc", 17), ("csc_half", 17), ("sec_half", 17), ("angle_ok", 1), ("difference", 12),
    ("total", 12), ("narrow", 1), ("p_full", 23), ("q_full", 27), ("p", 10), ("q", 10), ("r", 10),
    ("r2", 17),
    ("bend_i", 13), ("bend_j", 13), ("dprime_i", 16), ("dprime_j", 16),
    ("big_d_i", 18), ("big_d_j", 18), ("x", 18), ("y", 18), ("inside", 1),
    ("z_i", 19), ("z_j", 19), ("dz", 20), ("z_ok", 1),
    ("px_sum", 13), ("py_sum", 13), ("cross", 32), ("p2", 24), ("pmag", 12), ("away", 1),
    ("point", 3), ("z_score", 5), ("pad", 1),
]

STREAM_LAYOUT = [
    ("min_dphi", 11), ("z_window", 8), ("reset", 1),
    ("cand_we", 1), ("cand_addr", 6), ("cand_data", 144),
    ("row_issue", 1), ("pair_valid", 1), ("pair_i", 5), ("pair_j", 5), ("pair_table", 1),
    ("pair_row", 6), ("pair_event", 2),
    ("vote_valid", 1), ("vote_outside", 1), ("column", 7), ("gridrow", 7), ("quality", 8),
    ("z", 11), ("track_i", 7), ("track_j", 7), ("pad", 3),
]


def pack(layout, values):
    word = 0
    for name, width in layout:
        value = values.get(name, 0)
        word = (word << width) | (int(value) & ((1 << width) - 1))
    return word


def layout_width(layout):
    return sum(width for _, width in layout)


# ---- Candidate records -----------------------------------------------------------
# Track words go through the decoder model with its cuts opened, so that every
# track becomes a candidate record. Raw records cover every field value.
OPEN_CUTS = decoder.DecoderSettings(cand_quality_min=0, cand_kappa_max=8192, cand_d0_min=0)


def record_from_track(track: Track, link: int, slot: int) -> int:
    return decoder.decode(track.pack(), link, slot, OPEN_CUTS).candidate


def raw_record(rng: random.Random) -> int:
    return rng.getrandbits(144)


def track_through(vx, vy, vz, direction, pt, charge, tanl):
    """Track word of a helix passing through (vx, vy, vz) with the given direction there."""
    curvature = curvature_of(pt, charge)
    radius = 1.0 / curvature
    normal = (-math.sin(direction), math.cos(direction))
    cx, cy = vx + normal[0] * radius, vy + normal[1] * radius
    distance = math.hypot(cx, cy)
    if radius > 0:
        d0 = distance - radius
        nx, ny = cx / distance, cy / distance
    else:
        d0 = -distance - radius
        nx, ny = -cx / distance, -cy / distance
    phi0 = math.atan2(-nx, ny)
    turn = (direction - phi0 + math.pi) % (2 * math.pi) - math.pi
    path = turn / curvature
    z0 = vz - path * tanl
    return quantize(curvature, phi0 % (2 * math.pi), tanl, z0, d0)


def vertex_pair(rng, vx, vy, vz, opening=None, pt_range=(2.0, 20.0)):
    direction = math.atan2(vy, vx) + rng.uniform(-0.8, 0.8)
    opening = opening if opening is not None else rng.choice((-1, 1)) * rng.uniform(0.05, 1.4)
    records = []
    for k, angle in enumerate((direction - opening / 2, direction + opening / 2)):
        pt = rng.uniform(*pt_range)
        charge = rng.choice((-1, 1))
        tanl = rng.uniform(-1.5, 1.5)
        track = track_through(vx, vy, vz, angle, pt, charge, tanl)
        records.append(record_from_track(track, rng.randrange(4), rng.randrange(20)))
    return records


# ---- Math cases ------------------------------------------------------------------
def math_case(kind, cand_i, cand_j, settings=engine.DEFAULT):
    result = engine.intersect(cand_i, cand_j, settings)
    values = dict(vars(result))
    values.update(kind=KINDS[kind], min_dphi=settings.min_dphi, z_window=settings.z_window,
                  cand_i=cand_i, cand_j=cand_j)
    values["z_ok"] = result.z_ok
    values["z_score"] = result.z_score
    return values, result


def with_field(record: int, **changes) -> int:
    return Candidate.unpack(record)._replace(**changes).pack()


def random_vertex_cases(rng, count):
    cases = []
    while len(cases) < count:
        vx, vy = rng.uniform(-70, 70), rng.uniform(-70, 70)
        vz = rng.uniform(-150, 150)
        cand_i, cand_j = vertex_pair(rng, vx, vy, vz)
        if rng.random() < 0.5:
            cand_i, cand_j = cand_j, cand_i
        cases.append(math_case("random_vertex", cand_i, cand_j)[0])
    return cases


def parallel_cases(rng):
    cases = []
    base_phi = [0, 2047, 4096, 6000, 8191]
    for settings in (engine.DEFAULT, engine.EngineSettings(min_dphi=1), engine.EngineSettings(min_dphi=2047)):
        edge = settings.min_dphi
        for phi in base_phi:
            for fold in (0, 1, edge - 1, edge, edge + 1, 1023, 1024, 1025, 2047, 2048):
                for turn in (fold, -fold, 4096 - fold, 4096 + fold):
                    cand_i, cand_j = vertex_pair(rng, rng.uniform(-40, 40), rng.uniform(-40, 40), 0.0)
                    cand_i = with_field(cand_i, phi=phi)
                    cand_j = with_field(cand_j, phi=(phi + turn) % 8192)
                    cases.append(math_case("parallel", cand_i, cand_j, settings)[0])
    return cases


def search_cases(rng, kind, accept, count, tries, make):
    cases = []
    for _ in range(tries):
        cand_i, cand_j = make()
        values, result = math_case(kind, cand_i, cand_j)
        if accept(result):
            cases.append(values)
            if len(cases) >= count:
                break
    return cases


def bin_edge_cases(rng):
    def make():
        vx = rng.randrange(-63, 64) + rng.choice((0.0, 0.004, -0.004))
        vy = rng.randrange(-63, 64) + rng.choice((0.0, 0.004, -0.004))
        cand_i, cand_j = vertex_pair(rng, vx, vy, 0.0, pt_range=(5.0, 50.0))
        return with_field(cand_i, d0=saturate(Candidate.unpack(cand_i).d0 + rng.randrange(-2, 3), 11)), cand_j

    def accept(result):
        return result.angle_ok and (result.x % 256 in (0, 1, 255) or result.y % 256 in (0, 1, 255))

    return search_cases(rng, "bin_edge", accept, 300, 60000, make)


def grid_edge_cases(rng):
    targets = {-16385, -16384, -16383, 16382, 16383, 16384}

    def make():
        side = rng.choice((-64.0, 64.0))
        along = rng.uniform(-66, 66)
        vx, vy = (side + rng.uniform(-0.05, 0.05), along) if rng.random() < 0.5 else (along, side + rng.uniform(-0.05, 0.05))
        return vertex_pair(rng, vx, vy, 0.0, pt_range=(5.0, 50.0))

    def accept(result):
        return result.angle_ok and (result.x in targets or result.y in targets)

    return search_cases(rng, "grid_edge", accept, 200, 200000, make)


def z_window_cases(rng):
    cases = []
    while len(cases) < 300:
        cand_i, cand_j = vertex_pair(rng, rng.uniform(-50, 50), rng.uniform(-50, 50), rng.uniform(-100, 100))
        shift = rng.randrange(-40, 41)
        cand_j = with_field(cand_j, z0=saturate(Candidate.unpack(cand_j).z0 + shift, 11))
        result = engine.intersect(cand_i, cand_j)
        if not (result.angle_ok and result.inside):
            continue
        magnitude = abs(result.dz)
        for window in {magnitude // 4 - 1, magnitude // 4, magnitude // 4 + 1, (magnitude + 3) // 4}:
            if 0 <= window <= 255:
                settings = engine.EngineSettings(z_window=window)
                cases.append(math_case("z_window", cand_i, cand_j, settings)[0])
    return cases


def saturation_cases(rng):
    cases = []
    extremes = (-2048, -2047, 2047, 2046, 0)
    for px_i in extremes:
        for px_j in extremes:
            for py_i in (-2048, 2047, 0):
                for py_j in (-2048, 2047, 0):
                    cand_i, cand_j = vertex_pair(rng, rng.uniform(-50, 50), rng.uniform(-50, 50), 0.0)
                    cand_i = with_field(cand_i, px=px_i, py=py_i)
                    cand_j = with_field(cand_j, px=px_j, py=py_j)
                    cases.append(math_case("saturation", cand_i, cand_j)[0])
    for _ in range(200):
        cand_i = raw_record(rng)
        cand_j = raw_record(rng)
        cand_i = with_field(cand_i, d0=rng.choice((-1024, 1023)), e=rng.choice((-2048, 2047)),
                            cosphi=rng.choice((-4096, 4095)), sinphi=rng.choice((-4096, 4095)))
        cand_j = with_field(cand_j, d0=rng.choice((-1024, 1023)), e=rng.choice((-2048, 2047)),
                            a=rng.choice((-4096, 4095)), b=rng.choice((-4096, 4095)),
                            z0=rng.choice((-1024, 1023)))
        cases.append(math_case("saturation", cand_i, cand_j)[0])
    return cases


def kappa_cases(rng):
    cases = []
    for _ in range(300):
        cand_i, cand_j = vertex_pair(rng, rng.uniform(-60, 60), rng.uniform(-60, 60), 0.0)
        cand_i = with_field(cand_i, kappa=rng.choice((-8192, 8191)))
        if rng.random() < 0.5:
            cand_j = with_field(cand_j, kappa=rng.choice((-8192, 8191)))
        if rng.random() < 0.3:
            cand_i = with_field(cand_i, d0=rng.choice((-1024, 1023)))
            cand_j = with_field(cand_j, d0=rng.choice((-1024, 1023)))
        cases.append(math_case("kappa_max", cand_i, cand_j)[0])
    return cases


def point_cases(rng):
    found = {}
    for _ in range(40000):
        cand_i, cand_j = vertex_pair(rng, rng.uniform(-60, 60), rng.uniform(-60, 60), 0.0)
        result = engine.intersect(cand_i, cand_j)
        if not result.vote:
            continue
        key = (result.point, result.away)
        found.setdefault(key, [])
        if len(found[key]) < 20:
            found[key].append(math_case("point_ladder", cand_i, cand_j)[0])
    return [case for group in found.values() for case in group]


def opposite_cases(rng):
    cases = []
    for _ in range(200):
        cand_i, cand_j = vertex_pair(rng, rng.uniform(-60, 60), rng.uniform(-60, 60), 0.0,
                                     opening=rng.choice((-1, 1)) * rng.uniform(2.0, 3.1))
        cases.append(math_case("opposite", cand_i, cand_j)[0])
    return cases


def math_cases(rng, random_count):
    cases = []
    cases += parallel_cases(rng)
    cases += bin_edge_cases(rng)
    cases += grid_edge_cases(rng)
    cases += z_window_cases(rng)
    cases += saturation_cases(rng)
    cases += kappa_cases(rng)
    cases += point_cases(rng)
    cases += opposite_cases(rng)
    cases += random_vertex_cases(rng, random_count)
    cases += [math_case("random_raw", raw_record(rng), raw_record(rng))[0] for _ in range(random_count)]
    return cases


# ---- Engine stream ---------------------------------------------------------------
def pair_of(number):
    j = int((1 + math.isqrt(1 + 8 * number)) // 2)
    while j * (j - 1) // 2 > number:
        j -= 1
    while (j + 1) * j // 2 <= number:
        j += 1
    return number - j * (j - 1) // 2, j


def event_records(rng, count):
    """Tracks from a few common vertices, so that many pairs of an event vote, and raw records."""
    records = []
    while len(records) < count:
        if rng.random() < 0.15:
            records.append(raw_record(rng))
            continue
        vx, vy, vz = rng.uniform(-60, 60), rng.uniform(-60, 60), rng.uniform(-100, 100)
        heading = math.atan2(vy, vx)
        for _ in range(rng.randrange(4, 13)):
            direction = heading + rng.uniform(-1.2, 1.2)
            track = track_through(vx, vy, vz, direction, rng.uniform(2.0, 30.0),
                                  rng.choice((-1, 1)), rng.uniform(-1.5, 1.5))
            records.append(record_from_track(track, rng.randrange(4), rng.randrange(20)))
    rng.shuffle(records)
    return records[:count]


# Events of the stream alternate between two settings. An engine takes MIN_DPHI
# from its port 4 cycles and Z_WINDOW 25 cycles after a row (Pair Engine
# Implementation), so each event's values are presented from those cycles after
# its row 0, as the top level does.
STREAM_SETTINGS = (engine.EngineSettings(min_dphi=41, z_window=4),
                   engine.EngineSettings(min_dphi=400, z_window=40))
SWITCH_CYCLES   = (4, 25)


def votes_with(cand_i, cand_j, settings):
    return engine.intersect(cand_i, cand_j, settings).vote


def marker_pair(rng, settings, other):
    """A pair that votes with settings and loses its vote when one field is taken
    from other, so a row that meets the other event's value shows it."""
    mixed = (engine.EngineSettings(other.min_dphi, settings.z_window),
             engine.EngineSettings(settings.min_dphi, other.z_window))
    for _ in range(20000):
        cand_i, cand_j = vertex_pair(rng, rng.uniform(-50, 50), rng.uniform(-50, 50),
                                     rng.uniform(-100, 100))
        shift = rng.randrange(-12, 13)
        cand_j = with_field(cand_j, z0=saturate(Candidate.unpack(cand_j).z0 + shift, 11))
        if votes_with(cand_i, cand_j, settings) and not all(votes_with(cand_i, cand_j, each)
                                                            for each in mixed):
            return cand_i, cand_j
    raise RuntimeError("no marker pair found for the engine stream")


def engine_stream(rng, events, switch=SWITCH_CYCLES):
    """Cycle-by-cycle stimulus of one engine, with the vote expected for each row.

    Row 0 of each event and row 61 of a full one hold a marker pair. Events 1
    and 2 of every four are full and followed at once by the next, so that their
    last row and the next event's row 0 are one cycle apart.
    """
    plan = []
    for number in range(events):
        kept = rng.choice((32, 32, 31, 24, 17, 8, 3, 2, 1, 0))
        gap = rng.randrange(0, 9)
        if number % 4 in (1, 2):
            kept, gap = 32, 0
        settings = STREAM_SETTINGS[number % 2]
        other = STREAM_SETTINGS[1 - number % 2]
        lane = rng.randrange(8)
        records = event_records(rng, 32)
        for row in (0, 61):
            i, j = pair_of(8 * row + lane)
            if j < kept:
                records[i], records[j] = marker_pair(rng, settings, other)
        plan.append((number, kept, lane, records, gap, settings))

    cycles = {}
    changes = []

    def line(cycle):
        return cycles.setdefault(cycle, {})

    # Rows offered during reset must be ignored
    for cycle in range(4):
        line(cycle).update(reset=1, row_issue=1, pair_valid=1, pair_i=0, pair_j=1)

    issue = 24
    write_free = 8
    for number, kept, lane, records, gap, settings in plan:
        half = number % 2
        rows = []
        for row in range(62):
            i, j = pair_of(8 * row + lane)
            rows.append((row, i, j, j < kept))

        # Latest broadcast that still writes every candidate at least one cycle
        # before the first row that names it, after the previous broadcast
        start = issue
        bounds = [start + row - j - 1 for row, i, j, valid in rows if valid]
        write_start = min(bounds) if bounds else start - 8
        write_start = max(write_start, write_free)
        if bounds and write_start > min(bounds):
            start += write_start - min(bounds)
        write_free = write_start + 32
        for n in range(32):
            entry = line(write_start + n)
            assert "cand_we" not in entry
            entry.update(cand_we=1, cand_addr=(half << 5) | n, cand_data=records[n])

        changes.append((start + switch[0], "min_dphi", settings.min_dphi))
        changes.append((start + switch[1], "z_window", settings.z_window))
        for row, i, j, valid in rows:
            entry = line(start + row)
            entry.update(row_issue=1, pair_valid=int(valid), pair_i=i, pair_j=j,
                         pair_table=half, pair_row=row, pair_event=number % 4)
            if valid:
                result = engine.intersect(records[i], records[j], settings)
                entry.update(vote_outside=int(result.outside))
                if result.vote:
                    entry.update(vote_valid=1, column=result.column, gridrow=result.gridrow,
                                 quality=result.quality, z=result.z,
                                 track_i=Candidate.unpack(records[i]).track,
                                 track_j=Candidate.unpack(records[j]).track)
        issue = start + 62 + gap

    # Settings on the ports, each held from its change to the next
    last = max(max(cycles), max(cycle for cycle, _, _ in changes))
    held = {"min_dphi": engine.DEFAULT.min_dphi, "z_window": engine.DEFAULT.z_window}
    pending = sorted(changes)
    stream = []
    for cycle in range(last + 1):
        while pending and pending[0][0] <= cycle:
            _, name, value = pending.pop(0)
            held[name] = value
        stream.append({**cycles.get(cycle, {}), **held})
    return stream


# ---- Output ----------------------------------------------------------------------
def render(name, layout, entries, description):
    width = layout_width(layout)
    digits = (width + 3) // 4
    fields = ", ".join(f"{field} {size}" for field, size in layout)
    lines = [f"// {name} generated by scripts/gen_engine_cases.py, do not edit",
             f"// {description}",
             f"// {width} bits a line, most significant first: {fields}"]
    lines += [f"{pack(layout, entry):0{digits}x}" for entry in entries]
    return "\n".join(lines) + "\n"


def build(random_count, events, seed, switch=SWITCH_CYCLES):
    rng = random.Random(seed)
    math_text = render("math_cases.hex", MATH_LAYOUT, math_cases(rng, random_count),
                       "one pair a line with its settings and the model's PairResult")
    stream_text = render("engine_stream.hex", STREAM_LAYOUT, engine_stream(rng, events, switch),
                         "one clk120 cycle a line, with the vote expected for the row issued on it")
    return {"math_cases.hex": math_text, "engine_stream.hex": stream_text}


def plant(source: pathlib.Path, target: pathlib.Path) -> None:
    """Copies of the case files with one expected value wrong, for the check of the testbench."""
    target.mkdir(parents=True, exist_ok=True)
    for name, layout, field, select in (
            ("math_cases.hex", MATH_LAYOUT, "x", lambda values: values["angle_ok"]),
            ("engine_stream.hex", STREAM_LAYOUT, "z", lambda values: values["vote_valid"])):
        lines = (source / name).read_text().splitlines()
        width = layout_width(layout)
        low = width - sum(size for _, size in layout[:[n for n, _ in layout].index(field) + 1])
        for number, line in enumerate(lines):
            if line.startswith("//"):
                continue
            word = int(line, 16)
            values, position = {}, width
            for entry, size in layout:
                position -= size
                values[entry] = (word >> position) & ((1 << size) - 1)
            if select(values) and number > len(lines) // 2:
                lines[number] = f"{word ^ (1 << low):0{len(line)}x}"
                break
        (target / name).write_text("\n".join(lines) + "\n")


def main() -> int:
    parser = argparse.ArgumentParser(description="Write the pair engine test cases.")
    parser.add_argument("--out", type=pathlib.Path, default=CASE_DIR)
    parser.add_argument("--random", type=int, default=600, help="random pairs of each kind")
    parser.add_argument("--events", type=int, default=24, help="events in the engine stream")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing")
    parser.add_argument("--plant", type=pathlib.Path,
                        help="write copies of the files in --out with one expected value wrong")
    parser.add_argument("--switch", default=",".join(map(str, SWITCH_CYCLES)),
                        help="cycles after row 0 from which an event's MIN_DPHI and Z_WINDOW "
                             "are presented, MIN,Z")
    args = parser.parse_args()

    if args.plant:
        plant(args.out, args.plant)
        return 0

    switch = tuple(int(cycle) for cycle in args.switch.split(","))
    if len(switch) != 2:
        parser.error("--switch takes two cycles, MIN,Z")
    files = build(args.random, args.events, args.seed, switch)
    stale = []
    for name, text in files.items():
        path = args.out / name
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            args.out.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    if stale:
        print("gen_engine_cases: stale or missing " + ", ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
