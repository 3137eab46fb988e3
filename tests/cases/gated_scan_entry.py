"""Prints the scan input at which a scan port enters its chain, and fails
unless a clock gate clocks that flip-flop."""

import argparse
import sys

import odb


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    bterm = block.findBTerm(args.port)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"no connected port {args.port} in {args.odb}")
    loads = [iterm for iterm in bterm.getNet().getITerms() if iterm.isInputSignal()]
    if len(loads) != 1 or loads[0].getMTerm().getName() != "SI":
        sys.exit(f"{args.port} drives {len(loads)} pins, not one scan input")
    flop = loads[0].getInst()

    # the clock through buffers and inverters to its source cell
    clock = flop.findITerm("CLK").getNet()
    source = driver(clock) if clock else None
    while source is not None and source.getMaster().getName().startswith(("BUF", "INV")):
        clock = source.findITerm("A").getNet()
        source = driver(clock)
    if source is None or not source.getMaster().getName().startswith("ICG"):
        sys.exit(f"{args.port} enters its chain at {flop.getName()}, which no clock gate clocks")

    # STA names carry no escapes
    print(flop.getName().replace("\\", "") + "/SI")


if __name__ == "__main__":
    main()
