#!/usr/bin/env python3
"""Copy RTL files with every module they define renamed, for two designs in one simulation.

Each module NAME defined in the given files becomes PREFIX + the part after
'shp' (shp -> shp_old, shp_label -> shp_old_label with --prefix shp_old), and
every whole-word use of NAME in the files (declarations and instantiations)
is rewritten the same way. Modules the files only instantiate (kit cells, SRAM
macros) keep their names and so stay shared. --only renames just the listed
modules (shp -> shp_new for the design under test).
"""
import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def new_name(name, prefix):
    if name == "shp":
        return prefix
    if name.startswith("shp_"):
        return prefix + name[3:]
    return prefix + "_" + name


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--prefix", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--only", nargs="*", help="rename only these modules")
    ap.add_argument("files", nargs="+")
    args = ap.parse_args()

    texts = {f: pathlib.Path(f).read_text() for f in args.files}
    defined = sorted({m for t in texts.values() for m in MODULE.findall(t)})
    names = [m for m in defined if not args.only or m in args.only]
    if args.only and set(args.only) - set(names):
        sys.exit(f"not defined in the files: {sorted(set(args.only) - set(names))}")
    mapping = {m: new_name(m, args.prefix) for m in names}
    clash = set(mapping.values()) & set(defined)
    if clash:
        sys.exit(f"renamed modules clash with defined ones: {sorted(clash)}")
    word = re.compile(r"\b(" + "|".join(map(re.escape, sorted(names, key=len, reverse=True))) + r")\b")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for f, t in texts.items():
        renamed = word.sub(lambda m: mapping[m.group(1)], t)
        (out / (new_name(pathlib.Path(f).stem, args.prefix) if pathlib.Path(f).stem in mapping
                else pathlib.Path(f).stem)).with_suffix(".sv").write_text(renamed)
    for old, new in mapping.items():
        print(f"{old} -> {new}")


if __name__ == "__main__":
    main()
