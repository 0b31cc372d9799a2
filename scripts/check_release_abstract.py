#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_handoff_lef import Unparsed, read_lef  # noqa: E402

NAME = "release_abstract"


# a grade's abstract against release 1.0's: size, origin, and every pin's
# direction, use and shapes
def compare_lef(release_path, grade_path, macro):
    release = read_lef(release_path, macro)
    grade = read_lef(grade_path, macro)
    faults = []
    for key in ("size", "origin"):
        if release[key] != grade[key]:
            faults.append(f"{key} {grade[key]} in the grade, {release[key]} in release 1.0")
    for pin in sorted(set(release["pins"]) | set(grade["pins"])):
        if pin not in grade["pins"]:
            faults.append(f"pin {pin} is missing from the grade")
            continue
        if pin not in release["pins"]:
            faults.append(f"pin {pin} is not in release 1.0")
            continue
        for key in ("direction", "use"):
            if release["pins"][pin][key] != grade["pins"][pin][key]:
                faults.append(f"pin {pin} is {grade['pins'][pin][key]} in the grade, "
                              f"{release['pins'][pin][key]} in release 1.0")
        ours = set(grade["pins"][pin]["shapes"])
        theirs = set(release["pins"][pin]["shapes"])
        for layer, x0, y0, x1, y1 in sorted(ours - theirs):
            faults.append(f"pin {pin} has {layer} {x0:g} {y0:g} {x1:g} {y1:g} in the grade only")
        for layer, x0, y0, x1, y1 in sorted(theirs - ours):
            faults.append(f"pin {pin} has {layer} {x0:g} {y0:g} {x1:g} {y1:g} in release 1.0 only")
    return faults, f"{macro}: size {grade['size'][0]:.3f} x {grade['size'][1]:.3f} um, {len(grade['pins'])} pins"


def def_components(path, masters):
    placed = {}
    in_components = False
    statement = []
    with open(path, errors="replace") as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "COMPONENTS":
                in_components = True
                continue
            if not in_components:
                continue
            if fields[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise Unparsed(f"{path}: component {' '.join(statement[:3])} has no end")
                return placed
            statement += fields
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise Unparsed(f"{path}: cannot read component {' '.join(statement[:4])}")
            name, master = statement[1], statement[2]
            if master in masters:
                for status in ("FIXED", "PLACED"):
                    if status in statement:
                        at = statement.index(status)
                        if statement[at + 1] != "(" or statement[at + 4] != ")":
                            raise Unparsed(f"{path}: cannot read the place of {name}")
                        placed[name] = (master, int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                        break
                else:
                    raise Unparsed(f"{path}: macro {name} is not placed")
            statement = []
    raise Unparsed(f"{path}: no COMPONENTS section")


# every macro of release 1.0 stands in the grade at the same place and
# orientation, and the grade has no macro that release 1.0 lacks
def compare_macros(release_path, grade_path, masters):
    release = def_components(release_path, masters)
    grade = def_components(grade_path, masters)
    if not release:
        raise Unparsed(f"{release_path}: no macro of {', '.join(sorted(masters))}")
    faults = []
    for name in sorted(set(release) | set(grade)):
        if name not in grade:
            faults.append(f"macro {name} is missing from the grade")
        elif name not in release:
            faults.append(f"macro {name} is not in release 1.0")
        elif release[name] != grade[name]:
            master, x, y, orient = grade[name]
            _, rx, ry, rorient = release[name]
            faults.append(f"macro {name} stands at ({x} {y}) {orient} in the grade, ({rx} {ry}) {rorient} "
                          f"in release 1.0")
    return faults, f"{len(grade)} macros"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-lef")
    parser.add_argument("--grade-lef")
    parser.add_argument("--macro")
    parser.add_argument("--release-def")
    parser.add_argument("--grade-def")
    parser.add_argument("--masters", nargs="+")
    args = parser.parse_args()
    faults = []
    try:
        if args.release_lef or args.grade_lef:
            if not (args.release_lef and args.grade_lef and args.macro):
                parser.error("--release-lef needs --grade-lef and --macro")
            found, summary = compare_lef(args.release_lef, args.grade_lef, args.macro)
            faults += found
            print(f"{NAME}: abstract {summary}")
        if args.release_def or args.grade_def:
            if not (args.release_def and args.grade_def and args.masters):
                parser.error("--release-def needs --grade-def and --masters")
            found, summary = compare_macros(args.release_def, args.grade_def, set(args.masters))
            faults += found
            print(f"{NAME}: placement of {summary}")
        if not (args.release_lef or args.release_def):
            parser.error("nothing to compare")
    except (Unparsed, OSError) as error:
        print(f"{NAME}: FAIL: {error}")
        return 1
    for fault in faults:
        print(f"{NAME}: {fault}")
    if faults:
        print(f"{NAME}: FAIL: {len(faults)} differences from release 1.0")
        return 1
    print(f"{NAME}: PASS: the same as release 1.0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
