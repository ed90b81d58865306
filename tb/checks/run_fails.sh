#!/usr/bin/env bash
# usage: tb/checks/run_fails.sh OUT
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?usage: run_fails.sh OUT}
# revision, patch, run and the error that must appear
cases=(
  "txfb;transform_test_enable;+test=idle;transform gate: test enable"
  "txfb;transform_enable_open;+test=idle;transform gate: enable"
  "txfb;count_carry_lost;+test=workload +count_wrap;SYMBOL_COUNT 0x00000000"
  "txfb_monitor;transform_test_enable;+test=idle;transform gate: test enable"
  "txfb_monitor;monitor_test_enable;+test=idle;monitor gate: test enable"
  "txfb_monitor;monitor_enable_open;+test=idle;monitor gate: enable"
  "txfb_monitor;count_carry_lost;+test=workload +count_wrap;SYMBOL_COUNT 0x00000000"
  "txfb;config_count_bit15;+test=registers +error_wrap;CONFIG_ERRORS 0x0000 after 0x7fff"
  "txfb_monitor;monitor_busy_product;+test=idle;monitor gate: enable"
  "txfb_monitor;flag_waiting_inverted;+test=idle;monitor gate: enable"
)

status=0
for entry in "${cases[@]}"; do
  IFS=";" read -r revision patch run expected <<< "$entry"
  copy=$out/$revision-$patch
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  if ! patch -s -d "$copy" -p1 < "$root/tests/cases/mutants/$patch.patch"; then
    echo "FAIL $revision $patch: the patch does not apply"
    status=1
    continue
  fi
  python3 "$root/tb/checks/run_checks.py" "$revision" --rtl "$copy/rtl" --out "$copy" \
    --runs "$run" > "$copy/checks.log" 2>&1
  result=$?
  if [ $result -ne 0 ] && grep -q "ERROR .*$expected" "$copy/checks.log"; then
    echo "PASS $revision $patch fails as it must: $(grep -m1 "ERROR" "$copy/checks.log" | sed 's/^ *//')"
  else
    echo "FAIL $revision $patch: exit $result, no '$expected' error (log $copy/checks.log)"
    status=1
  fi
done
exit $status
