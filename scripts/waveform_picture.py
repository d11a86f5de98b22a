#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import zlib

import numpy

CONTROLLERS = {
    "a": ("A", "u_ctrl_dsp", "dsp_clk"),
    "b": ("B", "u_ctrl_conv", "conv_clk"),
    "m": ("M", "u_ctrl_mgmt", "mgmt_clk"),
}

# FONT
# 5 x 8 glyphs, rows top to bottom, the last row for descenders.
GLYPHS = {
    "a": "..... ..... .###. ....# .#### #...# .#### .....",
    "b": "#.... #.... ####. #...# #...# #...# ####. .....",
    "c": "..... ..... .###. #.... #.... #.... .###. .....",
    "d": "....# ....# .#### #...# #...# #...# .#### .....",
    "e": "..... ..... .###. #...# ##### #.... .###. .....",
    "f": "..##. .#... ####. .#... .#... .#... .#... .....",
    "g": "..... ..... .#### #...# #...# .#### ....# .###.",
    "h": "#.... #.... ####. #...# #...# #...# #...# .....",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###. .....",
    "j": "...#. ..... ..##. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#. .....",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###. .....",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.# .....",
    "n": "..... ..... ####. #...# #...# #...# #...# .....",
    "o": "..... ..... .###. #...# #...# #...# .###. .....",
    "p": "..... ..... ####. #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #.... .....",
    "s": "..... ..... .#### #.... .###. ....# ####. .....",
    "t": ".#... .#... ####. .#... .#... .#..# ..##. .....",
    "u": "..... ..... #...# #...# #...# #..## .##.# .....",
    "v": "..... ..... #...# #...# #...# .#.#. ..#.. .....",
    "w": "..... ..... #...# #.#.# #.#.# #.#.# .#.#. .....",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...# .....",
    "y": "..... ..... #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... ##### .....",
    "A": ".###. #...# #...# ##### #...# #...# #...# .....",
    "B": "####. #...# #...# ####. #...# #...# ####. .....",
    "C": ".###. #...# #.... #.... #.... #...# .###. .....",
    "D": "###.. #..#. #...# #...# #...# #..#. ###.. .....",
    "F": "##### #.... #.... ####. #.... #.... #.... .....",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...# .....",
    "S": ".#### #.... #.... .###. ....# ....# ####. .....",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#.. .....",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###. .....",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###. .....",
    "2": ".###. #...# ....# ...#. ..#.. .#... ##### .....",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###. .....",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#. .....",
    "5": "##### #.... ####. ....# ....# #...# .###. .....",
    "6": "..##. .#... #.... ####. #...# #...# .###. .....",
    "7": "##### ....# ...#. ..#.. .#... .#... .#... .....",
    "8": ".###. #...# #...# .###. #...# #...# .###. .....",
    "9": ".###. #...# #...# .#### ....# ...#. .##.. .....",
    ".": "..... ..... ..... ..... ..... .##.. .##.. .....",
    ",": "..... ..... ..... ..... ..... .##.. ..#.. .#...",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    "-": "..... ..... ..... ##### ..... ..... ..... .....",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#. .....",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#... .....",
    ":": "..... .##.. .##.. ..... .##.. .##.. ..... .....",
    "/": "..... ....# ...#. ..#.. .#... #.... ..... .....",
    "=": "..... ..... ##### ..... ##### ..... ..... .....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. ..... .....",
    " ": "..... ..... ..... ..... ..... ..... ..... .....",
}
BOX = "##### #...# #...# #...# #...# #...# ##### ....."
SCALE = 2
CHAR_WIDTH = 6 * SCALE
CHAR_HEIGHT = 8 * SCALE

WHITE = (255, 255, 255)
BLACK = (20, 20, 20)
GREY = (215, 215, 215)
BLUE = (30, 70, 160)
RED = (200, 30, 30)
GREEN = (20, 120, 60)


class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(self, left, top, right, bottom, colour):
        height, width, _ = self.pixels.shape
        left, right = sorted((int(round(left)), int(round(right))))
        top, bottom = sorted((int(round(top)), int(round(bottom))))
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, width - 1), min(bottom, height - 1)
        if left <= right and top <= bottom:
            self.pixels[top:bottom + 1, left:right + 1] = colour

    def text(self, left, top, words, colour=BLACK):
        for index, char in enumerate(words):
            rows = GLYPHS.get(char, GLYPHS.get(char.lower(), BOX)).split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        x = left + index * CHAR_WIDTH + column * SCALE
                        y = top + row * SCALE
                        self.box(x, y, x + SCALE - 1, y + SCALE - 1, colour)

    def write_png(self, path, notes):
        height, width, _ = self.pixels.shape
        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
                        for key, value in notes.items())
        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# TRACE
def read_vcd(path, wanted):
    """Changes of the named one-bit signals of the top scope, as lists of (time in ps, level)."""
    codes = {}
    unit_fs = None
    changes = {name: [] for name in wanted}
    time = 0.0
    depth = 0
    units = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}
    with open(path) as handle:
        words = handle.read().split()
    index = 0
    while index < len(words):
        word = words[index]
        if word == "$timescale":
            end = words.index("$end", index)
            scale = "".join(words[index + 1:end])
            number = scale.rstrip("munpfs")
            unit_fs = float(number) * units[scale[len(number):]]
            index = end
        elif word == "$scope":
            depth += 1
            index = words.index("$end", index)
        elif word == "$upscope":
            depth -= 1
            index = words.index("$end", index)
        elif word == "$var":
            end = words.index("$end", index)
            size, code, name = words[index + 2], words[index + 3], words[index + 4]
            if depth == 1 and size == "1" and name in wanted:
                codes[code] = name
            index = end
        elif word.startswith("#"):
            time = int(word[1:]) * unit_fs / 1000.0
        elif word[0] in "01xXzZ" and word[1:] in codes:
            changes[codes[word[1:]]].append((time, word[0].lower()))
        elif word[0] in "bBrR":
            index += 1
        index += 1
    if unit_fs is None:
        raise ValueError(f"{path}: no $timescale")
    missing = [name for name in wanted if not changes[name]]
    if missing:
        raise ValueError(f"{path}: no trace of {', '.join(missing)}")
    return changes


def level_at(trace, time):
    level = "x"
    for when, value in trace:
        if when > time:
            break
        level = value
    return level


def edges(trace, level, after=0.0):
    return [when for when, value in trace if value == level and when > after]


# DRAWING
LEFT = 175
RIGHT_MARGIN = 30
ROW = 44
SWING = 26


def nice_step(span):
    step = 10 ** int(numpy.floor(numpy.log10(span / 8)))
    for factor in (1, 2, 5, 10):
        if span / (step * factor) <= 10:
            return step * factor
    return step * 10


def draw_panel(canvas, top, width, start, stop, rows, caption):
    canvas.text(LEFT, top, caption)
    plot_top = top + CHAR_HEIGHT + 14
    plot_bottom = plot_top + ROW * len(rows)
    right = width - RIGHT_MARGIN
    scale = (right - LEFT) / (stop - start)

    # Time grid in ns
    step = nice_step((stop - start) / 1000.0) * 1000.0
    tick = numpy.ceil(start / step) * step
    while tick <= stop:
        x = LEFT + (tick - start) * scale
        canvas.box(x, plot_top, x, plot_bottom, GREY)
        label = f"{tick / 1000.0:g}"
        canvas.text(x - len(label) * CHAR_WIDTH / 2, plot_bottom + 6, label)
        tick += step
    canvas.text(right - 2 * CHAR_WIDTH, plot_bottom + 6 + CHAR_HEIGHT + 4, "ns")

    for number, (name, trace, colour) in enumerate(rows):
        base = plot_top + ROW * number + ROW - 8
        canvas.text(10, base - SWING + 2, name)
        level = level_at(trace, start)
        x_from = LEFT
        points = [(when, value) for when, value in trace if start < when < stop] + [(stop, None)]
        for when, value in points:
            x_to = LEFT + (when - start) * scale
            if level == "1":
                canvas.box(x_from, base - SWING, x_to, base - SWING + 1, colour)
            elif level == "0":
                canvas.box(x_from, base, x_to, base + 1, colour)
            else:
                canvas.box(x_from, base - SWING, x_to, base, RED)
            if value is not None and value != level:
                canvas.box(x_to, base - SWING, x_to + 1, base + 1, colour)
                level = value
            x_from = x_to
    return plot_bottom + 2 * CHAR_HEIGHT + 20


def picture(changes, key, corner, vcd_name, prefix, out):
    letter, instance, clock = CONTROLLERS[key]
    output = f"clk_out_{key}"
    trigger, test_se, scan_clk = changes["test_trigger"], changes["test_se"], changes["scan_clk"]

    # First capture window of the trace, and the output's high phases inside it
    se_fall = edges(test_se, "0")[0]
    se_rise = edges(test_se, "1", se_fall)[0]
    rises = [when for when in edges(changes[output], "1", se_fall) if when < se_rise]
    falls = [when for when in edges(changes[output], "0", rises[0] if rises else se_fall)]
    pulses = list(zip(rises, falls))
    if not pulses:
        raise ValueError(f"{output}: no pulse while test_se is low")

    rows = [("test_trigger", trigger, BLUE), ("test_se", test_se, BLUE), ("scan_clk", scan_clk, BLUE),
            (clock, changes[clock], GREEN), (f"clk_out {letter}", changes[output], RED)]
    width = 1400
    panel_height = CHAR_HEIGHT + 14 + ROW * len(rows) + 2 * CHAR_HEIGHT + 20
    canvas = Canvas(width, 3 * panel_height + 2 * CHAR_HEIGHT + 40)
    canvas.text(10, 8, f"controller {letter} ({prefix}{instance}, {clock}), {corner} corner, routed netlist with SDF delays")
    canvas.text(10, 8 + CHAR_HEIGHT + 6,
                f"generated by scripts/waveform_picture.py from {vcd_name} (make controller-timed)", (110, 110, 110))

    scan_period = 10000.0
    top = 8 + 2 * (CHAR_HEIGHT + 6) + 10
    top = draw_panel(canvas, top, width, se_fall - 1.2 * scan_period, se_rise + 2.2 * scan_period, rows,
                     f"capture window, test_se low from {se_fall / 1000:.1f} to {se_rise / 1000:.1f} ns")

    widths = ", ".join(f"{fall - rise:.1f}" for rise, fall in pulses)
    period = changes[clock]
    clock_rises = edges(period, "1")
    clock_period = numpy.median(numpy.diff(clock_rises)) if len(clock_rises) > 2 else 0.0
    start = pulses[0][0] - 2.5 * clock_period
    stop = pulses[-1][1] + 2.5 * clock_period
    spacing = f", {pulses[1][0] - pulses[0][0]:.1f} ps apart" if len(pulses) > 1 else ""
    top = draw_panel(canvas, top, width, start, stop, rows,
                     f"{len(pulses)} pulses at clk_out, high {widths} ps{spacing}")

    # The second round raises test_se in the high phase of scan_clk, where a bad gate would pass a runt
    later = edges(test_se, "1", se_rise)
    if later:
        draw_panel(canvas, top, width, later[0] - 0.6 * scan_period, later[0] + 1.6 * scan_period, rows,
                   f"return to scan_clk, test_se rises at {later[0] / 1000:.1f} ns in the high phase of scan_clk")

    notes = {"Title": f"controller {letter} {corner}",
             "Software": "scripts/waveform_picture.py",
             "Comment": f"Generated from {vcd_name} by make controller-timed. Do not edit."}
    canvas.write_png(out, notes)
    return len(pulses)


def main():
    parser = argparse.ArgumentParser(description="Draws each controller's capture window from the timed bench's VCD.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--prefix", default="", help="block's prefix in front of the controllers' names")
    args = parser.parse_args()

    wanted = ["test_trigger", "test_se", "scan_clk"] + [clock for _, _, clock in CONTROLLERS.values()] \
        + [f"clk_out_{key}" for key in CONTROLLERS]
    try:
        changes = read_vcd(args.vcd, wanted)
        os.makedirs(args.out_dir, exist_ok=True)
        for key in CONTROLLERS:
            out = os.path.join(args.out_dir, f"controller_{key}_{args.corner}.png")
            count = picture(changes, key, args.corner, os.path.basename(args.vcd), args.prefix, out)
            print(f"{out}: {count} pulses drawn")
    except (OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
