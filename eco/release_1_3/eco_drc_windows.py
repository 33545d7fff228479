#!/usr/bin/env python3
"""Which of sign-off's DRC windows drew the wires that an ECO changed.

    eco_drc_windows.py ECO_DEF NET_LIST DRC_DIR [DRC_DIR ...]

Reads the routed wire segments of each net of NET_LIST (one name a line, the ECO's
eco_nets.txt) from ECO_DEF, and the clip of every window that a sign-off DRC run judged
(DRC_DIR/window*.gds) from each run given. A segment counts as drawn where a shape of its
metal layer in some window's clip covers its centre line. Prints, for each net, the share of
its wire length so drawn and the windows that drew it, then the share over all nets.
Exit 0 when every segment is drawn in full, 1 when some wire is not, 2 when an input can't
be read. Needs the klayout module (run it with $PYTHON_EXE).
"""

import re
import sys
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError:
    print("eco_drc_windows: the klayout module is missing; run with $PYTHON_EXE")
    sys.exit(2)

# GDS layer of each routing layer, as the kit's layer map streams them
GDS_LAYER = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
HALF_WIDTH_NM = 5


def read_nets(def_path, wanted):
    """Return {net: [(layer, x0, y0, x1, y1) in nm]} for the routed segments of the wanted nets."""
    units = None
    found = {}
    in_nets = False
    current = None
    text = []
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not in_nets:
                if re.match(r"\s*NETS \d+", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                if current is not None:
                    found[current] = segments(" ".join(text), units)
                name = match.group(1).replace("\\", "")
                current = name if name in wanted else None
                text = []
            if current is not None:
                text.append(line)
    if current is not None:
        found[current] = segments(" ".join(text), units)
    if units is None or not in_nets:
        raise ValueError(f"{def_path}: no units or no NETS section")
    return found


def segments(text, units):
    """Straight wire pieces of one net's ROUTED and NEW statements, in nm."""
    scale = 1000 / units
    result = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        statement = statement.split(";")[0].split("+ ")[0]
        tokens = statement.split()
        if not tokens or tokens[0] not in GDS_LAYER:
            continue
        layer = tokens[0]
        x = y = None
        points = []
        for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((round(x * scale), round(y * scale)))
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            if (ax, ay) != (bx, by):
                result.append((layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
    return result


def read_windows(drc_dir):
    """Each judged window's metal shapes, as one region a routing layer (nm)."""
    windows = []
    paths = sorted(Path(drc_dir).glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
    for gds in paths:
        layout = kdb.Layout()
        layout.read(str(gds))
        top = layout.top_cell()
        scale = layout.dbu * 1000
        shapes = {}
        for name, number in GDS_LAYER.items():
            index = layout.find_layer(number, 0)
            if index is None:
                continue
            region = kdb.Region(top.begin_shapes_rec(index))
            if scale != 1:
                region = region.transformed(kdb.ICplxTrans(scale))
            shapes[name] = region.merged()
        # where the window lies: the box of its first vias, which the clip holds only near the window
        vias = kdb.Region()
        for number in (21, 25, 35):
            index = layout.find_layer(number, 0)
            if index is not None:
                vias += kdb.Region(top.begin_shapes_rec(index))
        box = vias.bbox().to_dtype(layout.dbu) if not vias.is_empty() else None
        where = f"x {box.left:.1f} to {box.right:.1f}, y {box.bottom:.1f} to {box.top:.1f} um" if box else "no via"
        print(f"window {Path(drc_dir).parent.name}:{gds.stem}: {where}")
        windows.append((gds.stem, shapes))
    return windows


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    def_path, net_list, drc_dirs = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        wanted = [line.strip() for line in open(net_list) if line.strip()]
        if not wanted:
            raise ValueError(f"{net_list}: no net")
        nets = read_nets(def_path, set(wanted))
        windows = []
        for drc_dir in drc_dirs:
            found = read_windows(drc_dir)
            if not found:
                raise ValueError(f"{drc_dir}: no window*.gds")
            print(f"windows: {len(found)} judged in {drc_dir}")
            windows += [(f"{Path(drc_dir).parent.name}:{name}", shapes) for name, shapes in found]
    except (OSError, ValueError) as error:
        print(f"eco_drc_windows: {error}")
        return 2
    total_length = 0
    drawn_length = 0
    for net in wanted:
        pieces = nets.get(net, [])
        if not pieces:
            print(f"net {net}: no routed segment in the DEF")
            continue
        length = 0
        drawn = 0
        names = set()
        for layer, x0, y0, x1, y1 in pieces:
            line = kdb.Region(kdb.Box(x0 - HALF_WIDTH_NM, y0 - HALF_WIDTH_NM, x1 + HALF_WIDTH_NM, y1 + HALF_WIDTH_NM))
            covered = kdb.Region()
            for name, shapes in windows:
                if layer in shapes:
                    part = line & shapes[layer]
                    if not part.is_empty():
                        names.add(name)
                        covered += part
            piece = max(x1 - x0, y1 - y0)
            share = covered.merged().area() / line.area()
            length += piece
            drawn += piece * share
        total_length += length
        drawn_length += drawn
        print(f"net {net}: {len(pieces)} segments, {length / 1000:.1f} um, {100 * drawn / length:.0f}% drawn"
              f"{' in ' + ' '.join(sorted(names)) if names else ''}")
    if total_length == 0:
        print("eco wires: no segment found")
        return 2
    share = 100.0 * drawn_length / total_length
    print(f"eco wires: {drawn_length / 1000:.1f} of {total_length / 1000:.1f} um of the changed nets' wire drawn "
          f"in a judged window ({share:.1f}%)")
    return 0 if drawn_length >= total_length - 1 else 1


if __name__ == "__main__":
    sys.exit(main())
