#!/bin/sh
# Each check once on its deliberate test bugs from tests/faults

work=$CHECKS_DIR/faults
rm -rf "$work"
mkdir -p "$work"
rejected=0
missed=""

# reject CASE CHECK TEXT COMMAND...
# The check must fail for the planted reason, with its FAIL line, a non-zero
# exit and the case's own text in the log. A check that fails for another
# reason (a patch that no longer compiles, say) leaves the case missed.
reject() {
  case_name=$1
  check=$2
  text=$3
  shift 3
  log=$work/$case_name.log
  "$@" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^$check: FAIL" "$log" && grep -q -- "$text" "$log"; then
    echo "  $case_name: $(grep "^$check: FAIL" "$log" | tail -1 | cut -c1-150)"
    rejected=$((rejected + 1))
  else
    echo "  $case_name: not rejected for its bug (status $status), see $log"
    missed="$missed $case_name"
  fi
}

# missed CASE REASON
missed() {
  echo "  $1: $2"
  missed="$missed $1"
}

# The RTL with a case's patch applied
patched() {
  mkdir -p "$work/$1" && cp -r rtl "$work/$1/" && patch -s -d "$work/$1" -p1 < "tests/faults/$1.patch"
}

# Clamps
if [ -f "$SYNTH_NETLIST" ] && python3 tests/faults/clamp_bypass.py "$SYNTH_NETLIST" "$work/clamp_bypass.v"; then
  reject clamp_bypass check-clamps "unclamped:" \
    env NETLIST="$work/clamp_bypass.v" DOMAINS_OUT="$work/clamp_bypass.domains" \
      openroad -exit -no_init checks/clamps.tcl
  reject clamp_bypass_cmp_off fourstate-cmp-off "rec_valid unknown" \
    python3 checks/fourstate.py cmp_off --no-rtl --netlist "$work/clamp_bypass.v" \
      --domains "$work/clamp_bypass.domains" --out "$work/clamp_bypass_cmp_off"
else
  missed clamp_bypass "no synthesized netlist to damage at $SYNTH_NETLIST"
fi

# UPF isolation, against the crossings of the synthesized netlist
crossings=$work/upf_crossings.txt
if [ -f "$SYNTH_NETLIST" ] && env NETLIST="$SYNTH_NETLIST" CROSSINGS_OUT="$crossings" \
     openroad -exit -no_init checks/clamps.tcl > "$work/upf_crossings.log" 2>&1; then
  for doctoring in group clamp; do
    case $doctoring in
      group) case_name=upf_group_missing; text="in no isolation strategy" ;;
      clamp) case_name=upf_clamp_value; text="clamp value 1" ;;
    esac
    if python3 tests/faults/upf_doctored.py $doctoring constraints/mcg.upf "$work/$case_name.upf"; then
      reject $case_name check-upf "$text" \
        tclsh checks/upf_check.tcl "$work/$case_name.upf" "$crossings" rtl
    else
      missed $case_name "the UPF no longer holds what the case changes"
    fi
  done
else
  missed upf_group_missing "no crossing list from the synthesized netlist at $SYNTH_NETLIST"
  missed upf_clamp_value "no crossing list from the synthesized netlist at $SYNTH_NETLIST"
fi

# VDD_CMP held unknown
for case_name in cmp_off_unclamped cmp_off_snapshot_unclamped clamp_counter_open; do
  if patched $case_name; then
    text="unknown: .*u_snapshot.counters"
    [ $case_name = cmp_off_unclamped ] && text="rec_valid unknown"
    reject $case_name fourstate-cmp-off "$text" \
      python3 checks/fourstate.py cmp_off --rtl "$work/$case_name/rtl" --out "$work/$case_name/run"
  else
    missed $case_name "its patch does not apply to rtl/"
  fi
done

# Reset from all-X
if patched reset_clamps_open_early; then
  reject reset_clamps_open_early fourstate-reset "in_ready unknown" \
    python3 checks/fourstate.py reset --rtl "$work/reset_clamps_open_early/rtl" --out "$work/reset_clamps_open_early/run"
else
  missed reset_clamps_open_early "its patch does not apply to rtl/"
fi

# Scan shift, on the stitched netlist as Verilog
layout=""
for candidate in $SCAN_LAYOUTS; do
  if [ -z "$layout" ] && [ -f "$candidate" ]; then
    layout=$candidate
  fi
done
stitched=$layout
if [ "${layout%.def}" != "$layout" ]; then
  stitched=$work/stitched.v
  DEF=$layout CHAINS_OUT=$work/chains.txt VERILOG_OUT=$stitched \
    openroad -exit -no_init checks/scan_trace.tcl > "$work/stitched.log" 2>&1 || stitched=""
fi
if [ -z "$layout" ]; then
  missed scan_enable_missing "the layout has no stitched netlist yet"
elif [ -n "$stitched" ] && python3 tests/faults/scan_enable_missing.py "$stitched" "$work/scan_enable_missing.v"; then
  reject scan_enable_missing scan-shift "scan_out is" \
    python3 checks/scan_shift.py --out "$work/scan_enable_missing" "$work/scan_enable_missing.v"
else
  missed scan_enable_missing "no stitched netlist could be damaged"
fi

# Scan output clamps from all-X, which only a stitched netlist can show
if [ -z "$layout" ]; then
  missed scan_clamps_open "the layout has no stitched netlist yet"
elif [ -n "$stitched" ] && python3 tests/faults/scan_clamps_open.py "$stitched" "$work/scan_clamps_open.v"; then
  reject scan_clamps_open fourstate-reset "scan_out unknown while clamped" \
    python3 checks/fourstate.py reset --no-rtl --netlist "$work/scan_clamps_open.v" --out "$work/scan_clamps_open"
else
  missed scan_clamps_open "no stitched netlist could be damaged"
fi

# Grid, on the layout's DEF with one history macro cut off
if [ -f "$GRID_DEF" ] && python3 tests/faults/grid_macro_cut.py "$GRID_DEF" "$work/grid_macro_cut.def"; then
  reject grid_macro_cut check-grid "not reached: macro u_core.u_verify" \
    python3 checks/grid_connectivity.py "$work/grid_macro_cut.def" --flow-home "$FLOW_HOME"
  rm -f "$work/grid_macro_cut.def"
else
  missed grid_macro_cut "no layout DEF to damage at $GRID_DEF"
fi

# scan_en timing, with the shift mode holding it at 1 as the constraints once did
if [ "${GRID_DEF%6_final.def}" = "$GRID_DEF" ]; then
  missed scan_en_held "no routed layout yet"
elif python3 tests/faults/scan_en_held.py constraints/mcg.sdc "$work/scan_en_held.sdc"; then
  reject scan_en_held check-scan-en "no timed path from scan_en" \
    make --no-print-directory check-scan-en CHECKS_SCAN_EN_SDC="$work/scan_en_held.sdc" CHECKS_DIR="$work/scan_en_held"
else
  missed scan_en_held "the constraints no longer hold the shift mode's scan_mode line"
fi

# Latency
reject latency_late check-latency "max_latency_cycles 29" python3 checks/latency.py tests/faults/latency_late.log

if [ -z "$missed" ]; then
  echo "checks-faults: PASS: $rejected deliberate test bugs, each rejected by its check"
  exit 0
fi
echo "checks-faults: FAIL: $rejected rejected, missed:$missed"
exit 1
