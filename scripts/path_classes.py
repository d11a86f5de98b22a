#!/usr/bin/env python3
import argparse
import math
import re
import statistics
import sys

# CLASSES
# A path falls in the first class whose start and end registers both match. A start of None takes any register.
# SRAM read is decided by the start's kind alone, ahead of the rest.
CARRIER = r"g_carrier\[\d+\]\.u_path\."
LANE = r"u_engine\.g_coef\[\d+\]\.u_lane\.g_part\[\d\]\."
BLEND = r"u_engine\.g_coef\[\d+\]\.u_blend\."
RULES = (
    ("NCO phase", None, CARRIER + r"u_nco\.phase\["),
    ("MAC accumulator", None, LANE + r"accumulator\["),
    ("tracking product", CARRIER + r"u_tracking\.(now_[iq]|last_[iq]|stage)\[",
     CARRIER + r"u_tracking\.product_(high|low)\["),
    ("tracking product", CARRIER + r"u_tracking\.(product_(high|low)|first)\[",
     CARRIER + r"u_tracking\.(first|error)\["),
    ("blend scale", BLEND + r"(difference1|alpha1)\[", BLEND + r"scaled2\["),
    ("partial products", LANE + r"preadd\[|" + BLEND + r"coef\[", LANE + r"product_(high|low)\["),
    ("partial products", LANE + r"product_(high|low)\[", LANE + r"product\["),
)
CLASSES = ("tracking product", "blend scale", "partial products", "SRAM read", "NCO phase", "MAC accumulator",
           "others")
KINDS = ("register", "sram", "port")
BINS = (0.0, 10.0, 30.0, 60.0)
BAND = 30.0
HEADER = ["endpoint", "start", "class", "slack", "depth"]


class InputError(Exception):
    pass


def register_name(pin):
    instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
    return instance.split("$", 1)[0].replace("\\", "")


def anchored(pattern):
    return re.compile(r"(^|\.)(" + pattern + ")")


COMPILED = tuple((name, anchored(start) if start else None, anchored(end)) for name, start, end in RULES)


def classify(start, start_kind, end, end_kind):
    for kind in (start_kind, end_kind):
        if kind not in KINDS:
            raise InputError(f"{start} -> {end}: a path at a {kind} fits no rule")
    if start_kind == "sram":
        return "SRAM read", False
    start_name = register_name(start) if start_kind == "register" else None
    end_name = register_name(end)
    stray = False
    for name, start_rule, end_rule in COMPILED:
        if not end_rule.search(end_name):
            continue
        if start_rule is None or (start_name is not None and start_rule.search(start_name)):
            return name, False
        stray = True
    return "others", stray


def read_raw(path):
    session = None
    wns = {}
    paths = []
    done = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if fields[0] == "session" and len(fields) == 5:
            session = dict(zip(("database", "corner", "clocks", "period"), fields[1:]))
        elif fields[0] == "wns" and len(fields) == 3:
            wns[fields[1]] = number_of(fields[2], where)
        elif fields[0] == "path" and len(fields) == 7:
            end, start, slack, depth, start_kind, end_kind = fields[1:]
            paths.append((end, start, number_of(slack, where), int(depth), start_kind, end_kind))
        elif fields[0] == "done" and len(fields) == 2:
            done = int(fields[1])
        else:
            raise InputError(f"{where}: unreadable line")
    if session is None or session["clocks"] not in ("ideal", "propagated"):
        raise InputError(f"{path}: no session line")
    if done is None or done != len(paths):
        raise InputError(f"{path}: ends early ({len(paths)} paths, done line {done})")
    if not paths:
        raise InputError(f"{path}: no dsp_clk endpoint")
    if set(wns) != {"conv_clk", "mgmt_clk"}:
        raise InputError(f"{path}: WNS of {sorted(wns)} only")
    ends = [end for end, *_ in paths]
    if len(set(ends)) != len(ends):
        raise InputError(f"{path}: an endpoint is listed twice")
    return session, wns, paths


def number_of(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a slack") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a slack")
    return value + 0.0


def unit_of(name):
    return re.sub(r"\[\d+\]", "[*]", name.rsplit(".", 1)[0]) if "." in name else "top"


# SUMMARY
def summary(arguments):
    session, wns, paths = read_raw(arguments.raw)
    rows = []
    strays = []
    for end, start, slack, depth, start_kind, end_kind in paths:
        name, stray = classify(start, start_kind, end, end_kind)
        rows.append((end, start, name, slack, depth))
        if stray and slack < arguments.limit:
            strays.append((slack, start, end))
    rows.sort(key=lambda row: (row[3], row[0]))
    # A class that holds no endpoint at any slack has a rule that no longer fits the RTL's names.
    empty = [name for name in CLASSES[:-1] if not any(row[2] == name for row in rows)]
    if empty:
        raise InputError(f"no endpoint at all in {', '.join(empty)}: the rules no longer fit the register names")

    with open(arguments.table, "w") as table:
        for key in ("database", "corner", "clocks", "period"):
            table.write(f"# {key} {session[key]}\n")
        for clock in ("conv_clk", "mgmt_clk"):
            table.write(f"# {clock} WNS {wns[clock]:.2f}\n")
        table.write("\t".join(HEADER) + "\n")
        for end, start, name, slack, depth in rows:
            table.write(f"{end}\t{start}\t{name}\t{slack:.2f}\t{depth}\n")

    near = [row for row in rows if row[3] < arguments.limit]
    if not near:
        raise InputError(f"no dsp_clk endpoint below {arguments.limit:+g} ps in {len(rows)}")
    print(f"path classes: {session['database']}")
    print(f"corner {session['corner']}, {session['clocks']} clocks, dsp_clk {session['period']} ps, "
          f"{len(rows)} dsp_clk endpoints, {len(near)} below {arguments.limit:+g} ps")
    print()
    labels = [f"<{bound:+g}" if bound else "<0" for bound in BINS if bound <= arguments.limit]
    print(f"{'class':<18}" + "".join(f"{label:>8}" for label in labels) + f"{'worst':>9}")
    for name in CLASSES + ("all",):
        chosen = [row for row in near if name in (row[2], "all")]
        counts = [sum(1 for row in chosen if row[3] < bound) for bound in BINS if bound <= arguments.limit]
        worst = f"{chosen[0][3]:+9.1f}" if chosen else f"{'-':>9}"
        print(f"{name:<18}" + "".join(f"{count:>8}" for count in counts) + worst)
    print()
    print("worst path of each class: slack (ps), logic depth, start -> end")
    for name in CLASSES:
        chosen = [row for row in near if row[2] == name]
        if chosen:
            end, start, _, slack, depth = chosen[0]
            print(f"  {name:<18}{slack:+7.1f} {depth:>3}  {start} -> {end}")
    print()
    others = [row for row in near if row[2] == "others"]
    if others:
        print(f"others by the end register's unit: endpoints below {arguments.limit:+g} ps, worst")
        units = {}
        for end, _, _, slack, _ in others:
            units.setdefault(unit_of(register_name(end)), []).append(slack)
        for unit, slacks in sorted(units.items(), key=lambda item: min(item[1])):
            print(f"  {unit:<52}{len(slacks):>6}{min(slacks):+9.1f}")
        print()
    print(f"others that end at a class's register from another start: {len(strays)}")
    for slack, start, end in sorted(strays)[:5]:
        print(f"  {slack:+7.1f}  {start} -> {end}")
    print()
    for clock in ("conv_clk", "mgmt_clk"):
        print(f"{clock} WNS {wns[clock]:+.1f} ps")
    print(f"table: {arguments.table}")


# TREE CHANGE
def read_table(path):
    header = {}
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    body = [line for line in lines if not line.startswith("# ")]
    for line in lines:
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
    if not body or body[0].split("\t") != HEADER:
        raise InputError(f"{path}: no endpoint table")
    for number, line in enumerate(body[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[2] not in CLASSES:
            raise InputError(f"{path}: unreadable row {number}")
        rows[fields[0]] = (fields[2], number_of(fields[3], f"{path} row {number}"))
    if not rows:
        raise InputError(f"{path}: no endpoints")
    return header, rows


def rank(values, share):
    return values[max(0, math.ceil(share * len(values)) - 1)]


def loss_line(label, chosen):
    if not chosen:
        print(f"{label:<18}{0:>6}")
        return
    losses = sorted(placed_slack - tree_slack for _, _, placed_slack, tree_slack in chosen)
    print(f"{label:<18}{len(chosen):>6}{statistics.median(losses):>8.1f}{rank(losses, 0.90):>8.1f}"
          f"{rank(losses, 0.95):>8.1f}{losses[-1]:>8.1f}"
          f"{min(row[2] for row in chosen):>+9.1f}{min(row[3] for row in chosen):>+9.1f}")


def change(arguments):
    placed_header, placed = read_table(arguments.placed)
    tree_header, tree = read_table(arguments.tree)
    if placed_header.get("clocks") != "ideal" or tree_header.get("clocks") != "propagated":
        raise InputError("the placed table must have ideal clocks and the tree table propagated clocks")
    for key in ("period", "corner"):
        if placed_header.get(key) != tree_header.get(key):
            raise InputError(f"the tables differ in {key}: {placed_header.get(key)} and {tree_header.get(key)}")

    joined = []
    missing = []
    for end, (name, slack) in placed.items():
        if slack >= arguments.limit:
            continue
        if end not in tree:
            missing.append(end)
            continue
        joined.append((end, name, slack, tree[end][1]))
    if not joined:
        raise InputError(f"no endpoint below {arguments.limit:+g} ps is in both tables")

    print(f"placed: {placed_header['database']}")
    print(f"tree:   {tree_header['database']}")
    print(f"corner {placed_header['corner']}, dsp_clk {placed_header['period']} ps, "
          f"{len(joined)} endpoints below {arguments.limit:+g} ps placed")
    print(f"endpoints not found after the tree: {len(missing)}")
    for end in missing[:5]:
        print(f"  {end}")
    print()
    print("loss from placed to post-tree slack (placed minus tree, ps; percentiles by nearest rank), and the worst")
    print("placed and post-tree slack of the same endpoints")
    print(f"{'':<18}{'ends':>6}{'median':>8}{'p90':>8}{'p95':>8}{'worst':>8}{'placed':>9}{'tree':>9}")
    groups = [(name, [row for row in joined if name in (row[1], "all")]) for name in CLASSES + ("all",)]
    for name, chosen in groups:
        loss_line(name, chosen)
    print()
    print("the same by placed slack")
    edges = [-math.inf] + [arguments.limit - BAND * count for count in range(3, 0, -1)] + [arguments.limit]
    for low, high in zip(edges, edges[1:]):
        label = f"below {high:+g}" if low == -math.inf else f"{low:+g} to {high:+g}"
        loss_line(label, [row for row in joined if low <= row[2] < high])
    worst = max(joined, key=lambda row: row[2] - row[3])
    print()
    print(f"largest loss {worst[2] - worst[3]:.1f} ps at {worst[0]} ({worst[1]}, {worst[2]:+.1f} to {worst[3]:+.1f})")

    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write("endpoint\tclass\tplaced\ttree\tloss\n")
            for end, name, placed_slack, tree_slack in sorted(joined, key=lambda row: row[3] - row[2]):
                out.write(f"{end}\t{name}\t{placed_slack:.2f}\t{tree_slack:.2f}\t{placed_slack - tree_slack:.2f}\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("summary")
    one.add_argument("raw")
    one.add_argument("--table", required=True)
    one.add_argument("--limit", type=float, default=60.0)
    pair = commands.add_parser("change")
    pair.add_argument("placed")
    pair.add_argument("tree")
    pair.add_argument("--limit", type=float, default=60.0)
    pair.add_argument("--out")
    arguments = parser.parse_args()
    try:
        summary(arguments) if arguments.command == "summary" else change(arguments)
    except InputError as error:
        print(f"path classes: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
