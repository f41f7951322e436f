import argparse
import math
import sys

import numpy as np

from otranto_model import MASK32, REPLAY_DELAY, LIVE_DELAY, CarrierLoop, signed32

DECIMATED_RATE = 3200.0
MODULATION_INDEX = 1.1


def poles(kp, ki, amplitude, delay):
    """closed-loop poles of the linearised loop, phase error gain amplitude counts per radian"""
    scale = amplitude * 2 * math.pi / 2 ** 32
    p = scale * 2 ** kp
    i = scale * 2 ** ki
    # z^D (z-1)^2 + (p+i) z^2 - p z = 0
    poly = np.zeros(delay + 3)
    poly[0:3] = [1, -2, 1]
    poly[delay] += p + i
    poly[delay + 1] += -p
    return np.roots(poly)


def simulate(kp, ki, amplitude, offset_hz, delay, count=512):
    step = 2 * math.pi * offset_hz / DECIMATED_RATE
    samples = [(int(round(amplitude * math.cos(step * n + 0.4))), int(round(amplitude * math.sin(step * n + 0.4))))
               for n in range(count)]
    loop = CarrierLoop(kp, ki)
    outputs = []
    if delay == LIVE_DELAY:
        for zr, zi in samples:
            outputs.append(loop.live(zr, zi))
    else:
        loop.replay(samples, delay=delay, outputs=outputs)
    frequency = signed32(loop.integ & MASK32) / 2 ** 32 * DECIMATED_RATE
    error = max(abs(ui) for _, ui in outputs[-64:]) / amplitude
    return loop.locked, frequency, error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kp", type=int, default=14)
    parser.add_argument("--ki", type=int, default=8)
    parser.add_argument("--amplitudes", default="2000,4000,6000,8000")
    parser.add_argument("--offset", type=float, default=25.0)
    args = parser.parse_args()
    amplitudes = [int(a) for a in args.amplitudes.split(",")]
    ok = True

    print("linearised loop, KP=%d KI=%d, largest pole radius" % (args.kp, args.ki))
    print("%10s %12s %10s %10s" % ("amplitude", "signal", "live", "replay"))
    for amplitude in amplitudes:
        for label, gain in (("carrier", 1.0), ("modulated", math.cos(MODULATION_INDEX))):
            radius = [max(abs(poles(args.kp, args.ki, amplitude * gain, d))) for d in (LIVE_DELAY, REPLAY_DELAY)]
            flag = "" if max(radius) < 1 else "  unstable"
            ok = ok and max(radius) < 1
            print("%10d %12s %10.4f %10.4f%s" % (amplitude, label, radius[0], radius[1], flag))

    for delay in (LIVE_DELAY, REPLAY_DELAY):
        limit = 0
        for amplitude in range(250, 32768, 250):
            if max(abs(poles(args.kp, args.ki, amplitude, delay))) >= 1:
                break
            limit = amplitude
        print("delay %d: stable for carrier amplitudes up to %d counts" % (delay, limit))

    print("lock from %.1f Hz, bit-true loop, 512 decimated samples" % args.offset)
    print("%10s %8s %8s %12s %12s" % ("amplitude", "delay", "locked", "freq (Hz)", "|e|/A end"))
    for amplitude in amplitudes:
        for delay in (LIVE_DELAY, REPLAY_DELAY):
            locked, frequency, error = simulate(args.kp, args.ki, amplitude, args.offset, delay)
            good = locked and abs(frequency - args.offset) < 1.0 and error < 0.05
            ok = ok and good
            print("%10d %8d %8s %12.3f %12.4f%s" % (amplitude, delay, locked, frequency, error,
                                                   "" if good else "  no lock"))

    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
