#!/usr/bin/env bash
# Sequential proofs that surviving mutants are equivalent to the RTL
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
table=tests/mutants/mutants.tsv
names=("$@")
[ ${#names[@]} -gt 0 ] || names=(m94 m102)
out=build/mutants
failed=0

for name in "${names[@]}"; do
  row=$(awk -F'\t' -v n="$name" '$1 == n' "$table")
  if [ -z "$row" ]; then
    echo "$name: not in $table"
    failed=1
    continue
  fi
  IFS=$'\t' read -r _ top parameter wall_s files <<< "$row"
  read -ra file_list <<< "$files"

  # Apply the mutation to a copy of the RTL; a row named m97.map takes m97.patch
  copy=$out/$name/rtl
  patch_file=tests/mutants/${name%%.*}.patch
  rm -rf "$out/$name"
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"
  echo "$name: applying $patch_file"
  if ! patch -s -p1 -d "$out/$name" < "$patch_file"; then
    echo "$name: NOT PROVED (the patch does not apply)"
    failed=1
    continue
  fi
  if diff -rq rtl "$copy" > /dev/null; then
    echo "$name: NOT PROVED (the patch changes nothing)"
    failed=1
    continue
  fi

  # Prove the copy against the RTL within the time budget
  [ "$parameter" = - ] && parameter=""
  echo "$name: proving $top against the original from reset, budget ${wall_s} s"
  start=$(date +%s)
  status=0
  MUTANT_PARAMETER=$parameter tools/mutant_proof.sh "$top" rtl "$copy" "$out/$name/proof" "$wall_s" "${file_list[@]}" || status=$?
  seconds=$(( $(date +%s) - start ))
  case $status in
    0) echo "$name: PROVED equivalent in ${seconds} s" ;;
    1) echo "$name: NOT PROVED (refuted: not equivalent, ${seconds} s)"; failed=1 ;;
    2) echo "$name: NOT PROVED (undecided: no answer within ${wall_s} s, ${seconds} s)"; failed=1 ;;
    *) echo "$name: NOT PROVED (the check could not run, exit $status, ${seconds} s)"; failed=1 ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "MUTANT PROOFS FAIL"
  exit 1
fi
echo "MUTANT PROOFS PASS: ${names[*]}"
