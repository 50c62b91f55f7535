#!/bin/bash
# ============================================================================
# scan_shift.sh
# Shift-mode simulation of every scan chain of a level
# ============================================================================

set -u
cd "$(dirname "$0")/.."

level=${1:-pce_lane}
database=${2:-build/$level/4_place.odb}
report=${SCAN_REPORT:-build/$level/reports/scan_chains.rpt}
out=${SCAN_OUT:-build/scan_shift/$level}
threads=${SCAN_THREADS:-2}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$kit/verilog/stdcell
liberty=${SCAN_LIBERTY:-$kit/lib/NLDM}
start=$SECONDS

# The block's lanes are simulated from the lane netlist that the block was
# assembled from, and their chains are traced in the matching database.
child_db=""
if [ "$level" != pce_lane ]; then
  child_db=${3:-${SCAN_LANE_DB:-build/pce_lane/6_final.odb}}
  child_netlist=${SCAN_LANE_NETLIST:-${child_db%.odb}.v}
  child_report=${SCAN_LANE_REPORT:-build/pce_lane/reports/scan_chains.rpt}
fi

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in openroad iverilog vvp zcat; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
models=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
needed=("${models[@]}" sim/fakeram7_64x256.v tests/cases/scan_shift_tb.v scripts/scan_shift.tcl "$database" "$report")
if [ -n "$child_db" ]; then
  needed+=("$child_db" "$child_netlist" "$child_report")
fi
for file in "${needed[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out"/{netlist.v,chains.txt,chains.sim,probes.vh,flops.hex,flops.txt,boxes.v,simulated.v,lane,lane_simulated.v} \
       "$out"/{liberty_R.txt,liberty_L.txt,liberty_SL.txt,sim.vvp,sim.log}

# ----------------------------------------------------------------------------
# Netlist and chains from the databases
# ----------------------------------------------------------------------------

trace() {
  local db=$1 folder=$2
  shift 2
  mkdir -p "$folder"
  env "$@" SCAN_DB="$(realpath "$db")" SCAN_OUT="$folder" \
    timeout 900 openroad -no_init -no_splash -threads "$threads" -exit scripts/scan_shift.tcl \
    > "$folder/openroad.log" 2>&1 || { tail -20 "$folder/openroad.log"; fail "openroad exited with an error on $db"; }
  for file in chains.txt flops.txt probes.vh flops.hex boxes.v; do
    [ -f "$folder/$file" ] || fail "openroad wrote no $file for $db"
  done
}

errors=0
if [ -n "$child_db" ]; then
  trace "$child_db" "$out/lane" SCAN_TRACE_ONLY=1
  while read -r line; do
    echo "lane trace error: $line"
    errors=$((errors + 1))
  done < <(awk '$1 == "error" { $1 = ""; print substr($0, 2) }' "$out/lane/chains.txt")
  trace "$database" "$out" SCAN_CHILD="$out/lane"
else
  trace "$database" "$out"
fi

netlist=${SCAN_NETLIST:-$out/netlist.v}
[ -f "$netlist" ] || fail "$netlist not found"
top=$(awk '$1 == "top" { print $2 }' "$out/chains.txt")
read -r inputs outputs < <(awk '$1 == "ports" { print $2, $3 }' "$out/chains.txt")
[ -n "$top" ] && [ -n "${inputs:-}" ] || fail "chain table from openroad is incomplete"

while read -r line; do
  echo "trace error: $line"
  errors=$((errors + 1))
done < <(awk '$1 == "error" { $1 = ""; print substr($0, 2) }' "$out/chains.txt")

# ----------------------------------------------------------------------------
# Expected lengths
# ----------------------------------------------------------------------------

# Report rows are "chain input output flops wire longest". Any other line
# that starts with a number is an unparsed row.
read_report() {
  local file=$1 table=$2 chain input output flops rest
  while read -r chain input output flops rest; do
    if [[ "$chain" =~ ^[0-9]+$ ]]; then
      if [[ "$input" == "scan_in[$chain]" && "$output" == "scan_out[$chain]" && "$flops" =~ ^[0-9]+$ ]]; then
        eval "$table[$chain]=$flops"
      else
        echo "report error: unparsed row '$chain $input $output $flops $rest' in $file"
        errors=$((errors + 1))
      fi
    fi
  done < "$file"
}

declare -A expected child_expected
read_report "$report" expected
[ "${#expected[@]}" -gt 0 ] || fail "no chain rows in $report"

# A chain through a lane has the length of the lane's own chain.
if [ -n "$child_db" ]; then
  read_report "$child_report" child_expected
  [ "${#child_expected[@]}" -gt 0 ] || fail "no chain rows in $child_report"
  while read -r chain inst child_chain; do
    if [ -n "${expected[$chain]:-}" ]; then
      echo "chain $chain is in $report but runs through $inst"
      errors=$((errors + 1))
    fi
    expected[$chain]=${child_expected[$child_chain]:-0}
  done < <(awk '$1 == "through" { print $2, $3, $4 }' "$out/chains.txt")
fi

# ----------------------------------------------------------------------------
# Chain count against the scan ports
# ----------------------------------------------------------------------------

# Every chain must be shifted from the level's own ports, so a chain that
# ends in a hardened child without a netlist is an error.
boxed=0
while read -r chain inst pin; do
  echo "chain $chain enters black box $inst ($pin), which has no netlist here"
  boxed=$((boxed + 1))
  errors=$((errors + 1))
done < <(awk '$1 == "box" { print $2, $3, $4 }' "$out/chains.txt")

longest=0
chains=0
flops=0
: > "$out/chains.sim"
while read -r chain end traced parity; do
  length=${expected[$chain]:-0}
  if [ "$length" -eq 0 ]; then
    echo "chain $chain is in the netlist but not in $report"
    errors=$((errors + 1))
  fi
  if [ "$end" -ne "$chain" ]; then
    echo "chain $chain ends at scan_out[$end]"
    errors=$((errors + 1))
  fi
  unset "expected[$chain]"
  echo "$chain $end $length $traced $parity" >> "$out/chains.sim"
  longest=$(( length > longest ? length : longest ))
  longest=$(( traced > longest ? traced : longest ))
  chains=$((chains + 1))
  flops=$((flops + traced))
done < <(awk '$1 == "chain" { print $2, $3, $4, $5 }' "$out/chains.txt")

for chain in "${!expected[@]}"; do
  echo "chain $chain is in $report but does not reach its scan_out in the netlist"
  errors=$((errors + 1))
done
if [ "$inputs" -ne "$outputs" ] || [ "$chains" -ne "$inputs" ]; then
  echo "chain count error: $chains chains shifted for $inputs scan_in and $outputs scan_out bits"
  errors=$((errors + 1))
fi
[ "$chains" -gt 0 ] || fail "no chain to shift in $database"

# ----------------------------------------------------------------------------
# Netlists for simulation
# ----------------------------------------------------------------------------

# Fillers, taps and decaps carry no logic.
strip_physical() {
  grep -vE '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$' "$1"
}

simulated=("$out/simulated.v")
strip_physical "$netlist" > "$out/simulated.v"
if [ -n "$child_db" ]; then
  strip_physical "$child_netlist" > "$out/lane_simulated.v"
  simulated+=("$out/lane_simulated.v")
fi

# A failing run on purpose: SCAN_CUT=N ties the scan input of the middle
# flop of chain N to 0 in the simulated netlist.
if [ -n "${SCAN_CUT:-}" ]; then
  read -r cut_name cut_inst < <(awk -v chain="$SCAN_CUT" '
    $1 == chain { name[++count] = $2; inst[count] = ($4 == "" ? "-" : $4) }
    END { middle = int((count + 1) / 2); if (middle > 0) print name[middle], inst[middle] }' "$out/flops.txt")
  [ -n "${cut_name:-}" ] || fail "chain $SCAN_CUT has no flop to cut"
  cut_file=$out/simulated.v
  where="the netlist"
  if [ "$cut_inst" != "-" ]; then
    cut_file=$out/lane_simulated.v
    where="the lane netlist, so in every lane"
  fi
  awk -v name="$cut_name" '
    !done && (index($0, " \\" name " ") || index($0, " " name " ")) && $1 ~ /^SDFH/ { inside = 1 }
    inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside = 0; done = 1 }
    { print }
    END { if (!done) exit 1 }' "$cut_file" > "$cut_file.cut" && mv "$cut_file.cut" "$cut_file" \
    || fail "scan input of $cut_name not found in $cut_file"
  echo "scan input of $cut_name on chain $SCAN_CUT tied to 0 in $where"
fi

# ----------------------------------------------------------------------------
# Threshold-voltage models
# ----------------------------------------------------------------------------

# The kit has behavioural models for RVT cells only. Every LVT and SLVT
# cell in the netlists must have the pins, functions and state elements of
# its RVT cell in the kit's Liberty, and is then simulated with its model.
liberty_logic() {
  local vt=$1 family files
  for family in AO INVBUF OA SEQ SIMPLE; do
    files=("$liberty"/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*)
    [ "${#files[@]}" -eq 1 ] && [ -f "${files[0]}" ] || fail "no single $family $vt TT Liberty in $liberty"
    sources+=("${files[0]}")
  done
  zcat -f "${sources[@]}" | awk '
    /\\[ \t]*$/ { sub(/\\[ \t]*$/, ""); held = held $0; next }
    { line = held $0; held = ""; gsub(/[ \t]+/, "", line) }
    line ~ /^cell\(/ { cell = line; sub(/^cell\(/, "", cell); sub(/_ASAP7_75t_.*/, "", cell); context = ""; next }
    cell == "" { next }
    line ~ /^(pin|bus|bundle|ff|latch|statetable)\(/ { context = line; sub(/\{.*$/, "", context); print cell, line; next }
    line ~ /^(direction|function|three_state|next_state|clocked_on|clear|preset|clear_preset_var[12]|enable|data_in|table|internal_node|state_function|clock_gating_integrated_cell|clock_gate_[a-z_]*pin):/ { print cell, context, line }'
}

declare -A vt_name=([R]=RVT [L]=LVT [SL]=SLVT)
for vt in R L SL; do
  sources=()
  liberty_logic "${vt_name[$vt]}" > "$out/liberty_$vt.txt"
  [ -s "$out/liberty_$vt.txt" ] || fail "no cells read from the ${vt_name[$vt]} Liberty in $liberty"
done

mapped=0
matched=0
while read -r master; do
  base=${master%_ASAP7_75t_*}
  vt=${master##*_}
  own=$(awk -v cell="$base" '$1 == cell' "$out/liberty_$vt.txt")
  regular=$(awk -v cell="$base" '$1 == cell' "$out/liberty_R.txt")
  if [ -n "$own" ] && [ "$own" = "$regular" ]; then
    matched=$((matched + 1))
  else
    echo "cell error: $master does not have the logic of ${base}_ASAP7_75t_R in the Liberty of $liberty"
    errors=$((errors + 1))
  fi
  mapped=$((mapped + 1))
done < <(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(L|SL)\b' "${simulated[@]}" | sort -u)
echo "$matched of $mapped LVT and SLVT cell types have the logic of their RVT cells in Liberty"
sed -i -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "${simulated[@]}"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

cycles=$((2 * longest + 64))
iverilog -g2012 -s scan_shift_tb -o "$out/sim.vvp" -I "$out" \
  -DSCAN_DUT="$top" -DSCAN_PORTS="$inputs" -DSCAN_CHAINS="$chains" \
  -DSCAN_FLOPS="$flops" -DSCAN_CYCLES="$cycles" \
  "${models[@]}" sim/fakeram7_64x256.v "$out/boxes.v" "${simulated[@]}" \
  tests/cases/scan_shift_tb.v > "$out/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; fail "compile failed, see $out/compile.log"; }

(cd "$out" && timeout 3600 vvp -n sim.vvp > sim.log 2>&1)
status=$?
grep -E '^(chain|SHIFT)' "$out/sim.log"
[ "$status" -eq 0 ] || fail "simulation exited with $status"
verdict=$(grep -E '^SHIFT (PASS|FAIL)$' "$out/sim.log" | tail -1)
[ -n "$verdict" ] || fail "the testbench printed no verdict"

through=$(awk '$1 == "through"' "$out/chains.txt" | wc -l)
echo "level $level, database $database, $chains chains shifted, $through of them through lanes, $((SECONDS - start)) s"
[ "$errors" -eq 0 ] || fail "$errors netlist, report or cell errors"
[ "$verdict" = "SHIFT PASS" ] || fail "the testbench found failing chains"
echo "SCAN PASS"
