#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
parser.add_argument("--extra", nargs="*", default=[], help="further files to read, as if they were in the repository")
parser.add_argument("--list", action="store_true", help="print every citation with the section that it names")
options = parser.parse_args()

# Fault inputs are broken on purpose, and build holds no source.
SKIP_DIRS = {".git", "__pycache__"}
SKIP_PATHS = {"build", os.path.join("scripts", "faults")}

# Names that the repository uses for a document besides its title.
ALIASES = {
    "specification": "plan.rst",
    "verification note": "verification.rst",
    "release note": "release.rst",
}

# Words that end a document's name. A citation whose document ends in one of
# them but matches no title is a fault, not a reference to its own file.
DOCUMENT_WORDS = {"note", "notes", "specification", "review", "releases", "verification"}

faults = []


def shown(path):
    relative = os.path.relpath(path, options.root)
    return path if relative.startswith("..") else relative


def fault(path, line, message):
    faults.append("%s:%d: %s" % (shown(path), line, message))


# HEADINGS
# A heading is an unindented line under (and maybe over) a line of one
# repeated punctuation character at least as long as the heading.
ADORNMENT = re.compile(r"([=\-~^\"'`#*+.:_])\1*$")


def headings(path):
    lines = open(path, encoding="utf-8").read().split("\n")
    found = []
    for index in range(len(lines) - 1):
        text = lines[index].rstrip()
        under = lines[index + 1].rstrip()
        if not text or text[0].isspace() or ADORNMENT.match(text):
            continue
        if ADORNMENT.match(under) and len(under) >= len(text):
            found.append(text)
    return found


doc_dir = os.path.join(options.root, "doc")
if not os.path.isdir(doc_dir):
    sys.exit("citations: FAIL, no doc folder in %s" % options.root)
documents = {}
titles = {}
for name in sorted(os.listdir(doc_dir)):
    if not name.endswith(".rst"):
        continue
    sections = headings(os.path.join(doc_dir, name))
    documents[name] = set(sections)
    if sections:
        titles[sections[0].lower()] = name
for alias, name in ALIASES.items():
    if name not in documents:
        sys.exit("citations: FAIL, the alias '%s' names doc/%s, which does not exist" % (alias, name))
    titles[alias] = name
names_by_length = sorted(titles, key=len, reverse=True)

# TEXT OF A FILE
# Lines are joined so that a citation may break anywhere. Comment leaders of
# code files are dropped first, so that a comment reads as one sentence.
COMMENT_LEADER = re.compile(r"^\s*(?:#+|//+|--|\*)?\s*")


def flat_text(path):
    data = open(path, "rb").read()
    if b"\0" in data[:8192]:
        return None, None
    try:
        raw = data.decode("utf-8")
    except UnicodeDecodeError as error:
        fault(path, data[:error.start].count(b"\n") + 1, "not UTF-8 text, so its citations cannot be read")
        return None, None
    pieces = []
    line_at = []
    offset = 0
    for number, line in enumerate(raw.split("\n"), 1):
        if path.endswith(".rst"):
            line = line.strip()
        else:
            line = COMMENT_LEADER.sub("", line).rstrip()
        if not line:
            continue
        pieces.append(line)
        line_at.append((offset, number))
        offset += len(line) + 1
    return " ".join(pieces), line_at


def line_of(line_at, position):
    number = 1
    for start, line in line_at:
        if start > position:
            break
        number = line
    return number


# CITATIONS
# Accepted forms: "<document>, section <name>", "<document> (section <name>)",
# the plural "sections <name> and <name>", and in a document a bare
# "section <name>" for one of its own sections. A name ends at a closing
# parenthesis, a comma, a semicolon, a colon or the end of a sentence.
CANDIDATE = re.compile(r"\b[Ss]ection(s?)\s+(?=[A-Z0-9`])")
END = re.compile(r"\s*(?:[),;:]|\.(?:\s|$)|$)")
JOINT = re.compile(r",? and |, ")


def read_names(text, sections, plural):
    names = []
    position = 0
    while True:
        best = None
        for section in sections:
            if not text.startswith(section, position):
                continue
            after = position + len(section)
            if END.match(text, after) or (plural and JOINT.match(text, after)):
                if best is None or len(section) > len(best):
                    best = section
        if best is None:
            return names, False
        names.append(best)
        position += len(best)
        if END.match(text, position):
            return names, True
        position = JOINT.match(text, position).end()


def cited_document(before):
    lowered = before.lower()
    for name in names_by_length:
        for joint in (", ", " ("):
            if lowered.endswith(name + joint):
                start = len(lowered) - len(name + joint)
                if start == 0 or not lowered[start - 1].isalnum():
                    return titles[name], None
    words = re.findall(r"[a-z]+", lowered[-40:])
    if words and words[-1] in DOCUMENT_WORDS:
        return None, "'%s' is not the title or a known name of a document" % " ".join(before.rstrip(" ,(").split()[-3:])
    return None, None


citations = 0


def check_file(path):
    global citations
    text, line_at = flat_text(path)
    if text is None:
        return
    own = documents.get(os.path.basename(path)) if os.path.dirname(os.path.abspath(path)) == os.path.abspath(doc_dir) else None
    if own is None and path.endswith(".rst"):
        own = set(headings(path))
    for match in CANDIDATE.finditer(text):
        citations += 1
        line = line_of(line_at, match.start())
        quoted = text[max(0, match.start() - 30):match.end() + 40]
        document, problem = cited_document(text[:match.start()])
        if problem:
            fault(path, line, "%s: '...%s...'" % (problem, quoted))
            continue
        if document is None:
            if own is None:
                fault(path, line, "a section cited without its document: '...%s...'" % quoted)
                continue
            sections, label = own, "this file"
        else:
            sections, label = documents[document], "doc/" + document
        names, complete = read_names(text[match.end():], sections, match.group(1) == "s")
        if complete and options.list:
            print("%s:%d: %s, %s" % (shown(path), line, label, "; ".join(names)))
        if not complete:
            rest = text[match.end():]
            stop = END.search(rest)
            cited = rest[:stop.start()] if stop else rest[:40]
            fault(path, line, "%s has no section '%s': '...%s...'" % (label, cited[:60], quoted))


for folder, subfolders, files in os.walk(options.root):
    relative = os.path.relpath(folder, options.root)
    subfolders[:] = sorted(entry for entry in subfolders
                           if entry not in SKIP_DIRS and os.path.normpath(os.path.join(relative, entry)) not in SKIP_PATHS)
    for name in sorted(files):
        check_file(os.path.join(folder, name))
for path in options.extra:
    if not os.path.isfile(path):
        fault(path, 0, "no such file")
        continue
    check_file(path)

if citations == 0:
    faults.append("no section citation found under %s" % options.root)
for line in faults:
    print("FAULT: " + line)
if faults:
    print("citations: FAIL, %d of %d section citations" % (len(faults), citations))
    sys.exit(1)
print("citations: pass, %d section citations name a section of their document (%d documents)" % (citations, len(documents)))
