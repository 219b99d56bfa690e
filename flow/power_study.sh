#!/usr/bin/env bash
# Standard-cell power of one database at the workload, by instance, unit and cell kind
#
#   flow/power_study.sh ODB OUT_DIR [SPEF]
#
# The activity is the whole gate-level workload run, recorded by the idle power check's
# simulator as one window from the start to the end of its idle tail. Without a SPEF the
# wires are estimated from placement. Not part of the flow or of sign-off.
set -euo pipefail

cd "$(dirname "$0")/.."
odb=$(realpath "$1")
out=$(realpath -m "$2")
spef=${3:+$(realpath "$3")}
mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_SDC=${FLOW_SDC:-$PWD/flow/constraints/raycaster.sdc}

# Clocks are propagated from the clock tree stage on (a database named 4_, 5_ or 6_),
# unless POWER_CLOCK_TREE says otherwise.
clock_tree=0
if [[ $(basename "$odb") =~ (^|_)[4-6]_ ]]; then
    clock_tree=1
fi
clock_tree=${POWER_CLOCK_TREE:-$clock_tree}

# Activity of the whole run
# A first run finds the end of the idle tail, unless POWER_END_NS gives it, and the busy
# window then spans the run.
work=$out/sim
end_ns=${POWER_END_NS:-}
if [[ -z $end_ns ]]; then
    if [[ ! -s $work/windows.log ]]; then
        IDLE_POWER_ODB=$odb IDLE_POWER_NETLIST=odb IDLE_POWER_SPEF="$spef" IDLE_POWER_CLOCK_TREE=$clock_tree \
        IDLE_POWER_WORK=$work BUILD_DIR=$out check/idle_power.sh > "$out/first.log" 2>&1 || true
    fi
    end_ns=$(sed -n 's/^FIGURE idle_end_ns \([0-9]*\)$/\1/p' "$work/windows.log")
fi
[[ $end_ns =~ ^[0-9]+$ ]] || { echo "power_study: no idle_end_ns in $work/windows.log" >&2; exit 1; }
IDLE_POWER_ODB=$odb IDLE_POWER_NETLIST=odb IDLE_POWER_SPEF="$spef" IDLE_POWER_CLOCK_TREE=$clock_tree \
IDLE_POWER_WORK=$work BUILD_DIR=$out IDLE_POWER_BUSY_WINDOW="0:$end_ns" \
    check/idle_power.sh > "$out/whole.log" 2>&1 || { echo "power_study: run failed, see $out/whole.log" >&2; exit 1; }

# Instances
POWER_ODB=$odb POWER_SPEF="$spef" POWER_CLOCK_TREE=$clock_tree POWER_SCOPE=raycaster_tb/dut \
POWER_SAIF=$work/busy.saif POWER_INSTANCES=$out/instances.tsv \
    openroad -exit -no_init flow/power_instances.tcl > "$out/instances.log" 2>&1 \
    || { echo "power_study: instance power failed, see $out/instances.log" >&2; exit 1; }
python3 flow/power_split.py "$out/instances.tsv" > "$out/split.txt"
cat "$out/split.txt"
