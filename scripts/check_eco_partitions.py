#!/usr/bin/env python3
"""Shows that a revision of the top uses its partitions unchanged.

For each partition this reads the files that the base's and the revision's sign-off
configurations name for it ([[macro]] lef, gds and lib of every corner), hashes them and
fails where the two configurations name different content. It then hashes the partition's
routed database and DEF beside its GDS, and compares the partition's cell inside each top
GDS with the partition's own GDS, hierarchy, instances and shapes exactly
(klayout's LayoutDiff). Any difference, a missing file or an unread entry fails.
"""
import argparse
import hashlib
import os
import sys
import tomllib

import klayout.db as db


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def macros(config_path, build):
    """The [[macro]] entries with a GDS, paths resolved from [vars] build."""
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    variables = dict(config.get("vars", {}))
    variables["build"] = build

    def resolve(text):
        for key, value in variables.items():
            text = text.replace("$" + key, value)
        if "$" in text:
            raise SystemExit(f"{config_path}: unresolved variable in {text}")
        return text

    found = {}
    for macro in config.get("macro", []):
        if "gds" not in macro:
            continue
        files = {"lef": resolve(macro["lef"]), "gds": resolve(macro["gds"])}
        for corner, lib in macro.get("lib", {}).items():
            files[f"lib {corner}"] = resolve(lib)
        found[macro["name"]] = files
    return found


# Events of klayout's LayoutDiff that mark no difference in the compared cells. A layer that
# only one layout defines is checked apart: the compared hierarchy must hold no shape on it.
QUIET_EVENTS = {"on_begin_cell", "on_end_cell", "on_begin_layer", "on_end_layer",
                "on_layer_in_a_only", "on_layer_in_b_only", "on_layout_meta_info_differs"}
QUIET_EVENTS |= {f"on_{edge}_{kind}_differences" for edge in ("begin", "end")
                 for kind in ("box", "edge", "edge_pair", "inst", "path", "polygon", "text")}


def layer_key(info):
    return (info.layer, info.datatype)


def compare(cell_a, cell_b):
    """Differences between two cells' hierarchies, by kind; empty where identical."""
    differences = {}
    for cell, other in ((cell_a, cell_b), (cell_b, cell_a)):
        keys = {layer_key(info) for info in other.layout().layer_infos()}
        for index in cell.layout().layer_indexes():
            info = cell.layout().get_info(index)
            if layer_key(info) not in keys and not cell.begin_shapes_rec(index).at_end():
                differences[f"shapes on {info.layer}/{info.datatype}, a layer of one layout only"] = 1
    diff = db.LayoutDiff()
    layer_only = []
    for event in ("on_layer_in_a_only", "on_layer_in_b_only"):
        handler = getattr(diff, event)
        handler += lambda *_: layer_only.append(1)
    for event in (name for name in dir(db.LayoutDiff) if name.startswith("on_")):
        if event in QUIET_EVENTS:
            continue

        def count(*_, event=event):
            differences[event[3:]] = differences.get(event[3:], 0) + 1

        handler = getattr(diff, event)
        handler += count
    same = diff.compare(cell_a, cell_b, db.LayoutDiff.NoLayerNames, 0)
    if not same and not differences and not layer_only:
        differences["a difference that no event named"] = 1
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base top's sign-off configuration")
    parser.add_argument("--revision", required=True, help="revision's sign-off configuration")
    parser.add_argument("--base-gds", required=True, help="base top's GDS")
    parser.add_argument("--revision-gds", required=True, help="revision's GDS")
    parser.add_argument("--build", default="build", help="value of $build")
    parser.add_argument("--partitions", nargs="+", required=True)
    args = parser.parse_args()

    errors = 0
    base = macros(args.base, args.build)
    revision = macros(args.revision, args.build)
    print(f"partitions of {args.revision} against {args.base}")
    for name in args.partitions:
        if name not in base or name not in revision:
            print(f"FAIL {name}: not a [[macro]] with a GDS in both configurations")
            errors += 1
            continue
        if set(base[name]) != set(revision[name]):
            print(f"FAIL {name}: the configurations name different views: "
                  f"{sorted(base[name])} against {sorted(revision[name])}")
            errors += 1
        for kind in sorted(base[name]):
            if kind not in revision[name]:
                continue
            paths = (base[name][kind], revision[name][kind])
            missing = [path for path in paths if not os.path.isfile(path)]
            if missing:
                print(f"FAIL {name} {kind}: missing {' '.join(missing)}")
                errors += 1
                continue
            sums = [sha256(path) for path in paths]
            same = sums[0] == sums[1]
            errors += 0 if same else 1
            print(f"{'same' if same else 'FAIL'} {name} {kind}: {sums[0]}"
                  + ("" if same else f" against {sums[1]} ({paths[1]})"))
        folder = os.path.dirname(base[name]["gds"])
        for stem in ("final.odb", "final.def"):
            path = os.path.join(folder, stem)
            if not os.path.isfile(path):
                print(f"FAIL {name} {stem}: missing {path}")
                errors += 1
            else:
                print(f"used {name} {stem}: {sha256(path)}")

    # THE PARTITIONS' CELLS INSIDE EACH TOP GDS
    tops = {}
    for label, path in (("base", args.base_gds), ("revision", args.revision_gds)):
        if not os.path.isfile(path):
            print(f"FAIL {label} GDS: missing {path}")
            errors += 1
            continue
        layout = db.Layout()
        layout.read(path)
        tops[label] = layout
    for name in args.partitions:
        if name not in base or not os.path.isfile(base[name]["gds"]):
            continue
        own = db.Layout()
        own.read(base[name]["gds"])
        own_cell = own.cell(name)
        if own_cell is None:
            print(f"FAIL {name}: no cell {name} in {base[name]['gds']}")
            errors += 1
            continue
        for label, layout in tops.items():
            cell = layout.cell(name)
            if cell is None:
                print(f"FAIL {name} in the {label} GDS: no cell {name}")
                errors += 1
                continue
            placed = sum(1 for _ in cell.each_parent_inst())
            differences = compare(own_cell, cell)
            same = not differences and placed > 0
            errors += 0 if same else 1
            print(f"{'same' if same else 'FAIL'} {name} in the {label} GDS: "
                  + (f"identical to {base[name]['gds']}" if not differences
                     else f"differs from {base[name]['gds']}: {differences}")
                  + f", placed {placed} time{'' if placed == 1 else 's'}")

    if errors:
        print(f"ECO PARTITIONS FAIL: {errors} differences or missing files")
        return 1
    print("ECO PARTITIONS PASS: the revision uses the base's partition files and layouts unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
