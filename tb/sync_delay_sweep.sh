#!/bin/bash
# Bench runs with synchronizer capture delay

set -u

bench="$1"
folder="$2"
shift 2

passed=0
failed=0

for spec in "$@"; do
  expect="${spec%%:*}"
  options="${spec#*:}"
  plusargs="+${options//,/ +}"
  log="$folder/$options.log"

  # Run the bench with the X fill of the sign-off bench
  echo "sync-delay-sweep: run $plusargs, expecting $expect"
  timeout 600 "$bench" +verilator+seed+1 $plusargs > "$log" 2>&1
  status=$?

  # Read the verdict, the latency and the model's count
  bench_pass=0
  bench_fail=0
  grep -q '^BENCH PASS' "$log" && bench_pass=1
  grep -q '^BENCH FAIL' "$log" && bench_fail=1
  latency=$(sed -n 's/.*deskew: latest frame start to acquired timestamp \([0-9]*\) core cycles/\1/p' "$log" | sort -n | tail -1)
  late=$(sed -n 's/^sync capture delay: \([0-9]*\) late captures, \([0-9]*\) input changes.*/\1 \2/p' "$log")
  late_captures="${late% *}"
  input_changes="${late#* }"
  worst="not measured"
  [ -n "$latency" ] && worst="$latency cycles"
  echo "  exit $status, BENCH PASS $bench_pass, BENCH FAIL $bench_fail, worst deskew $worst," \
       "${late_captures:-no} late captures of ${input_changes:-no} input changes"
  grep -E '^\s+failed: ' "$log" | head -5

  # Judge the run: the model must have acted, and the bench must pass, or
  # fail on the named check
  verdict="FAIL"
  ran=0
  [ $status -eq 0 ] && [ $((bench_pass + bench_fail)) -eq 1 ] && ran=1
  if [ -z "$late" ] || [ "$late_captures" -eq 0 ]; then
    verdict="FAIL (no late capture counted)"
  elif [ $ran -eq 0 ]; then
    verdict="FAIL (the run did not end with one verdict)"
  else
    case "$expect" in
      pass)
        [ $bench_pass -eq 1 ] && verdict="ok" ;;
      fail=?*)
        wanted="${expect#fail=}"
        [ $bench_fail -eq 1 ] && grep -E '^\s+failed: ' "$log" | grep -q "$wanted" \
          && verdict="ok (failed on $wanted as expected)" ;;
      *)
        verdict="FAIL (expectation $expect is neither pass nor fail=CHECK)" ;;
    esac
  fi
  echo "  $verdict, log $log"
  if [ "${verdict%% *}" = ok ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "sync-delay-sweep: $passed of $((passed + failed)) runs as expected"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
