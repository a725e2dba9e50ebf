#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

CHAIN = re.compile(r"chain (\d+) head (\S+) tail (\S+) registers (\d+)$")
REGISTER = re.compile(r"register \S+$")
SEGMENT = re.compile(r"segment (\S+) (\S+) (\S+) (\d+)$")
VERDICT = re.compile(r"\b(PASS|FAIL) chain (\d+) (.*)$")

# CHAIN ENDS
# The port bit that each head and tail name of the chain file stands for
CHIP_HEAD = re.compile(r"u_pad_in_data_(\d+)/p2c$")
CHIP_TAIL = re.compile(r"u_pad_out_data_(\d+)/c2p$")
LANE_HEAD = re.compile(r"scan_in\[(\d+)\]$")
LANE_TAIL = re.compile(r"scan_out\[(\d+)\]$")
HEAD = {"patina": CHIP_HEAD, "bf_lane": LANE_HEAD, "patina_x4": CHIP_HEAD, "bf_lane_x4": LANE_HEAD}
TAIL = {"patina": CHIP_TAIL, "bf_lane": LANE_TAIL, "patina_x4": CHIP_TAIL, "bf_lane_x4": LANE_TAIL}
PORTS = {"patina": ("in_data", "out_data"), "bf_lane": ("scan_in", "scan_out"),
         "patina_x4": ("in_data", "out_data"), "bf_lane_x4": ("scan_in", "scan_out")}
NETLISTS = {"patina": ["bf_lane", "patina"], "bf_lane": ["bf_lane"],
            "patina_x4": ["bf_lane_x4", "patina_x4"], "bf_lane_x4": ["bf_lane_x4"],
            "patina_fix": ["bf_lane", "patina_fix"], "patina_x4_fix": ["bf_lane_x4", "patina_x4_fix"]}
# A metal fix of a top has the top's ports and bench
BASE = {"patina_fix": "patina", "patina_x4_fix": "patina_x4"}
TIMEOUT = 600


def read_chains(level, path):
    chains = []
    counted = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            chain = CHAIN.match(line)
            segment = SEGMENT.match(line)
            if chain:
                head = HEAD[BASE.get(level, level)].match(chain.group(2))
                tail = TAIL[BASE.get(level, level)].match(chain.group(3))
                if not head or not tail:
                    raise ValueError(f"{path}:{number}: chain ends not on the scan ports: {line}")
                index = int(chain.group(1))
                chains.append((index, int(head.group(1)), int(tail.group(1)), int(chain.group(4))))
                counted[index] = 0
            elif REGISTER.match(line) and chains:
                counted[chains[-1][0]] += 1
            elif segment and chains:
                counted[chains[-1][0]] += int(segment.group(4))
            elif line:
                raise ValueError(f"{path}:{number}: line not understood: {line}")
    if not chains:
        raise ValueError(f"{path}: no chains")
    for index, head, tail, length in chains:
        if counted[index] != length:
            raise ValueError(f"{path}: chain {index} lists {counted[index]} registers but gives {length}")
    return chains


def simulate(level, chains, build, models, work, seed):
    command = shlex.split(os.environ["SIMULATE_GATE"]) + [f"{BASE.get(level, level)}_scan_tb"]
    command += models + [os.path.join(build, name, "final.v") for name in NETLISTS[level]]
    command += [os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_tb.sv")]
    command += [f"+chains={len(chains)}", f"+seed={seed}"]
    command += [f"+chain{position}={head},{tail},{length}" for position, (_, head, tail, length) in enumerate(chains)]
    log = os.path.join(work, f"scan_{level}.log")
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    verdicts = {}
    with open(log) as output:
        for line in output:
            verdict = VERDICT.search(line)
            if verdict:
                verdicts[int(verdict.group(2))] = (verdict.group(1), verdict.group(3).strip())
    return result.returncode, verdicts, log


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the final netlists")
    parser.add_argument("--build", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--levels", nargs="+", choices=sorted(NETLISTS), required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failures = 0
    for level in args.levels:
        try:
            chains = read_chains(level, os.path.join(args.build, level, "scan_chains.txt"))
            for name in [os.path.join(args.build, other, "final.v") for other in NETLISTS[level]] + args.models:
                if not os.path.isfile(name):
                    raise ValueError(f"{name}: missing")
            returncode, verdicts, log = simulate(level, chains, args.build, args.models, args.work, args.seed)
        except (KeyError, OSError, ValueError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {level}: {error}")
            failures += 1
            continue

        head_port, tail_port = PORTS[BASE.get(level, level)]
        for position, (index, head, tail, length) in enumerate(chains):
            name = f"{level} chain {index} {head_port}[{head}] -> {tail_port}[{tail}]"
            verdict, detail = verdicts.get(position, ("FAIL", f"no result in {log}"))
            print(f"{verdict} {name}: {detail}")
            failures += verdict != "PASS"
        if returncode != 0 and all(verdict == "PASS" for verdict, _ in verdicts.values()):
            print(f"FAIL {level}: the simulation ended with {returncode}, see {log}")
            failures += 1

    print(f"{'PASS' if failures == 0 else 'FAIL'} scan-sim: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
