#!/bin/sh
# Memory BIST of ccv through its TAP: scripts/bist_netlist.sh [NETLIST.v], the RTL without one
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-}
out=${BIST_NETLIST_BUILD:-build/bist_netlist}
seed=${BIST_NETLIST_SEED:-1}
mkdir -p "$out"

# Design files: the RTL with the clock-gate model, or the netlist with the kit's cell models
if [ -z "$netlist" ]; then
    design=$(python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))))')
    design="$design tests/models/*.sv"
    label=rtl
else
    if [ ! -f "$netlist" ]; then
        echo "BIST NETLIST FAIL: no netlist at $netlist"
        exit 1
    fi
    # The kit has models for the R flavour alone. The L and SL cells are the same logic, so
    # their models are copies under the flavour's names, without the shared primitives.
    cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
    mkdir -p "$out/cells"
    design="$netlist"
    for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v; do
        design="$design $file"
    done
    for flavour in $(grep -o '_ASAP7_75t_[A-Z]*' "$netlist" | sort -u | sed 's/_ASAP7_75t_//' | grep -vx R || true); do
        for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v; do
            copy="$out/cells/${flavour}_$(basename "$file")"
            sed -e '/^primitive /,/^endprimitive/d' -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
            design="$design $copy"
        done
    done
    label=netlist
fi

# Build and run; a run passes only on its own closing line
log="$out/$label.log"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --x-initial unique --x-assign unique \
    --top-module bist_netlist_tb -Mdir "$out/obj_$label" \
    $design macros/fakeregfile_64x64.sv macros/fakeram_256x128.sv scripts/bist_netlist.sv \
    > "$out/build_$label.log" 2>&1 || {
    tail -20 "$out/build_$label.log"
    echo "BIST NETLIST FAIL: the $label did not build"
    exit 1
}
status=0
"$out/obj_$label/Vbist_netlist_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 || status=$?
grep -v '^- ' "$log"
if [ "$status" -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -1)" != "BIST NETLIST PASS" ]; then
    echo "BIST NETLIST FAIL: see $log"
    exit 1
fi
