# Patched copy of the sources that a patch changes

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--copy", required=True, help="folder of the patched copy")
parser.add_argument("--designs", nargs="+", required=True, help="design descriptions to write for the copy")
args = parser.parse_args()

# List the files that the patch changes or adds
patched = re.findall(r"^\+\+\+ b/(\S+)", open(args.patch).read(), re.M)
if not patched:
    sys.exit(f"patched copy: {args.patch} changes no file")
print(f"patched copy: {args.patch} changes {' '.join(patched)}")

# Apply the patch to fresh copies
# patch fails, and so does the step, when the patch does not apply.
work = tempfile.mkdtemp(prefix="patched_copy_")
for path in patched:
    if os.path.exists(path):
        os.makedirs(os.path.join(work, os.path.dirname(path)), exist_ok=True)
        shutil.copy2(path, os.path.join(work, path))
result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", work, "-i", os.path.abspath(args.patch)])
if result.returncode != 0:
    sys.exit(f"patched copy: {args.patch} does not apply")


# Name the copy of each patched file
def moved(path):
    return f"{args.copy}/{path}" if path in patched else path


# Write the design descriptions of the copy
written = []
for design_path in args.designs:
    design = json.load(open(design_path))
    design["files"] = [moved(path) for path in design["files"]]
    if "bench" in design:
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if "model" in design:
        design["model"] = moved(design["model"])
    out = os.path.join("designs", os.path.basename(design_path))
    os.makedirs(os.path.join(work, "designs"), exist_ok=True)
    json.dump(design, open(os.path.join(work, out), "w"), indent=2)
    written.append(out)

# Sum the patched RTL, so that synthesis runs again only when it changes
rtl_sum = "".join(f"{hashlib.sha256(open(os.path.join(work, path), 'rb').read()).hexdigest()}  {path}\n"
                  for path in patched if path.startswith("rtl/"))
open(os.path.join(work, "rtl.sha256"), "w").write(rtl_sum)

# Replace only the files whose content changed, so that the others keep their dates
kept = 0
replaced = 0
for path in patched + written + ["rtl.sha256"]:
    source = os.path.join(work, path)
    target = os.path.join(args.copy, path)
    if os.path.exists(target) and open(target, "rb").read() == open(source, "rb").read():
        kept += 1
        continue
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)
    replaced += 1
shutil.rmtree(work)
print(f"patched copy: {replaced} files written to {args.copy}, {kept} unchanged")
