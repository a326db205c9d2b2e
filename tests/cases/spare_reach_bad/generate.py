#!/usr/bin/env python3
"""Writes the small layouts of the spare reach self-test: start.def as the floorplan left it, and fde.def."""
import os

ISLAND = [
    ("tielo", 0, "sg13g2_tielo", 1920), ("nor2", 0, "sg13g2_nor2_1", 1920), ("or2", 0, "sg13g2_or2_1", 2400),
    ("o21ai", 0, "sg13g2_o21ai_1", 2400), ("xor2", 0, "sg13g2_xor2_1", 3840), ("nor2", 1, "sg13g2_nor2_1", 1920),
    ("inv", 0, "sg13g2_inv_2", 1920), ("flop", 0, "sg13g2_sdfrbpq_1", 16800), ("inv", 1, "sg13g2_inv_2", 1920),
    ("buf", 0, "sg13g2_buf_4", 3840), ("nand2", 0, "sg13g2_nand2_1", 1920), ("and2", 0, "sg13g2_and2_1", 2400),
    ("a21oi", 0, "sg13g2_a21oi_1", 2400), ("mux2", 0, "sg13g2_mux2_1", 4800), ("nand2", 1, "sg13g2_nand2_1", 1920),
    ("tiehi", 0, "sg13g2_tiehi", 1920),
]
INPUTS = {
    "sg13g2_nor2_1": ["A", "B"], "sg13g2_or2_1": ["A", "B"], "sg13g2_o21ai_1": ["A1", "A2", "B1"],
    "sg13g2_xor2_1": ["A", "B"], "sg13g2_inv_2": ["A"], "sg13g2_buf_4": ["A"], "sg13g2_nand2_1": ["A", "B"],
    "sg13g2_and2_1": ["A", "B"], "sg13g2_a21oi_1": ["A1", "A2", "B1"], "sg13g2_mux2_1": ["A0", "A1", "S"],
    "sg13g2_sdfrbpq_1": ["RESET_B", "D", "SCD", "SCE"],
}
HIGH = {"RESET_B"}
ROW_HEIGHT = 3780
ROWS = 50

# island: west x and row, in DEF units and row numbers
PLACES = {0: (20160, 10), 1: (300000, 10), 2: (160320, 38)}

LOGIC = [
    ("clock_root", "sg13g2_buf_8", 5760, 25),
    ("clock_gate", "sg13g2_slgcp_1", 150240, 24),
    ("gated_flop", "sg13g2_sdfrbpq_1", 170400, 30),
    ("data_flop", "sg13g2_sdfrbpq_1", 60000, 20),
    ("west_gate", "sg13g2_nand2_1", 5760, 40),
    ("middle_gate", "sg13g2_nor2_1", 200160, 20),
    ("east_gate", "sg13g2_and2_1", 392160, 1),
    ("north_gate", "sg13g2_inv_1", 250080, 46),
]
OTHER = [("filler_0", "sg13g2_fill_2", 10080, 40), ("decap_0", "sg13g2_decap_4", 392160, 2)]


def row_y(row):
    return 3780 + row * ROW_HEIGHT


def orient(row):
    return "N" if row % 2 == 0 else "FS"


def write(path, components, nets):
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN fde ;\n")
        out.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 403200 200340 ) ;\n")
        for row in range(ROWS):
            out.write(f"ROW ROW_{row} CoreSite 1920 {row_y(row)} {orient(row)} DO 830 BY 1 STEP 480 0 ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, status, x, row in components:
            place = f" + {status} ( {x} {row_y(row)} ) {orient(row)}" if status != "UNPLACED" else " + UNPLACED"
            out.write(f"    - {name} {master}{place} ;\n")
        out.write("END COMPONENTS\nPINS 1 ;\n    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;\nEND PINS\n")
        out.write(f"NETS {len(nets)} ;\n")
        for name, pins in nets:
            out.write(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;\n")
        out.write("END NETS\nEND DESIGN\n")


def layout(placed):
    components, nets, clocked = [], [], []
    for number, (west, row) in PLACES.items():
        low, high = [(f"spare_{number}_tielo_0", "L_LO")], [(f"spare_{number}_tiehi_0", "L_HI")]
        x = west
        for kind, index, master, width in ISLAND:
            name = f"spare_{number}_{kind}_{index}"
            components.append((name, master, "FIXED", x, row))
            x += width
            for pin in INPUTS.get(master, []):
                (high if pin in HIGH or master in ("sg13g2_nand2_1", "sg13g2_inv_2") else low).append((name, pin))
            if kind == "flop":
                clocked.append((name, "CLK"))
        nets += [(f"spare_{number}_low", low), (f"spare_{number}_high", high)]
    status = "PLACED" if placed else "UNPLACED"
    components += [(name, master, status, x, row) for name, master, x, row in LOGIC + OTHER]
    nets += [("clk", [("PIN", "clk"), ("clock_root", "A")]),
             ("clock_leaf", [("clock_root", "X"), ("clock_gate", "CLK"), ("data_flop", "CLK")] + clocked),
             ("gated_clock", [("clock_gate", "GCLK"), ("gated_flop", "CLK")]),
             ("data", [("data_flop", "Q"), ("west_gate", "A"), ("middle_gate", "A")])]
    return components, nets


def main():
    folder = os.path.dirname(os.path.abspath(__file__))
    write(os.path.join(folder, "start.def"), *layout(False))

    # Island 1 loses its mux, so the east corner is far from every mux. The buffer of island 0 is moved one
    # site east, a nand input of island 2 is on a logic net, and the flop of island 2 is behind a clock gate.
    components, nets = layout(True)
    components = [c for c in components if c[0] != "spare_1_mux2_0"]
    components = [(n, m, s, x + 480 if n == "spare_0_buf_0" else x, r) for n, m, s, x, r in components]
    fixed = []
    for name, pins in nets:
        pins = [p for p in pins if p[0] != "spare_1_mux2_0"]
        if name == "spare_2_high":
            pins = [p for p in pins if p != ("spare_2_nand2_0", "B")]
        elif name == "data":
            pins.append(("spare_2_nand2_0", "B"))
        elif name == "clock_leaf":
            pins = [p for p in pins if p != ("spare_2_flop_0", "CLK")]
        elif name == "gated_clock":
            pins.append(("spare_2_flop_0", "CLK"))
        fixed.append((name, pins))

    # The and-or-invert of island 0 was taken into use: listed as used, it is held to no tie.
    for index, (name, pins) in enumerate(fixed):
        if name.startswith("spare_0_"):
            fixed[index] = (name, [p for p in pins if p != ("spare_0_a21oi_0", "A1")])
        elif name == "data":
            pins.append(("spare_0_a21oi_0", "A1"))
    fixed.append(("used_out", [("spare_0_a21oi_0", "Y"), ("north_gate", "A")]))
    write(os.path.join(folder, "fde.def"), components, fixed)


if __name__ == "__main__":
    main()
