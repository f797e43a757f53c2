#!/usr/bin/env python3
# ==============================================================================
# handoff_ir.py : static IR drop summary and map of the sign-off run
# ==============================================================================

import pathlib
import re
import shutil
import subprocess
import sys

import numpy

RAILS = {"VDD": 1.2, "VSS": 0.0}
DIE_UM = 2160.0
BINS = 180
SCALE = 2
MARGIN = 24
TITLE = 34
BAR = 14


def fail(message):
    sys.exit(f"handoff_ir: {message}")


def colour(fraction):
    """Blue through green and yellow to red for 0 to 1."""
    stops = numpy.array([[40, 60, 200], [40, 180, 90], [240, 220, 40], [210, 30, 30]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def main():
    if len(sys.argv) != 3:
        fail("usage: handoff_ir.py SIGNOFF_IR_DIR OUT_DIR")
    source = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)

    # Worst drop and where
    lines = [f"Static IR drop per rail from the sign-off run in {source}", ""]
    maps = {}
    for rail, nominal in RAILS.items():
        log = source / f"{rail}.log"
        table = source / f"{rail}.voltage.csv"
        for path in [log, table]:
            if not path.is_file():
                fail(f"{path} does not exist")
        text = log.read_text()
        figures = dict(re.findall(r"^(Total power|Worstcase IR drop|Average IR drop|Percentage drop)\s*: (\S+)", text, re.M))
        if len(figures) != 4 or "SCRIPT FINISHED" not in text:
            fail(f"{log} is not a finished IR report")
        shutil.copyfile(log, out / f"{rail}.log")

        names = numpy.genfromtxt(table, delimiter=",", skip_header=1, usecols=(0,), dtype=str)
        points = numpy.genfromtxt(table, delimiter=",", skip_header=1, usecols=(3, 4, 5))
        if points.ndim != 2 or len(points) == 0 or numpy.isnan(points).any():
            fail(f"{table} holds no readable voltages")
        drop = numpy.abs(points[:, 2] - nominal) * 1e3
        worst = int(numpy.argmax(drop))
        reported = float(figures["Worstcase IR drop"]) * 1e3
        if abs(drop[worst] - reported) > 0.1:
            fail(f"{rail}: worst drop {drop[worst]:.2f} mV in {table} differs from {reported:.2f} mV in {log}")
        lines += [
            f"{rail}",
            f"  power             {float(figures['Total power']) * 1e3:.1f} mW",
            f"  worst drop        {drop[worst]:.2f} mV ({figures['Percentage drop']} % of 1.2 V)",
            f"  average drop      {float(figures['Average IR drop']) * 1e3:.2f} mV",
            f"  where             {names[worst]} at ({points[worst, 0]:.1f}, {points[worst, 1]:.1f}) um",
            f"  nodes             {len(points)}",
            "",
        ]

        grid = numpy.full((BINS, BINS), numpy.nan)
        column = numpy.clip((points[:, 0] / DIE_UM * BINS).astype(int), 0, BINS - 1)
        row = numpy.clip(((DIE_UM - points[:, 1]) / DIE_UM * BINS).astype(int), 0, BINS - 1)
        order = numpy.argsort(drop)
        grid[row[order], column[order]] = drop[order]
        maps[rail] = (grid, drop[worst], row[worst], column[worst])

    (out / "summary.txt").write_text("\n".join(lines))

    # Map, one panel per rail on a common canvas
    side = BINS * SCALE
    width = len(maps) * side + (len(maps) + 1) * MARGIN
    height = TITLE + side + MARGIN + BAR + 2 * MARGIN
    canvas = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    labels = []
    for index, (rail, (grid, worst, worst_row, worst_column)) in enumerate(maps.items()):
        left = MARGIN + index * (side + MARGIN)
        picture = numpy.full((BINS, BINS, 3), 235, dtype=numpy.uint8)
        known = ~numpy.isnan(grid)
        picture[known] = colour(grid[known] / worst)
        picture[max(worst_row - 3, 0):worst_row + 4, worst_column] = 0
        picture[worst_row, max(worst_column - 3, 0):worst_column + 4] = 0
        canvas[TITLE:TITLE + side, left:left + side] = picture.repeat(SCALE, 0).repeat(SCALE, 1)
        bar = colour(numpy.linspace(0, 1, side))[None, :, :].repeat(BAR, 0)
        canvas[TITLE + side + MARGIN:TITLE + side + MARGIN + BAR, left:left + side] = bar
        labels += [
            (left, TITLE - 10, f"{rail}, worst {worst:.2f} mV (+)"),
            (left, TITLE + side + MARGIN + BAR + 16, "0 mV"),
            (left + side - 60, TITLE + side + MARGIN + BAR + 16, f"{worst:.2f} mV"),
        ]

    raw = out / "ir_map.ppm"
    raw.write_bytes(f"P6 {width} {height} 255\n".encode() + canvas.tobytes())
    command = ["magick", str(raw), "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "black"]
    for x, y, text in labels:
        command += ["-annotate", f"+{x}+{y}", text]
    command += ["+dither", "-colors", "64", f"PNG8:{out / 'ir_map.png'}"]
    try:
        subprocess.run(command, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot write {out / 'ir_map.png'}: {error}")
    raw.unlink()
    print(f"ir: {', '.join(f'{rail} {maps[rail][1]:.2f} mV' for rail in maps)}, map {out / 'ir_map.png'}")


if __name__ == "__main__":
    main()
