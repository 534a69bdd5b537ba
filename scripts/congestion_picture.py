#!/usr/bin/env python3
"""Draw a placed partition with the overflowing gcells of a global route marked in red.

Usage: congestion_picture.py PLACED.def CONGESTION.rpt|- OUT.png

The layout is drawn by OpenROAD from the DEF (PLATFORM_DIR and FLOW_MACRO_LEFS as for the flow's
pictures), over exactly the die, and ImageMagick marks each gcell of the congestion report. It makes
the pictures of the floorplan trials in runs/figures/. A route without overflow writes no report:
give '-' for it.
"""
import os
import re
import subprocess
import sys
import tempfile

WIDTH = 500


def die_area(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x1, y1, x2, y2 = (int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    return x1, y1, x2, y2


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.splitlines()[2])
    def_path, report, out = sys.argv[1:]
    x1, y1, x2, y2 = die_area(def_path)
    platform = os.environ["PLATFORM_DIR"]
    script = f"""
read_lef {platform}/lef/asap7_tech_1x_201209.lef
foreach vt {{R L SL}} {{ read_lef {platform}/lef/asap7sc7p5t_28_${{vt}}_1x_220121a.lef }}
foreach lef {{{os.environ["FLOW_MACRO_LEFS"]}}} {{ read_lef $lef }}
read_def {def_path}
save_image -area {{{x1} {y1} {x2} {y2}}} -width {WIDTH} -display_option {{Nets/Power false}} \\
  -display_option {{Nets/Ground false}} -display_option {{Nets/Signal false}} {out}
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name], check=True,
                   env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    os.unlink(handle.name)
    size = subprocess.run(["identify", "-format", "%w %h", out], check=True, capture_output=True, text=True)
    width, height = (int(v) for v in size.stdout.split())
    scale_x = width / (x2 - x1)
    scale_y = height / (y2 - y1)
    draws = []
    text = open(report).read() if report != "-" else ""
    pattern = r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for gx1, gy1, gx2, gy2 in re.findall(pattern, text):
        left = (float(gx1) - x1) * scale_x
        right = (float(gx2) - x1) * scale_x
        top = height - (float(gy2) - y1) * scale_y
        bottom = height - (float(gy1) - y1) * scale_y
        draws.append(f"rectangle {left:.0f},{top:.0f} {max(right, left + 2):.0f},{max(bottom, top + 2):.0f}")
    command = ["convert", out, "-fill", "rgba(255,0,0,0.8)", "-stroke", "none"]
    for draw in draws:
        command += ["-draw", draw]
    subprocess.run(command + ["-colors", "64", f"PNG8:{out}"], check=True)
    print(f"{out}: {len(draws)} overflowing gcells marked")


if __name__ == "__main__":
    main()
