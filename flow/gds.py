# ----------------------------------------------------------------------------
# gds.py  Stream the routed DEF with the kit's cell layouts
# ----------------------------------------------------------------------------
import argparse
import collections
import re
import sys

import klayout.db as db

# Cut layers of the kit (GDS layer, datatype 0), from the bottom
CUT_LAYERS = {
    "Via1": 19,
    "Via2": 29,
    "Via3": 49,
    "Via4": 66,
    "TopVia1": 125,
    "TopVia2": 133,
}
# DEF names of the generated vias count metal levels, Metal1 as 1
GENERATED_CUTS = {"1_2": "Via1", "2_3": "Via2", "3_4": "Via3", "4_5": "Via4",
                  "5_6": "TopVia1", "6_7": "TopVia2"}

# Metal layers with their pin (2) and label (25) datatypes
METAL_LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# What the DEF holds
# ----------------------------------------------------------------------------
# Read as text, apart from KLayout, so that the check does not lean on the
# reader that made the stream.
def read_def_counts(path):
    components = collections.Counter()
    pins = []
    vias = collections.Counter()
    section = None
    via_use = re.compile(r"\)\s+(\w+)\s*;?\s*$")
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[2]] += 1
            elif section == "PINS" and words[0] == "-":
                pins.append((words[1], words[4]))
            elif section in ("NETS", "SPECIALNETS"):
                match = via_use.search(line)
                if match and match.group(1) not in ("RECT", "STRIPE"):
                    vias[cut_layer(match.group(1))] += 1
    return components, pins, vias


def cut_layer(via_name):
    match = re.match(r"(Via\d|TopVia\d)", via_name)
    if match:
        return match.group(1)
    match = re.match(r"via(\d_\d)", via_name)
    if match and match.group(1) in GENERATED_CUTS:
        return GENERATED_CUTS[match.group(1)]
    raise SystemExit(f"gds: via {via_name} has no known cut layer")


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
def stream(args):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    # The LEFs are named in full, so nothing is looked up beside the DEF
    lefdef.read_lef_with_def = False
    lefdef.produce_via_geometry = True
    lefdef.produce_pins = True
    lefdef.produce_lef_pins = True
    lefdef.produce_labels = True
    lefdef.produce_routing = True
    lefdef.produce_special_routing = True
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"gds: the DEF has no cell {args.top}")

    # Every cell below the top that came from a LEF is emptied, so that the
    # kit's layout fills it. Vias generated from the DEF keep their shapes.
    masters = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA_"):
            masters.add(cell.name)
            cell.clear()

    found = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        found.update(cell.name for cell in library.each_cell())
        layout.read(path)
    missing = sorted(masters - found)
    if missing:
        raise SystemExit(f"gds: no layout for {', '.join(missing)}")

    # Only the design's own tree goes into the stream
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(top)
    final.write(args.out)
    return masters


# ----------------------------------------------------------------------------
# Check the stream
# ----------------------------------------------------------------------------
def check(args, masters):
    components, pins, def_vias = read_def_counts(args.def_file)
    layout = db.Layout()
    layout.read(args.out)
    failures = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, not [{args.top}]")
    top = layout.cell(args.top)

    # Instances by cell
    placed = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("VIA_"):
            placed[name] += instance.size()
    for name in sorted(set(components) | set(placed)):
        if components[name] != placed[name]:
            failures.append(f"{name}: {placed[name]} instances, the DEF has {components[name]}")
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            failures.append(f"{name} has no shapes")
    print(f"gds: {sum(placed.values())} instances of {len(placed)} cells, "
          f"{placed.get('RM_IHPSG13_1P_256x64_c2_bm_bist', 0)} + "
          f"{placed.get('RM_IHPSG13_1P_64x64_c2_bm_bist', 0)} SRAMs")

    # Cuts of the routing, outside the kit's cells
    master_indices = [layout.cell(name).cell_index() for name in masters if layout.cell(name)]
    for via, gds_layer in CUT_LAYERS.items():
        layer = layout.find_layer(gds_layer, 0)
        cuts = 0
        if layer is not None:
            shapes = top.begin_shapes_rec(layer)
            shapes.unselect_cells(master_indices)
            while not shapes.at_end():
                cuts += 1
                shapes.next()
        expected = def_vias.get(via, 0)
        print(f"gds: {via:8s} {cuts:9d} cuts for {expected:9d} vias of the DEF")
        if cuts < expected or (expected > 0 and cuts == 0):
            failures.append(f"{via}: {cuts} cuts for {expected} vias")

    # Every port has a pin shape and its label on the same metal
    labels = collections.defaultdict(set)
    pin_layers = set()
    for metal, gds_layer in METAL_LAYERS.items():
        label_layer = layout.find_layer(gds_layer, LABEL_DATATYPE)
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels[shape.text.string].add(metal)
        pin_layer = layout.find_layer(gds_layer, PIN_DATATYPE)
        if pin_layer is not None and not top.shapes(pin_layer).is_empty():
            pin_layers.add(metal)
    unlabelled = [name for name, _ in pins if not labels.get(name)]
    print(f"gds: {len(pins) - len(unlabelled)} of {len(pins)} ports labelled, "
          f"pins on {', '.join(sorted(pin_layers))}")
    if unlabelled:
        failures.append(f"{len(unlabelled)} ports unlabelled, first {unlabelled[:5]}")
    for metal in set().union(*labels.values()) if labels else set():
        if metal not in pin_layers:
            failures.append(f"labels on {metal} but no pin shapes")

    for failure in failures:
        print(f"gds: FAIL {failure}")
    return not failures


def main():
    args = parse_args()
    masters = stream(args)
    print(f"gds: wrote {args.out}")
    return 0 if check(args, masters) else 1


if __name__ == "__main__":
    sys.exit(main())
