#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

VERDICT = re.compile(r"\b(PASS|FAIL) (.*)$")
VERDICTS = 2                                    # outputs after reset, SPI read after reset
LANES = {"patina": "bf_lane", "patina_x4": "bf_lane_x4"}
PACKAGES = {"patina": "patina_pkg.sv", "patina_x4": "patina_x4_pkg.sv"}
TIMEOUT = 600


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the chip's final netlist")
    parser.add_argument("--build", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", choices=sorted(LANES), default="patina")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    netlists = [os.path.join(args.build, level, "final.v") for level in (LANES[args.top], args.top)]
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xprop_tb.sv")
    log = os.path.join(args.work, f"xprop_{args.top}.log")
    missing = [name for name in netlists + args.models if not os.path.isfile(name)]
    if missing or "SIMULATE_GATE" not in os.environ:
        print(f"FAIL xprop-sim: missing {' '.join(missing) or 'SIMULATE_GATE'}")
        return 1

    # PRODUCT ID
    # The register reads the value of the product's package.
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", PACKAGES[args.top])
    try:
        with open(package) as source:
            found = re.search(r"CHIP_ID\s*=\s*16'h([0-9a-fA-F]{4})\s*;", source.read())
    except OSError as error:
        print(f"FAIL xprop-sim: {error}")
        return 1
    if not found:
        print(f"FAIL xprop-sim: no CHIP_ID in {package}")
        return 1

    # SIMULATION
    command = shlex.split(os.environ["SIMULATE_GATE"]) + ["patina_xprop_tb", f"-DXPROP_ID=16'h{found.group(1)}"]
    if args.top != "patina":
        command.append(f"-DXPROP_TOP={args.top}")
    command += args.models + netlists + [testbench]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        print(f"FAIL xprop-sim: no end after {TIMEOUT} s, see {log}")
        return 1
    except OSError as error:
        print(f"FAIL xprop-sim: {error}")
        return 1

    # VERDICTS
    verdicts = []
    with open(log) as output:
        for line in output:
            verdict = VERDICT.search(line)
            if verdict:
                verdicts.append((verdict.group(1), verdict.group(2).strip()))
            elif line.startswith(("before reset", "reset ", "ID ")) or " ns: " in line:
                print(line.rstrip())
    failures = 0
    for verdict, detail in verdicts:
        print(f"{verdict} {detail}")
        failures += verdict != "PASS"
    if len(verdicts) != VERDICTS:
        print(f"FAIL {len(verdicts)} of {VERDICTS} results in {log}")
        failures += 1
    if result.returncode != 0 and failures == 0:
        print(f"FAIL the simulation ended with {result.returncode}, see {log}")
        failures += 1
    print(f"{'PASS' if failures == 0 else 'FAIL'} xprop-sim: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
