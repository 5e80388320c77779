#!/usr/bin/env python3
import copy
from pathlib import Path

HERE = Path(__file__).parent
NOTE = "Written by make_cases.py in this folder; change that script and run it again."
SITE, ROW = 0.054, 0.27

# FLOORPLAN
# One bank: two stacks of case_sram facing across a 10.8 um channel, and a band between
# the south and north stacks. Every spot is on the site grid.
SRAM_WIDTH, SRAM_HEIGHT = 10.8, 43.2
BAND = 10.8
DIE = (3 * SRAM_WIDTH, 2 * SRAM_HEIGHT + BAND)
LOGIC = ("case_logic", 5.4, 2.7)
LOGIC_CELLS = 40

LOWER = [("sdfh0", "SDFHx1", 1.35), ("aoi0", "AOI22x1", 0.54), ("oai0", "OAI22x1", 0.54),
         ("tiehi0", "TIEHIx1", 0.162)]
UPPER = [("nand0", "NAND2x1", 0.324), ("nand1", "NAND2x1", 0.324), ("nor0", "NOR2x1", 0.324),
         ("inv0", "INVx1", 0.162), ("tielo0", "TIELOx1", 0.162), ("inv1", "INVx1", 0.162),
         ("inv2", "INVx2", 0.216), ("nor1", "NOR2x1", 0.324), ("buf0", "BUFx4f", 0.432),
         ("xor0", "XOR2xp5", 0.486)]
INPUTS = {"NAND2x1": "A B", "NOR2x1": "A B", "INVx1": "A", "INVx2": "A", "BUFx4f": "A",
          "AOI22x1": "A1 A2 B1 B2", "OAI22x1": "A1 A2 B1 B2", "XOR2xp5": "A B"}
KIT = "_ASAP7_75t_R"
WIDTHS = {master: width for _, master, width in LOWER + UPPER}

# group, lower row, x, clock net, chain input, chain output
GROUPS = [(0, 15, 14.04, "ring_clock_leaf", "scan_in[3]", "scan_out[3]"),
          (1, 180, 14.742, "clock_leaf", "scan_in[0]", "spare_chain_1"),
          (2, 79, 14.742, "clock_leaf", "spare_chain_1", "spare_chain_2"),
          (3, 279, 14.742, "clock_leaf", "spare_chain_2", "scan_out[0]")]


def rows():
    """(x, y, sites) of every row, south channel, band, north channel."""
    found = []
    for index in range(round(SRAM_HEIGHT / ROW)):
        found.append((SRAM_WIDTH, index * ROW, round(SRAM_WIDTH / SITE)))
    for index in range(round(BAND / ROW)):
        found.append((0.0, SRAM_HEIGHT + index * ROW, round(DIE[0] / SITE)))
    for index in range(round(SRAM_HEIGHT / ROW)):
        found.append((SRAM_WIDTH, SRAM_HEIGHT + BAND + index * ROW, round(SRAM_WIDTH / SITE)))
    return found


class Design:
    def __init__(self):
        self.components = {}      # name -> [master, status, x, y, orient]
        self.nets = {}            # name -> [(owner, pin)]

    def place(self, name, master, x, y, status="FIXED"):
        orient = "N" if round(y / ROW) % 2 == 0 else "FS"
        self.components[name] = [master, status, round(x, 3), round(y, 3), orient]

    def connect(self, net, owner, pin):
        self.nets.setdefault(net, []).append((owner, pin))

    def disconnect(self, owner, pin):
        for net, pins in self.nets.items():
            if (owner, pin) in pins:
                pins.remove((owner, pin))

    def remove(self, name):
        del self.components[name]
        for pins in self.nets.values():
            pins[:] = [(owner, pin) for owner, pin in pins if owner != name]

    def box(self, name):
        master, _, x, y, _ = self.components[name]
        if master == LOGIC[0]:
            return x, y, x + LOGIC[1], y + LOGIC[2]
        width = WIDTHS.get(master[:-len(KIT)], 1.35)
        return x, y, x + width, y + ROW


def good():
    design = Design()
    sram_places = [("sram_south_west", 0, 0), ("sram_south_east", 2 * SRAM_WIDTH, 0),
                   ("sram_north_west", 0, SRAM_HEIGHT + BAND), ("sram_north_east", 2 * SRAM_WIDTH, SRAM_HEIGHT + BAND)]
    for name, x, y in sram_places:
        design.components[name] = ["case_sram", "FIXED", x, y, "FN" if x == 0 else "N"]

    # Clocks, scan enable, a clock gate and a gated flop
    design.place("clock_root", "BUFx4" + KIT, 11.88, 42.66, "PLACED")
    design.connect("clk", "PIN", "clk")
    design.connect("clk", "clock_root", "A")
    design.connect("clock_leaf", "clock_root", "Y")
    design.place("ring_clock_buffer", "BUFx2" + KIT, 11.88, 0.54, "PLACED")
    design.connect("ring_clk", "PIN", "ring_clk")
    design.connect("ring_clk", "ring_clock_buffer", "A")
    design.connect("ring_clock_leaf", "ring_clock_buffer", "Y")
    design.place("scan_enable_buffer", "BUFx2" + KIT, 11.88, 43.2, "PLACED")
    design.connect("scan_en", "PIN", "scan_en")
    design.connect("scan_en", "scan_enable_buffer", "A")
    design.connect("scan_enable", "scan_enable_buffer", "Y")
    design.place("clock_gate", "ICGx1" + KIT, 12.42, 42.12, "PLACED")
    design.connect("clock_leaf", "clock_gate", "CLK")
    design.connect("scan_enable", "clock_gate", "SE")
    design.connect("gate_enable", "PIN", "rst_n")
    design.connect("gate_enable", "clock_gate", "ENA")
    design.connect("gated_clock", "clock_gate", "GCLK")
    design.place("u_core.flop", "SDFHx1" + KIT, 12.42, 41.58, "PLACED")
    design.connect("gated_clock", "u_core.flop", "CLK")

    # Ring node
    for index in range(4):
        name = f"u_ring.node{index}"
        design.place(name, "INVx1" + KIT, 12.42 + index * 0.54, 2.16 + index * 0.27, "PLACED")
        design.connect(f"ring_node_{index}", name, "A")

    # Spare groups
    for number, row, x, clock, chain_in, chain_out in GROUPS:
        prefix = f"spare_g{number:02d}"
        low = f"{prefix}_low"
        for cells, y in ((LOWER, row * ROW), (UPPER, (row + 1) * ROW)):
            left = x
            for name, master, width in cells:
                design.place(f"{prefix}_{name}", master + KIT, left, y)
                for pin in INPUTS.get(master, "").split():
                    design.connect(low, f"{prefix}_{name}", pin)
                left += width
        design.connect(low, f"{prefix}_tielo0", "L")
        flop = f"{prefix}_sdfh0"
        design.connect(low, flop, "D")
        design.connect(clock, flop, "CLK")
        design.connect("scan_enable", flop, "SE")
        design.connect(chain_in, flop, "SI")
        design.connect(chain_out, flop, "QN")
    for port in ("scan_in[0]", "scan_in[3]", "scan_out[0]", "scan_out[3]"):
        design.connect(port, "PIN", port)

    # Logic, so that the groups are about 1% of the cell area
    add_logic(design, LOGIC_CELLS)
    return design


def add_logic(design, count):
    """Logic cells of ten rows, on the sites that the groups and the ring node leave."""
    taken = [design.box(name) for name in design.components if not name.startswith("sram_")]
    added = 0
    for x0, y0, sites in rows():
        if round(y0 / ROW) % 10:
            continue
        for step in range(int(sites * SITE // LOGIC[1])):
            box = (x0 + step * LOGIC[1], y0, x0 + (step + 1) * LOGIC[1], y0 + LOGIC[2])
            if any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                   for other in taken):
                continue
            design.components[f"u_logic.cell{added}"] = [LOGIC[0], "PLACED", round(box[0], 3), round(y0, 3), "N"]
            taken.append(box)
            added += 1
            if added == count:
                return
    raise SystemExit(f"make_cases: room for {added} logic cells, not {count}")


# WRITERS
def write_def(design, path, cut=None):
    dbu = 1000
    lines = [f"# {NOTE}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
             f"UNITS DISTANCE MICRONS {dbu} ;", f"DIEAREA ( 0 0 ) ( {round(DIE[0] * dbu)} {round(DIE[1] * dbu)} ) ;"]
    for index, (x, y, sites) in enumerate(rows()):
        orient = "N" if round(y / ROW) % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{index} asap7sc7p5t {round(x * dbu)} {round(y * dbu)} {orient} "
                     f"DO {sites} BY 1 STEP {round(SITE * dbu)} 0 ;")
    lines.append(f"COMPONENTS {len(design.components)} ;")
    for name, (master, status, x, y, orient) in design.components.items():
        lines.append(f"    - {name} {master} + {status} ( {round(x * dbu)} {round(y * dbu)} ) {orient} ;")
    lines.append("END COMPONENTS")
    nets = {net: pins for net, pins in design.nets.items() if pins}
    lines.append(f"NETS {len(nets)} ;")
    for net, pins in nets.items():
        use = " + USE CLOCK" if "clock" in net or net in ("clk", "ring_clk") else " + USE SIGNAL"
        lines.append(f"    - {net} " + " ".join(f"( {owner} {pin} )" for owner, pin in pins) + use + " ;")
    lines += ["END NETS", "END DESIGN"]
    if cut:
        lines = lines[:cut]
    path.write_text("\n".join(lines) + "\n")


def escaped(name):
    return name if name.replace("_", "a").isalnum() else f"\\{name} "


def write_verilog(design, path, cut=None):
    pins_of = {}
    for net, pins in design.nets.items():
        for owner, pin in pins:
            if owner != "PIN":
                pins_of.setdefault(owner, []).append((pin, net))
    scalar = ["clk", "ring_clk", "rst_n", "scan_en"]
    lines = [f"// {NOTE}", "module spare_case (clk, ring_clk, rst_n, scan_en, scan_in, scan_out);",
             " input clk;", " input ring_clk;", " input rst_n;", " input scan_en;",
             " input [3:0] scan_in;", " output [3:0] scan_out;"]
    for net in sorted(design.nets):
        if net not in scalar and not net.startswith("scan_"):
            lines.append(f" wire {escaped(net)};")
    for name, (master, _, _, _, _) in design.components.items():
        if master.startswith("case_"):
            continue
        wired = ", ".join(f".{pin}({net if net in scalar or net.startswith('scan_') else escaped(net)})"
                          for pin, net in sorted(pins_of.get(name, [])))
        lines.append(f" {master} {escaped(name)} ({wired});")
    lines.append("endmodule")
    if cut:
        lines = lines[:cut]
    path.write_text("\n".join(lines) + "\n")


def write_expect(path, status, lines):
    path.write_text("\n".join([f"exit {status}"] + lines) + "\n")


LEF = f"""# {NOTE}
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_sram
  CLASS BLOCK ;
  SIZE {SRAM_WIDTH} BY {SRAM_HEIGHT} ;
END case_sram

MACRO {LOGIC[0]}
  CLASS CORE ;
  SIZE {LOGIC[1]} BY {LOGIC[2]} ;
  SITE asap7sc7p5t ;
END {LOGIC[0]}

END LIBRARY
"""


# CASES
def main():
    (HERE / "cases.lef").write_text(LEF)
    base = good()
    write_def(base, HERE / "census_good.def")
    write_expect(HERE / "census_good.expect", 0, ["spare census PASS"])

    design = copy.deepcopy(base)
    for name in [n for n in design.components if n.startswith("spare_g03_")]:
        design.remove(name)
    design.connect("scan_out[0]", "spare_g02_sdfh0", "QN")
    write_def(design, HERE / "census_no_group.def")
    write_expect(HERE / "census_no_group.expect", 1,
                 ["FAIL  bank 0 north: 0 groups", "FAIL  bank 0 north: farthest site"])

    design = copy.deepcopy(base)
    for name in [n for n in design.components if n.startswith("spare_g03_")]:
        design.components[name][3] -= 20.25
    write_def(design, HERE / "census_far.def")
    write_expect(HERE / "census_far.expect", 1, ["FAIL  bank 0 north: farthest site"])

    design = copy.deepcopy(base)
    design.remove("spare_g02_xor0")
    write_def(design, HERE / "census_incomplete.def")
    write_expect(HERE / "census_incomplete.expect", 1, ["FAIL  spare_g02: 0 xor cells (XOR2xp5), not 1"])

    design = copy.deepcopy(base)
    design.disconnect("spare_g01_nand0", "B")
    design.connect("ring_node_1", "spare_g01_nand0", "B")
    design.connect("ring_node_2", "spare_g01_nor1", "Y")
    write_def(design, HERE / "census_untied.def")
    write_expect(HERE / "census_untied.expect", 1,
                 ["FAIL  spare_g01: spare_g01_nand0/B is not tied to the group's TIELO",
                  "FAIL  spare_g01: spare_g01_nor1/Y drives ring_node_2"])

    design = copy.deepcopy(base)
    for name in [n for n in design.components if n.startswith("spare_g02_")]:
        design.components[name][1] = "PLACED"
    write_def(design, HERE / "census_loose.def")
    write_expect(HERE / "census_loose.expect", 1, ["FAIL  spare_g02: 14 cells not fixed"])

    design = copy.deepcopy(base)
    for index in range(LOGIC_CELLS // 2):
        design.remove(f"u_logic.cell{index}")
    write_def(design, HERE / "census_share.def")
    write_expect(HERE / "census_share.expect", 1, ["FAIL  spare area"])

    design = copy.deepcopy(base)
    design.disconnect("spare_g00_sdfh0", "CLK")
    design.connect("clock_leaf", "spare_g00_sdfh0", "CLK")
    write_def(design, HERE / "census_ring.def")
    write_expect(HERE / "census_ring.expect", 1, ["FAIL  0 of 0 ring_clk groups within 15 um of the ring node"])

    design = copy.deepcopy(base)
    design.disconnect("spare_g02_sdfh0", "CLK")
    design.connect("gated_clock", "spare_g02_sdfh0", "CLK")
    write_def(design, HERE / "census_gated.def")
    write_expect(HERE / "census_gated.expect", 1,
                 ["FAIL  spare_g02: spare_g02_sdfh0 clock passes the clock gate clock_gate (ICGx1_ASAP7_75t_R)"])

    write_def(base, HERE / "census_garbled.def", cut=420)
    write_expect(HERE / "census_garbled.expect", 2, ["check_spares: cannot run"])
    write_expect(HERE / "census_absent.expect", 2, ["check_spares: cannot run", "census_absent.def"])

    # Netlists
    write_verilog(base, HERE / "clocks_good.v")
    write_expect(HERE / "clocks_good.expect", 0, ["spare clocks PASS: 4 spare flops, 3 on clk, 1 on ring_clk"])

    design = copy.deepcopy(base)
    design.disconnect("spare_g02_sdfh0", "CLK")
    design.connect("gated_clock", "spare_g02_sdfh0", "CLK")
    write_verilog(design, HERE / "clocks_gated.v")
    write_expect(HERE / "clocks_gated.expect", 1,
                 ["FAIL  spare_g02_sdfh0: clock passes the clock gate clock_gate (ICGx1_ASAP7_75t_R)"])

    design = copy.deepcopy(base)
    design.place("u_core.clock_nand", "NAND2x1" + KIT, 12.96, 42.66, "PLACED")
    design.connect("clock_leaf", "u_core.clock_nand", "A")
    design.connect("scan_enable", "u_core.clock_nand", "B")
    design.connect("nand_clock", "u_core.clock_nand", "Y")
    design.disconnect("spare_g01_sdfh0", "CLK")
    design.connect("nand_clock", "spare_g01_sdfh0", "CLK")
    design.disconnect("spare_g03_sdfh0", "CLK")
    design.connect("rst_n", "spare_g03_sdfh0", "CLK")
    write_verilog(design, HERE / "clocks_other.v")
    write_expect(HERE / "clocks_other.expect", 1,
                 ["FAIL  spare_g01_sdfh0: clock ends at u_core.clock_nand (NAND2x1_ASAP7_75t_R)",
                  "FAIL  spare_g03_sdfh0: clock reaches rst_n"])

    design = copy.deepcopy(base)
    for name in [n for n in design.components if n.startswith("spare_")]:
        design.remove(name)
    write_verilog(design, HERE / "clocks_none.v")
    write_expect(HERE / "clocks_none.expect", 1, ["FAIL  no spare flop"])

    write_verilog(base, HERE / "clocks_garbled.v", cut=40)
    write_expect(HERE / "clocks_garbled.expect", 2, ["check_spares: cannot run"])


if __name__ == "__main__":
    main()
