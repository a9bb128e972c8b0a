#!/usr/bin/env python3
# ==================================================================
# register_shares.py : cycles in which each RTL register changes
# ==================================================================

import argparse
import re
import sys
from collections import defaultdict

FLOP_TYPE = re.compile(r"\$_[A-Za-z0-9_]*$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF)")


class ShareError(Exception):
    pass


# ------------------------------------------------------------------
# Register banks of the netlist
# ------------------------------------------------------------------

def bank_name(instance):
    return BIT_INDEX.sub("", FLOP_TYPE.sub("", instance))


def read_banks(path):
    banks = defaultdict(int)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            raise ShareError(f"{path}: header starts {header[:2]}, not instance and cell")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ShareError(f"{path} line {number}: {len(fields)} fields, not {len(header)}")
            if SEQUENTIAL.match(fields[1]):
                banks[bank_name(fields[0])] += 1
    if not banks:
        raise ShareError(f"{path} lists no flops")
    return banks


# ------------------------------------------------------------------
# VCD header
# ------------------------------------------------------------------

# A bank is the variable of its own name in its scope, or the elements
# of an unpacked array, which the dump lists one variable an element.
def read_header(handle, scope, clock, banks):
    scopes = []
    codes = defaultdict(set)
    widths = defaultdict(int)
    clock_code = None
    wanted = {}
    for bank in banks:
        path, _, name = bank.rpartition(".")
        wanted[(scope + "." + path if path else scope, name)] = bank

    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, reference = int(words[2]), words[3], words[4]
            where = ".".join(scopes)
            if where + "." + reference == clock:
                clock_code = code
            bank = wanted.get((where, reference)) or wanted.get((where, BIT_INDEX.sub("", reference)))
            if bank is not None:
                codes[code].add(bank)
                widths[bank] += width
        elif words[0] == "$enddefinitions":
            break
    else:
        raise ShareError("the dump ends inside its header")

    if clock_code is None:
        raise ShareError(f"the dump has no variable {clock}")
    missing = sorted(set(banks) - set(widths))
    if missing:
        raise ShareError(f"{len(missing)} registers of the netlist are not in the dump under {scope}, "
                         f"first {missing[0]}")
    return clock_code, codes, widths


# ------------------------------------------------------------------
# VCD changes
# ------------------------------------------------------------------

# Changes are taken a time step at a time, because a register written
# on an edge may be listed before the clock within that step. A change
# belongs to the cycle of the last rising edge at or before it. Only a
# bit that goes between 0 and 1 counts, since a load out of an unknown
# value, or a bit that stays unknown, is nothing that a netlist run
# from known values would see.
def extended(value, width):
    fill = value[0] if value[0] in "xz" else "0"
    return value.rjust(width, fill)


def known_change(before, after):
    if before is None or before == after:
        return False
    width = max(len(before), len(after))
    return any(old != new and old in "01" and new in "01"
               for old, new in zip(extended(before, width), extended(after, width)))


def count_cycles(handle, clock_code, codes):
    last = {}
    changed_in = {}
    changed = defaultdict(int)
    cycle = 0
    step = []

    def close_step():
        nonlocal cycle
        if any(code == clock_code and value == "1" and last.get(code) != "1" for code, value in step):
            cycle += 1
        for code, value in step:
            before = last.get(code)
            if cycle > 0 and code in codes and known_change(before, value):
                for bank in codes[code]:
                    if changed_in.get(bank) != cycle:
                        changed_in[bank] = cycle
                        changed[bank] += 1
            last[code] = value
        step.clear()

    for line in handle:
        if not line or line[0] in "$\n":
            continue
        head = line[0]
        if head == "#":
            close_step()
        elif head in "01xzXZ":
            step.append((line[1:].strip(), head.lower()))
        elif head in "bBrR":
            value, _, code = line[1:].strip().partition(" ")
            if not code:
                raise ShareError(f"unreadable change {line.strip()}")
            step.append((code, value.lower()))
        else:
            raise ShareError(f"unreadable line {line.strip()}")
    close_step()
    if cycle == 0:
        raise ShareError("the clock never rises in the dump")
    return cycle, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--instances", required=True, help="instance power table, for the flop names")
    parser.add_argument("--scope", default="enc_tb.dut", help="the design's instance in the dump")
    parser.add_argument("--clock", default="enc_tb.dut.core_clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        banks = read_banks(args.instances)
        with open(args.vcd) as handle:
            clock_code, codes, widths = read_header(handle, args.scope, args.clock, banks)
            cycles, changed = count_cycles(handle, clock_code, codes)
    except (ShareError, OSError, ValueError, IndexError) as error:
        sys.exit(f"register_shares: {error}")

    with open(args.out, "w") as handle:
        handle.write("bank\tflops\tbits\tcycles_changed\tcycles\tshare\n")
        for bank in sorted(banks):
            handle.write(f"{bank}\t{banks[bank]}\t{widths[bank]}\t{changed[bank]}\t{cycles}\t"
                         f"{changed[bank] / cycles:.5f}\n")
    print(f"register_shares: {len(banks)} registers over {cycles} cycles of {args.clock}")


if __name__ == "__main__":
    main()
