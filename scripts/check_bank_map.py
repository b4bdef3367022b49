#!/usr/bin/env python3
import argparse
import sys

ROWS = 320
WORDS = 11


def bank_skewed(y, w):
    return (2 * ((y & 1) ^ ((y >> 2) & 1)) + w) % 4


def bank_plain(y, w):
    return (2 * y + w) % 4


def address(y, w):
    return 3 * y + w // 4


def pair_kind(bank, y):
    return bank(y, 0) // 2


def check(bank):
    faults = []

    # ADDRESSES
    used = {b: set() for b in range(4)}
    for y in range(ROWS):
        for w in range(WORDS):
            b = bank(y, w)
            a = address(y, w)
            if a in used[b]:
                faults.append(f"bank {b} address {a} used twice")
            used[b].add(a)
    highest = max(max(words) for words in used.values())
    if highest > 1023:
        faults.append(f"address {highest} beyond the macro")

    # WINDOW READS AND IDLE CYCLES
    fewest_idle = 6
    for y in range(ROWS):
        for x in range(4, 84):
            words = ((x - 4) // 8, (x + 4) // 8)
            rows = [r for r in range(y - 4, y + 5) if 0 <= r < ROWS]
            same = [r for r in rows if pair_kind(bank, r) == pair_kind(bank, y)]
            other = [r for r in rows if pair_kind(bank, r) != pair_kind(bank, y)]
            busy = [0, 0, 0, 0]
            for step in range(5):
                taken = set()
                for group in (other, same):
                    if step >= len(group):
                        continue
                    for w in words:
                        b = bank(group[step], w)
                        if b in taken:
                            faults.append(f"x {x} y {y}: bank {b} read twice in step {step}")
                        taken.add(b)
                        busy[b] += 1
            if len(other) > 5 or len(same) > 5:
                faults.append(f"x {x} y {y}: window needs more than five steps")
            busy[bank(y, x // 8)] += 1
            fewest_idle = min(fewest_idle, min(6 - count for count in busy))
    if fewest_idle < 1:
        faults.append("a bank has no idle cycle in some slot")
    return faults, highest, fewest_idle


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapping", choices=["skewed", "plain"], default="skewed")
    args = parser.parse_args()
    bank = bank_skewed if args.mapping == "skewed" else bank_plain
    faults, highest, fewest_idle = check(bank)
    print(f"mapping {args.mapping}: highest address {highest}, fewest idle cycles of a bank in a slot {fewest_idle}")
    for fault in faults[:10]:
        print(f"FAIL {fault}")
    if faults:
        print(f"bank map: {len(faults)} faults")
        return 1
    print("bank map: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
