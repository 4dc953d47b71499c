# =============================================================================
# compare_gds.py : layer-by-layer XOR of two GDS streams
# =============================================================================

# Run as: $PYTHON_EXE scripts/compare_gds.py NEW.gds OLD.gds --report FILE [--allow 'M2 V1 20/0']

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

TOP     = "coloane_red"
THREADS = 4
TILE    = 20.0
LISTED  = 12

LAYER_PROPERTIES = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyp"

METAL  = re.compile(r"^(M\d+|Pad)$")
VIA    = re.compile(r"^V\d+$")
SOURCE = re.compile(r"^(\d+)/(\d+)(@\d+)?$")
NAME   = re.compile(r"^(\d+)\s*/\s*(\d+)\s+(\S.*?)\s*$")
NUMBER = re.compile(r"^(\d+)/(\d+)$")


class Failure(Exception):
    pass


# =============================================================================
# Layer names
# =============================================================================

# (layer, datatype) -> (stack position, "M1 drawing"), in the order of the
# layer properties file, which runs up the stack
def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read layer properties {path}: {error}")

    layers = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        match = SOURCE.match(source)
        if not match:
            raise Failure(f"{path}: layer source '{source}' not understood")
        key = (int(match[1]), int(match[2]))
        text = (entry.findtext("name") or "").strip()
        if not text or key in layers:
            continue
        named = NAME.match(text)
        if not named or (int(named[1]), int(named[2])) != key:
            raise Failure(f"{path}: layer name '{text}' does not match its source {source}")
        layers[key] = (len(layers), named[3])
    if not layers:
        raise Failure(f"{path}: no named layers")
    return layers


class Layer:
    def __init__(self, key, layer_map):
        self.key = key
        self.number = f"{key[0]}/{key[1]}"
        position, self.name = layer_map.get(key, (len(layer_map) + key[0] * 1000 + key[1], "-"))
        self.position = position
        self.base = self.name.split()[0] if key in layer_map else self.number
        if METAL.match(self.base):
            self.kind = "metal"
        elif VIA.match(self.base):
            self.kind = "via"
        else:
            self.kind = "other"


# =============================================================================
# Streams
# =============================================================================

def read_stream(path, top_name):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise Failure(f"{path}: top cells {tops}, expected {top_name} alone")
    return layout


# Flat shape and text counts of each layer, from the cell counts of the
# hierarchy rather than a walk over every flat shape
def layer_counts(layout):
    top = layout.top_cell()
    placed = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        copies = placed[index]
        if copies == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placed[instance.cell_index] += copies * instance.size()

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = texts = 0
        for cell in layout.each_cell():
            copies = placed[cell.cell_index()]
            if copies == 0:
                continue
            on_layer = cell.shapes(index)
            labels = sum(1 for _ in on_layer.each(db.Shapes.STexts))
            shapes += copies * (on_layer.size() - labels)
            texts += copies * labels
        counts[(info.layer, info.datatype)] = (index, shapes, texts)
    return counts


# Texts are not part of a region, so they are compared as strings at
# their flat positions.
def flat_texts(layout, index, scale):
    found = Counter()
    for text in db.Texts(layout.top_cell().begin_shapes_rec(index)).each():
        found[(text.string, round(text.trans.disp.x * scale), round(text.trans.disp.y * scale))] += 1
    return found


# =============================================================================
# Comparison
# =============================================================================

def compare(new, old, new_counts, old_counts, keys, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = new.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)

    # Layers missing from one stream read as empty there. The processor
    # brings both streams to its own database unit.
    results = {}
    for number, key in enumerate(keys):
        new_index = new_counts[key][0] if key in new_counts else new.layer(*key)
        old_index = old_counts[key][0] if key in old_counts else old.layer(*key)
        processor.input(f"new{number}", new.top_cell().begin_shapes_rec(new_index))
        processor.input(f"old{number}", old.top_cell().begin_shapes_rec(old_index))
        results[key] = db.Region()
        processor.output(f"xor{number}", results[key])
        processor.queue(f"_output(xor{number}, new{number} ^ old{number})")
    processor.execute("compare_gds")

    differences = {}
    for key in keys:
        region = results[key]
        region.merge()
        texts = 0
        if new_counts.get(key, (0, 0, 0))[2] or old_counts.get(key, (0, 0, 0))[2]:
            new_texts = flat_texts(new, new.layer(*key), 1.0)
            old_texts = flat_texts(old, old.layer(*key), old.dbu / new.dbu)
            texts = sum(((new_texts - old_texts) + (old_texts - new_texts)).values())
        differences[key] = (region.area() * new.dbu ** 2, region.count(), texts)
    return differences


# None stands for every metal and via layer
def allowed_layers(option, layer_map):
    if option is None:
        return None
    allowed = set()
    for word in option.split():
        number = NUMBER.match(word)
        if number:
            allowed.add((int(number[1]), int(number[2])))
            continue
        matched = {key for key, (_, name) in layer_map.items() if name.split()[0] == word}
        if not matched:
            raise Failure(f"--allow: layer {word} is not in the layer properties")
        allowed |= matched
    return allowed


# =============================================================================
# Main
# =============================================================================

def main(options, lines):
    def say(line=""):
        print(line)
        lines.append(line)

    start = time.time()
    layer_map = read_layer_map(Path(options.layers))
    allowed = allowed_layers(options.allow, layer_map)
    new = read_stream(Path(options.new), options.top)
    old = read_stream(Path(options.old), options.top)
    for label, path, layout in (("new", options.new, new), ("old", options.old, old)):
        box = layout.top_cell().dbbox()
        say(f"compare_gds: {label}  {path}, {os.path.getsize(path)} bytes, dbu {layout.dbu} um, "
            f"{box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})")
    say(f"compare_gds: layer names from {options.layers}")

    new_counts = layer_counts(new)
    old_counts = layer_counts(old)
    keys = sorted(set(new_counts) | set(old_counts))
    layers = sorted((Layer(key, layer_map) for key in keys), key=lambda layer: layer.position)
    if allowed is None:
        allowed = {layer.key for layer in layers if layer.kind in ("metal", "via")}

    differences = compare(new, old, new_counts, old_counts, keys, options.threads, options.tile)
    elapsed = time.time() - start
    say(f"compare_gds: {len(keys)} layers, XOR of the flat top cell {options.top} on "
        f"{options.tile:g} um tiles with {options.threads} threads, {elapsed:.1f} s")
    say()

    # Layer table
    say(f"{'layer':<8} {'name':<18} {'class':<6} {'shapes new':>11} {'shapes old':>11} {'texts new':>10} "
        f"{'texts old':>10}  {'result':<8} {'XOR um2':>12} {'polygons':>9} {'texts':>7}")
    differing = []
    for layer in layers:
        area, polygons, texts = differences[layer.key]
        new_shapes, new_texts = new_counts.get(layer.key, (0, 0, 0))[1:]
        old_shapes, old_texts = old_counts.get(layer.key, (0, 0, 0))[1:]
        changed = polygons > 0 or texts > 0
        result = "same"
        if changed:
            differing.append(layer)
            result = "differs" if layer.key in allowed else "BARRED"
        say(f"{layer.number:<8} {layer.name:<18} {layer.kind:<6} {new_shapes:>11} {old_shapes:>11} "
            f"{new_texts:>10} {old_texts:>10}  {result:<8} {area:>12.6f} {polygons:>9} {texts:>7}")
    say()

    masks = []
    for layer in differing:
        if layer.base not in masks:
            masks.append(layer.base)
    barred = [layer for layer in differing if layer.key not in allowed]
    say(f"compare_gds: differing layers  {' '.join(layer.number for layer in differing) or 'none'}")
    say(f"compare_gds: mask set          {' '.join(masks) or 'none'}")
    if options.allow is None:
        say("compare_gds: allowed to differ every metal and via layer")
    else:
        say(f"compare_gds: allowed to differ {options.allow}")
    for layer in barred[:LISTED]:
        say(f"compare_gds: FAIL {layer.number} {layer.name} ({layer.kind}) differs")
    if len(barred) > LISTED:
        say(f"compare_gds: FAIL and {len(barred) - LISTED} more")

    verdict = "PASS" if not barred else "FAIL"
    say(f"RESULT compare_gds {len(differing)} {len(barred)} {verdict}")
    return 0 if not barred else 1


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("new", help="GDS of the release under check")
    parser.add_argument("old", help="GDS of the release it must match")
    parser.add_argument("--report", required=True)
    parser.add_argument("--allow", help="layers that may differ, by name (M2) or number (20/0), "
                                        "in place of every metal and via layer")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--layers", default=str(LAYER_PROPERTIES), help="KLayout layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--tile", type=float, default=TILE, help="tile edge in um")
    options = parser.parse_args()

    # A report left by an earlier run must not outlive a crash or a time-out.
    report = Path(options.report)
    report.unlink(missing_ok=True)

    lines = []
    try:
        status = main(options, lines)
    except Exception as error:
        message = str(error) if isinstance(error, Failure) else f"{type(error).__name__}: {error}"
        for line in (f"compare_gds: FAIL {message}", "RESULT compare_gds - - FAIL"):
            print(line)
            lines.append(line)
        status = 2
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    sys.stdout.flush()
    sys.exit(status)
