#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="sources of the top with one partition instance taken from a patched copy of rtl/")
parser.add_argument("--design", required=True, help="design description of the top")
parser.add_argument("--partition", required=True, help="design description of the partition")
parser.add_argument("--mutant", required=True, help="patched copy of rtl/")
parser.add_argument("--instance", default="u_part0")
parser.add_argument("--suffix", default="_mutant")
parser.add_argument("--out", required=True, help="folder for the renamed copies and files.f")
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
partition = json.loads(Path(args.partition).read_text())
mutant = Path(args.mutant)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    sys.exit(f"survivor_copy.py: {message}")


def declared(text, kind):
    return re.findall(rf"(?m)^\s*{kind}\s+(\w+)", text)


# the patch must stay inside the partition's modules
changed = [name for name in design["files"] if Path(name).read_text() != (mutant / Path(name).name).read_text()]
if not changed:
    fail(f"{mutant} does not differ from the sources")
for name in changed:
    if name not in partition["files"]:
        fail(f"{name} is changed but is not a source of the partition")
    if declared(Path(name).read_text(), "package"):
        fail(f"{name} is a package, which cannot be renamed for one instance")

# renamed copies of every module of the partition
modules = [module for name in partition["files"] for module in declared(Path(name).read_text(), "module")]
if partition["top"] not in modules:
    fail(f"{partition['top']} is not declared in the partition's sources")
pattern = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\b")
copies = []
for name in partition["files"]:
    text = (mutant / Path(name).name).read_text()
    if not declared(text, "module"):
        continue
    copy = out / Path(name).name
    copy.write_text(pattern.sub(lambda match: match.group(1) + args.suffix, text))
    copies.append(str(copy))

# the top, with the one instance moved to the renamed partition
top_file = next((name for name in design["files"] if design["top"] in declared(Path(name).read_text(), "module")), None)
if top_file is None:
    fail(f"no source declares {design['top']}")
instance = re.compile(rf"(?m)^(\s*){re.escape(partition['top'])}(\s+{re.escape(args.instance)}\s*\()")
text, count = instance.subn(rf"\g<1>{partition['top']}{args.suffix}\g<2>", Path(top_file).read_text())
if count != 1:
    fail(f"{top_file} has {count} instances named {args.instance} of {partition['top']}, not one")
top_copy = out / Path(top_file).name
top_copy.write_text(text)

files = [name for name in design["files"] if name != top_file] + copies + [str(top_copy)]
(out / "files.f").write_text("".join(f"{name}\n" for name in files))
print(f"{', '.join(changed)} changed; {args.instance} takes {partition['top']}{args.suffix} ({len(copies)} modules renamed)")
