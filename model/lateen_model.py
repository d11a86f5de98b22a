import math

NUM_CARRIERS = 3

H1 = [6, 0, -55, 0, 305, 512, 305, 0, -55, 0, 6]
H2 = [-28, 0, 244, 0, -868, 0, 2302, 0, -5653, 0, 20387, 32768, 20387, 0,
      -5653, 0, 2302, 0, -868, 0, 244, 0, -28]

CIC_ORDER = 5
CIC_WIDTH = 28


# ARITHMETIC

def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def round_shift(value, shift, width):
    return saturate((value + (1 << (shift - 1))) >> shift, width)


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_signed(value, width):
    return wrap(value, width)


def make_sine_table():
    table = []
    for k in range(1024):
        exact = 32767 * math.sin(2 * math.pi * k / 1024) + 0.5
        # A value this close to an integer would make the table depend on the libm in use.
        if k % 256 and abs(exact - round(exact)) < 1e-6:
            raise ValueError(f"sine entry {k} too close to a rounding boundary")
        table.append(math.floor(exact))
    return table


SINE = make_sine_table()


def sin_cos(theta):
    return SINE[theta & 1023], SINE[(theta + 256) & 1023]


# RX FRONT

def halfband_decimate(samples, taps, shift):
    out = []
    for m in range(len(samples) // 2):
        acc = 0
        for k, h in enumerate(taps):
            index = 2 * m + 1 - k
            if h and 0 <= index < len(samples):
                acc += h * samples[index]
        out.append(round_shift(acc, shift, 18))
    return out


def rx_front(conv_i, conv_q):
    """Returns the rx FIFO words y2[p] as (i, q) pairs."""
    y1_i = halfband_decimate(conv_i, H1, 8)
    y1_q = halfband_decimate(conv_q, H1, 8)
    y2_i = halfband_decimate(y1_i, H2, 16)
    y2_q = halfband_decimate(y1_q, H2, 16)
    return list(zip(y2_i, y2_q))


# TX BACK

def halfband_interpolate(samples, taps, shift, width):
    stuffed = []
    for value in samples:
        stuffed.append(value)
        stuffed.append(0)
    out = []
    for t in range(len(stuffed)):
        acc = 0
        for k, h in enumerate(taps):
            if h and t - k >= 0:
                acc += h * stuffed[t - k]
        out.append(round_shift(acc, shift, width))
    return out


def tx_back(words):
    """Takes tx FIFO words s[j] as (i, q) pairs and returns conv_out[i] pairs."""
    s_i = [w[0] for w in words]
    s_q = [w[1] for w in words]
    z1_i = halfband_interpolate(s_i, H2, 15, 18)
    z1_q = halfband_interpolate(s_q, H2, 15, 18)
    out_i = halfband_interpolate(z1_i, H1, 11, 16)
    out_q = halfband_interpolate(z1_q, H1, 11, 16)
    return list(zip(out_i, out_q))


# CARRIER PATH

class CarrierConfig:
    def __init__(self, enable=True, fcw=0, track=False, track_shift=0,
                 limit=0, coefficients=None):
        self.enable = enable
        self.fcw = fcw & 0xFFFFFFFF
        self.track = track
        self.track_shift = track_shift
        self.limit = limit
        self.coefficients = coefficients or [0] * 32


def channel_filter(v_i, v_q, n, coefficients):
    acc_i = 0
    acc_q = 0
    for k in range(32):
        near = n - k
        far = n - 63 + k
        sum_i = (v_i[near] if near >= 0 else 0) + (v_i[far] if far >= 0 else 0)
        sum_q = (v_q[near] if near >= 0 else 0) + (v_q[far] if far >= 0 else 0)
        acc_i += coefficients[k] * sum_i
        acc_q += coefficients[k] * sum_q
    return round_shift(acc_i, 15, 18), round_shift(acc_q, 15, 18)


def carrier_path(arrivals, config, coefficient_schedule=None, fcw_writes=None):
    """Runs one carrier path over the arrivals and returns its remix output r[a].

    coefficient_schedule, if given, maps a frame number to that frame's 32
    blended coefficients, and config.coefficients serves the other frames.
    fcw_writes, if given, maps an arrival to the NCO_FCW word written there.
    """
    count = len(arrivals)
    fcw = config.fcw
    phase = 0
    corr = 0
    pending_corr = None
    integ_i = [0] * CIC_ORDER
    integ_q = [0] * CIC_ORDER
    comb_i = [0] * CIC_ORDER
    comb_q = [0] * CIC_ORDER
    v_i = []
    v_q = []
    e_i = []
    e_q = []
    diff_i = [0] * CIC_ORDER
    diff_q = [0] * CIC_ORDER
    interp_i = [0] * CIC_ORDER
    interp_q = [0] * CIC_ORDER
    stuffed = {}
    remix = []
    correction = []
    phases = []

    for a in range(count):
        if pending_corr is not None and a == pending_corr[0]:
            corr = pending_corr[1]
            pending_corr = None

        # A frequency word written at arrival a steps arrival a with a correction of zero. It comes
        # after the tracking update due at a, which it therefore cancels.
        if fcw_writes is not None and a in fcw_writes:
            fcw = fcw_writes[a] & 0xFFFFFFFF
            corr = 0
        theta = phase >> 22
        sine, cosine = sin_cos(theta)
        x_i, x_q = arrivals[a]

        # down-mix and decimator integrators
        d_i = round_shift(x_i * cosine + x_q * sine, 15, 18)
        d_q = round_shift(x_q * cosine - x_i * sine, 15, 18)
        integ_i[0] = wrap(integ_i[0] + d_i, CIC_WIDTH)
        integ_q[0] = wrap(integ_q[0] + d_q, CIC_WIDTH)
        for k in range(1, CIC_ORDER):
            integ_i[k] = wrap(integ_i[k] + integ_i[k - 1], CIC_WIDTH)
            integ_q[k] = wrap(integ_q[k] + integ_q[k - 1], CIC_WIDTH)

        # strobe: combs, channel filter, tracking
        if a % 4 == 3:
            n = a // 4
            stage_i, stage_q = integ_i[-1], integ_q[-1]
            for k in range(CIC_ORDER):
                previous_i, previous_q = comb_i[k], comb_q[k]
                comb_i[k], comb_q[k] = stage_i, stage_q
                stage_i = wrap(stage_i - previous_i, CIC_WIDTH)
                stage_q = wrap(stage_q - previous_q, CIC_WIDTH)
            v_i.append(round_shift(stage_i, 10, 18))
            v_q.append(round_shift(stage_q, 10, 18))

            if coefficient_schedule is not None and n in coefficient_schedule:
                coefficients = coefficient_schedule[n]
            else:
                coefficients = config.coefficients
            out_i, out_q = channel_filter(v_i, v_q, n, coefficients)
            e_i.append(out_i)
            e_q.append(out_q)

            # interpolator combs on frame n, injected at arrival 4n + 12
            stage_i, stage_q = out_i, out_q
            for k in range(CIC_ORDER):
                previous_i, previous_q = diff_i[k], diff_q[k]
                diff_i[k], diff_q[k] = stage_i, stage_q
                stage_i = wrap(stage_i - previous_i, CIC_WIDTH)
                stage_q = wrap(stage_q - previous_q, CIC_WIDTH)
            stuffed[4 * n + 12] = (stage_i, stage_q)

            # tracking on frame n - 2
            old = n - 2
            if config.track and old >= 0:
                prev_i = e_i[old - 1] if old >= 1 else 0
                prev_q = e_q[old - 1] if old >= 1 else 0
                err = e_q[old] * prev_i - e_i[old] * prev_q
                step = min(max(err >> config.track_shift, -config.limit), config.limit)
                pending_corr = (a + 1, wrap(corr + step, 32))

        # interpolator integrators and remix
        u_i, u_q = stuffed.pop(a, (0, 0))
        interp_i[0] = wrap(interp_i[0] + u_i, CIC_WIDTH)
        interp_q[0] = wrap(interp_q[0] + u_q, CIC_WIDTH)
        for k in range(1, CIC_ORDER):
            interp_i[k] = wrap(interp_i[k] + interp_i[k - 1], CIC_WIDTH)
            interp_q[k] = wrap(interp_q[k] + interp_q[k - 1], CIC_WIDTH)
        o_i = round_shift(interp_i[-1], 8, 18)
        o_q = round_shift(interp_q[-1], 8, 18)
        r_i = round_shift(o_i * cosine - o_q * sine, 15, 18)
        r_q = round_shift(o_q * cosine + o_i * sine, 15, 18)
        remix.append((r_i, r_q))

        # phase update with the correction in effect at this arrival
        correction.append(corr)
        phases.append(phase)
        phase = (phase + fcw + corr) & 0xFFFFFFFF

    return {"remix": remix, "v": list(zip(v_i, v_q)), "e": list(zip(e_i, e_q)),
            "corr": correction, "phase": phases}


def carrier_sum(paths, configs):
    count = len(paths[0]["remix"])
    words = []
    for a in range(count):
        total_i = 0
        total_q = 0
        for path, config in zip(paths, configs):
            if config.enable:
                total_i += path["remix"][a][0]
                total_q += path["remix"][a][1]
        words.append((saturate(total_i, 18), saturate(total_q, 18)))
    return words


def run_datapath(conv_i, conv_q, configs, schedules=None, fcw_writes=None):
    """Full chain from conv_in samples (from x0[0]) to conv_out samples.

    fcw_writes, if given, holds each carrier's NCO_FCW writes as carrier_path takes them.
    """
    arrivals = rx_front(conv_i, conv_q)
    schedules = schedules or [None] * len(configs)
    fcw_writes = fcw_writes or [None] * len(configs)
    paths = [carrier_path(arrivals, config, schedule, writes)
             for config, schedule, writes in zip(configs, schedules, fcw_writes)]
    words = carrier_sum(paths, configs)
    return {"arrivals": arrivals, "paths": paths, "tx": words,
            "conv_out": tx_back(words)}


# CROSSFADE

def blend(active, standby, alpha):
    return active + (((standby - active) * alpha) >> 8)


def fade_schedule(active, standby, first_frame, length_code):
    length = 1 << length_code
    schedule = {}
    for i in range(length):
        alpha = (i + 1) << (8 - length_code)
        schedule[first_frame + i] = [blend(a, s, alpha) for a, s in zip(active, standby)]
    return schedule


# BAND SCANNER

def scanner(arrivals, dwell, threshold, blocks=None):
    """Returns the power P of each block in order, from arrival 0."""
    size = 1 << (dwell + 4)
    powers = []
    block = 0
    while (block + 1) * size <= len(arrivals) and (blocks is None or block < blocks):
        bin_index = block % 256
        sum_i = 0
        sum_q = 0
        for i in range(size):
            x_i, x_q = arrivals[block * size + i]
            sine, cosine = sin_cos((4 * bin_index * i) & 1023)
            sum_i += round_shift(x_i * cosine + x_q * sine, 15, 18)
            sum_q += round_shift(x_q * cosine - x_i * sine, 15, 18)
        sum_i = wrap(sum_i, 26)
        sum_q = wrap(sum_q, 26)
        t_i = sum_i >> (dwell + 4)
        t_q = sum_q >> (dwell + 4)
        powers.append(min((t_i * t_i + t_q * t_q) >> 3, 0xFFFFFFFF))
        block += 1
    return powers


# MANAGEMENT PROTOCOL

OP_NOP = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_COEF_LOAD = 0x03
OP_CROSSFADE = 0x04
OP_PMAP_READ = 0x05

OK = 0x00
BAD_REQUEST = 0x01
REFUSED = 0x02
IN_RESET = 0x03
BAD_ADDRESS = 0x04

ID_VALUE = 0x4C440000

REG_ID = 0x0000
REG_STATUS = 0x0001
REG_RESET_STATE = 0x0002
REG_SCAN_CTRL = 0x0200
REG_THRESHOLD = 0x0201
REG_SCAN_STATUS = 0x0202
REG_ACTIVE_MAP = 0x0208

CARRIER_CTRL = 0
NCO_FCW = 1
TRACK_LIMIT = 2
ACTIVE_HALF = 3
TRACK_CORR = 4
FADE_STATE = 5


def carrier_register(carrier, offset):
    return 0x0100 + 0x10 * carrier + offset


def header(opcode, tag, operand):
    return ((opcode & 0xFF) << 24) | ((tag & 0xFF) << 16) | (operand & 0xFFFF)


def response_header(opcode, tag, status):
    return ((opcode & 0xFF) << 24) | ((tag & 0xFF) << 16) | ((status & 0xFF) << 8)


def coef_operand(carrier, preset, both=False):
    return ((carrier & 0xF) << 12) | ((preset & 7) << 9) | (int(both) << 8)


def crossfade_operand(carrier, preset, length_code):
    return ((carrier & 0xF) << 12) | ((preset & 7) << 9) | (length_code & 0xF)


def carrier_ctrl(enable, track=False, preset=0, track_shift=0):
    return int(enable) | (int(track) << 1) | ((preset & 7) << 4) | ((track_shift & 31) << 8)


class Management:
    """Master copy and packet outcomes as seen from the ports, for requests
    whose answer does not depend on timing inside the block."""

    RW_MASKS = {CARRIER_CTRL: 0x1F73, NCO_FCW: 0xFFFFFFFF,
                TRACK_LIMIT: 0xFFFFFFFF, ACTIVE_HALF: 0xFF}

    def __init__(self, num_carriers=NUM_CARRIERS):
        self.num_carriers = num_carriers
        self.registers = {REG_SCAN_CTRL: 0, REG_THRESHOLD: 0}
        for c in range(num_carriers):
            for offset in self.RW_MASKS:
                self.registers[carrier_register(c, offset)] = 0
        self.coefficients = [[[0, 0] for _ in range(256)] for _ in range(num_carriers)]
        self.request_error = 0      # STATUS[3]

    def valid_address(self, address):
        if address in (REG_ID, REG_STATUS, REG_RESET_STATE, REG_SCAN_STATUS):
            return True
        if address in self.registers:
            return True
        if REG_ACTIVE_MAP <= address < REG_ACTIVE_MAP + 8:
            return True
        base = address - 0x0100
        return 0 <= base < 0x10 * self.num_carriers and base % 0x10 <= FADE_STATE

    def write_mask(self, address):
        if address in (REG_SCAN_CTRL,):
            return 0x71
        if address == REG_THRESHOLD:
            return 0xFFFFFFFF
        return self.RW_MASKS.get((address - 0x0100) % 0x10, 0)

    def active_half(self, carrier, preset):
        return (self.registers[carrier_register(carrier, ACTIVE_HALF)] >> preset) & 1

    def request(self, words):
        """Takes one request packet and returns its response packet, or None
        when the outcome is not fixed by the ports alone."""
        first = words[0]
        opcode = first >> 24
        tag = (first >> 16) & 0xFF
        operand = first & 0xFFFF
        body = words[1:]

        def answer(status, data=()):
            if status in (BAD_REQUEST, BAD_ADDRESS):
                self.request_error = 1
            return [response_header(opcode, tag, status)] + (list(data) if status == OK else [])

        if opcode == OP_NOP:
            return answer(OK) if not body else answer(BAD_REQUEST)
        if opcode == OP_WRITE:
            if not 1 <= len(body) <= 64:
                return answer(BAD_REQUEST)
            for i, value in enumerate(body):
                address = operand + i
                if not self.valid_address(address):
                    return answer(BAD_ADDRESS)
                if address in self.registers:
                    self.registers[address] = value & self.write_mask(address)
                if address == REG_STATUS and value & 0x8:
                    self.request_error = 0
            return answer(OK)
        if opcode == OP_READ:
            if len(body) != 1 or not 1 <= body[0] <= 64:
                return answer(BAD_REQUEST)
            addresses = [operand + i for i in range(body[0])]
            if not all(self.valid_address(address) for address in addresses):
                return answer(BAD_ADDRESS)
            data = []
            for address in addresses:
                if address == REG_ID:
                    data.append(ID_VALUE + self.num_carriers)
                elif address in self.registers:
                    data.append(self.registers[address])
                else:
                    return None
            return answer(OK, data)
        if opcode == OP_COEF_LOAD:
            carrier = operand >> 12
            preset = (operand >> 9) & 7
            both = (operand >> 8) & 1
            if len(body) != 32 or carrier >= self.num_carriers:
                return answer(BAD_REQUEST)
            standby = 1 - self.active_half(carrier, preset)
            for k, value in enumerate(body):
                word = self.coefficients[carrier][32 * preset + k]
                if both:
                    word[0] = word[1] = to_signed(value, 16)
                else:
                    word[standby] = to_signed(value, 16)
            return answer(OK)
        if opcode == OP_CROSSFADE:
            carrier = operand >> 12
            if body or carrier >= self.num_carriers or (operand & 0xF) > 8:
                return answer(BAD_REQUEST)
            return None
        if opcode == OP_PMAP_READ:
            if len(body) != 1 or not 1 <= body[0] <= 256:
                return answer(BAD_REQUEST)
            return None
        return answer(BAD_REQUEST)

    def live_coefficients(self, carrier):
        preset = (self.registers[carrier_register(carrier, CARRIER_CTRL)] >> 4) & 7
        half = self.active_half(carrier, preset)
        return [self.coefficients[carrier][32 * preset + k][half] for k in range(32)]

    def carrier_configs(self):
        configs = []
        for c in range(self.num_carriers):
            ctrl = self.registers[carrier_register(c, CARRIER_CTRL)]
            limit = self.registers[carrier_register(c, TRACK_LIMIT)] & 0xFFFF
            configs.append(CarrierConfig(
                enable=bool(ctrl & 1), fcw=self.registers[carrier_register(c, NCO_FCW)],
                track=bool(ctrl & 2), track_shift=(ctrl >> 8) & 31, limit=limit,
                coefficients=self.live_coefficients(c)))
        return configs
