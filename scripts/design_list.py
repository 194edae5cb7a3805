#!/usr/bin/env python3
"""Print one list of a design description, space separated, for make."""
import json
import sys


def main():
    path, key = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        value = json.load(handle)
    for part in key.split("."):
        value = value[part]
    print(" ".join(value))


if __name__ == "__main__":
    main()
