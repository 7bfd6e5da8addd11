"""Functional match of nets between the patched and the release netlists.

Both synthesized netlists are simulated on the same random values of every
register output, port and macro output, 64 bits per word. A net of the
patched netlist whose values equal those of a release net is written out
with that net's driver, so that the ECO can read the release's net instead
of copying the cone behind it. Simulation misses values that random
words hardly ever give (a carry through 18 bits, a sum equal to a range
limit), so flow/sat_prove.py proves each pair that a cone ends on, and
takes out of this file those that it does not prove.
"""

import gzip
import re
import sys

import numpy

WORDS = 32


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def liberty_functions(paths):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    pin = None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def compile_function(text):
    """Liberty function (! * + ^ and parentheses) as a Python expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^&|()]|[01]", text)
    expression = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        operand_end = previous is not None and (previous == ")" or re.match(r"[A-Za-z_01]", previous))
        if operand_start and operand_end:
            expression.append("&")
        if token == "!":
            expression.append("~")
        elif token in ("*", "&"):
            expression.append("&")
        elif token in ("+", "|"):
            expression.append("|")
        elif token == "0":
            expression.append("ZERO")
        elif token == "1":
            expression.append("ONE")
        elif re.match(r"[A-Za-z_]", token):
            expression.append("v['%s']" % token)
        else:
            expression.append(token)
        previous = token
    return compile("".join(expression), text, "eval")


def plain(name):
    return name.replace("\\", "").replace(" ", "")


def read_netlist(path):
    """Cells as (master, name, {pin: net}), nets plain."""
    cells = []
    cell = None
    with open(path) as text:
        for line in text:
            found = re.match(r"^\s+(\S+_ASAP7_75t_\S+|fake\S+)\s+(\S+)\s+\($", line)
            if found:
                cell = (found.group(1), plain(found.group(2)), {})
                continue
            if cell is None:
                continue
            found = re.match(r"^\s+\.(\w+)\((.*)\),?$", line)
            if found:
                cell[2][found.group(1)] = plain(found.group(2))
            elif re.match(r"^\s+\);", line):
                cells.append(cell)
                cell = None
    return cells


def simulate(cells, functions, values, random_for):
    """Values of every net driven by a logic cell; register outputs and
    undriven nets take random_for(key)."""
    drivers = {}
    for master, name, pins in cells:
        if master.startswith("DFFHQN"):
            values[pins["QN"]] = random_for("register:" + name)
            continue
        if master.startswith(("fake", "ICG")):
            continue
        outputs = functions[master]
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (master, name, pins, pin)

    ones = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF), dtype=numpy.uint64)
    zeros = numpy.zeros(WORDS, dtype=numpy.uint64)
    compiled = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers:
                values[current] = random_for("net:" + current)
                stack.pop()
                continue
            master, name, pins, output = drivers[current]
            function = functions[master][output]
            missing = [pins[pin] for pin in pins if pin != output and pin not in functions[master]
                       and pins[pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, output)
            if key not in compiled:
                compiled[key] = compile_function(function)
            inputs = {pin: values[net_name] for pin, net_name in pins.items() if pin not in functions[master]}
            values[current] = eval(compiled[key], {"ZERO": zeros, "ONE": ones}, {"v": inputs})
            stack.pop()
        return values[net]

    for net in list(drivers):
        value(net)
    return drivers


def main():
    release_path, patched_path, out_path = sys.argv[1:4]
    functions = liberty_functions(sys.argv[4:])
    seeds = {}

    def random_for(key):
        if key not in seeds:
            generator = numpy.random.default_rng(abs(hash_text(key)))
            seeds[key] = generator.integers(0, 2**64, size=WORDS, dtype=numpy.uint64)
        return seeds[key]

    release_cells = read_netlist(release_path)
    patched_cells = read_netlist(patched_path)
    release_values = {}
    release_drivers = simulate(release_cells, functions, release_values, random_for)
    patched_values = {}
    patched_drivers = simulate(patched_cells, functions, patched_values, random_for)

    # Release nets by their values: register outputs first, then gates in
    # name order. Buffers are left out, since the release's flow removes
    # those of synthesis.
    by_value = {}
    for master, name, pins in sorted(release_cells, key=lambda cell: cell[1]):
        if master.startswith("DFFHQN"):
            by_value.setdefault(release_values[pins["QN"]].tobytes(), ("register", name, "QN"))
    for net in sorted(release_drivers):
        master, name, pins, pin = release_drivers[net]
        if not master.startswith("BUF"):
            by_value.setdefault(release_values[net].tobytes(), ("cell", name, pin))

    # A net that is nearly constant on random values could match another by
    # chance, so it needs at least 32 of each value to match
    matched = 0
    with open(out_path, "w") as out:
        out.write("# Written by flow/sat_match.py: patched net, release driver kind, name and pin\n")
        for net in sorted(patched_drivers):
            ones = int(sum(bin(int(word)).count("1") for word in patched_values[net]))
            if min(ones, 64 * WORDS - ones) < 32:
                continue
            signature = patched_values[net].tobytes()
            if signature not in by_value:
                continue
            kind, name, pin = by_value[signature]
            out.write("%s %s %s %s\n" % (net, kind, name, pin))
            matched += 1
    print("patched nets driven by logic: %d, of which %d match a release net" % (len(patched_drivers), matched))


def hash_text(text):
    value = 1469598103934665603
    for byte in text.encode():
        value = ((value ^ byte) * 1099511628211) % 2**63
    return value


if __name__ == "__main__":
    main()
