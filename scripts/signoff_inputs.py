#!/usr/bin/env python3
"""Write the sha256 of every database file that the given sign-off configurations read: [files]
(synthesized netlist, routed DEF, GDS), the netlist final.v beside the DEF, and the [frozen] start.
The output is in the form that sha256sum -c reads, so that a later step can show that the files are
still the ones signed off. Any named file that is missing fails.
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


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: signoff_inputs.py CONFIG...")
    named = []
    for config in sys.argv[1:]:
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
    for path in sorted(set(named)):
        print(f"{sha256(path)}  {path}")


if __name__ == "__main__":
    main()
