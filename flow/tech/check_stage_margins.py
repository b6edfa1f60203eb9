#!/usr/bin/env python3
import argparse
import re
import sys

SUMMARY = re.compile(r"^func slow setup_wns \S+ setup_tns \S+ hold_wns \S+ hold_tns \S+$")
CLOCK = re.compile(r"^func slow clock (\S+) period ([-0-9.]+) setup_wns ([-0-9.]+)$")


# worst setup slack of each clock in func at ss, against the stage's share of its period
def check_stage(work, stage, share, required):
    path = f"{work}/{stage}/timing/func_slow.txt"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f"FAIL {stage}: cannot read {path} ({error.strerror})"]
    results = []
    found = {}
    for line in lines:
        match = CLOCK.match(line)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif not SUMMARY.match(line):
            results.append(f"FAIL {stage}: unparsed line '{line}'")
    if not found:
        results.append(f"FAIL {stage}: no clock reported")
    for clock in required:
        if clock not in found:
            results.append(f"FAIL {stage} {clock}: no setup slack reported")
    for clock, (period, slack) in sorted(found.items()):
        margin = share * period
        verdict = "PASS" if slack >= margin else "FAIL"
        results.append(f"{verdict} {stage} {clock}: worst setup slack {slack:.3f} ns, "
                       f"margin {share:.0%} of {period:.2f} ns = {margin:.3f} ns")
    return results


def margin(text):
    stage, _, percent = text.partition("=")
    return stage, float(percent) / 100


def main():
    parser = argparse.ArgumentParser(description="hold each stage's worst setup slack to its margin")
    parser.add_argument("--margin", type=margin, action="append", required=True, metavar="STAGE=PERCENT")
    parser.add_argument("--clock", action="append", default=[], help="a clock that every stage must report")
    parser.add_argument("work", help="folder with STAGE/timing/func_slow.txt")
    parser.add_argument("stages", nargs="*")
    try:
        arguments = parser.parse_args()
    except SystemExit:
        print("FAIL check_stage_margins: bad arguments")
        return 1
    margins = dict(arguments.margin)
    results = []
    for stage in arguments.stages or list(margins):
        if stage not in margins:
            results.append(f"FAIL {stage}: no margin for this stage")
            continue
        results.extend(check_stage(arguments.work, stage, margins[stage], arguments.clock))
    failed = sum(line.startswith("FAIL") for line in results)
    print("\n".join(results))
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
