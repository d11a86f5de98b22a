#!/usr/bin/env python3
"""Summarizes the hold slack lost between each repair's wire model and the extracted layout."""
import argparse
import statistics
import sys

CLASSES = ("port", "sram", "crossing", "si_link", "data")
MODELS = ("placement", "global_route")


class InputError(Exception):
    pass


def read_table(path, limit):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "startpoint", "class", "placement", "global_route", "extracted"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[2] not in CLASSES:
                raise InputError(f"{path}:{number}: unreadable line")
            figures = []
            for text in fields[3:]:
                if text == "over":
                    figures.append(None)
                    continue
                try:
                    figures.append(float(text))
                except ValueError:
                    raise InputError(f"{path}:{number}: '{text}' is not a slack") from None
            rows.append((fields[0], fields[2], dict(zip(MODELS + ("extracted",), figures))))
    if not rows:
        raise InputError(f"{path}: no endpoints")
    return rows


def summarize(rows, window, limit):
    print(f"Hold slack at FF lost from each repair's wire model to the extracted layout (ps). A positive loss is")
    print(f"slack that the repair counted on. Only endpoints whose figure in that model is under {window:g} ps count,")
    print(f"since the repair sets those and the others keep their excess. 'over' figures count as {limit:g} ps.")
    print()
    print(f"{'class':<10}  {'placement: ends':>15} {'worst':>6} {'p99':>6} {'median':>6}"
          f"  {'global route: ends':>18} {'worst':>6} {'p99':>6} {'median':>6}  {'worst extracted':>15}")
    worst_by_model = {model: (None, None, None) for model in MODELS}
    for name in CLASSES:
        line = f"{name:<10}"
        for model in MODELS:
            chosen = [(figures[model] - (figures["extracted"] if figures["extracted"] is not None else limit), end)
                      for end, kind, figures in rows
                      if kind == name and figures[model] is not None and figures[model] < window]
            losses = sorted(chosen)
            width = 15 if model == "placement" else 18
            if losses:
                worst, end = losses[-1]
                line += f"  {len(losses):>{width}} {worst:>6.1f} {losses[int(0.99 * (len(losses) - 1))][0]:>6.1f}" \
                        f" {statistics.median(loss for loss, _ in losses):>6.1f}"
                if worst_by_model[model][0] is None or worst > worst_by_model[model][0]:
                    worst_by_model[model] = (worst, name, end)
            else:
                line += f"  {0:>{width}} {'-':>6} {'-':>6} {'-':>6}"
        extracted = min((figures["extracted"] for _, kind, figures in rows
                         if kind == name and figures["extracted"] is not None), default=None)
        line += f"  {extracted:>15.1f}" if extracted is not None else f"  {'over':>15}"
        print(line)
    print()
    for model in MODELS:
        worst, name, end = worst_by_model[model]
        if worst is None:
            raise InputError(f"no endpoint under {window:g} ps to judge the {model} model by")
        print(f"worst loss from the {model.replace('_', ' ')} model: {worst:.1f} ps ({name}, {end})")


# SIGN-OFF TIMING
# The sign-off command keeps each mode's endpoint slacks in timing/MODE/CORNER/sta.tsv. An endpoint's figure is its
# worst hold slack at FF over the modes, in ps.
def read_signoff(folder, modes):
    slacks = {}
    for mode in modes:
        path = f"{folder}/timing/{mode}/FF/sta.tsv"
        count = 0
        with open(path) as table:
            for number, line in enumerate(table, start=1):
                fields = line.rstrip("\n").split("\t")
                if fields[:3] != ["slack", "min", "hold"]:
                    continue
                if len(fields) < 6:
                    raise InputError(f"{path}:{number}: unreadable slack line")
                try:
                    slack = 1000.0 * float(fields[4])
                except ValueError:
                    raise InputError(f"{path}:{number}: '{fields[4]}' is not a slack") from None
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
                count += 1
        if count == 0:
            raise InputError(f"{path}: no hold slacks")
    return slacks


def summarize_signoff(rows, slacks, window):
    print()
    print(f"Hold slack at FF lost from each model to sign-off's own timing, worst over its modes (ps). Only endpoints")
    print(f"whose figure in that model is under {window:g} ps count.")
    print()
    models = MODELS + ("extracted",)
    print(f"{'class':<10}" + "".join(f"  {model.replace('_', ' ') + ': ends':>18} {'worst':>6}" for model in models)
          + f"  {'worst sign-off':>14}")
    matched = 0
    for name in CLASSES:
        line = f"{name:<10}"
        for model in models:
            losses = sorted((figures[model] - slacks[end], end) for end, kind, figures in rows
                            if kind == name and end in slacks and figures[model] is not None and figures[model] < window)
            line += f"  {len(losses):>18} {losses[-1][0]:>6.1f}" if losses else f"  {0:>18} {'-':>6}"
            matched += len(losses)
        worst = min((slacks[end] for end, kind, _ in rows if kind == name and end in slacks), default=None)
        line += f"  {worst:>14.1f}" if worst is not None else f"  {'-':>14}"
        print(line)
    if matched == 0:
        raise InputError("no endpoint of the table is in the sign-off timing")
    print()
    for model in models:
        losses = sorted((figures[model] - slacks[end], kind, end) for end, kind, figures in rows
                        if end in slacks and figures[model] is not None and figures[model] < window)
        if losses:
            loss, kind, end = losses[-1]
            print(f"worst loss from the {model.replace('_', ' ')} model to sign-off: {loss:.1f} ps ({kind}, {end})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--window", type=float, default=30.0, help="repair figure under which an endpoint counts, ps")
    parser.add_argument("--limit", type=float, required=True, help="slack above which the table says over, ps")
    parser.add_argument("--signoff", help="a sign-off run's folder, whose timing the models are compared with too")
    parser.add_argument("--modes", default="func shift capture", help="the sign-off modes to read")
    args = parser.parse_args()
    try:
        rows = read_table(args.table, args.limit)
        summarize(rows, args.window, args.limit)
        if args.signoff:
            summarize_signoff(rows, read_signoff(args.signoff, args.modes.split()), args.window)
    except (InputError, OSError) as error:
        print(f"hold loss: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
