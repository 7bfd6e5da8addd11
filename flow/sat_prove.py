"""Proof of the functional match at the ECO cones' boundary.

flow/sat_match.py pairs a net of the patched netlist with a release net on
random simulation, and flow/sat_cones.tcl ends a cone on such a release
net. This script proves each pair that a cone ends on: both nets' fan-in
cones, down to register outputs, ports and macro outputs of the same names
in both synthesized netlists, are written as BLIF and compared by ABC's
combinational equivalence check (cec). A pair that ABC does not prove
equivalent, whether it finds a difference or runs out of its limits, is
taken out of the match file, so that the next cone tracing copies the
logic behind it. In the third ECO run, the sign-off equivalence check
found four product range flags of the patched database differing from the
patched netlist; on that patch's cones this script found 54 of 271 pairs
different, among them sum bits of the rounding adder that equal a release
register's output unless a carry runs through 18 bits below them.

Usage: sat_prove.py RELEASE_NETLIST PATCHED_NETLIST CONES_TCL MATCH_TXT
                    REFUTED_TXT WORK_DIR LIBERTY...
Exit status 0 when every pair is proven, 3 when pairs were taken out of
MATCH_TXT (trace the cones again), 1 on any error.
"""

import concurrent.futures
import os
import re
import subprocess
import sys

from sat_match import compile_function, liberty_functions, plain, read_netlist

ABC = os.environ.get("ABC", "yosys-abc")
ABC_LIMITS = "-T 300 -C 2000000"
WORKERS = int(os.environ.get("THREADS", "8"))


def boundary_pairs(cones_path):
    """Pairs (patched net, kind, release name, pin) that need a proof: every
    boundary net matched to a release gate's output or to a register's QN
    through logic. Registers of the same name need none."""
    pairs = []
    inside = False
    with open(cones_path) as text:
        for line in text:
            if line.startswith("set sat_boundary {"):
                inside = True
                continue
            if inside and line.startswith("}"):
                break
            if not inside:
                continue
            found = re.match(r"^\s+(\{[^}]*\}|\S+)\s+\{(\w+)\s+(\{[^}]*\}|\S+)\s*(\S*)\}\s*$", line)
            if not found:
                raise SystemExit("sat_prove: unparsed boundary line: " + line.rstrip())
            net, kind, name, pin = found.groups()
            net = plain(net.strip("{}"))
            name = plain(name.strip("{}"))
            if kind == "cell" or (kind == "register" and pin):
                pairs.append((net, kind, name, pin))
            elif kind not in ("register", "port", "macro"):
                raise SystemExit("sat_prove: unknown boundary kind " + kind)
    return pairs


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.drivers = {}
        self.sources = {}
        self.cell_pins = {}
        for master, name, pins in read_netlist(path):
            self.cell_pins[name] = (master, pins)
            if master.startswith("DFFHQN"):
                self.sources[pins["QN"]] = "R:%s:QN" % name
                continue
            if master.startswith(("fake", "ICG")):
                for pin, net in pins.items():
                    self.sources.setdefault(net, "M:%s:%s" % (name, pin))
                continue
            if master not in functions:
                raise SystemExit("sat_prove: no Liberty function for " + master)
            outputs = functions[master]
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (master, pins, pin)

    def output_net(self, name, pin):
        master, pins = self.cell_pins[name]
        return pins[pin]

    def source_key(self, net):
        if net in self.sources:
            return self.sources[net]
        return "N:" + net

    def cone(self, roots):
        """Logic cells (as driven nets) and source keys behind the roots."""
        nets = []
        sources = set()
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.drivers:
                master, pins, output = self.drivers[net]
                nets.append(net)
                for pin, input_net in pins.items():
                    if pin not in self.functions[master]:
                        stack.append(input_net)
            else:
                sources.add(self.source_key(net))
        return nets, sources

    def blif(self, model, roots, outputs, inputs, names):
        """BLIF of the cones of roots, outputs[i] equal to roots[i]."""
        nets, _ = self.cone(roots)
        local = {}

        def signal(net):
            if net in self.drivers:
                if net not in local:
                    local[net] = "n%d" % len(local)
                return local[net]
            return names[self.source_key(net)]

        lines = [".model " + model, ".inputs " + " ".join(names[key] for key in sorted(inputs)),
                 ".outputs " + " ".join(outputs)]
        for net in nets:
            master, pins, output = self.drivers[net]
            function = self.functions[master][output]
            inputs_of_cell = [pin for pin in sorted(pins) if pin not in self.functions[master]]
            code = compile_function(function)
            rows = []
            for value in range(2 ** len(inputs_of_cell)):
                assignment = {pin: (value >> index) & 1 for index, pin in enumerate(inputs_of_cell)}
                if eval(code, {"ZERO": 0, "ONE": 1}, {"v": assignment}) & 1:
                    rows.append("".join(str(assignment[pin]) for pin in inputs_of_cell) + " 1")
            lines.append(".names " + " ".join([signal(pins[pin]) for pin in inputs_of_cell] + [signal(net)]))
            if inputs_of_cell:
                lines.extend(rows)
            elif rows:
                lines.append("1")
        for root, output in zip(roots, outputs):
            lines.append(".names %s %s" % (signal(root), output))
            lines.append("1 1")
        lines.append(".end")
        return "\n".join(lines) + "\n"


def prove(work, index, release, patched, release_net, patched_net):
    release_nets, release_sources = release.cone([release_net])
    patched_nets, patched_sources = patched.cone([patched_net])
    keys = release_sources | patched_sources
    names = {key: "i%d" % number for number, key in enumerate(sorted(keys))}
    gold = os.path.join(work, "pair%d_release.blif" % index)
    gate = os.path.join(work, "pair%d_patched.blif" % index)
    with open(gold, "w") as out:
        out.write(release.blif("release", [release_net], ["match"], keys, names))
    with open(gate, "w") as out:
        out.write(patched.blif("patched", [patched_net], ["match"], keys, names))
    result = subprocess.run([ABC, "-c", "cec %s %s %s" % (ABC_LIMITS, gold, gate)],
                            capture_output=True, text=True, timeout=900)
    text = result.stdout + result.stderr
    if result.returncode != 0:
        return "error", text
    if re.search(r"Networks are equivalent", text):
        return "proven", len(release_nets) + len(patched_nets)
    if re.search(r"Networks are NOT EQUIVALENT", text):
        return "different", len(release_nets) + len(patched_nets)
    return "undecided", text.strip().splitlines()[-1] if text.strip() else "no output"


def main():
    release_path, patched_path, cones_path, match_path, refuted_path, work = sys.argv[1:7]
    functions = liberty_functions(sys.argv[7:])
    os.makedirs(work, exist_ok=True)
    release = Netlist(release_path, functions)
    patched = Netlist(patched_path, functions)
    pairs = boundary_pairs(cones_path)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=WORKERS) as pool:
        for index, (net, kind, name, pin) in enumerate(pairs):
            if net not in patched.drivers:
                raise SystemExit("sat_prove: patched net %s has no logic driver" % net)
            release_net = release.output_net(name, pin)
            jobs[pool.submit(prove, work, index, release, patched, release_net, net)] = (net, kind, name, pin)
        results = {jobs[job]: job.result() for job in jobs}

    refuted = []
    counts = {}
    for pair in pairs:
        status, detail = results[pair]
        counts[status] = counts.get(status, 0) + 1
        if status == "error":
            raise SystemExit("sat_prove: ABC failed on %s: %s" % (pair[0], detail))
        if status != "proven":
            refuted.append((pair, status, detail))
    print("pairs at the boundary: %d; %s" % (len(pairs), ", ".join(
        "%s %d" % (status, counts[status]) for status in sorted(counts))))

    if refuted:
        names = {pair[0] for pair, _, _ in refuted}
        with open(match_path) as text:
            lines = text.readlines()
        with open(match_path, "w") as out:
            for line in lines:
                if line.startswith("#") or line.split()[0] not in names:
                    out.write(line)
        with open(refuted_path, "a") as out:
            for (net, kind, name, pin), status, detail in refuted:
                out.write("%s %s %s %s %s\n" % (net, kind, name, pin, status))
                print("  not proven (%s): %s = %s %s/%s" % (status, net, kind, name, pin))
        return 3
    return 0


if __name__ == "__main__":
    sys.exit(main())
