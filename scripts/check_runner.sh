# Counts checks as passed, open or failed; sourced by the CI and sign-off scripts, which set $out.
# A check that fails while signoff/pending lists it as own:NAME is open, as sign-off counts the
# items of its own list: it still runs and prints, and the row's reason says why it misses.
passed=0
open=0
failed=0

check() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    elif grep -q "^own:$name[[:space:]]" signoff/pending 2> /dev/null; then
        echo "OPEN $name (listed in signoff/pending; last lines of $out/$name.log)"
        tail -n 20 "$out/$name.log"
        open=$((open + 1))
    else
        echo "FAIL $name (last lines of $out/$name.log)"
        tail -n 40 "$out/$name.log"
        failed=$((failed + 1))
    fi
}
