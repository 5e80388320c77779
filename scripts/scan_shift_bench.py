#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

CHAINS = {0: "clk", 1: "clk", 2: "clk", 3: "ring_clk"}
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
KIT_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
RUN_LENGTH = 48                     # longest run of 0s or of 1s in the pattern


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# NETLIST
TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}.,;:=])
  )""", re.X | re.S)


def tokens(text):
    position, end = 0, len(text)
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise Failure(f"netlist line {line}: cannot read {rest[:40]!r}")
            return
        position = match.end()
        kind = match.lastgroup
        if kind != "comment":
            yield match[kind]
        if position >= end:
            return


class Netlist:
    def __init__(self, path):
        self.ports = {}                  # name -> (direction, msb, lsb) or (direction, None, None)
        self.widths = {}                 # every declared bus
        self.instances = []              # (cell, name, {pin: [bits]})
        self.aliases = {}                # assign lhs -> rhs, by bit
        self.read(Path(path).read_text())

    def read(self, text):
        words = list(tokens(text))
        index = 0

        def expect(value):
            nonlocal index
            if index >= len(words) or words[index] != value:
                seen = words[index] if index < len(words) else "end of file"
                raise Failure(f"netlist: expected {value!r} near token {index} but found {seen!r}")
            index += 1

        def take():
            nonlocal index
            if index >= len(words):
                raise Failure("netlist ends inside a statement")
            index += 1
            return words[index - 1]

        def bits():
            # one net, bit, part select, constant or concatenation, as single bits
            word = take()
            if word == "{":
                result = bits()
                while words[index] == ",":
                    take()
                    result += bits()
                expect("}")
                return result
            if re.fullmatch(r"\d+'.*", word):
                return [word]
            if not (word.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*", word)):
                raise Failure(f"netlist: unexpected {word!r} in a connection")
            if words[index] == "[":
                take()
                high = int(take())
                if words[index] == ":":
                    take()
                    low = int(take())
                    expect("]")
                    step = 1 if high >= low else -1
                    return [f"{word}[{bit}]" for bit in range(high, low - step, -step)]
                expect("]")
                return [f"{word}[{high}]"]
            if word in self.widths:
                high, low = self.widths[word]
                step = 1 if high >= low else -1
                return [f"{word}[{bit}]" for bit in range(high, low - step, -step)]
            return [word]

        expect("module")
        take()
        expect("(")
        while take() != ")":
            pass
        expect(";")
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if words[index] == "[":
                    take()
                    msb = int(take())
                    expect(":")
                    lsb = int(take())
                    expect("]")
                while True:
                    name = take()
                    if msb is not None:
                        self.widths[name] = (msb, lsb)
                    if word != "wire":
                        self.ports[name] = (word, msb, lsb)
                    if take() == ";":
                        break
            elif word == "assign":
                left = bits()
                expect("=")
                right = bits()
                expect(";")
                if len(left) != len(right):
                    raise Failure(f"netlist: assign of {len(right)} bits to {len(left)}")
                self.aliases.update(zip(left, right))
            else:
                cell, name = word, take()
                expect("(")
                pins = {}
                if words[index] != ")":
                    while True:
                        expect(".")
                        pin = take()
                        expect("(")
                        pins[pin] = bits() if words[index] != ")" else []
                        expect(")")
                        if words[index] != ",":
                            break
                        take()
                expect(")")
                expect(";")
                self.instances.append((cell, name, pins))
        if index != len(words):
            raise Failure(f"netlist: {len(words) - index} tokens after endmodule")


# CELL MODELS
MODULE = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+)\b.*?^\s*endprimitive\b", re.S | re.M)


def write_models(netlist, kit_folder, own_models, output):
    kit_modules, primitives = {}, {}
    kit_files = sorted(Path(kit_folder).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(kit_folder) / "empty.v"]
    for path in kit_files:
        if not path.is_file():
            raise Failure(f"no kit cell models at {path}")
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match[1], match[0].strip())
        for match in MODULE.finditer(text):
            kit_modules.setdefault(match[1], match[0].strip())
    own = set()
    for path in own_models:
        own |= set(MODULE.findall(Path(path).read_text()))

    used = sorted({cell for cell, _, _ in netlist.instances})
    chosen, missing = [], []
    for cell in used:
        if cell in own:
            continue
        named = KIT_NAME.match(cell)
        source = f"{named[1]}_ASAP7_75t_R" if named else None
        if source not in kit_modules:
            missing.append(cell)
            continue
        # The kit gives RVT models only; the LVT and SLVT cells have the same function.
        chosen.append(re.sub(r"^(\s*module\s+)\w+", rf"\g<1>{cell}", kit_modules[source], count=1))
    if missing:
        raise Failure(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")

    lines = ["`timescale 1ns/10ps"]
    for name in sorted(primitives):
        lines += [primitives[name], ""]
    for text in chosen:
        lines += ["`celldefine", text, "`endcelldefine", ""]
    Path(output).write_text("\n".join(lines))
    return len(used)


# SCAN CHAINS
def read_chain_file(path):
    listed = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("0", "1"):
            raise Failure(f"{path} line {number}: cannot read {line!r}")
        chain, bit = int(fields[0]), int(fields[1])
        if bit != len(listed[chain]):
            raise Failure(f"{path} line {number}: bit {bit} of chain {chain} out of order")
        listed[chain].append((fields[2], int(fields[3])))
    if sorted(listed) != sorted(CHAINS):
        raise Failure(f"{path} lists chains {sorted(listed)}, expected {sorted(CHAINS)}")
    return listed


class Trace:
    """Follows the nets of the netlist through buffers, inverters and clock gates."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = defaultdict(list)       # net -> instances whose A or SI it drives
        self.driver = {}                     # net -> (input net, inverts) of its buffer, inverter or gate
        self.flops = {}                      # unescaped name -> instance index
        self.unscanned = defaultdict(int)    # cell -> count of flops without scan
        self.port_of = {right: left for left, right in netlist.aliases.items()}
        for position, (cell, name, pins) in enumerate(netlist.instances):
            inverts = INVERTER.match(cell) is not None
            if SCAN_FLOP.match(cell):
                self.flops[unescape(name)] = position
                for net in pins.get("SI", []):
                    self.loads[net].append(position)
            elif SEQUENTIAL.match(cell):
                self.unscanned[cell] += 1
            elif inverts or BUFFER.match(cell):
                source, target = pins.get("A", []), pins.get("Y", [])
                if not target and name.startswith("spare_"):
                    continue        # an unused spare drives nothing
                if len(source) != 1 or len(target) != 1:
                    raise Failure(f"{cell} {name} lacks pin A or Y")
                self.loads[source[0]].append(position)
                self.driver[target[0]] = (source[0], inverts)
            elif CLOCK_GATE.match(cell):
                source, target = pins.get("CLK", []), pins.get("GCLK", [])
                if len(source) != 1 or len(target) != 1:
                    raise Failure(f"{cell} {name} lacks pin CLK or GCLK")
                self.driver[target[0]] = (source[0], False)

    def forward(self, net, parity):
        """Scan inputs and output ports reached from a net, each with its parity."""
        inputs, ports, front, seen = [], [], [(net, parity)], set()
        while front:
            net, parity = front.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.port_of:
                ports.append((self.port_of[net], parity))
            for position in self.loads.get(net, []):
                cell, name, pins = self.netlist.instances[position]
                if SCAN_FLOP.match(cell):
                    inputs.append((unescape(name), parity))
                else:
                    front.append((pins["Y"][0], parity ^ int(INVERTER.match(cell) is not None)))
        return inputs, ports

    def clock_source(self, net, cache):
        """The clock port behind a clock net, and the parity of the inverters on the way."""
        trail, parity = [], 0
        while net not in cache:
            trail.append((net, parity))
            if net in self.netlist.ports:
                cache[net] = (net, 0)
            elif net not in self.driver or len(trail) > 64:
                cache[net] = (None, 0)
            else:
                net, inverts = self.driver[net]
                parity ^= inverts
        port, rest = cache[net]
        for step, before in trail:
            cache[step] = (port, rest ^ parity ^ before)
        return cache[trail[0][0]] if trail else cache[net]


def trace_chains(netlist, listed):
    trace = Trace(netlist)
    chains, problems = {}, []
    clock_cache = {}
    for chain in sorted(CHAINS):
        members, polarities = [], []
        net, parity = f"scan_in[{chain}]", 0
        tail_parity, out_parity, note = None, None, ""
        while True:
            inputs, ports = trace.forward(net, parity)
            if len(inputs) > 1:
                note = f"after bit {len(members) - 1} the chain forks to {', '.join(name for name, _ in inputs[:3])}"
                break
            if inputs:
                name, parity = inputs[0]
                if name in members:
                    note = f"after bit {len(members) - 1} the chain loops back to {name}"
                    break
                members.append(name)
                polarities.append(parity)
                _, _, pins = netlist.instances[trace.flops[name]]
                net, parity = pins["QN"][0], parity ^ 1
                continue
            wanted = [value for port, value in ports if port == f"scan_out[{chain}]"]
            if len(wanted) == 1 and len(ports) == 1:
                out_parity = wanted[0]
                tail_parity = out_parity ^ (polarities[-1] ^ 1 if polarities else 0)
            else:
                reached = ", ".join(port for port, _ in ports) or "no port"
                note = f"after bit {len(members) - 1} the chain reaches no scan input and {reached}"
            break

        # LENGTH, ORDER AND POLARITY AGAINST THE FILE
        expected = listed[chain]
        if note:
            problems.append(f"chain {chain}: {note}")
        if len(members) != len(expected):
            problems.append(f"chain {chain}: {len(members)} flops in the netlist, {len(expected)} in the chain file")
        order = [bit for bit, (name, (listed_name, _)) in enumerate(zip(members, expected)) if name != listed_name]
        if order:
            problems.append(f"chain {chain} bit {order[0]}: {members[order[0]]} in the netlist, "
                            f"{expected[order[0]][0]} in the chain file")
        flipped = [bit for bit, (polarity, (_, listed_polarity)) in enumerate(zip(polarities, expected))
                   if polarity != listed_polarity]
        if flipped:
            problems.append(f"chain {chain}: {len(flipped)} flops with a polarity other than the chain file's, "
                            f"first bit {flipped[0]}")

        # CLOCK OF EVERY MEMBER
        sources = defaultdict(int)
        for name, _ in expected:
            if name not in trace.flops:
                problems.append(f"chain {chain}: {name} is not a scan flop of the netlist")
                continue
            _, _, pins = netlist.instances[trace.flops[name]]
            port, inverted = trace.clock_source(pins["CLK"][0], clock_cache)
            sources[f"{'falling ' if inverted else ''}{port}"] += 1
        if set(sources) != {CHAINS[chain]}:
            problems.append(f"chain {chain}: clocked from {dict(sources)}, expected the rising edge of "
                            f"{CHAINS[chain]} alone")

        # The simulation expects what the chain file claims, with the netlist's own
        # wiring from the last flop to the port.
        last_polarity = expected[-1][1] if expected else 0
        chains[chain] = {
            "clock": CHAINS[chain],
            "length": len(expected),
            "netlist_length": len(members),
            "tail_parity": tail_parity,
            "netlist_inverts": out_parity,
            "inverts": last_polarity ^ 1 ^ (tail_parity or 0),
            "polarities_flipped": len(flipped),
        }

    listed_names = {name for chain in listed.values() for name, _ in chain}
    unchained = sorted(set(trace.flops) - listed_names)
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    # Only the reset synchronizers' cell, which has no scan twin, may stay without scan.
    others = {cell: count for cell, count in trace.unscanned.items() if not cell.startswith("DFFASRHQN")}
    if others:
        problems.append(f"flops without scan: {others}")
    return chains, problems, len(trace.flops), dict(trace.unscanned)


# STIMULUS
def pattern(seed, length):
    draw = random.Random(seed)
    bits = [1] * RUN_LENGTH + [0] * RUN_LENGTH
    while len(bits) < length:
        bits += [draw.getrandbits(1) for _ in range(draw.randint(64, 256))]
        bits += [draw.getrandbits(1)] * draw.randint(2, RUN_LENGTH)
    return bits[:length]


def prepare(arguments):
    output = Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    for stale in list(output.glob("observed_*.txt")) + [output / "report.txt"]:
        stale.unlink(missing_ok=True)
    for path in (arguments.netlist, arguments.chains):
        if not Path(path).is_file():
            raise Failure(f"missing {path}")

    netlist = Netlist(arguments.netlist)
    for port in ("clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            raise Failure(f"netlist has no port {port}")
    cells = write_models(netlist, arguments.kit, arguments.models, output / "cells.v")
    listed = read_chain_file(arguments.chains)
    chains, problems, flops, unscanned = trace_chains(netlist, listed)

    plusargs = []
    for chain, facts in chains.items():
        cycles = facts["length"] + arguments.pattern
        stimulus = pattern(arguments.seed * 16 + chain, arguments.pattern)
        stimulus += pattern(arguments.seed * 16 + chain + 8, cycles - arguments.pattern)
        (output / f"stimulus_{chain}.mem").write_text("\n".join(map(str, stimulus)) + "\n")
        facts.update(cycles=cycles, pattern=arguments.pattern, seed=arguments.seed * 16 + chain)
        plusargs += [f"+cycles_{chain}={cycles}", f"+clock_{chain}={int(facts['clock'] == 'ring_clk')}",
                     f"+stimulus_{chain}={output / f'stimulus_{chain}.mem'}",
                     f"+observed_{chain}={output / f'observed_{chain}.txt'}"]
    (output / "bench.args").write_text("\n".join(plusargs) + "\n")
    summary = {"netlist": str(arguments.netlist), "chain_file": str(arguments.chains), "scan_flops": flops,
               "unscanned": unscanned, "instances": len(netlist.instances), "cell_types": cells, "problems": problems,
               "chains": chains}
    (output / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"netlist: {len(netlist.instances)} instances of {cells} cell types, {flops} scan flops, "
          f"{sum(unscanned.values())} flops without scan")
    for chain, facts in chains.items():
        print(f"chain {chain} on {facts['clock']}: {facts['length']} flops listed, {facts['netlist_length']} traced, "
              f"scan_out {'inverted' if facts['inverts'] else 'true'}, {facts['cycles']} cycles")
    for problem in problems:
        print(f"structure: {problem}")


# COMPARISON
def compare(arguments):
    output = Path(arguments.out)
    summary = json.loads((output / "chains.json").read_text())
    rows, failed = [], bool(summary["problems"])
    for key, facts in sorted(summary["chains"].items(), key=lambda item: int(item[0])):
        chain = int(key)
        stimulus = [int(bit) for bit in (output / f"stimulus_{chain}.mem").read_text().split()]
        observed_path = output / f"observed_{chain}.txt"
        if not observed_path.is_file():
            raise Failure(f"the simulation wrote no {observed_path}")
        observed = observed_path.read_text().split()
        if len(observed) != facts["cycles"] or any(value not in ("0", "1", "x", "z") for value in observed):
            raise Failure(f"{observed_path}: {len(observed)} samples, expected {facts['cycles']} of 0, 1, x or z")

        # Sample k is taken after k + 1 rising edges, when the chain's last flop holds
        # bit k + 1 - length of the stream.
        length, inverts = facts["length"], facts["inverts"]
        unknown = next((k for k, value in enumerate(observed) if value in "01"), len(observed))
        compared, mismatches, first = 0, 0, None
        for k in range(length - 1, len(observed)):
            wanted = str(stimulus[k + 1 - length] ^ inverts)
            compared += 1
            if observed[k] != wanted:
                mismatches += 1
                if first is None:
                    first = f"cycle {k + 1}: {observed[k]} for {wanted}"
        ok = mismatches == 0 and compared > 0 and unknown == length - 1
        failed |= not ok
        rows.append((chain, facts["clock"], length, facts["netlist_length"], unknown + 1, compared, mismatches,
                     first or "none", "pass" if ok else "FAIL"))

    header = ("chain", "clock", "length", "traced", "first known", "compared", "mismatches", "first mismatch", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines += [f"structure: {problem}" for problem in summary["problems"]]
    lines.append(f"scan shift {'FAIL' if failed else 'PASS'}")
    report = "\n".join(lines) + "\n"
    (output / "report.txt").write_text(report)
    print(report, end="")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True)
    first.add_argument("--kit", required=True, help="folder of the kit's cell Verilog")
    first.add_argument("--models", nargs="*", default=[], help="models that replace the kit's")
    first.add_argument("--pattern", type=int, default=4096)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--out", required=True)
    second = steps.add_parser("compare")
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            prepare(arguments)
            return 0
        return compare(arguments)
    except (Failure, OSError, ValueError) as error:
        print(f"scan shift: error: {error}", file=sys.stderr)
        return 2
    except Exception:
        # Exit 1 means a mismatch, so an unforeseen fault must not end with it.
        traceback.print_exc()
        return 2


if __name__ == "__main__":
    sys.exit(main())
