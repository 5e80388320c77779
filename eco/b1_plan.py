#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

# PINS
# Every input of a spare gate is tied to its group's TIELO net, and every spare flop
# holds D on it. Using a cell means moving its inputs from the tie net to the new
# function, so a pin left on a tie net is never mistaken for a connection.
HOP_UM = 45.0               # longest new wire that a spare buffer drives
LOCAL_UM = 8.0              # a flop's own load may stand this far without a buffer
STRETCH_UM = 54.0           # a last wire this long is driven without another repeater
DETOUR_UM = 16.0            # farthest a repeater may stand off the way to its sinks
PAIR_UM = 24.0              # longest wire that an inverter pair drives
PORT_UM = 12.0              # farthest response register from a group that rebuilds its port whole
BUFFER_TYPES = ("BUF",)
INVERTER_TYPES = ("INV",)


def plain(name):
    return name.replace("\\", "").strip()


# CELL FUNCTIONS
# Pin groups of the combinational cells that anchors are traced through: AO and OA cells
# OR or AND their groups (AO332 is A1-A3, B1-B3, C1-C2), plain gates hold one group.
def gate_groups(master):
    match = re.match(r"([A-Z]+)(\d*)(?:xp|x)\d", master)
    if not match:
        return None
    family, digits = match.groups()
    if family in ("INV", "BUF", "HB") and digits in ("", "1"):
        return family, [["A"]]
    if family in ("AND", "OR", "NAND", "NOR", "XOR", "XNOR", "MAJ", "MAJI") and digits:
        return family, [[chr(ord("A") + index) for index in range(int(digits[0]))]]
    if family in ("MAJ", "MAJI"):
        return family, [["A", "B", "C"]]
    if family in ("AO", "OA", "AOI", "OAI") and digits:
        groups = []
        for index, size in enumerate(digits):
            letter = chr(ord("A") + index)
            groups.append([letter] if size == "1" else [f"{letter}{pin}" for pin in range(1, int(size) + 1)])
        return family, groups
    return None


def gate_value(master, inputs, mask):
    family, groups = gate_groups(master)
    terms = [[inputs[pin] for pin in group] for group in groups]

    def all_of(values):
        result = mask
        for value in values:
            result &= value
        return result

    def any_of(values):
        result = 0
        for value in values:
            result |= value
        return result

    if family in ("INV", "BUF", "HB"):
        value = terms[0][0]
        return value ^ mask if family == "INV" else value
    if family in ("AND", "NAND"):
        value = all_of(terms[0])
    elif family in ("OR", "NOR"):
        value = any_of(terms[0])
    elif family in ("XOR", "XNOR"):
        value = 0
        for term in terms[0]:
            value ^= term
    elif family in ("MAJ", "MAJI"):
        a, b, c = terms[0]
        value = (a & b) | (a & c) | (b & c)
    elif family in ("AO", "AOI"):
        value = any_of([all_of(term) for term in terms])
    else:
        value = all_of([any_of(term) for term in terms])
    if family in ("NAND", "NOR", "XNOR", "MAJI", "AOI", "OAI"):
        value ^= mask
    return value


# NETLIST
class Netlist:
    def __init__(self, verilog, lef_files):
        self.direction = {}
        for path in lef_files:
            master = None
            pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    self.direction[(master, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
        self.insts = {}
        self.drivers = {}
        self.loads = {}
        text = open(verilog).read()
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head in ("input", "output", "wire", "endmodule", "assign"):
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, name, pins = match.groups()
            name = plain(name)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
                connections[pin] = plain(net)
            self.insts[name] = [master, connections]
        for name, (master, connections) in self.insts.items():
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, master, pin):
        direction = self.direction.get((master, pin))
        if direction is None:
            raise SystemExit(f"b1_plan: no direction for {master}/{pin} in the LEFs")
        return direction == "OUTPUT"

    def master(self, name):
        return self.insts[name][0]

    def pin_net(self, name, pin):
        if name not in self.insts:
            raise SystemExit(f"b1_plan: no instance {name}")
        net = self.insts[name][1].get(pin)
        if net is None:
            raise SystemExit(f"b1_plan: {name} has no connection on {pin}")
        return net

    def driver(self, net):
        return self.drivers.get(net)

    # A net and every copy of it through buffers and inverters, with its polarity
    # against the net given (+1 same, -1 inverted).
    def copies(self, net):
        found = {net: 1}
        front = [net]
        while front:
            next_front = []
            for current in front:
                for name, pin in self.loads.get(current, []):
                    master = self.master(name)
                    if not master.startswith(BUFFER_TYPES + INVERTER_TYPES):
                        continue
                    out = self.insts[name][1].get("Y")
                    if out is None or out in found:
                        continue
                    found[out] = found[current] * (-1 if master.startswith(INVERTER_TYPES) else 1)
                    next_front.append(out)
            front = next_front
        return found

    def is_source(self, master):
        return re.match(r"S?DFF|SDF|DFF|ICG|TIE|fakeram", master) is not None

    # The combinational nets upstream of a net, nearest first, to the registers and
    # ports that end the cone.
    def cone(self, net, limit=20000):
        order = [net]
        seen = {net}
        for current in order:
            driver = self.driver(current)
            if driver is None or self.is_source(self.master(driver[0])):
                continue
            for pin, upstream in self.insts[driver[0]][1].items():
                if not self.is_output(self.master(driver[0]), pin) and upstream not in seen:
                    seen.add(upstream)
                    order.append(upstream)
            if len(order) > limit:
                raise SystemExit(f"b1_plan: the cone of {net} holds more than {limit} nets")
        return order

    # Truth table of a net as a bit vector over the patterns given for the nets of a cut.
    # Returns None where the cone leaves the cut or meets a cell of unknown function.
    def evaluate(self, net, values, mask):
        known = dict(values)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            driver = self.driver(current)
            if driver is None:
                return None
            name, out = driver
            master, pins = self.insts[name]
            if gate_groups(master) is None:
                return None
            inputs = {pin: upstream for pin, upstream in pins.items() if not self.is_output(master, pin)}
            missing = [upstream for upstream in inputs.values() if upstream not in known]
            if missing:
                if len(stack) > 4096:
                    return None
                stack.extend(missing)
                continue
            known[current] = gate_value(master, {pin: known[upstream] for pin, upstream in inputs.items()}, mask)
            stack.pop()
        return known[net]

    # The logical source of a net, upstream through buffers only.
    def source(self, net):
        for _ in range(32):
            driver = self.driver(net)
            if driver is None or not self.master(driver[0]).startswith(BUFFER_TYPES):
                return net
            net = self.pin_net(driver[0], "A")
        raise SystemExit(f"b1_plan: buffer chain from {net} does not end")


# PLACEMENT
def read_places(def_file):
    places = {}
    dbu = 1000.0
    inside = False
    text = open(def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        dbu = float(units.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            places[plain(name)] = (int(x) / dbu, int(y) / dbu)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# SPARE GROUPS
class Groups:
    def __init__(self, netlist, places, clock_roots):
        self.netlist = netlist
        self.groups = {}
        for name, (master, pins) in netlist.insts.items():
            match = re.match(r"spare_(g\d+)_", name)
            if not match:
                continue
            group = self.groups.setdefault(match.group(1), {"cells": [], "domain": None})
            group["cells"].append(name)
        if not self.groups:
            raise SystemExit("b1_plan: the layout holds no spare groups")
        self.used = set()
        self.reserved = {}
        self.places = places
        for key, group in self.groups.items():
            group["place"] = centre([places[name] for name in group["cells"]])
            flops = [name for name in group["cells"] if netlist.master(name).startswith("SDFH")]
            ties = [name for name in group["cells"] if netlist.master(name).startswith("TIELO")]
            highs = [name for name in group["cells"] if netlist.master(name).startswith("TIEHI")]
            if len(flops) != 1 or len(ties) != 1 or len(highs) != 1:
                raise SystemExit(f"b1_plan: group {key} does not hold one flop, one TIELO and one TIEHI")
            group["tie_low"] = netlist.pin_net(ties[0], "L")
            group["tie_high_cell"] = highs[0]
            group["tie_high"] = netlist.insts[highs[0]][1].get("H")
            group["domain"] = clock_roots(netlist.pin_net(flops[0], "CLK"))

    def free(self, key, kind):
        # A cell is free while every input still sits on its group's tie net.
        for name in sorted(self.groups[key]["cells"]):
            if name in self.used or not self.netlist.master(name).startswith(kind):
                continue
            master, pins = self.netlist.insts[name]
            inputs = [net for pin, net in pins.items() if not self.netlist.is_output(master, pin)
                      and pin not in ("CLK", "SE", "SI")]
            if all(net == self.groups[key]["tie_low"] for net in inputs):
                return name
        return None

    def nearest(self, point, needs, domain="clk", exclude=()):
        best = None
        for key, group in self.groups.items():
            if key in exclude or group["domain"] != domain:
                continue
            if any(self.count(key, kind) < number for kind, number in needs.items()):
                continue
            gap = distance(point, group["place"])
            if best is None or gap < best[0]:
                best = (gap, key)
        if best is None:
            raise SystemExit(f"b1_plan: no {domain} group near {point} has {needs}")
        return best[1]

    def reserve(self, key, kind, number):
        self.reserved.setdefault((key, kind), 0)
        self.reserved[(key, kind)] += number

    def release_reserved(self):
        self.reserved = {}

    def count(self, key, kind):
        total = -self.reserved.get((key, kind), 0)
        for name in self.groups[key]["cells"]:
            if name in self.used or not self.netlist.master(name).startswith(kind):
                continue
            total += 1
        return total

    def take(self, key, kind):
        name = self.free(key, kind)
        if name is None:
            raise SystemExit(f"b1_plan: group {key} has no free {kind}")
        self.used.add(name)
        return name


# EDITS
class Edits:
    def __init__(self, netlist, places, groups):
        self.netlist = netlist
        self.places = places
        self.groups = groups
        self.lines = []
        self.new_nets = []
        self.touched = set()
        self.used = []
        self.sinks = {}
        self.drivers = {}

    def net(self, name):
        self.new_nets.append(name)
        self.lines.append(f"eco_net {{{name}}}")
        return name

    def connect(self, inst, pin, net):
        old = self.netlist.insts[inst][1].get(pin)
        if old == net:
            return
        if self.netlist.is_output(self.netlist.master(inst), pin):
            self.drivers[net] = inst
        if old is not None:
            self.touched.add(old)
        self.touched.add(net)
        self.netlist.insts[inst][1][pin] = net
        self.lines.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")
        if not self.netlist.is_output(self.netlist.master(inst), pin):
            self.sinks.setdefault(net, []).append((inst, pin))

    # The TIEHI of a group drives nothing until a used gate needs an input held high.
    def tie_high(self, key):
        group = self.groups.groups[key]
        if group["tie_high"] is None:
            group["tie_high"] = self.net(f"b1_{key}_tie_high")
            self.connect(group["tie_high_cell"], "H", group["tie_high"])
            self.use(group["tie_high_cell"], "input held high")
        return group["tie_high"]

    def use(self, inst, role):
        self.used.append((inst, self.netlist.master(inst), self.places[inst], role))
        return inst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs.append(os.path.join(args.lef_dir, "fakeram_256x128.lef"))
    netlist = Netlist(args.netlist, lefs)
    places = read_places(args.def_file)

    def clock_root(net):
        for _ in range(64):
            if net in ("clk", "ring_clk"):
                return net
            driver = netlist.driver(net)
            if driver is None:
                return None
            master = netlist.master(driver[0])
            if master.startswith("ICG"):
                return "gated"
            if not master.startswith(BUFFER_TYPES + INVERTER_TYPES):
                return None
            net = netlist.pin_net(driver[0], "A")
        return None

    def flop(name_part):
        matches = [name for name in netlist.insts
                   if name.startswith(name_part) and re.match(r"S?DFF|SDF", netlist.master(name))]
        if len(matches) != 1:
            raise SystemExit(f"b1_plan: {len(matches)} registers match {name_part}")
        return matches[0]

    def nearest_copy(net, polarity, point, buffered=False):
        best = None
        for copy, sign in netlist.copies(net).items():
            if sign != polarity or (buffered and copy == net):
                continue
            driver = netlist.driver(copy)
            where = places.get(driver[0]) if driver else None
            if where is None:
                continue
            gap = distance(where, point)
            if buffered and gap > LOCAL_UM:
                continue
            if best is None or gap < best[0]:
                best = (gap, copy)
        if best is None and buffered and polarity == 1:
            return net
        if best is None:
            raise SystemExit(f"b1_plan: no copy of {net} with polarity {polarity}")
        return best[1]

    # Bit patterns of a truth table over count variables, one row per value.
    def patterns(count):
        rows = 1 << count
        bits = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)]
        return bits, (1 << rows) - 1

    def cut_values(variables, mask):
        values = {}
        for net, pattern in variables:
            for copy, sign in netlist.copies(net).items():
                values[copy] = pattern if sign == 1 else pattern ^ mask
        return values

    # RING-SIDE ANCHORS
    # Anchors are found by function, not by the gates synthesis chose. A candidate net is
    # cut out of the cone it feeds and the cone is evaluated over every value of the cut.
    count_enable = flop("u_ring.u_config_regs.count_enable$")
    ring_reset_flop = flop("u_ring_reset.rst$")
    ring_reset_n = netlist.pin_net(ring_reset_flop, "QN")
    enable_d = netlist.pin_net(count_enable, "D")
    enable_n = netlist.pin_net(count_enable, "QN")
    (reset, write, hold, data), mask = patterns(4)
    enable_values = cut_values([(ring_reset_n, reset ^ mask), (enable_n, hold ^ mask),
                                ("ring_in_data[0]", data)], mask)
    enable_next = reset | (write & data) | (write ^ mask) & hold
    own_loop = set(netlist.copies(enable_n)) | set(netlist.copies("ring_in_data[0]"))

    # CONTROL WRITE
    # The net that selects between count_enable's hold and ring_in_data[0]. It must not
    # depend on either of them, so that it is the write and nothing narrower.
    control_write = None
    for net in netlist.cone(enable_d):
        if net in enable_values or netlist.driver(net) is None:
            continue
        trial = dict(enable_values)
        trial[net] = write
        if netlist.evaluate(enable_d, trial, mask) != enable_next:
            continue
        if own_loop & set(netlist.cone(net)):
            continue
        control_write = netlist.source(net)
        break
    if control_write is None:
        raise SystemExit("b1_plan: no net of count_enable's cone selects between its hold and ring_in_data[0] "
                         "under the ring reset")
    write_copies = netlist.copies(control_write)

    # ADDRESS DECODES
    address = [flop(f"u_ring.request_address[{bit}]$") for bit in range(8)]
    address_bits, address_mask = patterns(8)
    address_values = cut_values([(netlist.pin_net(name, "QN"), pattern ^ address_mask)
                                 for name, pattern in zip(address, address_bits)], address_mask)

    def address_only(net):
        return netlist.evaluate(net, address_values, address_mask) is not None

    # A term that depends on the address besides other nets is shared by the CONTROL and
    # SCRATCH reads only if it takes the same value at both addresses.
    def same_at_both(net):
        leaves = []
        for upstream in netlist.cone(net):
            driver = netlist.driver(upstream)
            if upstream in address_values:
                continue
            if driver is not None and not netlist.is_source(netlist.master(driver[0])):
                if gate_groups(netlist.master(driver[0])) is None:
                    return False
                continue
            leaves.append(upstream)
        if len(leaves) > 16:
            return False
        leaf_bits, leaf_mask = patterns(len(leaves))
        results = []
        for value in (1, 2):
            values = cut_values([(netlist.pin_net(name, "QN"), 0 if value >> bit & 1 else leaf_mask)
                                 for bit, name in enumerate(address)], leaf_mask)
            values.update(zip(leaves, leaf_bits))
            results.append(netlist.evaluate(net, values, leaf_mask))
        return results[0] is not None and results[0] == results[1]

    # An AND of nets that each decode the request address alone or are shared by both reads.
    def and_terms(net, what):
        if address_only(net) or not address_values.keys() & set(netlist.cone(net)) or same_at_both(net):
            return [net]
        driver = netlist.driver(netlist.source(net))
        family = gate_groups(netlist.master(driver[0])) if driver else None
        if family is None or family[0] != "AND":
            raise SystemExit(f"b1_plan: {what} mixes the request address with other terms in {net}")
        terms = []
        for pin in family[1][0]:
            terms += and_terms(netlist.pin_net(driver[0], pin), what)
        return terms

    def decode_of(terms, value, what):
        decode = [net for net in terms if address_only(net)]
        product = address_mask
        for net in decode:
            product &= netlist.evaluate(net, address_values, address_mask)
        if not decode or product != 1 << value:
            raise SystemExit(f"b1_plan: {what} holds no decode of address {value:#04x}")
        return decode, [net for net in terms if net not in decode]

    # The CONTROL decode comes from the write. Where it is split over several terms, a
    # single net of the write's cone that decodes the address whole is taken instead.
    control_decode, _ = decode_of(and_terms(control_write, "the CONTROL write"), 2, "the CONTROL write")
    if len(control_decode) > 1:
        for net in netlist.cone(control_write):
            if netlist.evaluate(net, address_values, address_mask) == 1 << 2:
                control_decode = [net]
                break

    # SCRATCH READ
    # response_payload[1] takes scratch[1] through one AND group. The other members of
    # that group are the SCRATCH decode and the read select that the CONTROL read shares.
    payload = flop("u_ring.response_payload[1]$")
    payload_d = netlist.pin_net(payload, "D")
    payload_cone = set(netlist.cone(payload_d))
    scratch = netlist.copies(netlist.pin_net(flop("u_ring.u_config_regs.scratch[1]$"), "QN"))
    sites = []
    for copy, sign in scratch.items():
        if sign != -1:
            continue
        for name, pin in netlist.loads.get(copy, []):
            master, pins = netlist.insts[name]
            family = gate_groups(master)
            outputs = [net for output, net in pins.items() if netlist.is_output(master, output)]
            if family is None or not payload_cone & set(outputs):
                continue
            if family[0] not in ("AND", "NAND", "AO", "AOI"):
                raise SystemExit(f"b1_plan: scratch[1] meets response_payload[1]'s cone in {master} {name}")
            group = next(group for group in family[1] if pin in group)
            sites.append([netlist.pin_net(name, other) for other in group if other != pin])
    if len(sites) != 1 or not sites[0]:
        raise SystemExit(f"b1_plan: scratch[1] meets response_payload[1]'s cone in {len(sites)} AND groups, not one")
    read_terms = []
    for net in sites[0]:
        read_terms += and_terms(net, "the SCRATCH read")
    scratch_decode, read_common = decode_of(read_terms, 1, "the SCRATCH read")
    if not read_common:
        raise SystemExit("b1_plan: the SCRATCH read holds its decode only, no read select")
    read_factors = control_decode + read_common
    if len(read_factors) > 4:
        raise SystemExit(f"b1_plan: the CONTROL read needs {len(read_factors)} terms, the ring group takes four")
    print(f"b1_plan: CONTROL write {control_write}, CONTROL decode {' '.join(control_decode)}, "
          f"SCRATCH decode {' '.join(scratch_decode)}, read select {' '.join(read_common)}")

    # RING GROUP
    # The write mux needs the write in both polarities. A spare inverter makes the second
    # one where the layout holds no inverted copy.
    write_n_missing = -1 not in write_copies.values()
    groups = Groups(netlist, places, clock_root)
    edits = Edits(netlist, places, groups)
    ring_point = places[count_enable]
    ring = groups.nearest(ring_point, {"SDFH": 1, "INV": 3 if write_n_missing else 2, "NAND2": 2, "NOR2": 2,
                                       "AOI22": 1, "OAI22": 1}, domain="ring_clk")
    ring_tie_high = edits.tie_high(ring)
    control_flop = edits.use(groups.take(ring, "SDFH"), "CONTROL bit 1 (sweep_miss)")
    control_qn = netlist.pin_net(control_flop, "QN")
    q_inverter = edits.use(groups.take(ring, "INV"), "sweep_miss, true polarity")
    hold_gate = edits.use(groups.take(ring, "OAI22"), "CONTROL write mux, inverted")
    reset_gate = edits.use(groups.take(ring, "NOR2"), "ring reset on the next state")
    read_nand_a = edits.use(groups.take(ring, "NAND2"), "CONTROL decode and sweep_miss")
    read_nand_b = edits.use(groups.take(ring, "NAND2"), "pass state and read")
    read_nor = edits.use(groups.take(ring, "NOR2"), "CONTROL read of bit 1")
    read_aoi = edits.use(groups.take(ring, "AOI22"), "payload bit 1 with the CONTROL read, inverted")
    read_inverter = edits.use(groups.take(ring, "INV"), "payload bit 1 next state")

    ring_reset = nearest_copy(ring_reset_n, -1, places[reset_gate])
    ring_data = nearest_copy("ring_in_data[1]", 1, places[hold_gate])
    control_write_near = nearest_copy(control_write, 1, places[hold_gate])
    if write_n_missing:
        write_inverter = edits.use(groups.take(ring, "INV"), "CONTROL write, inverted")
        control_write_n = edits.net("b1_control_write_n")
        edits.connect(write_inverter, "A", control_write_near)
        edits.connect(write_inverter, "Y", control_write_n)
    else:
        control_write_n = nearest_copy(control_write, -1, places[hold_gate])
    while len(read_factors) < 4:
        read_factors.append(ring_tie_high)
    print(f"b1_plan: ring reset {ring_reset}, CONTROL write {control_write_near} and {control_write_n}, "
          f"data {ring_data}, read {' '.join(read_factors)}")

    sweep_miss_q = edits.net("b1_sweep_miss_q")
    edits.connect(q_inverter, "A", control_qn)
    edits.connect(q_inverter, "Y", sweep_miss_q)
    hold_n = edits.net("b1_sweep_miss_mux_n")
    edits.connect(hold_gate, "A1", control_write_n)
    edits.connect(hold_gate, "A2", ring_data)
    edits.connect(hold_gate, "B1", control_write_near)
    edits.connect(hold_gate, "B2", sweep_miss_q)
    edits.connect(hold_gate, "Y", hold_n)
    control_d = edits.net("b1_sweep_miss_d")
    edits.connect(reset_gate, "A", hold_n)
    edits.connect(reset_gate, "B", ring_reset)
    edits.connect(reset_gate, "Y", control_d)
    edits.connect(control_flop, "D", control_d)

    # The CONTROL decode and sweep_miss meet first, the first shared term joins last.
    read_a = edits.net("b1_read_control_n")
    edits.connect(read_nand_a, "A", read_factors[0])
    edits.connect(read_nand_a, "B", sweep_miss_q)
    edits.connect(read_nand_a, "Y", read_a)
    read_b = edits.net("b1_read_pass_n")
    edits.connect(read_nand_b, "A", read_factors[2])
    edits.connect(read_nand_b, "B", read_factors[3])
    edits.connect(read_nand_b, "Y", read_b)
    read_select = edits.net("b1_read_sweep_miss")
    edits.connect(read_nor, "A", read_a)
    edits.connect(read_nor, "B", read_b)
    edits.connect(read_nor, "Y", read_select)
    payload_n = edits.net("b1_payload1_n")
    edits.connect(read_aoi, "A1", read_select)
    edits.connect(read_aoi, "A2", read_factors[1])
    edits.connect(read_aoi, "B1", payload_d)
    edits.connect(read_aoi, "B2", ring_tie_high)
    edits.connect(read_aoi, "Y", payload_n)
    payload_next = edits.net("b1_payload1_d")
    edits.connect(read_inverter, "A", payload_n)
    edits.connect(read_inverter, "Y", payload_next)
    edits.connect(payload, "D", payload_next)

    # CORE RESET
    core_reset_flop = flop("u_core_reset.rst$")
    core_reset_n = netlist.pin_net(core_reset_flop, "QN")

    # LONG WIRES
    # A spare flop's QN already drives its scan neighbour, so a new load far from it is
    # taken through the group's own buffer first. Then spare buffers repeat the wire in
    # hops of at most HOP_UM, each at the free buffer within reach that is nearest the
    # sinks.
    def drive(net, sinks, own_group=None, label=""):
        here = places[edits.drivers[net]] if net in edits.drivers else places[netlist.driver(net)[0]]
        target = centre([places[inst] for inst, pin in sinks])
        current = net
        hops = 0
        if own_group is not None and distance(here, target) > LOCAL_UM and groups.count(own_group, "BUF"):
            buffer = edits.use(groups.take(own_group, "BUF"), f"buffer on {label}")
            out = edits.net(f"b1_{label}_buffer")
            edits.connect(buffer, "A", current)
            edits.connect(buffer, "Y", out)
            current, here = out, places[buffer]
        while distance(here, target) > STRETCH_UM:
            best = None
            for reach_limit in (HOP_UM, 1.6 * HOP_UM):
                for key, group in groups.groups.items():
                    if group["domain"] == "ring_clk":
                        continue
                    pair = groups.count(key, "INV") >= 2 and groups.count(key, "INVx2") >= 1
                    if not groups.count(key, "BUF") and not pair:
                        continue
                    reach = distance(here, group["place"])
                    if reach > (reach_limit if groups.count(key, "BUF") else PAIR_UM) or reach < 1.0:
                        continue
                    left = distance(group["place"], target)
                    if reach + left > distance(here, target) + DETOUR_UM:
                        continue
                    if best is None or left < best[0]:
                        best = (left, key)
                if best is not None:
                    break
            if best is None:
                raise SystemExit(f"b1_plan: no spare buffer or inverter pair within reach of {here} on {label}")
            hops += 1
            out = edits.net(f"b1_{label}_repeat{hops}")
            if groups.count(best[1], "BUF"):
                buffer = edits.use(groups.take(best[1], "BUF"), f"repeater on {label}")
                edits.connect(buffer, "A", current)
                edits.connect(buffer, "Y", out)
            else:
                second_inverter = edits.use(groups.take(best[1], "INVx2"), f"repeater on {label}, second inverter")
                first_inverter = edits.use(groups.take(best[1], "INV"), f"repeater on {label}, first inverter")
                middle = edits.net(f"b1_{label}_repeat{hops}_n")
                edits.connect(first_inverter, "A", current)
                edits.connect(first_inverter, "Y", middle)
                edits.connect(second_inverter, "A", middle)
                edits.connect(second_inverter, "Y", out)
                buffer = second_inverter
            current, here = out, places[buffer]
        for inst, pin in sinks:
            edits.connect(inst, pin, current)
        return current

    def group_of(inst):
        return re.match(r"spare_(g\d+)_", inst).group(1)

    # SYNCHRONIZER
    # Both stages take the core reset as count_enable's do. The first stage sits at the
    # clk group nearest the CONTROL flop, the second at the next one.
    sync_first_group = groups.nearest(places[control_flop], {"SDFH": 1, "NOR2": 1, "BUF": 1})
    first = edits.use(groups.take(sync_first_group, "SDFH"), "sweep_miss synchronizer, first stage")
    first_gate = edits.use(groups.take(sync_first_group, "NOR2"), "first stage input and core reset")
    first_d = edits.net("b1_sync_stage_d")
    edits.connect(first_gate, "A", control_qn)
    edits.connect(first_gate, "B", nearest_copy(core_reset_n, -1, places[first_gate]))
    edits.connect(first_gate, "Y", first_d)
    edits.connect(first, "D", first_d)

    sync_second_group = groups.nearest(places[first], {"SDFH": 1, "NOR2": 1, "BUF": 1}, exclude=(sync_first_group,))
    second = edits.use(groups.take(sync_second_group, "SDFH"), "sweep_miss synchronizer, second stage")
    second_gate = edits.use(groups.take(sync_second_group, "NOR2"), "second stage input and core reset")
    second_d = edits.net("b1_sync_q_d")
    drive(netlist.pin_net(first, "QN"), [(second_gate, "A")], sync_first_group, "sync_stage")
    edits.connect(second_gate, "B", nearest_copy(core_reset_n, -1, places[second_gate]))
    edits.connect(second_gate, "Y", second_d)
    edits.connect(second, "D", second_d)
    sweep_miss_n = netlist.pin_net(second, "QN")
    taken = {ring, sync_first_group, sync_second_group}

    # PORT GROUPS
    # Each status bit is rebuilt beside the wire from its driver to its response
    # register, so the existing net gains a short branch only. A port whose three wires
    # pass near one group is rebuilt there whole.
    bits = {}
    for port in (0, 1):
        for bit in range(3):
            bits[(port, bit)] = flop(f"u_lk{port}.rsp_status[{bit}]$")
    status_of = {key: netlist.pin_net(name, "D") for key, name in bits.items()}

    def wire_gap(key, point):
        net = status_of[key]
        head = places[netlist.driver(net)[0]]
        tail = places[bits[key]]
        low_x, high_x = sorted((head[0], tail[0]))
        low_y, high_y = sorted((head[1], tail[1]))
        nearest = (min(max(point[0], low_x), high_x), min(max(point[1], low_y), high_y))
        return distance(point, nearest)

    hosts = {}
    whole = {"INV": 3, "NOR2": 2, "AOI22": 1}
    for port in (0, 1):
        best = None
        for key, group in groups.groups.items():
            if key in taken or group["domain"] != "clk":
                continue
            if any(groups.count(key, kind) < number for kind, number in whole.items()):
                continue
            reach = max(distance(group["place"], places[bits[(port, bit)]]) for bit in range(3))
            if best is None or reach < best[0]:
                best = (reach, key)
        if best is not None and best[0] <= PORT_UM:
            for bit in range(3):
                hosts[(port, bit)] = best[1]
            for kind, number in whole.items():
                groups.reserve(best[1], kind, number)
            taken.add(best[1])
    for (port, bit) in sorted(bits, key=lambda item: item[1] != 1):
        if (port, bit) in hosts:
            continue
        needs = {"INV": 1, "AOI22": 1} if bit == 1 else {"INV": 2, "INVx2": 1, "NOR2": 1} if bit == 0 \
            else {"INV": 1, "NOR2": 1}
        best = None
        for key, group in groups.groups.items():
            if key in taken or group["domain"] != "clk":
                continue
            if any(groups.count(key, kind) < number for kind, number in needs.items()):
                continue
            # Near the register, which the new gate drives, and near the old wire.
            score = distance(group["place"], places[bits[(port, bit)]]) + 0.5 * wire_gap((port, bit), group["place"])
            if best is None or score < best[0]:
                best = (score, key)
        if best is None:
            raise SystemExit(f"b1_plan: no group can rebuild lk{port} status bit {bit}")
        hosts[(port, bit)] = best[1]
        for kind, number in needs.items():
            groups.reserve(best[1], kind, number)
    taken.update(hosts.values())
    port_point = centre([groups.groups[key]["place"] for key in hosts.values()])

    # E3 AND E4, BESIDE THE PORTS
    e3_group = groups.nearest(port_point, {"SDFH": 1, "INV": 1, "NOR2": 1}, exclude=taken)
    taken.add(e3_group)
    e3 = edits.use(groups.take(e3_group, "SDFH"), "sweep_miss_e3")
    any_inverter = edits.use(groups.take(e3_group, "INV"), "no slot active")
    e3_gate = edits.use(groups.take(e3_group, "NOR2"), "sweep_miss and any slot active")
    e4_group = groups.nearest(groups.groups[e3_group]["place"], {"SDFH": 1, "INV": 2, "BUF": 1}, exclude=taken)
    taken.add(e4_group)
    e4 = edits.use(groups.take(e4_group, "SDFH"), "sweep_miss_e4")
    e4_inverter = edits.use(groups.take(e4_group, "INV"), "sweep_miss_e3, true polarity")
    force_inverter = edits.use(groups.take(e4_group, "INV"), "sweep_miss_e4, true polarity")
    force_buffer = edits.use(groups.take(e4_group, "BUF"), "sweep_miss_e4 root")

    # ANY SLOT ACTIVE
    # The OR of the eight active bits is built beside them, in NAND2 pairs, NOR2 halves
    # and an OAI22 used as a NAND2, and travels to e3 as one wire. Each group takes the
    # four active registers nearest it, since any pairing gives the same OR. A pair taps
    # a buffered copy of a register's QN where one stands within LOCAL_UM of the gate,
    # because the registers are small and their own nets lead into the banks' walk and
    # clear paths, and the register's own net otherwise.
    active = [flop(f"u_sweep.active[{slot}]$") for slot in range(8)]
    slot_point = centre([places[name] for name in active])
    slot_a = groups.nearest(slot_point, {"NAND2": 2, "NOR2": 1, "OAI22": 1, "BUF": 1}, exclude=taken)
    slot_b = groups.nearest(slot_point, {"NAND2": 2, "NOR2": 1, "BUF": 1}, exclude=taken | {slot_a})
    taken.update({slot_a, slot_b})
    order = sorted(range(8), key=lambda slot: distance(places[active[slot]], groups.groups[slot_a]["place"]))
    slots_a = order[:4]
    slots_b = order[4:]
    halves = []
    for key, slots in ((slot_a, slots_a), (slot_b, slots_b)):
        pairs = []
        for first_slot, second_slot in (slots[0:2], slots[2:4]):
            gate = edits.use(groups.take(key, "NAND2"), f"slots {first_slot} and {second_slot} active")
            net = edits.net(f"b1_active_{first_slot}{second_slot}")
            edits.connect(gate, "A", nearest_copy(netlist.pin_net(active[first_slot], "QN"), 1, places[gate], True))
            edits.connect(gate, "B", nearest_copy(netlist.pin_net(active[second_slot], "QN"), 1, places[gate], True))
            edits.connect(gate, "Y", net)
            pairs.append(net)
        label = "".join(map(str, sorted(slots)))
        gate = edits.use(groups.take(key, "NOR2"), f"slots {label} idle")
        net = edits.net(f"b1_idle_{label}")
        edits.connect(gate, "A", pairs[0])
        edits.connect(gate, "B", pairs[1])
        edits.connect(gate, "Y", net)
        halves.append(net)
    any_gate = edits.use(groups.take(slot_a, "OAI22"), "any slot active (NAND2 of the halves)")
    any_active = edits.net("b1_any_active")
    edits.connect(any_gate, "A1", halves[0])
    edits.connect(any_gate, "A2", groups.groups[slot_a]["tie_low"])
    drive(halves[1], [(any_gate, "B1")], slot_b, "idle_half")
    edits.connect(any_gate, "B2", groups.groups[slot_a]["tie_low"])
    edits.connect(any_gate, "Y", any_active)

    # e3 = sweep_miss & any: a NOR2 of the inverted synchronizer output and the inverted OR.
    idle = edits.net("b1_no_slot_active")
    drive(any_active, [(any_inverter, "A")], slot_a, "any_active")
    edits.connect(any_inverter, "Y", idle)
    e3_d = edits.net("b1_sweep_miss_e3_d")
    drive(sweep_miss_n, [(e3_gate, "A")], sync_second_group, "sweep_miss")
    edits.connect(e3_gate, "B", idle)
    edits.connect(e3_gate, "Y", e3_d)
    edits.connect(e3, "D", e3_d)

    e4_d = edits.net("b1_sweep_miss_e4_d")
    drive(netlist.pin_net(e3, "QN"), [(e4_inverter, "A")], e3_group, "sweep_miss_e3")
    edits.connect(e4_inverter, "Y", e4_d)
    edits.connect(e4, "D", e4_d)
    force_n = edits.net("b1_sweep_miss_e4_inverter")
    edits.connect(force_inverter, "A", netlist.pin_net(e4, "QN"))
    edits.connect(force_inverter, "Y", force_n)
    force = edits.net("b1_sweep_miss_e4")
    edits.connect(force_buffer, "A", force_n)
    edits.connect(force_buffer, "Y", force)

    # STATUS BITS
    # HIT, WALK_S1 and WALK_S2 become MISS; FAULT (010) keeps bit 1 because its bit 0 is clear.
    groups.release_reserved()
    force_pins = {}
    inverted_bits = {}
    for (port, bit), key in sorted(hosts.items(), key=lambda item: item[0][1] == 1):
        flop_name = bits[(port, bit)]
        status = status_of[(port, bit)]
        inverter = edits.use(groups.take(key, "INV"), f"lk{port} status bit {bit}, inverted")
        inverted = edits.net(f"b1_lk{port}_status{bit}_n")
        edits.connect(inverter, "A", status)
        edits.connect(inverter, "Y", inverted)
        inverted_bits[(port, bit)] = inverted
        sent = edits.net(f"b1_lk{port}_status{bit}_sent")
        if bit == 1:
            gate = edits.use(groups.take(key, "AOI22"), f"lk{port} status bit 1 sent")
            force_pins.setdefault(key, []).append((gate, "A1"))
            # Bit 0 in true polarity: in its own group the status itself, and from another
            # group a copy restored from the inverted bit, so that the existing net gets
            # no long branch.
            if hosts[(port, 0)] == key:
                edits.connect(gate, "A2", status_of[(port, 0)])
            else:
                restore = edits.use(groups.take(hosts[(port, 0)], "INVx2"), f"lk{port} status bit 0, copy for bit 1")
                copy = edits.net(f"b1_lk{port}_status0_copy")
                edits.connect(restore, "A", inverted_bits[(port, 0)])
                edits.connect(restore, "Y", copy)
                drive(copy, [(gate, "A2")], label=f"lk{port}_status0_copy")
            edits.connect(gate, "B1", inverted)
            edits.connect(gate, "B2", edits.tie_high(key))
        else:
            gate = edits.use(groups.take(key, "NOR2"), f"lk{port} status bit {bit} sent")
            edits.connect(gate, "A", inverted)
            force_pins.setdefault(key, []).append((gate, "B"))
        edits.connect(gate, "Y", sent)
        edits.connect(flop_name, "D", sent)

    # The force reaches each port group through that group's own buffer where it is free,
    # from the root or from the buffer of a nearer group, whichever stands closer.
    sources = [(force, places[force_buffer])]
    for key, pins in sorted(force_pins.items(), key=lambda item: distance(groups.groups[item[0]]["place"],
                                                                           places[force_buffer])):
        place = groups.groups[key]["place"]
        source = min(sources, key=lambda item: distance(item[1], place))
        if groups.count(key, "BUF") and distance(place, source[1]) > LOCAL_UM:
            buffer = edits.use(groups.take(key, "BUF"), "sweep_miss_e4 into its port group")
            local = edits.net(f"b1_sweep_miss_e4_{key}")
            edits.connect(buffer, "Y", local)
            for inst, pin in pins:
                edits.connect(inst, pin, local)
            pins = [(buffer, "A")]
            sources.append((local, places[buffer]))
        drive(source[0], pins, label=f"sweep_miss_e4_to_{key}")

    # OUTPUT
    with open(args.tcl, "w") as out:
        out.write("\n".join(edits.lines) + "\n")
        out.write("set eco_touched_nets {\n")
        for net in sorted(edits.touched):
            out.write(f"  {{{net}}}\n")
        out.write("}\n")
    with open(args.report, "w") as out:
        out.write("spare cell\tmaster\tx_um\ty_um\tfunction\n")
        for inst, master, place, role in edits.used:
            out.write(f"{inst}\t{master}\t{place[0]:.3f}\t{place[1]:.3f}\t{role}\n")
        out.write(f"\ncells used\t{len(edits.used)}\n")
        used_groups = {re.match(r"spare_(g\d+)_", inst).group(1) for inst, *_ in edits.used}
        out.write(f"groups used\t{len(used_groups)}\n")
        out.write(f"nets created\t{len(edits.new_nets)}\n")
        out.write(f"nets touched\t{len(edits.touched)}\n")
    print(open(args.report).read())



if __name__ == "__main__":
    main()
