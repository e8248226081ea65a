# ============================================================================
# outline.py
# Frozen outline from the routed area at 46%
# ============================================================================
#
# Run as: python3 scripts/outline.py REPORT_JSON
#
# REPORT_JSON is the report of a whole sign-off run on the routed design.
# The area that sign-off counts (cells, taps and macros) is split into the
# part that stays with the netlist and the taps, whose area grows with the
# core. The core is then sized so that the same count gives the target.

import json
import math
import sys

UTILIZATION_PCT = 46.0
ASPECT = 1.6
MARGIN = 2.16
STRAP_M6_PITCH = 5.4
SITE_WIDTH = 0.054

FIGURES = ("utilisation_pct", "core_area_um2", "cell_area_um2", "macro_area_um2",
           "core_width_um", "core_height_um")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: outline.py REPORT_JSON")
    with open(sys.argv[1]) as handle:
        figures = json.load(handle).get("figures", {})
    values = {}
    for name in FIGURES:
        if name not in figures:
            sys.exit(f"outline: figure {name} missing from {sys.argv[1]}")
        value = figures[name]
        values[name] = value["value"] if isinstance(value, dict) else value

    core_area = values["core_area_um2"]
    counted = values["utilisation_pct"] / 100.0 * core_area
    fixed = values["cell_area_um2"] + values["macro_area_um2"]
    taps = counted - fixed
    if taps < 0:
        sys.exit(f"outline: counted area {counted:.1f} um2 is below cells and macros {fixed:.1f} um2")
    tap_density = taps / core_area

    target = UTILIZATION_PCT / 100.0
    new_area = fixed / (target - tap_density)
    width = math.sqrt(new_area / ASPECT)

    # As flow/floorplan.tcl rounds it
    height = round(ASPECT * width / STRAP_M6_PITCH) * STRAP_M6_PITCH
    width = round(height / ASPECT / SITE_WIDTH) * SITE_WIDTH
    expected = 100.0 * (fixed + tap_density * width * height) / (width * height)

    print(f"routed core          {values['core_width_um']:.3f} x {values['core_height_um']:.3f} um, "
          f"{core_area:.1f} um2, {values['utilisation_pct']:.2f} %")
    print(f"cells and macros     {fixed:.1f} um2")
    print(f"taps                 {taps:.1f} um2, {100 * tap_density:.2f} % of the core")
    print(f"core at {UTILIZATION_PCT:.0f} %         {width:.3f} x {height:.3f} um, {width * height:.1f} um2")
    print(f"die                  {width + 2 * MARGIN:.3f} x {height + 2 * MARGIN:.3f} um, "
          f"{(width + 2 * MARGIN) * (height + 2 * MARGIN):.1f} um2")
    print(f"expected utilization {expected:.2f} %")
    print(f"CORE_WIDTH = {width:.3f}")


main()
