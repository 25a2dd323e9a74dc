#!/usr/bin/env python3
# Residual angle of the derotator's stages

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from rxfe_model.common import ATAN_TABLE  # noqa: E402

# First iteration of each stage, as the derotator folds the 16 iterations
STAGE_STARTS = (0, 6, 12)


def stage_ranges():
    """Lowest and highest z entering each stage, over every residual angle of a quarter turn."""
    ranges = [[0, 0] for _ in STAGE_STARTS]
    for residual in range(1 << 16):
        z = residual
        for i in range(16):
            if i in STAGE_STARTS:
                stage = STAGE_STARTS.index(i)
                ranges[stage][0] = min(ranges[stage][0], z)
                ranges[stage][1] = max(ranges[stage][1], z)
            z = z - ATAN_TABLE[i] if z >= 0 else z + ATAN_TABLE[i]
    return ranges


def main():
    parser = argparse.ArgumentParser(description="Check the width of z in each derotator stage.")
    parser.add_argument("--widths", default="18,12,6", help="signed width of z in stages 0, 1 and 2")
    args = parser.parse_args()
    widths = [int(width) for width in args.widths.split(",")]
    if len(widths) != len(STAGE_STARTS):
        print("derotator_angles: FAIL (give one width a stage)")
        return 1

    # Each iteration moves z towards 0 by its table entry, so z between the iterations of a stage
    # stays within the larger of its start value and the stage's first entry.
    failed = False
    for stage, (low, high) in enumerate(stage_ranges()):
        reach = max(-low, high, ATAN_TABLE[STAGE_STARTS[stage]])
        fits = -(1 << (widths[stage] - 1)) <= -reach and reach <= (1 << (widths[stage] - 1)) - 1
        print("stage %d: z from %d to %d on entry, within +-%d inside, %d bits: %s"
              % (stage, low, high, reach, widths[stage], "fits" if fits else "too narrow"))
        failed = failed or not fits
    print("derotator_angles: %s" % ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
