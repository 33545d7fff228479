#!/usr/bin/env python3
"""Write every normalized 16-bit mantissa with its reciprocal from the reference model."""

import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import vtx_arith as va  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for n in range(1 << 15, 1 << 16):
            r, e = va.recip(n)
            assert e == 15 and 32768 <= r <= 65535
            f.write(f"{n:04x}{r:04x}\n")
    print(f"wrote {1 << 15} mantissas")


if __name__ == "__main__":
    main()
