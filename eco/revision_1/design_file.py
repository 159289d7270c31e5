#!/usr/bin/env python3
"""Design file of the patched copy"""

import json
import os
import sys


def main():
    source = sys.argv[1]
    design = json.load(open(os.path.join(source, "design.json")))

    # Point RTL, bench and model files at the copy
    # The bench reads its data from the project's root, and tests/cases is never patched.
    def moved(path):
        copied = os.path.join(source, path)
        if not os.path.exists(copied):
            sys.exit(f"design file: {copied} is missing from the patched copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
