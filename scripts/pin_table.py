#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Block pin order for both neighbours
# ============================================================================

import argparse
import csv

LANES = 32
LANE_BITS = 16
CHAINS = 24

NEIGHBOURS = {
    "west": "packet buffer",
    "east": "reduction engine",
    "north": "chip top",
}

LAYERS = {
    "west": "M6",
    "east": "M6",
    "north": "M5",
}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def lanes(name, first, last):
    bits = []
    for lane in range(first, last):
        bits += [f"{name}[{lane * LANE_BITS + bit}]" for bit in range(LANE_BITS)]
    return bits


def data_group(data, controls):
    # Control pins sit between lanes 15 and 16, nearest to every bank
    half = LANES // 2
    return lanes(data, 0, half) + controls + lanes(data, half, LANES)


def edges():
    ingress_controls = ["ing_valid", "ing_ready", "ing_last"] + bus("ing_empty", 5) \
        + ["ing_chunk_start", "ing_chunk_last"]
    egress_controls = ["egr_valid", "egr_ready", "egr_last"] + bus("egr_empty", 5) \
        + ["egr_chunk_start", "egr_chunk_last", "egr_abort"]
    staging_controls = ["stg_rd_valid"] + bus("stg_rd_addr", 7) + ["stg_release", "stg_rd_data_valid"] \
        + bus("stg_written", 8) + ["stg_chunk_error", "stg_abort"]
    result_controls = ["res_valid", "res_last", "res_ready"]

    register = ["reg_req", "reg_write"] + bus("reg_addr", 8) + bus("reg_wdata", 32) \
        + ["reg_ack"] + bus("reg_rdata", 32)
    half = CHAINS // 2
    scan_west = bus("scan_in", CHAINS)[:half] + bus("scan_out", CHAINS)[:half]
    scan_east = bus("scan_in", CHAINS)[half:] + bus("scan_out", CHAINS)[half:]

    # Edge order: north to south on the sides, west to east on the north edge
    return {
        "west": [
            ("ing", data_group("ing_data", ingress_controls)),
            ("egr", data_group("egr_data", egress_controls)),
        ],
        "east": [
            ("stg", data_group("stg_rd_data", staging_controls)),
            ("res", data_group("res_data", result_controls)),
        ],
        "north": [
            ("scan", scan_west + ["scan_en", "test_mode"]),
            ("clock", ["rst_n", "clk", "reg_clk", "reg_rst_n"]),
            ("reg", register),
            ("scan", scan_east),
        ],
    }


OUTPUTS = {
    "ing_ready",
    "egr_valid", "egr_data", "egr_last", "egr_empty", "egr_chunk_start", "egr_chunk_last", "egr_abort",
    "res_ready",
    "stg_rd_data", "stg_rd_data_valid", "stg_written", "stg_chunk_error", "stg_abort",
    "reg_ack", "reg_rdata",
    "scan_out",
}


def direction(pin):
    return "output" if pin.split("[")[0] in OUTPUTS else "input"


def main():
    parser = argparse.ArgumentParser(description="Write the block pin table")
    parser.add_argument("output", help="CSV file to write")
    args = parser.parse_args()

    rows = []
    for edge, groups in edges().items():
        order = 0
        for group, pins in groups:
            for pin in pins:
                rows.append({
                    "pin": pin,
                    "direction": direction(pin),
                    "edge": edge,
                    "group": group,
                    "order": order,
                    "layer": LAYERS[edge],
                    "neighbour": NEIGHBOURS[edge],
                })
                order += 1

    names = [row["pin"] for row in rows]
    if len(names) != len(set(names)):
        raise SystemExit("pin_table: a pin is listed twice")

    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
