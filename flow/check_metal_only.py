#!/usr/bin/env python3
import sys
import time
import traceback
from collections import Counter
from pathlib import Path

import klayout.db as db

# base layers, which a metal-only change leaves alone
# The numbers are those of the platform's asap7.lyp and of the library GDS.
# Layers marked required carry shapes in every standard cell, so a base
# file without them is not a placed layout.
BASE_LAYERS = [
    # front end
    ("well", 1, 0, True),
    ("well pin", 1, 251, False),
    ("fin", 2, 0, True),
    ("P_SUB pin", 3, 251, False),
    ("Gate", 7, 0, True),
    ("Gate label", 7, 2, False),
    ("Gate net", 7, 3, False),
    ("Gate pin", 7, 251, False),
    ("Dummy", 8, 0, False),
    ("GCut", 10, 0, True),
    ("Active", 11, 0, True),
    ("Nselect", 12, 0, True),
    ("Pselect", 13, 0, True),
    ("SDT", 88, 0, True),
    ("SDT blockage", 88, 4, False),
    ("SLVT", 97, 0, False),
    ("LVT", 98, 0, False),
    ("SRAMDRC", 99, 0, False),
    ("SRAMVT", 110, 0, False),
    # middle of line
    ("LIG", 16, 0, True),
    ("LIG label", 16, 2, False),
    ("LIG net", 16, 3, False),
    ("LIG blockage", 16, 4, False),
    ("LIG pin", 16, 251, False),
    ("LISD", 17, 0, True),
    ("LISD label", 17, 2, False),
    ("LISD net", 17, 3, False),
    ("LISD blockage", 17, 4, False),
    ("LISD pin", 17, 251, False),
    ("V0", 18, 0, True),
    ("V0 blockage", 18, 4, False),
    ("V0 pin", 18, 251, False),
    ("V0 label", 29, 0, False),
    # outlines
    # The DEF reader's layer map gives 101/0 to COMP and 235/0 to the die
    # area, so both follow the placement.
    ("BOUNDARY", 100, 0, True),
    ("TEXT", 101, 0, False),
    ("DIEAREA", 235, 0, True),
    ("Die Area", 235, 5, False),
]

# routing layers, M1 to M9 and V1 to V9
# The standard cells' own M1, M2 and V1 shapes are base all the same, and
# the cell comparison and the placed-cell layers below hold them fixed.
ROUTING_LAYERS = []
for level in range(1, 10):
    for purpose, datatype in (("", 0), (" label", 2), (" net", 3), (" blockage", 4), (" pin", 251)):
        ROUTING_LAYERS.append((f"M{level}{purpose}", 10 * level if level > 1 else 19, datatype))
    via = {1: 21, 2: 25}.get(level, 10 * level + 5)
    for purpose, datatype in (("", 0), (" blockage", 4), (" pin", 251)):
        ROUTING_LAYERS.append((f"V{level}{purpose}", via, datatype))

# The flat XOR runs in 10 um tiles on four threads, which takes it from five
# and a half minutes to three and a half on the full layout.
THREADS = 4

failed = 0


def verdict(name, problems, detail):
    global failed
    if problems:
        failed += 1
        print(f"FAIL {name}: {len(problems)} problems, {detail}")
        for problem in problems[:10]:
            print(f"     {problem}")
    else:
        print(f"PASS {name}: {detail}")


def layer_key(info):
    return (info.layer, info.datatype)


def layer_indexes(layout):
    return {layer_key(layout.get_info(index)): index for index in layout.layer_indexes()}


def own_shapes(cell, index):
    iterator = cell.begin_shapes_rec(index)
    iterator.max_depth = 0
    texts = sorted(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))
    return db.Region(iterator), texts, cell.shapes(index).size()


def compare_own(base_cell, base_index, result_cell, result_index):
    empty = db.Region()
    base_region, base_texts, base_count = own_shapes(base_cell, base_index) if base_index is not None else (empty, [], 0)
    result_region, result_texts, result_count = own_shapes(result_cell, result_index) if result_index is not None else (empty, [], 0)
    trouble = []
    if base_count != result_count:
        trouble.append(f"{base_count} shapes in base, {result_count} in result")
    difference = base_region ^ result_region
    if not difference.is_empty():
        trouble.append(f"XOR of {difference.count()} polygons within {difference.bbox().to_dtype(base_cell.layout().dbu)} um")
    if base_texts != result_texts:
        trouble.append(f"{len(set(base_texts) ^ set(result_texts))} texts differ")
    return trouble, base_count


def instances(cell):
    placed = Counter()
    dbu = cell.layout().dbu
    for instance in cell.each_inst():
        name = instance.cell.name
        for trans in instance.cell_inst.each_cplx_trans():
            placed[(name, str(trans.to_itrans(dbu)))] += 1
    return placed


def difference_examples(base, result, limit=10):
    examples = []
    for key in sorted((base - result).keys())[:limit]:
        examples.append(f"only in base: {key[0]} {key[1]}")
    for key in sorted((result - base).keys())[:limit]:
        examples.append(f"only in result: {key[0]} {key[1]}")
    return examples


def flat_xor(base_cell, base_index, result_cell, result_index, exclude=None):
    processor = db.TilingProcessor()
    for name, cell, index, skip in (("base", base_cell, base_index, exclude and exclude[0]),
                                    ("result", result_cell, result_index, exclude and exclude[1])):
        if index is None:
            processor.input(name, db.Region())
            continue
        iterator = cell.begin_shapes_rec(index)
        if skip is not None:
            iterator.min_depth = 1
            iterator.unselect_cells(skip)
        processor.input(name, iterator)
    difference = db.Region()
    processor.output("difference", difference)
    processor.dbu = base_cell.layout().dbu
    processor.tile_size(10, 10)
    processor.threads = THREADS
    processor.queue("_output(difference, base ^ result)")
    processor.execute("flat XOR")
    return difference


def flat_count(cell, index, memo, skip=()):
    if index is None:
        return 0
    if cell.cell_index() not in memo:
        total = cell.shapes(index).size()
        for instance in cell.each_inst():
            if instance.cell.name not in skip:
                total += instance.size() * flat_count(instance.cell, index, memo)
        memo[cell.cell_index()] = total
    return memo[cell.cell_index()]


def check(base_path, result_path, top_name):
    # files
    layouts = {}
    problems = []
    for label, path in (("base", base_path), ("result", result_path)):
        if not Path(path).is_file():
            problems.append(f"{label} {path} missing")
            continue
        layout = db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            problems.append(f"{label} {path} not read: {error}")
            continue
        layouts[label] = layout
        tops = [layout.cell(index).name for index in layout.each_top_cell()]
        if tops != [top_name]:
            problems.append(f"{label} top cells {', '.join(tops) or 'none'}, {top_name} expected")
    if len(layouts) == 2 and layouts["base"].dbu != layouts["result"].dbu:
        problems.append(f"database units {layouts['base'].dbu} and {layouts['result'].dbu} um")
    verdict("files", problems, f"{base_path} against {result_path}, top cell {top_name}")
    if problems:
        return
    base, result = layouts["base"], layouts["result"]
    base_top, result_top = base.cell(top_name), result.cell(top_name)
    base_layers, result_layers = layer_indexes(base), layer_indexes(result)

    # layers
    known = {(number, datatype): name for name, number, datatype, _ in BASE_LAYERS}
    known.update({(number, datatype): name for name, number, datatype in ROUTING_LAYERS})
    problems = []
    for label, present in (("base", base_layers), ("result", result_layers)):
        for key in sorted(present):
            if key not in known:
                problems.append(f"{label} layer {key[0]}/{key[1]} is neither base nor routing")
    for name, number, datatype, required in BASE_LAYERS:
        index = base_layers.get((number, datatype))
        if required and (index is None or base_top.begin_shapes_rec(index).at_end()):
            problems.append(f"base has no shapes on {name} {number}/{datatype}")
    verdict("layers", problems, f"{len(base_layers)} layers in base, {len(result_layers)} in result, "
            f"{len(BASE_LAYERS)} base layers listed")

    # cells other than the top
    base_keys = {(number, datatype) for _, number, datatype, _ in BASE_LAYERS}
    every_layer = sorted(set(base_layers) | set(result_layers))

    def routing_only(layout, layers, cell):
        if cell.child_cells() or cell.is_empty():
            return False
        return all(cell.shapes(index).is_empty() for key, index in layers.items() if key in base_keys)

    via_cells = {
        "base": [cell.name for cell in base.each_cell() if cell.name != top_name and routing_only(base, base_layers, cell)],
        "result": [cell.name for cell in result.each_cell() if cell.name != top_name and routing_only(result, result_layers, cell)],
    }
    problems = []
    shared = 0
    cell_counts = Counter()
    placed_counts = Counter()
    base_names = {cell.name for cell in base.each_cell()} - {top_name}
    result_names = {cell.name for cell in result.each_cell()} - {top_name}
    for name in sorted(base_names | result_names):
        in_base, in_result = name in base_names, name in result_names
        if in_base and in_result:
            shared += 1
            base_cell, result_cell = base.cell(name), result.cell(name)
            for key in every_layer:
                trouble, count = compare_own(base_cell, base_layers.get(key), result_cell, result_layers.get(key))
                cell_counts[key] += count
                if name not in via_cells["base"]:
                    placed_counts[key] += count
                problems.extend(f"{name} {key[0]}/{key[1]}: {text}" for text in trouble)
            if instances(base_cell) != instances(result_cell):
                problems.append(f"{name}: child instances differ")
        elif name not in via_cells["base" if in_base else "result"]:
            problems.append(f"{name} only in {'base' if in_base else 'result'}, with base layers or children")
    added_vias = sorted(set(via_cells["result"]) - set(via_cells["base"]))
    removed_vias = sorted(set(via_cells["base"]) - set(via_cells["result"]))
    verdict("cells", problems, f"{shared} cells in both files, {sum(cell_counts.values())} shapes compared on "
            f"{len(every_layer)} layers, {len(via_cells['base'])} via cells in base, {len(added_vias)} added, "
            f"{len(removed_vias)} removed")

    # placed cells in the top
    # Instances of via cells are wiring, so they are counted but not held.
    vias = set(via_cells["base"]) | set(via_cells["result"])
    start = time.time()
    base_placed, result_placed = instances(base_top), instances(result_top)
    base_cells = Counter({key: count for key, count in base_placed.items() if key[0] not in vias})
    result_cells = Counter({key: count for key, count in result_placed.items() if key[0] not in vias})
    base_vias = Counter({key: count for key, count in base_placed.items() if key[0] in vias})
    result_vias = Counter({key: count for key, count in result_placed.items() if key[0] in vias})
    problems = difference_examples(base_cells, result_cells)
    if problems:
        changed = sum((base_cells - result_cells).values()) + sum((result_cells - base_cells).values())
        problems = [f"{changed} placements differ in cell or transformation (um)"] + problems
    verdict("instances", problems, f"{sum(base_cells.values())} instances of {len({key[0] for key in base_cells})} "
            f"cells in base, {sum(result_cells.values())} in result, arrays expanded, {time.time() - start:.1f} s")
    print(f"info via instances: {sum(base_vias.values())} in base, {sum(result_vias.values())} in result, "
          f"{sum((base_vias - result_vias).values())} gone, {sum((result_vias - base_vias).values())} new")

    # base layers, own shapes of the top and flat over the hierarchy
    timings = []
    for name, number, datatype, _ in BASE_LAYERS:
        key = (number, datatype)
        base_index, result_index = base_layers.get(key), result_layers.get(key)
        start = time.time()
        problems, top_count = compare_own(base_top, base_index, result_top, result_index)
        problems = [f"{top_name}: {text}" for text in problems]
        base_flat = flat_count(base_top, base_index, {})
        result_flat = flat_count(result_top, result_index, {})
        if base_flat != result_flat:
            problems.append(f"flat: {base_flat} shapes in base, {result_flat} in result")
        difference = flat_xor(base_top, base_index, result_top, result_index)
        if not difference.is_empty():
            problems.append(f"flat XOR of {difference.count()} polygons within {difference.bbox().to_dtype(base.dbu)} um")
        timings.append(time.time() - start)
        verdict(f"{name} {number}/{datatype}", problems, f"{cell_counts[key]} shapes in cells, {top_count} in {top_name}, "
                f"{base_flat} flat, XOR {'empty' if difference.is_empty() else 'not empty'}, {timings[-1]:.1f} s")

    # the placed cells' own routing layers, flat without the top's wiring
    for name, number, datatype in ROUTING_LAYERS:
        key = (number, datatype)
        if not placed_counts[key]:
            continue
        base_index, result_index = base_layers.get(key), result_layers.get(key)
        start = time.time()
        base_flat = flat_count(base_top, base_index, {}, vias) - (base_top.shapes(base_index).size() if base_index is not None else 0)
        result_flat = flat_count(result_top, result_index, {}, vias) - (result_top.shapes(result_index).size() if result_index is not None else 0)
        problems = []
        if base_flat != result_flat:
            problems.append(f"{base_flat} shapes in base, {result_flat} in result")
        exclude = ([base.cell(via).cell_index() for via in via_cells["base"]],
                   [result.cell(via).cell_index() for via in via_cells["result"]])
        difference = flat_xor(base_top, base_index, result_top, result_index, exclude)
        if not difference.is_empty():
            problems.append(f"XOR of {difference.count()} polygons within {difference.bbox().to_dtype(base.dbu)} um")
        timings.append(time.time() - start)
        verdict(f"cell {name} {number}/{datatype}", problems, f"{placed_counts[key]} shapes in cells, "
                f"{base_flat} flat in placed cells, XOR {'empty' if difference.is_empty() else 'not empty'}, "
                f"{timings[-1]:.1f} s")
    print(f"info flat XOR: {sum(timings):.1f} s for {len(timings)} layers on {THREADS} threads")


def main():
    if len(sys.argv) != 4:
        print("FAIL arguments: 1 problems, base.gds result.gds top_cell expected")
        return 1
    start = time.time()
    try:
        check(*sys.argv[1:])
    except Exception as error:
        verdict("gds check", [line for line in traceback.format_exc().splitlines() if line.strip()][-10:],
                f"stopped by {type(error).__name__}")
    print(f"check_metal_only gds: {failed} failed, {time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
