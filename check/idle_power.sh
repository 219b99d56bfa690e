#!/usr/bin/env bash
# Idle standard-cell power against full load, from a gate-level run of the workload bench
set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_SDC=${FLOW_SDC:-$root/flow/constraints/raycaster.sdc}
build_dir=${BUILD_DIR:-$root/build/raycaster}

odb=${IDLE_POWER_ODB:-$build_dir/6_final.odb}
netlist=${IDLE_POWER_NETLIST:-$build_dir/6_final.v}
spef=${IDLE_POWER_SPEF-$build_dir/6_final.spef}
clock_tree=${IDLE_POWER_CLOCK_TREE:-1}
limit=${IDLE_POWER_LIMIT:-15}
work=${IDLE_POWER_WORK:-$root/build/idlepower/run}
report=$build_dir/checks/idle_power.rpt
started=$(date +%s)

mkdir -p "$work" "$build_dir/checks"
rm -f "$work"/*.saif "$work"/*.json "$work"/*.power "$work"/*.annotation "$report"

fail() {
    echo "FAIL idle_power: $*" | tee -a "$report"
    exit 1
}

for tool in verilator python3 openroad; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
[[ -f $odb ]] || fail "no database $odb"
[[ -z $spef || -f $spef ]] || fail "no parasitics $spef"

# Netlist
# IDLE_POWER_NETLIST=odb writes the netlist from the database, for stages before the final one.
if [[ $netlist == odb ]]; then
    netlist=$work/netlist.v
    cat > "$work/netlist.tcl" <<EOF
read_db $odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $netlist
EOF
    openroad -exit -no_init "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
        || fail "netlist from $odb, see $work/netlist.log"
fi
[[ -f $netlist ]] || fail "no netlist $netlist"

# Cell models
python3 check/idle_power.py --lib-dir "$FLOW_HOME/platforms/asap7/lib/NLDM" --output "$work/cells.v" "$netlist" \
    || fail "cell models"

# Gate-level model
# The build is kept while its sources and options are unchanged, since it takes minutes.
sources=("$work/cells.v" sim/fakeram_256x64.v sim/fakeram7_256x256.v "$netlist" tb/ahb_master.sv
         tb/axi_read_slave.sv tb/ray_source.sv tb/record_checker.sv tb/raycaster_tb.sv check/idle_power.cpp)
# Yosys names most cells with a leading underscore, which Verilator leaves out of a trace by
# default. The trace declarations are huge single functions, so they are compiled without
# optimization to keep the build within minutes.
options=(--cc --exe --build -j 4 --timing --trace-saif --trace-underscore --timescale 1ns/1ps
         --top-module raycaster_tb -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD
         --output-split 20000 --output-split-cfuncs 1000 --output-groups 16
         -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" -o idle_power_sim)
# Only the SRAM arrays stay out of the trace. Tracing off in the bench would also drop the
# design, since an instance inherits it from the file that declares the instance.
printf '`verilator_config\ntracing_off -file "sim/*"\n' > "$work/tracing.vlt"
stamp=$( { echo "${options[*]}"; cat "$work/tracing.vlt" "${sources[@]}"; } | sha256sum | cut -d ' ' -f 1)
simulator=$work/obj/idle_power_sim
if [[ ! -x $simulator || $(cat "$work/obj/stamp" 2>/dev/null) != "$stamp" ]]; then
    rm -rf "$work/obj"
    verilator "${options[@]}" -Mdir "$work/obj" "$work/tracing.vlt" "${sources[@]}" > "$work/build.log" 2>&1 \
        || fail "Verilator build, see $work/build.log"
    echo "$stamp" > "$work/obj/stamp"
fi
built=$(date +%s)

# Windows from a first run
run_bench() {
    local log=$1
    shift
    "$simulator" +test=workload +period_ns=1.0 "$@" > "$log" 2>&1 || fail "simulation exit code $?, see $log"
    grep -q '^BENCH PASS$' "$log" || fail "gate-level workload run did not pass, see $log"
}
read_windows() {
    local name value
    for name in busy_start_ns busy_end_ns idle_start_ns idle_end_ns; do
        value=$(sed -n "s/^FIGURE $name \([0-9][0-9]*\)$/\1/p" "$1")
        if [[ ! $value =~ ^[0-9]+$ ]]; then
            echo "no single FIGURE $name line in $1" >&2
            return 1
        fi
        echo "$value"
    done
}
run_bench "$work/windows.log"
mapfile -t bench_windows < <(read_windows "$work/windows.log")
[[ ${#bench_windows[@]} -eq 4 ]] || fail "windows not read from $work/windows.log"
windows=("${bench_windows[@]}")

# IDLE_POWER_BUSY_WINDOW and IDLE_POWER_IDLE_WINDOW (start:end in ns) replace a window.
if [[ -n ${IDLE_POWER_BUSY_WINDOW:-} ]]; then
    windows[0]=${IDLE_POWER_BUSY_WINDOW%:*}
    windows[1]=${IDLE_POWER_BUSY_WINDOW#*:}
fi
if [[ -n ${IDLE_POWER_IDLE_WINDOW:-} ]]; then
    windows[2]=${IDLE_POWER_IDLE_WINDOW%:*}
    windows[3]=${IDLE_POWER_IDLE_WINDOW#*:}
fi
for value in "${windows[@]}"; do
    [[ $value =~ ^[0-9]+$ ]] || fail "window bound '$value' is not a time in ns"
done
(( windows[0] < windows[1] && windows[2] < windows[3] )) || fail "empty window ${windows[*]}"

# Activity of each window
# Each window is recorded by its own run, since the trace files of one run share change flags.
run_bench "$work/busy.log" +saif_dir="$work" +busy_start_ns="${windows[0]}" +busy_end_ns="${windows[1]}" &
busy_run=$!
run_bench "$work/idle.log" +saif_dir="$work" +idle_start_ns="${windows[2]}" +idle_end_ns="${windows[3]}" &
idle_run=$!
wait $busy_run || fail "busy window run, see $work/busy.log"
wait $idle_run || fail "idle window run, see $work/idle.log"
for window in busy idle; do
    mapfile -t run_windows < <(read_windows "$work/$window.log")
    [[ "${run_windows[*]}" == "${bench_windows[*]}" ]] \
        || fail "the $window run disagrees on the windows: ${bench_windows[*]} and ${run_windows[*]}"
done
for window in busy idle; do
    [[ -s $work/$window.saif ]] || fail "no activity file $work/$window.saif"
done
simulated=$(date +%s)

# Power
status=0
IDLE_POWER_ODB=$odb IDLE_POWER_NETLIST=$netlist IDLE_POWER_SPEF=$spef IDLE_POWER_CLOCK_TREE=$clock_tree \
IDLE_POWER_LIMIT=$limit IDLE_POWER_MIN_ANNOTATED=${IDLE_POWER_MIN_ANNOTATED:-95} IDLE_POWER_WORK=$work \
IDLE_POWER_SCOPE=raycaster_tb/dut IDLE_POWER_REPORT=$report \
IDLE_POWER_WINDOWS="busy ${windows[0]} to ${windows[1]} ns, idle ${windows[2]} to ${windows[3]} ns" \
    openroad -exit -no_init check/idle_power.tcl > "$work/power.log" 2>&1 || status=$?
finished=$(date +%s)
if ! grep -q '^\(PASS\|FAIL\) idle_power:' "$report" 2>/dev/null; then
    fail "power analysis stopped with exit code $status, see $work/power.log"
fi
echo "runtime build $((built - started)) s, simulation $((simulated - built)) s, power $((finished - simulated)) s" \
    >> "$report"
grep '^\(PASS\|FAIL\) idle_power:' "$report"
exit $status
