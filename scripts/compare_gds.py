#!/usr/bin/env python3
# GDS comparison by layer

import argparse
import collections
import hashlib
import multiprocessing
import sys
import time

try:
    import klayout.db as db
except ImportError as error:
    print(f"gds compare: FAIL, no klayout module in {sys.executable}: {error}")
    sys.exit(1)

# sky130 layers by GDS layer and datatype, each as fixed or metal. A
# metal-only respin may change the metal layers alone, from mcon up. Fixed
# layers are li1 and everything under it, with their pin and label
# datatypes, and the markers that come with the cells and the die.
FIXED = "fixed"
METAL = "metal"
LAYERS = {
    (64, 20): ("nwell", FIXED),
    (64, 16): ("nwell.pin", FIXED),
    (64, 5): ("nwell.label", FIXED),
    (64, 18): ("dnwell", FIXED),
    (64, 44): ("pwell", FIXED),
    (122, 16): ("pwell.pin", FIXED),
    (64, 59): ("pwell.label", FIXED),
    (65, 20): ("diff", FIXED),
    (65, 16): ("diff.pin", FIXED),
    (65, 6): ("diff.label", FIXED),
    (65, 44): ("tap", FIXED),
    (65, 48): ("tap.pin", FIXED),
    (65, 5): ("tap.label", FIXED),
    (66, 20): ("poly", FIXED),
    (66, 16): ("poly.pin", FIXED),
    (66, 5): ("poly.label", FIXED),
    (66, 13): ("poly.res", FIXED),
    (66, 15): ("poly.short", FIXED),
    (66, 83): ("poly.model", FIXED),
    (66, 44): ("licon1", FIXED),
    (93, 44): ("nsdm", FIXED),
    (94, 20): ("psdm", FIXED),
    (95, 20): ("npc", FIXED),
    (78, 44): ("hvtp", FIXED),
    (125, 44): ("lvtn", FIXED),
    (18, 20): ("hvtr", FIXED),
    (75, 20): ("hvi", FIXED),
    (22, 21): ("cfom.maskAdd", FIXED),
    (22, 22): ("cfom.maskDrop", FIXED),
    (33, 42): ("cp1m.maskDrop", FIXED),
    (33, 43): ("cp1m.maskAdd", FIXED),
    (67, 20): ("li1", FIXED),
    (67, 16): ("li1.pin", FIXED),
    (67, 5): ("li1.label", FIXED),
    (81, 2): ("areaid.core", FIXED),
    (81, 4): ("areaid.standardc", FIXED),
    (81, 23): ("areaid.diode", FIXED),
    (83, 44): ("text", FIXED),
    (235, 0): ("boundary", FIXED),
    (235, 4): ("prBoundary.boundary", FIXED),
    (236, 0): ("boundary", FIXED),
    (67, 44): ("mcon", METAL),
    (68, 20): ("met1", METAL),
    (68, 16): ("met1.pin", METAL),
    (68, 5): ("met1.label", METAL),
    (68, 44): ("via", METAL),
    (69, 20): ("met2", METAL),
    (69, 16): ("met2.pin", METAL),
    (69, 5): ("met2.label", METAL),
    (69, 44): ("via2", METAL),
    (70, 20): ("met3", METAL),
    (70, 16): ("met3.pin", METAL),
    (70, 5): ("met3.label", METAL),
    (70, 44): ("via3", METAL),
    (71, 20): ("met4", METAL),
    (71, 16): ("met4.pin", METAL),
    (71, 5): ("met4.label", METAL),
    (71, 44): ("via4", METAL),
    (72, 20): ("met5", METAL),
    (72, 16): ("met5.pin", METAL),
    (72, 5): ("met5.label", METAL),
}


def fail(message):
    print(f"gds compare: FAIL, {message}", flush=True)
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    pairs = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs[(info.layer, info.datatype)] = index
    return layout, tops[0], pairs


# Texts of a layer, compared through the hierarchy
# Flattening every text takes minutes, since the SRAMs' arrays hold millions
# of them, so cells whose texts and placements are equal in both files are
# skipped whole, and only the rest is flattened.
class Hierarchy:
    def __init__(self, layout):
        self.layout = layout
        self.instances = {}

    # Placements of a cell as (child name, placement), child and array
    def placements(self, cell):
        if cell not in self.instances:
            found = []
            for instance in self.layout.cell(cell).each_inst():
                child = instance.cell_index
                array = instance.cell_inst
                found.append(((self.layout.cell(child).name, placement_key(array)), child, array))
            self.instances[cell] = found
        return self.instances[cell]


class TextTree:
    def __init__(self, hierarchy, index):
        self.hierarchy = hierarchy
        self.layout = hierarchy.layout
        self.index = index
        self.local = {}
        self.holds = {}
        self.placed = {}
        self.digests = {}
        self.flat = {}

    def local_texts(self, cell):
        if cell not in self.local:
            found = collections.Counter()
            if self.index is not None:
                for shape in self.layout.cell(cell).shapes(self.index).each(db.Shapes.STexts):
                    text = shape.text
                    found[(text.string, text.x, text.y)] += 1
            self.local[cell] = found
        return self.local[cell]

    def holds_texts(self, cell):
        if cell not in self.holds:
            self.holds[cell] = bool(self.local_texts(cell)) or \
                any(self.holds_texts(child) for child in self.layout.cell(cell).each_child_cell())
        return self.holds[cell]

    # Placements whose child carries texts
    def placements(self, cell):
        if cell not in self.placed:
            self.placed[cell] = [placement for placement in self.hierarchy.placements(cell)
                                 if self.holds_texts(placement[1])]
        return self.placed[cell]

    def digest(self, cell):
        if cell not in self.digests:
            content = [sorted(self.local_texts(cell).items())]
            content.append(sorted((key, self.digest(child)) for key, child, _ in self.placements(cell)))
            self.digests[cell] = hashlib.sha1(repr(content).encode()).hexdigest()
        return self.digests[cell]

    def flat_texts(self, cell):
        if cell not in self.flat:
            found = collections.Counter(self.local_texts(cell))
            for _, child, array in self.placements(cell):
                for member in members(array):
                    for (string, x, y), count in self.flat_texts(child).items():
                        point = member.trans(db.Point(x, y))
                        found[(string, point.x, point.y)] += count
            self.flat[cell] = found
        return self.flat[cell]


def placement_key(array):
    key = [str(array.cplx_trans)]
    if array.is_regular_array():
        key += [str(array.a), str(array.b), array.na, array.nb]
    return tuple(key)


def members(array):
    base = array.cplx_trans
    if not array.is_regular_array():
        return [base]
    return [db.ICplxTrans(array.a * i + array.b * j) * base for i in range(array.na) for j in range(array.nb)]


# Signed count of texts that differ between two cells, placed by trans
def text_difference(before, after, before_cell, after_cell, trans, delta):
    if before.digest(before_cell) == after.digest(after_cell):
        return

    def add(texts, sign):
        for (string, x, y), count in texts.items():
            point = trans.trans(db.Point(x, y))
            delta[(string, point.x, point.y)] += sign * count

    add(before.local_texts(before_cell), 1)
    add(after.local_texts(after_cell), -1)
    before_placements = collections.defaultdict(list)
    for key, child, array in before.placements(before_cell):
        before_placements[key].append((child, array))
    after_placements = collections.defaultdict(list)
    for key, child, array in after.placements(after_cell):
        after_placements[key].append((child, array))
    for key in set(before_placements) | set(after_placements):
        ours = before_placements.get(key, [])
        theirs = after_placements.get(key, [])
        if len(ours) == 1 and len(theirs) == 1:
            for member in members(ours[0][1]):
                text_difference(before, after, ours[0][0], theirs[0][0], trans * member, delta)
            continue
        for tree, placed, sign in ((before, ours, 1), (after, theirs, -1)):
            for child, array in placed:
                for member in members(array):
                    for (string, x, y), count in tree.flat_texts(child).items():
                        point = (trans * member).trans(db.Point(x, y))
                        delta[(string, point.x, point.y)] += sign * count


def texts_changed(before, before_top, before_index, after, after_top, after_index):
    before_tree = TextTree(before, before_index)
    after_tree = TextTree(after, after_index)
    if not before_tree.holds_texts(before_top.cell_index()) and not after_tree.holds_texts(after_top.cell_index()):
        return 0
    delta = collections.Counter()
    text_difference(before_tree, after_tree, before_top.cell_index(), after_top.cell_index(), db.ICplxTrans(), delta)
    return sum(abs(count) for count in delta.values())


shared = {}


# XOR of one pair's merged shapes over the whole hierarchy, worked out
# hierarchically, which gives the area of a flat comparison
def compare_pair(pair):
    name, kind = LAYERS[pair]
    before_index = shared["before_pairs"].get(pair)
    after_index = shared["after_pairs"].get(pair)
    store = db.DeepShapeStore()
    regions = []
    for top, index in ((shared["before_top"], before_index), (shared["after_top"], after_index)):
        regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
    area = (regions[0] ^ regions[1]).area() * shared["before"].dbu ** 2
    text_changes = texts_changed(shared["before_hierarchy"], shared["before_top"], before_index,
                                 shared["after_hierarchy"], shared["after_top"], after_index)
    if before_index is not None and after_index is not None:
        presence = "both"
    else:
        presence = "before only" if before_index is not None else "after only"
    changed = area > 0 or text_changes > 0
    return name, pair, kind, presence, changed, area, text_changes


def describe(row):
    name, pair, _, _, _, area, text_changes = row
    return f"{name} ({pair[0]}/{pair[1]}, {area:.3f} um2, {text_changes} texts)"


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", help="file for the table")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    before, before_top, before_pairs = read(arguments.before)
    after, after_top, after_pairs = read(arguments.after)
    print(f"gds compare: {arguments.before} against {arguments.after}", flush=True)
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ, {before.dbu} against {after.dbu} um")
    if before_top.name != after_top.name:
        fail(f"top cells differ, {before_top.name} against {after_top.name}")
    pairs = sorted(set(before_pairs) | set(after_pairs))
    unknown = [pair for pair in pairs if pair not in LAYERS]
    if unknown:
        fail("layers that this comparison cannot classify: " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown))

    # Compare the pairs in worker processes, which share the layouts read
    # here, since each pair takes a second or two
    shared.update(before=before, after=after, before_top=before_top, after_top=after_top,
                  before_pairs=before_pairs, after_pairs=after_pairs,
                  before_hierarchy=Hierarchy(before), after_hierarchy=Hierarchy(after))
    for hierarchy, top in ((shared["before_hierarchy"], before_top), (shared["after_hierarchy"], after_top)):
        hierarchy.placements(top.cell_index())
    try:
        with multiprocessing.get_context("fork").Pool(max(1, arguments.threads)) as pool:
            rows = pool.map(compare_pair, pairs, chunksize=1)
    except Exception as error:
        fail(f"the comparison stopped: {error!r}")

    header = f"{'Layer':<20} {'GDS':<7} {'Class':<6} {'In':<11} {'Changed':<8} {'XOR area (um2)':>15} {'Texts changed':>14}"
    lines = [header]
    for name, pair, kind, presence, changed, area, text_changes in rows:
        lines.append(f"{name:<20} {pair[0]}/{pair[1]:<{6 - len(str(pair[0]))}} {kind:<6} {presence:<11} "
                     f"{'changed' if changed else 'no':<8} {area:>15.3f} {text_changes:>14}")
    for line in lines:
        print(line)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(f"{arguments.before} against {arguments.after}\n\n")
            handle.write("\n".join(lines) + "\n")

    fixed = [row for row in rows if row[4] and row[2] == FIXED]
    metal = [row for row in rows if row[4] and row[2] == METAL]
    took = time.time() - start
    if fixed:
        print(f"gds compare: FAIL, below mcon changed: {', '.join(describe(row) for row in fixed)}; "
              f"{len(metal)} metal layers changed, {took:.0f} s")
        sys.exit(1)
    if metal:
        print(f"gds compare: PASS, nothing below mcon changed; changed: {', '.join(describe(row) for row in metal)}; "
              f"{took:.0f} s")
    else:
        print(f"gds compare: PASS, no layer changed, {len(rows)} layers compared in {took:.0f} s")


if __name__ == "__main__":
    main()
