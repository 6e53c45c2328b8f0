#!/usr/bin/env python3
"""Case checks on damaged logs"""

import argparse
import subprocess
import sys
from pathlib import Path

FAIL, UNJUDGED = 1, 2


def damages(lines, uses_table):
    """Damaged copies of a log, each as a name and its lines."""
    def first(prefix):
        for index, line in enumerate(lines):
            if line.startswith(prefix):
                return index
        return None

    reads = [index for index, line in enumerate(lines) if line.startswith("PROBE read ")]
    returns = [index for index, line in enumerate(lines) if line.startswith("PROBE return ")]
    verdict = first("BENCH ")
    copies = []
    if verdict is not None:
        copies.append(("cut before the bench verdict, as a time-out leaves it", lines[:verdict]))
    if reads:
        middle = reads[len(reads) // 2]
        copies.append(("one read record lost", lines[:middle] + lines[middle + 1:]))
        copies.append(("one read record twice", lines[:middle + 1] + lines[middle:]))
        copies.append(("one read record garbled", lines[:middle] + ["PROBE read cycle"] + lines[middle + 1:]))
    if returns:
        middle = returns[len(returns) // 2]
        copies.append(("one return record lost", lines[:middle] + lines[middle + 1:]))
    table = first("DOT 0: command ")
    if uses_table and table is not None:
        copies.append(("one DOT table line cut", lines[:table] + [lines[table][:30]] + lines[table + 1:]))
    return copies


def shifted(lines):
    """The log with every read one cycle late, which the calibration must catch."""
    return ["PROBE read %d" % (int(line.split()[2]) + 1) if line.startswith("PROBE read ") else line for line in lines]


def judge(checker, check, case, log, calibration, what, failing=False):
    """Run a check on a damaged input, which must stop it unjudged, or fail it where FAILING is set."""
    command = [sys.executable, checker, check, "--case", case, "--log", log, "--calibration", calibration,
               "--label", "damaged"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "(no output)"
    if failing and result.returncode == FAIL and " FAIL, " in last:
        print("check-cases: %s, %s: failed: %s" % (check, what, last.split(" FAIL, ", 1)[-1]))
        return True
    if not failing and result.returncode == UNJUDGED and "CANNOT JUDGE" in last:
        print("check-cases: %s, %s: stopped unjudged: %s" % (check, what, last.split("CANNOT JUDGE ", 1)[-1]))
        return True
    print("check-cases: FAIL %s, %s: exit %d: %s" % (check, what, result.returncode, last))
    return False


def main():
    parser = argparse.ArgumentParser(description="Run each case check on damaged copies of its log.")
    parser.add_argument("--log-dir", required=True, type=Path)
    parser.add_argument("--case-dir", default="tests/cases")
    parser.add_argument("--calibration", required=True, help="case whose run calibrates the probe")
    parser.add_argument("--checker", default=str(Path(__file__).resolve().parent / "check_case_runs.py"))
    parser.add_argument("checks", nargs="+", help="CASE:CHECK")
    arguments = parser.parse_args()
    out_dir = arguments.log_dir / "damaged"
    out_dir.mkdir(parents=True, exist_ok=True)
    calibration = str(arguments.log_dir / ("%s.log" % arguments.calibration))

    good = True
    count = 0
    for entry in arguments.checks:
        name, check = entry.split(":", 1)
        case = "%s/%s" % (arguments.case_dir, name)
        log = arguments.log_dir / ("%s.log" % name)
        if not log.is_file():
            print("check-cases: FAIL no log of %s at %s to damage" % (name, log))
            good = False
            continue
        lines = log.read_text(errors="replace").splitlines()
        uses_table = any(line.startswith("DOT 0: command ") for line in lines)

        # Run on a missing log, and for the latency check on a missing calibration log
        missing = str(out_dir / ("%s.missing.log" % name))
        good &= judge(arguments.checker, check, case, missing, calibration, "log missing")
        count += 1
        if check == "latency":
            good &= judge(arguments.checker, check, case, str(log), missing, "calibration log missing")
            late = out_dir / ("%s.late.log" % arguments.calibration)
            late.write_text("\n".join(shifted(Path(calibration).read_text(errors="replace").splitlines())) + "\n")
            good &= judge(arguments.checker, check, case, str(log), str(late), "calibration log with late reads")
            count += 2
        if check == "calibration":
            late = out_dir / ("%s.late.log" % name)
            late.write_text("\n".join(shifted(lines)) + "\n")
            good &= judge(arguments.checker, check, case, str(late), str(late), "every read one cycle late", True)
            count += 1

        # Run on each damaged copy
        for number, (what, damaged) in enumerate(damages(lines, uses_table)):
            path = out_dir / ("%s.%s.%d.log" % (name, check, number))
            path.write_text("\n".join(damaged) + "\n")
            good &= judge(arguments.checker, check, case, str(path),
                          str(path) if check == "calibration" else calibration, what)
            count += 1

    if not good:
        print("check-cases: FAIL a check passed a damaged log or failed it for the wrong reason")
        return 1
    print("check-cases: every check stopped on all %d damaged inputs" % count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
