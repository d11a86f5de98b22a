#!/usr/bin/env python3
import argparse
import os
import re
import sys

SPARE = re.compile(r"^(.*)spare_g([0-9]+)_([A-Za-z0-9]+)$")
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L"}


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def statements(block):
    return [" ".join(part.split()) for part in block.split(";") if part.strip().startswith("-")]


def write_case(out, name, patch, expect, start_def=None):
    with open(os.path.join(out, f"{name}.patch"), "w") as handle:
        handle.write(patch)
    with open(os.path.join(out, f"{name}.expect"), "w") as handle:
        handle.write(expect + "\n")
    if start_def is not None:
        with open(os.path.join(out, f"{name}.def"), "w") as handle:
            handle.write(start_def)
    print(f"case {name}")


def main():
    parser = argparse.ArgumentParser(description="Writes patches that the metal-only ECO stage must refuse.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name.endswith((".patch", ".expect", ".def")):
            os.remove(os.path.join(args.out, name))

    start, end = section(text, "COMPONENTS")
    cells = {}
    for statement in statements(text[start:end]):
        words = statement.split()
        cells[words[1]] = words[2]
    start, end = section(text, "NETS")
    nets_start, nets_end = start, end
    nets = {}
    for statement in statements(text[start:end]):
        nets[statement.split()[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
    pin_net = {(cell, pin): net for net, pins in nets.items() for cell, pin in pins}

    spares = {name: SPARE.match(name) for name in cells if SPARE.match(name)}
    groups = sorted({int(match.group(2)) for match in spares.values()})
    logic = [name for name, master in cells.items()
             if name not in spares and re.match(r"(BUF|INV|NAND|NOR|AND|OR)", master)]
    flops = [name for name, master in cells.items()
             if name not in spares and re.match(r"(DFF|SDF)", master) and (name, "CLK") in pin_net]
    drivers = {net: cell for net, pins in nets.items() for cell, pin in pins if pin in OUTPUT_PINS}

    def clock_root(net):
        for _ in range(64):
            cell = drivers.get(net)
            if cell is None or not re.match(r"(BUF|HB|INV)", cells[cell]):
                return cell
            net = pin_net.get((cell, "A"))
        return None

    kinds = {name: re.sub(r"[0-9]+$", "", match.group(3)) for name, match in spares.items()}
    spare_flops = sorted(name for name, kind in kinds.items() if kind == "flop")
    spare_nands = sorted(name for name, kind in kinds.items() if kind == "nand")
    # A data net driven by a NAND, for inputs that must read something real.
    nand_net = next((net for net, cell in sorted(drivers.items()) if cell in logic and cells[cell].startswith("NAND")), None)
    faults = []

    for case in args.cases:
        if case == "not_spare":
            write_case(args.out, case, f"use {logic[0]}\n", "is not a spare")
        elif case == "absent_spare":
            group = groups[-1] + 1 if groups else 0
            write_case(args.out, case, f"use spare_g{group}_nand\n", "is not a free spare, no such cell")
        elif case == "used_spare":
            if not spare_nands:
                faults.append(f"{case}: the layout has no spare NAND")
                continue
            spare = spare_nands[0]
            prefix, group = spares[spare].group(1), spares[spare].group(2)
            tie_cell = f"{prefix}spare_g{group}_tie"
            tie = next(net for net, pins in nets.items() if any(cell == tie_cell for cell, pin in pins))
            target = next(net for net, pins in nets.items() if net != tie and any(cell in logic for cell, pin in pins))
            block = text[nets_start:nets_end]
            block = re.sub(rf"(\n\s*- {re.escape(tie)} [^;]*?)\s+\( {re.escape(spare)} A \)", r"\1", block, count=1)
            block = re.sub(rf"(\n\s*- {re.escape(target)} )", rf"\1( {spare} A ) ", block, count=1)
            start_def = text[:nets_start] + block + text[nets_end:]
            write_case(args.out, case, f"use {spare}\nconnect {spare} B {target}\n",
                       f"{spare} is not a free spare, its A is on net", start_def)
        elif case == "tie_load":
            tie_nets = [net for net, pins in nets.items() if any(SPARE.match(cell) and pin in ("L", "H") for cell, pin in pins)]
            if not tie_nets:
                faults.append(f"{case}: the layout has no spare tie net")
                continue
            cell = next(name for name in logic if (name, "A") in pin_net)
            write_case(args.out, case, f"connect {cell} A {tie_nets[0]}\n", "is a spare tie net")
        elif case == "clock_gate":
            if not spare_flops:
                faults.append(f"{case}: the layout has no spare flop")
                continue
            spare = spare_flops[0]
            roots = {name: clock_root(pin_net[(name, "CLK")]) for name in flops if "u_mgmt." in name}
            gated = next((name for name, root in roots.items() if root and cells[root].startswith("ICG")), None)
            other = next((name for name, root in roots.items() if gated and root != roots[gated]), None)
            if other is None:
                faults.append(f"{case}: no two management registers on different clock gates")
                continue
            write_case(args.out, case, f"use {spare}\nstands_for {spare} {gated}\n"
                       f"connect {spare} CLK {pin_net[(other, 'CLK')]}\n", "comes from")
        elif case in ("clock_sram", "clock_branch", "clock_unowned"):
            if not spare_flops:
                faults.append(f"{case}: the layout has no spare flop")
                continue
            spare = spare_flops[0]
            mgmt = next((name for name in flops if "u_mgmt." in name), None)
            dsp = next((name for name in flops if "g_carrier" in name), None)
            sram = next((net for net in nets if re.search(r"sram_clk[0-9]+$", net)), None)
            if None in (mgmt, dsp, sram):
                faults.append(f"{case}: no management register, carrier register or SRAM clock net")
                continue
            if case == "clock_sram":
                net, expect = sram, "is an SRAM clock net"
            elif case == "clock_branch":
                net, expect = pin_net[(dsp, "CLK")], "comes from"
            else:
                net, expect = pin_net[(mgmt, "CLK")], "needs a stands_for or clock_as line"
            stands = "" if case == "clock_unowned" else f"stands_for {spare} {mgmt}\n"
            write_case(args.out, case, f"use {spare}\n{stands}connect {spare} CLK {net}\n", expect)
        elif case in ("clock_tied", "chain_slot", "clock_buffer", "clock_moved"):
            if not spare_flops:
                faults.append(f"{case}: the layout has no spare flop")
                continue
            spare = spare_flops[0]
            register = next((name for name in flops if "u_mgmt." in name and (name, "D") in pin_net
                             and any(pin != "SI" and cell != name for cell, pin in nets[pin_net[(name, "QN")]])), None)
            if register is None:
                faults.append(f"{case}: no management register with a functional load")
                continue
            clock, data, output = (pin_net[(register, pin)] for pin in ("CLK", "D", "QN"))
            load = next((cell, pin) for cell, pin in nets[output] if pin != "SI" and cell != register)
            head = f"use {spare}\nstands_for {spare} {register}\n"
            if case == "clock_tied":
                write_case(args.out, case, head + f"connect {spare} D {data}\nconnect {spare} QN eco_bad_q\n",
                           "which stays on its tie net")
            elif case == "chain_slot":
                write_case(args.out, case, head + f"connect {spare} CLK {clock}\nconnect {spare} D {data}\n"
                           f"connect {spare} QN eco_bad_q\nconnect {load[0]} {load[1]} eco_bad_q\n",
                           "takes no chain slot")
            else:
                sram = next((net for net in nets if re.search(r"sram_clk[0-9]+$", net)), None)
                leaf = drivers.get(clock)
                if sram is None or leaf is None:
                    faults.append(f"{case}: no SRAM clock net or no driver of {clock}")
                    continue
                marked = f"clock_edit {leaf}\n" if case == "clock_moved" else ""
                write_case(args.out, case, marked + head + f"connect {spare} CLK {clock}\nconnect {leaf} A {sram}\n",
                           "after the edits" if case == "clock_moved" else "no clock_edit line names it")
        elif case in ("input_open", "output_open", "taken_free"):
            if not spare_nands or nand_net is None:
                faults.append(f"{case}: the layout has no spare NAND or no data-path NAND")
                continue
            spare = spare_nands[0]
            prefix, group = spares[spare].group(1), spares[spare].group(2)
            data = nand_net
            if case == "input_open":
                write_case(args.out, case, f"use {spare}\ndisconnect {spare} A\n", "half wired after the edits: A unconnected")
            elif case == "output_open":
                write_case(args.out, case, f"use {spare}\nconnect {spare} A {data}\n", "no output load")
            else:
                write_case(args.out, case, f"use {spare}\nconnect {spare} A {prefix}spare_g{group}_tie_net\n",
                           "is taken but still free")
        elif case in ("chain_unlisted", "chain_leaf", "clock_as_leaf"):
            if not spare_flops:
                faults.append(f"{case}: the layout has no spare flop")
                continue
            spare = spare_flops[0]
            successor = {}
            for name in flops:
                if (name, "QN") in pin_net:
                    for cell, pin in nets[pin_net[(name, "QN")]]:
                        if pin == "SI" and cell in cells and re.match(r"SDF", cells[cell]):
                            successor[name] = cell
            mgmt = [name for name in flops if "u_mgmt." in name and name in successor and (name, "D") in pin_net
                    and (name, "SE") in pin_net]
            same = [name for name in mgmt if pin_net[(successor[name], "CLK")] == pin_net[(name, "CLK")]]
            other = [name for name in mgmt if pin_net[(successor[name], "CLK")] != pin_net[(name, "CLK")]]
            register = (other if case == "chain_leaf" else same)[:1]
            if not register:
                faults.append(f"{case}: no management register with a chain successor on the leaf needed")
                continue
            register = register[0]
            clock = pin_net[(register, "CLK")]
            if case == "clock_as_leaf":
                root = clock_root(clock)
                clock = next((pin_net[(name, "CLK")] for name in mgmt if pin_net[(name, "CLK")] != clock
                              and clock_root(pin_net[(name, "CLK")]) == root), None)
                if clock is None:
                    faults.append(f"{case}: no second leaf net on the branch of {register}")
                    continue
            insert = f"chain_insert {spare} {register}\n" if case != "chain_unlisted" else ""
            patch = (f"use {spare}\nclock_as {spare} {register}\nbuilds {spare} eco_bad_register\n"
                     f"connect {spare} CLK {clock}\nconnect {spare} D {pin_net[(register, 'D')]}\n"
                     f"connect {spare} SE {pin_net[(register, 'SE')]}\n{insert}"
                     f"connect {spare} SI {pin_net[(register, 'QN')]}\nconnect {spare} QN eco_bad_chain\n"
                     f"connect {successor[register]} SI eco_bad_chain\n")
            expect = {"chain_unlisted": "an insertion that no chain_insert line lists",
                      "chain_leaf": "not between two flops of its own leaf",
                      "clock_as_leaf": "so it takes that register's leaf net"}[case]
            write_case(args.out, case, patch, expect)
        elif case == "chain_cut":
            linked = next((name for name in flops if (name, "SI") in pin_net
                           and re.match(r"SDF", cells.get(drivers.get(pin_net[(name, "SI")], ""), ""))), None)
            data = nand_net
            if linked is None or data is None:
                faults.append(f"{case}: no flop linked straight from another, or no NAND output")
                continue
            write_case(args.out, case, f"connect {linked} SI {data}\n", "cannot be traced")
        else:
            faults.append(f"{case}: no such case")

    for fault in faults:
        print(f"metal eco bad: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
