#!/usr/bin/env python3
# Copies and cases for the range bench

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE_LINE = re.compile(r"localparam int NEIGHBORS = [0-9]+;")


def say(neighbors, text):
    print(f"range: NEIGHBORS {neighbors}: {text}", flush=True)


def fail(neighbors, text):
    say(neighbors, f"FAIL, {text}")
    sys.exit(1)


def copy_rtl(neighbors, out):
    target = out / "rtl"
    shutil.copytree(REPOSITORY / "rtl", target)

    # set the package value
    package = target / "irc_pkg.sv"
    text, count = PACKAGE_LINE.subn(f"localparam int NEIGHBORS = {neighbors};", package.read_text())
    if count != 1 or f"localparam int NEIGHBORS = {neighbors};" not in text:
        fail(neighbors, f"the package value could not be set in {package}")
    package.write_text(text)
    say(neighbors, "rtl/ copied, package value set")


def copy_testbench(neighbors, out, patches):
    shutil.copytree(REPOSITORY / "tb", out / "tb")
    log = out / "patch.log"
    for patch in patches:
        with open(patch) as source, open(log, "a") as record:
            status = subprocess.run(["patch", "-p1", "-d", str(out), "--forward", "--batch", "--fuzz=0",
                                     "--no-backup-if-mismatch", "-r", "-"],
                                    stdin=source, stdout=record, stderr=subprocess.STDOUT).returncode
        if status != 0:
            print(log.read_text(), end="")
            fail(neighbors, f"{patch} does not apply to the copy of tb/")
        say(neighbors, f"applied {patch.name}")
    say(neighbors, f"tb/ copied, {len(patches)} patch files applied")


def generate_cases(neighbors, cases_neighbors, out):
    cases = out / "cases"
    log = out / "cases.log"
    runs = [["model/gen_cases.py", "--neighbors", str(cases_neighbors), "--out", str(cases)],
            ["model/gen_reset_cases.py", "--neighbors", str(cases_neighbors), "--out", str(cases / "resets")]]
    say(neighbors, f"generating the cases at NEIGHBORS {cases_neighbors}")
    for command in runs:
        with open(log, "a") as record:
            status = subprocess.run([sys.executable, *command], cwd=REPOSITORY, stdout=record,
                                    stderr=subprocess.STDOUT).returncode
        if status != 0:
            print("".join(log.read_text().splitlines(keepends=True)[-12:]), end="")
            fail(neighbors, f"{command[0]} exited with {status}, see {log}")
    say(neighbors, "cases written")


def main():
    parser = argparse.ArgumentParser(description="Copy rtl/ and tb/ at one NEIGHBORS value and generate its cases.")
    parser.add_argument("--neighbors", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--patch", type=Path, action="append", default=[])
    parser.add_argument("--cases-neighbors", type=int,
                        help="generate the cases at this value instead, to check that the bench fails")
    args = parser.parse_args()
    cases_neighbors = args.cases_neighbors or args.neighbors

    # start from an empty folder, so that no earlier verdict is left
    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    copy_rtl(args.neighbors, out)
    copy_testbench(args.neighbors, out, [patch.resolve() for patch in args.patch])
    generate_cases(args.neighbors, cases_neighbors, out)

    later = min(2, args.neighbors // 2)
    lines = [f"neighbors {args.neighbors}", f"later {later}", f"slots {args.neighbors + 2}",
             f"cases_neighbors {cases_neighbors}"]
    (out / "prepared.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
