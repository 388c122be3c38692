#!/usr/bin/env python3
"""Corner setup of the long-life grade, built from the installed ASAP7 kit."""

import argparse
import os
import sys

# Liberty groups of the kit and the release date in their file names
CELL_GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SIMPLE": "211120",
    "SEQ": "220123",
}

CORNERS = {
    "SS": {"role": "slow", "flow": "slow"},
    "TT": {"role": "typical", "flow": "typ"},
    "FF": {"role": "fast", "flow": "fast"},
}

# Hardened blocks bring views per corner from their own run
LEVELS = {
    "merge_bank": {
        "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
        "blocks": [],
    },
    "ferrite_glu": {
        "macros": ["fakeregfile_64x64"],
        "blocks": ["merge_bank"],
    },
}

# Late and early factors by corner role. The slow corner is aged: 5% OCV
# with 4% more on late cell delay, so 1.05 * 1.04 = 1.092. Macros with a
# typical view only get 10% instead of 5%, and at the slow corner
# 1.10 * 1.04 = 1.144.
DERATES = {
    "slow": {"cell": (1.092, 0.95), "net": (1.05, 0.95), "typical_only": (1.144, 0.90)},
    "typical": {"cell": (1.05, 0.95), "net": (1.05, 0.95), "typical_only": (1.10, 0.90)},
    "fast": {"cell": (1.05, 0.95), "net": (1.05, 0.95), "typical_only": (1.10, 0.90)},
}


def cell_libraries(lib_dir, flavours, corner):
    paths = []
    for flavour in flavours:
        for group, date in CELL_GROUPS.items():
            name = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib"
            if not os.path.exists(os.path.join(lib_dir, name)):
                name += ".gz"
            paths.append(os.path.join(lib_dir, name))
    return paths


def block_views(build, block, corner):
    return [os.path.join(build, block, "views", f"{block}_{corner.lower()}.lib")]


def write_make(path, level, lists, macro_lefs, macro_libs):
    with open(path, "w") as out:
        out.write(f"# Grade setup of {level}, written by flow/common/grade_setup.py\n")
        for corner, files in lists.items():
            flow_name = CORNERS[corner]["flow"].upper()
            out.write(f"export {corner}_LIB_FILES = {' '.join(files)}\n")
            out.write(f"export {flow_name}_LIB_FILES = $({corner}_LIB_FILES)\n")
        out.write(f"export GRADE_MACRO_LEFS = {' '.join(macro_lefs)}\n")
        out.write(f"export GRADE_MACRO_LIBS = {' '.join(macro_libs)}\n")


def write_derates(path):
    with open(path, "w") as out:
        out.write("# Derates of the long-life grade by corner role, written by flow/common/grade_setup.py\n\n")
        out.write("namespace eval grade {\n")
        out.write("  variable typical_only {%s}\n" % " ".join(
            sorted({m for level in LEVELS.values() for m in level["macros"]})))
        out.write("  variable derates {\n")
        for role, table in DERATES.items():
            pairs = " ".join(f"{kind} {{{late} {early}}}" for kind, (late, early) in table.items())
            out.write(f"    {role} {{{pairs}}}\n")
        out.write("  }\n")
        out.write("}\n\n")
        out.write(
            "proc grade_derate {role} {\n"
            "  if {![dict exists $grade::derates $role]} {\n"
            "    error \"grade_derate: no corner role '$role'\"\n"
            "  }\n"
            "  set table [dict get $grade::derates $role]\n"
            "  lassign [dict get $table cell] late early\n"
            "  set_timing_derate -cell_delay -late $late\n"
            "  set_timing_derate -cell_delay -early $early\n"
            "  lassign [dict get $table net] late early\n"
            "  set_timing_derate -net_delay -late $late\n"
            "  set_timing_derate -net_delay -early $early\n"
            "  lassign [dict get $table typical_only] late early\n"
            "  foreach macro $grade::typical_only {\n"
            "    set cells [get_lib_cells -quiet */$macro]\n"
            "    if {[llength $cells] == 0} continue\n"
            "    set_timing_derate -cell_delay -late $late $cells\n"
            "    set_timing_derate -cell_delay -early $early $cells\n"
            "  }\n"
            "}\n"
        )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--flavours", default="LVT RVT SLVT")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/grade")
    args = parser.parse_args()

    lib_dir = os.path.join(args.platform, "lib", "NLDM")
    lef_dir = os.path.join(args.platform, "lef")
    flavours = args.flavours.split()
    os.makedirs(args.out, exist_ok=True)

    missing = []
    for level, parts in LEVELS.items():
        macro_libs = [os.path.join(lib_dir, f"{m}.lib") for m in parts["macros"]]
        macro_lefs = [os.path.join(lef_dir, f"{m}.lef") for m in parts["macros"]]
        missing += [p for p in macro_lefs if not os.path.exists(p)]

        lists = {}
        for corner in CORNERS:
            blocks = [v for b in parts["blocks"] for v in block_views(args.build, b, corner)]
            lists[corner] = cell_libraries(lib_dir, flavours, corner) + macro_libs + blocks
        missing += [p for files in lists.values() for p in files
                    if not os.path.exists(p) and not p.startswith(args.build)]
        write_make(os.path.join(args.out, f"{level}.mk"), level, lists, macro_lefs, macro_libs)

    write_derates(os.path.join(args.out, "derate.tcl"))

    if missing:
        for path in sorted(set(missing)):
            print(f"grade_setup: missing kit file {path}", file=sys.stderr)
        return 1
    print(f"grade_setup: {len(LEVELS)} levels, corners {' '.join(CORNERS)}, flavours {' '.join(flavours)} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
