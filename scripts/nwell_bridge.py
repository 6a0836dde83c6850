"""Join an SRAM's N-well to a cell row's N-well where the two stand closer than NW.b1 allows.

Run with the klayout Python module:

    nwell_bridge.py GDS_IN GDS_OUT TOP RULES_JSON MACRO...
    nwell_bridge.py --selftest

The SRAMs' N-well runs along their pin edge and reaches 0.225 um past it. Where the first cell
row beside that edge lies in the orientation that puts its N-well on the macro's side, the two
N-wells stand less than the kit's NW.b1 (P-well between N-wells of different nets) apart while
being more than NW.b (same net) apart, so the kit's deck does not merge them. Both are VDD: the
SRAM's through its VDD! pins and the macro grid, the row's through the cells' taps and rails.
The gap between the two facing edges is filled with N-well, so that they form one well.

A fill is drawn only where an SRAM's N-well faces a cell's N-well closer than NW.b1, it covers
only the gap between the two edges, and it may not touch Activ, GatPoly, Cont, pSD or nSD: the
script stops with status 1 if one would, or if any gap is left under NW.b1 afterwards. The rule
values come from the kit's rule table (RULES_JSON, key drc_rules).
"""
import json
import sys

import klayout.db as db

NWELL = (31, 0)
KEEP_OUT = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "pSD": (14, 0), "nSD": (7, 0)}


def layer(layout, spec):
    return layout.layer(spec[0], spec[1])


def bridges(layout, top, macro_names, space):
    """Fill polygons between each macro instance's N-well and the cell N-wells within space."""
    nwell = layer(layout, NWELL)
    reach = int(round(space / layout.dbu)) + 1
    macros = [inst for inst in top.each_inst() if inst.cell.name in macro_names]
    all_macro_nwell = db.Region()
    for inst in macros:
        all_macro_nwell += db.Region(inst.cell.begin_shapes_rec(nwell)).transformed(inst.cplx_trans)
    all_macro_nwell.merge()
    fills = db.Region()
    faced = 0
    for inst in macros:
        macro_nwell = db.Region(inst.cell.begin_shapes_rec(nwell)).transformed(inst.cplx_trans)
        macro_nwell.merge()
        search = inst.bbox().enlarged(2 * reach, 2 * reach)
        around = db.Region(db.RecursiveShapeIterator(layout, top, nwell, search, True))
        around.merge()
        cell_nwell = around.not_interacting(all_macro_nwell)
        pairs = macro_nwell.separation_check(cell_nwell, reach - 1, False, db.Metrics.Projection)
        if pairs.is_empty():
            continue
        faced += 1
        for pair in pairs.each():
            fills.insert(pair.polygon(0))
    fills.merge()
    return fills, faced


def keep_out_hits(layout, top, fills):
    hits = {}
    for name, spec in KEEP_OUT.items():
        index = layout.find_layer(spec[0], spec[1])
        if index is None:
            continue
        shapes = db.Region()
        for polygon in fills.each():
            box = polygon.bbox()
            shapes += db.Region(db.RecursiveShapeIterator(layout, top, index, box, True))
        overlap = shapes & fills
        if not overlap.is_empty():
            hits[name] = overlap.count()
    return hits


def bridge_layout(layout, top, macro_names, space):
    """Draw the fills into top; returns (fills, macros faced) or raises ValueError."""
    fills, faced = bridges(layout, top, macro_names, space)
    hits = keep_out_hits(layout, top, fills)
    if hits:
        raise ValueError(f"a fill would cross {hits}")
    nwell = layer(layout, NWELL)
    top.shapes(nwell).insert(fills)
    left, _ = bridges(layout, top, macro_names, space)
    if not left.is_empty():
        raise ValueError(f"{left.count()} gaps under {space} um are left after the fill")
    return fills, faced


def selftest():
    """A macro with an N-well strip along its edge and a row of cell N-well 0.82 um from it."""
    def build(with_activ):
        layout = db.Layout()
        layout.dbu = 0.001
        macro = layout.create_cell("RM_TEST")
        cell = layout.create_cell("ROW_CELL")
        top = layout.create_cell("TOP")
        nwell = layer(layout, NWELL)
        macro.shapes(nwell).insert(db.DBox(0, -0.225, 100, 5).to_itype(layout.dbu))
        cell.shapes(nwell).insert(db.DBox(0, 0, 120, 2.42).to_itype(layout.dbu))
        top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DVector(0, 10))))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(-10, 10 - 0.225 - 0.82 - 2.42))))
        if with_activ:
            top.shapes(layer(layout, KEEP_OUT["Activ"])).insert(db.DBox(50, 9.0, 51, 9.5).to_itype(layout.dbu))
        return layout, top

    layout, top = build(False)
    fills, faced = bridge_layout(layout, top, {"RM_TEST"}, 1.8)
    box = fills.bbox().to_dtype(layout.dbu)
    if faced != 1 or fills.count() != 1 or abs(box.height() - 0.82) > 1e-6 or abs(box.width() - 100) > 1e-6:
        print(f"selftest: expected one 100 x 0.82 um fill, got {fills.count()} with box {box}")
        return 1
    layout, top = build(True)
    try:
        bridge_layout(layout, top, {"RM_TEST"}, 1.8)
    except ValueError as error:
        print(f"selftest: a gap with Activ in it is refused ({error})")
        print("selftest: passed")
        return 0
    print("selftest: a gap with Activ in it was filled")
    return 1


def main(argv):
    if len(argv) == 2 and argv[1] == "--selftest":
        return selftest()
    if len(argv) < 6:
        sys.stderr.write("usage: nwell_bridge.py GDS_IN GDS_OUT TOP RULES_JSON MACRO...\n")
        return 2
    gds_in, gds_out, top_name, rules_json = argv[1:5]
    macro_names = set(argv[5:])
    with open(rules_json) as handle:
        space = float(json.load(handle)["drc_rules"]["NW_b1"])
    layout = db.Layout()
    layout.read(gds_in)
    top = layout.cell(top_name)
    if top is None:
        sys.stderr.write(f"nwell_bridge: no cell {top_name} in {gds_in}\n")
        return 1
    present = {inst.cell.name for inst in top.each_inst()} & macro_names
    if not present:
        sys.stderr.write(f"nwell_bridge: none of the macros {sorted(macro_names)} is placed in {top_name}\n")
        return 1
    try:
        fills, faced = bridge_layout(layout, top, macro_names, space)
    except ValueError as error:
        sys.stderr.write(f"nwell_bridge: {error}\n")
        return 1
    for polygon in fills.each():
        box = polygon.bbox().to_dtype(layout.dbu)
        print(f"fill x {box.left:.3f} to {box.right:.3f} um, y {box.bottom:.3f} to {box.top:.3f} um")
    layout.write(gds_out)
    print(f"nwell_bridge: {fills.count()} N-well fills beside {faced} macros "
          f"(NW.b1 {space} um), {gds_out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
