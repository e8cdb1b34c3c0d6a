#!/usr/bin/env python3
"""Count the hold cells behind each output pin of each slice placement in a routed top.

A hold cell is an instance named hold_pad_* (the clock tree stage's delay cell) or hold<N> (the repair's
hold buffers). The count follows each slice output's net through hold cells only, to every load.
Usage: hold_cells_per_pin.py --def build/top/final.def --lef build/slice/views/mel_slice.lef
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

HOLD = re.compile(r"^(hold_pad_.*|hold[0-9]+)$")


def slice_outputs(lef_path, macro):
    outputs = set()
    in_macro = False
    pin = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == macro
        elif in_macro and words[0] == "PIN":
            pin = words[1]
        elif in_macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            outputs.add(pin)
        elif in_macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(def_path):
    masters = {}
    nets = {}
    section = None
    text = open(def_path).read()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        while words and words[0] == "END":
            section = None
            words = words[2:]
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            continue
        if not words:
            continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            masters[unescape(words[1])] = words[2]
        elif section == "NETS":
            conns = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            nets[words[1]] = [(unescape(inst), unescape(pin)) for inst, pin in conns]
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the slice's LEF abstract")
    parser.add_argument("--macro", default="mel_slice")
    args = parser.parse_args()

    outputs = slice_outputs(args.lef, args.macro)
    masters, nets = read_def(args.def_path)
    if not outputs or not nets:
        sys.exit(f"hold cells per pin: no slice outputs or no nets read from {args.def_path}")
    pin_net = {}
    loads = defaultdict(list)
    for net, conns in nets.items():
        for inst, pin in conns:
            pin_net[(inst, pin)] = net
            loads[net].append((inst, pin))
    hold_output = {}
    for net, conns in nets.items():
        for inst, pin in conns:
            if HOLD.match(inst) and pin == "Y":
                hold_output[inst] = net

    def behind(net, seen):
        count = 0
        for inst, pin in loads[net]:
            if inst in seen or not HOLD.match(inst) or pin != "A":
                continue
            seen.add(inst)
            count += 1
            if inst in hold_output:
                count += behind(hold_output[inst], seen)
        return count

    histogram = Counter()
    slices = [inst for inst, master in masters.items() if master == args.macro]
    for inst in slices:
        for pin in outputs:
            net = pin_net.get((inst, pin))
            if net is not None:
                histogram[behind(net, set())] += 1
    if not slices or not histogram:
        sys.exit("hold cells per pin: no connected slice output found")
    print(f"hold cells per pin: {len(slices)} slices, {sum(histogram.values())} connected outputs")
    for count in sorted(histogram):
        print(f"hold cells per pin: {count} cells behind {histogram[count]} outputs")


if __name__ == "__main__":
    main()
