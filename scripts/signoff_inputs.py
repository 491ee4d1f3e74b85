#!/usr/bin/env python3
"""Write the sha256 of every database file that the given sign-off configurations read: [files]
(synthesized netlist, routed DEF, GDS), the netlist final.v beside the DEF, and the [frozen] start.
The output is in the form that sha256sum -c reads, with an optional header of '#' lines, so that a
later step can show that the files are still the ones signed off; --check LISTING does that for a
listing with a header. Any named file that is missing fails.
"""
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


def check(listing):
    """Compare the files of a listing written earlier (lines 'SHA256  PATH'; '#' lines are notes)
    with their present content; every line is printed, and any change or missing file fails."""
    failures = 0
    checked = 0
    with open(listing) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            digest, _, path = line.rstrip("\n").partition("  ")
            if len(digest) != 64 or not path:
                sys.exit(f"{listing}: unreadable line: {line.strip()}")
            checked += 1
            if not pathlib.Path(path).is_file():
                print(f"MISSING   {path}")
                failures += 1
            elif sha256(path) != digest:
                print(f"CHANGED   {path}")
                failures += 1
            else:
                print(f"unchanged {path} {digest[:16]}")
    if not checked:
        sys.exit(f"{listing}: no file listed")
    print(f"{checked - failures} of {checked} files as listed in {listing}")
    sys.exit(1 if failures else 0)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--check":
        check(sys.argv[2])
    header = None
    arguments = sys.argv[1:]
    if len(arguments) >= 2 and arguments[0] == "--header":
        header, arguments = arguments[1], arguments[2:]
    if not arguments:
        sys.exit("usage: signoff_inputs.py [--header TEXT] CONFIG... | --check LISTING")
    named = []
    for config in arguments:
        with open(config, "rb") as handle:
            data = tomllib.load(handle)
        files = data.get("files", {})
        for key in ("synth", "def", "gds"):
            if key not in files:
                sys.exit(f"{config}: [files] names no {key}")
            named.append(files[key])
        named.append(str(pathlib.Path(files["def"]).parent / "final.v"))
        if "frozen" in data:
            named.append(data["frozen"]["start"])
    missing = [path for path in named if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit("missing: " + ", ".join(missing))
    if header:
        for line in header.split("\n"):
            print(f"# {line}")
    for path in sorted(set(named)):
        print(f"{sha256(path)}  {path}")


if __name__ == "__main__":
    main()
