#!/usr/bin/env python3
# A floorplan that the floorplan check must refuse: bank 0 of channel 0 is turned by 90 degrees
# (DEF orientation W), which the strips' pin edges never allow.
import pathlib
import sys

BANK = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
PALETTE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
UNITS = 1000


def dbu(microns):
    return round(microns * UNITS)


def main():
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else pathlib.Path(__file__).parent)
    folder.mkdir(parents=True, exist_ok=True)
    die = (2000.64, 1360.80)
    core = (20.16, 22.68, 1980.48, 1338.12)
    components = [
        ("u_store.u_chan\\[0\\].u_bank0.u_macro", BANK, (60.48, 907.20), "W"),
        ("u_store.u_chan\\[0\\].u_bank1.u_macro", BANK, (60.48, 22.68), "FS"),
        ("u_compositor.g_palette\\[0\\].u_palette.u_macro", PALETTE, (1559.52, 907.20), "N"),
    ]
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN pdc_slice ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;",
    ]
    rows = round((core[3] - core[1]) / 3.78)
    sites = round((core[2] - core[0]) / 0.48)
    for row in range(0, rows, 40):
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"ROW ROW_{row} CoreSite {dbu(core[0])} {dbu(core[1] + row * 3.78)} {orient} DO {sites} BY 1 STEP 480 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, (x, y), orient in components:
        lines.append(f"    - {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    (folder / "design.def").write_text("\n".join(lines))
    (folder / "start_area").write_text("1228000\n")


if __name__ == "__main__":
    main()
