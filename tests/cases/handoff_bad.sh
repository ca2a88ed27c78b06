#!/bin/sh
# Hand-off bad cases: a stale view and two missing views
#
# Each case links the real database into a folder of its own and changes one
# view, and the package must then be refused.

set -u
stages=$1
signoff=$2
sustained=$3
work=$4
python=${HANDOFF_PYTHON:-python3}
root=$(pwd)
failed=0

# Link the stages and the views into a case folder
make_case() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1/views"
  for file in "$root/$stages"/6_final*; do
    ln -s "$file" "$work/$1/"
  done
  for file in "$root/$stages"/views/*.*; do
    ln -s "$file" "$work/$1/views/"
  done
}

# Expect the package to be refused with the given reason
expect_refusal() {
  "$python" scripts/handoff/handoff.py --stages "$work/$1" --signoff "$signoff" --sustained "$sustained" \
    --out "$work/$1/handoff" > "$work/$1.log" 2>&1
  status=$?
  grep '^FAIL ' "$work/$1.log" | head -n 1
  if [ $status -ne 0 ] && [ "$(tail -n 1 "$work/$1.log")" = FAIL ] && grep -q "$2" "$work/$1.log"; then
    echo "handoff-cases: $1 refused as it should"
  else
    echo "handoff-cases: $1 was not refused for '$2' (exit $status)"
    failed=1
  fi
}

# Stale: the TT model's stamp names the database of an earlier run
echo "handoff-cases: stale_view"
make_case stale_view
stamp="$work/stale_view/views/quilotoa_rtx_TT.lib.inputs"
sed 's/^[0-9a-f]\{64\}\(  .*6_final\.odb\)$/0000000000000000000000000000000000000000000000000000000000000000\1/' \
  "$root/$stages/views/quilotoa_rtx_TT.lib.inputs" > "$stamp.new"
rm "$stamp"
mv "$stamp.new" "$stamp"
expect_refusal stale_view "quilotoa_rtx_TT.lib was built from another 6_final.odb"

# Missing: the shift-mode constraints were never written
echo "handoff-cases: missing_view"
make_case missing_view
rm "$work/missing_view/views/quilotoa_rtx_shift.sdc"
expect_refusal missing_view "quilotoa_rtx_shift.sdc is missing"

# Missing: the shift-mode timing model of one corner was never written
echo "handoff-cases: missing_model"
make_case missing_model
rm "$work/missing_model/views/quilotoa_rtx_shift_FF.lib"
expect_refusal missing_model "quilotoa_rtx_shift_FF.lib is missing"

exit $failed
