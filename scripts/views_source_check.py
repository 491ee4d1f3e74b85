#!/usr/bin/env python3
"""Check that a revision's hand-off views are the database that its sign-off configuration names.

The configuration's [files] give the routed DEF and the GDS; the netlist is final.v in the DEF's
folder. The views' pdc_slice.def, pdc_slice.v and pdc_slice.gds must be byte-identical to them (the
sha256 of each pair is printed). With --sums, the sha256 of every view file of the folder is also
written, one line each, in the form that sha256sum -c reads. Any missing file fails.
"""
import argparse
import hashlib
import pathlib
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the revision's sign-off configuration")
    parser.add_argument("--views", required=True, help="the folder of the revision's views")
    parser.add_argument("--sums", help="file to write the sha256 of every view into")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        files = tomllib.load(handle).get("files", {})
    if "def" not in files or "gds" not in files:
        sys.exit(f"{args.config}: [files] names no def or no gds")
    database_def = pathlib.Path(files["def"])
    pairs = [
        ("DEF", pathlib.Path(args.views) / "pdc_slice.def", database_def),
        ("netlist", pathlib.Path(args.views) / "pdc_slice.v", database_def.parent / "final.v"),
        ("GDS", pathlib.Path(args.views) / "pdc_slice.gds", pathlib.Path(files["gds"])),
    ]
    failures = []
    for label, view, source in pairs:
        missing = [str(path) for path in (view, source) if not path.is_file()]
        if missing:
            failures.append(f"{label}: missing {', '.join(missing)}")
            print(f"{label:8s} {view} against {source}: missing FAIL")
            continue
        view_sum, source_sum = sha256(view), sha256(source)
        verdict = "pass" if view_sum == source_sum else "FAIL"
        print(f"{label:8s} {view} {view_sum[:16]} against {source} {source_sum[:16]} {verdict}")
        if verdict == "FAIL":
            failures.append(f"{label}: {view} is not {source}")

    if args.sums:
        views = sorted(path for path in pathlib.Path(args.views).iterdir()
                       if path.is_file() and path.suffix in {".gds", ".def", ".lef", ".v", ".lib", ".spef", ".sdc", ".tsv"})
        if not views:
            failures.append(f"no view in {args.views}")
        with open(args.sums, "w") as out:
            for path in views:
                out.write(f"{sha256(path)}  {path.name}\n")
        print(f"{args.sums}: sha256 of {len(views)} views")

    if failures:
        print("views source check failed:\n" + "\n".join(failures), file=sys.stderr)
        sys.exit(1)
    print(f"views source check passed: {args.views} holds the database that {args.config} names")


if __name__ == "__main__":
    main()
