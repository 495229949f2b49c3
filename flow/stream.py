"""Stream the final layout to GDS."""

import os
import sys

import klayout.db as kdb


def main():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    build = sys.argv[1]
    top = "ha_slice"
    flavours = ["L", "R", "SL"]
    macros = ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_32x46"]

    # Read the DEF with every LEF named by absolute path, so that the vias
    # come through whatever folder the DEF lies in
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{f}_1x_220121a.lef") for f in flavours]
    lefs += [os.path.join(platform, "lef", f"{m}.lef") for m in macros]
    for path in lefs:
        if not os.path.exists(path):
            sys.exit(f"stream: missing {path}")
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(os.path.join(build, "6_final.def"), options)
    print(f"stream: read the DEF with {len(lefs)} LEF files")

    # Clear the LEF outlines of the cells, then read the cells' own layout
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for flavour in flavours:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

    # Keep the top's tree only, and refuse an empty cell other than a macro,
    # whose kit abstract has no layout
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and cell.name not in macros:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
    print(f"stream: {result.cells()} cells, {vias} via cells")
    if vias == 0:
        print("stream: ERROR no vias came through")
        errors += 1
    if errors:
        sys.exit(1)
    result.write(os.path.join(build, "6_final.gds"))
    print("stream: wrote 6_final.gds")


if __name__ == "__main__":
    main()
