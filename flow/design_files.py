#!/usr/bin/env python3
import argparse
import json
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--hardened", nargs="*", default=[],
                    help="modules read from their Liberty view, whose RTL is left out")
arguments = parser.parse_args()

if os.path.exists(arguments.design):
    root = os.path.dirname(os.path.dirname(os.path.abspath(arguments.design)))
    with open(arguments.design) as handle:
        design = json.load(handle)
    files = []
    for name in design["files"]:
        path = os.path.join(root, name)
        with open(path) as source:
            text = source.read()
        if any(re.search(rf"^\s*module\s+{module}\b", text, re.M) for module in arguments.hardened):
            continue
        files.append(path)
    print(" ".join(files))
