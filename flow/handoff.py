import argparse
import hashlib
import os
import re
import sys
import tomllib

# what every view must hold, by suffix; {name} is the level that the file is named after
CONTENTS = {
    ".lef": [r"^MACRO {name}\s*$"],
    ".lib": [r'^\s*cell\s*\(\s*"?{name}"?\s*\)'],
    ".v": [r"^module {name}\b", r"^\s*input \[\d+:0\] scan_in;", r"^\s*SDF[HL]x\d+_ASAP7_75t_(R|L|SL) "],
    ".spef": [r'^\*DESIGN "{name}"'],
    ".sdc": [r"^create_clock "],
}
GDS_HEADER = b"\x00\x06\x00\x02"


def write_atomic(path, text):
    with open(path + ".part", "w") as stream:
        stream.write(text)
    os.replace(path + ".part", path)


def sdc(arguments):
    with open(arguments.config, "rb") as stream:
        config = tomllib.load(stream)
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == arguments.mode]
    if len(modes) != 1:
        sys.exit(f"FAIL sdc: {arguments.config} has {len(modes)} modes named {arguments.mode}")
    files = modes[0].get("sdc", [])
    if isinstance(files, str):
        files = [files]
    if not files:
        sys.exit(f"FAIL sdc: mode {arguments.mode} of {arguments.config} names no SDC")

    parts = []
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"FAIL sdc: {path}, named by {arguments.config}, does not exist")
        with open(path) as stream:
            text = stream.read()
        parts.append(text if text.endswith("\n") else text + "\n")
    write_atomic(arguments.out, "".join(parts))
    print(f"{arguments.out}: {' + '.join(files)}")


def gds(arguments):
    import klayout.db as db

    for path in [arguments.die, *arguments.partition]:
        if not os.path.isfile(path):
            sys.exit(f"FAIL gds: {path} does not exist")
    die = db.Layout()
    die.read(arguments.die)
    tops = die.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL gds: {arguments.die} has {len(tops)} top cells")
    top = tops[0]

    # each partition's cell in the die must be its own GDS's top cell, drawn, not the abstract
    failed = False
    for path in arguments.partition:
        library = db.Layout()
        library.read(path)
        source = library.top_cell()
        name = source.name
        if not die.has_cell(name):
            print(f"FAIL gds: {name} is not in {arguments.die}")
            failed = True
            continue
        cell = die.cell(name)
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == name)
        merged = (cell.child_instances(), sum(cell.shapes(layer).size() for layer in die.layer_indexes()),
                  str(cell.dbbox()))
        drawn = (source.child_instances(), sum(source.shapes(layer).size() for layer in library.layer_indexes()),
                 str(source.dbbox()))
        if placed == 0 or merged != drawn:
            print(f"FAIL gds: {name} placed {placed} times in {top.name}, with {merged[0]} instances, {merged[1]} shapes "
                  f"and outline {merged[2]}; {path} has {drawn[0]}, {drawn[1]} and {drawn[2]}")
            failed = True
        else:
            print(f"PASS gds: {name} placed {placed} times in {top.name}, with the {drawn[0]} instances and "
                  f"{drawn[1]} shapes of {path}")
    if failed:
        sys.exit(1)


def view_problem(path, name):
    suffix = os.path.splitext(path)[1]
    if suffix == ".gds":
        with open(path, "rb") as stream:
            return None if stream.read(4) == GDS_HEADER else "no GDS header"
    if suffix not in CONTENTS:
        return f"no rule for {suffix} files"
    patterns = [re.compile(pattern.format(name=name)) for pattern in CONTENTS[suffix]]
    with open(path, errors="replace") as stream:
        for line in stream:
            patterns = [pattern for pattern in patterns if not pattern.search(line)]
            if not patterns:
                return None
    return "no line matching " + ", ".join(pattern.pattern for pattern in patterns)


def digest(path):
    hashing = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hashing.update(block)
    return hashing.hexdigest()


def manifest(arguments):
    folder = arguments.folder
    out = os.path.join(folder, "manifest.tsv")
    failures = []
    if not os.path.isdir(folder):
        sys.exit(f"FAIL handoff: {folder} does not exist")
    for name in arguments.files:
        path = os.path.join(folder, name)
        level = next((level for level in arguments.levels if re.match(re.escape(level) + r"[._]", name)), None)
        if not os.path.isfile(path):
            failures.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{name} is empty")
        elif level is None:
            failures.append(f"{name} names no level")
        else:
            problem = view_problem(path, level)
            if problem:
                failures.append(f"{name}: {problem}")
    extra = sorted(set(os.listdir(folder)) - set(arguments.files) - {"manifest.tsv"})
    failures += [f"{name} is not a view of the hand-off" for name in extra]
    if failures:
        for failure in failures:
            print(f"FAIL handoff: {failure}")
        if os.path.exists(out):
            os.remove(out)
        sys.exit(1)

    lines = ["file\tbytes\tsha256"]
    for name in sorted(arguments.files):
        path = os.path.join(folder, name)
        lines.append(f"{name}\t{os.path.getsize(path)}\t{digest(path)}")
    write_atomic(out, "\n".join(lines) + "\n")
    print(f"PASS handoff: {len(arguments.files)} views in {folder}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("sdc", help="a mode's SDC files, as a sign-off configuration lists them, in one file")
command.add_argument("--config", required=True)
command.add_argument("--mode", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=sdc)

command = commands.add_parser("gds", help="the partitions' drawn cells in the die's merged GDS")
command.add_argument("--die", required=True)
command.add_argument("--partition", action="append", default=[])
command.set_defaults(run=gds)

command = commands.add_parser("manifest", help="every view of a revision checked, then listed with size and SHA-256")
command.add_argument("--folder", required=True)
command.add_argument("--level", dest="levels", action="append", required=True)
command.add_argument("files", nargs="+")
command.set_defaults(run=manifest)

arguments = parser.parse_args()
arguments.run(arguments)
