#!/usr/bin/env python3
# ==============================================================================
# pad_ring.py : picture of the pad ring with port names
# ==============================================================================

import pathlib
import subprocess
import sys

DIE_PX = 440
MARGIN = 86
POINTS = 10
COLOURS = {"input": "#2f6fd0", "output": "#e07b1a", "power": "#d02f2f", "ground": "#404040"}
BOND_UM = 70.0
CELL_UM = (80.0, 180.0)


def fail(message):
    sys.exit(f"pad_ring: {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: pad_ring.py PADS_TSV PNG")
    table = pathlib.Path(sys.argv[1])
    picture = pathlib.Path(sys.argv[2])
    if not table.is_file():
        fail(f"{table} does not exist")
    lines = table.read_text().splitlines()
    if not lines or not lines[0].startswith("# die "):
        fail(f"{table} does not start with the die size")
    die = float(lines[0].split()[2])
    columns = lines[1].split("\t")
    pads = [dict(zip(columns, line.split("\t"))) for line in lines[2:] if line]
    if len(pads) != 71:
        fail(f"{table} lists {len(pads)} pads, not 71")

    scale = DIE_PX / die
    size = DIE_PX + 2 * MARGIN

    def px(x_um, y_um):
        return MARGIN + x_um * scale, MARGIN + (die - y_um) * scale

    # Die, pad row and legend
    draw = [
        f"font-size {POINTS}",
        "stroke none",
        "fill #f4f4f4", f"rectangle {MARGIN},{MARGIN} {MARGIN + DIE_PX},{MARGIN + DIE_PX}",
        "fill #ffffff",
        "rectangle {0},{0} {1},{1}".format(MARGIN + (BOND_UM * 2 + CELL_UM[1]) * scale,
                                           MARGIN + DIE_PX - (BOND_UM * 2 + CELL_UM[1]) * scale),
        "fill #000000", "text-anchor middle",
        f"text {size / 2},{size / 2 - 6} 'Nufenen-L1DC'",
        f"text {size / 2},{size / 2 + 8} '{die:.0f} x {die:.0f} um, 71 pads'",
    ]
    for index, (kind, colour) in enumerate(COLOURS.items()):
        x, y = size / 2 - 60, size / 2 + 34 + 14 * index
        draw += [f"fill {colour}", f"rectangle {x},{y - 8} {x + 9},{y + 1}",
                 "fill #000000", "text-anchor start", f"text {x + 14},{y} '{kind}'"]

    # Pads and their ports
    for pad in pads:
        x, y = float(pad["x_um"]), float(pad["y_um"])
        edge, name = pad["edge"], pad["port"]
        if pad["direction"] not in COLOURS:
            fail(f"pad {pad['instance']} has direction {pad['direction']}")
        half = BOND_UM / 2
        left, top = px(x - half, y + half)
        right, bottom = px(x + half, y - half)
        draw += [f"fill {COLOURS[pad['direction']]}", f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"]

        # Pad cell inside the bond pad, along the normal of its edge
        width, depth = CELL_UM
        inward = {"west": (1, 0), "east": (-1, 0), "south": (0, 1), "north": (0, -1)}[edge]
        start = half
        if inward[0]:
            x0, x1 = sorted([x + inward[0] * start, x + inward[0] * (start + depth)])
            y0, y1 = y - width / 2 + 2, y + width / 2 - 2
        else:
            y0, y1 = sorted([y + inward[1] * start, y + inward[1] * (start + depth)])
            x0, x1 = x - width / 2 + 2, x + width / 2 - 2
        left, top = px(x0, y1)
        right, bottom = px(x1, y0)
        draw += ["fill #c8c8c8", f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"]

        # Port name outside the die
        centre_x, centre_y = px(x, y)
        label = name.replace("'", "")
        draw.append("fill #000000")
        if edge == "west":
            draw += ["text-anchor end", f"text {MARGIN - 4},{centre_y + 3.5:.1f} '{label}'"]
        elif edge == "east":
            draw += ["text-anchor start", f"text {MARGIN + DIE_PX + 4},{centre_y + 3.5:.1f} '{label}'"]
        elif edge == "north":
            draw += ["push graphic-context", f"translate {centre_x + 3.5:.1f},{MARGIN - 4}", "rotate -90",
                     "text-anchor start", "text 0,0 '" + label + "'", "pop graphic-context"]
        else:
            draw += ["push graphic-context", f"translate {centre_x - 3.5:.1f},{MARGIN + DIE_PX + 4}", "rotate 90",
                     "text-anchor start", "text 0,0 '" + label + "'", "pop graphic-context"]

    # The drawing goes on the command line, since the usual security policy
    # of ImageMagick refuses to read it from a file.
    command = ["magick", "-size", f"{size}x{size}", "xc:white", "-font", "DejaVu-Sans",
               "-draw", "\n".join(draw), "+dither", "-colors", "32", f"PNG8:{picture}"]
    try:
        subprocess.run(command, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot write {picture}: {error}")
    print(f"pad ring: {picture}, {size} x {size} px")


if __name__ == "__main__":
    main()
