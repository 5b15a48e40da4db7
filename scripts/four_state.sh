#!/usr/bin/env bash
# Four-state reset check

set -u

name=four-state
views=${1:-rtl synth}
rtl_dir=${RTL_DIR:-rtl}
top_dir=${TOP_DIR:-build/imlay_frr}
lane_dir=${LANE_DIR:-build/frr_lane}
work=${SIM_DIR:-build/checks/four_state}
bench=${BENCH:-tb/four_state_tb.sv}

fail() {
  echo "FAIL $name: $*"
  exit 1
}

mkdir -p "$work" || fail "cannot create $work"
[ -f "$bench" ] || fail "no testbench at $bench"
echo "$name: views $views, RTL from $rtl_dir, netlists from $top_dir and $lane_dir, bench $bench"

# Control outputs, as the testbench judges them from the release of both resets:
#   lane0_out_valid to lane3_out_valid, apb_ready, apb_slverr   0 or 1 in every clk cycle
#   laneK_out_repaired, laneK_out_drop, laneK_out_bytes        0 or 1 while laneK_out_valid is 1
# The rest is data and is not judged: laneK_out_data, laneK_out_port, laneK_out_next_hop,
# apb_rdata, and scan_out, which carries chain data. The lanes' repair events and
# done strobes do not reach the top's ports.
#
# The RTL view runs first. The synthesized netlists follow, because in the RTL an if on
# an unknown condition takes its else branch and can hide an X that gates pass on.
for view in $views; do
  # Collect the sources of the view
  case $view in
    rtl)
      sources=()
      for folder in common lane top; do
        files=("$rtl_dir"/$folder/*.sv)
        [ -f "${files[0]}" ] || fail "no RTL in $rtl_dir/$folder"
        sources+=("${files[@]}")
      done
      sources+=(rtl/sim/*.v)
      ;;
    synth)
      top_netlist=$top_dir/1_synth.v
      lane_netlist=$lane_dir/1_synth.v
      [ -f "$top_netlist" ] || fail "no top netlist at $top_netlist"
      [ -f "$lane_netlist" ] || fail "no lane netlist at $lane_netlist"
      models=$(python3 scripts/scan_shift.py --models "$work/$view" "$top_netlist" "$lane_netlist" 2>&1) \
        || fail "no cell models ($models)"
      mapfile -t sources < <(printf '%s\n' "$top_netlist" "$lane_netlist" $models)
      ;;
    *)
      fail "unknown view '$view' (rtl or synth)"
      ;;
  esac

  # Compile
  mkdir -p "$work/$view"
  echo "$name: compiling the $view view with Icarus (${#sources[@]} files)"
  start=$(date +%s)
  if ! iverilog -g2012 -o "$work/$view/four_state.vvp" -s four_state_tb "$bench" "${sources[@]}" \
      > "$work/$view/compile.log" 2>&1; then
    grep -i error "$work/$view/compile.log" | head -n 10
    fail "the $view view did not compile ($work/$view/compile.log)"
  fi

  # Simulate
  echo "$name: simulating the $view view"
  vvp -n "$work/$view/four_state.vvp" 2>&1 | tee "$work/$view/run.log" | sed 's/^/  /'
  status=${PIPESTATUS[0]}
  echo "$name: $view view took $(( $(date +%s) - start )) s"
  [ "$status" -eq 0 ] || fail "the simulator stopped with code $status in the $view view"
  verdict=$(grep '^FOUR-STATE ' "$work/$view/run.log" | tail -n 1)
  case $verdict in
    "FOUR-STATE PASS") ;;
    "FOUR-STATE FAIL: "*) fail "${verdict#FOUR-STATE FAIL: } in the $view view" ;;
    *) fail "the $view view gave no verdict ($work/$view/run.log)" ;;
  esac
done

echo "PASS $name"
