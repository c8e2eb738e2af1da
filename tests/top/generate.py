import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scenarios  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write scenario scripts and their expected results")
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out", default="build/top/cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--loopback", action="store_true")
    parser.add_argument("--list", choices=["loopback", "smoke", "full", "long"])
    args = parser.parse_args()
    if args.list:
        print(" ".join(scenarios.names(args.list)))
        return 0
    for name in args.names:
        if name not in scenarios.SCENARIOS:
            print("unknown scenario %s" % name, file=sys.stderr)
            return 1
        scenarios.build(name, seed=args.seed, loopback=args.loopback).write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
