"""Compare a hand-off SDC with the constraints that sign-off read, both as the timer writes them.

usage: compare_sdc.py LABEL SIGNED HANDOFF

SIGNED is sign-off's effective.sdc of a mode and corner, the constraints as its timing session read
them; HANDOFF is the hand-off file read back in a session that loads the same design, written in
sign-off's units. Comments and blank lines are left out and continued lines joined; every other
line must appear as often in one as in the other. Prints a FAIL line for each exception that
differs and for the first ten other differences in each direction, counts the rest, and exits 1
on any difference.
"""

import collections
import sys

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_case_analysis", "set_disable_timing", "set_clock_groups", "set_logic_zero",
              "set_logic_one", "set_logic_dc")
# differences other than exceptions shown by name; the rest are counted
SHOWN = 10


def commands(path):
    with open(path) as channel:
        text = channel.read().replace("\\\n", " ")
    found = collections.Counter()
    for line in text.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            found[line] += 1
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    label, signed_path, handoff_path = sys.argv[1:]
    signed = commands(signed_path)
    handoff = commands(handoff_path)
    failures = []
    if not any(line.startswith(("create_clock", "create_generated_clock")) for line in signed):
        failures.append(f"FAIL {label}: the signed constraints {signed_path} define no clock")
    extra = handoff - signed
    missing = signed - handoff
    for lines, text in ((extra, "has {} that the signed constraints lack"),
                        (missing, "lacks {} of the signed constraints")):
        exceptions = sorted(line for line in lines if line.startswith(EXCEPTIONS))
        others = sorted(line for line in lines if not line.startswith(EXCEPTIONS))
        for line in exceptions:
            failures.append(f"FAIL {label}: the hand-off SDC {text.format('an exception')}: {line}")
        for line in others[:SHOWN]:
            failures.append(f"FAIL {label}: the hand-off SDC {text.format('a constraint')}: {line}")
        if len(others) > SHOWN:
            failures.append(f"FAIL {label}: the hand-off SDC {text.format(f'{len(others) - SHOWN} more constraints')}")
    for line in failures:
        print(line)
    if failures:
        sys.exit(1)
    print(f"PASS {label}: {sum(signed.values())} constraints, equal to the signed ones")


if __name__ == "__main__":
    main()
