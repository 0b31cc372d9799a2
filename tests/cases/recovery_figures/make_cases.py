#!/usr/bin/env python3
# writes the recovery check's cases from base revision 2's figures:
# python3 tests/cases/recovery_figures/make_cases.py

import copy
import json
from pathlib import Path

here = Path(__file__).resolve().parent
base = here.parent.parent.parent / "reference" / "base-2" / "baseline"
made_by = "tests/cases/recovery_figures/make_cases.py"

for level, hold in (("dpu_tile", 900), ("dpu_cluster", 700)):
    data = json.loads((base / (level + ".json")).read_text())

    # met: 12% less power and 6% less area in every class, fewer hold buffers
    met = copy.deepcopy(data)
    met["made_by"] = made_by
    for row in met["classes"]:
        row["area_um2"] *= 0.94
        for part in ("internal", "switching", "leakage"):
            row[part] *= 0.88
    met["totals"]["area_um2"] *= 0.94
    for group, parts in met["power"]["groups"].items():
        if group != "macros":
            for part in ("internal", "switching", "leakage"):
                parts[part] *= 0.88
    cells = met["power"]["signoff"]["power_mw"] - met["power"]["signoff"]["macro_power_mw"]
    met["power"]["signoff"]["power_mw"] -= 0.12 * cells
    met["hold_paths"]["total"] = hold
    (here / (level + "_met.json")).write_text(json.dumps(met, indent=1) + "\n")

    # unpowered: the power section is lost
    unpowered = copy.deepcopy(met)
    del unpowered["power"]
    (here / (level + "_unpowered.json")).write_text(json.dumps(unpowered, indent=1) + "\n")
