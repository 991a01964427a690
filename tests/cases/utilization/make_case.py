#!/usr/bin/env python3
import argparse
import os

DBU = 1000
SITE = (54, 270)
ROWS = 40
COLUMNS = 600
MARGIN = 1080
CELLS = [("NAND2xp5_ASAP7_75t_R", 3), ("DFFHQNx1_ASAP7_75t_L", 20), ("TAPCELL_ASAP7_75t_L", 2)]


def write_case(path, extra_master):
    components = []
    for row in range(ROWS):
        x = MARGIN
        for master, width in CELLS:
            components.append((f"u_case.r{row}_{master.split('_')[0]}", master, x, MARGIN + row * SITE[1]))
            x += width * SITE[0]
    if extra_master:
        components.append(("u_case.extra", extra_master, MARGIN, MARGIN))
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN case ;\n")
        out.write(f"UNITS DISTANCE MICRONS {DBU} ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {2 * MARGIN + COLUMNS * SITE[0]} {2 * MARGIN + ROWS * SITE[1]} ) ;\n")
        for row in range(ROWS):
            out.write(f"ROW ROW_{row} asap7sc7p5t {MARGIN} {MARGIN + row * SITE[1]} {'FS' if row % 2 else 'N'} "
                      f"DO {COLUMNS} BY 1 STEP {SITE[0]} 0 ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, x, y in components:
            out.write(f"- {name} {master} + PLACED ( {x} {y} ) N ;\n")
        out.write("END COMPONENTS\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser(description="Write a small placed layout and the same with a master that no LEF gives.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write_case(os.path.join(args.out, "good.def"), None)
    write_case(os.path.join(args.out, "bad.def"), "fakeregfile_256x64")


if __name__ == "__main__":
    main()
