#!/usr/bin/env python3
import json
import sys

limits = {
    "bench_max_ascan_latency_cycles": 24,
    "bench_beam_sample_cycles": 6.0,
}

report = sys.argv[1]
try:
    with open(report) as file:
        figures = json.load(file)["figures"]
    values = {name: float(figures[name]) for name in limits}
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"FAIL latency: cannot read {report}: {error!r}")
    sys.exit(1)

failed = [name for name in limits if not values[name] <= limits[name]]
verdict = "FAIL" if failed else "PASS"
text = ", ".join(f"{name} {values[name]:g} (limit {limits[name]:g})" for name in limits)
print(f"{verdict} latency: {text}")
sys.exit(1 if failed else 0)
