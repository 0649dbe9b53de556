#!/bin/bash
# Compares the built databases, DEFs and GDS files of the releases with the sums in
# flow/checks/release_sums.txt. A missing file, an unknown kind or an unread line fails.
#
#   flow/checks/release_sums.sh              every listed sum must match
#   flow/checks/release_sums.sh --negative   runs the comparison on a copy of the list with one sum
#                                            of each kind changed, and must see both fail
set -u
cd "$(dirname "$0")/../.."

compare() {
  local list=$1 failures=0 checked=0 kind sum path rest actual
  while read -r kind sum path rest; do
    case "$kind" in
      ''|'#'*) continue ;;
    esac
    if [ -z "$path" ] || [ -n "$rest" ] || ! [[ "$sum" =~ ^[0-9a-f]{32}$ ]]; then
      echo "FAIL  unread line: $kind $sum $path $rest"
      failures=$((failures + 1))
      continue
    fi
    if [ ! -f "$path" ]; then
      echo "FAIL  $path is missing"
      failures=$((failures + 1))
      continue
    fi
    case "$kind" in
      md5) actual=$(md5sum "$path" | cut -d' ' -f1) ;;
      gds) actual=$(python3 flow/checks/gds_md5.py "$path" | cut -d' ' -f1) ;;
      *) echo "FAIL  unknown kind $kind for $path"; failures=$((failures + 1)); continue ;;
    esac
    checked=$((checked + 1))
    if [ "$actual" = "$sum" ]; then
      echo "pass  $kind $sum $path"
    else
      echo "FAIL  $kind $path: $actual, expected $sum"
      failures=$((failures + 1))
    fi
  done < "$list"
  echo "$checked sums compared, $failures failed"
  [ "$checked" -gt 0 ] && [ "$failures" -eq 0 ]
}

case "${1:-}" in
  "")
    if compare flow/checks/release_sums.txt; then echo "RELEASE SUMS PASS"; exit 0; fi
    echo "RELEASE SUMS FAIL"
    exit 1
    ;;
  --negative)
    status=0
    mkdir -p build/release_sums
    for kind in md5 gds; do
      spoiled=build/release_sums/spoiled_$kind.txt
      # The first sum of this kind has its first digit changed, and the list keeps only that line.
      awk -v kind="$kind" '$1 == kind && !done { d = substr($2, 1, 1); $2 = (d == "0" ? "1" : "0") substr($2, 2); print; done = 1 }' \
        flow/checks/release_sums.txt > "$spoiled"
      if [ "$(wc -l < "$spoiled")" -ne 1 ]; then
        echo "release sums negative: no $kind line to spoil"
        status=1
      elif compare "$spoiled"; then
        echo "release sums negative: a changed $kind sum was not caught"
        status=1
      else
        echo "release sums negative: a changed $kind sum was caught, as expected"
      fi
    done
    exit $status
    ;;
  *)
    echo "usage: flow/checks/release_sums.sh [--negative]"
    exit 1
    ;;
esac
