import argparse
import sys

from compare_views import KINDS, arcs


def main():
    parser = argparse.ArgumentParser(description="Largest change of each kind of arc between two sets of views.")
    parser.add_argument("--before", required=True, help="folder of the earlier views")
    parser.add_argument("--after", required=True, help="folder of the later views")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    args = parser.parse_args()

    print(f"{'corner':6} {'arc':24} {'pin':28} {'before':>9} {'after':>9} {'change':>8}")
    for corner in args.corners:
        before = arcs(f"{args.before}/dms_{corner}.lib")
        after = arcs(f"{args.after}/dms_{corner}.lib")
        if set(before) != set(after):
            added = sorted(set(after) - set(before))
            removed = sorted(set(before) - set(after))
            sys.exit(f"FAIL diff_views: the arcs differ at {corner}: added {added[:3]}, removed {removed[:3]}")
        for kind, text, _ in KINDS:
            keys = [key for key in before if key[0] == kind]
            largest = max(keys, key=lambda key: abs(after[key] - before[key]))
            print(f"{corner:6} {text:24} {largest[1]:28} {before[largest]:9.2f} {after[largest]:9.2f} "
                  f"{after[largest] - before[largest]:+8.2f}")


if __name__ == "__main__":
    main()
