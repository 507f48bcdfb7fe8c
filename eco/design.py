#!/usr/bin/env python3
# ============================================================================
# design.py
# Design file of the patched copy
# ============================================================================
# design.py DESIGN.json COPY OUT.json
#   Points every RTL and bench file of DESIGN.json at COPY, and adds the files that the patches
#   create: an RTL file goes ahead of the first file that instantiates its module

import json
import pathlib
import re
import sys


def main():
    design_path, copy, out = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3]
    design = json.loads(pathlib.Path(design_path).read_text())
    files = list(design["files"])

    # RTL files that only the copy has
    listed = set(files)
    for path in sorted((copy / "rtl").glob("*.sv")):
        name = str(path.relative_to(copy))
        if name in listed:
            continue
        module = re.search(r"^module\s+(\w+)", path.read_text(), re.M)
        if not module:
            sys.exit(f"design.py: {name} declares no module")
        users = [index for index, other in enumerate(files)
                 if re.search(rf"\b{module.group(1)}\b", (copy / other).read_text())]
        if not users:
            sys.exit(f"design.py: nothing instantiates {module.group(1)} of {name}")
        files.insert(users[0], name)

    design["files"] = [str(copy / name) for name in files]
    design["bench"]["files"] = [str(copy / name) for name in design["bench"]["files"]]
    design["spec"] = "doc/spec.rst"
    design["model"] = str(copy / design["model"])
    pathlib.Path(out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"design.py: {len(files)} RTL files, {len(files) - len(listed)} added by the patches")


if __name__ == "__main__":
    main()
