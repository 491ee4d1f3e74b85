#!/usr/bin/env python3
# Corner SPEFs that the views' SPEF check must refuse, in two forms.
# - nominal (this folder): all three carry the nominal capacitance at C_UNIT 1 PF, as the views did
#   before the corners were scaled. They differ only in the header's date and in the last digit of
#   some values.
# - header (../views_spef_unit, with --form header): the same values in all three, the corner's scale
#   written as the unit in the header (C_UNIT 1.12 PF, 1 PF, 0.88 PF), as the views of release 1.0
#   were; a reader that takes the unit as one times every corner at typical.
import pathlib
import sys
import time

NETS = [
    ("tile_valid", [("u_out.tile_valid_q:Q", "O", "sg13g2_sdfrbpq_1"), ("tile_valid", "O", None)],
     [0.000331716, 0.00217948, 0.00415026]),
    ("inc_valid", [("inc_valid", "I", None), ("u_in.valid_q:D", "I", "sg13g2_sdfrbpq_1")],
     [0.000496385, 0.00135512]),
    ("u_core.net7", [("u_core.buf7:X", "O", "sg13g2_buf_4"), ("u_core.inv9:A", "I", "sg13g2_inv_1")],
     [0.0000548327, 0.00264409, 0.00109608]),
]

# last-digit differences of the three writes
ROUNDING = {"slow": 1, "typ": 0, "fast": -1}


HEADER_UNITS = {"slow": "1.12", "typ": "1", "fast": "0.88"}


def spef(corner, minute, form="nominal"):
    date = time.strftime("%H:%M:%S %A %B %d, %Y", time.gmtime(60 * minute))
    lines = [
        '*SPEF "ieee 1481-1999"',
        '*DESIGN "pdc_slice"',
        f'*DATE "{date}"',
        '*VENDOR "The OpenROAD Project"',
        '*PROGRAM "OpenROAD"',
        '*VERSION "26Q2"',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER []",
        "*T_UNIT 1 NS",
        f"*C_UNIT {HEADER_UNITS[corner] if form == 'header' else '1'} PF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
        "*PORTS",
        "tile_valid O",
        "inc_valid I",
        "",
    ]
    for name, pins, caps in NETS:
        if form == "nominal":
            caps = [cap + ROUNDING[corner] * 1e-9 for cap in caps]
        lines.append(f"*D_NET {name} {sum(caps):.6g}")
        lines.append("*CONN")
        for pin, direction, cell in pins:
            if cell:
                lines.append(f"*I {pin} {direction} *D {cell}")
            else:
                lines.append(f"*P {pin} {direction}")
        lines.append("*CAP")
        for index, cap in enumerate(caps, 1):
            lines.append(f"{index} {name}:{index} {cap:.6g}")
        lines += ["*END", ""]
    return "\n".join(lines)


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--form")]
    form = "header" if "--form=header" in sys.argv[1:] else "nominal"
    default = pathlib.Path(__file__).parent
    if form == "header":
        default = default.parent / "views_spef_unit"
    folder = pathlib.Path(args[0] if args else default)
    folder.mkdir(parents=True, exist_ok=True)
    for minute, corner in enumerate(["slow", "typ", "fast"]):
        (folder / f"pdc_slice_{corner}.spef").write_text(spef(corner, minute, form))


if __name__ == "__main__":
    main()
