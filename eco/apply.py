import argparse
import json
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patches", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--makefile", required=True)
parser.add_argument("--prefix", required=True)
args = parser.parse_args()

# COPY OF THE BASE
if os.path.exists(args.out):
    shutil.rmtree(args.out)
os.makedirs(args.out)
for folder in ("rtl", "tb"):
    shutil.copytree(folder, os.path.join(args.out, folder))
shutil.copy("design.json", args.out)

# PATCHES
# A hunk that does not apply, or applies with fuzz or offset, stops the build.
for patch in args.patches:
    with open(patch) as patch_file:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", args.out],
                                stdin=patch_file, capture_output=True, text=True)
    print(result.stdout, end="")
    rejects = [os.path.join(root, name) for root, _, names in os.walk(args.out) for name in names if name.endswith((".rej", ".orig"))]
    if result.returncode or rejects or "offset" in result.stdout or "fuzz" in result.stdout:
        sys.stderr.write(result.stderr)
        sys.exit(f"eco: {patch} does not apply cleanly to the base")

# DESCRIPTION
# The copy's description names its own RTL and bench; the cases, the model
# and the specification stay the base's.
with open(os.path.join(args.out, "design.json")) as description_file:
    design = json.load(description_file)


def moved(path):
    copy = os.path.join(args.prefix, path)
    return copy if os.path.exists(os.path.join(args.out, path)) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
with open(os.path.join(args.out, "design.json"), "w") as description_file:
    json.dump(design, description_file, indent=2)
    description_file.write("\n")

with open(args.makefile, "w") as makefile:
    makefile.write("# Written by eco/apply.py from %s\n" % " ".join(args.patches))
    makefile.write("ECO_RTL_FILES := %s\n" % " ".join(design["files"]))
    makefile.write("ECO_BENCH_FILES := %s\n" % " ".join(design["bench"]["files"]))
print("eco: %s applied to a copy in %s" % (" ".join(args.patches), args.out))
