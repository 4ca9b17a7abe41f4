#!/usr/bin/env bash
# ------------------------------------------------------------------
# activity_sim.sh  Bench run with a value-change dump
# ------------------------------------------------------------------

set -euo pipefail
if [[ $# -lt 2 ]]; then
  echo "usage: activity_sim.sh WORK_DIR DUMP_FILE [+PLUSARG ...]" >&2
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
work_dir=$(realpath -m "$1")
dump_file=$(realpath -m "$2")
shift 2
design_json=$(realpath -m "${DESIGN_JSON:-$root/design.json}")
models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work_dir"

# Sources: the kit's SRAM models, the clock gate model, the RTL, the bench and the dump module
{
  for macro in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$design_json"); do
    echo "$models/$macro.v"
  done
  echo "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$root/tb/models/sg13g2_slgcp_1.v"
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
    "$design_json" | sed "s|^|$root/|"
  echo "$root/tests/power/trace_dump.sv"
} > "$work_dir/files.f"

# The bench's defines, such as the vector folder of a patched copy
defines=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["bench"].get("defines") or {}; \
  print(" ".join("+define+%s=%s" % item for item in d.items()))' "$design_json")

# Two tops: the bench and the dump module
verilator $defines --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "${THREADS:-8}" \
  --Mdir "$work_dir/obj" -o activity_bench -I"$root/rtl" -f "$work_dir/files.f" \
  > "$work_dir/build.log" 2>&1 || { tail -30 "$work_dir/build.log" >&2; exit 1; }

# The bench reads its cases relative to the project root
cd "$root"
"$work_dir/obj/activity_bench" +verilator+seed+1 "$@" +dump="$dump_file" 2>&1 | tee "$work_dir/run.log"
exit "${PIPESTATUS[0]}"
