#!/usr/bin/env python3
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import generate as cases  # noqa: E402
from generate import lm  # noqa: E402

PERIOD = 2048
REPEATS = 4
FIRST_WORD = 252
CANDIDATES = 8
WINDOW = 1600
COMMAND = "python3 tests/cases/restart.py"

# The enable bits return at arrivals that the crossing decides, and the bench wants zero output
# until the restarted sum leaves zero. Every carrier's filter therefore has the same sign, so that
# no part of the sum leaves zero before the whole does.
DC_COEFFICIENTS = {
    3: [cases.WIDE, cases.NARROW],
    4: [cases.WIDE, cases.NARROW, None, cases.NARROW],
}


# The conv_held run resets the conv domain alone twice: in the workload, and in the rounding case
# after a dsp restart. The carrier paths then go on from the arrivals they have had, and how many
# came before each cut is left to the crossing, so the output from the release on is given for
# each count from CUT_FIRST on.
CUT_FIRST = (542, 793)
CUT_CANDIDATES = 8
CUT_WINDOW = 400


def restart(carriers):
    # The carriers sit at DC with tracking off, so the dsp-side reset values
    # differ from the configuration only in the enable bits, which gate the sum
    # and nothing that the paths remember.
    conv_i, conv_q = cases.multicarrier(
        PERIOD, [(0.5, 14, 0), (-25.0, 18, -3), (30.0, 18, -1), (45.0, 10, -6)], seed=11)
    management = lm.Management(carriers)
    script = cases.Script(management)
    script.add(lm.OP_READ, lm.REG_ID, [1])
    at_dc = [(carrier, coefficients)
             for carrier, coefficients in enumerate(DC_COEFFICIENTS[carriers]) if coefficients]
    for carrier, coefficients in at_dc:
        cases.load(script, carrier, 0, coefficients, both=True)
    for carrier, _ in at_dc:
        cases.configure(script, carrier, True, 0.0)
    script.add(lm.OP_READ, lm.carrier_register(0, 0), [4])
    for carrier in range(cases.RELEASED_CARRIERS, carriers):
        script.add(lm.OP_READ, lm.carrier_register(carrier, 0), [4])
    script.write("restart_setup")

    stimulus = list(zip(conv_i * REPEATS, conv_q * REPEATS))
    configs = management.carrier_configs()
    result = lm.run_datapath(conv_i * REPEATS, conv_q * REPEATS, configs)
    cases.write_samples("restart_stim.hex", stimulus)
    cases.write_samples("restart_expect.hex", result["conv_out"])

    # After a dsp reset every path starts again from arrival 0 at rx FIFO word
    # p0, which the crossing decides, so the output is given for each p0 from
    # FIRST_WORD on (modulo the stimulus period of PERIOD / 4 words).
    words = PERIOD // 4
    arrivals = lm.rx_front(conv_i * 3, conv_q * 3)[words:]
    needed = WINDOW // 4 + 16
    windows = []
    for candidate in range(CANDIDATES):
        first = (FIRST_WORD + candidate) % words
        span = arrivals[first:first + needed]
        paths = [lm.carrier_path(span, config) for config in configs]
        windows += lm.tx_back(lm.carrier_sum(paths, configs))[:WINDOW]
    cases.write_samples("restart_windows.hex", windows)


def conv_restarts(carriers):
    management, _ = cases.workload_setup(carriers)
    configs = management.carrier_configs()
    stimuli = (cases.workload_stimulus(carriers), cases.rounding_stimulus(carriers))
    windows = []
    for (conv_i, conv_q), first in zip(stimuli, CUT_FIRST):
        arrivals = lm.rx_front(conv_i, conv_q)
        for count in range(first, first + CUT_CANDIDATES):
            span = arrivals[:count] + arrivals[:CUT_WINDOW // 4 + 16]
            paths = [lm.carrier_path(span, config) for config in configs]
            windows += lm.tx_back(lm.carrier_sum(paths, configs)[count:])[:CUT_WINDOW]
    cases.write_samples("conv_restart_windows.hex", windows)


if __name__ == "__main__":
    arguments = cases.parse_arguments("Writes the restart case from the reference model.")
    cases.configure_output(arguments.carriers, arguments.out, COMMAND)
    restart(arguments.carriers)
    conv_restarts(arguments.carriers)
