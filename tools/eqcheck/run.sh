#!/usr/bin/env bash
# tools/eqcheck/run.sh WORK_DIR TOP NETLIST JOB_TEMPLATE THREADS WALL_S LIBERTY..
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in
# the resolved folder with every input in in/ below it.
set -euo pipefail
work=$(readlink -f "$1")
top=$2
netlist=$3
template=$4
threads=$5
wall_s=$6
shift 6
here=$(dirname "$(readlink -f "$0")")

# NETLIST COPY
# scan_out is constant in the RTL and carries the chains after layout, so both sides go without it.
mkdir -p "$work/in"
python3 "$here/remove_ports.py" --top "$top" --port scan_out "$netlist" "$work/in/net.v"
if cmp -s "$netlist" "$work/synth/synth.v"; then
  echo "netlist under test: $netlist (the netlist of the stages run)"
else
  echo "netlist under test: $netlist (another run than the stages; they only guide the search)"
fi

# JOB
liberty=$(printf "'%s', " "$@")
sed -e "s#@LIBERTY@#${liberty%, }#" -e "s#@THREADS@#$threads#" -e "s#@WALL_S@#$wall_s#" \
  "$template" > "$work/job.yaml"

# PROOF
cd "$work"
rm -rf eqcheck.work.* report.json eqcheck.log
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
end=$(date +%s)
grep -h "Verdict" run.log || true
python3 - <<'PY' || true
import json
report = json.load(open("report.json"))
print("verdict:", report["verdict"], "|", report.get("why", ""))
print("claim:", report.get("claim", ""))
comparison = report["comparison"]
print("compare points:", comparison["compare_points_compared"], "of", comparison["compare_points_comparable"],
      "| differences:", comparison["differences_found"])
for difference in comparison["differences"]:
    print("  differs:", difference["golden"], "in frame", difference.get("frames"))
print("peak memory (MB):", report["resources"]["peak_rss_mb"])
PY
echo "eqcheck $top: exit $status, wall $((end - start)) s" | tee "$work/time.txt"
[ "$status" -eq 0 ]
