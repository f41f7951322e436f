import argparse
import math
import os
import random
import sys
import time

import numpy as np

import beacon
import otranto_model as om

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

LANES = 4
SPACING = 16
FRAME_PERIOD = 2100
DET_FRAMES = 4
THRESHOLD = 0x01000000
CAPTURE = 8
PLL_GAINS = 0x0E08
T0 = 0x5A_0000_0000 + 0x1234_5000
GROUP = DET_FRAMES * FRAME_PERIOD
NOISE = 300
TAIL = 64
READ_DELAY = 3600
READ_WINDOW = 160

WRITE = 0x40
READ = 0x80
CONTROL_ENABLE = 0x3


def snapshot_sample(group):
    return group * GROUP + (DET_FRAMES - 1) * FRAME_PERIOD + 1023


def apply_sample(group):
    return (group + 1) * GROUP


def report_group(sample):
    """group whose snapshot first reports a lane end at sample"""
    return (sample - snapshot_sample(0)) // GROUP + 1


def burst_samples(long_message):
    return beacon.PREAMBLE_SAMPLES + (144 if long_message else 112) * beacon.BIT_SAMPLES


class Emitter:
    def __init__(self, name, start, m, eighths, amplitude, kind="beacon", long_message=True,
                 self_test=False, errors1=0, errors2=0, length=0, uncorrectable1=False,
                 uncorrectable2=False):
        self.name = name
        self.start = start
        self.m = m % 1024
        self.eighths = eighths
        self.amplitude = amplitude
        self.kind = kind
        self.long_message = long_message
        self.self_test = self_test
        self.errors1 = errors1
        self.errors2 = errors2
        self.uncorrectable1 = uncorrectable1
        self.uncorrectable2 = uncorrectable2
        self.length = length

    @property
    def f8(self):
        return (8 * self.m + self.eighths) % 8192

    def describe(self):
        if self.kind == "carrier":
            return "%s carrier bin %d%+g/8 amp %d samples %d..%d" % (
                self.name, self.m, self.eighths, self.amplitude, self.start, self.start + self.length)
        return "%s beacon bin %d%+g/8 amp %d %s %s pdf1 %s pdf2 %s start %d" % (
            self.name, self.m, self.eighths, self.amplitude, "long" if self.long_message else "short",
            "self-test" if self.self_test else "normal",
            "7" if self.uncorrectable1 else self.errors1,
            "7" if self.uncorrectable2 else self.errors2, self.start)


def uncorrectable_positions(rng, code, bits, first, count):
    """error positions (1-based bit numbers) that the bounded-distance decoder flags"""
    word = om.bits_to_int(bits[first - 1:first - 1 + code.length])
    while True:
        positions = sorted(rng.sample(range(max(first, 26), first + code.length), count))
        received = word
        for p in positions:
            received ^= 1 << (code.length - 1 - (p - first))
        if code.decode(received)[1] == 7:
            return positions


def build_signal(n, emitters, seed, noise=NOISE):
    rng = random.Random(seed)
    signal = np.zeros(n, dtype=complex)
    for e in emitters:
        phase = rng.uniform(0, 2 * np.pi)
        frequency = beacon.bin_frequency(e.m if e.m < 512 else e.m - 1024, e.eighths)
        if e.kind == "carrier":
            beacon.add_carrier(signal, e.start, e.length, frequency, e.amplitude, phase)
            continue
        bits = beacon.message_bits(rng, e.long_message, e.self_test)
        e.clean = bits
        positions = []
        if e.uncorrectable1:
            positions += uncorrectable_positions(rng, om.BCH1, bits, 25, 4 + e.errors1)
        elif e.errors1:
            positions += rng.sample(range(26, 107), e.errors1)
        if e.long_message:
            if e.uncorrectable2:
                positions += uncorrectable_positions(rng, om.BCH2, bits, 107, 3 + e.errors2)
            elif e.errors2:
                positions += rng.sample(range(107, 145), e.errors2)
        e.sent = beacon.flip(bits, positions)
        e.positions = sorted(positions)
        beacon.add_beacon(signal, e.start, frequency, e.amplitude, e.sent, phase)
    return beacon.quantize(signal, noise, seed + 1)


def make_model(i, q, cic_fault=None):
    return om.Otranto(i, q, t0=T0, lanes=LANES, frame_period=FRAME_PERIOD, det_frames=DET_FRAMES,
                      threshold=THRESHOLD, capture=CAPTURE, pll_gains=PLL_GAINS, cic_fault=cic_fault)


def setup_entries(frame_period=FRAME_PERIOD, det_frames=DET_FRAMES, threshold=THRESHOLD):
    return [
        (0, WRITE, 0x05, frame_period, 0),
        (0, WRITE, 0x06, det_frames, 0),
        (0, WRITE, 0x07, threshold, 0),
        (0, WRITE, 0x08, CAPTURE, 0),
        (0, WRITE, 0x09, PLL_GAINS, 0),
        (0, WRITE, 0x01, CONTROL_ENABLE, 0),
    ]


class CaseError(Exception):
    pass


def frame_sample(e):
    return e.start + beacon.PREAMBLE_SAMPLES + 24 * beacon.BIT_SAMPLES


def check_bursts(model, emitters, allow_extra=()):
    """every beacon decodes as intended and every assignment belongs to an emitter"""
    problems = []
    bursts = model.bursts()
    used = set()
    for e in emitters:
        if e.kind != "beacon":
            continue
        found = None
        for index, b in enumerate(bursts):
            if "record" not in b:
                continue
            toa = (b["record"][1] >> 24) - T0
            if abs(toa - frame_sample(e)) < 256 and abs(om.bin_distance(b["bin"], e.m)) <= 1:
                found = index
        if found is None:
            problems.append("%s has no record" % e.name)
            continue
        used.add(found)
        b = bursts[found]
        e.burst = b
        want1 = 7 if e.uncorrectable1 else e.errors1
        want2 = (7 if e.uncorrectable2 else e.errors2) if e.long_message else 0
        if b["errors"] != (want1, want2):
            problems.append("%s errors %s, intended %s" % (e.name, b["errors"], (want1, want2)))
        corrected = om.correct_message(b["message"])[0]
        intended = e.clean[24:] if want1 != 7 and want2 != 7 else None
        if intended is not None and corrected != intended:
            problems.append("%s message differs" % e.name)
        if b["message"] != e.sent[24:]:
            problems.append("%s received bits differ from the sent bits" % e.name)
    for index, b in enumerate(bursts):
        if index in used:
            continue
        owner = [e for e in emitters if e.kind == "carrier" and abs(om.bin_distance(b["bin"], e.m)) <= 1]
        if "record" in b:
            problems.append("unexpected record on lane %d bin %d" % (b["lane"], b["bin"]))
        elif not owner and b["bin"] not in allow_extra:
            problems.append("phantom assignment lane %d bin %d at %d" % (b["lane"], b["bin"], b["assigned"]))
    if model.scheduler.notes:
        problems.append("ambiguous scheduler situations: %s" % "; ".join(sorted(set(model.scheduler.notes))))
    return problems


def read_entries(model, reads, window=READ_WINDOW):
    entries = []
    for t, address, mask in reads:
        first = model.probe_values[t][address]
        last = model.probe_values[t + window][address]
        unstable = first ^ last
        if unstable & 1 and address >= 0x20:
            raise CaseError("lane %d busy changes at read %d" % (address - 0x20, t))
        keep = mask & ~unstable
        entries.append((t, READ, address, first & keep, keep))
    return entries


def probe_times(reads, window=READ_WINDOW):
    return [t for t, _, _ in reads] + [t + window for t, _, _ in reads]


def lane_status_mask(model, t, lane):
    value = model.probe_values[t][0x20 + lane]
    if not value & 1:
        return 0x1
    return 0x1FFF000B if value & 8 else 0x1FFF000F


def write_case(name, samples_i, samples_q, entries, records, meta_words, gaps=()):
    folder = os.path.join(ROOT, name)
    os.makedirs(folder, exist_ok=True)
    meta = [len(samples_i), SPACING, (T0 >> 32) & 0xFF, T0 & 0xFFFFFFFF, len(entries), len(records)]
    meta += list(meta_words) + [0] * (10 - len(meta_words))
    with open(os.path.join(folder, "meta.hex"), "w") as f:
        f.write("".join("%08x\n" % (w & 0xFFFFFFFF) for w in meta))
    words = ((samples_i & 0xFFFF) << 16) | (samples_q & 0xFFFF)
    with open(os.path.join(folder, "samples.hex"), "w") as f:
        f.write("\n".join("%08x" % int(w) for w in words) + "\n")
    with open(os.path.join(folder, "ring.hex"), "w") as f:
        for at, command, address, data, mask in entries:
            f.write("%08x%02x%02x%08x%08x\n" % (at, command, address, data & 0xFFFFFFFF, mask & 0xFFFFFFFF))
    with open(os.path.join(folder, "expected.hex"), "w") as f:
        for record in records:
            f.write("".join("%016x\n" % w for w in record))
    if gaps:
        with open(os.path.join(folder, "gaps.hex"), "w") as f:
            f.write("".join("%08x%08x\n" % (at, cycles) for at, cycles in gaps))


def write_twiddle():
    with open(os.path.join(ROOT, "twiddle.hex"), "w") as f:
        f.write("".join("%08x\n" % w for w in om.twiddle_words()))


def summary(name, model, emitters, elapsed, extra=""):
    n = len(model.xr)
    print("== %s: %d samples (%d clk cycles), %d records, %.1f s" % (
        name, n, n * SPACING, len(model.records), elapsed))
    for e in emitters:
        print("   " + e.describe())
    for b in model.bursts():
        line = "   lane %d bin %4d F8 %4d assigned %6d" % (b["lane"], b["bin"], b["F8"], b["assigned"])
        if b["collisions"]:
            line += " collisions %s" % ", ".join(
                "%d ref %d (%s)" % (at, ref, source) for (at, ref), (source, _) in zip(b["collisions"], b["bases"]))
        line += " replays %d" % len(b["replays_at"])
        if "end" in b:
            line += " %s at %d" % (b["end"], b["end_sample"])
        else:
            line += " busy at end of run"
        if "record" in b:
            line += " errors %s toa T0+%d freq %08x" % (b["errors"], (b["record"][1] >> 24) - T0,
                                                       b["record"][0] & 0xFFFFFFFF)
        print(line)
    lines = barred_lines(model)
    print("   most lanes busy: %d, candidates passed over as barred lines (|d| > 1): %s" % (
        max_busy(model), ", ".join("%d by %d" % pair for pair in lines) or "none"))
    if extra:
        print("   " + extra)


def max_busy(model):
    best = 0
    for t in range(0, len(model.xr), 1024):
        count = sum(1 for b in model.bursts() if b["assigned"] <= t < b.get("end_sample", len(model.xr)))
        best = max(best, count)
    return best


def barred_lines(model):
    return [(m, bin_) for search in model.searches for m, bin_ in search["passed"]
            if abs(om.bin_distance(m, bin_)) > 1]


def pending_history(model, m):
    """applies at which bin m is pending, and the collisions of the search that made it pending"""
    held = [s for s in model.searches if (m, "pending") in s["table"]]
    if not held:
        return [], {}
    return [s["apply"] for s in held], held[0]["collisions"]


def all_busy_polls(model, interval=1024):
    bursts = model.bursts()
    polls = []
    for t in range(0, len(model.xr), interval):
        lanes = set(b["lane"] for b in bursts if b["assigned"] <= t < b.get("end_sample", len(model.xr)))
        if len(lanes) == LANES:
            polls.append(t)
    return polls


def last_record(model):
    return max([b["end_sample"] for b in model.bursts() if "record" in b], default=len(model.xr) - TAIL)


def span_of(emitters):
    return max(e.start + burst_samples(e.long_message) for e in emitters if e.kind == "beacon") + GROUP


def simulate(i, q, reads=(), replays=(), cic_fault=None):
    model = make_model(i, q, cic_fault)
    for lane, strobe in replays:
        model.request_replay(lane, strobe)
    model.run(probes=probe_times(reads))
    return model


def run_model(n, emitters, seed, reads=(), replays=()):
    i, q = build_signal(n, emitters, seed)
    return simulate(i, q, reads, replays), i, q


def trimmed_length(emitters, seed):
    """stream length that ends TAIL samples after the last record"""
    model, i, q = run_model(span_of(emitters), emitters, seed)
    return last_record(model) + TAIL, i, q


def group_reads(n, addresses):
    reads = []
    for g in range(1, n // GROUP):
        t = apply_sample(g) + READ_DELAY
        if t + READ_WINDOW < n:
            reads += [(t, address, mask) for address, mask in addresses]
    return reads


# workload

CIC_STUCK_BIT = 8

RECORD_FIELDS = [
    ("lane", 0, 48, 4), ("format", 0, 47, 1), ("self-test", 0, 46, 1), ("locked", 0, 45, 1),
    ("PDF-1 errors", 0, 42, 3), ("PDF-2 errors", 0, 39, 3), ("replays", 0, 36, 3), ("FREQ", 0, 0, 32),
    ("time of arrival", 1, 24, 40), ("message", 1, 0, 24), ("message", 2, 0, 64), ("message", 3, 0, 64),
]


def changed_fields(records, others):
    """record fields that differ between two runs, records paired in the order they end"""
    if len(records) != len(others):
        return ["record count"]
    changed = []
    for record, other in zip(records, others):
        for name, word, low, width in RECORD_FIELDS:
            mask = (1 << width) - 1
            if (record[word] >> low) & mask != (other[word] >> low) & mask and name not in changed:
                changed.append(name)
    return changed


def case_workload():
    long_, short = True, False
    emitters = [
        Emitter("W0", 300, 100, 0, 6000, long_message=long_, errors1=1, uncorrectable2=True),
        Emitter("W1", 700, -150, 4, 6000, long_message=long_, self_test=True, errors1=3, errors2=2),
        Emitter("W2", 8700, 106, 2.25, 6000, long_message=short, self_test=True, errors1=2),
        Emitter("W3", 9100, -142, 4, 5500, long_message=short, uncorrectable1=True),
        Emitter("X0", 30000, 94, 0, 3500, kind="carrier", length=1 << 20),
        Emitter("X1", 52000, -156, 0, 3500, kind="carrier", length=1 << 20),
        Emitter("X2", 20000, 300, 0, 4000, kind="carrier", length=40000),
        Emitter("Y2", 17697, 112, 0, 3500, kind="carrier", length=20000),
        Emitter("Y3", 40000, -135, 0, 3500, kind="carrier", length=20000),
    ]
    n, i, q = trimmed_length(emitters, 11)
    i, q = i[:n], q[:n]
    probe = simulate(i, q)
    lane3 = [b for b in probe.bursts() if b["lane"] == 3 and b["collisions"]]
    problems = []
    writes = []
    if lane3:
        # lane 3's replay is still running when its collision arrives, and the collision's replay
        # meets the next decimated sample
        apply = lane3[0]["collisions"][0][0]
        writes.append((strobe_before(apply), 3, 100))
    else:
        problems.append("no collision on lane 3")
    requests = [(lane, strobe) for strobe, lane, _ in writes]
    model = simulate(i, q, replays=requests)
    problems += check_bursts(model, emitters)
    if max_busy(model) < LANES:
        problems.append("never all lanes busy")
    if not any(b["collisions"] for b in model.bursts()):
        problems.append("no collision")
    polls = all_busy_polls(model)
    concurrent = [e.name for e in emitters if e.kind == "beacon" and hasattr(e, "burst")
                  and any(e.burst["assigned"] <= t < e.burst["end_sample"] for t in polls)]
    if len(concurrent) < LANES:
        problems.append("only %d bursts decode while every lane is busy" % len(concurrent))
    waiting = [e.name for e in emitters if e.kind == "carrier" and pending_history(model, e.m)[1]]
    if not waiting:
        problems.append("no carrier collides while every lane is busy")
    lanes_replayed = sorted(set(lane for _, _, lane, _ in replay_events(model, writes)))
    if lanes_replayed != list(range(LANES)):
        problems.append("replays on lanes %s only" % lanes_replayed)
    early = [b for b in model.bursts() if b["lane"] == 2 and b["collisions"]
             and b["bases"][0][0] == "scheduler" and b["collisions"][0][1] != b["F8"]]
    if not early:
        problems.append("no collision on lane 2 before bit sync with a reference other than its F8")
    # a stuck comb bit moves a decimated sample by one LSB only near a rounding boundary, and only a
    # move before the frame is found reaches FREQ, so each lane needs such a sample in its burst
    faults = []
    for lane in range(LANES):
        faulty = simulate(i, q, replays=requests, cic_fault=(lane, CIC_STUCK_BIT))
        changed = changed_fields(model.records, faulty.records)
        if not changed:
            problems.append("comb1 bit %d stuck at 0 on lane %d changes no record" % (CIC_STUCK_BIT, lane))
        faults.append("lane %d %s" % (lane, ", ".join(changed) or "none"))
    entries = [(strobe, WRITE, 0x0D, lane, delay) for strobe, lane, delay in writes]
    entries += reacq_reads(model, writes)
    entries.sort(key=lambda entry: entry[0])
    extra = "bursts while every lane is busy: %s, pending with a collision: %s, replays: %s" % (
        ", ".join(concurrent), ", ".join(waiting),
        ", ".join("%d lane %d fill %d" % (at, lane, fill) for at, _, lane, fill in replay_events(model, writes)))
    extra += "\n   records changed by comb1 bit %d stuck at 0: %s" % (CIC_STUCK_BIT, "; ".join(faults))
    return model, i, q, emitters, entries, problems, [15, 0, 1024, 700], extra


def strobe_before(sample):
    """last decimation strobe before a sample"""
    return sample - 1 - ((sample - 1 - 63) % 64)


def replay_events(model, writes=()):
    """every replay as (start in clk cycles from sample 0, sample, lane, fill), in order of start"""
    delays = {(strobe, lane): delay for strobe, lane, delay in writes}
    events = []
    for b in model.bursts():
        end = b.get("end_sample", len(model.xr))
        times = [(at, "collision") for at, _ in b["collisions"]]
        times += [(when, "write") for when, lane, accepted in model.replay_log
                  if accepted and lane == b["lane"] and b["assigned"] <= when < end]
        times.sort()
        busy_until = 0
        for (at, kind), (_, fill) in zip(times, b["replays_at"]):
            start = at * SPACING + (delays.get((at, b["lane"]), 0) + 54 if kind == "write" else 4)
            start = max(start, busy_until)
            busy_until = start + fill + 8
            events.append((start, at, b["lane"], fill))
    return sorted(events)


REACQ_AFTER = 200


def reacq_reads(model, writes=()):
    """REACQ reads after each replay: the longest exactly, the latest where only one replay can be it"""
    events = replay_events(model, writes)
    entries = []
    for index, (start, at, lane, fill) in enumerate(events):
        t = at + REACQ_AFTER
        if index + 1 < len(events) and events[index + 1][0] < (t + READ_WINDOW) * SPACING:
            continue
        done = [(s + f + 8, f + 8) for s, _, _, f in events[:index + 1]]
        longest = max(cycles for _, cycles in done)
        finish, latest = max(done)
        rivals = [cycles for end, cycles in done if end > finish - 120 and cycles != latest]
        mask = 0xFFFF0000 if rivals else 0xFFFFFFFF
        entries.append((t, READ, 0x0C, (longest << 16) | latest, mask))
    return entries


# twiddle

TWIDDLE_PERIOD = 1800
TWIDDLE_FRAMES = 2
TWIDDLE_READ = 1500


def four_squares(n, limit=16384):
    """a, b, c, d with a^2 + b^2 + c^2 + d^2 = n, each at most limit"""
    for a in range(min(limit, math.isqrt(n)), 0, -1):
        rest = n - a * a
        for b in range(min(limit, math.isqrt(rest)), max(-1, math.isqrt(rest) - 64), -1):
            left = rest - b * b
            for c in range(min(limit, math.isqrt(left)), -1, -1):
                d = math.isqrt(left - c * c)
                if d * d == left - c * c and d <= limit:
                    return a, b, c, d
                if 2 * c * c < left:
                    break
    return None


def refinement_group(table, kind, sign, amplitude, other=0):
    """two frames whose accumulated bins 1023, 0 and 1 put 8|D| on a refinement boundary of C"""
    n = np.arange(1024)
    tone = amplitude * np.exp(2j * np.pi * sign * n / 1024) + other * np.exp(-2j * np.pi * sign * n / 1024)
    xr = np.round(tone.real).astype(np.int64)
    xi = np.round(tone.imag).astype(np.int64)
    re, im = om.fft1024(xr, xi, table)
    power = re * re + im * im
    d = abs(int(power[1]) - int(power[1023]))
    if kind == "below 3C":
        # 8|D| is 3C - 1 or 3C - 2 with bit 1 of C set, where a carry lost in 3C shows
        targets = [(8 * d + k) // 3 for k in (1, 2) if (8 * d + k) % 3 == 0 and (8 * d + k) // 3 & 2]
    elif kind == "at 3C":
        targets = [8 * d // 3] if 8 * d % 3 == 0 else []
    else:
        targets = [4 * d]
    for c in targets:
        split = four_squares(c)
        if split is None:
            continue
        first = (xr + split[0], xi + split[1])
        second = (np.full(1024, split[2], dtype=np.int64), np.full(1024, split[3], dtype=np.int64))
        acc = 0
        for frame in (first, second):
            re, im = om.fft1024(*frame, table)
            acc = acc + re * re + im * im
        if int(acc[0]) == c and int(acc[1]) == int(power[1]) and int(acc[1023]) == int(power[1023]):
            return first, second
    return None


def case_twiddle():
    # the tones give the first search, then noise-free frames put bin 0 on the refinement's
    # decision boundaries
    period, frames = TWIDDLE_PERIOD, TWIDDLE_FRAMES
    group = period * frames
    emitters = [
        Emitter("T0", 0, 100, 3, 6000, kind="carrier", length=group),
        Emitter("T1", 0, -300, 4, 5500, kind="carrier", length=group),
    ]
    table = om.twiddle_from_words(om.twiddle_words())
    boundaries = [("below 3C", 1, 2, 3000), ("below 3C", -1, -2, 3100), ("at 3C", 1, 3, 3000),
                  ("at 3C", -1, -3, 3200), ("at 2C", 1, 2, 3000)]
    n = (len(boundaries) + 1) * group + TWIDDLE_READ + READ_WINDOW + 40
    i, q = build_signal(group, emitters, 21)
    i = np.concatenate([i, np.zeros(n - group, dtype=np.int64)])
    q = np.concatenate([q, np.zeros(n - group, dtype=np.int64)])
    problems = []
    for index, (kind, sign, _, amplitude) in enumerate(boundaries):
        found = None
        for a in range(amplitude, amplitude + 100):
            for other in range(0, 400, 40):
                found = refinement_group(table, kind, sign, a, other)
                if found:
                    break
            if found:
                break
        if found is None:
            problems.append("no frames for %s" % kind)
            continue
        for k, (xr, xi) in enumerate(found):
            start = ((index + 1) * frames + k) * period
            i[start:start + 1024] = xr
            q[start:start + 1024] = xi
    reads = []
    for g in range(len(boundaries) + 1):
        t = (g + 1) * group + TWIDDLE_READ
        reads += [(t, 0x0F, 0x7F), (t, 0x10, 0x1FFF), (t, 0x11, 0xFFFFFFFF)]
    model = om.Otranto(i, q, t0=T0, lanes=LANES, frame_period=period, det_frames=frames,
                       threshold=THRESHOLD, capture=CAPTURE, pll_gains=PLL_GAINS)
    model.run(probes=probe_times(reads))
    entries = read_entries(model, reads)
    if entries[0][3] != 2:
        problems.append("candidate count %d" % entries[0][3])
    for index, (kind, _, r, _) in enumerate(boundaries):
        count, peak_bin = entries[3 * index + 3][3], entries[3 * index + 4][3]
        if count != 1 or peak_bin != (r & 7) << 10:
            problems.append("%s gives %d candidates, peak %04x" % (kind, count, peak_bin))
    return model, i, q, emitters, entries, problems, [3]


# bitsync

def case_bitsync():
    emitters = [
        Emitter("C", 1000, 200, 0, 6000, long_message=True),
        Emitter("H", 8700, -260, 4, 5000, long_message=False, self_test=True),
    ]
    probe, i, q = run_model(span_of(emitters), emitters, 31)
    last = apply_sample(report_group(last_record(probe)))
    n = last + READ_DELAY + READ_WINDOW + TAIL
    i, q = i[:n], q[:n]
    reads = group_reads(n, [(0x20 + lane, 0) for lane in range(LANES)] + [(0x0F, 0x7F)])
    model = simulate(i, q, reads)
    reads = [(t, a, lane_status_mask(model, t, a - 0x20) if a >= 0x20 else m) for t, a, m in reads]
    entries = read_entries(model, reads)
    problems = check_bursts(model, emitters)
    if len(model.bursts()) != 2:
        problems.append("%d assignments" % len(model.bursts()))
    if any(b["replays_at"] for b in model.bursts()):
        problems.append("replay in bitsync")
    if not barred_lines(model):
        problems.append("no modulation line of an ended burst reaches a search")
    return model, i, q, emitters, entries, problems, [3]


# collide

def case_collide():
    first = Emitter("A", 1000, 400, 0, 5000, kind="carrier", length=84000)
    probe, _, _ = run_model(100000, [first], 41)
    group = report_group(probe.bursts()[0]["end_sample"])
    assign = apply_sample(group)
    emitters = [first, Emitter("B", snapshot_sample(group) - 5500, 100, 0, 6000, long_message=False, errors1=1)]
    offsets = [(2048, 4), (10240, -4), (29400, 8), (34816, -8)]
    for index, (delay, bins) in enumerate(offsets):
        emitters.append(Emitter("I%d" % (index + 1), assign + delay, 100 + bins, 0, 3500, kind="carrier",
                                length=1 << 20))
    n, i, q = trimmed_length(emitters, 43)
    i, q = i[:n], q[:n]
    reads = group_reads(n, [(0x20 + lane, 0) for lane in range(LANES)])
    model = simulate(i, q, reads)
    reads = [(t, a, lane_status_mask(model, t, a - 0x20)) for t, a, m in reads]
    entries = read_entries(model, reads)
    problems = check_bursts(model, emitters)
    burst = getattr(emitters[1], "burst", None)
    if burst is None or burst["lane"] != 0 or len(burst["collisions"]) != 4:
        problems.append("B is not on lane 0 with four collisions")
    elif sorted(set(source for source, _ in burst["bases"])) != ["loop", "scheduler"]:
        problems.append("B's collisions do not fall both before and after bit sync")
    for e in emitters[2:]:
        held = [b for b in model.bursts() if b["bin"] == e.m]
        if len(held) != 1 or held[0].get("end") not in ("timeout", None):
            problems.append("%s is not assigned once" % e.name)
    last = emitters[-1]
    pending, collisions = pending_history(model, last.m)
    assigned = [b["assigned"] for b in model.bursts() if b["bin"] == last.m]
    freed = [s["apply"] for s in model.searches if s["ends"] and pending and s["apply"] > pending[0]]
    if not pending:
        problems.append("%s never waits as a pending entry" % last.name)
    elif 0 not in collisions or burst is None or burst["collisions"][-1][0] != pending[0]:
        problems.append("%s does not collide with B when it becomes pending" % last.name)
    elif not freed or assigned != [freed[0]] or pending[-1] >= freed[0]:
        problems.append("%s is not assigned when the first lane frees" % last.name)
    extra = "%s pending from %d, assigned at %s" % (last.name, pending[0], assigned) if pending else ""
    return model, i, q, emitters, entries, problems, [3], extra


# late

LATE_SEED = 51
LATE_COLLISIONS = [(900, 6), (1300, -6)]


def case_late(seed=LATE_SEED):
    first, _ = LATE_COLLISIONS[0]
    group = -(-64 * first // GROUP) - 1
    start = apply_sample(group) - 64 * first
    emitters = [Emitter("L", start, 100, 0, 6000, long_message=False, errors1=2)]
    for index, (decimated, bins) in enumerate(LATE_COLLISIONS):
        group = round((start + 64 * decimated) / GROUP) - 1
        emitters.append(Emitter("J%d" % (index + 1), group * GROUP + FRAME_PERIOD // 2, 100 + bins, 0, 3500,
                                kind="carrier", length=1 << 20))
    span = span_of(emitters)
    n, i, q = trimmed_length(emitters, seed)
    i, q = i[:n], q[:n]
    reads = group_reads(n, [(0x02, 0x03FF007F)])
    model = simulate(i, q, reads)
    entries = read_entries(model, reads)
    problems = check_bursts(model, emitters)
    burst = getattr(emitters[0], "burst", None)
    late = None
    if burst is None or len(burst["collisions"]) != 2:
        problems.append("late burst without two collisions")
    else:
        late = [(at - start) // 64 for at, _ in burst["collisions"]]
        clean_i, clean_q = build_signal(span, emitters[:1], seed)
        reference = simulate(clean_i[:n], clean_q[:n]).bursts()[0]
        if reference["record"][1] != burst["record"][1] or reference.get("frame_at") != burst.get("frame_at"):
            problems.append("frame position or time of arrival moved")
    extra = "seed %d, collisions at decimated samples %s after burst start" % (seed, late)
    return model, i, q, emitters, entries, problems, [1], extra


def late_statistics(seeds):
    failed = 0
    for seed in seeds:
        model, _, _, emitters, _, problems, _, extra = case_late(seed)
        burst = getattr(emitters[0], "burst", {})
        state = "ok" if not problems else "FAIL " + "; ".join(problems)
        print("   late seed %d: %s, %s, bit sync at %s, frame at %s" % (
            seed, state, extra, burst.get("bit_sync_at"), burst.get("frame_at")))
        failed += bool(problems)
    print("   late: %d of %d seeds decode correctly" % (len(seeds) - failed, len(seeds)))
    return failed


# replay

def replay_schedule(first_strobe, count):
    writes = []
    for index in range(count):
        strobe = first_strobe + 128 * index
        offset = (index * 389) % 1024
        writes.append((strobe, offset))
    return writes


def replays_for(writes, low_shift, high_shift):
    result = []
    for strobe, offset in writes:
        if offset < 64 and low_shift:
            strobe -= 64
        elif offset > 1024 - 72 - 64 and high_shift:
            strobe += 64
        result.append((0, strobe))
    return result


def case_replay():
    emitters = [Emitter("R", 976, -120, 2, 6000, long_message=True, errors1=1)]
    n, i, q = trimmed_length(emitters, 61)
    i, q = i[:n], q[:n]
    base = simulate(i, q)
    assigned = base.bursts()[0]["assigned"]
    end = base.bursts()[0]["end_sample"]
    first = assigned + ((63 - assigned) % 64) + 64 * 4
    count = (end - 64 * 4 - first) // 128
    writes = replay_schedule(first, count)
    variants = []
    for low, high in ((False, False), (True, False), (False, True), (True, True)):
        variants.append(simulate(i, q, replays=replays_for(writes, low, high)))
    model = variants[0]
    problems = check_bursts(model, emitters)
    records = [v.records for v in variants]
    tolerance = 0
    mask = 0
    for other in records[1:]:
        if len(other) != len(records[0]):
            problems.append("a variant gives another record count")
            continue
        for a, b in zip(records[0], other):
            if a[1:] != b[1:]:
                problems.append("a variant changes words 1 to 3")
            tolerance = max(tolerance, abs(om.signed32((a[0] - b[0]) & om.MASK32)))
            mask |= ((a[0] ^ b[0]) >> 32) & 0xFFFFFFFF
    entries = [(strobe, WRITE, 0x0D, 0, offset) for strobe, offset in writes]
    reference = base.records[0]
    changed = []
    for field, low, high in (("freq", 0, 31), ("replays", 36, 38), ("locked", 45, 45)):
        width = (1 << (high - low + 1)) - 1
        if (reference[0] >> low) & width != (model.records[0][0] >> low) & width:
            changed.append(field)
    if reference[1:] != model.records[0][1:]:
        changed.append("words 1 to 3")
    extra = "no-replay record %s, fields changed by replays: %s, tolerance %d, mask %08x, %d writes" % (
        " ".join("%016x" % w for w in reference), ", ".join(changed) or "none", tolerance, mask, len(writes))
    tolerance = tolerance + 64 if tolerance else 0
    return model, i, q, emitters, entries, problems, [11, 0, 0, 700, tolerance, mask], extra


# disable_cut_frame

CUT_PERIOD = 1024
CUT_POINTS = [300, 850, 150]
CUT_NOISE = 4000
CUT_CANDIDATES = 30
CUT_TAIL = 16
# clk cycles before the first sample after a re-enable, and before a frame's first sample, where
# the frame before it must have been transformed and searched
ENABLE_GAP = 2048
FRAME_GAP = 16400
CONTROL_DISABLE = 0x2

STATUS = 0x02
CAND_COUNT = 0x0F
PEAK_BIN = 0x10
PEAK_POWER = 0x11


def frame_power(xr, xi, table):
    re, im = om.fft1024(xr, xi, table)
    return re * re + im * im


def frame_search(xr, xi, table, threshold):
    return om.search(frame_power(xr, xi, table), threshold)[0]


def case_disable_cut_frame():
    """frames cut by a disable, each followed by a whole frame of new samples"""
    table = om.twiddle_from_words(om.twiddle_words())
    n = sum(CUT_POINTS) + len(CUT_POINTS) * CUT_PERIOD + CUT_TAIL
    i, q = beacon.quantize(np.zeros(n, dtype=complex), CUT_NOISE, 71)
    cuts = []
    gaps = []
    position = 0
    for number, cut in enumerate(CUT_POINTS):
        if number > 0:
            gaps.append((position, FRAME_GAP))
        whole = position + cut
        gaps.append((whole, ENABLE_GAP))
        cuts.append((position, cut, whole))
        position = whole + CUT_PERIOD
    gaps.append((position, FRAME_GAP))

    # the threshold leaves some 30 candidates in the first whole frame
    first = cuts[0][2]
    power = frame_power(i[first:first + 1024], q[first:first + 1024], table)
    peaks = (power > np.roll(power, 1)) & (power >= np.roll(power, -1))
    threshold = int(np.sort(power[peaks])[::-1][CUT_CANDIDATES - 1])

    entries = []
    problems = []
    lines = []
    for number, (start, cut, whole) in enumerate(cuts):
        entries.append((whole - 1, WRITE, 0x01, CONTROL_DISABLE, 0))
        entries.append((whole - 1, WRITE, 0x01, CONTROL_ENABLE, 0))
        expected = frame_search(i[whole:whole + 1024], q[whole:whole + 1024], table, threshold)
        count, peak_bin, peak_power = om.peak_registers(expected)
        if not 8 <= count <= 60:
            problems.append("frame after cut %d has %d candidates" % (number, count))
        # the cut frame completed with new samples, as release 1.2 transforms it
        mixed_i = np.concatenate([i[start:start + cut], i[whole:whole + 1024 - cut]])
        mixed_q = np.concatenate([q[start:start + cut], q[whole:whole + 1024 - cut]])
        wrong = om.peak_registers(frame_search(mixed_i, mixed_q, table, threshold))
        if wrong[1:] == (peak_bin, peak_power):
            problems.append("cut %d: the completed cut frame gives the same peak" % number)
        read_at = whole + CUT_PERIOD
        entries += [
            (read_at, READ, PEAK_BIN, peak_bin, 0x1FFF),
            (read_at, READ, PEAK_POWER, peak_power, 0xFFFFFFFF),
            (read_at, READ, CAND_COUNT, count, 0x7F),
            (read_at, READ, STATUS, 0, om.FFT_LATE),
        ]
        lines.append("cut after %d samples at %d: %d candidates, PEAK_BIN %03x, PEAK_POWER %d; completed cut frame "
                     "%d, %03x, %d" % (cut, start, count, peak_bin, peak_power, wrong[0], wrong[1], wrong[2]))
    entries.sort(key=lambda entry: entry[0])
    setup = setup_entries(CUT_PERIOD, 1, threshold)
    return {"i": i, "q": q, "setup": setup, "entries": entries, "records": [], "gaps": gaps,
            "meta": [3, 0, 0, 0, 0, 0, 0, 0, len(gaps), 0], "problems": problems,
            "lines": ["threshold %d" % threshold] + lines}


# beacon_follows and beacon_lines

BEACON_PERIOD = 2048


def frame_gaps(n, period=BEACON_PERIOD):
    return [(start, FRAME_GAP) for start in range(period, n, period)]


def beacon_run(i, q, threshold):
    model = om.Otranto(i, q, t0=T0, lanes=LANES, frame_period=BEACON_PERIOD, det_frames=1, threshold=threshold,
                       capture=CAPTURE, pll_gains=PLL_GAINS)
    model.run()
    return model


def beacon_case(emitters, i, q, threshold, problems, meta):
    """trims the stream after the last record and checks that the trimmed run gives the same records"""
    model = beacon_run(i, q, threshold)
    problems = problems + check_bursts(model, emitters)
    beacons = [e for e in emitters if e.kind == "beacon"]
    if len(model.records) != len(beacons):
        problems.append("%d records for %d beacons" % (len(model.records), len(beacons)))
    result = {"model": model, "emitters": emitters, "problems": problems, "meta": meta, "lines": [],
              "i": i, "q": q, "records": model.records}
    if problems:
        return result
    n = last_record(model) + TAIL
    trimmed = beacon_run(i[:n], q[:n], threshold)
    if trimmed.records != model.records:
        problems.append("the trimmed stream gives other records")
    gaps = frame_gaps(n)
    result.update(model=trimmed, i=i[:n], q=q[:n], records=trimmed.records, gaps=gaps,
                  setup=setup_entries(BEACON_PERIOD, 1, threshold), entries=[])
    result["meta"] = meta[:8] + [len(gaps), meta[9]]
    return result


FOLLOW_THRESHOLD = 4000000
FOLLOW_DELAY = 400


def case_beacon_follows():
    """beacon B starts a few hundred samples after beacon A's last one, 0.3 bin from it"""
    a = Emitter("A", 1200, 230, 0.8, 5000, long_message=False)
    b = Emitter("B", a.start + burst_samples(False) + FOLLOW_DELAY, 230, 3.2, 5000, long_message=False, errors1=1)
    n = b.start + burst_samples(False) + 3 * BEACON_PERIOD
    i, q = build_signal(n, [a, b], 81)
    return beacon_case([a, b], i, q, FOLLOW_THRESHOLD, [], [3, 0, 0, 0, 0, 0, 0, 0, 0, 0])


LINES_THRESHOLD = 0x00100000
LINES_NOISE = 20
LINES_POLL = 256


def case_beacon_lines():
    """one strong beacon, whose bit-sync lines reach the capture range, takes one lane"""
    e = Emitter("S", 600, 150, 3.2, 9000, long_message=False)
    n = e.start + burst_samples(False) + 3 * BEACON_PERIOD
    i, q = build_signal(n, [e], 91, noise=0)
    rng = np.random.default_rng(92)
    i = np.clip(i + rng.integers(-LINES_NOISE, LINES_NOISE + 1, n), -32768, 32767)
    q = np.clip(q + rng.integers(-LINES_NOISE, LINES_NOISE + 1, n), -32768, 32767)
    probe = beacon_run(i, q, LINES_THRESHOLD)
    problems = []
    lanes_used = sorted(set(b["lane"] for b in probe.bursts()))
    if len(probe.bursts()) != 1 or max_busy(probe) > 1:
        problems.append("%d assignments on lanes %s, at most %d lanes busy" % (
            len(probe.bursts()), lanes_used, max_busy(probe)))
    return beacon_case([e], i, q, LINES_THRESHOLD, problems, [3, 0, LINES_POLL, 0, 0, 0, 0, 0, 0, 1])


# timeout_barred

BARRED_PERIOD = 2048
BARRED_SEARCHES = 4
BARRED_READ = 256
# one carrier for each lane, taken in ascending bin order
BARRED_BINS = (300, 412, 520, 640)
BARRED_STATUS = (((1 << LANES) - 1) << 16) | om.FFT_LATE | om.SCHED_LATE


class RecordEnds(list):
    """end events that all report a record, as a lane whose end kind is stuck at record gives them"""

    def append(self, event):
        super().append(event[:3] + ("record",))


def barred_run(i, q, reads, record_ends=False):
    model = om.Otranto(i, q, t0=T0, lanes=LANES, frame_period=BARRED_PERIOD, det_frames=1, threshold=THRESHOLD,
                       capture=CAPTURE, pll_gains=PLL_GAINS)
    if record_ends:
        model.end_events = RecordEnds()
    model.run(probes=probe_times(reads))
    return model


def case_timeout_barred():
    """unmodulated carriers that every lane takes, times out on and outlasts by several searches"""
    tones = [Emitter("U%d" % lane, 0, m, 0, 6000, kind="carrier", length=1 << 20)
             for lane, m in enumerate(BARRED_BINS)]
    assign = BARRED_PERIOD
    timeout = assign + 63 + (om.TIMEOUT_SAMPLES - 1) * 64
    report = timeout // BARRED_PERIOD + 1
    applies = [(k + 1) * BARRED_PERIOD for k in range(report, report + BARRED_SEARCHES)]
    times = [assign + BARRED_READ] + [apply + BARRED_READ for apply in applies]
    n = times[-1] + READ_WINDOW + TAIL
    i, q = build_signal(n, tones, 101)

    # a lane's status where the model gives it, and the busy bits and late flags of STATUS
    reads = [(t, 0x20 + lane, 0) for t in times for lane in range(LANES)]
    reads += [(t, STATUS, BARRED_STATUS) for t in times]
    model = barred_run(i, q, reads)
    reads = [(t, a, lane_status_mask(model, t, a - 0x20) if a >= 0x20 else m) for t, a, m in reads]
    entries = sorted(read_entries(model, reads), key=lambda entry: entry[0])
    problems = check_bursts(model, tones)
    bursts = sorted((b["lane"], b["assigned"], b.get("end"), b.get("end_sample")) for b in model.bursts())
    if bursts != [(lane, assign, "timeout", timeout) for lane in range(LANES)]:
        problems.append("not one assignment on each lane at %d with a time-out at %d: %s" % (assign, timeout, bursts))
    if timeout % BARRED_PERIOD == 1023:
        problems.append("the time-out falls on a snapshot sample")
    for tone in tones:
        barred = [s["apply"] for s in model.searches if (tone.m, "barred") in s["table"]]
        if barred != applies:
            problems.append("the time-out's entry of bin %d is not held from its report to the end: %s"
                            % (tone.m, barred))
    busy = [t for t, _, address, data, mask in entries if address == STATUS and data & mask]
    if busy != [times[0]]:
        problems.append("a lane busy at reads %s" % busy)

    # the same stream with every end reported as a record
    record = barred_run(i, q, reads, record_ends=True)
    retaken = sorted(b["assigned"] for b in record.bursts() if b["assigned"] != assign)
    differ = [t for t, _, address, data, mask in entries if (record.probe_values[t][address] ^ data) & mask]
    if retaken != [applies[1]] * LANES or not differ:
        problems.append("with record ends the carrier is retaken at %s and reads differ at %s" % (retaken, differ))
    lines = ["time-out at %d, reported by the search applied at %d; reads at %s" % (
        timeout, applies[0], ", ".join(str(t) for t in times)),
        "with record ends: lane retaken at %s, reads differ at %s" % (
        ", ".join(str(t) for t in retaken) or "none", ", ".join(str(t) for t in sorted(set(differ))) or "none")]
    return {"model": model, "emitters": tones, "problems": problems, "lines": lines, "i": i, "q": q,
            "records": [], "gaps": [], "setup": setup_entries(BARRED_PERIOD, 1, THRESHOLD), "entries": entries,
            "meta": [3, 0, 0, 0, 0, 0, 0, 0, 0, 0]}


# disable_cut_group

GROUP_FRAMES = 2
# the first cut frame would be its group's second, the other its group's first
GROUP_FRAMES_CUT = [None, 700, None, 400, None, None]


def group_registers(powers, threshold, cut_rule=None):
    """CAND_COUNT, PEAK_BIN and PEAK_POWER after each whole frame, powers None for a cut frame

    a cut frame leaves the group's count as it was; cut_rule "counted" keeps it in the count instead,
    and "ended" ends the group at the cut without a search
    """
    count = 0
    last = False
    acc = np.zeros(1024, dtype=np.int64)
    registers = (0, 0, 0)
    result = []
    for power in powers:
        count = 1 if last else count + 1
        last = count >= GROUP_FRAMES
        if power is None:
            if cut_rule != "counted":
                count -= 1
            last = cut_rule == "ended"
            continue
        acc = om.usat32(acc + power)
        if last:
            registers = om.peak_registers(om.search(acc, threshold)[0])
            acc = np.zeros(1024, dtype=np.int64)
        result.append(registers)
    return result


def case_disable_cut_group():
    """frames cut by a disable in the middle of a search group, at DET_FRAMES 2"""
    table = om.twiddle_from_words(om.twiddle_words())
    n = sum(cut or CUT_PERIOD for cut in GROUP_FRAMES_CUT) + CUT_TAIL
    i, q = beacon.quantize(np.zeros(n, dtype=complex), CUT_NOISE, 111)
    gaps = []
    entries = []
    powers = []
    reads = []
    position = 0
    follows_whole = False
    for cut in GROUP_FRAMES_CUT:
        if follows_whole:
            gaps.append((position, FRAME_GAP))
        if cut is None:
            powers.append(frame_power(i[position:position + 1024], q[position:position + 1024], table))
            position += CUT_PERIOD
            reads.append(position)
        else:
            powers.append(None)
            position += cut
            entries.append((position - 1, WRITE, 0x01, CONTROL_DISABLE, 0))
            entries.append((position - 1, WRITE, 0x01, CONTROL_ENABLE, 0))
            gaps.append((position, ENABLE_GAP))
        follows_whole = cut is None
    gaps.append((position, FRAME_GAP))

    # the threshold leaves some 30 candidates in the first search
    whole = [p for p in powers if p is not None]
    acc = om.usat32(whole[0] + whole[1])
    peaks = (acc > np.roll(acc, 1)) & (acc >= np.roll(acc, -1))
    threshold = int(np.sort(acc[peaks])[::-1][CUT_CANDIDATES - 1])

    expected = group_registers(powers, threshold)
    problems = []
    searched = [registers for registers in expected if registers[0]]
    if len(set(searched)) != 2 or not all(8 <= registers[0] <= 60 for registers in searched):
        problems.append("searches give %s" % sorted(set(searched)))
    alone = om.peak_registers(om.search(whole[1], threshold)[0])
    if alone == expected[1]:
        problems.append("the frame after the first cut gives the group's peak alone")
    lines = ["threshold %d, reads at %s" % (threshold, ", ".join(str(t) for t in reads))]
    for rule in ("counted", "ended"):
        wrong = group_registers(powers, threshold, rule)
        if wrong == expected:
            problems.append("a cut frame %s gives the same reads" % rule)
        lines.append("cut frame %s: reads differ after whole frames %s" % (
            rule, [index for index, (a, b) in enumerate(zip(expected, wrong)) if a != b]))
    for at, (count, peak_bin, peak_power) in zip(reads, expected):
        entries += [
            (at, READ, PEAK_BIN, peak_bin, 0x1FFF),
            (at, READ, PEAK_POWER, peak_power, 0xFFFFFFFF),
            (at, READ, CAND_COUNT, count, 0x7F),
            (at, READ, STATUS, 0, om.FFT_LATE),
        ]
        lines.append("after sample %d: %d candidates, PEAK_BIN %03x, PEAK_POWER %d" % (
            at, count, peak_bin, peak_power))
    entries.sort(key=lambda entry: entry[0])
    return {"i": i, "q": q, "setup": setup_entries(CUT_PERIOD, GROUP_FRAMES, threshold), "entries": entries,
            "records": [], "gaps": gaps, "meta": [3, 0, 0, 0, 0, 0, 0, 0, len(gaps), 0], "problems": problems,
            "lines": lines}


# beacon_beside

BESIDE_PERIOD = 1088
BESIDE_NOISE = 30
BESIDE_DELAY = 2000
BESIDE_BINS = 19
BESIDE_READ = 256
BESIDE_STATUS = (((1 << LANES) - 1) << 16) | om.FFT_LATE | om.SCHED_LATE
WIDE_LANES = 10
# one factor of 8 from 8 to 23 bins, under which W is taken for a line
RELEASE_13_FACTORS = ((7, 4), (11, 8), (15, 8), (19, 8), (23, 8))


def beside_run(i, q, reads=(), lanes=LANES, factors=None):
    saved = om.LINE_FACTORS
    if factors is not None:
        om.LINE_FACTORS = factors
    try:
        model = om.Otranto(i, q, t0=T0, lanes=lanes, frame_period=BESIDE_PERIOD, det_frames=DET_FRAMES,
                           threshold=THRESHOLD, capture=CAPTURE, pll_gains=PLL_GAINS)
        model.run(probes=probe_times(reads))
    finally:
        om.LINE_FACTORS = saved
    return model


def line_ratio(model, burst, lane_bin):
    """the assigned candidate's power over S[L] of the lane at lane_bin, in the search that assigned it"""
    search = next(s for s in model.searches if s["apply"] == burst["assigned"])
    power = sum(c["C"] for c in search["candidates"] if abs(om.bin_distance(c["m"], lane_bin)) <= om.MASK_REACH)
    own = next(c["C"] for c in search["candidates"] if c["m"] == burst["bin"])
    return own / power if power else None


def case_beacon_beside():
    """a weak beacon 19 bins below a strong one, starting in the strong one's preamble"""
    strong = Emitter("S", 3000, 280, 2, 11000, long_message=False)
    weak = Emitter("W", strong.start + BESIDE_DELAY, strong.m - BESIDE_BINS, 0, 3000, long_message=True)
    emitters = [strong, weak]
    n = weak.start + burst_samples(True) + 3 * DET_FRAMES * BESIDE_PERIOD
    i, q = build_signal(n, emitters, 121, noise=BESIDE_NOISE)
    probe = beside_run(i, q)
    problems = check_bursts(probe, emitters)
    if len(probe.records) != 2:
        problems.append("%d records for 2 beacons" % len(probe.records))
    result = {"model": probe, "emitters": emitters, "problems": problems, "lines": [], "i": i, "q": q}
    if problems:
        return result

    # W's lane and the busy bits, read in W's preamble
    first, second = strong.burst, weak.burst
    preamble_end = weak.start + beacon.PREAMBLE_SAMPLES
    if second["assigned"] >= preamble_end:
        problems.append("W assigned at %d, after its preamble ends at %d" % (second["assigned"], preamble_end))
    n = last_record(probe) + TAIL
    i, q = i[:n], q[:n]
    read_at = second["assigned"] + BESIDE_READ
    reads = [(read_at, STATUS, BESIDE_STATUS), (read_at, 0x20 + second["lane"], 0)]
    model = beside_run(i, q, reads)
    if model.records != probe.records:
        problems.append("the trimmed stream gives other records")
    reads = [(t, a, lane_status_mask(model, t, a - 0x20) if a >= 0x20 else m) for t, a, m in reads]
    entries = read_entries(model, reads)
    busy = ((1 << first["lane"]) | (1 << second["lane"])) << 16
    if entries[0][3] != busy:
        problems.append("STATUS %08x at the read, lanes %d and %d busy expected" % (
            entries[0][3], first["lane"], second["lane"]))

    # release 1.3's factors, and a ten-lane build
    old = beside_run(i, q, reads, factors=RELEASE_13_FACTORS)
    old_lanes = [b for b in old.bursts() if abs(om.bin_distance(b["bin"], weak.m)) <= 1]
    old_records = [b["bin"] for b in old.bursts() if "record" in b]
    differ = [t for t, _, address, data, mask in entries if (old.probe_values[t][address] ^ data) & mask]
    if old_lanes or old_records != [first["bin"]] or not differ:
        problems.append("with release 1.3's factors W is assigned %s, records at bins %s, reads differ at %s" % (
            [b["assigned"] for b in old_lanes], old_records, differ))
    wide = beside_run(i, q, lanes=WIDE_LANES)
    if wide.records != model.records:
        problems.append("at LANES %d the records differ" % WIDE_LANES)

    ratio = line_ratio(model, second, first["bin"])
    lines = [
        "W on lane %d at sample %d, %d samples after its start and %d before its preamble ends, its candidate "
        "%.3f of S[L] at %d bins" % (second["lane"], second["assigned"], second["assigned"] - weak.start,
                                     preamble_end - second["assigned"], ratio, BESIDE_BINS),
        "reads at %d: STATUS %08x, LANE_STATUS %d %08x" % (read_at, entries[0][3], second["lane"], entries[1][3]),
        "with release 1.3's factors: W %s, records at bins %s, reads differ at %s" % (
            "never assigned" if not old_lanes else "assigned", ", ".join(str(m) for m in old_records),
            ", ".join(str(t) for t in sorted(set(differ)))),
        "at LANES %d: %d records, %s" % (WIDE_LANES, len(wide.records),
                                         "the same" if wide.records == model.records else "others"),
    ]
    gaps = frame_gaps(n, BESIDE_PERIOD)
    result.update(model=model, i=i, q=q, records=model.records, gaps=gaps, lines=lines,
                  setup=setup_entries(BESIDE_PERIOD, DET_FRAMES, THRESHOLD), entries=entries,
                  meta=[3, 0, 0, 0, 0, 0, 0, 0, len(gaps), 0])
    return result


SETUPS = {"twiddle": (TWIDDLE_PERIOD, TWIDDLE_FRAMES)}

CASES = {
    "workload": case_workload,
    "twiddle": case_twiddle,
    "bitsync": case_bitsync,
    "collide": case_collide,
    "late": case_late,
    "replay": case_replay,
    "disable_cut_frame": case_disable_cut_frame,
    "beacon_follows": case_beacon_follows,
    "beacon_lines": case_beacon_lines,
    "timeout_barred": case_timeout_barred,
    "disable_cut_group": case_disable_cut_group,
    "beacon_beside": case_beacon_beside,
}


def write_stream_case(name, result, elapsed, check_only):
    """cases with stream gaps; the case is written only where the model's outcome is the intended one"""
    model = result.get("model")
    problems = result["problems"]
    if model is not None:
        summary(name, model, result["emitters"], elapsed)
        if model.records and last_record(model) >= len(result["i"]):
            problems.append("the stream ends before its last record")
    else:
        print("== %s: %d samples, %d gaps, %.1f s" % (name, len(result["i"]), len(result["gaps"]), elapsed))
    for line in result["lines"]:
        print("   " + line)
    if problems:
        for p in problems:
            print("   FAIL " + p)
        print("   %s not written: the model's outcome is not the one the case stands for" % name)
        return False
    if not check_only:
        write_case(name, result["i"], result["q"], result["setup"] + result["entries"], result["records"],
                   result["meta"], result["gaps"])
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--check", action="store_true", help="run the cases without writing files")
    parser.add_argument("--late-seeds", type=int, default=0, metavar="N",
                        help="run the late case with N seeds from its own and report each")
    args = parser.parse_args()
    if args.late_seeds:
        sys.exit(1 if late_statistics(range(LATE_SEED, LATE_SEED + args.late_seeds)) else 0)
    failed = []
    if not args.check:
        write_twiddle()
    for name in args.cases:
        begin = time.time()
        result = CASES[name]()
        if isinstance(result, dict):
            if not write_stream_case(name, result, time.time() - begin, args.check):
                failed.append(name)
            continue
        model, i, q, emitters, entries, problems, meta_words = result[:7]
        extra = result[7] if len(result) > 7 else ""
        elapsed = time.time() - begin
        summary(name, model, emitters, elapsed, extra)
        if model.records and last_record(model) >= len(i):
            problems.append("the stream ends before its last record")
        if problems:
            failed.append(name)
            for p in problems:
                print("   FAIL " + p)
            continue
        if not args.check:
            write_case(name, i, q, setup_entries(*SETUPS.get(name, ())) + entries, model.records, meta_words)
    if failed:
        print("cases failing: " + ", ".join(failed))
        sys.exit(1)


if __name__ == "__main__":
    main()
