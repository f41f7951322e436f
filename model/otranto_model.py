import math
from collections import deque

import numpy as np

MASK32 = (1 << 32) - 1
MASK34 = (1 << 34) - 1
MASK40 = (1 << 40) - 1

FRAME_SYNC_NORMAL = (0, 0, 0, 1, 0, 1, 1, 1, 1)
FRAME_SYNC_TEST = (0, 1, 1, 0, 1, 0, 0, 0, 0)

REPLAY_DELAY = 6
LIVE_DELAY = 1
TIMEOUT_SAMPLES = 1024
BIT_SYNC_COUNT = 8
BUFFER_WORDS = 512
TABLE_ENTRIES = 16
CANDIDATE_WORDS = 64
MASK_REACH = 3
BARRED_REACH = MASK_REACH
PENDING_REACH = 1
LINE_REACH = 23
# (largest |d|, factor): a line at |d| from a lane's bin is weaker than S[L]/factor
LINE_FACTORS = ((7, 4), (11, 8), (15, 16), (19, 32), (23, 64))


def sat16(x):
    return -32768 if x < -32768 else (32767 if x > 32767 else x)


def sat32(x):
    return -(1 << 31) if x < -(1 << 31) else ((1 << 31) - 1 if x > (1 << 31) - 1 else x)


def usat32(x):
    return np.minimum(x, MASK32)


def signed32(x):
    x &= MASK32
    return x - (1 << 32) if x >> 31 else x


def signed_width(x, width):
    x &= (1 << width) - 1
    return x - (1 << width) if x >> (width - 1) else x


def bin_distance(m1, m2):
    return ((m1 - m2 + 512) % 1024) - 512


# sine and cosine table

COS = np.array([round(32767 * math.cos(2 * math.pi * k / 1024)) for k in range(1024)], dtype=np.int64)
SIN = np.array([round(32767 * math.sin(2 * math.pi * k / 1024)) for k in range(1024)], dtype=np.int64)
COS_LIST = [int(v) for v in COS]
SIN_LIST = [int(v) for v in SIN]


def twiddle_words():
    return [((COS_LIST[k] & 0xFFFF) << 16) | (SIN_LIST[k] & 0xFFFF) for k in range(256)]


# channelizer

def bitrev10(n):
    return int(format(n, "010b")[::-1], 2)


BITREV = np.array([bitrev10(n) for n in range(1024)], dtype=np.int64)


def twiddle_from_words(words):
    if len(words) != 256:
        raise ValueError("twiddle table needs 256 words")
    c = np.array([signed_width(w >> 16, 16) for w in words], dtype=np.int64)
    s = np.array([signed_width(w, 16) for w in words], dtype=np.int64)
    cos_e = np.concatenate([c, -s])
    sin_e = np.concatenate([s, c])
    return cos_e, sin_e


def fft1024(xr, xi, table):
    cos_e, sin_e = table
    re = np.zeros(1024, dtype=np.int64)
    im = np.zeros(1024, dtype=np.int64)
    re[BITREV] = np.asarray(xr, dtype=np.int64)
    im[BITREV] = np.asarray(xi, dtype=np.int64)
    index = np.arange(1024, dtype=np.int64)
    for t in range(10):
        h = 1 << t
        a = index[((index >> t) & 1) == 0]
        b = a + h
        e = (a % h) << (9 - t)
        c = cos_e[e]
        s = sin_e[e]
        br, bi = re[b], im[b]
        tr = (br * c + bi * s + 16384) >> 15
        ti = (bi * c - br * s + 16384) >> 15
        ar, ai = re[a], im[a]
        re[a] = np.clip((ar + tr) >> 1, -32768, 32767)
        im[a] = np.clip((ai + ti) >> 1, -32768, 32767)
        re[b] = np.clip((ar - tr) >> 1, -32768, 32767)
        im[b] = np.clip((ai - ti) >> 1, -32768, 32767)
    return re, im


# carrier detector

def search(acc, threshold):
    acc = np.asarray(acc, dtype=np.int64)
    left = np.roll(acc, 1)
    right = np.roll(acc, -1)
    hits = np.nonzero((acc >= threshold) & (acc > left) & (acc >= right))[0]
    found = []
    for m in hits:
        m = int(m)
        c = int(acc[m])
        d = int(right[m]) - int(left[m])
        q = 0
        for step in (1, 2, 3):
            if 8 * abs(d) >= step * c:
                q = step
        r = q if d > 0 else (-q if d < 0 else 0)
        found.append({"m": m, "r": r, "C": c, "F8": (8 * m + r) % 8192})
    # the memory keeps the first 64, and the peak registers follow every candidate
    return found[:CANDIDATE_WORDS], len(found) > CANDIDATE_WORDS, peak(found)


def peak(candidates):
    best = None
    for cand in candidates:
        if best is None or cand["C"] > best["C"]:
            best = cand
    return best


def peak_registers(candidates, best=None):
    if best is None:
        best = peak(candidates)
    if best is None:
        return len(candidates), 0, 0
    return len(candidates), best["m"] | ((best["r"] & 7) << 10), best["C"]


# bch decoder

class BCHCode:
    def __init__(self, m, primitive, generator, length, t):
        self.m = m
        self.order = (1 << m) - 1
        self.generator = generator
        self.parity = generator.bit_length() - 1
        self.length = length
        self.t = t
        self.exp = [0] * (2 * self.order)
        self.log = [0] * (1 << m)
        x = 1
        for i in range(self.order):
            self.exp[i] = x
            self.exp[i + self.order] = x
            self.log[x] = i
            x <<= 1
            if x >> m:
                x ^= primitive

    def mul(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def inverse(self, a):
        return self.exp[(self.order - self.log[a]) % self.order]

    def remainder(self, word):
        for i in range(self.length - 1, self.parity - 1, -1):
            if (word >> i) & 1:
                word ^= self.generator << (i - self.parity)
        return word

    def encode(self, data):
        shifted = data << self.parity
        return shifted | self.remainder(shifted)

    def syndromes(self, word):
        result = []
        for j in range(1, 2 * self.t + 1):
            s = 0
            for i in range(self.length):
                if (word >> i) & 1:
                    s ^= self.exp[(i * j) % self.order]
            result.append(s)
        return result

    def berlekamp_massey(self, syndromes):
        locator = [1]
        previous = [1]
        degree = 0
        shift = 1
        last = 1
        for n in range(len(syndromes)):
            d = syndromes[n]
            for i in range(1, degree + 1):
                if i < len(locator):
                    d ^= self.mul(locator[i], syndromes[n - i])
            if d == 0:
                shift += 1
                continue
            scale = self.mul(d, self.inverse(last))
            update = [0] * shift + [self.mul(scale, c) for c in previous]
            new = [a ^ b for a, b in zip(locator + [0] * (len(update) - len(locator)),
                                         update + [0] * (len(locator) - len(update)))]
            if 2 * degree <= n:
                previous = locator
                degree = n + 1 - degree
                last = d
                shift = 1
            else:
                shift += 1
            locator = new
        while len(locator) > 1 and locator[-1] == 0:
            locator.pop()
        return locator

    def decode(self, word):
        """bounded-distance decoding: returns (word, errors), errors 7 when uncorrectable"""
        if self.remainder(word) == 0:
            return word, 0
        locator = self.berlekamp_massey(self.syndromes(word))
        degree = len(locator) - 1
        if degree > self.t:
            return word, 7
        positions = []
        for i in range(self.length):
            x = self.exp[(self.order - i) % self.order]
            value = 0
            power = 1
            for c in locator:
                value ^= self.mul(c, power)
                power = self.mul(power, x)
            if value == 0:
                positions.append(i)
        if len(positions) != degree:
            return word, 7
        corrected = word
        for i in positions:
            corrected ^= 1 << i
        if self.remainder(corrected) != 0:
            return word, 7
        return corrected, degree


BCH1 = BCHCode(7, 0x89, sum(1 << k for k in (21, 18, 17, 15, 14, 12, 11, 8, 7, 6, 5, 1, 0)), 82, 3)
BCH2 = BCHCode(6, 0x43, sum(1 << k for k in (12, 10, 8, 5, 4, 3, 0)), 38, 2)


def bits_to_int(bits):
    value = 0
    for b in bits:
        value = (value << 1) | b
    return value


def int_to_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def correct_message(message):
    """message holds bits 25.. in order; returns corrected bits and the two error counts"""
    bits = list(message)
    long_message = len(bits) == 120
    pdf1, errors1 = BCH1.decode(bits_to_int(bits[0:82]))
    bits[0:82] = int_to_bits(pdf1, 82)
    errors2 = 0
    if long_message:
        pdf2, errors2 = BCH2.decode(bits_to_int(bits[82:120]))
        bits[82:120] = int_to_bits(pdf2, 38)
    return bits, errors1, errors2


def record_words(lane, message, result):
    bits, errors1, errors2 = correct_message(message)
    long_message = len(bits) == 120
    word0 = (0xA5 << 56) | (4 << 52) | (lane << 48)
    word0 |= (int(long_message) << 47) | (int(result["self_test"]) << 46) | (int(result["locked"]) << 45)
    word0 |= (errors1 << 42) | (errors2 << 39) | (min(result["replays"], 7) << 36)
    word0 |= result["freq"] & MASK32
    word1 = ((result["toa"] & MASK40) << 24) | bits_to_int(bits[0:24])
    word2 = bits_to_int(bits[24:88])
    word3 = (bits_to_int(bits[88:120]) << 32) if long_message else 0
    return [word0, word1, word2, word3], errors1, errors2


# demodulator lane

class CarrierLoop:
    def __init__(self, kp, ki):
        self.kp = kp
        self.ki = ki
        self.base = 0
        self.clear()

    def clear(self):
        self.phase = 0
        self.integ = 0
        self.lock_count = 0

    def step(self, zr, zi, phase):
        k = (phase >> 22) & 1023
        c = COS_LIST[k]
        s = SIN_LIST[k]
        ur = sat16((zr * c + zi * s + 16384) >> 15)
        ui = sat16((zi * c - zr * s + 16384) >> 15)
        error = ui
        self.integ = sat32(self.integ + (error << self.ki))
        correction = ((error << self.kp) + self.integ) & MASK32
        if ur > 0:
            self.lock_count = min(self.lock_count + 1, 63)
        else:
            self.lock_count = max(self.lock_count - 4, 0)
        return ur, ui, correction

    def live(self, zr, zi, trace=None):
        phase = self.phase
        ur, ui, correction = self.step(zr, zi, phase)
        if trace is not None:
            trace.append(phase)
        self.phase = (phase + self.base + correction) & MASK32
        return ur, ui

    def replay(self, samples, delay=REPLAY_DELAY, trace=None, outputs=None):
        # correction of replayed sample n first reaches sample n+delay; every
        # correction still in flight is added before the next live sample
        self.clear()
        corrections = []
        phase = 0
        for n, (zr, zi) in enumerate(samples):
            if n > 0:
                arrived = corrections[n - delay] if n - delay >= 0 else 0
                phase = (phase + self.base + arrived) & MASK32
            if trace is not None:
                trace.append(phase)
            ur, ui, correction = self.step(zr, zi, phase)
            corrections.append(correction)
            if outputs is not None:
                outputs.append((ur, ui))
        if samples:
            pending = sum(corrections[max(0, len(samples) - delay):])
            self.phase = (phase + self.base + pending) & MASK32
        else:
            self.phase = 0

    @property
    def locked(self):
        return self.lock_count >= 48


def previous(values):
    return np.concatenate(([0], values[:-1])).astype(np.int64)


def decimate(xr, xi, start, frequency_word, stuck_bit=None):
    """mixer and cic from sample start to the end; returns strobe sample indices and z

    stuck_bit holds one bit of the stored first comb's real part at 0, as a fault for test grading
    """
    count = len(xr) - start
    if count <= 0:
        return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)
    j = np.arange(count, dtype=np.int64)
    theta = (j * frequency_word) & MASK32
    k = theta >> 22
    c = COS[k]
    s = SIN[k]
    sr = xr[start:]
    si = xi[start:]
    yr = np.clip((sr * c + si * s + 16384) >> 15, -32768, 32767)
    yi = np.clip((si * c - sr * s + 16384) >> 15, -32768, 32767)
    first = start + ((63 - start) % 64)
    strobes = np.arange(first, len(xr), 64, dtype=np.int64)
    out = []
    for part, y in enumerate((yr, yi)):
        # int64 cumulative sums wrap modulo 2^64, which keeps the 34-bit residue exact
        i3 = np.cumsum(np.cumsum(np.cumsum(y))) & MASK34
        i3 = i3[strobes - start]
        c1 = (i3 - previous(i3)) & MASK34

        # comb registers as the decimator stores them after the previous strobe
        difference = previous(c1)
        comb1 = difference
        if stuck_bit is not None and part == 0:
            comb1 = comb1 & ~(1 << stuck_bit)
        comb2 = (difference - previous(comb1)) & MASK34
        c3 = (c1 - comb1 - comb2) & MASK34
        c3 = np.where(c3 >= (1 << 33), c3 - (1 << 34), c3)
        out.append((c3 + (1 << 17)) >> 18)
    return strobes, out[0], out[1]


class Lane:
    def __init__(self, model, index):
        self.model = model
        self.index = index
        self.busy = False
        self.f8 = 0
        self.loop = CarrierLoop(model.kp, model.ki)
        self.buffer = [(0, 0)] * BUFFER_WORDS
        self.write_pointer = 0
        self.fill = 0
        self.history = []

    def assign(self, sample, m, f8):
        self.busy = True
        self.bin = m
        self.f8 = f8
        self.fw = (f8 << 19) & MASK32
        self.loop.base = 0
        self.loop.clear()
        self.fill = 0
        fault = self.model.cic_fault
        stuck_bit = fault[1] if fault is not None and fault[0] == self.index else None
        self.strobes, self.zr, self.zi = decimate(self.model.xr, self.model.xi, sample, self.fw, stuck_bit)
        self.strobes = self.strobes.tolist()
        self.zr = self.zr.tolist()
        self.zi = self.zi.tolist()
        self.position = 0
        self.live_count = 0
        self.values = deque([0] * 8, maxlen=8)
        self.rav = 0
        self.counts = [0] * 8
        self.bit_sync = False
        self.bit_phase = 0
        self.decided = []
        self.frame_found = False
        self.message = []
        self.message_length = None
        self.replays = 0
        self.result = None
        self.burst = {"lane": self.index, "assigned": sample, "bin": m, "F8": f8, "collisions": [],
                      "replays_at": [], "bases": []}
        self.history.append(self.burst)

    def advance(self, until):
        while self.busy and self.position < len(self.strobes) and self.strobes[self.position] < until:
            s = self.strobes[self.position]
            zr = self.zr[self.position]
            zi = self.zi[self.position]
            self.position += 1
            self.live_sample(s, zr, zi)

    def replay(self, base=None):
        if not self.busy:
            return False
        if base is not None:
            self.loop.base = base
        count = self.fill
        start = (self.write_pointer - count) % BUFFER_WORDS
        samples = [self.buffer[(start + i) % BUFFER_WORDS] for i in range(count)]
        self.loop.replay(samples)
        self.replays += 1
        self.burst["replays_at"].append((self.live_count, count))
        return True

    def collide(self, f8ref):
        # after bit sync the loop keeps its own estimate because the reference can be
        # a modulation line a bin off
        if self.bit_sync:
            base = (self.loop.base + self.loop.integ) & MASK32
        else:
            base = ((f8ref - self.f8) << 25) & MASK32
        self.burst["bases"].append(("loop" if self.bit_sync else "scheduler", base))
        return self.replay(base)

    def live_sample(self, s, zr, zi):
        self.buffer[self.write_pointer] = (zr, zi)
        self.write_pointer = (self.write_pointer + 1) % BUFFER_WORDS
        self.fill = min(self.fill + 1, BUFFER_WORDS)

        ur, ui = self.loop.live(zr, zi)
        n = self.live_count
        self.live_count += 1

        # bit correlation
        self.values.append(ui)
        self.rav = self.rav + ((ur - self.rav) >> 4)
        v = self.values
        cb = v[0] + v[1] + v[2] + v[3] - v[4] - v[5] - v[6] - v[7]

        if not self.bit_sync:
            p = n % 8
            if self.rav > 0 and cb >= 10 * self.rav:
                self.counts[p] = min(self.counts[p] + 1, 15)
            else:
                self.counts[p] = 0
            if self.counts[p] >= BIT_SYNC_COUNT:
                self.bit_sync = True
                self.bit_phase = p
                self.decided = []
                self.counts = [0] * 8
                self.burst.setdefault("bit_sync_at", []).append(n)
        elif n % 8 == self.bit_phase:
            bit = int(cb > 0)
            if not self.frame_found:
                self.decided.append(bit)
                last = tuple(self.decided[-9:])
                if len(self.decided) >= 9 and last in (FRAME_SYNC_NORMAL, FRAME_SYNC_TEST):
                    self.frame_found = True
                    self.result = {
                        "toa": (self.model.t0 + s) & MASK40,
                        "freq": (self.fw + (signed32(self.loop.base + self.loop.integ) >> 6)) & MASK32,
                        "locked": self.loop.locked,
                        "self_test": last == FRAME_SYNC_TEST,
                    }
                    self.burst["frame_at"] = n
                elif len(self.decided) >= 24:
                    self.bit_sync = False
                    self.burst.setdefault("frame_missed_at", []).append(n)
            else:
                self.message.append(bit)
                if len(self.message) == 1:
                    self.message_length = 120 if bit else 88
                if len(self.message) == self.message_length:
                    self.result["replays"] = self.replays
                    self.end(s, "record")
                    return

        if not self.frame_found and self.live_count >= TIMEOUT_SAMPLES:
            self.end(s, "timeout")

    def end(self, s, kind):
        self.busy = False
        self.burst["end"] = kind
        self.burst["end_sample"] = s
        self.burst["live_samples"] = self.live_count
        self.model.end_events.append((s, self.index, self.bin, kind))
        if kind == "record":
            words, errors1, errors2 = record_words(self.index, self.message, self.result)
            self.burst["record"] = words
            self.burst["errors"] = (errors1, errors2)
            self.burst["message"] = list(self.message)
            self.model.records.append(words)


# burst scheduler

def line_factor(distance):
    """how much weaker than the lane's own candidates a line at this distance must be"""
    if distance <= MASK_REACH:
        return None
    for reach, factor in LINE_FACTORS:
        if distance <= reach:
            return factor
    return None


class Scheduler:
    def __init__(self, lanes, capture):
        self.lanes = lanes
        self.capture = capture
        self.table = []
        self.overflows = 0
        self.notes = []
        self.passed = []

    @staticmethod
    def matches(m, entry):
        reach = BARRED_REACH if entry["state"] == "barred" else PENDING_REACH
        return abs(bin_distance(m, entry["bin"])) <= reach

    @staticmethod
    def covers(m, entry):
        if entry["end"] == "record":
            return abs(bin_distance(m, entry["bin"])) <= LINE_REACH
        return Scheduler.matches(m, entry)

    def find(self, m):
        barred = [e for e in self.table if e["state"] == "barred" and self.covers(m, e)]
        if barred:
            return barred[0]
        pending = [e for e in self.table if self.matches(m, e)]
        if len(pending) > 1:
            self.notes.append("candidate %d matches several pending entries" % m)
        return pending[0] if pending else None

    def add(self, m, state, end=None):
        if len(self.table) >= TABLE_ENTRIES:
            self.overflows += 1
            return None
        entry = {"bin": m, "state": state, "end": end}
        self.table.append(entry)
        return entry

    @staticmethod
    def in_mask(cand, m, power):
        distance = abs(bin_distance(cand["m"], m))
        factor = line_factor(distance)
        return distance <= MASK_REACH or (factor is not None and factor * cand["C"] <= power)

    @staticmethod
    def supersedes(cand, m, power):
        """the lane's own candidate would be a line of this one, or is its weaker neighbour"""
        distance = abs(bin_distance(cand["m"], m))
        factor = line_factor(distance)
        if distance <= MASK_REACH:
            return cand["C"] > power
        return factor is not None and factor * power <= cand["C"]

    def decide(self, busy, bins, fw8, end_events, candidates):
        for _, _, b, kind in sorted(end_events, key=lambda event: event[1]):
            matches = [e for e in self.table if self.matches(b, e)]
            if len(matches) > 1:
                self.notes.append("end event matches several table entries")
            if matches:
                matches[0]["state"] = "barred"
                matches[0]["end"] = kind
            else:
                self.add(b, "barred", kind)

        # power within each busy lane's mask, from a pass over every candidate
        power = [sum(c["C"] for c in candidates if abs(bin_distance(c["m"], bins[lane])) <= MASK_REACH)
                 if busy[lane] else 0 for lane in range(self.lanes)]

        self.passed = []
        held = list(busy)
        held_bins = list(bins)
        taken = [0] * self.lanes
        assignments = {}
        collisions = {}
        for cand in candidates:
            m = cand["m"]
            fresh = [lane for lane in range(self.lanes) if held[lane] and not busy[lane]]
            for lane in fresh:
                if abs(bin_distance(m, held_bins[lane])) <= MASK_REACH:
                    power[lane] += cand["C"]

            owners = [lane for lane in range(self.lanes) if held[lane] and self.in_mask(cand, held_bins[lane], power[lane])]
            superseded = [lane for lane in fresh if self.supersedes(cand, held_bins[lane], taken[lane])]
            if owners and (any(busy[lane] for lane in owners) or not superseded):
                continue

            entry = self.find(m)
            if entry is not None and entry["state"] == "barred":
                self.passed.append((m, entry["bin"]))
                continue
            if entry is None:
                in_range = [lane for lane in range(self.lanes)
                            if busy[lane] and MASK_REACH < abs(bin_distance(m, bins[lane])) <= self.capture]
                new_lanes = [lane for lane in fresh if MASK_REACH < abs(bin_distance(m, held_bins[lane])) <= self.capture]
                if new_lanes and not superseded:
                    self.notes.append("candidate %d in capture range of a lane assigned in the same search" % m)
                if in_range and in_range[0] not in collisions:
                    lane = in_range[0]
                    collisions[lane] = self.reference(lane, bins[lane], fw8[lane], candidates)
            free = superseded or [lane for lane in range(self.lanes) if not held[lane]]
            if free:
                lane = free[0]
                held[lane] = True
                held_bins[lane] = m
                power[lane] = cand["C"]
                taken[lane] = cand["C"]
                assignments[lane] = (lane, m, cand["F8"])
                if entry is not None:
                    self.table.remove(entry)
            elif entry is None:
                self.add(m, "pending")

        self.table = [e for e in self.table
                      if e["end"] != "record" and any(self.matches(c["m"], e) for c in candidates)]
        return list(assignments.values()), collisions

    def reference(self, lane, m, f8, candidates):
        best = None
        for cand in candidates:
            if abs(bin_distance(cand["m"], m)) <= 1 and (best is None or cand["C"] > best["C"]):
                best = cand
        return f8 if best is None else best["F8"]


# status flags and identification

ID_BASE = 0x0A5A0000
REVISION = 3
FFT_LATE = 0x04
SCHED_LATE = 0x08
CAND_OVERFLOW = 0x10
TABLE_OVERFLOW = 0x20
STATUS_FLAGS = FFT_LATE | SCHED_LATE | CAND_OVERFLOW | TABLE_OVERFLOW


class StatusFlags:
    """STATUS bits 5:2, one core cycle per call"""

    def __init__(self):
        self.value = 0

    def reset(self):
        self.value = 0

    def cycle(self, events=0, write=None):
        # a write clears the flags written with a one, and an event of the same cycle sets its flag after it
        clear = write & STATUS_FLAGS if write is not None else 0
        self.value = (self.value & ~clear) | (events & STATUS_FLAGS)
        return self.value


def status_word(flags, twiddle_loaded=True, sweep_done=True, enable=True, busy=0):
    return ((busy & 0x3FF) << 16) | (int(enable) << 6) | (flags & STATUS_FLAGS) | (int(sweep_done) << 1) \
        | int(twiddle_loaded)


# whole block

class Otranto:
    def __init__(self, samples_i, samples_q, t0=0, lanes=4, frame_period=1088, det_frames=4,
                 threshold=0x01000000, capture=8, pll_gains=0x0E08, twiddle=None, cic_fault=None):
        self.xr = np.asarray(samples_i, dtype=np.int64)
        self.xi = np.asarray(samples_q, dtype=np.int64)
        self.t0 = t0
        self.lane_count = lanes
        self.frame_period = frame_period
        self.det_frames = det_frames if det_frames else 1
        self.threshold = threshold
        self.kp = (pll_gains >> 8) & 31
        self.ki = pll_gains & 31
        self.table = twiddle_from_words(twiddle if twiddle is not None else twiddle_words())
        self.cic_fault = cic_fault
        self.lanes = [Lane(self, i) for i in range(lanes)]
        self.scheduler = Scheduler(lanes, capture)
        self.end_events = []
        self.records = []
        self.searches = []
        self.replay_requests = []
        self.status_writes = []
        self.flags = StatusFlags()

    def request_status_write(self, data, after_sample):
        """STATUS write executed after sample after_sample; one at a search's snapshot meets its events"""
        self.status_writes.append((after_sample, data))

    def request_replay(self, lane, after_sample):
        """register write executed after decimated sample at strobe after_sample"""
        self.replay_requests.append((after_sample, lane))

    def run_lanes(self, until):
        while self.pending_writes and self.pending_writes[0][0] < until:
            when, data = self.pending_writes.pop(0)
            self.run_lanes(when)
            self.flags.cycle(write=data)
        while self.pending_probes and self.pending_probes[0] < until:
            when = self.pending_probes.pop(0)
            self.run_lanes(when)
            self.probe_values[when] = self.registers()
        for when, lane in sorted(self.pending_replays):
            if when >= until:
                break
            self.pending_replays.remove((when, lane))
            for other in self.lanes:
                other.advance(when + 1)
            accepted = self.lanes[lane].replay()
            self.replay_log.append((when, lane, accepted))
        for lane in self.lanes:
            lane.advance(until)

    def lane_status(self, lane):
        value = (lane.f8 & 0x1FFF) << 16
        if lane.busy:
            value |= 1 | (int(lane.loop.locked) << 1) | (int(lane.bit_sync or lane.frame_found) << 2)
            value |= int(lane.frame_found) << 3
        return value

    def registers(self):
        busy = sum(int(lane.busy) << i for i, lane in enumerate(self.lanes))
        values = {0x00: ID_BASE + self.lane_count, 0x02: status_word(self.flags.value, busy=busy), 0x30: REVISION}
        for i, lane in enumerate(self.lanes):
            values[0x20 + i] = self.lane_status(lane)
        if self.searches:
            last = self.searches[-1]
            count, peak_bin, peak_power = peak_registers(last["candidates"], last["peak"])
        else:
            count, peak_bin, peak_power = 0, 0, 0
        values[0x0F] = count
        values[0x10] = peak_bin
        values[0x11] = peak_power
        return values

    def run(self, probes=()):
        n = len(self.xr)
        self.pending_probes = sorted(set(probes))
        self.probe_values = {}
        self.pending_writes = sorted(self.status_writes, key=lambda write: write[0])
        self.flags.reset()
        p = self.frame_period
        self.pending_replays = list(self.replay_requests)
        self.replay_log = []
        acc = np.zeros(1024, dtype=np.int64)
        frames = 0
        reported = 0
        k = 0
        while k * p + 1023 < n:
            start = k * p
            re, im = fft1024(self.xr[start:start + 1024], self.xi[start:start + 1024], self.table)
            acc = usat32(acc + re * re + im * im)
            frames += 1
            if frames < self.det_frames:
                k += 1
                continue
            frames = 0
            candidates, overflow, best = search(acc, self.threshold)
            acc = np.zeros(1024, dtype=np.int64)

            snapshot = start + 1023
            self.run_lanes(snapshot)
            busy = [lane.busy for lane in self.lanes]
            bins = [lane.bin if lane.busy else 0 for lane in self.lanes]
            fw8 = [lane.f8 if lane.busy else 0 for lane in self.lanes]
            ends = [e for e in self.end_events[reported:] if e[0] < snapshot]
            reported += len(ends)
            overflows = self.scheduler.overflows
            assignments, collisions = self.scheduler.decide(busy, bins, fw8, ends, candidates)

            # the search's events and a STATUS write at the snapshot meet in one cycle; the model transforms
            # every frame and decides every search in time, so fft_late and sched_late never rise in it
            events = CAND_OVERFLOW if overflow else 0
            if self.scheduler.overflows > overflows:
                events |= TABLE_OVERFLOW
            write = None
            if self.pending_writes and self.pending_writes[0][0] == snapshot:
                write = self.pending_writes.pop(0)[1]
            self.flags.cycle(events, write)

            apply = (k + 1) * p
            self.run_lanes(apply)
            search_log = {"frame": k, "snapshot": snapshot, "apply": apply, "candidates": candidates,
                          "peak": best,
                          "overflow": overflow, "assignments": assignments, "collisions": collisions,
                          "ends": ends, "ignored": [], "passed": self.scheduler.passed,
                          "table": [(e["bin"], e["state"]) for e in self.scheduler.table]}
            if apply < n:
                for lane, f8ref in collisions.items():
                    target = self.lanes[lane]
                    if not target.busy:
                        search_log["ignored"].append(lane)
                        self.scheduler.notes.append("collision on lane %d that ended after the snapshot" % lane)
                        continue
                    target.burst["collisions"].append((apply, f8ref))
                    target.collide(f8ref)
                for lane, m, f8 in assignments:
                    self.lanes[lane].assign(apply, m, f8)
            self.searches.append(search_log)
            k += 1
        self.run_lanes(n)
        return self.records

    def bursts(self):
        result = []
        for lane in self.lanes:
            result.extend(lane.history)
        return sorted(result, key=lambda b: (b["assigned"], b["lane"]))
