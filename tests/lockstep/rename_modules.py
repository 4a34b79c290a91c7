#!/usr/bin/env python3
# Prefixed copy of an RTL tree
# Usage: rename_modules.py PREFIX OUT_DIR FILE...
#
# Every module declared in the files takes the prefix, in its declaration and
# in every instance of it. A name of one of these modules left anywhere else in
# the code (outside comments) fails the copy, because it would tie the copy
# back to the original design.

import os
import re
import sys


def code_only(text):
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: rename_modules.py PREFIX OUT_DIR FILE...")
    prefix, out_dir, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    texts = {}
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"FAIL could not run: {path} not found")
        texts[path] = open(path).read()

    # Find the declared modules
    declared = []
    for text in texts.values():
        declared += re.findall(r"^\s*module\s+([A-Za-z_]\w*)", code_only(text), flags=re.M)
    if "mezz_enc" not in declared:
        sys.exit("FAIL the files declare no mezz_enc")
    if len(set(declared)) != len(declared):
        sys.exit(f"FAIL a module is declared twice: {sorted(declared)}")
    names = "|".join(sorted(declared, key=len, reverse=True))

    # Rename declarations and instances
    declaration = re.compile(rf"^(\s*module\s+)({names})\b", flags=re.M)
    instance = re.compile(rf"^(\s*)({names})(?=\s*(#|[A-Za-z_]\w*\s*\())", flags=re.M)
    leftover = re.compile(rf"\b({names})\b")
    os.makedirs(out_dir, exist_ok=True)
    instances = 0
    for path, text in texts.items():
        text = declaration.sub(lambda match: match.group(1) + prefix + match.group(2), text)
        text, count = instance.subn(lambda match: match.group(1) + prefix + match.group(2), text)
        instances += count
        for match in leftover.finditer(code_only(text)):
            line = text.count("\n", 0, match.start()) + 1
            sys.exit(f"FAIL {path} line {line}: {match.group(1)} is neither a declaration nor an instance")
        with open(os.path.join(out_dir, prefix + os.path.basename(path)), "w") as out:
            out.write(text)

    print(f"renamed {len(declared)} modules and {instances} instances into {out_dir} with the prefix {prefix}")


if __name__ == "__main__":
    main()
