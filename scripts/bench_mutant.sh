#!/bin/bash
# usage: bench_mutant.sh LIST RTL_FILE SED_CASE OUT_DIR RUNS_FILE THREADS PERIOD...
set -u

list=$1
rtl_file=$2
sed_case=$3
out=$4
runs_file=$5
threads=$6
shift 6
periods=("$@")
timeout_seconds=${BENCH_MUTANT_TIMEOUT:-300}
name=$(basename "$sed_case" .sed)

rm -rf "$out"
mkdir -p "$out"

# MUTANT COPY
sed -f "$sed_case" "$rtl_file" > "$out/$(basename "$rtl_file")"
if cmp -s "$rtl_file" "$out/$(basename "$rtl_file")"; then
  echo "$name: the sed case changed nothing in $rtl_file"
  exit 1
fi
if ! grep -qxF "$rtl_file" "$list"; then
  echo "$name: $rtl_file is not in $list"
  exit 1
fi
awk -v from="$rtl_file" -v to="$out/$(basename "$rtl_file")" '$0 == from { $0 = to } { print }' "$list" > "$out/files.f"

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -j "$threads" -MAKEFLAGS OPT_FAST=-O1 --top-module pembroke_sgl_tb -Mdir "$out/obj" -f "$out/files.f" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "$name: build failed"; exit 1; }

# RUNS
status=0
for period in "${periods[@]}"; do
  caught=()
  while read -r run; do
    [ -n "$run" ] || continue
    log="$out/$(echo "$run" | sed 's/+//g; s/ /,/g'),period=$period.log"
    # shellcheck disable=SC2086
    timeout "$timeout_seconds" "$out/obj/Vpembroke_sgl_tb" $run +period_ns="$period" > "$log" 2>&1
    run_status=$?
    if grep -q 'BENCH FAIL' "$log"; then
      caught+=("$run")
    elif [ $run_status -ne 0 ] || ! grep -qx 'BENCH PASS' "$log"; then
      echo "$name at $period ns: '$run' ended with neither BENCH PASS nor BENCH FAIL (exit $run_status, $log)"
      status=1
    fi
  done < "$runs_file"
  if [ ${#caught[@]} -gt 0 ]; then
    echo "$name at $period ns: caught by ${caught[*]}"
  else
    echo "$name at $period ns: SURVIVED every run"
    status=1
  fi
done
exit $status
