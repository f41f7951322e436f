import itertools
import math
import os
import random
import subprocess
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import beacon
import gen_cases
import otranto_model as om

HERE = os.path.dirname(os.path.abspath(__file__))


# bch

def error_table(code, weight):
    single = [code.remainder(1 << i) for i in range(code.length)]
    table = {0: 0}
    for w in range(1, weight + 1):
        for positions in itertools.combinations(range(code.length), w):
            syndrome = 0
            pattern = 0
            for p in positions:
                syndrome ^= single[p]
                pattern |= 1 << p
            table[syndrome] = pattern
    return table


@pytest.fixture(scope="module")
def tables():
    return {id(om.BCH1): error_table(om.BCH1, 3), id(om.BCH2): error_table(om.BCH2, 2)}


def table_decode(code, table, word):
    pattern = table.get(code.remainder(word))
    if pattern is None:
        return word, 7
    return word ^ pattern, bin(pattern).count("1")


@pytest.mark.parametrize("code", [om.BCH1, om.BCH2], ids=["pdf1", "pdf2"])
def test_generator_is_product_of_minimal_polynomials(code):
    # every root alpha^j, j = 1..2t, of the generator lies in the field of the primitive polynomial
    for j in range(1, 2 * code.t + 1):
        value = 0
        for i in range(code.parity + 1):
            if (code.generator >> i) & 1:
                value ^= code.exp[(i * j) % code.order]
        assert value == 0


@pytest.mark.parametrize("code", [om.BCH1, om.BCH2], ids=["pdf1", "pdf2"])
def test_bch_corrects_up_to_t(code):
    rng = random.Random(7)
    for trial in range(400):
        data = rng.getrandbits(code.length - code.parity)
        word = code.encode(data)
        count = trial % (code.t + 1)
        received = word
        for p in rng.sample(range(code.length), count):
            received ^= 1 << p
        assert code.decode(received) == (word, count)


@pytest.mark.parametrize("code", [om.BCH1, om.BCH2], ids=["pdf1", "pdf2"])
def test_bch_bounded_distance_beyond_t(code, tables):
    rng = random.Random(8)
    table = tables[id(code)]
    flagged = 0
    for trial in range(600):
        word = code.encode(rng.getrandbits(code.length - code.parity))
        count = code.t + 1 + trial % 2
        received = word
        for p in rng.sample(range(code.length), count):
            received ^= 1 << p
        result = code.decode(received)
        assert result == table_decode(code, table, received)
        if result[1] == 7:
            assert result[0] == received
            flagged += 1
        else:
            assert code.remainder(result[0]) == 0
            assert bin(result[0] ^ received).count("1") == result[1] <= code.t
    assert flagged > 500


def test_bch_table_check_sees_a_wrong_decoder(tables):
    table = tables[id(om.BCH2)]
    word = om.BCH2.encode(12345) ^ 0b101
    wrong = (word, 7)
    assert table_decode(om.BCH2, table, word) != wrong


# carrier loop delay

def phase_step_samples(count, step_at, amplitude=6000, step=0.5):
    samples = []
    for n in range(count):
        angle = step if n >= step_at else 0.0
        samples.append((int(round(amplitude * math.cos(angle))), int(round(amplitude * math.sin(angle)))))
    return samples


def first_moved(trace):
    return next(n for n, phase in enumerate(trace) if phase != 0)


def test_replay_correction_reaches_sample_n_plus_6():
    samples = phase_step_samples(40, 20)
    loop = om.CarrierLoop(14, 8)
    trace = []
    loop.replay(samples, trace=trace)
    assert first_moved(trace) == 20 + om.REPLAY_DELAY


def test_live_correction_reaches_sample_n_plus_1():
    samples = phase_step_samples(40, 20)
    loop = om.CarrierLoop(14, 8)
    trace = []
    for zr, zi in samples:
        loop.live(zr, zi, trace=trace)
    assert first_moved(trace) == 21


def test_replay_adds_every_correction_before_live():
    samples = phase_step_samples(24, 20)
    loop = om.CarrierLoop(14, 8)
    loop.replay(samples)
    trace = []
    again = om.CarrierLoop(14, 8)
    again.replay(samples, trace=trace)
    corrections = []
    check = om.CarrierLoop(14, 8)
    for n, (zr, zi) in enumerate(samples):
        corrections.append(check.step(zr, zi, trace[n])[2])
    expected = (trace[-1] + sum(corrections[-om.REPLAY_DELAY:])) & om.MASK32
    assert loop.phase == expected


def test_delay_check_fails_on_a_live_trace():
    samples = phase_step_samples(40, 20)
    loop = om.CarrierLoop(14, 8)
    trace = []
    for zr, zi in samples:
        loop.live(zr, zi, trace=trace)
    assert first_moved(trace) != 20 + om.REPLAY_DELAY


def carrier_samples(count, amplitude=6000, angle=0.3):
    value = (int(round(amplitude * math.cos(angle))), int(round(amplitude * math.sin(angle))))
    return [value] * count


def test_replayed_samples_count_for_lock():
    loop = om.CarrierLoop(14, 8)
    loop.lock_count = 40
    trace = []
    loop.replay(carrier_samples(50), trace=trace)
    assert trace[0] == 0
    assert loop.lock_count == 50 and loop.locked


# channelizer

def tone(m, eighths, amplitude=8000, phase=0.3):
    n = np.arange(1024)
    x = amplitude * np.exp(1j * (2 * np.pi * (m + eighths / 8) * n / 1024 + phase))
    return np.round(x.real).astype(np.int64), np.round(x.imag).astype(np.int64)


def fft_error(words, xr, xi):
    re, im = om.fft1024(xr, xi, om.twiddle_from_words(words))
    reference = np.fft.fft(xr + 1j * xi) / 1024
    return max(np.max(np.abs(re - reference.real)), np.max(np.abs(im - reference.imag)))


def test_table_values():
    for k in range(1024):
        assert om.COS[k] == round(32767 * math.cos(2 * math.pi * k / 1024))
        assert om.SIN[k] == round(32767 * math.sin(2 * math.pi * k / 1024))
    assert om.twiddle_words()[0] == 0x7FFF0000


@pytest.mark.parametrize("m,eighths", [(0, 0), (100, 3), (700, 4), (1023, 7)])
def test_fft_tone_against_numpy(m, eighths):
    xr, xi = tone(m, eighths)
    assert fft_error(om.twiddle_words(), xr, xi) <= 4


def test_fft_check_fails_on_a_bad_table():
    words = list(om.twiddle_words())
    words[64] ^= 0x00400000
    xr, xi = tone(100, 3)
    assert fft_error(words, xr, xi) > 4


def test_search_refinement():
    acc = np.zeros(1024, dtype=np.int64)
    acc[99:102] = [40, 100, 70]
    candidates, _, _ = om.search(acc, 50)
    assert [(c["m"], c["r"], c["F8"]) for c in candidates] == [(100, 2, 802)]


def test_peak_registers_follow_candidates_past_the_memory():
    acc = np.zeros(1024, dtype=np.int64)
    acc[0:200:2] = 100
    acc[180] = 500
    candidates, overflow, best = om.search(acc, 50)
    assert len(candidates) == 64 and overflow
    assert om.peak_registers(candidates, best) == (64, 180, 500)


def test_idle_lane_status_keeps_its_frequency():
    xr = np.zeros(4096, dtype=np.int64)
    model = om.Otranto(xr, xr)
    model.lanes[1].busy = False
    model.lanes[1].f8 = 0x123
    assert model.lane_status(model.lanes[1]) == 0x123 << 16


# decimator

def cic_registers(xr, xi, start, fw, stuck_bit=None):
    """the decimator's registers sample by sample, real part only"""
    integ = [0, 0, 0]
    last3 = comb1 = comb2 = 0
    theta = 0
    out = []
    for s in range(start, len(xr)):
        k = theta >> 22
        y = om.sat16((int(xr[s]) * om.COS_LIST[k] + int(xi[s]) * om.SIN_LIST[k] + 16384) >> 15)
        theta = (theta + fw) & om.MASK32
        integ[0] = (integ[0] + y) & om.MASK34
        integ[1] = (integ[1] + integ[0]) & om.MASK34
        integ[2] = (integ[2] + integ[1]) & om.MASK34
        if s % 64 == 63:
            c3 = (integ[2] - last3 - comb1 - comb2) & om.MASK34
            out.append((om.signed_width(c3, 34) + (1 << 17)) >> 18)
            difference = (integ[2] - last3) & om.MASK34
            stored = difference & ~(1 << stuck_bit) if stuck_bit is not None else difference
            last3, comb1, comb2 = integ[2], stored, (difference - comb1) & om.MASK34
    return out


def cic_input(seed=3, count=2000):
    rng = np.random.default_rng(seed)
    return rng.integers(-32768, 32768, count), rng.integers(-32768, 32768, count)


def test_cic_against_register_model():
    xr, xi = cic_input()
    fw = (813 << 19) & om.MASK32
    _, zr, _ = om.decimate(xr, xi, 37, fw)
    assert list(zr) == cic_registers(xr, xi, 37, fw)


def test_cic_stuck_comb_bit():
    # seed 91 puts one decimated sample within 256 of a rounding boundary
    xr, xi = cic_input(91)
    fw = (813 << 19) & om.MASK32
    _, zr, zi = om.decimate(xr, xi, 37, fw)
    _, fault_r, fault_i = om.decimate(xr, xi, 37, fw, stuck_bit=8)
    assert list(fault_r) == cic_registers(xr, xi, 37, fw, stuck_bit=8)
    assert list(fault_r) != list(zr)
    assert list(fault_i) == list(zi)

    # off by default in the block, and only the chosen lane's decimator takes it
    clean = om.Otranto(xr, xi)
    fault = om.Otranto(xr, xi, cic_fault=(2, 8))
    for index in range(4):
        clean.lanes[index].assign(37, 101, 813)
        fault.lanes[index].assign(37, 101, 813)
        assert clean.lanes[index].zr == list(zr)
    assert fault.lanes[2].zr == list(fault_r)
    assert [fault.lanes[index].zr for index in (0, 1, 3)] == [list(zr)] * 3


# burst scheduler

def candidate(m, power=1 << 26):
    return {"m": m, "r": 0, "C": power, "F8": 8 * m}


def table(scheduler):
    return [(e["bin"], e["state"]) for e in scheduler.table]


def barred_outcome():
    scheduler = om.Scheduler(2, 8)
    ends = [(1000, 0, 100, "timeout")]
    assignments, _ = scheduler.decide([False, False], [0, 0], [0, 0], ends,
                                      [candidate(m) for m in (97, 102, 103, 104)])
    return [m for _, m, _ in assignments]


def test_barred_entry_covers_the_mask():
    assert barred_outcome() == [104]


def test_barred_check_fails_with_pending_reach(monkeypatch):
    monkeypatch.setattr(om, "BARRED_REACH", om.PENDING_REACH)
    assert barred_outcome() != [104]


def test_pending_entry_reports_a_collision_once():
    scheduler = om.Scheduler(1, 8)
    busy, bins, fw8 = [True], [196], [8 * 196]
    assignments, collisions = scheduler.decide(busy, bins, fw8, [], [candidate(196), candidate(200)])
    assert (assignments, list(collisions), table(scheduler)) == ([], [0], [(200, "pending")])
    assignments, collisions = scheduler.decide(busy, bins, fw8, [], [candidate(196), candidate(201)])
    assert (assignments, collisions, table(scheduler)) == ([], {}, [(200, "pending")])
    assignments, collisions = scheduler.decide(busy, bins, fw8, [], [candidate(196), candidate(203)])
    assert (list(collisions), table(scheduler)) == ([0], [(203, "pending")])


def test_masked_candidates_keep_an_entry():
    scheduler = om.Scheduler(2, 8)
    scheduler.decide([True, False], [299, 0], [8 * 299, 0], [(1000, 1, 295, "timeout")], [candidate(297), candidate(299)])
    assert table(scheduler) == [(295, "barred")]
    scheduler.decide([True, False], [299, 0], [8 * 299, 0], [], [candidate(297), candidate(299)])
    assert table(scheduler) == [(295, "barred")]
    scheduler.decide([True, False], [299, 0], [8 * 299, 0], [], [candidate(299)])
    assert table(scheduler) == []


def test_end_event_bars_an_entry_at_its_own_bin():
    scheduler = om.Scheduler(1, 8)
    scheduler.decide([True], [500], [4000], [], [candidate(200), candidate(500)])
    assert table(scheduler) == [(200, "pending")]
    assignments, _ = scheduler.decide([False], [0], [0], [(2000, 0, 201, "timeout")], [candidate(197), candidate(201)])
    assert assignments == [] and table(scheduler) == [(200, "barred")]


def test_record_entry_bars_its_lines_for_one_search():
    scheduler = om.Scheduler(2, 8)
    assignments, _ = scheduler.decide([False, False], [0, 0], [0, 0], [(1000, 0, 100, "record")],
                                      [candidate(100), candidate(106), candidate(124)])
    assert [m for _, m, _ in assignments] == [124] and table(scheduler) == []
    assignments, _ = scheduler.decide([False, True], [0, 124], [0, 8 * 124], [], [candidate(100), candidate(124)])
    assert [m for _, m, _ in assignments] == [100]


# bit and frame sync

class ScriptedLoop:
    """hands the lane (ur, ui) = (zr, zi) and ramps integ by 64 per sample"""

    def __init__(self, lock_at):
        self.base = 0
        self.integ = 0
        self.lock_at = lock_at
        self.count = 0

    def live(self, zr, zi):
        self.count += 1
        self.integ += 64
        return zr, zi

    @property
    def locked(self):
        return self.count > self.lock_at


class QuietModel:
    def __init__(self):
        self.xr = np.zeros(64, dtype=np.int64)
        self.xi = np.zeros(64, dtype=np.int64)
        self.kp, self.ki = 14, 8
        self.t0 = 0
        self.cic_fault = None
        self.end_events = []
        self.records = []


def biphase(bits, level=1500):
    values = []
    for b in bits:
        half = level if b else -level
        values += [half] * 4 + [-half] * 4
    return values


def scripted_lane(quiet, bits, lock_at=10 ** 6):
    lane = om.Lane(QuietModel(), 0)
    lane.assign(0, 100, 800)
    lane.loop = ScriptedLoop(lock_at)
    for n, ui in enumerate([0] * quiet + biphase(bits)):
        if not lane.busy:
            break
        lane.live_sample(64 * n + 63, 1000, ui)
    return lane


SYNC_BITS = [1] * 15 + list(om.FRAME_SYNC_NORMAL)


def test_bit_sync_on_the_eighth_peak():
    lane = scripted_lane(64, [1] * 15)
    assert lane.burst["bit_sync_at"] == [64 + 7 + 7 * 8] and lane.bit_phase == 7
    assert lane.counts == [0] * 8 and lane.decided == [1] * 7


def test_bit_sync_check_fails_with_twelve(monkeypatch):
    monkeypatch.setattr(om, "BIT_SYNC_COUNT", 12)
    lane = scripted_lane(64, [1] * 15)
    assert lane.burst["bit_sync_at"] != [64 + 7 + 7 * 8]


def test_frame_found_reads_the_loop_after_its_sample():
    frame_at = 64 + 7 + 23 * 8
    lane = scripted_lane(64, SYNC_BITS + [0], lock_at=frame_at)
    assert lane.burst["frame_at"] == frame_at
    assert lane.decided == [1] * 7 + list(om.FRAME_SYNC_NORMAL)
    assert lane.result["freq"] == 800 << 19 | (frame_at + 1)
    assert lane.result["locked"]


@pytest.mark.parametrize("quiet,found", [(64 + 768, True), (64 + 776, False)])
def test_frame_on_the_last_live_sample(quiet, found):
    lane = scripted_lane(quiet, SYNC_BITS)
    assert lane.frame_found == found
    assert lane.live_count == om.TIMEOUT_SAMPLES
    assert lane.busy == found


# collision frequency word

def test_collision_base_before_and_after_bit_sync():
    lane = om.Lane(QuietModel(), 0)
    lane.assign(0, 100, 803)
    lane.loop.base = 0x12345678
    lane.loop.integ = -0x1000
    lane.collide(803 - 5)
    assert lane.loop.base == (-5 << 25) & om.MASK32 and lane.loop.integ == 0
    lane.bit_sync = True
    lane.loop.base = 0x12345678
    lane.loop.integ = -0x1000
    lane.collide(803 - 5)
    assert lane.loop.base == 0x12344678 and lane.loop.integ == 0
    lane.loop.integ = 77
    lane.replay()
    assert lane.loop.base == 0x12344678 and lane.replays == 3


# whole block

def test_single_beacon_decodes():
    rng = random.Random(2)
    bits = beacon.message_bits(rng, True)
    signal = np.zeros(115000, dtype=complex)
    beacon.add_beacon(signal, 3000, beacon.bin_frequency(-77, 2), 6000, bits, 1.0)
    i, q = beacon.quantize(signal, 300, 4)
    model = om.Otranto(i, q, t0=0, frame_period=2100)
    model.run()
    assert len(model.records) == 1
    words = model.records[0]
    assert (words[0] >> 39) & 0x3F == 0
    assert (words[0] >> 45) & 5 == 5
    assert om.bits_to_int(bits[24:48]) == words[1] & 0xFFFFFF
    assert om.bits_to_int(bits[48:112]) == words[2]


@pytest.mark.parametrize("name", ["workload", "bitsync", "collide", "late"])
def test_cases_decode(name):
    result = gen_cases.CASES[name]()
    assert result[5] == []


# scheduler on beacons

def beacon_block(beacons, carriers=(), tail=4096, noise=20, seed=1, **config):
    """beacons as (start, bin, amplitude, long message); carriers as (start, bin, amplitude)"""
    rng = random.Random(seed)
    sent = [beacon.message_bits(rng, long_message) for _, _, _, long_message in beacons]
    n = max(start + beacon.burst_samples(bits) for (start, _, _, _), bits in zip(beacons, sent)) + tail
    signal = np.zeros(n, dtype=complex)
    for (start, m, amplitude, _), bits in zip(beacons, sent):
        beacon.add_beacon(signal, start, beacon.bin_frequency(m), amplitude, bits, rng.uniform(0, 2 * math.pi))
    for start, m, amplitude in carriers:
        beacon.add_carrier(signal, start, n - start, beacon.bin_frequency(m), amplitude, rng.uniform(0, 2 * math.pi))
    i, q = beacon.quantize(signal, noise, seed)
    model = om.Otranto(i, q, **config)
    model.run()
    messages = sorted(b["message"] for b in model.bursts() if "record" in b)
    return model, messages == sorted(bits[24:] for bits in sent)


def successor_outcomes(gaps, offsets, **config):
    failed = []
    for gap in gaps:
        for offset in offsets:
            first = (700, 200.1, 5000, False)
            second = (700 + beacon.burst_samples([0] * 112) + gap, 200.1 + offset, 5000, False)
            model, decoded = beacon_block([first, second], seed=gap + int(10 * offset), **config)
            if len(model.bursts()) != 2 or not decoded:
                failed.append((gap, offset, len(model.bursts()), len(model.records)))
    return failed


def test_beacon_after_a_record_at_its_frequency_takes_a_lane():
    config = dict(frame_period=2048, det_frames=1, threshold=4000000, capture=8)
    assert successor_outcomes((100, 500, 1000, 2000), (-0.4, 0.0, 0.4), **config) == []


def test_beacon_after_a_record_at_its_frequency_at_the_default_configuration():
    assert successor_outcomes((205, 2048), (-0.4, -0.2, 0.2, 0.4)) == []


def one_beacon_outcomes(threshold, frame_period, det_frames, amplitudes, starts, lane_needed=False):
    failed = []
    for amplitude in amplitudes:
        for index, start in enumerate(starts):
            offset = (index % 6) / 10
            model, decoded = beacon_block([(start, 150 + offset, amplitude, bool(index % 2))], seed=amplitude + index,
                                          frame_period=frame_period, det_frames=det_frames, threshold=threshold)
            lanes = len(model.bursts())
            if lanes > 1 or (lanes == 1 and not decoded) or (lane_needed and lanes == 0):
                failed.append((amplitude, offset, start, lanes, len(model.records)))
    return failed


def test_strong_beacon_takes_one_lane():
    # starts across a frame, where a frame that cuts the preamble shows side lobes
    starts = range(2048 + 64, 2048 + 1024, 96)
    assert one_beacon_outcomes(0x00100000, 2048, 1, [9000], starts) == []


@pytest.mark.parametrize("threshold", [0x01000000, 0x00400000, 0x00100000])
def test_one_beacon_takes_one_lane(threshold):
    failed = []
    for frame_period, det_frames in ((2048, 1), (1088, 4)):
        starts = [1000 + 389 * k % (frame_period * det_frames) for k in range(6)]
        failed += one_beacon_outcomes(threshold, frame_period, det_frames, range(2000, 11001, 1500), starts)
    assert failed == []


def lone_beacon_misses(frame_period, det_frames, threshold, amplitudes):
    """lone beacons that do not take exactly one lane and give their record"""
    starts = [1000 + 389 * k % (frame_period * det_frames) for k in range(6)]
    return one_beacon_outcomes(threshold, frame_period, det_frames, amplitudes, starts, lane_needed=True)


# at the default threshold a beacon under about 3,000 counts half a bin off is no candidate at all
LONE_CONFIGURATIONS = [
    (1088, 4, 0x01000000, range(4000, 11001, 1000)),
    (1088, 4, 0x00400000, range(2000, 11001, 1000)),
    (1088, 1, 0x00100000, range(2000, 11001, 1000)),
]


@pytest.mark.parametrize("frame_period,det_frames,threshold,amplitudes", LONE_CONFIGURATIONS)
def test_lone_beacon_takes_one_lane_and_gives_its_record(frame_period, det_frames, threshold, amplitudes):
    assert lone_beacon_misses(frame_period, det_frames, threshold, amplitudes) == []


def test_lone_beacon_check_fails_when_no_line_is_masked(monkeypatch):
    monkeypatch.setattr(om, "LINE_FACTORS", tuple((reach, 1 << 40) for reach, _ in om.LINE_FACTORS))
    assert lone_beacon_misses(1088, 1, 0x00100000, (11000,)) != []


def carrier_beside_a_beacon():
    # the carrier sits on the beacon's third harmonic line, 4.7 dB below the beacon
    start = 1000
    modulated = start + beacon.PREAMBLE_SAMPLES + 4 * beacon.BIT_SAMPLES
    model, decoded = beacon_block([(start, 150.2, 6000, False)], [(modulated, 156, 3500)], frame_period=2048,
                                  det_frames=1, threshold=0x00100000)
    first = next(s for s in model.searches if any(c["m"] == 156 for c in s["candidates"]) and s["snapshot"] > modulated)
    return model.bursts(), first, decoded


def test_comparable_carrier_beside_a_beacon_collides():
    bursts, first, decoded = carrier_beside_a_beacon()
    assert list(first["collisions"]) == [0] and [m for _, m, _ in first["assignments"]] == [156]
    assert [b["bin"] for b in bursts] == [150, 156] and decoded


def test_collision_check_fails_when_every_line_position_is_masked(monkeypatch):
    monkeypatch.setattr(om, "LINE_FACTORS", tuple((reach, 1) for reach, _ in om.LINE_FACTORS))
    _, first, _ = carrier_beside_a_beacon()
    assert list(first["collisions"]) != [0]


BESIDE_DISTANCES = (16, 19, 22, -16, -19, -22)


def late_beside_a_strong_beacon(distances):
    """distances at which a weak long beacon gets no lane before its preamble ends"""
    late = []
    for index, distance in enumerate(distances):
        strong = (3000, 300.2, 11000, False)
        weak = (3000 + 2000 + 1000 * index, 300 + distance, 3000, True)
        model, _ = beacon_block([strong, weak], noise=30, seed=20 + index)
        taken = [b["assigned"] for b in model.bursts() if abs(om.bin_distance(b["bin"], weak[1])) <= 1]
        if not taken or taken[0] >= weak[0] + beacon.PREAMBLE_SAMPLES:
            late.append(distance)
    return late


def test_weak_beacon_beside_a_strong_one_takes_a_lane_in_its_preamble():
    assert late_beside_a_strong_beacon(BESIDE_DISTANCES) == []


def test_beside_check_fails_with_one_line_factor_beyond_seven_bins(monkeypatch):
    monkeypatch.setattr(om, "LINE_FACTORS", gen_cases.RELEASE_13_FACTORS)
    assert late_beside_a_strong_beacon(BESIDE_DISTANCES) == list(BESIDE_DISTANCES)


# loop gains

def test_loop_gains_pass():
    run = subprocess.run([sys.executable, os.path.join(HERE, "loop_gains.py")], capture_output=True, text=True)
    assert run.returncode == 0 and run.stdout.strip().endswith("PASS")


def test_loop_gains_fail_on_bad_gain():
    run = subprocess.run([sys.executable, os.path.join(HERE, "loop_gains.py"), "--kp", "17"],
                         capture_output=True, text=True)
    assert run.returncode != 0 and run.stdout.strip().endswith("FAIL")


# status flags

FLAG_BITS = [om.FFT_LATE, om.SCHED_LATE, om.CAND_OVERFLOW, om.TABLE_OVERFLOW]


class ClearWins(om.StatusFlags):
    """a wrong register: the clear beats an event of the same cycle"""

    def cycle(self, events=0, write=None):
        clear = write & om.STATUS_FLAGS if write is not None else 0
        self.value = (self.value | (events & om.STATUS_FLAGS)) & ~clear
        return self.value


class ClearsEverything(om.StatusFlags):
    """a wrong register: any write clears every flag"""

    def cycle(self, events=0, write=None):
        self.value = (0 if write is not None else self.value) | (events & om.STATUS_FLAGS)
        return self.value


def after_meeting(flags, flag, offset, start=0):
    """the flag after its event in cycle 10 and a clear of it in cycle 10 + offset"""
    flags.value = start
    for cycle in range(20):
        flags.cycle(flag if cycle == 10 else 0, flag if cycle == 10 + offset else None)
    return flags.value & flag


def write_back(flags):
    """flags after a read, an event of another flag, and a write of the value read"""
    flags.value = om.CAND_OVERFLOW | om.TABLE_OVERFLOW
    read = om.status_word(flags.value, busy=0x5)
    flags.cycle(om.FFT_LATE)
    flags.cycle(write=read)
    return flags.value


def test_status_write_clears_each_flag_written_with_a_one():
    flags = om.StatusFlags()
    for flag in FLAG_BITS:
        flags.value = om.STATUS_FLAGS
        assert flags.cycle(write=flag) == om.STATUS_FLAGS & ~flag
    flags.cycle(write=om.STATUS_FLAGS)
    assert flags.value == 0


def test_status_write_of_zeros_and_read_only_bits_changes_nothing():
    flags = om.StatusFlags()
    for start in (0, om.FFT_LATE | om.TABLE_OVERFLOW, om.STATUS_FLAGS):
        flags.value = start
        for data in (0, 0xFFFFFFC3, 0x03FF0043):
            assert flags.cycle(write=data) == start
    word = om.status_word(flags.cycle(write=0xFFFFFFFF), twiddle_loaded=True, sweep_done=True, enable=True,
                          busy=0x3FF)
    assert word == 0x03FF0043


@pytest.mark.parametrize("flag", FLAG_BITS)
@pytest.mark.parametrize("start", [0, 1])
def test_event_in_the_clear_cycle_sets_the_flag(flag, start):
    outcomes = [after_meeting(om.StatusFlags(), flag, offset, start * flag) for offset in (-1, 0, 1)]
    assert outcomes == [flag, flag, 0]


def test_meeting_check_fails_when_the_clear_wins():
    outcomes = [after_meeting(ClearWins(), om.CAND_OVERFLOW, offset) for offset in (-1, 0, 1)]
    assert outcomes != [om.CAND_OVERFLOW, om.CAND_OVERFLOW, 0]


def test_write_back_clears_exactly_the_flags_read():
    assert write_back(om.StatusFlags()) == om.FFT_LATE


def test_write_back_check_fails_when_a_write_clears_everything():
    assert write_back(ClearsEverything()) != om.FFT_LATE


def noise_block(writes=(), probes=(), flags=om.StatusFlags):
    # noise over a threshold of 1 leaves far more than 64 candidates and 16 table entries in every search
    rng = np.random.default_rng(5)
    n = 4 * 1100 + 1024
    model = om.Otranto(rng.integers(-2000, 2000, n), rng.integers(-2000, 2000, n), frame_period=1100,
                       det_frames=1, threshold=1)
    model.flags = flags()
    for data, sample in writes:
        model.request_status_write(data, sample)
    model.run(probes=probes)
    return [model.probe_values[t][0x02] & om.STATUS_FLAGS for t in probes], model


SNAPSHOTS = [k * 1100 + 1023 for k in range(5)]
BLOCK_WRITES = [(om.CAND_OVERFLOW, SNAPSHOTS[0] + 10), (om.STATUS_FLAGS, SNAPSHOTS[1]), (0xFFFFFFC3, SNAPSHOTS[2]),
                (om.STATUS_FLAGS, SNAPSHOTS[2] + 1)]
BLOCK_PROBES = [SNAPSHOTS[0] - 1, SNAPSHOTS[0] + 1, SNAPSHOTS[1] - 1, SNAPSHOTS[1] + 1, SNAPSHOTS[2],
                SNAPSHOTS[2] + 2]
BOTH = om.CAND_OVERFLOW | om.TABLE_OVERFLOW


def test_block_flags_follow_searches_and_writes():
    flags, model = noise_block(BLOCK_WRITES, BLOCK_PROBES)
    assert flags == [0, BOTH, om.TABLE_OVERFLOW, BOTH, BOTH, 0]
    assert all(len(search["candidates"]) == om.CANDIDATE_WORDS and search["overflow"] for search in model.searches)


def test_block_check_fails_when_the_clear_wins():
    flags, _ = noise_block(BLOCK_WRITES, BLOCK_PROBES, ClearWins)
    assert flags != [0, BOTH, om.TABLE_OVERFLOW, BOTH, BOTH, 0]


def test_block_registers_identify_the_release():
    _, model = noise_block(probes=[100])
    values = model.probe_values[100]
    assert values[0x00] == 0x0A5A0004 and values[0x30] == 3
    assert values[0x02] == 0x00000043
