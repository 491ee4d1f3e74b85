#!/usr/bin/env bash
# usage: workload_activity.sh FOLDER NETLIST MODEL...
set -euo pipefail

folder=$1
netlist=$2
shift 2
POPPY=${POPPY:-poppy}
PYTHON_EXE=${PYTHON_EXE:-python3}
mkdir -p "$folder"
rm -f "$folder/workload.saif"

# the workload from reset in four states, with the kit's cell models and no timing
printf "%s\n" "$netlist" "$@" tb/ref_model.sv tb/pdc_slice_tb.sv > "$folder/files.f"
if ! timeout 1800 "$POPPY" sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --top pdc_slice_tb --seed 1 \
    --threads 4 --build-threads 4 -f "$folder/files.f" +test=workload \
    --activity "$folder/nets.saif" --activity-scope pdc_slice_tb.dut > "$folder/sim.log" 2>&1; then
  tail -20 "$folder/sim.log"
  echo "workload simulation of $netlist failed"
  exit 1
fi
grep "^run workload" "$folder/sim.log"
if ! grep -q "^BENCH PASS" "$folder/sim.log"; then
  echo "the workload did not pass on $netlist, see $folder/sim.log"
  exit 1
fi

# The simulator writes the nets of the design alone, never the pins of its cells, which the timer
# annotates, so each pin takes the activity of its net.
"$PYTHON_EXE" scripts/saif_pins.py --netlist "$netlist" --saif "$folder/nets.saif" --scope pdc_slice_tb/dut \
  --out "$folder/workload.saif.next"
mv -f "$folder/workload.saif.next" "$folder/workload.saif"
