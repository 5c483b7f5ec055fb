#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail

# Arguments are the work folder, the RTL's reference, the netlist, the synthesis stages and,
# for a netlist with scan flops, the word "scan". A scan reference must lack scan_out.
work=$1
reference=$2
netlist=$3
stages=$4
scan=${5:-}
top=${EQCHECK_TOP:-lufira_hmr}
threads=${EQCHECK_THREADS:-8}
budget=${EQCHECK_BUDGET_S:-3600}

# Run in the resolved folder, with every input one folder below, because eqcheck refuses
# paths through symbolic links and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "eqcheck: preparing $work"

# copy the inputs
cp "$reference" "$work/in/reference.v"
if [ -f "$reference.boxes" ]; then
  cp "$reference.boxes" "$work/in/reference.v.boxes"
else
  : > "$work/in/reference.v.boxes"
fi
cp -r "$stages" "$work/in/stages"

# Take the scan outputs off a copy of the netlist: they are not in the RTL's function,
# and the reference drops them too. A reference that is itself a netlist (the synthesized
# netlist, against which an ECO netlist is compared) loses them the same way.
strip_scan_outputs() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if not re.fullmatch(r"\\?scan_out\S*", port))
text = text[:header.start(1)] + kept + text[header.end(1):]
text = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?scan_out\b)", r"\1wire\2", text, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF
}
if [ "$scan" = scan ]; then
  strip_scan_outputs "$netlist" "$work/in/netlist.v"
  if grep -q '^ *output .*scan_out' "$work/in/reference.v"; then
    strip_scan_outputs "$reference" "$work/in/reference.v"
    note="scan_out removed from both netlists, scan_en held 0"
  else
    note="scan_out removed, scan_en held 0"
  fi
else
  cp "$netlist" "$work/in/netlist.v"
  note="functional netlist"
fi

# list the libraries, as synthesis read them
libraries=""
for library in $EQCHECK_LIBERTY; do
  libraries="$libraries${libraries:+, }'$library'"
done

# Let an x of the RTL take any value where the reference's findings name one, as a
# case without a default or an undriven net leaves the choice to synthesis.
golden_x=free
if [ -f "$reference.found" ] && grep -qE '^(x|undriven|full_case|parallel_case) ' "$reference.found"; then
  golden_x=dont_care
fi

# write the job
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$libraries]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['core_clk']"
  if [ "$scan" = scan ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Run it and pass its exit code on, since only 0 means equivalent.
echo "eqcheck: $note, golden_x $golden_x, $threads threads, budget ${budget} s"
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s (0 is equivalent)"
exit $status
