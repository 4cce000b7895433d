#!/usr/bin/env python3
"""Writes the README of a hand-off folder, with the mean clock arrivals measured beside the timing models."""

import argparse
import os
import re
import sys

FILES = [
    ("{design}.gds", "layout of the routed block with the kit's cell layouts merged in"),
    ("{design}.lef", "abstract: outline, signal pins on M4 and M5, supply pins on M9, obstructions on M1 to M9"),
    ("{design}_<corner>.lib", "timing model of one corner: slow (SS, 0.63 V, 100 C), typical (TT) or fast (FF)"),
    ("{design}_<corner>_arrival.txt", "mean clock arrival at the block's registers, measured with the model"),
    ("{design}.v", "routed netlist, scan chains stitched"),
    ("{design}_supply.v", "routed netlist with the supply connections"),
    ("{design}.spef", "parasitics of the routed block, one extraction for every corner"),
    ("{design}_<mode>_<corner>.sdc", "constraints of the func or shift mode at the ports, one file per corner"),
    ("model/mfmodel", "bit-exact Python reference model of the block (needs NumPy)"),
    ("MANIFEST.txt", "size and SHA-256 of every file, and the commit that built them"),
]

NOTES = """\
What the views rest on

The register files (fakeregfile_64x64 and fakeregfile_128x64) have no layout in
the kit, so their cells in the GDS are empty. The chip's GDS merge must allow
empty cells of these two names.

The kit gives the register files a typical timing view only. The Liberty
models use it at all three corners with a derate of 10%, so the timing of the
paths through a register file in the models is an estimate.

The kit has one set of RC rules, so the block was extracted once, after
routing. The SPEF is that extraction, and the timing models of all three
corners were written with it.

The Liberty models were written with the block's own func constraints, with
the port drivers (set_driving_cell) removed, because a driver's delay would
otherwise be counted into every arc. The chip must time the ports with its
drivers and loads, and balance its clock tree against the models' clock
insertion delays (min_clock_tree_path and max_clock_tree_path on clk and
reg_clk). The port budgets count from the mean arrival at the block's
registers given below, so the chip's clock must reach the block's clock pin
earlier than the neighbouring registers by about that much. The models'
setup and hold arcs contain the block's OCV derates of 5%, but their
clock-to-output arcs carry none, so the chip's own derates apply to them.

No model was written for shift mode. The func models carry the setup and
hold arcs of scan_in and the clock-to-output arcs of scan_out, but none for
scan_en, which func mode holds at 0.

The SDC files name only ports and clocks. Their port delays count from the
clock ports and include the clock arrival at a register near the mean, as
given in each file's first lines. The register files' derates and the shift
mode's hold exceptions between the registers of the two clocks act inside the
block and are left out. Each file was read back in OpenROAD on the routed
netlist without a message.

The block's repository checks this folder against the manifest, the floorplan
and the port budgets (make check-views).
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--release", required=True)
    arguments = parser.parse_args()

    arrivals = {}
    for corner in arguments.corners:
        path = os.path.join(arguments.folder, f"{arguments.design}_{corner}_arrival.txt")
        with open(path) as file:
            lines = file.read().split("\n")
        rows = [re.fullmatch(r"(\w+) (-?\d+\.\d+)", line) for line in lines[1:] if line]
        if lines[0] != "clock mean_arrival_ps" or not rows or not all(rows):
            sys.exit(f"handoff_readme: {path} not understood")
        arrivals[corner] = {row.group(1): float(row.group(2)) for row in rows}
    clocks = sorted({clock for times in arrivals.values() for clock in times})

    print(f"{arguments.design} hand-off views, release {arguments.release}")
    print()
    print(f"{arguments.design} is one lane of the Moira-FDE frequency-domain multiband CAP receive equalizer, a flat")
    print("hard block on ASAP7 with a 709 ps main clock (clk) and a 5 ns register port clock (reg_clk).")
    print()
    print("Files")
    print()
    width = max(len(name.format(design=arguments.design)) for name, _ in FILES)
    for name, text in FILES:
        print(f"  {name.format(design=arguments.design):{width}}  {text}")
    print()
    print(NOTES)
    print("Mean clock arrival at the block's registers, in ps, with an ideal edge at the clock pin")
    print()
    print(f"  {'corner':8}" + "".join(f"{clock:>10}" for clock in clocks))
    for corner in arguments.corners:
        print(f"  {corner:8}" + "".join(f"{arrivals[corner].get(clock, float('nan')):10.1f}" for clock in clocks))


if __name__ == "__main__":
    main()
