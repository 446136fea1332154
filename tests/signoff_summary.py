"""The closing summary of make signoff: each level's verdict from its sign-off report, with every item that is not met
and its figure, and the project's checks with their listed misses and failures from their log.

usage: signoff_summary.py FOLDER NAME... --checks LOG

It judges nothing: the verdicts are sign-off's and the checks' own. It exits 1 when a report or the log is missing or
can't be read, or a level's verdict is neither PASS nor OPEN, so that a summary with a gap never reads as complete.
"""

import argparse
import json
import os
import re
import sys


def level_lines(folder, name):
    """The verdict of one level's whole run and its unmet items, or an error."""
    path = os.path.join(folder, name, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return False, ["%-16s no readable report: %s" % (name, error)]
    verdict = report.get("verdict")
    checks = report.get("checks")
    if not isinstance(verdict, str) or not isinstance(checks, dict):
        return False, ["%-16s %s holds no verdict or checks" % (name, path)]
    words = {"PASS": "SIGNOFF PASS, signed off",
             "OPEN": "SIGNOFF OPEN, not signed off: every miss below is on the pending list"}
    lines = ["%-16s %s" % (name, words.get(verdict, "SIGNOFF %s, not signed off" % verdict))]
    for check, body in checks.items():
        status = body.get("status")
        if status in ("pass", "na", "n/a"):
            continue
        lines.append("    %s %s" % (check, status))
        for item in body.get("items", []):
            if item.get("status") not in ("pass", "na", "n/a"):
                lines.append("      %s %s: %s" % (item.get("status"), item.get("name"), item.get("text")))
    return verdict in ("PASS", "OPEN"), lines


def check_lines(path):
    """The project's checks: their listed misses and their failures, from the log of their run."""
    try:
        with open(path) as handle:
            log = handle.read().splitlines()
    except OSError as error:
        return False, ["the project's checks: no log: %s" % error]
    misses = [line for line in log if line.startswith("MISS ")]
    failures = [line for line in log if re.match(r"(FAIL|ERROR)\b", line) or re.match(r"make(\[\d+\])?: \*\*\*", line)]
    lines = ["the project's checks (%s): %d listed misses, %d failure lines" % (path, len(misses), len(failures))]
    lines += ["    " + line for line in misses + failures]
    return True, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("names", nargs="+")
    parser.add_argument("--checks", required=True)
    arguments = parser.parse_args()
    complete = True
    print("sign-off of each level (%s/NAME/report.json):" % arguments.folder)
    for name in arguments.names:
        ok, lines = level_lines(arguments.folder, name)
        complete = complete and ok
        print("\n".join("  " + line for line in lines))
    ok, lines = check_lines(arguments.checks)
    complete = complete and ok
    print("\n".join(lines))
    return 0 if complete else 1


if __name__ == "__main__":
    sys.exit(main())
