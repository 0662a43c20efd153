#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xsim.py  four-state reset simulation of the RTL
# ----------------------------------------------------------------------------
"""Simulate nsp in Icarus from unknown registers through both resets."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
OFFSETS = range(-4, 5)


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def reset_lengths(path):
    """Minimum lengths of rst_n in clk cycles and of reg_rst_n in reg_clk cycles."""
    if not os.path.isfile(path):
        fail(f"no interface datasheet {path}")
    with open(path) as handle:
        text = " ".join(handle.read().split())
    core = re.search(r"``rst_n`` must therefore be low for at least (\d+) ``clk`` cycles", text)
    register = re.search(r"``reg_rst_n`` must therefore be low for at least (\d+) ``reg_clk`` cycles", text)
    if not core or not register:
        fail(f"{path} states no minimum length for rst_n and reg_rst_n")
    return int(core.group(1)), int(register.group(1))


def run(command, log, timeout, what):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        fail(f"{what}: {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{what}: no result after {timeout} s (log {log})")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        shown = [line for line in lines if "constant selects in always_" not in line][-12:]
        fail(f"{what} exited with status {result.returncode} (log {log}):\n  " + "\n  ".join(shown))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", action="append", default=[],
                        help="patch applied to a copy of the sources first (repeatable)")
    parser.add_argument("--work", default="build/verif/reset")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    os.chdir(ROOT)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # ---- Sources -------------------------------------------------------------
    with open("design.json") as handle:
        design = json.load(handle)
    sources = list(design["files"]) + sorted(glob.glob("rtl/model/*.sv"))
    for source in sources:
        if not os.path.isfile(source):
            fail(f"no source {source}")
    core_cycles, reg_cycles = reset_lengths("doc/interface.rst")
    print(f"reset lengths from the interface datasheet: rst_n {core_cycles} clk cycles, "
          f"reg_rst_n {reg_cycles} reg_clk cycles")

    # Patched runs work on a copy, so the checkout stays as it is.
    if arguments.patch:
        copy = os.path.join(work, "sources")
        shutil.rmtree(copy, ignore_errors=True)
        for source in sources:
            os.makedirs(os.path.join(copy, os.path.dirname(source)), exist_ok=True)
            shutil.copy(source, os.path.join(copy, source))
        for patch in arguments.patch:
            if not os.path.isfile(patch):
                fail(f"no patch {patch}")
            with open(patch) as handle:
                result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", copy],
                                        stdin=handle, capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"{patch} does not apply:\n  {result.stdout.strip()}")
            print(f"applied {patch}")
        sources = [os.path.join(copy, source) for source in sources]

    # ---- Build ---------------------------------------------------------------
    version = run(["iverilog", "-V"], os.path.join(work, "iverilog_version.log"), 60, "iverilog -V")
    print(version[0] if version else "iverilog gave no version")
    binary = os.path.join(work, "reset_xsim_tb.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    run(["iverilog", "-g2012", "-s", "reset_xsim_tb", "-o", binary, "tests/reset_xsim_tb.sv"] + sources,
        os.path.join(work, "compile.log"), arguments.timeout, "iverilog")
    if not os.path.isfile(binary):
        fail("iverilog wrote no simulation")

    # ---- Runs ----------------------------------------------------------------
    failed = []
    print("")
    print("offset  samples  unknown  verdict")
    for offset in OFFSETS:
        log = os.path.join(work, f"offset_{offset}.log")
        lines = run(["vvp", "-n", binary, f"+core_cycles={core_cycles}", f"+reg_cycles={reg_cycles}",
                     f"+offset={offset}"], log, arguments.timeout, "vvp")
        counts = [re.match(r"^XSIM (\d+) samples checked, (\d+) unknown, (\d+) transfer errors$", line)
                  for line in lines]
        counts = [match for match in counts if match]
        verdicts = [line for line in lines if line in ("XSIM PASS", "XSIM FAIL")]
        if len(counts) != 1 or len(verdicts) != 1:
            fail(f"offset {offset}: the bench gave no summary (log {log})")
        samples, unknown, errors = (int(value) for value in counts[0].groups())
        verdict = verdicts[0].split()[1]
        print(f"{offset:6d}  {samples:7d}  {unknown:7d}  {verdict}")
        if verdict != "PASS" or samples == 0 or unknown or errors:
            failed.append(offset)
            if len(failed) <= 2:
                for line in [line for line in lines if line.startswith("XSIM FAIL ")][:5]:
                    print(f"    {line[5:]}")

    if failed:
        fail(f"unknown control outputs or failed transfers at offsets {', '.join(map(str, failed))}")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"FAIL {error}")
        print("RESET XSIM FAIL")
        sys.exit(1)
    print("RESET XSIM PASS")
