#!/usr/bin/env python3
# ============================================================================
# signoff_slack.py
# Sign-off's worst setup or hold slack of one mode and corner, in ps
# ============================================================================
# signoff_slack.py REPORT.json MODE CORNER setup|hold
#   Prints the figure {setup,hold}_slack_MODE_CORNER_ns of sign-off's report in ps; exit 1 when the
#   report or the figure is missing.
import json
import sys


def main():
    if len(sys.argv) != 5 or sys.argv[4] not in ("setup", "hold"):
        sys.exit("usage: signoff_slack.py REPORT.json MODE CORNER setup|hold")
    path, mode, corner, side = sys.argv[1:]
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"signoff_slack: can't read the figures of {path}: {error}")
    key = f"{side}_slack_{mode}_{corner}_ns"
    if key not in figures:
        sys.exit(f"signoff_slack: no figure {key} in {path}")
    print(f"{float(figures[key]) * 1000:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
