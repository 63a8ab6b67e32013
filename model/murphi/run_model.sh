#!/usr/bin/env bash
# Check the buffer handshake model with rumur

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/murphi"
limit=300

# Each seeded fault (a patch in faults/) and an error its run must report
# among the first 100.
# The seeded runs use one thread, so the search order and the errors found
# do not change from run to run.
declare -A expected=(
  [bad_answer_first]="first line does not get the newest complete frame"
  [bad_clear_on_return]="invariant \"bar only inside the reader's output frame\" failed"
  [bad_display_bar]="writer writes the buffer the reader holds"
  [bad_end_shown]="a frame that did not end good is shown"
  [bad_registered_swap]="first line does not get the newest complete frame"
  [bad_start_first]="frame dropped while the swap is not barred"
  [bad_unlatched]="window line gets another buffer than the first line"
)

fail() {
  echo "MODEL FAIL: $*"
  exit 1
}

# Find the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    if [ "$tool" = rumur ]; then
      fail "rumur is not installed (apt-get install -y rumur)"
    fi
    fail "$tool is not installed"
  fi
done
mkdir -p "$work" || fail "cannot create $work"

# Generate, build and run one verifier, leaving its output in NAME.log
verify() {
  local model=$1
  local name=$2
  local threads=$3
  local errors=$4
  echo "model: $name: generating with $(rumur --version 2>&1 | head -n 1)"
  if ! rumur --threads "$threads" --max-errors "$errors" --colour off \
      --deadlock-detection stuttering \
      "$model" --output "$work/$name.c" \
      >"$work/$name.gen.log" 2>&1; then
    cat "$work/$name.gen.log"
    fail "$name: rumur could not generate the verifier"
  fi
  if ! cc -O2 -mcx16 -pthread "$work/$name.c" -o "$work/$name" \
      >"$work/$name.cc.log" 2>&1; then
    cat "$work/$name.cc.log"
    fail "$name: the verifier did not compile"
  fi
  echo "model: $name: running on $threads threads, time limit $limit s"
  timeout "$limit" "$work/$name" >"$work/$name.log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    fail "$name: time-out after $limit s"
  fi
  grep -E "states, .* rules fired" "$work/$name.log" | sed "s/^[[:space:]]*/model: $name: /"
}

# Check one size of the model
check() {
  local model=$1
  local name=$2
  verify "$model" "$name" 4 1
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$work/$name.log"; then
    sed -n '/error trace for the error/,/End of the error trace/p' "$work/$name.log"
    grep -E "not hit|error\(s\) found" "$work/$name.log"
    fail "$name: the verifier reported an error (exit status $status, log $work/$name.log)"
  fi
  grep -E "cover .* hit|liveness" "$work/$name.log" | sed "s/^[[:space:]]*/model: $name: /"
  echo "model: $name: pass"
}

selftest() {
  local count=0
  local model name
  for patch in "$here"/faults/bad_*.patch; do
    [ -e "$patch" ] || fail "no seeded-fault patch in $here/faults"
    name=$(basename "$patch" .patch)
    model="$work/$name.m"
    # apply the seeded fault to a copy of the model
    cp "$here/buffer_handshake.m" "$model" || fail "cannot copy the model"
    patch --quiet "$model" "$patch" || fail "$name: the patch does not apply"
    [ -n "${expected[$name]:-}" ] || fail "$name: no expected error listed for it"
    verify "$model" "$name" 1 100
    # Judge by the summary, because a verifier that stops short of its
    # error limit exits with status 0.
    if grep -q "No error found" "$work/$name.log" \
        || ! grep -q "error(s) found" "$work/$name.log"; then
      fail "$name: the seeded fault passed"
    fi
    if ! grep -qF -- "${expected[$name]}" "$work/$name.log"; then
      grep -E "Assertion failed|invariant|deadlock|liveness|not hit" "$work/$name.log"
      fail "$name: failed, but not with: ${expected[$name]}"
    fi
    echo "model: $name: fails as expected (${expected[$name]})"
    count=$((count + 1))
  done
  [ "$count" -eq "${#expected[@]}" ] || fail "found $count seeded-fault models, expected ${#expected[@]}"
  echo "MODEL SELFTEST PASS ($count seeded faults caught)"
}

case "${1:-}" in
  --selftest)
    selftest
    ;;
  "")
    # Enlarge a copy to 4 words and 4 lines
    sed -e 's/^  WORDS: 2;$/  WORDS: 4;/' -e 's/^  MAX_LINES: 2;$/  MAX_LINES: 4;/' \
      "$here/buffer_handshake.m" >"$work/buffer_handshake_4x4.m"
    [ "$(grep -cE '^  (WORDS|MAX_LINES): 4;$' "$work/buffer_handshake_4x4.m")" -eq 2 ] \
      || fail "could not set the 4x4 sizes"
    check "$here/buffer_handshake.m" buffer_handshake
    check "$work/buffer_handshake_4x4.m" buffer_handshake_4x4
    echo "MODEL PASS"
    ;;
  *)
    fail "usage: run_model.sh [--selftest]"
    ;;
esac
