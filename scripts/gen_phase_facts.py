#!/usr/bin/env python3
"""usage: scripts/gen_phase_facts.py [CASES.json]

Writes the phase generator's advance facts (phase:advance_0 to phase:advance_63) and the fact list of
phase:quarter_turn into the mutant proofs' case file, in place.
"""

import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ADVANCES = 64
STEP = "g_polarization[1].step"


def signed_digits(value):
    # non-adjacent form, lowest digit first, so that each product is a short sum of shifts
    digits = []
    while value != 0:
        if value % 2:
            digit = 2 - value % 4
            value -= digit
        else:
            digit = 0
        digits.append(digit)
        value //= 2
    return digits


def product(multiple):
    text = "25'd0"
    for shift, digit in enumerate(signed_digits(multiple)):
        if digit:
            term = STEP if shift == 0 else "(%s << %d)" % (STEP, shift)
            text += (" + " if digit > 0 else " - ") + term
    return "(%s)" % text if multiple else text


def advance_fact(count):
    # after n advances from a load the even accumulator holds step (n - 32)
    earlier = ["phase:advance_%d" % (count - 1)] if count else []
    return {
        "name": "phase:advance_%d" % count,
        "files": ["rtl/tsa_band_phase.sv"],
        "module": "tsa_band_phase",
        "facts": ["buffer:reads_after_load", "phase:range"] + earlier,
        "declare": [],
        "assume": ["scan_en == 1'b0", "!released || rst_n"],
        "invariant": [],
        "assert": ["!loaded || advances != 7'd%d || g_polarization[1].accumulator_even == %s"
                   % (count, product(count - 32))],
        "steps": 2,
    }


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "tests", "cases", "mutant_equiv.json")
    with open(path) as handle:
        cases = json.load(handle)

    advances = [advance_fact(count) for count in range(ADVANCES)]
    facts = [fact for fact in cases["facts"] if not fact["name"].startswith("phase:advance_")]
    at = next(index for index, fact in enumerate(facts) if fact["name"] == "phase:range") + 1
    facts[at:at] = advances
    for fact in facts:
        if fact["name"] == "phase:quarter_turn":
            fact["facts"] = ["buffer:reads_after_load", "phase:range"] + [fact["name"] for fact in advances]
    cases["facts"] = facts

    with open(path, "w") as handle:
        handle.write(json.dumps(cases, indent=2))


if __name__ == "__main__":
    main()
