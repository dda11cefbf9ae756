# ============================================================================
# crossing_hold.py
# Crossing hold of the last repair round against sign-off
# ============================================================================

# Run as: python3 scripts/crossing_hold.py build/frm_top/eco2/crossing_hold.rpt \
#   build/signoff/frm_top/timing/func/fast_1p32V_m40C/sta.tsv \
#   build/signoff/frm_top/timing/func/slow_1p08V_125C/sta.tsv
# Paths are matched by endpoint and startpoint.  Sign-off lists only the
# worst paths of each endpoint, so a crossing path that it leaves out is
# counted, not compared.

import sys

if len(sys.argv) != 4:
    sys.exit("usage: crossing_hold.py CROSSING_RPT FAST_TSV SLOW_TSV")

repair = {}
with open(sys.argv[1]) as report:
    for line in report.read().splitlines()[1:]:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{sys.argv[1]}: cannot read '{line}'")
        source, target, slack, endpoint, startpoint = fields
        repair[(endpoint, startpoint)] = (source, target, float(slack))
if not repair:
    sys.exit(f"{sys.argv[1]}: no crossing path")


def signoff_slacks(file_name):
    slacks = {}
    with open(file_name) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            key = (fields[5], fields[6])
            if key in repair:
                slacks[key] = min(float(fields[4]), slacks.get(key, float("inf")))
    return slacks


fast = signoff_slacks(sys.argv[2])
slow = signoff_slacks(sys.argv[3])
both = [key for key in repair if key in fast and key in slow]
if not both:
    sys.exit("no crossing path of the repair is listed by sign-off")

print(f"crossing paths {len(repair)}, listed by sign-off at fast {len(fast)}, at slow {len(slow)}")
for source, target in (("core_clk", "axi_clk"), ("axi_clk", "core_clk")):
    keys = [key for key in both if repair[key][:2] == (source, target)]
    if keys:
        print(f"{source} to {target}: {len(keys)} paths, worst hold: repair "
              f"{min(repair[key][2] for key in keys):.4f} ns, sign-off fast "
              f"{min(fast[key] for key in keys):.4f} ns, slow {min(slow[key] for key in keys):.4f} ns")
difference = [fast[key] - repair[key][2] for key in both]
print(f"sign-off fast less repair: {min(difference):+.4f} to {max(difference):+.4f} ns, "
      f"mean {sum(difference) / len(difference):+.4f} ns")
