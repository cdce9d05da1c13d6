#!/usr/bin/env python3
"""Spoiled copies of check inputs"""

import argparse
import re
import shutil
import sys
from pathlib import Path


def replace(text, old, new, what):
    if old not in text:
        sys.exit(f"Could not spoil {what}: text not found")
    return text.replace(old, new)


def copy_rtl(source, target):
    target = Path(target)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    return target


def trim_reset(args):
    # leave one band of active trims without its reset
    target = copy_rtl(args.rtl, args.out)
    path = target / "trim_spec.sv"
    text = path.read_text()
    text = replace(text, "      if (reset)\n        trim_data[BAND_BITS*band",
                   "      if (reset && band != 3)\n        trim_data[BAND_BITS*band", "trim_spec reset")
    path.write_text(text)
    print(f"Band 3 of trim_data has no reset in {path}")


def pulse_window(args):
    # open the pulse gate for three PLL cycles
    target = copy_rtl(args.rtl, args.out)
    path = target / "clock_controller.sv"
    text = path.read_text()
    text = replace(text, "logic [1:0] pulse_window;", "logic [2:0] pulse_window;", "pulse window width")
    text = replace(text, "pulse_window <= 2'b11;", "pulse_window <= 3'b111;", "pulse window load")
    text = replace(text, "pulse_window <= {1'b0, pulse_window[1]};", "pulse_window <= {1'b0, pulse_window[2:1]};",
                   "pulse window shift")
    path.write_text(text)
    print(f"Pulse window of three in {path}")


def saturation_bit30(args):
    # hold bit 30 of the saturated-beat sum at 0
    target = copy_rtl(args.rtl, args.out)
    path = target / "bank_control.sv"
    text = path.read_text()
    text = replace(text, "saturated_beats <= saturated_beats + 32'(saturation_increment);",
                   "saturated_beats <= (saturated_beats + 32'(saturation_increment)) & ~32'h4000_0000;",
                   "saturated beat sum")
    path.write_text(text)
    print(f"Bit 30 of the saturated beat sum stuck at 0 in {path}")


def bypass(args):
    # connect one flop's scan input to the scan input of the flop before it
    order = {}
    for line in open(args.order):
        chain, name = line.split(None, 1)
        order.setdefault(int(chain), []).append(name.strip())
    flops = order[args.chain]
    skipped, after = flops[args.position], flops[args.position + 1]
    text = open(args.netlist).read()

    def scan_input(name):
        pattern = re.compile(r"(\s" + re.escape(name) + r"\s+\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"Could not find the scan input of {name}")
        return pattern, match

    _, skipped_match = scan_input(skipped)
    source = skipped_match.group(2)
    pattern, _ = scan_input(after)
    text = pattern.sub(lambda match: match.group(1) + f".SI({source})", text, count=1)
    open(args.out, "w").write(text)
    print(f"Chain {args.chain}: {after} takes its scan input from {source.strip()}, bypassing {skipped}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trim_reset")
    command.add_argument("--rtl", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=trim_reset)
    command = commands.add_parser("pulse_window")
    command.add_argument("--rtl", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=pulse_window)
    command = commands.add_parser("saturation_bit30")
    command.add_argument("--rtl", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=saturation_bit30)
    command = commands.add_parser("bypass")
    command.add_argument("--netlist", required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--chain", type=int, default=4)
    command.add_argument("--position", type=int, default=800)
    command.add_argument("--out", required=True)
    command.set_defaults(run=bypass)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
