#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_checks.sh
# Runs named check steps and counts the results
# ----------------------------------------------------------------------------

mkdir -p build/checks
passed=0
failed=0
failures=()

for step in "$@"; do
    name=${step%%=*}
    command=${step#*=}
    log=build/checks/$name.log
    start=$(date +%s)
    if bash -c "$command" > "$log" 2>&1; then
        passed=$((passed + 1))
        verdict=pass
    else
        failed=$((failed + 1))
        failures+=("$name")
        verdict=FAIL
    fi
    printf '%-6s %-22s %5d s  %s\n' "$verdict" "$name" $(( $(date +%s) - start )) "$log"
    tail -n 4 "$log" | sed 's/^/         /'
done

[ $failed -eq 0 ] || printf 'failed steps: %s\n' "${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
