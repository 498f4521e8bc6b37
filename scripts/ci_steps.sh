#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_steps.sh
# Runs the CI steps as their needs allow and counts them
# ----------------------------------------------------------------------

# Each argument is "NAME | NEEDS | COMMAND". A step starts once every step
# that it needs has passed, and fails without running if one of them
# failed. Steps whose needs are met run side by side, each into its own
# log, which is printed when the step ends.

set -u

log_dir=${CI_LOG_DIR:-build/ci/logs}
mkdir -p "$log_dir"

declare -A needs command state start seconds step_of_pid
names=()
for step in "$@"; do
  IFS='|' read -r name need text <<< "$step"
  name=$(echo $name)
  names+=("$name")
  needs[$name]=$(echo $need)
  command[$name]=$text
  state[$name]=waiting
done

while true; do

  # Start every step whose needs have passed
  for name in "${names[@]}"; do
    [[ ${state[$name]} == waiting ]] || continue
    ready=1
    failed_needs=""
    for need in ${needs[$name]}; do
      case ${state[$need]} in
        pass) ;;
        fail) failed_needs="$failed_needs $need" ;;
        *)    ready=0 ;;
      esac
    done
    if [[ -n $failed_needs ]]; then
      state[$name]=fail
      seconds[$name]=0
      echo "=== $name: not run, needs$failed_needs"
    elif [[ $ready -eq 1 ]]; then
      echo "=== $name: started: ${command[$name]}"
      bash -c "${command[$name]}" > "$log_dir/$name.log" 2>&1 < /dev/null &
      step_of_pid[$!]=$name
      state[$name]=running
      start[$name]=$SECONDS
    fi
  done

  running=0
  for name in "${names[@]}"; do
    [[ ${state[$name]} == running ]] && running=1
  done
  [[ $running -eq 1 ]] || break

  # Wait for the next step to end, then print its log
  finished=""
  wait -n -p finished
  status=$?
  name=${step_of_pid[$finished]}
  seconds[$name]=$((SECONDS - ${start[$name]}))
  if [[ $status -eq 0 ]]; then
    state[$name]=pass
  else
    state[$name]=fail
  fi
  echo "=== $name: log"
  cat "$log_dir/$name.log"
  echo "=== $name: ${state[$name]} in ${seconds[$name]} s"
done

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

passed=0
failed=0
echo
for name in "${names[@]}"; do
  printf '%-16s %-4s %6d s\n' "$name" "${state[$name]}" "${seconds[$name]}"
  if [[ ${state[$name]} == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "total            $SECONDS s"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
