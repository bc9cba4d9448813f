import os
import subprocess
import sys
import tempfile

import klayout.db as db

# GDS layers from the kit's layer map; 134/0 is TopMetal2's drawing
TOPMETAL1 = 126
TOPMETAL2 = 134
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def read_database(path, layout):
    flow = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
    srams = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "write_def.tcl")
        design = os.path.join(scratch, "design.def")
        with open(script, "w") as tcl:
            tcl.write(f"read_db {path}\nwrite_def {design}\n")
        subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", script],
                       check=True, stdout=subprocess.DEVNULL, timeout=600)
        options = db.LoadLayoutOptions()
        options.lefdef_config.map_file = flow + "/sg13g2.map"
        options.lefdef_config.lef_files = [flow + "/lef/sg13g2_tech.lef", flow + "/lef/sg13g2_stdcell.lef"] + [
            os.path.join(srams, name) for name in sorted(os.listdir(srams)) if name.endswith(".lef")]
        layout.read(design, options)


def main():
    if len(sys.argv) != 2:
        print("usage: check_topmetal2.py LAYOUT.gds | DATABASE.odb")
        return 2
    path = sys.argv[1]
    if not os.path.isfile(path):
        print(f"FAIL no layout {path}")
        return 1
    layout = db.Layout()
    if path.endswith(".odb"):
        read_database(path, layout)
    else:
        layout.read(path)
    top = layout.top_cell()
    um = 1 / layout.dbu

    # any shape on the layer, drawn, pin, fill or text
    found = 0
    drawn = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        boxes = [item.shape().bbox().transformed(item.trans()) for item in top.begin_shapes_rec(index)]
        if boxes:
            print(f"FAIL {len(boxes)} shapes on TopMetal2 ({info.layer}/{info.datatype}), "
                  f"the first at {boxes[0].to_dtype(layout.dbu)} um")
            found += len(boxes)
        if info.datatype == 0:
            drawn.insert(top.begin_shapes_rec(index))

    # TM2.bR: parts wider than 5 um keep 5 um from other TopMetal2 over a run of more than 50 um
    drawn.merge()
    wide = drawn.sized(-int(WIDE_UM / 2 * um)).sized(int(WIDE_UM / 2 * um))
    # shielding off, since the wide parts lie inside the drawn shapes they are checked against
    close = drawn.separation_check(wide, int(SPACE_UM * um), min_projection=int(RUN_UM * um) + 1, shielded=False)
    for pair in list(close.each())[:5]:
        print(f"FAIL TopMetal2 lines {pair.distance() / um:.3f} um apart beside a wide line at {pair.bbox().to_dtype(layout.dbu)} um")
    if close.count():
        print(f"FAIL {close.count()} TopMetal2 edge pairs under {SPACE_UM} um beside lines wider than {WIDE_UM} um")

    # The block's supply straps are on TopMetal1, so a layout without them was not read.
    supply = sum(1 for index in layout.layer_indexes() if layout.get_info(index).layer == TOPMETAL1
                 for _ in top.begin_shapes_rec(index))
    if not supply:
        print("FAIL no shape on TopMetal1: the layout is empty or was not read")

    print(f"check_topmetal2: {path}: {found} shapes on TopMetal2, {wide.count()} wide parts, "
          f"{close.count()} spacing errors, {supply} TopMetal1 shapes")
    return 1 if found or close.count() or not supply else 0


if __name__ == "__main__":
    sys.exit(main())
