#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys


# Antenna figures follow the routing, so they are left out of the comparison.
def lef_pins(text, source):
    if "END LIBRARY" not in text:
        raise SystemExit(f"view-pins: FAIL, {source} has no END LIBRARY, the file may be cut short")
    pins = {}
    for match in re.finditer(r"^[ \t]*PIN (\S+)[ \t]*\n(.*?)\n[ \t]*END (\S+)[ \t]*$", text, re.S | re.M):
        if match.group(3) != match.group(1):
            raise SystemExit(f"view-pins: FAIL, pin {match.group(1)} of {source} ends as {match.group(3)}")
        body = [line.strip() for line in match.group(2).splitlines()
                if line.strip() and not line.strip().startswith("ANTENNA")]
        pins[match.group(1)] = body
    if not pins:
        raise SystemExit(f"view-pins: FAIL, no PIN in {source}")
    return pins


def committed(revision, path):
    result = subprocess.run(["git", "show", f"{revision}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"view-pins: FAIL, cannot read {path} at {revision}: {result.stderr.strip()}")
    return result.stdout


def compare(reference_lef, lef, reference_order, order):
    problems = []
    before, after = lef_pins(reference_lef, "the reference LEF"), lef_pins(lef, "the LEF")
    if list(before) != list(after):
        problems.append(f"pin names or their order differ ({len(before)} against {len(after)} pins)")
    for name, body in before.items():
        if name in after and after[name] != body:
            problems.append(f"pin {name} differs")
    if reference_order != order:
        problems.append("pin order file differs")
    return problems, len(after)


def selftest():
    lef = "MACRO x\n  PIN a\n    DIRECTION INPUT ;\n    ANTENNAGATEAREA 1 ;\n    PORT\n      LAYER Metal3 ;\n" \
          "        RECT 0 0 1 1 ;\n    END\n  END a\nEND x\nEND LIBRARY\n"
    moved = lef.replace("RECT 0 0 1 1", "RECT 0 0 1 2")
    antenna = lef.replace("ANTENNAGATEAREA 1", "ANTENNAGATEAREA 2")
    assert not compare(lef, antenna, "o", "o")[0], "an antenna figure alone must pass"
    assert compare(lef, moved, "o", "o")[0], "a moved pin must fail"
    assert compare(lef, lef, "o", "p")[0], "a changed pin order must fail"
    try:
        lef_pins(lef.replace("END LIBRARY", ""), "a cut LEF")
    except SystemExit:
        pass
    else:
        raise AssertionError("a cut LEF must fail")
    print("view-pins: selftest passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", help="git revision of the reference views, such as ab4ce50")
    parser.add_argument("--views", default="views/thurso_spm", help="reference folder at that revision")
    parser.add_argument("--lef")
    parser.add_argument("--pin-order")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return 0
    if not (args.revision and args.lef and args.pin_order):
        parser.error("--revision, --lef and --pin-order are needed")
    name = args.lef.rsplit("/", 1)[-1]
    problems, count = compare(committed(args.revision, f"{args.views}/{name}"), open(args.lef).read(),
                              committed(args.revision, f"{args.views}/pin_order.tcl"), open(args.pin_order).read())
    for problem in problems:
        print(f"view-pins: {problem}")
    if problems:
        print(f"view-pins: FAIL against {args.revision}")
        return 1
    print(f"view-pins: {count} pins and the pin order equal those of {args.revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
