#!/bin/bash
# Testbench runs in Verilator or the four-state simulator

set -u
cd "$(dirname "$0")/.."

mode=verilator
bench=""
while [ $# -gt 0 ]; do
  case "$1" in
    --sim)
      mode=sim
      shift
      ;;
    --bench)
      [ $# -ge 2 ] || { echo "--bench needs the top of an extra bench"; exit 1; }
      bench=$2
      shift 2
      ;;
    *)
      break
      ;;
  esac
done
case "${1:-}" in
  -h|--help)
    echo "usage: tests/run_bench.sh [--sim] [--bench TOP] [RUN ...]"
    echo "  --sim           run in the four-state simulator (tools/run_sim.sh) instead of Verilator"
    echo "  --bench TOP     run the extra bench TOP of the sign-off configuration instead of design.json's"
    echo "  RUN             a run name such as test=backpressure,seed=1, or its first part (test=backpressure);"
    echo "                  default every run of design.json"
    echo "  NO_BUILD=1      reuse the last Verilator build"
    echo "  RANDOM_START=N  start every run from a random state with seed N (the reset runs of"
    echo "                  design.json start from the random states of their own seeds)"
    exit 0
    ;;
esac
period_ns=0.941
build=build/bench/$mode${bench:+-$bench}
mkdir -p "$build"

# Collect sources and runs from design.json, its extra benches and the sign-off macro models
python3 - "$build" "$bench" <<'PY' || exit 1
import json, sys, tomllib, pathlib
build = pathlib.Path(sys.argv[1])
wanted = sys.argv[2]
design = json.load(open("design.json"))
extra = []
# Read the macro models from the product's configuration and the files that it includes
models = []
configs = [pathlib.Path("signoff/pyrope_prec.toml")]
while configs:
    config = configs.pop(0)
    if not config.exists():
        print(f"missing configuration: {config}")
        sys.exit(1)
    settings = tomllib.load(open(config, "rb"))
    included = settings.get("include", [])
    configs += [pathlib.Path(name) for name in ([included] if isinstance(included, str) else included)]
    for macro in settings.get("macro", []):
        models += macro.get("model", [])
    extra += settings.get("extra_bench", [])
if not models:
    print("no macro models in signoff/pyrope_prec.toml or its includes")
    sys.exit(1)
cells = sorted(str(p) for p in pathlib.Path("tb/cells").glob("*.sv"))
bench = design["bench"]
if wanted:
    matches = [entry for entry in extra if entry.get("top") == wanted]
    if len(matches) != 1:
        print(f"no single extra bench with top {wanted} in signoff/pyrope_prec.toml or its includes")
        sys.exit(1)
    bench = matches[0]
    files = design["files"] + models + cells + bench["files"]
else:
    # The stall coverage probe reaches inside the sequencer, so it is bound only in these runs, not in the sign-off bench
    files = design["files"] + models + cells + bench["files"] + ["tb/prec_tb_probe.sv"]
missing = [f for f in files if not pathlib.Path(f).exists()]
if missing:
    print("missing sources: " + " ".join(missing))
    sys.exit(1)
(build / "files.f").write_text("\n".join(files) + "\n")
(build / "top").write_text(bench["top"] + "\n")
(build / "design_top").write_text(design["top"] + "\n")
(build / "runs").write_text("\n".join(bench["plusargs"]) + "\n")
PY
top=$(cat "$build/top")
design_top=$(cat "$build/design_top")

# Build once for Verilator
if [ "$mode" = verilator ] && [ "${NO_BUILD:-0}" != 1 ]; then
  echo "building $top in $build/obj"
  start=$(date +%s.%N)
  # Compile without optimization, because the testbench's main process becomes one source of about 16 MB
  # that takes over ten minutes at -O1 and one at -O0, while each run still ends in a few seconds.
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique --x-assign unique \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
       -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$build/obj" \
       -f "$build/files.f" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
  fi
  echo "built in $(echo "$(date +%s.%N) - $start" | bc | cut -c1-5) s"
fi

# Run each entry, or only the named ones
failed=0
total=0
summary=""
while IFS= read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ $# -gt 0 ]; then
    wanted=0
    for run in "$@"; do
      [ "$run" = "$name" ] || [ "$run" = "${name%%,*}" ] && wanted=1
    done
    [ $wanted = 1 ] || continue
  fi
  log="$build/$(echo "$name" | tr '=,' '_-').log"
  echo "run $name"
  start=$(date +%s.%N)
  if [ "$mode" = verilator ]; then
    start_state=""
    if [ -n "${RANDOM_START:-}" ]; then
      start_state="+verilator+rand+reset+2 +verilator+seed+$RANDOM_START"
    fi
    timeout 300 "$build/obj/V$top" $plusargs $start_state +period_ns=$period_ns > "$log" 2>&1
    status=$?
  else
    # Take the random start state's seed from the run's Verilator options, which the simulator ignores
    start_seed=${RANDOM_START:-}
    if [ -z "$start_seed" ] && [[ "$plusargs" == *+verilator+rand+reset+2* ]]; then
      start_seed=$(echo "$plusargs" | sed -n 's/.*+verilator+seed+\([0-9][0-9]*\).*/\1/p')
    fi
    START_SEED=$start_seed START_MODULE=$design_top \
      timeout 600 tools/run_sim.sh "$build/files.f" "$top" $plusargs +period_ns=$period_ns > "$log" 2>&1
    status=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # Judge the exit status too, because the four-state simulator reports a failed assertion
  # and still runs on to the testbench's BENCH PASS, then exits with 1.
  # Verilator adds its own lines after $finish, which start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
    grep -m 5 "ERROR\|MISMATCH\|PROTOCOL\|BENCH FAIL\|%Error" "$log"
    if [ $status = 124 ]; then
      echo "$name: timed out, see $log"
    elif [ $status != 0 ]; then
      echo "$name: exit status $status, see $log"
    fi
  fi
  figure=$(grep "^FIGURE" "$log" | tr '\n' ' ')
  if [ "$mode" = sim ] && [ -n "$start_seed" ]; then
    figure="random start, seed $start_seed $figure"
  fi
  summary="$summary$(printf '%-28s %-5s %7.2f s  %s' "$name" "$result" "$seconds" "$figure")\n"
done < "$build/runs"

printf '\n%-28s %-5s %9s\n' run result time
printf "$summary"
printf 'total %.2f s, %d failed\n' "$total" "$failed"
[ $failed = 0 ]
