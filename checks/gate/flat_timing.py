#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import subprocess
import sys

SLACK = re.compile(r"^worst slack (max|min) (\S+)$")
MISSING = re.compile(r"^loaded nets without parasitics (\d+)$")
LANES = re.compile(r"^lanes (\d+)$")
SENSOR = re.compile(r"^sensor (setup|hold) (\S+)$")
TIMEOUT = 900


def run_session(mode, corner, args):
    log = os.path.join(args.work, f"flat_{mode}_{corner}.log")
    environment = dict(os.environ, GATE_BUILD=args.build, GATE_REPORTS=args.work, GATE_CONSTRAINTS=args.constraints,
                       GATE_SPEF_TOP=args.signoff_top or "", GATE_SPEF_LANE=args.signoff_lane or "", GATE_TOP=args.top,
                       GATE_LANE=args.lane, MODE=mode, CORNER=corner)
    command = shlex.split(os.environ["LAYOUT"]) + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")]
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=TIMEOUT)
    slack = {}
    sensor = {}
    missing = None
    lanes = None
    error = ""
    with open(log) as output:
        for line in output:
            line = line.strip()
            if line.startswith("Error"):
                error = line
            elif SLACK.match(line):
                kind, value = SLACK.match(line).groups()
                slack[kind] = float(value)
            elif MISSING.match(line):
                missing = int(MISSING.match(line).group(1))
            elif LANES.match(line):
                lanes = int(LANES.match(line).group(1))
            elif SENSOR.match(line):
                kind, value = SENSOR.match(line).groups()
                sensor[kind] = value
    if result.returncode != 0:
        return {}, [f"the session ended with {result.returncode} ({error or 'no message'})"], log
    problems = []
    if not lanes:
        problems.append("no lane instance found")
    elif args.lanes is not None and lanes != args.lanes:
        problems.append(f"{lanes} lane instances found, {args.lanes} expected")
    if missing is None or missing > 0:
        problems.append(f"{missing if missing is not None else 'unknown count of'} loaded nets without parasitics")
    if set(slack) != {"max", "min"}:
        problems.append("no worst slack reported")
    elif not all(math.isfinite(value) for value in slack.values()):
        problems.append("no constrained path")
    if set(sensor) != {"setup", "hold"}:
        problems.append("no sensor interface slack reported")
    else:
        print(f"NOTE  {mode} {corner} sensor interface: setup {sensor['setup']} ns, hold {sensor['hold']} ns")
    return slack, problems, log


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the chip with each lane's netlist and parasitics")
    parser.add_argument("--build", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--signoff-top", help="the top's sign-off folder, whose parasitics are read")
    parser.add_argument("--signoff-lane", help="the lane's sign-off folder, whose parasitics are read")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--top", default="patina", help="the chip's level, whose constraints are read by mode")
    parser.add_argument("--lane", default="bf_lane", help="the lane's level")
    parser.add_argument("--lanes", type=int, help="lane instances expected in the chip")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    args.build = os.path.abspath(args.build)
    args.work = os.path.abspath(args.work)
    args.constraints = os.path.abspath(args.constraints)

    failures = 0
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                slack, problems, log = run_session(mode, corner, args)
            except (KeyError, OSError, ValueError, subprocess.TimeoutExpired) as error:
                slack, problems, log = {}, [f"{type(error).__name__}: {error}"], ""
            for kind, check in (("max", "setup"), ("min", "hold")):
                if kind in slack:
                    verdict = "PASS" if slack[kind] >= 0 else "FAIL"
                    print(f"{verdict} {mode} {corner} {check} worst slack {slack[kind]:.3f} ns")
                    failures += verdict != "PASS"
            for problem in problems:
                print(f"FAIL {mode} {corner}: {problem} {log}")
                failures += 1
            rows.append((mode, corner, slack.get("max"), slack.get("min")))

    # SUMMARY
    print(f"{'mode':<7}{'corner':<8}{'setup ns':>10}{'hold ns':>10}")
    for mode, corner, setup, hold in rows:
        print(f"{mode:<7}{corner:<8}{'-' if setup is None else f'{setup:.3f}':>10}{'-' if hold is None else f'{hold:.3f}':>10}")
    print(f"{'PASS' if failures == 0 else 'FAIL'} flat-timing: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
