#!/usr/bin/env bash
# ==============================================================================
# equiv_netlists.sh : eqcheck proof of one netlist against another
# ==============================================================================

set -euo pipefail

if [[ $# -ne 5 && $# -ne 6 ]]; then
  echo "usage: $0 WORK_DIR GOLDEN.v CANDIDATE.v TOP CONSTANTS [UNCOMPARED_OUTPUTS]" >&2
  exit 2
fi

work=$(realpath -m "$1")
golden=$2
candidate=$3
top=$4
constants=$5
uncompared=${6:-}

# eqcheck refuses linked paths and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# Outputs that scan stitching rewired become inner wires of both netlists
for port in $uncompared; do
  for netlist in "$work/in/golden.v" "$work/in/candidate.v"; do
    perl -0pi -e "s/(module\s+$top\s*\([^;]*?)[,\s]*\b$port\b([^;]*?\);)/\$1\$2/; \
                  s/\boutput\s+((\[[^\]]*\]\s*)?)$port;/wire \$1$port;/" "$netlist"
  done
done

libraries=$(tclsh <<'TCL'
source flow/common/platform.tcl
puts [join [lmap file [liberty_files ss] { format '%s' $file }] ", "]
TCL
)

# Registers pair by name; the candidate may hold scan flops and repair cells
cat > "$work/job.yaml" <<YAML
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
registers: paired
mode: strict
clock: ['clk']
constants: $constants
control_rule: off
threads: 4
budget_wall_s: 1800
report_json: report.json
YAML

cd "$work"
if eqcheck --config job.yaml > eqcheck.log 2>&1; then
  grep -o 'Verdict: .*' eqcheck.log
else
  grep -o 'Verdict: .*' eqcheck.log || tail -5 eqcheck.log
  exit 1
fi
