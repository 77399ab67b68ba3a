# Design description of a patched copy

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True, help="folder of the patched copy")
parser.add_argument("--patched", nargs="*", default=[], help="files that the patch changes or adds")
parser.add_argument("--out", required=True)
args = parser.parse_args()

patched = set(args.patched)


# Name the copy of each patched file
def moved(path):
    return f"{args.copy}/{path}" if path in patched else path


design = json.load(open(args.design))
design["files"] = [moved(path) for path in design["files"]]
if "bench" in design:
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if "model" in design:
    design["model"] = moved(design["model"])
json.dump(design, open(args.out, "w"), indent=2)
moved_count = sum(1 for path in design["files"] + design.get("bench", {}).get("files", []) if path.startswith(args.copy))
print(f"patched design: {args.out}, {moved_count} files taken from {args.copy}")
