#!/usr/bin/env python3
import math
import os
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, ROOT)

from model import lateen_model as lm  # noqa: E402

CARRIER_RATE = 122.88e6
FILTER_RATE = 30.72e6
OFFSET = 20.0e6
HALF_WIDTH = 9.0e6      # an 18 MHz occupied band on a 20 MHz raster
RECORD = 4096           # arrivals per measurement, a 30 kHz bin
AMPLITUDE = 60000


def cic_gain(frequency):
    x = math.pi * frequency / CARRIER_RATE
    if x == 0:
        return 1.0
    return abs(math.sin(4 * x) / (4 * math.sin(x))) ** lm.CIC_ORDER


def tone(frequency, count):
    step = frequency / CARRIER_RATE
    return [(int(round(AMPLITUDE * math.cos(2 * math.pi * step * a))),
             int(round(AMPLITUDE * math.sin(2 * math.pi * step * a)))) for a in range(count)]


def level(samples, frequency, rate):
    values = np.array([complex(i, q) for i, q in samples])
    n = np.arange(len(values))
    return abs(np.mean(values * np.exp(-2j * np.pi * frequency / rate * n)))


def decimator_output(frequency):
    config = lm.CarrierConfig(enable=True, fcw=0, coefficients=[0] * 32)
    path = lm.carrier_path(tone(frequency, 2 * RECORD), config)
    return path["v"][RECORD // 4:]


def interpolator_output(frequency):
    # A single centre tap turns the channel filter into a two-sample average.
    coefficients = [0] * 31 + [16384]
    config = lm.CarrierConfig(enable=True, fcw=0, coefficients=coefficients)
    path = lm.carrier_path(tone(frequency, 2 * RECORD), config)
    return path["remix"][RECORD:]


def decibels(ratio):
    return 20 * math.log10(ratio)


# FREQUENCY WORD WRITES

def strobe_step(path, strobe, config):
    old = strobe // 4 - 2
    e_i, e_q = path["e"][old]
    prev_i, prev_q = path["e"][old - 1]
    err = e_q * prev_i - e_i * prev_q
    return lm.wrap(min(max(err >> config.track_shift, -config.limit), config.limit), 32)


def fcw_write_failures():
    arrivals = tone(8.0e6, 400)
    old_word = int(5.0e6 / CARRIER_RATE * 2 ** 32)
    new_word = int(5.1e6 / CARRIER_RATE * 2 ** 32)
    config = lm.CarrierConfig(enable=True, fcw=old_word, track=True, track_shift=4, limit=0xFFFF,
                              coefficients=[0] * 31 + [16384])
    base = lm.carrier_path(arrivals, config)
    failures = []

    # The write lands on the arrival after a strobe, where that strobe's update was due.
    for write in (200, 203):
        path = lm.carrier_path(arrivals, config, fcw_writes={write: new_word})
        corr = path["corr"]
        phase = path["phase"]
        due = base["corr"][write] != base["corr"][write - 1]
        print(f"fcw write at arrival {write}: correction {base['corr'][write - 1]} before, "
              f"{corr[write]} at the write, {corr[write + 1]} and {corr[write + 4]} after")
        if path["remix"][:write + 1] != base["remix"][:write + 1] or phase[:write + 1] != \
                base["phase"][:write + 1]:
            failures.append(f"write at {write} changes the path before its arrival is stepped")
        if (phase[write] - phase[write - 1]) & 0xFFFFFFFF != \
                (old_word + base["corr"][write - 1]) & 0xFFFFFFFF:
            failures.append(f"write at {write} changes the step of the arrival before it")
        if corr[write] != 0 or (phase[write + 1] - phase[write]) & 0xFFFFFFFF != new_word:
            failures.append(f"arrival {write} not stepped with the new word and a zero correction")
        if write % 4 == 0:
            if not due:
                failures.append(f"no update was due at arrival {write}, nothing to cancel")
            if corr[write:write + 4] != [0] * 4:
                failures.append(f"the update due at arrival {write} was not cancelled")
            if corr[write + 4] != strobe_step(path, write + 3, config):
                failures.append(f"the strobe after the write at {write} does not update from zero")
        else:
            if corr[write + 1] != strobe_step(path, write, config):
                failures.append(f"the strobe at the write at {write} does not update from zero")
    return failures


def main():
    # the neighbour's edge nearest the fold lands on the wanted band's edge
    fold = FILTER_RATE - HALF_WIDTH
    edge = -HALF_WIDTH
    failures = []

    # ALIAS
    wanted = level(decimator_output(edge), edge, FILTER_RATE)
    folded = level(decimator_output(fold), edge, FILTER_RATE)
    dc = level(decimator_output(0.0), 0.0, FILTER_RATE)
    alias_model = decibels(dc / folded)
    alias_edge = decibels(wanted / folded)
    alias_formula = -decibels(cic_gain(fold))

    # IMAGE
    base = level(interpolator_output(edge), edge, CARRIER_RATE)
    image = level(interpolator_output(edge), edge + FILTER_RATE, CARRIER_RATE)
    image_model = decibels(base / image)
    image_formula = -decibels(cic_gain(fold) / cic_gain(HALF_WIDTH))

    third_order = -0.6 * decibels(cic_gain(fold))

    print(f"offset {OFFSET / 1e6:.2f} MHz, wanted band +-{HALF_WIDTH / 1e6:.2f} MHz, "
          f"worst fold from {fold / 1e6:.2f} MHz")
    print(f"alias rejection (model, against DC)          {alias_model:6.2f} dB")
    print(f"alias rejection (model, against band edge)   {alias_edge:6.2f} dB")
    print(f"alias rejection (CIC formula, against DC)    {alias_formula:6.2f} dB")
    print(f"image rejection (model, against band edge)   {image_model:6.2f} dB")
    print(f"image rejection (CIC formula, against edge)  {image_formula:6.2f} dB")
    print(f"third-order CIC for comparison (formula)     {third_order:6.2f} dB")

    if abs(alias_model - alias_formula) > 1.0:
        failures.append("alias rejection of the model differs from the CIC formula")
    if abs(image_model - image_formula) > 1.5:
        failures.append("image rejection of the model differs from the CIC formula")
    if alias_model < 40.0 or image_model < 35.0:
        failures.append("rejection below the fifth-order figure")

    failures += fcw_write_failures()

    for failure in failures:
        print("FAIL", failure)
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
