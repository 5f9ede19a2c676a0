#!/usr/bin/env bash
set -euo pipefail

SYNTH_EXE=${SYNTH_EXE:-gatesyn}
EQUIV_EXE=${EQUIV_EXE:-eqcheck}

work= top= threads=4 wall=600
libs=() clocks=() golden=() candidate=() golden_defines=() candidate_defines=()
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --lib) libs+=("$2"); shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --golden) golden+=("$2"); shift 2 ;;
    --candidate) candidate+=("$2"); shift 2 ;;
    --golden-define) golden_defines+=("$2"); shift 2 ;;
    --candidate-define) candidate_defines+=("$2"); shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    *) echo "rtl equiv: unknown option $1" >&2; exit 5 ;;
  esac
done
if [ -z "$work" ] || [ -z "$top" ]; then
  echo "rtl equiv: --work and --top are required" >&2
  exit 5
fi
if [ ${#libs[@]} -eq 0 ] || [ ${#clocks[@]} -eq 0 ] || [ ${#golden[@]} -eq 0 ] || [ ${#candidate[@]} -eq 0 ]; then
  echo "rtl equiv: libraries, clocks, golden and candidate sources are required" >&2
  exit 5
fi
for file in "${libs[@]}" "${golden[@]}" "${candidate[@]}"; do
  if [ ! -f "$file" ]; then
    echo "rtl equiv: missing $file" >&2
    exit 5
  fi
done

# eqcheck refuses paths through links and inputs beside the job, so it runs
# in the real folder with its inputs one level down
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
absolute() { (cd -P "$(dirname "$1")" && echo "$(pwd)/$(basename "$1")"); }
for i in "${!libs[@]}"; do libs[$i]=$(absolute "${libs[$i]}"); done
for i in "${!golden[@]}"; do golden[$i]=$(absolute "${golden[$i]}"); done
for i in "${!candidate[@]}"; do candidate[$i]=$(absolute "${candidate[$i]}"); done
cd "$work"
rm -rf in job.yaml report.json check.log check.out golden.log candidate.log
mkdir in

# Each side is read and flattened by gatesyn and written as Yosys's one-bit
# cells before any optimisation (the stage blast), so registers keep the
# names of the text and pair one to one.
gates() {
  local name=$1; shift
  local options=(--top "$top" --threads "$threads" --dump "blast=in/$name.gates.v" --stop-after blast -o "$name.unused.v")
  local lib
  for lib in "${libs[@]}"; do options+=(--lib "$lib"); done
  if ! "$SYNTH_EXE" "${options[@]}" "$@" > "$name.log" 2>&1 || [ ! -s "in/$name.gates.v" ]; then
    tail -20 "$name.log" >&2
    echo "rtl equiv: the $name's gates were not written" >&2
    exit 4
  fi
}
golden_words=("${golden[@]}")
for define in ${golden_defines[@]+"${golden_defines[@]}"}; do golden_words=(-D "$define" "${golden_words[@]}"); done
candidate_words=("${candidate[@]}")
for define in ${candidate_defines[@]+"${candidate_defines[@]}"}; do candidate_words=(-D "$define" "${candidate_words[@]}"); done
gates golden "${golden_words[@]}"
gates candidate "${candidate_words[@]}"

# job: register by register from the first frame, every input free
quoted() { local out= item; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }
cat > job.yaml <<EOF
input_paths:
  - ['in/golden.gates.v']
  - ['in/candidate.gates.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted "${libs[@]}")]
registers: paired
mode: strict
fine_cells: both
golden_x: free
clock: [$(quoted "${clocks[@]}")]
control_rule: off
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'check.log'
max_reported_differences: 64
EOF

start=$(date +%s)
set +e
"$EQUIV_EXE" --config job.yaml > check.out 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict:' check.out || tail -5 check.out

# A pass must come with a report that compared every point, at least one,
# and left none open.
python3 - "$status" "$seconds" <<'EOF'
import json, sys
status, seconds = int(sys.argv[1]), sys.argv[2]
try:
    report = json.load(open("report.json"))
except (OSError, ValueError) as error:
    print(f"rtl equiv: no report ({error})")
    sys.exit(5 if status == 0 else status)
comparison = report.get("comparison", {})
points = [design.get("compare_points", {}) for design in report.get("designs", [])]
open_points = sum(p.get("open", 0) + p.get("agreed_open", 0) + p.get("broken", 0) + p.get("one_sided", 0)
                  + sum((p.get("skipped") or {}).values()) for p in points)
compared = comparison.get("compare_points_compared")
print(f"rtl equiv: exit {status} ({report.get('verdict')}) in {seconds} s, "
      f"{compared} of {comparison.get('compare_points_comparable')} points compared, "
      f"{open_points} open, {comparison.get('differences_found')} differences")
for difference in comparison.get("differences", [])[:16]:
    print(f"rtl equiv: difference {difference}")
for reason in report.get("reasons", []):
    print(f"rtl equiv: {reason}")
if status == 0 and (report.get("verdict") != "EQUIVALENT" or open_points or not compared
                    or compared != comparison.get("compare_points_comparable")):
    print("rtl equiv: exit 0 without a complete proof")
    sys.exit(5)
sys.exit(status)
EOF
