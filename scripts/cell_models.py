#!/usr/bin/env python3
"""Write the kit's cell models once for each threshold voltage in use."""

import argparse
import pathlib
import re

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def module_names(path):
    return set(MODULE.findall(path.read_text()))


def without_modules(text, names):
    # Drop whole module blocks, and their celldefine lines with them
    kept = []
    skipping = False
    for line in text.splitlines(keepends=True):
        match = MODULE.match(line)
        if match and match.group(1) in names:
            skipping = True
        if not skipping:
            kept.append(line)
        elif line.strip().startswith("endmodule"):
            skipping = False
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--vt", nargs="+", required=True, help="threshold tags, such as L R")
    parser.add_argument("--replaced", nargs="*", default=[], help="model files whose modules win")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    sources = sorted(p for p in kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise SystemExit(f"no cell models in {kit}")
    replaced = set()
    for path in args.replaced:
        replaced |= module_names(pathlib.Path(path))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for source in sources:
        text = source.read_text()
        for vt in args.vt:
            renamed = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")
            target = out / source.name.replace("_RVT_", f"_{vt}VT_")
            target.write_text(without_modules(renamed, replaced))
            written.append(target)
    (out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"cell models: {len(written)} files for Vt {' '.join(args.vt)}, {len(replaced)} modules left to {', '.join(args.replaced) or 'none'}")


if __name__ == "__main__":
    main()
