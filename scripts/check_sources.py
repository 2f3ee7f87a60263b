# ---------------------------------------------------------------------------
# check_sources.py - sign-off power sources against the floorplan's bumps
# ---------------------------------------------------------------------------

import sys
import tomllib

config_path, written_path = sys.argv[1], sys.argv[2]

with open(config_path, "rb") as config_file:
    config = tomllib.load(config_file)
with open(written_path, "rb") as written_file:
    written = tomllib.load(written_file)

configured = config.get("power", {}).get("sources", {})
floorplan = written.get("sources", {})

failures = 0
for net in sorted(set(configured) | set(floorplan)):
    have = [tuple(point) for point in configured.get(net, [])]
    want = [tuple(point) for point in floorplan.get(net, [])]
    if not want:
        print(f"FAIL {net}: the floorplan wrote no feed points")
        failures += 1
    elif have != want:
        missing = len(set(want) - set(have))
        extra = len(set(have) - set(want))
        print(f"FAIL {net}: {len(have)} points configured, {len(want)} written, "
              f"{missing} missing and {extra} not written")
        failures += 1
    else:
        print(f"PASS {net}: {len(have)} feed points as written")

if not floorplan:
    print("FAIL no feed points in the floorplan's report")
    failures += 1
sys.exit(1 if failures else 0)
