# klayout -zz -r scripts/mask_diff.py -rd a=A.gds -rd b=B.gds -rd out=OUT.txt [-rd same="li1 met4"] [-rd lyt=MAP.lyt]
# python3 scripts/mask_diff.py a=A.gds b=B.gds out=OUT.txt [same="li1 met4"] [lyt=MAP.lyt]
import os
import re
import sys
import time

try:
    import klayout.db as db
except ImportError:
    import pya as db

METALS = {"li1": (67, 56), "met1": (68, 36), "met2": (69, 41), "met3": (70, 34), "met4": (71, 51), "met5": (72, 59)}
VIAS = {"mcon": 67, "via": 68, "via2": 69, "via3": 70, "via4": 71}
THREADS = 2


class MaskDiffError(Exception):
    pass


def settings():
    keys = ("a", "b", "out", "same", "lyt")
    found = {key: str(globals()[key]) for key in keys if key in globals()}
    for word in sys.argv[1:]:
        if word == "-rd":
            continue
        key, equals, value = word.partition("=")
        if not equals or key not in keys:
            raise MaskDiffError(f"unknown argument {word}")
        found[key] = value
    for key in ("a", "b"):
        if not found.get(key):
            raise MaskDiffError(f"no {key}=FILE.gds given")
    return found


# mask data of a name in same=: its drawing datatype, and for li1 and the metals also the pin
# datatype (16) and the kit's fill layer (28). A metal pin is drawn metal (this flow copies the
# top's pins into drawing), and fill goes into that metal's mask. Labels (5) and the pin
# datatypes of the vias (67/48, 68/58 and so on) are not mask data.
def mask_layers():
    masks = {}
    for name, (number, fill) in METALS.items():
        masks[name] = [(number, 20), (number, 16), (fill, 28)]
    for name, number in VIAS.items():
        masks[name] = [(number, 44)]
    return masks


def layer_names(lyt):
    names = {}
    for name, (number, fill) in METALS.items():
        names[(number, 20)] = f"{name}.drawing"
        names[(number, 16)] = f"{name}.pin"
        names[(number, 5)] = f"{name}.label"
        names[(fill, 28)] = f"{name}.fill"
    for name, number in VIAS.items():
        names[(number, 44)] = f"{name}.drawing"

    # the rest from the layer map, first entry wins (mcon.blockage shares 67/44)
    try:
        with open(lyt) as handle:
            text = handle.read()
    except OSError as error:
        raise MaskDiffError(f"cannot read the layer map {lyt}: {error}")
    entries = re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", text)
    if not entries:
        raise MaskDiffError(f"no layer map in {lyt}")
    for name, number, datatype in entries:
        names.setdefault((int(number), int(datatype)), name)
    return names


def read(path):
    if not os.path.isfile(path):
        raise MaskDiffError(f"{path} is not a file")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise MaskDiffError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskDiffError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def has_texts(layout, index):
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def label_region(top, index, store):
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return db.Region(shapes, store)


def compare(options, lines):
    path_a, path_b = options["a"], options["b"]
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    names = layer_names(options.get("lyt") or os.path.join(flow, "platforms", "sky130hd", "sky130hd.lyt"))

    masks = mask_layers()
    same = options.get("same")
    checked = {}
    if same is not None:
        words = same.split()
        if not words:
            raise MaskDiffError("same= lists no layers")
        for word in words:
            if word not in masks:
                raise MaskDiffError(f"same= names {word}, not one of {' '.join(masks)}")
            for pair in masks[word]:
                checked[pair] = word

    layout_a, top_a = read(path_a)
    layout_b, top_b = read(path_b)
    if top_a.name != top_b.name:
        raise MaskDiffError(f"top cells differ: {top_a.name} in {path_a}, {top_b.name} in {path_b}")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise MaskDiffError(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
    lines.append(f"a: {path_a}")
    lines.append(f"b: {path_b}")
    lines.append(f"top: {top_a.name}, {top_a.child_instances()} instances of {layout_a.cells()} cells in a")

    # b is copied into a's layout once, onto layers of its own, by a geometric cell mapping.
    # Deep regions of two layouts work too, but the store then maps the two hierarchies again
    # for every layer (3 to 4 s each on this chip).
    mapping = db.CellMapping()
    mapping.from_geometry_full(layout_a, top_a.cell_index(), layout_b, top_b.cell_index())
    layers_a = {}
    for index in layout_a.layer_indexes():
        info = layout_a.get_info(index)
        layers_a[(info.layer, info.datatype)] = index
    layers_b = {}
    copy = db.LayerMapping()
    for index in layout_b.layer_indexes():
        info = layout_b.get_info(index)
        layers_b[(info.layer, info.datatype)] = layout_a.insert_layer(db.LayerInfo())
        copy.map(index, layers_b[(info.layer, info.datatype)])
    layout_a.copy_tree_shapes(layout_b, mapping, copy)
    del top_b, layout_b

    store = db.DeepShapeStore()
    store.threads = THREADS

    # labels go in a store of their own as 2 x 2 dbu boxes carrying their string, so that a
    # label counts as changed when it moves or its string changes
    label_store = db.DeepShapeStore()
    label_store.threads = THREADS
    label_store.text_enlargement = 1
    label_store.text_property_name = "string"
    same_string = db.PropertyConstraint.SamePropertiesConstraint

    # table
    unit = layout_a.dbu ** 2
    lines.append("")
    lines.append(f"{'layer':<8} {'name':<20} {'xor_um2':>16} {'polygons':>9} {'labels':>6}  result")
    failures = []
    changed = 0
    pairs = sorted(set(layers_a) | set(layers_b))
    for number, datatype in pairs:
        index_a = layers_a.get((number, datatype))
        if index_a is None:
            index_a = layout_a.insert_layer(db.LayerInfo())
        index_b = layers_b.get((number, datatype))
        if index_b is None:
            index_b = layout_a.insert_layer(db.LayerInfo())

        region_a = db.Region(top_a.begin_shapes_rec(index_a), store)
        region_b = db.Region(top_a.begin_shapes_rec(index_b), store)
        xor = region_a ^ region_b
        area = 0.0
        polygons = 0
        if not xor.is_empty():
            area = xor.area() * unit
            # flat and merged, since the deep result is cut up at cell boundaries
            xor.flatten()
            polygons = xor.merged().count()
        del region_a, region_b, xor

        labels = 0
        if has_texts(layout_a, index_a) or has_texts(layout_a, index_b):
            labels_a = label_region(top_a, index_a, label_store)
            labels_b = label_region(top_a, index_b, label_store)
            for only in (labels_a.not_(labels_b, same_string), labels_b.not_(labels_a, same_string)):
                only.flatten()
                labels += only.count()
            del labels_a, labels_b

        result = "CHANGED" if polygons or labels else "PASS"
        changed += result == "CHANGED"
        pair = f"{number}/{datatype}"
        name = names.get((number, datatype), "-")
        lines.append(f"{pair:<8} {name:<20} {area:>16.6f} {polygons:>9} {labels:>6}  {result}")
        if polygons and (number, datatype) in checked:
            failures.append(f"FAIL {checked[(number, datatype)]}: {pair} {name} changed, "
                            f"xor {area:.6f} um2 in {polygons} polygons")

    lines.append("")
    lines.append(f"{len(pairs)} layers, {changed} changed")
    if checked:
        listed = " ".join(dict.fromkeys(checked.values()))
        pairs_checked = " ".join(f"{n}/{d}" for n, d in sorted(checked))
        lines.append(f"same: {listed} ({pairs_checked})")
    lines.extend(failures)
    return not failures


def main():
    lines = []
    start = time.time()
    report = None
    try:
        options = settings()
        if options.get("out"):
            # opened before the work, so that no earlier report is left behind on a failure
            report = open(options["out"], "w")
        passed = compare(options, lines)
    except Exception as error:
        passed = False
        lines.append(f"FAIL mask_diff could not run: {error}")
    lines.append(f"mask_diff: {'PASS' if passed else 'FAIL'} in {time.time() - start:.1f} s")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    sys.stdout.flush()
    if report is not None:
        with report:
            report.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
