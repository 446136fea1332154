import argparse
import hashlib
import os
import re
import shlex
import subprocess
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


def mode_files(config_path, mode):
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    modes = [entry for entry in config.get("mode", []) if entry.get("name") == mode]
    if len(modes) != 1:
        sys.exit(f"FAIL sdc: {config_path} has {len(modes)} modes named {mode}")
    files = modes[0].get("sdc", [])
    if isinstance(files, str):
        files = [files]
    if not files:
        sys.exit(f"FAIL sdc: mode {mode} of {config_path} names no SDC")
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"FAIL sdc: {path}, named by {config_path}, does not exist")
    return files


def constraints(arguments):
    print(" ".join(mode_files(arguments.config, arguments.mode)))


# each command as its line, its words as written, and the variables and commands that Tcl would substitute in it
def tcl_commands(text):
    commands = []
    position, size, line = 0, len(text), 1
    while position < size:
        while position < size and text[position] in " \t\n;":
            line += text[position] == "\n"
            position += 1
        if position >= size:
            break
        if text[position] == "#":
            while position < size and text[position] != "\n":
                position += 1
            continue
        start_line, words, substitutions = line, [], []
        while position < size and text[position] not in "\n;":
            if text[position] in " \t":
                position += 1
                continue
            if text[position:position + 2] == "\\\n":
                position += 2
                line += 1
                continue
            word, position, line = tcl_word(text, position, line, substitutions)
            words.append(word)
        if words:
            commands.append((start_line, words, substitutions))
    return commands


def tcl_word(text, position, line, substitutions):
    start, size = position, len(text)
    if text[position] == "{":
        depth = 0
        while position < size:
            character = text[position]
            if character == "\\":
                position += 2
                continue
            line += character == "\n"
            depth += {"{": 1, "}": -1}.get(character, 0)
            position += 1
            if depth == 0:
                break
        return text[start:position], position, line
    quoted = text[position] == '"'
    position += quoted
    while position < size:
        character = text[position]
        if character == "\\" and not quoted and text[position + 1:position + 2] == "\n":
            break
        if character == "\\":
            line += text[position + 1:position + 2] == "\n"
            position += 2
            continue
        if quoted and character == '"':
            position += 1
            break
        if not quoted and character in " \t\n;":
            break
        if character == "$":
            name = re.match(r"\$(\{[^}]*\}|[\w:]+(\([^)]*\))?)", text[position:])
            substitutions.append("$" + (name.group(1) if name else ""))
        elif character == "[":
            depth, inner = 1, position + 1
            while inner < size and depth:
                if text[inner] == "\\":
                    inner += 2
                    continue
                line += text[inner] == "\n"
                depth += {"[": 1, "]": -1}.get(text[inner], 0)
                inner += 1
            nested = tcl_commands(text[position + 1:inner - 1])
            for _, words, inner_substitutions in nested:
                substitutions.append("[" + (words[0] if words else ""))
                substitutions.extend(inner_substitutions)
            position = inner
            continue
        elif character == "\n":
            line += 1
        position += 1
    return text[start:position], position, line


# commands and object queries that a plain SDC may hold
SDC_COMMAND = re.compile(r"^(set_\w+|create_\w+|current_design|group_path)$")
SDC_QUERY = re.compile(r"^\[(get_\w+|all_\w+|list|current_design)$")
CONTROL = {"if", "else", "elseif", "for", "foreach", "while"}
EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"}


def flat_commands(text):
    for line, words, substitutions in tcl_commands(text):
        if words and words[0] in CONTROL:
            for word in words[1:]:
                if word.startswith("{") and word.endswith("}"):
                    yield from flat_commands(word[1:-1])
        else:
            yield line, words, substitutions


def first_query(word):
    found = [name for name in re.findall(r"\[(\w+)", word) if name.startswith(("get_", "all_"))]
    return {"all_inputs": "get_ports", "all_outputs": "get_ports", "all_clocks": "get_clocks"}.get(found[0], found[0]) \
        if found else None


# what a command must keep in the hand-off: case values by port, derates by side and object, exceptions by kind,
# endpoints and bound
def survival_key(words):
    name = words[0]
    if name == "set_case_analysis" and len(words) == 3:
        port = re.search(r"get_ports\s+\{?([^\]\}\s]+)", words[2])
        return name, words[1], port.group(1) if port else words[2]
    if name == "set_timing_derate":
        side = next((word for word in words if word in ("-early", "-late")), "")
        return name, side, first_query(words[-1]) if words[-1].startswith("[") else None
    if name in EXCEPTIONS:
        flags = tuple(sorted(word for word in words if word in ("-setup", "-hold", "-ignore_clock_latency")))
        ends = tuple(first_query(words[index + 1]) if index + 1 < len(words) else None
                     for index, word in enumerate(words) if word in ("-from", "-to", "-through"))
        return (name, *flags, *ends)
    return (name,)


def sdc_check(arguments):
    name = arguments.sdc
    failures = []
    if not os.path.isfile(name):
        sys.exit(f"FAIL handoff sdc: {name} does not exist")
    with open(name) as stream:
        commands = tcl_commands(stream.read())

    # plain SDC only: no source, no Tcl of the flow's, every object by its name
    for line, words, substitutions in commands:
        if words[0] == "source":
            failures.append(f"line {line} sources {' '.join(words[1:])}")
        elif not SDC_COMMAND.match(words[0]):
            failures.append(f"line {line}: {words[0]} is not an SDC command")
        for substitution in substitutions:
            if substitution.startswith("$"):
                failures.append(f"line {line}: Tcl variable {substitution}")
            elif not SDC_QUERY.match(substitution):
                failures.append(f"line {line}: {substitution[1:]} is not an object query")

    # every kind of constraint of the flow's files for the mode is still there, and every port budget that the flow
    # counts from the mean arrival names its reference pin
    wanted, mean_arrival = set(), False
    sources = arguments.sources.split()
    for path in sources:
        with open(path) as stream:
            for line, words, substitutions in flat_commands(stream.read()):
                mean_arrival |= "[at_mean_arrival" in substitutions
                if SDC_COMMAND.match(words[0]):
                    wanted.add(survival_key(words))
    kept = {survival_key(words) for line, words, substitutions in commands if words}
    failures += [f"no {' '.join(str(part) for part in key if part)} of {' + '.join(sources)}"
                 for key in sorted(wanted - kept, key=str)]
    budgets = [words for line, words, substitutions in commands
               if words[0] in ("set_input_delay", "set_output_delay") and "-clock" in words]
    unreferenced = [words for words in budgets if "-reference_pin" not in words]
    if mean_arrival and (unreferenced or not budgets):
        failures.append(f"{len(unreferenced)} of {len(budgets)} port budgets without a reference pin")

    if failures:
        for failure in failures[:20]:
            print(f"FAIL handoff sdc: {name}: {failure}")
        if len(failures) > 20:
            print(f"FAIL handoff sdc: {name}: {len(failures) - 20} more")
        print(f"FAIL handoff sdc: {name} not read in the timer")
        sys.exit(1)

    # a fresh timer session with the hand-off's netlist, parasitics and Liberty
    environment = dict(os.environ, LEVEL=arguments.level, HANDOFF_FOLDER=arguments.folder, HANDOFF_CHECK_SDC=name)
    with open(arguments.log, "w") as log:
        try:
            status = subprocess.run([*shlex.split(arguments.timer), "flow/handoff_check.tcl"], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
        except OSError as error:
            log.write(f"Error: {error}\n")
            status = -1
    with open(arguments.log, errors="replace") as stream:
        lines = stream.read().splitlines()
    if status != 0:
        failures.append(f"the timer exited with status {status}, see {arguments.log}")
    markers = [index for index, text in enumerate(lines) if text.startswith(("begin sdc", "end sdc", "end check"))]
    if [lines[index].split()[0] + lines[index].split()[1] for index in markers] != ["beginsdc", "endsdc", "endcheck"]:
        failures.append(f"the timer did not finish the check, see {arguments.log}")
    else:
        begin, end = markers[0], markers[1]
        failures += [text for text in lines[begin:end] if re.match(r"(Warning|Error)", text)]
    failures += [text for text in lines if text.startswith("Error") and text not in failures]
    references = [text for text in lines if text.startswith("reference pin ")]
    failures += [text for text in references if not text.endswith(": register clock pin")]
    if mean_arrival and not references:
        failures.append("no reference pin read")

    if failures:
        for failure in failures[:20]:
            print(f"FAIL handoff sdc: {name}: {failure}")
        sys.exit(1)
    pins = ", ".join(text[len("reference pin "):-len(": register clock pin")] for text in references)
    print(f"PASS handoff sdc: {name}: {len(commands)} commands read by the timer without a warning, "
          f"{len(wanted)} kinds of constraint kept" + (f", port budgets from {pins}" if pins else ""))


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

command = commands.add_parser("constraints", help="a mode's SDC files, as a sign-off configuration lists them")
command.add_argument("--config", required=True)
command.add_argument("--mode", required=True)
command.set_defaults(run=constraints)

command = commands.add_parser("sdc-check", help="a hand-off SDC, plain and read alone with the hand-off's views")
command.add_argument("--sdc", required=True)
command.add_argument("--level", required=True)
command.add_argument("--folder", required=True)
command.add_argument("--sources", required=True)
command.add_argument("--timer", required=True)
command.add_argument("--log", required=True)
command.set_defaults(run=sdc_check)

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
