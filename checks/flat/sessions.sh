#!/bin/bash
# Flat sta sessions

check=$1
script=$2
level=$3
modes=$4
corners=$5
out=${FLAT_OUT:-build/checks_flat}
sta=${STA:-sta}
threads=${FLAT_THREADS:-4}
mkdir -p "$out"

# Run one session a mode and corner
# Several corners loaded in one session mix their delays, so each corner gets a session of its own.
sessions=0
passed=0
failed=""
for mode in $modes; do
  for corner in $corners; do
    sessions=$((sessions + 1))
    tag=${level}_${mode}_${corner}
    log=$out/${check}_${tag}.log
    libraries_name=FLAT_LIBS_$corner
    echo "$check: $tag running"
    env FLAT_LEVEL="$level" FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_LIBS="${!libraries_name}" FLAT_OUT="$out" \
      "$sta" -threads "$threads" -no_splash -exit "$script" > "$log" 2>&1
    status=$?

    # Show the figures and judge the session
    # A session passes only with exit 0 and its own PASS line, so a crash or a cut log fails.
    grep -E '^flat: .*(netlist|parasitics|budgets count from|clock reference) ' "$log" | sed "s/^/  /"
    grep -E '^flat (timing|clock): .*(setup|registers|clock gates|clock slew|max slew|no SDC)' "$log" | sed "s/^/  /"
    if [ $status -eq 0 ] && grep -qx "flat: PASS $tag" "$log" && ! grep -q '^flat: FAIL' "$log"; then
      passed=$((passed + 1))
    else
      reason=$(grep -m1 '^flat: FAIL' "$log" | sed 's/^flat: FAIL //')
      [ -n "$reason" ] || reason="$tag gave no verdict (exit $status) $(grep -m1 -E '^Error' "$log")"
      echo "  FAIL $reason, see $log"
      failed="$failed $tag"
    fi
  done
done

# Summarize
if [ $sessions -gt 0 ] && [ $passed -eq $sessions ]; then
  echo "$check: PASS, $passed of $sessions sessions of $level"
  exit 0
fi
echo "$check: FAIL, $passed of $sessions sessions of $level passed, failed:$failed"
exit 1
