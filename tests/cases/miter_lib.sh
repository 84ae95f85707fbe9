# Miter helpers for the case scripts

# Write a copy of an RTL module renamed to <module>_mutant with one sed edit,
# and fail unless exactly the edited line and the module line changed.
mutate() {
  local source=$1
  local target=$2
  local expression=$3
  local module
  local changed

  module=$(basename "$source" .sv)
  sed -e "$expression" -e "s/^module ${module}\$/module ${module}_mutant/" "$source" > "$target" || return 1
  changed=$(diff "$source" "$target" | grep -c '^>')
  if [ "$changed" -ne 2 ]; then
    echo "$case_name: $changed lines of $source changed in $(basename "$target"), expected 2"
    return 1
  fi
  echo "$case_name: $(basename "$target"):$(diff "$source" "$target" | grep '^>' | grep -v '^> module' | sed 's/^>//')"
}

# Run one task of the case's sby file and check that it ends in the expected
# status. Any other status, a crash or the time limit fails the task.
prove() {
  local task=$1
  local expected=$2
  local start=$SECONDS
  local status

  echo "$case_name: running task $task, expecting $expected"
  timeout "$time_limit" sby -f -d "$work/$task" "$work/miter.sby" "$task" > "$work/$task.log" 2>&1
  status=$(awk 'NR == 1 { print $1 }' "$work/$task/status" 2>/dev/null)
  elapsed=$((SECONDS - start))
  grep -E 'summary: +(engine_|Elapsed clock|failed assertion|reached cover)|DONE' "$work/$task.log" \
    | sed -E "s/^SBY [0-9:]+ \[[^]]*\] /$case_name:   /"
  if [ "$status" != "$expected" ]; then
    echo "$case_name: task $task ended with '${status:-no status}' after $elapsed s, expected $expected (log $work/$task.log)"
    return 1
  fi
  echo "$case_name: task $task $status in $elapsed s"
}
