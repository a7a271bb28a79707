#!/usr/bin/env python3
"""Most dots of one row that the store's placement rule can put in one macro.

Every order of placements of a row of n dots is searched under the rule of releases 2.3 and
3.1: a dot alone in its column pair takes the macro that holds fewer dots of the row (either
one when both hold as many, since the columns choose), and the second dot of a pair takes the
other macro. The rule of 2.0 to 3.0, in which the column alone chooses, is there to show that
the check fails. The check passes when no row of 1 to 42 dots puts more than (2n + 1) / 3 of
them, rounded down, in one macro.
"""
import argparse
import sys
from functools import lru_cache

PAIRS = 32
LARGEST = 42


def most_in_one_macro(rule, count):
    @lru_cache(None)
    def search(left, first, second, lone_first, lone_second):
        if left == 0:
            return max(first, second)
        pairs_used = lone_first + lone_second + (first + second - lone_first - lone_second) // 2
        options = []
        if pairs_used < PAIRS:
            balance = first - second
            if rule == "column" or balance == 0:
                options += [(first + 1, second, lone_first + 1, lone_second),
                            (first, second + 1, lone_first, lone_second + 1)]
            elif balance > 0:
                options.append((first, second + 1, lone_first, lone_second + 1))
            else:
                options.append((first + 1, second, lone_first + 1, lone_second))

        # the second dot of a pair, in the other macro under either rule
        if lone_first:
            options.append((first, second + 1, lone_first - 1, lone_second))
        if lone_second:
            options.append((first + 1, second, lone_first, lone_second - 1))
        return max(search(left - 1, *option) for option in options)

    return search(count, 0, 0, 0, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rule", choices=("balance", "column"), default="balance")
    arguments = parser.parse_args()
    failed = 0
    for count in range(1, LARGEST + 1):
        most = most_in_one_macro(arguments.rule, count)
        limit = (2 * count + 1) // 3
        verdict = "ok" if most <= limit else "FAIL"
        failed += most > limit
        print("%s: %d dots, at most %d in one macro, limit %d" % (verdict, count, most, limit))
    if failed:
        print("FAIL: the %s rule puts more than (2n + 1) / 3 dots in one macro for %d row counts" % (arguments.rule, failed))
        return 1
    print("ok: the %s rule puts at most (2n + 1) / 3 dots of a row in one macro, up to %d dots" % (arguments.rule, LARGEST))
    return 0


if __name__ == "__main__":
    sys.exit(main())
