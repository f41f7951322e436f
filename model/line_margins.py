import argparse
import random
import sys

import numpy as np

import beacon
import otranto_model as om

CONFIGURATIONS = [
    (2048, 1, 0x00100000), (1088, 4, 0x00100000), (1088, 4, 0x00400000),
    (2048, 1, 0x00400000), (1088, 4, 0x01000000), (2048, 1, 0x01000000),
]


def lone_beacon(amplitude, offset, start, frame_period, det_frames, threshold, long_message, noise, seed):
    rng = random.Random(seed)
    bits = beacon.message_bits(rng, long_message)
    n = start + beacon.burst_samples(bits) + 3 * frame_period * det_frames
    signal = np.zeros(n, dtype=complex)
    beacon.add_beacon(signal, start, beacon.bin_frequency(150, 8 * offset), amplitude, bits, rng.uniform(0, 6.28))
    i, q = beacon.quantize(signal, noise, seed)
    model = om.Otranto(i, q, frame_period=frame_period, det_frames=det_frames, threshold=threshold)
    model.run()
    return model


def add_factors_option(parser):
    parser.add_argument("--factors", default=",".join(str(f) for _, f in om.LINE_FACTORS),
                        help="factors of the distance bands, comma separated (the model's by default)")


def factor_bands(parser, text):
    """the model's distance bands with the factors given on the command line"""
    factors = [int(f) for f in text.split(",")]
    if len(factors) != len(om.LINE_FACTORS):
        parser.error("%d factors for %d bands" % (len(factors), len(om.LINE_FACTORS)))
    return tuple((reach, factor) for (reach, _), factor in zip(om.LINE_FACTORS, factors))


def main():
    parser = argparse.ArgumentParser()
    add_factors_option(parser)
    parser.add_argument("--noise", type=int, default=20)
    parser.add_argument("--margin", type=float, default=2.0)
    args = parser.parse_args()
    bands = factor_bands(parser, args.factors)

    # every line must reach a lane's mask, so the scheduler takes none of them
    om.LINE_FACTORS = tuple((reach, 1 << 40) for reach, _ in om.LINE_FACTORS)
    strongest = {}
    runs = 0
    for frame_period, det_frames, threshold in CONFIGURATIONS:
        for amplitude in range(2000, 11001, 1000):
            for k in range(6):
                start = 1000 + (7 * amplitude + 389 * k) % (frame_period * det_frames)
                model = lone_beacon(amplitude, k / 10, start, frame_period, det_frames, threshold, bool(k % 2),
                                    args.noise, amplitude + k)
                runs += 1
                if not model.bursts():
                    continue
                burst = model.bursts()[0]
                for search in model.searches:
                    if not burst["assigned"] <= search["snapshot"] < burst.get("end_sample", len(model.xr)):
                        continue
                    distances = [(abs(om.bin_distance(c["m"], burst["bin"])), c["C"]) for c in search["candidates"]]
                    power = sum(c for d, c in distances if d <= om.MASK_REACH)
                    for d, c in distances:
                        if d > om.MASK_REACH and power:
                            strongest[d] = max(strongest.get(d, 0.0), c / power)

    ok = True
    print("%d runs, strongest line against the power within the lane's mask" % runs)
    print("%8s %10s %10s %8s" % ("|d|", "C/S", "factor", "margin"))
    for d in sorted(strongest):
        factor = next((f for reach, f in bands if d <= reach), None)
        margin = 1 / (strongest[d] * factor) if factor else 0.0
        good = factor is not None and margin >= args.margin
        ok = ok and good
        print("%8d %10.4f %10s %8.2f%s" % (d, strongest[d], factor or "-", margin, "" if good else "  short"))
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
