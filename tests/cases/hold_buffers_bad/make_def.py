#!/usr/bin/env python3
# ============================================================================
# make_def.py
# Routed DEF with one hold buffer over the limit
# ============================================================================

import argparse

HOLD_BUFFERS = 1101

# Cells whose names resemble a hold buffer's but must not be counted
OTHERS = [
    ("rebuffer12", "BUFx2_ASAP7_75t_L"),
    ("load_slew3", "BUFx4_ASAP7_75t_L"),
    ("u_densifier.hold_row_reg", "DFFHQNx1_ASAP7_75t_L"),
    ("hold_enable", "INVx1_ASAP7_75t_L"),
    ("clkbuf_leaf_7_core_clk", "BUFx12_ASAP7_75t_L"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    arguments = parser.parse_args()

    cells = [(f"hold{number}", "BUFx2_ASAP7_75t_L" if number % 3 else "BUFx4_ASAP7_75t_L")
             for number in range(1, HOLD_BUFFERS + 1)] + OTHERS
    with open(arguments.output, "w") as file:
        file.write("VERSION 5.8 ;\nDESIGN tof_depth ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        file.write("DIEAREA ( 0 0 ) ( 238680 119340 ) ;\n")
        file.write(f"COMPONENTS {len(cells)} ;\n")
        for index, (name, master) in enumerate(cells):
            x = 2160 + 54 * (index % 4000)
            y = 2160 + 270 * (index // 4000)
            file.write(f"    - {name} {master} + SOURCE TIMING + PLACED ( {x} {y} ) N ;\n")
        file.write("END COMPONENTS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
