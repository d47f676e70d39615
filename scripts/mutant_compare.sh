#!/usr/bin/env bash
# ============================================================================
# mutant_compare.sh
# Port traces of hand-applied mutants against the RTL
# ============================================================================

# Arguments: BUILD LANES DESIGN_DESCRIPTION SIGNOFF_CONFIG PERIOD NAME...,
# where each NAME is a patch tb/mutants/NAME.diff on the RTL

set -euo pipefail

build=$1; lanes=$2; description=$3; config=$4; period=$5; shift 5
root=$(pwd)
python=${PYTHON:-/usr/bin/python3}
verilator=${VERILATOR:-verilator}
jobs=${MUTANT_JOBS:-4}
mkdir -p "$build"

# ============================================================================
# Runs
# ============================================================================

# The gating entry is left out: it repeats runs of dbf_tb with checkers bound
# into submodules, which the sign-off's flattened mutants do not carry
runs=$build/runs.txt
$python - "$description" "$config" > "$runs" <<'PY'
import json, sys, tomllib
description = json.load(open(sys.argv[1]))
config = tomllib.load(open(sys.argv[2], "rb"))
for args in description["bench"]["plusargs"]:
    print("dbf_tb " + args)
for entry in config.get("extra_bench", []):
    if any("gating" in name for name in entry["files"]):
        continue
    for args in entry["plusargs"]:
        print(entry["top"] + " " + args)
PY
tops=$(cut -d ' ' -f 1 "$runs" | sort -u)

# ============================================================================
# Builds
# ============================================================================

# The sign-off's mutants are netlists without the RTL's assertions, so every
# copy is built without them as well
build_copy() {
  local name=$1 source=$build/$1/src
  rm -rf "$build/$name"
  mkdir -p "$source/sim"
  cp -r rtl "$source/rtl"
  cp sim/rtl.f "$source/sim/rtl.f"
  if [ "$name" != reference ]; then
    patch -s -p1 -d "$source" < "tb/mutants/$name.diff"
  fi
  for top in $tops; do
    local bench="$root/tb/dbf_ref_pkg.sv $root/tb/dbf_tb.sv"
    case $top in
      dbf_extra_tb)   bench="$root/tb/dbf_ref_pkg.sv $root/tb/extra/dbf_extra_tb.sv" ;;
      dbf_disable_tb) bench="$root/tb/disable/dbf_disable_tb.sv" ;;
    esac
    ( cd "$source" && $verilator --binary --timing --no-assert -Wno-fatal -j "$jobs" --top-module $top \
        -Mdir "../obj_$top" +define+DBF_LANES="$lanes" -f sim/rtl.f \
        $bench "$root/tb/mutants/dbf_port_trace.sv" ) \
      > "$build/$name/build_$top.log" 2>&1 \
      || { grep -E '%Error' "$build/$name/build_$top.log"; return 1; }
  done
}

run_copy() {
  local name=$1
  mkdir -p "$build/$name/logs" "$build/$name/traces"
  while read -r top args; do
    local run
    run=$(echo "$top $args" | tr -d '+' | tr ' =' ',-')
    echo "$build/$name/obj_$top/V$top +verilator+seed+1 +verilator+rand+reset+1 $args +period_ns=$period" \
         "+port_trace=$build/$name/traces/$run.txt > $build/$name/logs/$run.log 2>&1 < /dev/null"
  done < "$runs" | xargs -P "$jobs" -I{} sh -c '{}' || true
}

reference_built=1
for top in $tops; do
  [ -x "$build/reference/obj_$top/V$top" ] || reference_built=0
done
if [ $reference_built = 0 ]; then
  build_copy reference
  run_copy reference
fi

# ============================================================================
# Comparison
# ============================================================================

for name in "$@"; do
  build_copy "$name"
  run_copy "$name"
  summary=$build/$name/summary.txt
  : > "$summary"
  while read -r top args; do
    run=$(echo "$top $args" | tr -d '+' | tr ' =' ',-')
    log=$build/$name/logs/$run.log
    verdict=FAIL
    if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      verdict=pass
    fi
    trace=$($python scripts/port_trace_compare.py "$build/reference/traces/$run.txt" \
            "$build/$name/traces/$run.txt")
    printf '%-36s %-5s %s\n' "$run" "$verdict" "$trace" >> "$summary"
  done < "$runs"
  # The traces of a mutant are large and only the summary is kept
  rm -rf "$build/$name/traces"
  for top in $tops; do rm -rf "$build/$name/obj_$top"; done

  same=$(grep -c ' same' "$summary" || true)
  echo "== $name: $same of $(wc -l < "$runs") runs with equal port traces"
  cat "$summary"
done
