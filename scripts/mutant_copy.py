import argparse
import os
import re
import sys

# MUTANTS
# Each edit names a line of the patched RTL by file and number, the text
# that must stand there and the text that replaces it. A line that no longer
# reads as expected stops the copy, so a moved site is never mutated blind.
#
# The sign-off's draw names a site in the elaborated design. A site inside a
# loop or in one instance of a shared module is reached here by a condition
# on the loop index or on the instance path.
SITE_LOGIC = [
    "  // MUTANT SITE",
    "  localparam string MUTANT_SITE = \"{site}\";",
    "  bit mutant_here;",
    "",
    "  initial begin",
    "    string path;",
    "    path = $sformatf(\"%m\");",
    "    mutant_here = path.len() >= MUTANT_SITE.len()",
    "                  && path.substr(path.len() - MUTANT_SITE.len(), path.len() - 1) == MUTANT_SITE;",
    "    if (mutant_here) begin",
    "      $display(\"mutant_cosim: mutant site %m\");",
    "    end",
    "  end",
    "",
]

MUTANTS = {
    # Survivor 2: the draw's cell is bank 3's compare, the one against 2'h3.
    "read_bank3": {
        "change": "u_raw_store.read_bank[1] inverted in bank 3's 'read_bank == bank[1:0]'",
        "edits": [
            ("raw_store.sv", 56,
             "bank_read[bank] = pair_write & (read_bank == bank[1:0]);",
             ["bank_read[bank] = pair_write & (((bank == 3) ? {~read_bank[1], read_bank[0]} : read_bank) == bank[1:0]);"]),
        ],
    },
    # Control: the same change on bank 1, which then reads its pair after writing it.
    "read_bank1": {
        "change": "u_raw_store.read_bank[1] inverted in bank 1's 'read_bank == bank[1:0]'",
        "edits": [
            ("raw_store.sv", 56,
             "bank_read[bank] = pair_write & (read_bank == bank[1:0]);",
             ["bank_read[bank] = pair_write & (((bank == 1) ? {~read_bank[1], read_bank[0]} : read_bank) == bank[1:0]);"]),
        ],
    },
    # Survivor 99: the held reset stuck inactive in the cone of one collar's en_q.
    "collar_enable_reset": {
        "change": "u_rst_hold.hold_n_q stuck at 1 at u_raw_store.g_bank[0].u_bank.u_collar.en_q",
        "site": "u_raw_store.g_bank[0].u_bank.u_collar",
        "edits": [
            ("mbist_collar.sv", 55, "", SITE_LOGIC + [""]),
            ("mbist_collar.sv", 59, "en_q <= 1'b0;", ["en_q <= mutant_here ? cmd_en : 1'b0;"]),
        ],
    },
}

parser = argparse.ArgumentParser()
parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
parser.add_argument("--out", required=True)
parser.add_argument("--suffix", default="_mutant")
parser.add_argument("--site", help="another instance path for a mutant that has a site, for a fault run")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

mutant = MUTANTS[args.mutant]
if args.site:
    mutant["site"] = args.site

# MODULES OF THE RTL
sources = {}
for path in args.files:
    with open(path) as source_file:
        sources[os.path.basename(path)] = source_file.read().split("\n")

modules = set()
for lines in sources.values():
    for line in lines:
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            modules.add(match.group(1))
if "demosaic" not in modules:
    sys.exit("mutant_copy: no module demosaic in the files given")

# EDITS
# Edits of one file go from the bottom up, so each line number still holds.
for name, number, expected, replacement in sorted(mutant["edits"], key=lambda edit: -edit[1]):
    if name not in sources:
        sys.exit(f"mutant_copy: {args.mutant}: {name} is not among the files")
    lines = sources[name]
    if number > len(lines) or lines[number - 1].strip() != expected:
        found = lines[number - 1].strip() if number <= len(lines) else "past the end"
        sys.exit(f"mutant_copy: {args.mutant}: {name}:{number} reads '{found}', expected '{expected}'")
    indent = re.match(r"\s*", lines[number - 1]).group(0) if expected else ""
    text = [line.replace("{site}", mutant.get("site", "")) for line in replacement]
    lines[number - 1:number] = [indent + line if line and expected else line for line in text]

# MODULE NAMES
# Declarations and instances of the RTL's own modules take the suffix. Cell
# and macro models stay shared between the two copies.
declaration = re.compile(r"^(\s*module\s+)(\w+)\b")
instance = re.compile(r"^(\s*)(\w+)(\s*(#|\w+\s*\())")
renamed = 0
for lines in sources.values():
    for index, line in enumerate(lines):
        match = declaration.match(line) or instance.match(line)
        if match and match.group(2) in modules:
            lines[index] = match.group(1) + match.group(2) + args.suffix + line[match.end(2):]
            renamed += 1

os.makedirs(args.out, exist_ok=True)
for name, lines in sources.items():
    with open(os.path.join(args.out, name), "w") as copy_file:
        copy_file.write("\n".join(lines))

print(f"mutant_copy: {args.mutant}: {mutant['change']}; {len(mutant['edits'])} edits, "
      f"{len(modules)} modules, {renamed} names suffixed with {args.suffix} in {args.out}")
