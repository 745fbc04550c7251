#!/usr/bin/env python3
# ============================================================================
# compare.py : compare captured checker stream with the reference
# ============================================================================

import sys


def describe(word):
    kind = word >> 34
    if kind == 0:
        fwd = word & 0x1FF
        bwd = (word >> 9) & 0x1FF
        return f"PAIR fwd {vector(fwd)} bwd {vector(bwd)} margin {(word >> 18) & 0x1F}"
    if kind == 1:
        return f"ROW {word & 0x3FF} pad {(word >> 10) & 1} fault {(word >> 11) & 1}"
    if kind == 2:
        return f"FRAME_START number {word & 0xFFFF} flags {(word >> 16) & 0xFF:#04x}"
    return (f"FRAME_END number {(word >> 16) & 0xFFFF} missed {(word >> 8) & 1} "
            f"status {word & 0xFF:#04x}")


def vector(bits):
    dx = bits & 0x1F
    dy = (bits >> 5) & 0xF
    dx = dx - 32 if dx & 0x10 else dx
    dy = dy - 16 if dy & 0x8 else dy
    return f"({dx},{dy})"


def load(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line {text!r}")
    return words


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare.py expected actual")
    expected = load(sys.argv[1])
    actual = load(sys.argv[2])
    if not expected:
        sys.exit("expected stream is empty")

    # position within the stream for messages
    row, column, shown, mismatches = -1, 0, 0, 0
    for index in range(max(len(expected), len(actual))):
        want = expected[index] if index < len(expected) else None
        got = actual[index] if index < len(actual) else None
        if want is not None and want >> 34 == 1:
            row, column = want & 0x3FF, 0
        if want != got:
            mismatches += 1
            if shown < 10:
                shown += 1
                where = f"entry {index} (row {row} x {column})"
                print(f"mismatch at {where}: expected "
                      f"{describe(want) if want is not None else 'nothing'}, got "
                      f"{describe(got) if got is not None else 'nothing'}")
        if want is not None and want >> 34 == 0:
            column += 1

    pairs = sum(1 for word in expected if word >> 34 == 0)
    print(f"compare: {len(expected)} expected, {len(actual)} captured, "
          f"{pairs} pairs, {mismatches} mismatches")
    sys.exit(1 if mismatches else 0)


if __name__ == "__main__":
    main()
