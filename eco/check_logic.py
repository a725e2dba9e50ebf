#!/usr/bin/env python3
import argparse
import itertools
import re
import sys

FUNCTIONS = {
    "inv": lambda p: 1 - p["A"],
    "nand2": lambda p: 1 - (p["A"] & p["B"]),
    "nor2": lambda p: 1 - (p["A"] | p["B"]),
    "xor2": lambda p: p["A"] ^ p["B"],
    "a21oi": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B1"]),
    "o21ai": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B1"]),
    "mux2": lambda p: p["A1"] if p["S"] else p["A0"],
}
OUTPUTS = {"Y", "X", "Q"}


def table(text, name):
    match = re.search(r"^set %s \{\n(.*?)^\}" % name, text, re.S | re.M)
    if not match:
        sys.exit(f"check_logic: no table {name}")
    rows = []
    for line in match.group(1).strip().split("\n"):
        match = re.match(r"^\s*(\S+)\s+\{(.*)\}\s*$", line)
        if not match:
            sys.exit(f"check_logic: unparsed line in {name}: {line}")
        fields = match.group(2).split()
        rows.append((match.group(1), dict(zip(fields[0::2], fields[1::2]))))
    return rows


def reference(v):
    write = v["valid"] & v["write"]
    address = sum(v[f"addr{bit}"] << bit for bit in range(7))
    clear = write & (address == 3) & v["wdata5"]
    restart = v["refill_busy"] & v["locked"] & (1 - v["locked_last"])
    return {
        "flag_next": (v["flag"] & (1 - clear)) | restart,
        "enable_next": v["wdata5"] if write and address == 4 else v["enable"],
        "locked": v["locked"],
        "irq_new": v["irq_old"] | (v["flag"] & v["enable"]),
        "rdata5_new": v["rdata5_old"] | ((address == 3) & v["flag"]) | ((address == 4) & v["enable"]),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("script", help="the wiring script, whose taps, gates and registers are read")
    args = parser.parse_args()
    with open(args.script) as handle:
        text = handle.read()
    taps = [signal for signal, _ in table(text, "taps")]
    gates = table(text, "gates")
    registers = table(text, "registers")
    state = [pins["Q"] for _, pins in registers]
    inputs = taps + state

    # Gates are evaluated in an order that their inputs allow, so the table may list them in any order.
    failures = 0
    for values in itertools.product((0, 1), repeat=len(inputs)):
        v = dict(zip(inputs, values))
        pending = list(gates)
        while pending:
            progress = False
            for gate in list(pending):
                kind, pins = gate
                if all(signal in v for pin, signal in pins.items() if pin not in OUTPUTS):
                    output = [signal for pin, signal in pins.items() if pin in OUTPUTS][0]
                    v[output] = FUNCTIONS[kind]({pin: v[signal] for pin, signal in pins.items() if pin not in OUTPUTS})
                    pending.remove(gate)
                    progress = True
            if not progress:
                sys.exit(f"check_logic: gates with undriven inputs: {pending}")
        expected = reference(v)
        got = {
            "flag_next": v[dict(registers)["flag"]["D"]],
            "enable_next": v[dict(registers)["enable"]["D"]],
            "locked": v[dict(registers)["locked_last"]["D"]],
            "irq_new": v["irq_new"],
            "rdata5_new": v["rdata5_new"],
        }
        if got != expected:
            failures += 1
            if failures <= 5:
                print(f"MISMATCH inputs {dict(zip(inputs, values))}: got {got}, expected {expected}")
    combinations = 2 ** len(inputs)
    if failures:
        print(f"FAIL  {failures} of {combinations} input combinations differ from the patched register file")
        sys.exit(1)
    print(f"PASS  the fix's gates equal the patched register file at all {combinations} input combinations")


if __name__ == "__main__":
    main()
