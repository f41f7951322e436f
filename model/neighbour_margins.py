import argparse
import random
import sys

import numpy as np

import beacon
import otranto_model as om
from line_margins import add_factors_option, factor_bands

STRONG = 11000
NOISE = 30


def beside(strong_bin, eighths, distance, delay, amplitude, seed, lanes, threshold):
    """a long beacon starting delay samples after a short strong one, distance bins from it"""
    rng = random.Random(seed)
    strong_bits = beacon.message_bits(rng, False)
    weak_bits = beacon.message_bits(rng, True)
    strong_start = 3000
    weak_start = strong_start + delay
    n = max(strong_start + beacon.burst_samples(strong_bits), weak_start + beacon.burst_samples(weak_bits)) + 3 * 4352
    signal = np.zeros(n, dtype=complex)
    beacon.add_beacon(signal, strong_start, beacon.bin_frequency(strong_bin, eighths), STRONG, strong_bits,
                      rng.uniform(0, 6.28))
    weak_bin = strong_bin + distance
    beacon.add_beacon(signal, weak_start, beacon.bin_frequency(weak_bin, rng.uniform(-2, 2)), amplitude, weak_bits,
                      rng.uniform(0, 6.28))
    i, q = beacon.quantize(signal, NOISE, seed)
    model = om.Otranto(i, q, lanes=lanes, threshold=threshold)
    model.run()
    weak = [b for b in model.bursts() if abs(om.bin_distance(b["bin"], weak_bin % 1024)) <= om.MASK_REACH]
    in_preamble = any(b["assigned"] < weak_start + beacon.PREAMBLE_SAMPLES for b in weak)
    record = any(b.get("end") == "record" for b in weak)
    return in_preamble, record


def main():
    parser = argparse.ArgumentParser()
    add_factors_option(parser)
    parser.add_argument("--amplitude", type=int, default=3000)
    parser.add_argument("--first", type=int, default=12, help="nearest distance in bins that must be assigned")
    parser.add_argument("--cases", type=int, default=6)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=0x01000000)
    args = parser.parse_args()
    om.LINE_FACTORS = factor_bands(parser, args.factors)

    # default configuration; the strong beacon within 350 bins of the centre and a quarter bin off,
    # the weak one 2,000 to 42,000 samples later, above and below it in turn
    ok = True
    print("%d-count beacon beside a %d-count one, %d cases a distance, DET_THRESHOLD 0x%08x, factors %s" % (
        args.amplitude, STRONG, args.cases, args.threshold, ",".join(str(f) for _, f in om.LINE_FACTORS)))
    print("%8s %12s %8s" % ("|d|", "in preamble", "record"))
    for distance in range(args.first, om.LINE_REACH + 1):
        assigned = records = 0
        for k in range(args.cases):
            rng = random.Random(1000 * distance + k)
            strong_bin = rng.randint(-350, 350)
            eighths = rng.uniform(-2, 2)
            delay = rng.randint(2000, 42000)
            sign = 1 if k % 2 else -1
            in_preamble, record = beside(strong_bin, eighths, sign * distance, delay, args.amplitude,
                                         7 * distance + k, args.lanes, args.threshold)
            assigned += in_preamble
            records += record
        good = assigned == args.cases
        ok = ok and good
        print("%8d %9d/%-2d %5d/%-2d%s" % (distance, assigned, args.cases, records, args.cases,
                                           "" if good else "  not assigned"), flush=True)
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
