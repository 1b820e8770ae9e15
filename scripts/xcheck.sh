#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "XCHECK FAIL: $*"
    exit 1
}

# OPTIONS
case_file=""
while [ $# -gt 0 ]; do
    case $1 in
        --case)
            [ $# -ge 2 ] || fail "--case needs a path"
            if [ -f "$2" ]; then
                case_file=$2
            elif [ -f "$2.sv" ]; then
                case_file=$2.sv
            else
                fail "no case file $2"
            fi
            shift 2
            ;;
        *)
            fail "unknown option $1"
            ;;
    esac
done

# SOURCES
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "no ASAP7 sequential cell models at $cells"

# The RTL list is the design's own, so the check follows it.
mapfile -t rtl < <(python3 - <<'PY'
import glob, json
design = json.load(open("designs/mpp_top.json"))
seen = []
for pattern in design["files"] + ["rtl/macros/*.sv"]:
    for name in sorted(glob.glob(pattern)):
        if name not in seen:
            seen.append(name)
print("\n".join(seen))
PY
)
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files from designs/mpp_top.json"

tops=(-s xcheck_tb)
sources=(tests/xcheck/xcheck_tb.sv)
out=build/xcheck
if [ -n "$case_file" ]; then
    tops+=(-s "$(basename "$case_file" .sv)")
    sources+=("$case_file")
    out=build/xcheck/$(basename "$case_file" .sv)
fi
mkdir -p "$out"

# BUILD
# The kit's cell file is read as a library, so only the clock-gate cell and its
# primitive are taken from it.
if ! iverilog -g2012 -o "$out/xcheck.vvp" "${tops[@]}" "${rtl[@]}" "${sources[@]}" -l "$cells" \
        >"$out/build.log" 2>&1; then
    grep "error" "$out/build.log" | sort -u | head -n 20
    fail "iverilog could not build the bench, see $out/build.log"
fi

# SIMULATION
vvp -n "$out/xcheck.vvp" >"$out/sim.log" 2>&1
status=$?
grep "^XCHECK" "$out/sim.log"
[ $status -eq 0 ] || fail "vvp ended with status $status, see $out/sim.log"
grep -q "^XCHECK FAIL" "$out/sim.log" && exit 1
grep -q "^XCHECK PASS" "$out/sim.log" || fail "no result line in $out/sim.log"
exit 0
