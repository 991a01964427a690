#!/usr/bin/env python3
import argparse
import os

# Twelve logic instances, three of them SLVT (25%), with a tap, a filler and a macro beside them
GOOD = [
    ("DFFHQNx1_ASAP7_75t_L", 2), ("ICGx1_ASAP7_75t_L", 1), ("NAND2xp5_ASAP7_75t_R", 3), ("BUFx2_ASAP7_75t_R", 2),
    ("INVx1_ASAP7_75t_SL", 2), ("NOR2xp67_ASAP7_75t_SL", 1), ("TIELOx1_ASAP7_75t_L", 1),
    ("TAPCELL_ASAP7_75t_L", 2), ("FILLER_ASAP7_75t_L", 1), ("fakeregfile_128x64", 1),
]
# The same with an SLVT register, which the yield rules bar, and two more SLVT gates (six of fifteen)
BAD = GOOD + [("DFFHQNx1_ASAP7_75t_SL", 1), ("NAND2xp5_ASAP7_75t_SL", 2)]
# Spare cells of an ECO, counted as a group: RVT gates, and then one SLVT gate among them
SPARES = [("TIELOx1_ASAP7_75t_R", 1), ("INVx2_ASAP7_75t_R", 2)]
BAD_SPARES = SPARES + [("NAND2xp5_ASAP7_75t_SL", 1)]


def write_netlist(path, cells, spares=()):
    with open(path, "w") as out:
        out.write("module case_top (clk, a, y);\n input clk;\n input a;\n output y;\n wire n1;\n")
        index = 0
        for master, count in cells:
            for _ in range(count):
                pins = "" if master.startswith(("TAPCELL", "FILLER")) else f".A(a), .Y(n{index})"
                out.write(f" {master} \\u_case.cell[{index}]$x ({pins});\n")
                index += 1
        for master, count in spares:
            for _ in range(count):
                out.write(f" {master} spare_1_{index} (.A(a), .Y(n{index}));\n")
                index += 1
        out.write(" assign y = n1;\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Write a small netlist that keeps the census rules and one that breaks them.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write_netlist(os.path.join(args.out, "good.v"), GOOD)
    write_netlist(os.path.join(args.out, "bad.v"), BAD)
    write_netlist(os.path.join(args.out, "spares.v"), GOOD, SPARES)
    write_netlist(os.path.join(args.out, "bad_spares.v"), GOOD, BAD_SPARES)


if __name__ == "__main__":
    main()
