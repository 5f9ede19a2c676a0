#!/usr/bin/env bash
set -euo pipefail

SYNTH_EXE=${SYNTH_EXE:-gatesyn}
EQUIV_EXE=${EQUIV_EXE:-eqcheck}
template=$(cd "$(dirname "$0")" && pwd)/equiv_job.yaml.in

work= netlist= stages= top= threads=4 wall=600
libs=() clocks=() constants=() removed=() parameters=() defines=() sources=()
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --lib) libs+=("$2"); shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --constant) constants+=("$2"); shift 2 ;;
    --remove-port) removed+=("$2"); shift 2 ;;
    --parameter) parameters+=("$2"); shift 2 ;;
    --define) defines+=("$2"); shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --source) sources+=("$2"); shift 2 ;;
    *) echo "equiv: unknown option $1" >&2; exit 5 ;;
  esac
done
for name in work netlist stages top; do
  if [ -z "${!name}" ]; then
    echo "equiv: --$name is required" >&2
    exit 5
  fi
done
if [ ${#libs[@]} -eq 0 ] || [ ${#clocks[@]} -eq 0 ] || [ ${#sources[@]} -eq 0 ]; then
  echo "equiv: libraries, clocks and sources are required" >&2
  exit 5
fi
for file in "$netlist" "${libs[@]}" "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "equiv: missing $file" >&2
    exit 5
  fi
done
if [ ! -f "$stages/hints.lec" ]; then
  echo "equiv: no synthesis stages in $stages" >&2
  exit 5
fi

# eqcheck refuses paths through links and inputs beside the job, so it runs
# in the real folder with every input copied one level down
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
absolute() { (cd -P "$(dirname "$1")" && echo "$(pwd)/$(basename "$1")"); }
netlist=$(absolute "$netlist")
stages=$(cd -P "$stages" && pwd)
for i in "${!sources[@]}"; do sources[$i]=$(absolute "${sources[$i]}"); done
for i in "${!libs[@]}"; do libs[$i]=$(absolute "${libs[$i]}"); done
cd "$work"
rm -rf in job.yaml report.json check.log check.out ref.log
mkdir in
cp "$netlist" in/net.v
cp -r "$stages" in/stages

# reference from the RTL
ref_options=(--top "$top" -o in/ref.v --findings in/ref.findings --threads "$threads")
for lib in "${libs[@]}"; do ref_options+=(--lib "$lib"); done
for port in "${removed[@]}"; do ref_options+=(--remove-port "$port"); done
for parameter in "${parameters[@]}"; do ref_options+=(-G "$parameter"); done
for define in "${defines[@]}"; do ref_options+=(-D "$define"); done
if ! "$SYNTH_EXE" ref "${ref_options[@]}" "${sources[@]}" > ref.log 2>&1; then
  tail -20 ref.log >&2
  echo "equiv: the reference was not written" >&2
  exit 4
fi
if grep -q '^stop' in/ref.findings; then
  grep '^stop' in/ref.findings >&2
  exit 4
fi

# job
quoted() { local out= item; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }
mapped() { local out= item; for item in "$@"; do out+="${out:+, }${item%%=*}: ${item#*=}"; done; echo "$out"; }
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBERTY@|$(quoted "${libs[@]}")|" \
    -e "s|@CLOCKS@|$(quoted "${clocks[@]}")|" \
    -e "s|@CONSTANTS@|$(mapped "${constants[@]}")|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL@|$wall|" \
    "$template" > job.yaml

# proof
start=$(date +%s)
set +e
"$EQUIV_EXE" --config job.yaml > check.out 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict:' check.out || tail -5 check.out

# A pass must come with a report that compared every point and left none
# open, or it is not taken.
python3 - "$status" "$seconds" <<'EOF'
import json, sys
status, seconds = int(sys.argv[1]), sys.argv[2]
try:
    report = json.load(open("report.json"))
except (OSError, ValueError) as error:
    print(f"equiv: no report ({error})")
    sys.exit(5 if status == 0 else status)
comparison = report.get("comparison", {})
points = [design.get("compare_points", {}) for design in report.get("designs", [])]
open_points = sum(p.get("open", 0) + p.get("agreed_open", 0) + p.get("broken", 0) + p.get("one_sided", 0) for p in points)
print(f"equiv: exit {status} ({report.get('verdict')}) in {seconds} s, "
      f"{comparison.get('compare_points_compared')} of {comparison.get('compare_points_comparable')} points compared, "
      f"{open_points} open, {comparison.get('differences_found')} differences")
for difference in comparison.get("differences", [])[:16]:
    print(f"equiv: difference {difference}")
for reason in report.get("reasons", []):
    print(f"equiv: {reason}")
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing") or []
if failing or diagnosis.get("failing_found"):
    print(f"equiv: {len(failing)} of {diagnosis.get('failing_found')} failing points listed, "
          f"{diagnosis.get('undecided')} undecided")
for point in failing:
    print(f"equiv: failing {point.get('candidate')}")
if status == 0 and (report.get("verdict") != "EQUIVALENT" or open_points
                    or comparison.get("compare_points_compared") != comparison.get("compare_points_comparable")):
    print("equiv: exit 0 without a complete proof")
    sys.exit(5)
sys.exit(status)
EOF
