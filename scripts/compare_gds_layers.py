# Per-layer GDS comparison

import argparse
import collections
import glob
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

USAGE = """$PYTHON_EXE scripts/compare_gds_layers.py REFERENCE.gds CANDIDATE.gds
       [--top raker_ice] --allowed M1,M2,M3,M4,M5,V1,V2,V3,V4 [--threads 4] [--out FILE]
       [--platform $FLOW_HOME/platforms/asap7]"""

EPILOG = """Every layer/datatype in either file is flattened from the top cell and
compared by a boolean XOR of the merged polygons (KLayout deep mode). Text
labels are compared separately as the set of (string, x, y) after flattening.
A name in --allowed covers every purpose of that layer (drawing, pin, label,
net, blockage). Layer names are read from the platform's KLayout .lyp, and a
layer/datatype the .lyp leaves unnamed takes its name from the LEF/DEF layer
map in the platform's .lyt. The exit status is 1 when a layer outside the
allowed list differs, a file cannot be read, the top cell is missing or a
layer/datatype has no name."""


def fail(message):
    print(f"compare_gds_layers: {message}", flush=True)
    print("compare_gds_layers: FAIL", flush=True)
    sys.exit(1)


# Read layer names from the platform
def read_layer_names(platform):
    properties = sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyp")))
    technology = sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyt")))
    if len(properties) != 1:
        fail(f"expected one .lyp under {platform}/KLayout, found {len(properties)}")
    names = {}
    sources = {}
    try:
        root = ElementTree.parse(properties[0]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {properties[0]}: {error}")
    for node in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", node.findtext("source") or "")
        if not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        # The .lyp names carry the numbers in front ("19 / 0 M1 drawing")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").strip()
        if name and key not in names:
            names[key] = name
            sources[key] = os.path.basename(properties[0])

    # Fill gaps from the LEF/DEF layer map of the .lyt
    for path in technology:
        try:
            text = open(path, encoding="utf-8").read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for block in re.findall(r"<layer-map>(.*?)</layer-map>", text, re.S):
            for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", block):
                key = (int(layer), int(datatype))
                if key not in names:
                    names[key] = name
                    sources[key] = os.path.basename(path)
    return names, sources, properties[0]


# Open one GDS and its top cell
def open_layout(path, top_name, role):
    print(f"compare_gds_layers: reading {role} {path}", flush=True)
    if not os.path.isfile(path):
        fail(f"{role} {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {role} {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        fail(f"{role} {path} has no cell {top_name} (top cells: {tops})")
    return layout, top


# Flatten the texts of one layer
def flat_texts(layout, top, key):
    index = layout.find_layer(*key)
    texts = collections.Counter()
    if index is None:
        return texts
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def flat_region(layout, top, key, store):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser(usage=USAGE, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--top", default="raker_ice")
    parser.add_argument("--allowed", required=True, help="comma-separated layer names that may differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="also write the table and summary to this file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    options = parser.parse_args()
    start = time.time()

    names, sources, properties = read_layer_names(options.platform)
    print(f"compare_gds_layers: {len(names)} layer names from {properties} and its .lyt", flush=True)

    # Check the allowed list against the map
    allowed = [name.strip() for name in options.allowed.split(",") if name.strip()]
    base_names = {name.split()[0] for name in names.values()}
    unknown = [name for name in allowed if name not in base_names]
    if not allowed or unknown:
        fail(f"allowed layers not in the layer map: {', '.join(unknown) or 'empty list'}")

    reference, reference_top = open_layout(options.reference, options.top, "reference")
    candidate, candidate_top = open_layout(options.candidate, options.top, "candidate")
    if abs(reference.dbu - candidate.dbu) > 1e-12:
        fail(f"database units differ ({reference.dbu} and {candidate.dbu} um)")

    keys = sorted({(info.layer, info.datatype) for layout in (reference, candidate)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]

    # Compare every layer/datatype
    # Both layouts share one deep shape store, so the XOR works on the cell
    # hierarchy instead of flat shapes.
    store = db.DeepShapeStore()
    store.threads = options.threads
    header = f"{'layer':<20} {'GDS':>7} {'shapes ref':>11} {'shapes cand':>11} {'XOR':>8} {'texts ref':>9} {'texts cand':>10} {'text diff':>9}"
    lines = [header, "-" * len(header)]
    print(header, flush=True)
    print(lines[1], flush=True)
    differing = []
    for key in keys:
        name = names.get(key, "UNNAMED")
        reference_region = flat_region(reference, reference_top, key, store)
        candidate_region = flat_region(candidate, candidate_top, key, store)
        # Merge the XOR flat before counting, because the deep result can hold
        # one difference as several pieces.
        difference = reference_region ^ candidate_region
        if not difference.is_empty():
            difference.flatten()
            difference.merge()
        xor = difference.count()
        reference_texts = flat_texts(reference, reference_top, key)
        candidate_texts = flat_texts(candidate, candidate_top, key)
        text_diff = sum(((reference_texts - candidate_texts) + (candidate_texts - reference_texts)).values())
        line = (f"{name:<20} {key[0]:>3}/{key[1]:<3} {reference_region.count():>11} {candidate_region.count():>11} "
                f"{xor:>8} {sum(reference_texts.values()):>9} {sum(candidate_texts.values()):>10} {text_diff:>9}")
        lines.append(line)
        print(line, flush=True)
        if xor or text_diff:
            differing.append((name, key))

    # Summarize
    def label(item):
        return f"{item[0]} ({item[1][0]}/{item[1][1]})"

    outside = [item for item in differing if item[0].split()[0] not in allowed]
    summary = [
        f"layers that differ: {', '.join(map(label, differing)) or 'none'}",
        f"layers outside the allowed list that differ: {', '.join(map(label, outside)) or 'none'}",
        f"unnamed layers: {', '.join(unnamed) or 'none'}",
    ]
    fallback = [f"{key[0]}/{key[1]} {names[key]} ({sources[key]})" for key in keys
                if key in sources and not sources[key].endswith(".lyp")]
    if fallback:
        summary.append(f"names not in the .lyp: {', '.join(fallback)}")
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    summary.append(f"compared {len(keys)} layer/datatypes in {time.time() - start:.0f} s, "
                   f"{options.threads} threads, peak memory {peak:.0f} MB")
    status = "FAIL" if outside or unnamed else "PASS"
    summary.append(f"compare_gds_layers: {status}")
    for line in summary:
        print(line, flush=True)

    if options.out:
        with open(options.out, "w", encoding="utf-8") as handle:
            handle.write(f"reference {options.reference}\ncandidate {options.candidate}\n")
            handle.write(f"top {options.top}, allowed {','.join(allowed)}\n\n")
            handle.write("\n".join(lines + [""] + summary) + "\n")
    sys.exit(1 if status == "FAIL" else 0)


if __name__ == "__main__":
    main()
