#!/usr/bin/env bash
set -euo pipefail

usage="usage: $0 [RTL_DIR | --netlist NETLIST]"
root=$(cd "$(dirname "$0")/.." && pwd)
seed=${XCHECK_SEED:-1}
options=()

if [ "${1:-}" = --netlist ]; then
  [ $# -eq 2 ] || { echo "$usage"; exit 1; }
  netlist=$(realpath -m "$2")
  design=$netlist
  cd "$root"
  out=build/xcheck/netlist/$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
  [ -f "$netlist" ] || { echo "four-state check: no netlist $netlist"; exit 1; }
  mkdir -p "$out"

  # the kit's models are written for RVT only, so each Vt gets a renamed copy
  kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
  for vt in R L SL; do
    for model in "$kit"/asap7sc7p5t_*.v; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model"
    done
  done > "$out/cells.v"
  sources=("$out/cells.v" tb/macros/*.sv "$netlist")
  options=(-nospecify)
else
  [ $# -le 1 ] || { echo "$usage"; exit 1; }
  rtl_dir=$(realpath -m "${1:-$root/rtl}")
  design=$rtl_dir
  cd "$root"
  out=build/xcheck/$(basename "$rtl_dir")
  compgen -G "$rtl_dir/*.sv" > /dev/null || { echo "four-state check: no RTL in $rtl_dir"; exit 1; }
  mkdir -p "$out"
  sources=("$rtl_dir"/*.sv tb/macros/*.sv)
fi
printf '%s\n' "${sources[@]}" tb/tso_xcheck_tb.sv > "$out/files.f"

# poppy keeps every variable and memory unknown until it is written
status=0
start=$(date +%s)
poppy sim -f "$out/files.f" "${options[@]}" --top tso_xcheck_tb --seed "$seed" --timescale 1ns/1ps \
  --threads 4 --build-threads 4 > "$out/run.log" 2>&1 || status=$?
echo "four-state check of $design: poppy exit $status after $(( $(date +%s) - start )) s, log in $out/run.log"
grep -m 25 "XCHECK\|rror" "$out/run.log" || true

if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$out/run.log"; then
  echo "four-state check FAILED"
  exit 1
fi
echo "four-state check passed"
