#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

VT_SUFFIXES = ("L", "SL")


def cell_models(kit, out):
    """The kit's RVT models, with copies renamed for the LVT and SLVT cells."""
    sources = sorted(Path(kit).glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        sys.exit(f"FAIL: no cell models in {kit}")
    out.mkdir(parents=True, exist_ok=True)
    files = [path.resolve() for path in sources]
    for suffix in VT_SUFFIXES:
        for path in sources:
            text = path.read_text()
            # The copies leave out the primitives, which all three sets share.
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            copy = out / path.name.replace("_RVT_", f"_{suffix}VT_")
            copy.write_text(text)
            files.append(copy.resolve())
    return files


def physical_cells(netlists, path):
    """Empty modules for the tap, filler and decap cells that a layout's netlist keeps."""
    names = set()
    for netlist in netlists:
        names |= set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    path.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(names)))
    return [path.resolve()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, type=Path, help="file list to write")
    parser.add_argument("--netlists", nargs="+", required=True, type=Path)
    parser.add_argument("--models", nargs="*", default=[], type=Path)
    parser.add_argument("--bench", nargs="+", required=True, type=Path)
    arguments = parser.parse_args()

    missing = [str(path) for path in [*arguments.netlists, *arguments.models, *arguments.bench] if not path.is_file()]
    if missing:
        sys.exit(f"FAIL: missing {', '.join(missing)}")

    folder = arguments.out.parent
    folder.mkdir(parents=True, exist_ok=True)
    files = cell_models(arguments.cells, folder / "cells")
    files += physical_cells(arguments.netlists, folder / "physical_cells.v")
    files += [path.resolve() for path in [*arguments.models, *arguments.netlists, *arguments.bench]]
    arguments.out.write_text("".join(f"{path}\n" for path in files))


if __name__ == "__main__":
    main()
