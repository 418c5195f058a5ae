#!/usr/bin/env python3
import json
import sys

design = json.load(open("design.json"))
if sys.argv[1] == "rtl":
    print(" ".join(design["files"]))
elif sys.argv[1] == "bench":
    print(" ".join(design["bench"]["files"]))
elif sys.argv[1] == "runs":
    for run in design["bench"]["plusargs"]:
        print(run)
