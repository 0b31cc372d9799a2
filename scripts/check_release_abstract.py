#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_handoff_lef import Unparsed, read_lef  # noqa: E402

NAME = "release_abstract"


# a build's abstract against release 1.0's: size, origin, and every pin's
# direction, use and shapes
def compare_lef(release_path, build_path, macro):
    release = read_lef(release_path, macro)
    build = read_lef(build_path, macro)
    faults = []
    for key in ("size", "origin"):
        if release[key] != build[key]:
            faults.append(f"{key} {build[key]} in the build, {release[key]} in release 1.0")
    for pin in sorted(set(release["pins"]) | set(build["pins"])):
        if pin not in build["pins"]:
            faults.append(f"pin {pin} is missing from the build")
            continue
        if pin not in release["pins"]:
            faults.append(f"pin {pin} is not in release 1.0")
            continue
        for key in ("direction", "use"):
            if release["pins"][pin][key] != build["pins"][pin][key]:
                faults.append(f"pin {pin} is {build['pins'][pin][key]} in the build, "
                              f"{release['pins'][pin][key]} in release 1.0")
        ours = set(build["pins"][pin]["shapes"])
        theirs = set(release["pins"][pin]["shapes"])
        for layer, x0, y0, x1, y1 in sorted(ours - theirs):
            faults.append(f"pin {pin} has {layer} {x0:g} {y0:g} {x1:g} {y1:g} in the build only")
        for layer, x0, y0, x1, y1 in sorted(theirs - ours):
            faults.append(f"pin {pin} has {layer} {x0:g} {y0:g} {x1:g} {y1:g} in release 1.0 only")
    return faults, f"{macro}: size {build['size'][0]:.3f} x {build['size'][1]:.3f} um, {len(build['pins'])} pins"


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


# every macro of release 1.0 stands in the build at the same place and
# orientation, and the build has no macro that release 1.0 lacks
def compare_macros(release_path, build_path, masters):
    release = def_components(release_path, masters)
    build = def_components(build_path, masters)
    if not release:
        raise Unparsed(f"{release_path}: no macro of {', '.join(sorted(masters))}")
    faults = []
    for name in sorted(set(release) | set(build)):
        if name not in build:
            faults.append(f"macro {name} is missing from the build")
        elif name not in release:
            faults.append(f"macro {name} is not in release 1.0")
        elif release[name] != build[name]:
            master, x, y, orient = build[name]
            _, rx, ry, rorient = release[name]
            faults.append(f"macro {name} stands at ({x} {y}) {orient} in the build, ({rx} {ry}) {rorient} "
                          f"in release 1.0")
    return faults, f"{len(build)} macros"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-lef")
    parser.add_argument("--build-lef")
    parser.add_argument("--macro")
    parser.add_argument("--release-def")
    parser.add_argument("--build-def")
    parser.add_argument("--masters", nargs="+")
    args = parser.parse_args()
    faults = []
    try:
        if args.release_lef or args.build_lef:
            if not (args.release_lef and args.build_lef and args.macro):
                parser.error("--release-lef needs --build-lef and --macro")
            found, summary = compare_lef(args.release_lef, args.build_lef, args.macro)
            faults += found
            print(f"{NAME}: abstract {summary}")
        if args.release_def or args.build_def:
            if not (args.release_def and args.build_def and args.masters):
                parser.error("--release-def needs --build-def and --masters")
            found, summary = compare_macros(args.release_def, args.build_def, set(args.masters))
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
