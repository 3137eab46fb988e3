"""Utilization and SLVT share of a built level.

    openroad -python -exit scripts/check_utilization.py --placed 3_place.odb \
        [--routed 6_final.odb] [--target PERCENT | --max PERCENT] [--aspect RATIO]

A target (the base revision's partitions) is met by a figure that rounds to
it, a limit (the final revision's) by any figure up to it. Either holds on the
placed database, after placement and its
repair and before the clock tree. The routed figure, which adds the clock tree
and the hold buffers, is printed beside it and is not judged. Utilization
counts standard cells, taps and macros over the core area, without fill and
decap cells, and the SLVT share counts the logic cells alone.
"""

import argparse
import os
import sys

import odb

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT")
TAP_TYPES = ("CORE_WELLTAP", "ENDCAP")
SLVT_SUFFIX = "_SL"


class Checker:
    def __init__(self):
        self.items = 0
        self.failures = 0

    def report(self, passed, what):
        self.items += 1
        print(("PASS  " if passed else "FAIL  ") + what)
        if not passed:
            self.failures += 1


def read_block(checker, path, what):
    if not path or not os.path.isfile(path):
        checker.report(False, f"{what} database {path or '(none given)'} does not exist")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        checker.report(False, f"{what} database {path} holds no design")
        odb.dbDatabase.destroy(db)
        return None
    return chip.getBlock()


def release(block):
    if block is not None:
        odb.dbDatabase.destroy(block.getDataBase())


def measure(block):
    used = 0
    logic = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind in PHYSICAL_TYPES and kind not in TAP_TYPES:
            continue
        used += master.getWidth() * master.getHeight()
        if master.isBlock() or kind in TAP_TYPES:
            continue
        logic += 1
        if master.getName().endswith(SLVT_SUFFIX):
            slvt += 1
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    utilization = 100.0 * used / core_area if core_area else None
    return utilization, logic, slvt


def run_isolated(main, args, verdict=""):
    # odb aborts the whole process on a damaged database, so the check runs in
    # a child and the parent turns a crash into a failure
    sys.stdout.flush()
    pid = os.fork()
    if pid == 0:
        try:
            status = main(args)
        except SystemExit as stop:
            status = stop.code if isinstance(stop.code, int) else 1
        except BaseException as error:
            print(f"FAIL  stopped on {type(error).__name__}: {error}")
            status = 1
        sys.stdout.flush()
        sys.stderr.flush()
        os._exit(status)
    _, status = os.waitpid(pid, 0)
    if os.WIFSIGNALED(status):
        print(f"FAIL  {verdict}stopped by signal {os.WTERMSIG(status)}, most likely on a "
              "database that can't be read")
        return 1
    return os.WEXITSTATUS(status)


def check(args):
    checker = Checker()
    placed = read_block(checker, args.placed, "placed")
    if placed is None:
        return finish(checker)
    print(f"{placed.getName()} placed {args.placed}")
    routed = None
    if args.routed:
        routed = read_block(checker, args.routed, "routed")
        if routed is None:
            return finish(checker)
        print(f"{routed.getName()} routed {args.routed}")
        if routed.getName() != placed.getName():
            checker.report(False, f"routed database holds {routed.getName()}, "
                                  f"placed database {placed.getName()}")

    # utilization
    utilization, logic, slvt = measure(placed)
    if utilization is None:
        checker.report(False, "core area of the placed database is zero")
    elif args.target is not None:
        checker.report(round(utilization) == args.target,
                       f"utilization {utilization:.2f}% placed, {args.target:d}% "
                       f"(from {args.target - 0.5:g}% to under {args.target + 0.5:g}%)")
    elif args.max is None:
        print(f"info  utilization {utilization:.2f}% placed, no limit given")
    else:
        checker.report(utilization <= args.max,
                       f"utilization {utilization:.2f}% placed, at most {args.max:g}%")
    judged, stage = placed, "placed"
    if routed is not None:
        routed_utilization, logic, slvt = measure(routed)
        if routed_utilization is not None:
            print(f"info  utilization {routed_utilization:.2f}% routed, not judged")
        judged, stage = routed, "routed"

    # threshold flavours
    share = 100.0 * slvt / logic if logic else 0.0
    checker.report(logic > 0 and share <= args.max_slvt,
                   f"SLVT {slvt} of {logic} cells ({share:.1f}%) {stage}, "
                   f"at most {args.max_slvt:g}%")

    # die outline
    if args.aspect is not None:
        die = judged.getDieArea()
        aspect = die.dx() / die.dy()
        dbu = judged.getDbUnitsPerMicron()
        checker.report(abs(aspect - args.aspect) <= args.aspect_tolerance,
                       f"die {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um {stage}, "
                       f"aspect {aspect:.2f}, planned {args.aspect:g} +- "
                       f"{args.aspect_tolerance:g} with the long side east-west")

    return finish(checker)


def finish(checker):
    print(f"{checker.failures} of {checker.items} checks failed" if checker.failures
          else "all checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed")
    limit = parser.add_mutually_exclusive_group()
    limit.add_argument("--target", type=int, help="placed utilization in whole percent")
    limit.add_argument("--max", type=float, help="highest placed utilization in percent")
    parser.add_argument("--max-slvt", type=float, default=28.0)
    parser.add_argument("--aspect", type=float, help="die width over height, for the top")
    parser.add_argument("--aspect-tolerance", type=float, default=0.25)
    sys.exit(run_isolated(check, parser.parse_args()))
