#!/usr/bin/env bash
# Issue and stall trace of every transform against the model, for every case
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/trace
lanes=$(sed -n 's/^ *parameter int LANES = \([0-9]\).*/\1/p' rtl/medano.sv)
cases=(workload modes malformed single)

echo "trace: LANES=$lanes"
python3 model/gen_cases.py --lanes "$lanes" --out "$out/cases" "${cases[@]}" > "$out.gen.log" 2>&1 \
  || { echo "trace: model failed"; cat "$out.gen.log"; exit 1; }
bash scripts/sim_build.sh "$out/sim" tests/trace/fde_trace_monitor.sv \
  || { echo "trace: build failed"; exit 1; }

failed=0
for case in "${cases[@]}"; do
  echo "trace: case $case"
  "$out/sim/obj/sim" "+case=$case" +period_ns=10 > "$out/$case.log" 2>&1
  if ! tail -n 5 "$out/$case.log" | grep -q "BENCH PASS"; then
    echo "trace: case $case did not pass the bench"
    failed=1
    continue
  fi
  python3 scripts/trace_compare.py "$out/$case.log" "$out/cases/$case" || failed=1
done
[ "$failed" -eq 0 ] && echo "trace: every transform matches the model"

# Revision B, on the patched copy and its own cases
src=build/revb/src
out_b=$PWD/build/revb/trace
cases_b=(revb/workload revb/modes revb/exit malformed single)
mkdir -p "$out_b"

echo "trace: revision B, sources in $src"
make -s revb-src > "$out_b/src.log" 2>&1 \
  || { echo "trace: make revb-src failed"; tail -n 20 "$out_b/src.log"; exit 1; }
lanes_b=$(sed -n 's/^ *parameter int LANES = \([0-9]\).*/\1/p' "$src/rtl/medano.sv")
echo "trace: revision B LANES=$lanes_b"

# Write revision B's expected traces, and hold every word of the committed cases to the model
rm -rf "$out_b/cases"
python3 model/gen_cases.py --lanes "$lanes_b" --revision B --out "$out_b/cases" "${cases_b[@]#revb/}" \
  > "$out_b/gen.log" 2>&1 || { echo "trace: revision B model failed"; cat "$out_b/gen.log"; exit 1; }
failed_b=0
for case in "${cases_b[@]}"; do
  for file in smp chn exp frames; do
    if ! cmp -s <(grep -v '^//' "tests/cases/$case/$file.mem") <(grep -v '^//' "$out_b/cases/${case#revb/}/$file.mem"); then
      echo "trace: tests/cases/$case/$file.mem is not what the revision B model writes"
      failed_b=1
    fi
  done
done
[ "$failed_b" -eq 0 ] || exit 1
echo "trace: ${#cases_b[@]} committed cases equal the revision B model's"

# Build the patched copy with its own file lists
bash "$src/scripts/sim_build.sh" "$out_b/sim" tests/trace/fde_trace_monitor.sv \
  || { echo "trace: revision B build failed"; exit 1; }

for case in "${cases_b[@]}"; do
  name=${case#revb/}
  echo "trace: revision B case $case"
  "$out_b/sim/obj/sim" "+case=$case" +period_ns=10 > "$out_b/$name.log" 2>&1
  if ! tail -n 5 "$out_b/$name.log" | grep -q "BENCH PASS"; then
    echo "trace: revision B case $case did not pass the bench"
    failed_b=1
    continue
  fi
  python3 scripts/trace_compare.py "$out_b/$name.log" "$out_b/cases/$name" || failed_b=1
done
[ "$failed_b" -eq 0 ] && echo "trace: every revision B transform matches the model"

[ "$failed" -eq 0 ] && [ "$failed_b" -eq 0 ]
