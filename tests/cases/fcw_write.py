#!/usr/bin/env python3
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import generate as cases  # noqa: E402
from generate import lm  # noqa: E402

# Written into tests/cases by this command, and into tests/cases/carriers4 with --carriers 4.
COMMAND = "python3 tests/cases/fcw_write.py"
LENGTH = 2048
TONE_OFFSET = 3.0

# The new words lie below the old one. A step up of about twice the correction at the write would
# let a write that keeps the old correction for one arrival pass for a landing one arrival early.
OLD_FREQUENCY = 5.3
NEW_FREQUENCIES = [5.0, 5.1, 5.2]
TRACK_SHIFT = 4
TRACK_LIMIT = 0xFFFF

# A lone first tap passes the tone with no filter delay, so the loop steps at its limit from the
# first frames on. The tap's echo, 63 frames later, comes after the compared samples.
DIRECT = [16384] + [0] * 31

# The bench sends each write about 124 arrivals after the conv release, and the crossing decides
# the arrival where it lands, so the output is given for each landing from FIRST_LANDING on.
# Samples before TAIL_FIRST come from words ahead of every candidate and are the same for all.
FIRST_LANDING = 126
CANDIDATES = 10
TAIL_FIRST = 4 * FIRST_LANDING
TAIL_LAST = 4 * (FIRST_LANDING + CANDIDATES) + 150


def tone(frequency, length, peak=0.45):
    step = 2 * math.pi * frequency * 1e6 / cases.CONV_RATE
    amplitude = peak * 32767
    conv_i = [int(round(amplitude * math.cos(step * n))) for n in range(length)]
    conv_q = [int(round(amplitude * math.sin(step * n))) for n in range(length)]
    return conv_i, conv_q


def fcw_write(carriers):
    carrier = cases.FOCUS_CARRIER[carriers]
    management = lm.Management(carriers)
    script = cases.Script(management)
    script.add(lm.OP_READ, lm.REG_ID, [1])
    cases.load(script, carrier, 0, DIRECT, both=True)
    cases.configure(script, carrier, True, OLD_FREQUENCY, track=True, shift=TRACK_SHIFT,
                    limit=TRACK_LIMIT)
    script.add(lm.OP_READ, lm.carrier_register(carrier, 0), [4])
    script.write("fcw_write_setup")

    words = [cases.fcw(frequency) for frequency in [OLD_FREQUENCY] + NEW_FREQUENCIES]
    cases.write_samples("fcw_write_words.hex", [(word >> 16, word & 0xFFFF) for word in words])

    conv_i, conv_q = tone(OLD_FREQUENCY + TONE_OFFSET, LENGTH)
    cases.write_samples("fcw_write_stim.hex", zip(conv_i, conv_q))
    configs = management.carrier_configs()
    result = lm.run_datapath(conv_i, conv_q, configs)
    cases.write_samples("fcw_write_expect.hex", result["conv_out"])

    # Only the written carrier's path changes with the landing.
    arrivals = result["arrivals"][:TAIL_LAST // 4 + 16]
    paths = [lm.carrier_path(arrivals, config) for config in configs]
    windows = []
    for word in words[1:]:
        tails = []
        for landing in range(FIRST_LANDING, FIRST_LANDING + CANDIDATES):
            paths[carrier] = lm.carrier_path(arrivals, configs[carrier], fcw_writes={landing: word})
            output = lm.tx_back(lm.carrier_sum(paths, configs))
            if output[:TAIL_FIRST] != result["conv_out"][:TAIL_FIRST]:
                raise ValueError(f"a write at arrival {landing} moves conv_out before {TAIL_FIRST}")
            if output[TAIL_FIRST:TAIL_LAST] in tails:
                raise ValueError(f"two landings of word {word:08x} give the same conv_out")
            tails.append(output[TAIL_FIRST:TAIL_LAST])
        for tail in tails:
            windows += tail
    cases.write_samples("fcw_write_windows.hex", windows)

    corr = result["paths"][carrier]["corr"]
    print(f"fcw_write: carrier {carrier}, correction {corr[FIRST_LANDING]} at arrival "
          f"{FIRST_LANDING}, {CANDIDATES} landings for each of {len(words) - 1} words")


if __name__ == "__main__":
    arguments = cases.parse_arguments("Writes the NCO_FCW write case from the reference model.")
    cases.configure_output(arguments.carriers, arguments.out, COMMAND)
    fcw_write(arguments.carriers)
