#!/usr/bin/env python3
# Reciprocal square root table

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ofe_model import RSQRT_TABLE


def main():
    for index, value in enumerate(RSQRT_TABLE, start=16):
        print(f"6'd{index}: y0 = 17'd{value};")


if __name__ == "__main__":
    main()
