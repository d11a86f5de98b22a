#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

PATH_EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
OTHER_EXCEPTIONS = ("set_case_analysis", "set_clock_groups", "set_disable_timing", "set_clock_sense", "set_sense",
                    "set_logic_zero", "set_logic_one", "set_logic_dc", "set_ideal_network", "set_ideal_latency",
                    "set_ideal_transition")
EXCEPTIONS = PATH_EXCEPTIONS + OTHER_EXCEPTIONS
DERATE = "set_timing_derate"
# Commands that carry no exception. Any other command fails the comparison, so that a new kind of
# constraint is judged before it is passed over.
PLAIN = ("current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
         "set_output_delay", "set_driving_cell", "set_load", "set_input_transition", "set_units", "set_max_fanout",
         "set_max_transition", "set_max_capacitance", "puts")
QUERIES = {"get_ports": "port", "get_clocks": "clock", "get_pins": "pin", "get_cells": "cell", "get_nets": "net",
           "get_lib_cells": "lib_cell"}


class SdcError(Exception):
    pass


class Opaque:
    def __init__(self, text):
        self.text = text


# TCL WORDS
# Braces, brackets and quotes as Tcl nests them. A separator counts only where all three are closed.
def nesting(char, depth, brackets, quoted):
    if char == "{" and not quoted:
        depth += 1
    elif char == "}" and not quoted:
        depth -= 1
    elif char == "[" and depth == 0:
        brackets += 1
    elif char == "]" and depth == 0:
        brackets -= 1
    elif char == '"' and depth == 0:
        quoted = not quoted
    return depth, brackets, quoted


def commands(text):
    command, depth, brackets, quoted, start_line = "", 0, 0, False, 1
    line = 1
    at_start = True
    index = 0
    while index < len(text):
        char = text[index]
        if text.startswith("\\\n", index):
            command += " "
            line += 1
            index += 2
            continue
        if at_start and char in " \t":
            index += 1
            continue
        if at_start and char == "#":
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
            continue
        if at_start and char not in "\n;":
            start_line = line
        at_start = False
        if char == "\\" and index + 1 < len(text):
            command += text[index:index + 2]
            index += 2
            continue
        depth, brackets, quoted = nesting(char, depth, brackets, quoted)
        if char == "\n":
            line += 1
        if char in "\n;" and depth == 0 and brackets == 0 and not quoted:
            if command.strip():
                yield start_line, command.strip()
            command, at_start = "", True
        else:
            command += char
        index += 1
    if command.strip():
        yield start_line, command.strip()


def words(command):
    found, word, depth, brackets, quoted = [], "", 0, 0, False
    for char in command:
        if char in " \t" and depth == 0 and brackets == 0 and not quoted:
            if word:
                found.append(word)
            word = ""
            continue
        depth, brackets, quoted = nesting(char, depth, brackets, quoted)
        word += char
    if word:
        found.append(word)
    return found


# EVALUATION
class Reader:
    def __init__(self, ports, root):
        self.ports = ports
        self.root = os.path.abspath(root)
        self.variables = {}
        self.clocks = []
        self.statements = Counter()
        self.derates = Counter()
        self.atoms = set()
        self.script = None

    def read(self, path):
        path = os.path.abspath(path)
        if not os.path.isfile(path):
            raise SdcError(f"{path}: no such file")
        outer, self.script = self.script, path
        with open(path) as handle:
            text = handle.read()
        for line, command in commands(text):
            try:
                self.run(command, path)
            except SdcError as error:
                raise SdcError(f"{os.path.relpath(path)}:{line}: {error}") from None
        self.script = outer

    def value(self, word):
        if word.startswith("{") and word.endswith("}"):
            return word[1:-1]
        if word.startswith("[") and self.balanced(word):
            return self.evaluate(word[1:-1])
        if word.startswith("$") and re.fullmatch(r"\$\w+", word):
            if word[1:] not in self.variables:
                raise SdcError(f"variable {word} is not set")
            return self.variables[word[1:]]
        if word.startswith('"') and word.endswith('"'):
            word = word[1:-1]
        return re.sub(r"\$(\w+)", lambda match: self.text(match.group(1)), word)

    @staticmethod
    def balanced(word):
        depth = 0
        for index, char in enumerate(word):
            depth += {"[": 1, "]": -1}.get(char, 0)
            if depth == 0:
                return index == len(word) - 1
        return False

    def text(self, name):
        value = self.variables.get(name)
        if not isinstance(value, str):
            raise SdcError(f"variable ${name} is not a string")
        return value

    def arguments(self, command):
        values = []
        for word in words(command)[1:]:
            if word.startswith("{*}"):
                value = self.value(word[3:])
                if isinstance(value, list):
                    values.extend(value)
                elif isinstance(value, str):
                    values.extend(value.split())
                else:
                    values.append(value)
            else:
                values.append(self.value(word))
        return values

    def evaluate(self, command):
        name = words(command)[0]
        if name in QUERIES:
            kind = QUERIES[name]
            patterns = [value for value in self.arguments(command) if isinstance(value, str)
                        and not value.startswith("-")]
            return [(kind, item) for pattern in patterns for item in self.match(kind, pattern)]
        if name == "list":
            objects = []
            for value in self.arguments(command):
                if not isinstance(value, list):
                    raise SdcError(f"list of something other than objects: {command}")
                objects.extend(value)
            return objects
        if name in ("all_inputs", "all_outputs"):
            direction = "input" if name == "all_inputs" else "output"
            return [("port", port) for port, side in self.ports.items() if side == direction]
        if command == "file dirname [info script]":
            return os.path.dirname(self.script)
        return Opaque(command)

    def match(self, kind, pattern):
        for single in pattern.split():
            if kind == "lib_cell":
                yield single.split("/")[-1]
                continue
            if kind == "port":
                expression = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                                for char in single) + "$")
                found = [port for port in self.ports if expression.match(port)]
                if not found:
                    raise SdcError(f"get_ports {single} matches no port")
                yield from found
            elif kind == "clock":
                expression = re.compile(single.replace("*", ".*") + "$")
                found = [clock for clock in self.clocks if expression.match(clock)]
                if not found:
                    raise SdcError(f"get_clocks {single} matches no clock")
                yield from found
            else:
                yield single

    def objects(self, value, command):
        if isinstance(value, list):
            return value
        if isinstance(value, str):
            return [("name", item) for item in value.split()]
        raise SdcError(f"objects that cannot be read: [{value.text}] in {command}")

    def run(self, command, path):
        name = words(command)[0]
        if name == "set":
            parts = words(command)
            self.variables[parts[1]] = self.value(parts[2]) if len(parts) > 2 else ""
        elif name == "source":
            target = self.arguments(command)[-1]
            if os.path.abspath(target).startswith(self.root + os.sep):
                self.read(target)
            else:
                self.outside(target)
        elif name == "if":
            self.conditional(command, path)
        elif name == "create_clock":
            arguments = self.arguments(command)
            self.clocks.append(arguments[arguments.index("-name") + 1])
        elif name in EXCEPTIONS:
            self.statements[os.path.relpath(path)] += 1
            self.atoms.update(self.exception(name, self.arguments(command), command))
        elif name == DERATE:
            self.derates[os.path.relpath(path)] += 1
            self.atoms.update(self.derate(self.arguments(command), command))
        elif name not in PLAIN:
            raise SdcError(f"{name} is neither an exception nor a plain constraint")

    # The constraints choose the speed grade only when no grade file was read ahead of them. The comparison
    # reads that file itself, so the branch must be the one that is skipped.
    def conditional(self, command, path):
        parts = words(command)
        match = re.fullmatch(r"\{!\[info exists (\w+)\]\}", parts[1]) if len(parts) == 3 else None
        if not match:
            raise SdcError(f"a condition other than a variable that is not set: {command.splitlines()[0]}")
        if match.group(1) not in self.variables:
            raise SdcError(f"${match.group(1)} is not set: give the grade (--grade) that sets it")

    # A file sourced from outside the constraints folder is not read, so it must hold no constraint of
    # its own outside its procs.
    def outside(self, target):
        if not os.path.isfile(target):
            raise SdcError(f"sourced file {target} is missing")
        with open(target) as handle:
            for number, line in enumerate(handle, 1):
                if re.match(r"(%s)\b" % "|".join(EXCEPTIONS + (DERATE,)), line):
                    raise SdcError(f"{target}:{number} holds a constraint that this script does not read")

    # ATOMS
    def exception(self, name, arguments, command):
        options, values, positional = set(), defaultdict(list), []
        index = 0
        while index < len(arguments):
            argument = arguments[index]
            if isinstance(argument, str) and argument in ("-from", "-to", "-through", "-rise_from", "-fall_from",
                                                          "-rise_to", "-fall_to", "-rise_through", "-fall_through",
                                                          "-group", "-name", "-clocks", "-clock"):
                values[argument].append(arguments[index + 1])
                index += 2
                continue
            if isinstance(argument, str) and argument.startswith("-") and not re.fullmatch(r"-?[\d.]+", argument):
                options.add(argument)
            else:
                positional.append(argument)
            index += 1

        if name in PATH_EXCEPTIONS:
            checks = {"set_max_delay": ["setup"], "set_min_delay": ["hold"]}.get(name)
            if checks is None:
                checks = [check for check in ("setup", "hold") if f"-{check}" in options] or \
                    (["setup", "hold"] if name == "set_false_path" else ["setup"])
            flags = tuple(sorted(options - {"-setup", "-hold"}))
            sources = [item for key in ("-from", "-rise_from", "-fall_from") for value in values[key]
                       for item in self.tagged(key, value, command)] or [None]
            targets = [item for key in ("-to", "-rise_to", "-fall_to") for value in values[key]
                       for item in self.tagged(key, value, command)] or [None]
            throughs = tuple(tuple(sorted(self.objects(value, command))) for key in ("-through", "-rise_through",
                             "-fall_through") for value in values[key])
            number = round(float(positional[-1]), 2) if positional else None
            return {(name, check, flags, source, throughs, target, number)
                    for check in checks for source in sources for target in targets}
        if name == "set_case_analysis":
            level = {"zero": "0", "one": "1"}.get(positional[0], positional[0])
            return {(name, level, item) for item in self.objects(positional[1], command)}
        if name == "set_clock_groups":
            kind = tuple(sorted(options))
            groups = frozenset(frozenset(self.objects(group, command)) for group in values["-group"])
            return {(name, kind, groups)}
        flags = tuple(sorted(options))
        extra = tuple((key, tuple(sorted(self.objects(value, command)))) for key in sorted(values)
                      if key != "-name" for value in values[key])
        targets = [item for value in positional if not re.fullmatch(r"-?[\d.]+", str(value))
                   for item in self.objects(value, command)]
        numbers = tuple(round(float(value), 4) for value in positional if re.fullmatch(r"-?[\d.]+", str(value)))
        return {(name, flags, extra, numbers, item) for item in targets or [None]}

    def tagged(self, key, value, command):
        edge = key[1:].split("_")[0] if "_" in key else ""
        return [(edge,) + item if edge else item for item in self.objects(value, command)]

    def derate(self, arguments, command):
        options = {argument for argument in arguments if isinstance(argument, str) and argument.startswith("-")
                   and not re.fullmatch(r"-?[\d.]+", argument)}
        numbers = [argument for argument in arguments if isinstance(argument, str)
                   and re.fullmatch(r"[\d.]+", argument)]
        targets = [item for argument in arguments if isinstance(argument, list) for item in argument] or [None]
        kinds = [kind for kind in ("cell_delay", "net_delay", "cell_check") if f"-{kind}" in options] or \
            ["cell_delay", "net_delay"]
        sides = [side for side in ("early", "late") if f"-{side}" in options] or ["early", "late"]
        edges = [edge for edge in ("rise", "fall") if f"-{edge}" in options] or ["rise", "fall"]
        paths = [path for path in ("clock", "data") if f"-{path}" in options] or ["clock", "data"]
        return {(DERATE, side, kind, edge, path, target, round(float(numbers[0]), 4))
                for side in sides for kind in kinds for edge in edges for path in paths for target in targets}


# NETLIST PORTS
def read_ports(netlist):
    ports = {}
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|[A-Za-z]\w*\s+[\\\w])", line) and ports:
                break
    if not ports:
        raise SdcError(f"{netlist}: no ports")
    return ports


# REPORT
def describe(atom):
    def name(item):
        if item is None:
            return "-"
        if isinstance(item, tuple) and item and item[0] in ("rise", "fall") and len(item) == 3:
            return f"{item[0]}:{item[2]}"
        if isinstance(item, tuple) and len(item) == 2:
            return item[1]
        return str(item)
    if atom[0] in PATH_EXCEPTIONS:
        command, check, flags, source, throughs, target, number = atom
        parts = [command, check, *flags]
        parts += [f"from {name(source)}"] if source else []
        parts += ["through " + ",".join(name(item) for item in group) for group in throughs]
        parts += [f"to {name(target)}"] if target else []
        parts += [] if number is None else [str(number)]
        return " ".join(parts)
    if atom[0] == "set_case_analysis":
        return f"set_case_analysis {atom[1]} {name(atom[2])}"
    if atom[0] == "set_clock_groups":
        groups = " ".join("{" + " ".join(sorted(name(item) for item in group)) + "}" for group in sorted(
            atom[2], key=lambda group: sorted(map(str, group))))
        return f"set_clock_groups {' '.join(atom[1])} {groups}"
    if atom[0] == DERATE:
        return f"{DERATE} {atom[1]} {atom[2]} {atom[3]} {atom[4]} {name(atom[5]) if atom[5] else 'design'} {atom[6]}"
    return " ".join(str(part) for part in atom)


def grouped(atoms):
    buses = defaultdict(list)
    for atom in atoms:
        line = describe(atom)
        buses[re.sub(r"\[\d+\]", "[*]", line)].append(line)
    return sorted(f"{bus}  ({len(lines)} bits)" if len(lines) > 1 else lines[0] for bus, lines in buses.items())


def main():
    parser = argparse.ArgumentParser(description="Compares the exceptions and derates of each mode's SDC with the "
                                                 "flattened SDC of the views.")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--top", required=True, help="top module, which names the views")
    parser.add_argument("--views", required=True, help="folder with TOP_<mode>.sdc, or TOP_<grade>_<mode>.sdc")
    parser.add_argument("--grade", help="speed grade whose file is read ahead of each SDC (grade_<grade>.sdc)")
    parser.add_argument("--graded", action="store_true", help="the views are named by grade and mode")
    parser.add_argument("--netlist", required=True, help="netlist whose ports the patterns are matched against")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--flow", default="flow", help="the layout's SDC, reported against the modes")
    args = parser.parse_args()

    try:
        ports = read_ports(args.netlist)
        sources, views = {}, {}
        counted = Counter()
        derates = Counter()
        if args.graded and not args.grade:
            raise SdcError("--graded needs --grade")
        grade_file = os.path.join(args.constraints, f"grade_{args.grade}.sdc") if args.grade else None
        view_prefix = f"{args.top}_{args.grade}" if args.graded else args.top
        for mode in args.modes + [args.flow]:
            reader = Reader(ports, args.constraints)
            if grade_file:
                reader.read(grade_file)
            reader.read(os.path.join(args.constraints, f"{mode}.sdc"))
            sources[mode] = reader.atoms
            for path, count in reader.statements.items():
                counted[path] = count
            for path, count in reader.derates.items():
                derates[path] = count
        for mode in args.modes:
            reader = Reader(ports, args.views)
            reader.read(os.path.join(args.views, f"{view_prefix}_{mode}.sdc"))
            views[mode] = reader.atoms
    except (SdcError, OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        return 2

    print("exception statements by file (derates apart):")
    for path in sorted(set(counted) | set(derates) | {os.path.relpath(os.path.join(args.constraints, name))
                                                       for name in os.listdir(args.constraints)
                                                       if name.endswith(".sdc")}):
        print(f"  {path:36s} {counted[path]:3d} exceptions, {derates[path]} derates")

    failed = False
    for mode in args.modes:
        missing = sources[mode] - views[mode]
        extra = views[mode] - sources[mode]
        kept = sum(1 for atom in sources[mode] if atom[0] != DERATE)
        print(f"{'PASS' if not missing and not extra else 'FAIL'}  {mode:8s} {kept} exception terms and "
              f"{len(sources[mode]) - kept} derate terms in the source, {len(missing)} missing from the view, "
              f"{len(extra)} only in the view")
        for line in grouped(missing):
            print(f"      missing from the view: {line}")
        for line in grouped(extra):
            print(f"      only in the view: {line}")
        failed |= bool(missing or extra)

    every = set.intersection(*(sources[mode] for mode in args.modes))
    anywhere = set.union(*(sources[mode] for mode in args.modes))
    print(f"{args.flow} against the modes:")
    for line in grouped(sources[args.flow] - anywhere):
        print(f"      added in {args.flow}: {line}")
    for mode in args.modes:
        for line in grouped(sources[mode] - sources[args.flow]):
            print(f"      {mode} only, not in {args.flow}: {line}")
    if not (sources[args.flow] - anywhere) and every <= sources[args.flow]:
        print("      none")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
