#!/usr/bin/env python3
import argparse
import random
import sys
from collections import Counter

import patterns
from brute_force import brute_force_decode
from rs_code import RULES, decode_codeword

SEED = 0x4D0D


def build_cases(rng):
    cases = [patterns.clean(rng) for _ in range(200)]
    cases += [patterns.correctable(rng) for _ in range(8000)]

    # single error beside three erasures, every magnitude
    for _ in range(4):
        cases += patterns.single_error_sweep(rng, erased=3)
    cases += patterns.single_error_sweep(rng, erased=2)

    cases += [patterns.one_erasure_two_errors(rng) for _ in range(500)]
    for erased in range(3):
        cases += [patterns.collapsed_window(rng, erased) for _ in range(200)]
    cases += [patterns.too_many_erasures(rng, 5) for _ in range(200)]
    cases += [patterns.too_many_erasures(rng) for _ in range(200)]
    cases += [patterns.beyond_radius(rng) for _ in range(4000)]
    cases += [patterns.random_word(rng) for _ in range(4000)]
    return cases


def main():
    parser = argparse.ArgumentParser(description="Compare the decoder with brute-force decoding.")
    parser.add_argument("--mutate", choices=[r for r in RULES if r != "length"],
                        help="decode with a faulty rule, which the check must reject")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--verbose", action="store_true", help="print a line per case class")
    arguments = parser.parse_args()
    rule = arguments.mutate or "length"

    rng = random.Random(arguments.seed)
    totals = Counter()
    mismatches = Counter()
    flagged = Counter()
    examples = []
    for received, erase_mask, name in build_cases(rng):
        result = decode_codeword(received, erase_mask, rule)
        model = (result.payload, result.corrected, result.uncorrectable)
        expected = brute_force_decode(received, erase_mask)
        totals[name] += 1
        flagged[name] += expected[2]
        if model != expected:
            mismatches[name] += 1
            if len(examples) < 3:
                examples.append(f"  {name}: received {bytes(received).hex()} erase {erase_mask:05x} "
                                f"model corrected={model[1]:d} uncorrectable={model[2]:d}, "
                                f"brute force corrected={expected[1]:d} uncorrectable={expected[2]:d}, "
                                f"payload {'equal' if model[0] == expected[0] else 'differs'}")

    # per-class results
    if arguments.verbose or mismatches:
        for name in sorted(totals):
            print(f"  {name:28s} {totals[name]:5d} cases {flagged[name]:5d} flagged "
                  f"{mismatches[name]:5d} mismatches")
        for line in examples:
            print(line)

    cases = sum(totals.values())
    failed = sum(mismatches.values())
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"decoder check {verdict}: rule {rule}, {cases} cases, {cases - failed} match brute force, "
          f"{failed} mismatches, {sum(flagged.values())} uncorrectable, seed {arguments.seed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
