# Counts checks as passed or failed; sourced by the CI and sign-off scripts, which set $out
passed=0
failed=0

check() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (last lines of $out/$name.log)"
        tail -n 40 "$out/$name.log"
        failed=$((failed + 1))
    fi
}
