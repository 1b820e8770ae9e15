#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

# A check that cannot run exits with 2, so that a negative test can tell it from a failing chain.
fail() {
    echo "SCAN SHIFT CANNOT RUN: $*"
    exit 2
}

# OPTIONS
level=""
stage=gplace
database=""
partition_database=""
case_file=""
threads=4
while [ $# -gt 0 ]; do
    case $1 in
        --stage)
            [ $# -ge 2 ] || fail "--stage needs a name"
            stage=$2
            shift 2
            ;;
        --db)
            [ $# -ge 2 ] || fail "--db needs a path"
            database=$2
            shift 2
            ;;
        --partition-db)
            [ $# -ge 2 ] || fail "--partition-db needs a path"
            partition_database=$2
            shift 2
            ;;
        --case)
            [ $# -ge 2 ] || fail "--case needs a path"
            case_file=$2
            shift 2
            ;;
        --threads)
            [ $# -ge 2 ] || fail "--threads needs a count"
            threads=$2
            shift 2
            ;;
        parse_engine|mpp_top)
            level=$1
            shift
            ;;
        *)
            fail "unknown argument $1"
            ;;
    esac
done
[ -n "$level" ] || fail "usage: scripts/scan_shift.sh parse_engine|mpp_top [--stage NAME] [--db FILE] [--partition-db FILE] [--case FILE]"

case $level in
    parse_engine)
        expected_chains=4
        ;;
    mpp_top)
        expected_chains=20
        ;;
esac
[ -n "$database" ] || database=build/$level/$stage.odb
[ -f "$database" ] || fail "no database $database"
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "no case file $case_file"

out=build/scan/$level
[ "$stage" = gplace ] || out=$out-$stage
[ -z "$case_file" ] || out=$out-$(basename "$case_file" .tcl)
rm -rf "$out"
mkdir -p "$out"

# TOOLS
for tool in openroad yosys verilator; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -d "$libraries" ] || fail "no ASAP7 Liberty at $libraries"

start=$(date +%s)

# NETLISTS AND CHAIN TRACE
# At the top the partition is traced and written first, and its chains count as stages of the top's.
sources=()
partition_trace=""
if [ "$level" = mpp_top ]; then
    [ -n "$partition_database" ] || partition_database=build/parse_engine/placed.odb
    [ -f "$partition_database" ] || fail "no partition database $partition_database"
    mkdir -p "$out/parse_engine"
    if ! LEVEL=parse_engine OUT=$out/parse_engine DB=$partition_database \
            openroad -exit -no_init -threads 1 scripts/scan_shift.tcl >"$out/parse_engine/trace.log" 2>&1; then
        tail -5 "$out/parse_engine/trace.log"
        fail "OpenROAD could not trace $partition_database, see $out/parse_engine/trace.log"
    fi
    partition_trace=$out/parse_engine
    sources+=("$out/parse_engine/netlist.v" "$out/parse_engine/stubs.v")
fi

if ! LEVEL=$level OUT=$out DB=$database SCAN_CASE=$case_file PARTITION_TRACE=$partition_trace \
        openroad -exit -no_init -threads 1 scripts/scan_shift.tcl >"$out/trace.log" 2>&1; then
    tail -5 "$out/trace.log"
    fail "OpenROAD could not trace $database, see $out/trace.log"
fi
grep "^scan trace" "$out/trace.log"
[ -s "$out/scan_tb.sv" ] || fail "no testbench written, see $out/trace.log"
sources+=("$out/netlist.v" "$out/stubs.v" "$out/scan_tb.sv")

# CELL MODELS
# Built from the kit's Liberty at run time. The function is the same in every corner.
cells=build/scan/cells.v
if [ ! -s "$cells" ]; then
    reads=""
    for vt in RVT LVT SLVT; do
        for file in $libraries/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
            [ -f "$file" ] || fail "no Liberty file $file"
            reads="$reads read_liberty -ignore_miss_func $file;"
        done
    done
    yosys -q -l build/scan/cells.log -p "$reads write_verilog -noattr $cells.tmp" >/dev/null 2>&1 \
        || fail "yosys could not read the cell Liberty, see build/scan/cells.log"
    mv "$cells.tmp" "$cells"
fi
sources+=("$cells")

# BUILD
# The C++ compile is most of the run, so it is left unoptimized. The shift itself then takes a few seconds.
if ! verilator --binary --timing --timescale 1ns/1ps --top-module scan_tb -j "$threads" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --Mdir "$out/obj" -o scan_tb "${sources[@]}" >"$out/build.log" 2>&1; then
    grep -m 10 "%Error" "$out/build.log"
    fail "Verilator could not build the testbench, see $out/build.log"
fi

# SHIFT
"$out/obj/scan_tb" >"$out/sim.log" 2>&1
status=$?
grep -E "^(CHAIN|COVERAGE) " "$out/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out/sim.log"

chains=$(grep -c "^CHAIN " "$out/sim.log")
passed=$(grep -c "^CHAIN .* PASS$" "$out/sim.log")
flops=$(grep "^CHAIN " "$out/sim.log" | grep -o ": [0-9]* flops" | awk '{ total += $2 } END { print total + 0 }')
grep -q "^COVERAGE .*PASS$" "$out/sim.log" && covered=1 || covered=0
[ "$chains" -eq "$expected_chains" ] || fail "$chains chains found, $level has $expected_chains"
grep -q "^COVERAGE " "$out/sim.log" || fail "no coverage line in $out/sim.log"

seconds=$(( $(date +%s) - start ))
if [ "$passed" -eq "$chains" ] && [ "$covered" -eq 1 ]; then
    echo "SCAN SHIFT PASS: $level, $chains chains, $flops flops shifted, $seconds s"
    exit 0
fi
echo "SCAN SHIFT FAIL: $level, $((chains - passed)) of $chains chains failed$([ $covered -eq 1 ] || echo ", flops left off the chains"), $seconds s"
exit 1
