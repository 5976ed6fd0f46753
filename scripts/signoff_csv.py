#!/usr/bin/env python3
# runs/signoff.csv from the report.json of each level's last signoff run
import csv
import json
import os
import sys

LEVELS = ["nio_io", "nio_slice", "nio_top"]
FIGURES = [
    "bench_read_latency_cycles", "bench_read_throughput_pct", "bench_write_throughput_pct",
    "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions",
    "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells",
    "timed_endpoints", "wire_length_um",
]


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else "runs/signoff.csv"
    rows = []
    for level in LEVELS:
        path = os.path.join("build", "signoff", level, "report.json")
        if not os.path.isfile(path):
            sys.exit(f"signoff_csv: no report {path}")
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        for name in FIGURES:
            if name not in figures:
                sys.exit(f"signoff_csv: {path} has no figure {name}")
            value = figures[name]
            if isinstance(value, float):
                value = float(f"{value:.6g}")
                if value.is_integer():
                    value = int(value)
            rows.append([level, name, value])
    with open(output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)


if __name__ == "__main__":
    main()
