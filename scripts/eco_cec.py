#!/usr/bin/env python3
import argparse
import glob
import itertools
import os
import re
import subprocess
import sys

from eco_compare import CompareError, Netlist, read_liberty

# Both netlists are cut at their registers, SRAMs and ports. Each register's output is an input named after
# the register, each register's D and each clock gate's enable an output, and ABC proves the two
# combinational networks equal output by output, matched by name.


def read_renames(patch):
    """Spare flops of a metal patch and the registers they build (stands_for or clock_as with new_register)."""
    renames = {}
    with open(patch) as handle:
        for line in handle:
            words = re.sub(r"#.*", "", line).split()
            if len(words) == 3 and words[0] == "stands_for":
                renames[words[1].replace("\\", "")] = words[2].replace("\\", "")
            elif len(words) == 3 and words[0] == "builds":
                renames[words[1].replace("\\", "")] = words[2].replace("\\", "")
    return renames


def safe(name):
    return re.sub(r"[^\w\[\].$/:]", "_", name)


def truth_rows(function, pins):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").strip()
    expression = re.sub(r"\^", " != ", expression)
    expression = re.sub(r"\b1\b", "True", expression)
    expression = re.sub(r"\b0\b", "False", expression)
    code = compile(expression, function, "eval")
    rows = []
    for values in itertools.product((0, 1), repeat=len(pins)):
        if eval(code, {}, dict(zip(pins, (bool(v) for v in values)))):
            rows.append("".join(str(v) for v in values))
    return rows


def write_blif(netlist, functions, sequential, held, renames, path, extra=(), tied=None):
    lines = [".model top"]
    inputs = set()
    outputs = {}
    body = []
    rows_cache = {}
    names = {}

    def net_name(bit):
        bit = netlist.net(bit)
        if bit == "1'b0":
            return "const0"
        if bit == "1'b1":
            return "const1"
        if bit not in names:
            names[bit] = f"n{len(names)}"
        return names[bit]

    driven = set()
    for cell, (master, pins) in netlist.cells.items():
        register = renames.get(cell, cell)
        if master in functions:
            for pin, function in functions[master].items():
                if pin not in pins:
                    continue
                inputs_used = sorted({p for p in re.findall(r"[A-Za-z_]\w*", function) if p in pins})
                key = (master, pin)
                if key not in rows_cache:
                    rows_cache[key] = (inputs_used, truth_rows(function, inputs_used))
                used, rows = rows_cache[key]
                out = net_name(pins[pin][0])
                driven.add(out)
                body.append(".names " + " ".join(net_name(pins[p][0]) for p in used) + f" {out}")
                if used:
                    body.extend(f"{row} 1" for row in rows)
                elif rows:
                    body.append("1")
            continue
        if master in sequential:
            for pin in ("Q", "QN"):
                if pin in pins and pins[pin]:
                    out = net_name(pins[pin][0])
                    driven.add(out)
                    if tied and register in tied:
                        body.append(f".names {out}")
                        if tied[register] != (pin == "QN"):
                            body.append("1")
                        continue
                    variable = safe(f"state:{register}")
                    inputs.add(variable)
                    body.append(f".names {variable} {out}")
                    body.append("0 1" if pin == "QN" else "1 1")
            if "D" in pins and pins["D"] and "CLK" in pins:
                outputs[safe(f"next:{register}")] = net_name(pins["D"][0])
            if "ENA" in pins and pins["ENA"]:
                outputs[safe(f"enable:{register}")] = net_name(pins["ENA"][0])
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        # An SRAM: its outputs are inputs here, its inputs outputs.
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                label = safe(f"macro:{cell}/{pin}[{len(bits) - 1 - index}]")
                if pin.startswith(("rd_out", "Q", "dout")):
                    inputs.add(label)
                    out = net_name(bit)
                    driven.add(out)
                    body.append(f".names {label} {out}")
                    body.append("1 1")
                elif bit not in ("1'b0", "1'b1"):
                    outputs[label] = net_name(bit)
    for port in netlist.inputs:
        out = net_name(port)
        driven.add(out)
        if port in held:
            body.append(f".names {out}")
            if held[port]:
                body.append("1")
        else:
            variable = safe(f"port:{port}")
            inputs.add(variable)
            body.append(f".names {variable} {out}")
            body.append("1 1")
    for port in netlist.outputs:
        outputs[safe(f"port:{port}")] = net_name(port)
    for label, net in extra:
        outputs[safe(f"net:{label}")] = net_name(net)
    undriven = sorted(set(names.values()) - driven)
    for net in undriven:
        body.append(f".names {net}")
    body.append(".names const0")
    body.append(".names const1\n1")
    return inputs, outputs, body, len(undriven)


def main():
    parser = argparse.ArgumentParser(description="Combinational equivalence of two netlists cut at their registers.")
    parser.add_argument("--new", required=True, help="the reference, such as the synthesized netlist")
    parser.add_argument("--layout", required=True, help="the netlist to prove, such as the ECO's final one")
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--patch", help="a metal patch whose stands_for and builds lines name the spare flops")
    parser.add_argument("--hold", nargs="*", default=["test_se=0", "test_mode=0"])
    parser.add_argument("--skip", nargs="*", default=["port:test_so*"], help="outputs left out, as patterns")
    parser.add_argument("--only", nargs="*", default=[], help="compare only these outputs, as patterns")
    parser.add_argument("--pair", nargs="*", default=[], help="REFERENCE_NET=LAYOUT_NET compared too, as outputs")
    parser.add_argument("--tie", nargs="*", default=[], help="REGISTER=0|1 held in the reference")
    parser.add_argument("--out", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--seconds", type=int, default=900)
    args = parser.parse_args()

    functions, sequential = read_liberty(sorted(glob.glob(f"{args.platform}/lib/NLDM/*_TT_*.lib*")))
    if not functions:
        raise CompareError(f"no Liberty under {args.platform}/lib/NLDM")
    held = {item.split("=")[0]: item.split("=")[1] == "1" for item in args.hold}
    renames = read_renames(args.patch) if args.patch else {}
    os.makedirs(args.out, exist_ok=True)

    sides = {}
    pairs = [item.split("=") for item in args.pair]
    for label, path, rename in (("reference", args.new, {}), ("layout", args.layout, renames)):
        netlist = Netlist(path, args.top)
        unknown = sorted({m for m, _ in netlist.cells.values() if m not in functions and m not in sequential
                          and "fakeram" not in m and not re.match(r"(TAPCELL|FILLER|DECAP)", m)})
        if unknown:
            raise CompareError(f"{path}: cells with no function: {' '.join(unknown)}")
        extra = [(f"pair{k}", pair[0 if label == "reference" else 1]) for k, pair in enumerate(pairs)]
        tied = {item.rsplit("=", 1)[0]: item.rsplit("=", 1)[1] == "1" for item in args.tie} if label == "reference" else None
        sides[label] = write_blif(netlist, functions, sequential, held, rename, None, extra, tied)
        print(f"{label}: {path}, {len(sides[label][0])} inputs, {len(sides[label][1])} outputs, "
              f"{sides[label][3]} undriven nets read as 0")

    skip = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in args.skip]
    common = sorted(set(sides["reference"][1]) & set(sides["layout"][1]))
    common = [name for name in common if not any(p.match(name) for p in skip)]
    if args.only:
        only_patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in args.only]
        common = [name for name in common if any(p.match(name) for p in only_patterns)]
    for label in sides:
        only = sorted(set(sides[label][1]) - set(common))
        kept = [name for name in only if not any(p.match(name) for p in skip)]
        print(f"outputs only in the {label}: {len(kept)}" + (f" ({', '.join(kept[:8])}{' ...' if len(kept) > 8 else ''})" if kept else ""))
    reference_only = [n for n in set(sides["reference"][1]) - set(sides["layout"][1]) if not any(p.match(n) for p in skip)]
    if reference_only and not args.only:
        raise CompareError(f"{len(reference_only)} registers or outputs of the reference have no counterpart: "
                           + ", ".join(sorted(reference_only)[:8]))
    all_inputs = sorted(sides["reference"][0] | sides["layout"][0])
    files = {}
    for label, (inputs, outputs, body, _) in sides.items():
        path = os.path.join(args.out, f"{label}.blif")
        with open(path, "w") as handle:
            handle.write(".model top\n.inputs " + " ".join(all_inputs) + "\n")
            handle.write(".outputs " + " ".join(common) + "\n")
            handle.write("\n".join(body) + "\n")
            for name in common:
                handle.write(f".names {outputs[name]} {name}\n1 1\n")
            handle.write(".end\n")
        files[label] = path
    print(f"compared outputs: {len(common)}, inputs: {len(all_inputs)}")

    command = [args.abc, "-c", f"cec -T {args.seconds} -C 1000000 {files['reference']} {files['layout']}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.seconds + 120)
    log = result.stdout + result.stderr
    with open(os.path.join(args.out, "cec.log"), "w") as handle:
        handle.write(log)
    verdict = [line[:300] for line in log.splitlines()
               if re.search(r"equivalent|undecided|verification failed|^output ", line, re.I)]
    print("\n".join(verdict) if verdict else log[-2000:])
    if any("Networks are equivalent" in line for line in verdict):
        print("ECO CEC PASS")
        return 0
    print("ECO CEC FAIL")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CompareError as error:
        print(f"eco cec: {error}")
        print("ECO CEC FAIL")
        sys.exit(2)
