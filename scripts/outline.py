#!/usr/bin/env python3
"""Die outline from the synthesized netlist"""

import argparse
import fnmatch
import math
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = [
    "netlist", "tech_lef", "cell_lefs", "platform_dir", "macro_masters", "scan_swap_map",
    "spare_mix", "spare_cluster_count", "spare_tie_cell", "tap_master", "tap_distance",
    "site_width", "row_height", "placement_grid", "core_margin", "macro_halo_x", "macro_halo_y",
    "floorplan_name", "floorplan_kind", "die_width", "die_height", "macro_places",
]
ROLE_MASTERS = {"ring": "fakeram_256x64", "tap": "fakeram_256x64", "constellation": "fakeram7_64x28",
                "accumulator": "fakeregfile_64x64"}
REVISION_CELLS = "*.u_revision.*"
LIMITS = {"tall": "signoff/regnitz_rrg_t.limits.toml"}


class OutlineError(Exception):
    pass


def progress(text):
    print(f"outline: {text}", flush=True)


def area_of(master):
    return master["width"] * master["height"]


# Cell area

def netlist_area(path, masters, swap_map):
    design = netlist.read_netlist(path)
    cells = 0.0
    twins = 0.0
    macros = 0.0
    flops = 0
    revision = []
    for name, (master_name, _) in design["instances"].items():
        master = masters.get(master_name)
        if master is None:
            raise OutlineError(f"no LEF view of {master_name} ({name})")
        if master["class"] == "BLOCK":
            macros += area_of(master)
            continue
        cells += area_of(master)
        base, _, suffix = master_name.partition("_")
        if base in swap_map:
            twin = masters.get(f"{swap_map[base]}_{suffix}")
            if twin is None:
                raise OutlineError(f"no scan twin of {master_name}")
            twins += area_of(twin) - area_of(master)
            flops += 1
        if fnmatch.fnmatchcase(name, REVISION_CELLS):
            revision.append(area_of(master))
    return len(design["instances"]), cells, twins, flops, macros, revision


def spare_area(settings, masters):
    words = settings["spare_mix"].split()
    if len(words) % 3:
        raise OutlineError("spare_mix is not a list of kind, master and count")
    cluster = area_of(masters[settings["spare_tie_cell"]])
    cells = 1
    for kind, master_name, count in zip(words[0::3], words[1::3], words[2::3]):
        if master_name not in masters:
            raise OutlineError(f"no LEF view of spare {kind} {master_name}")
        cluster += int(count) * area_of(masters[master_name])
        cells += int(count)
    return int(settings["spare_cluster_count"]), cells, cluster


# Taps

def tap_count(settings, masters, width, height):
    """Every row segment between macros gets an end cap at each end and a tap every twice the
    tap distance, as tapcell places them in a checkerboard. A sliver narrower than the halo
    between a macro and the core edge holds no row."""
    margin = float(settings["core_margin"])
    row_height = float(settings["row_height"])
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    distance = float(settings["tap_distance"])
    words = settings["macro_places"].split()
    blocks = []
    for role, _, x, y, _ in zip(words[0::5], words[1::5], words[2::5], words[3::5], words[4::5]):
        master = masters[ROLE_MASTERS[role]]
        x, y = float(x), float(y)
        blocks.append((x - halo_x, y - halo_y, x + master["width"] + halo_x, y + master["height"] + halo_y))
    rows = round((height - 2 * margin) / row_height)
    count = 0.0
    for row in range(rows):
        bottom = margin + row * row_height
        cuts = sorted((b[0], b[2]) for b in blocks if b[1] < bottom + row_height and bottom < b[3])
        start = margin
        segments = []
        for left, right in cuts + [(width - margin, width - margin)]:
            if left - start >= halo_x:
                segments.append(left - start)
            start = max(start, right)
        count += sum(2 + length / (2 * distance) for length in segments)
    return round(count)


# Outline

def area_goal(path):
    if not os.path.isfile(path):
        raise OutlineError(f"missing limits file {path}")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "min" not in goals[0] or "max" not in goals[0]:
        raise OutlineError(f"{path} has no die_area_um2 goal with min and max")
    return goals[0]["min"], goals[0]["max"]


def utilization(total, width, height, margin):
    return total / ((width - 2 * margin) * (height - 2 * margin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--floorplan", help="floorplan description whose macros cut the tap rows")
    parser.add_argument("--netlist", help="synthesized netlist, by default the layout's")
    parser.add_argument("--limits", help="limits file with the die area goal, by default the outline kind's")
    arguments = parser.parse_args()

    settings = check_floorplan.read_settings(os.path.abspath(arguments.settings), SETTINGS, arguments.floorplan)
    # The wide outline stays as release 1.0 fixed it, so only the tall one is derived here
    kind = settings["floorplan_kind"]
    if kind not in LIMITS:
        raise OutlineError(f"floorplan {settings['floorplan_name']} has a {kind} outline, which is not derived here")
    outline = check_floorplan.OUTLINES[kind]
    area_low, area_high = area_goal(arguments.limits or os.path.join(ROOT, LIMITS[kind]))
    path = arguments.netlist or settings["netlist"]
    if not os.path.isfile(path):
        raise OutlineError(f"missing netlist {path}")
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split()
    lefs += [f"{settings['platform_dir']}/lef/{master}.lef" for master in settings["macro_masters"].split()]
    masters = check_floorplan.read_lef(lefs)
    swap_words = settings["scan_swap_map"].split()
    swap_map = dict(zip(swap_words[0::2], swap_words[1::2]))

    # Sum the areas
    progress(f"reading {path}")
    count, cells, twins, flops, macros, revision = netlist_area(path, masters, swap_map)
    progress(f"{count} instances: {cells:.1f} um2 of cells, {macros:.1f} um2 of macros")
    progress(f"{flops} flops at scan area add {twins:.1f} um2")
    progress(f"{len(revision)} revision tie cells of {sum(revision):.1f} um2 are among the cells")
    clusters, cluster_cells, cluster_area = spare_area(settings, masters)
    spares = clusters * cluster_area
    progress(f"{clusters} spare clusters of {cluster_cells} cells and {cluster_area:.3f} um2 add {spares:.1f} um2")

    # Find the die for the aspect at the target utilization
    # The core is the die less the margin on every side. Taps are counted on the description's
    # outline, because the macros cut the rows, and change too little between neighbouring
    # outlines to matter.
    margin = float(settings["core_margin"])
    grid = float(settings["placement_grid"])
    site = float(settings["site_width"])
    tap_area = area_of(masters[settings["tap_master"]])
    taps = tap_count(settings, masters, float(settings["die_width"]), float(settings["die_height"]))
    progress(f"about {taps} taps of {taps * tap_area:.1f} um2 on the outline of {settings['floorplan_name']}")
    total = cells + twins + spares + taps * tap_area + macros
    core_area = total / outline["utilization"]
    aspect = outline["aspect"]
    progress(f"{total:.1f} um2 in all need a core of {core_area:.1f} um2 at {100 * outline['utilization']:.0f}%")
    # Solve (short - 2m)(aspect * short - 2m) = core area for the short side
    a, b, c = aspect, -2 * margin * (1 + aspect), 4 * margin * margin - core_area
    short = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    progress(f"an exact outline would be {short:.3f} x {aspect * short:.3f} um")

    # Step the long side on the placement grid and round the short side to the site grid
    # Each candidate keeps the aspect as closely as the site grid allows. The one nearest to the
    # target utilization within both tolerances and the die area goal is taken.
    progress(f"die area goal {area_low:.0f} to {area_high:.0f} um2")
    chosen = None
    long_side = aspect * short
    for step in range(math.floor(long_side / grid) - 2, math.floor(long_side / grid) + 4):
        long = step * grid
        side = round(long / aspect / site) * site
        width, height = (side, long) if kind == "tall" else (long, side)
        figure = utilization(total, width, height, margin)
        error = abs(long / side / aspect - 1)
        fits = error <= check_floorplan.ASPECT_TOLERANCE and area_low <= width * height <= area_high and \
            abs(figure - outline["utilization"]) <= outline["utilization_tolerance"]
        progress(f"  {width:8.3f} x {height:8.3f} um, {width * height:9.1f} um2, aspect off by {100 * error:.2f}%, "
                 f"utilization {100 * figure:.2f}%{'' if fits else ', out of tolerance'}")
        if fits and (chosen is None or abs(figure - outline["utilization"]) < abs(chosen[2] - outline["utilization"])):
            chosen = (width, height, figure)
    if chosen is None:
        raise OutlineError("no outline on the grids meets both the aspect and the utilization")
    width, height, figure = chosen
    progress(f"derivation: {cells:.1f} cells + {twins:.1f} scan twins + {spares:.1f} spares + "
             f"{taps * tap_area:.1f} taps + {macros:.1f} macros = {total:.1f} um2; "
             f"die {width:.3f} x {height:.3f} um ({width * height:.0f} um2), "
             f"core {width - 2 * margin:.3f} x {height - 2 * margin:.3f} um at {100 * figure:.2f}%")
    print(f"die {width:.3f} x {height:.3f}")
    described = (float(settings["die_width"]), float(settings["die_height"]))
    if abs(described[0] - width) > 1e-6 or abs(described[1] - height) > 1e-6:
        progress(f"FAIL {settings['floorplan_name']} describes a die of {described[0]:.3f} x {described[1]:.3f} um")
        return 1
    progress(f"{settings['floorplan_name']} describes this die")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OutlineError, check_floorplan.CheckError, netlist.NetlistError, OSError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
