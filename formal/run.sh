#!/bin/sh
set -eu

LIMIT=${FORMAL_LIMIT:-300}

fail() {
    echo "formal: $*" >&2
    exit 1
}

command -v rumur >/dev/null 2>&1 || fail "rumur not found (make model-deps installs it)"
command -v cc >/dev/null 2>&1 || fail "cc not found"

# RUN SELECTION
# "clean MODEL NAME OUTDIR [SETTING=VALUE ...]" must end with no error.
# "case CASEFILE OUTDIR" builds the broken variant that the case file names
# and must end with the violation it names.
mode=${1:-}
[ $# -gt 0 ] && shift
case "$mode" in
clean)
    [ $# -ge 3 ] || fail "clean needs MODEL NAME OUTDIR [SETTING=VALUE ...]"
    model=$1
    name=$2
    outdir=$3
    shift 3
    settings="$*"
    # Every hardware thread unless FORMAL_THREADS is set
    options="${FORMAL_THREADS:+--threads $FORMAL_THREADS}"
    expect=""
    ;;
case)
    [ $# -eq 2 ] || fail "case needs CASEFILE OUTDIR"
    casefile=$1
    outdir=$2
    [ -f "$casefile" ] || fail "$casefile not found"
    field() {
        sed -n "s/^$1: *//p" "$casefile" | head -n 1
    }
    name=$(basename "$casefile" .txt)
    model=$(field model)
    settings=$(field settings)
    # One thread, so that a variant stops on the same counterexample every time
    options="--threads 1 $(field rumur)"
    expect=$(field expect)
    [ -n "$model" ] || fail "$casefile has no model line"
    [ -n "$settings" ] || fail "$casefile has no settings line"
    [ -n "$expect" ] || fail "$casefile has no expect line"
    ;;
*)
    fail "first argument must be clean or case"
    ;;
esac

source=$(dirname "$0")/$model.m
[ -f "$source" ] || fail "$source not found"
mkdir -p "$outdir"
base=$outdir/$name
log=$base.log

# VARIANT
# Each setting rewrites one constant line, which must exist exactly once.
cp "$source" "$base.m"
for setting in $settings; do
    key=${setting%%=*}
    value=${setting#*=}
    count=$(grep -c "^  $key: " "$base.m" || true)
    [ "$count" -eq 1 ] || fail "$name: constant $key found $count times in $source"
    sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$base.m"
done

# GENERATE, COMPILE, CHECK
now() {
    date +%s.%N
}

elapsed() {
    echo "$1 $2" | awk '{ printf "%.1f", $2 - $1 }'
}

start=$(now)
# shellcheck disable=SC2086
rumur --quiet $options --output "$base.c" "$base.m" || fail "$name: rumur failed on $base.m"
generated=$(now)
cc -O2 -mcx16 -o "$base" "$base.c" -lpthread || fail "$name: cc failed on $base.c"
compiled=$(now)
status=0
timeout "$LIMIT" "$base" > "$log" 2>&1 || status=$?
checked=$(now)

{
    echo "run: $name"
    echo "model: $model"
    echo "settings: ${settings:-none}"
    echo "rumur options: ${options:-none}"
    echo "generate time: $(elapsed "$start" "$generated") s"
    echo "compile time: $(elapsed "$generated" "$compiled") s"
    echo "check time: $(elapsed "$compiled" "$checked") s"
    echo "verifier exit status: $status"
} >> "$log"

# VERDICT
states=$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired\).*/\1/p' "$log" | tail -n 1)
summary="${states:-no state count}, $(elapsed "$compiled" "$checked") s"
[ "$status" -ne 124 ] || fail "$name gave no verdict within $LIMIT s, see $log"

if [ -z "$expect" ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log" && ! grep -q "not hit" "$log"; then
        echo "formal: $name passed ($summary)"
        exit 0
    fi
    fail "$name reports an error or a cover point not hit, see $log"
fi

[ "$status" -ne 0 ] || fail "$name passed but must fail with \"$expect\", see $log"
grep -q "error(s) found" "$log" || fail "$name stopped without an error report, see $log"
grep -qF "$expect" "$log" || fail "$name failed without \"$expect\", see $log"
echo "formal: $name caught \"$expect\" ($summary)"
