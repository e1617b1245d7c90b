#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one check, count it and keep going
step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED after $((SECONDS - start)) s"
    fi
}

# signoff exits 0 on PASS, PARTIAL and OPEN, and 1 on FAIL
signoff_only() {
    signoff run signoff/portofino_demod.toml -j "${CI_CORES:-8}" "$@"
}

step model python3 model/test_model.py
step function signoff_only --only lock,design,bench,mutants,coverage --out build/signoff/ci
step placement make ci-place
step early make early
step reset_domains_cases python3 scripts/check_reset_domains.py --case tests/cases/reset_domains_bad --case tests/cases/reset_domains_good --case tests/cases/reset_domains_untraced
step reset_domains python3 scripts/check_reset_domains.py
step reset_xcheck make reset-xcheck

open_items=$(grep -c . signoff/pending || true)
echo "ci: ${open_items} open items in signoff/pending"
if [ $failed -gt 0 ]; then
    echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
