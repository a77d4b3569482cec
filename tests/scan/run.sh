#!/usr/bin/env bash
# usage: tests/scan/run.sh [--self-test] LEVEL NETLIST CHAINS [SLICE_NETLIST SLICE_CHAINS]
# LEVEL is vfu_slice or vfu, and a netlist may also be an OpenROAD database.
# The top's chain report counts only its own flops.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=4

error() {
  echo "SCAN FAIL: $*"
  exit 2
}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi

level=${1:-}
netlist_in=${2:-}
chains_in=${3:-}
slice_netlist_in=${4:-}
slice_chains_in=${5:-}

case $level in
  vfu_slice)
    [ $# -eq 3 ] || error "usage: $0 [--self-test] vfu_slice NETLIST CHAINS"
    ;;
  vfu)
    [ $# -eq 5 ] || error "usage: $0 [--self-test] vfu NETLIST CHAINS SLICE_NETLIST SLICE_CHAINS"
    ;;
  *)
    error "usage: $0 [--self-test] LEVEL NETLIST CHAINS [SLICE_NETLIST SLICE_CHAINS], LEVEL is vfu_slice or vfu"
    ;;
esac

for file in "$netlist_in" "$chains_in" $slice_netlist_in $slice_chains_in; do
  [ -s "$file" ] || error "$file is missing or empty"
done
for tool in yosys verilator openroad timeout; do
  command -v $tool > /dev/null || error "$tool is not installed"
done

name=$(basename "$netlist_in")
name=${name%.*}
work=$root/build/scan/sim/${level}_$name
rm -rf "$work"
mkdir -p "$work" || error "cannot create $work"

# netlists
# A database is written out as Verilog first.
to_verilog() {
  local input=$1
  local output=$2
  case $input in
    *.odb)
      printf 'read_db %s\nwrite_verilog %s\n' "$input" "$output" > "$output.tcl"
      timeout 300 openroad -exit -no_init -no_splash -threads 1 "$output.tcl" > "$output.log" 2>&1 ||
        { cat "$output.log"; error "openroad could not write $output from $input"; }
      [ -s "$output" ] || error "openroad wrote no netlist from $input"
      ;;
    *)
      cp "$input" "$output" || error "cannot copy $input"
      ;;
  esac

  # Verilator refuses an instance named like a net, which Verilog allows and
  # the flow's insert_buffer can give, so such instances get a suffix.
  awk 'NR == FNR { if ($1 == "wire") { name = $2; sub(/;$/, "", name); wires[name] = 1 } next }
       $1 ~ /^[A-Za-z_]/ && ($2 in wires) && $3 ~ /^\(/ { $2 = $2 "_cell" }
       { print }' "$output" "$output" > "$output.renamed" || error "cannot rename instances in $output"
  mv "$output.renamed" "$output"
}

to_verilog "$netlist_in" "$work/$level.v"
if [ "$level" = vfu ]; then
  to_verilog "$slice_netlist_in" "$work/vfu_slice.v"
fi

# cell models
# read_liberty builds a model from each cell's function and ff or latch group.
# It skips the clock gates, whose models are in rtl/models and in
# cell_models.v, beside the physical cells.
libraries=$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,SLVT}_TT_nldm_*.lib* 2> /dev/null)
[ "$(echo "$libraries" | wc -w)" -eq 10 ] || error "expected 10 ASAP7 LVT and SLVT libraries in $flow_home, found: $libraries"
timeout 300 yosys -q -l "$work/liberty.log" \
  -p "read_liberty -ignore_miss_func $(echo $libraries); write_verilog -noattr $work/liberty_cells.v" > /dev/null 2>&1 ||
  { cat "$work/liberty.log"; error "yosys could not build the cell models"; }

# chain reports
read_chains() {
  awk -v count="$2" '
    /^[[:space:]]*$/ { next }
    NF == 4 && $1 == "chain" && $3 == "length" && $2 ~ /^[0-9]+$/ && $4 ~ /^[0-9]+$/ {
      if ($2 in length_of) { print "chain " $2 " appears twice"; bad = 1 }
      if ($2 + 0 >= count) { print "chain " $2 " is beyond the " count " chains of the netlist"; bad = 1 }
      length_of[$2 + 0] = $4 + 0
      next
    }
    { print "unparsed line " NR ": " $0; bad = 1 }
    END {
      for (k = 0; k < count; k++) {
        if (!(k in length_of)) { print "chain " k " is missing"; bad = 1 }
      }
      if (bad) exit 1
      for (k = 0; k < count; k++) printf "%d ", length_of[k]
    }' "$1"
}

# ports of one module, as direction, name and width
ports_of() {
  awk -v module="$2" '
    $1 == "module" && ($2 == module || $2 ~ "^" module "\\(") { inside = 1; next }
    !inside { next }
    $1 == "endmodule" || $1 == "wire" { exit }
    ($1 == "input" || $1 == "output") {
      port = $NF
      sub(/;$/, "", port)
      width = 1
      if ($2 ~ /^\[[0-9]+:[0-9]+\]$/) {
        split(substr($2, 2, length($2) - 2), range, ":")
        width = range[1] - range[2] + 1
      }
      print $1, port, width
    }' "$1"
}

ports=$(ports_of "$work/$level.v" "$level")
[ -n "$ports" ] || error "module $level not found in $netlist_in"
chains=$(echo "$ports" | awk '$1 == "input" && $2 == "scan_in" { print $3 }')
[ -n "$chains" ] || error "$level has no scan_in port"
required="clk rst_n scan_en scan_mode scan_in scan_out"
if [ "$level" = vfu ]; then
  required="$required pclk presetn"
fi
for port in $required; do
  echo "$ports" | awk -v port="$port" '$2 == port { found = 1 } END { exit !found }' ||
    error "$level has no port $port"
done

lengths=$(read_chains "$chains_in" "$chains") || { echo "$lengths"; error "bad chain report $chains_in"; }
if [ "$level" = vfu ]; then
  slice_ports=$(ports_of "$work/vfu_slice.v" vfu_slice)
  slice_chains=$(echo "$slice_ports" | awk '$1 == "input" && $2 == "scan_in" { print $3 }')
  [ -n "$slice_chains" ] || error "no vfu_slice module with a scan_in port in $slice_netlist_in"
  slice_lengths=$(read_chains "$slice_chains_in" "$slice_chains") ||
    { echo "$slice_lengths"; error "bad chain report $slice_chains_in"; }
  slices=$(grep -cE '^ *vfu_slice ' "$work/$level.v")
  [ "$slices" -gt 0 ] || error "$netlist_in places no vfu_slice"

  # a chain that the slices also carry runs through every slice in turn
  top_lengths=$lengths
  lengths=$(awk -v top="$top_lengths" -v slice="$slice_lengths" -v slices="$slices" 'BEGIN {
    count = split(top, own)
    split(slice, inner)
    for (k = 1; k <= count; k++) printf "%d ", own[k] + ((k in inner) ? slices * inner[k] : 0)
  }')
fi
echo "level $level, $chains chains, expected lengths: $lengths"

longest=$(echo "$lengths" | tr ' ' '\n' | sort -n | tail -n 1)
cycles=$((2 * longest + 512))

# one check of a netlist, in its own folder
# Returns 0 when every chain flushes, 1 when the bench finds a failing chain,
# and 2 on any other fault.
simulate() {
  local netlist=$1
  local folder=$2
  mkdir -p "$folder" || error "cannot create $folder"

  {
    echo "localparam int CHAINS = $chains;"
    echo "localparam int CYCLES = $cycles;"
    echo "localparam int EXPECTED [CHAINS] = '{$(echo $lengths | tr ' ' ',')};"
  } > "$folder/scan_setup.svh"

  # the instance ties every functional input low
  echo "$ports" | awk -v module="$level" '
    BEGIN { printf "%s dut (\n", module }
    $1 == "input" {
      if ($2 == "clk" || $2 == "pclk") value = "clk"
      else if ($2 == "rst_n" || $2 == "presetn" || $2 == "scan_en" || $2 == "scan_mode") value = "1'"'"'b1"
      else if ($2 == "scan_in") value = "scan_in"
      else value = "'"'"'0"
      lines[++count] = sprintf("  .%s(%s)", $2, value)
    }
    $1 == "output" && $2 == "scan_out" { lines[++count] = "  .scan_out(scan_out)" }
    END {
      for (i = 1; i <= count; i++) printf "%s%s\n", lines[i], (i < count ? "," : "")
      print ");"
    }' > "$folder/scan_dut.svh"

  local sources="$netlist"
  if [ "$level" = vfu ]; then
    sources="$sources $work/vfu_slice.v"
  fi

  # build
  # The DFG optimizer is off because it doubles the time to convert the top,
  # and the C++ is compiled without optimization because the shift itself
  # takes about a second.
  local start=$SECONDS
  (
    cd "$folder" &&
    timeout 1200 verilator --binary --timing -j $threads --threads 1 \
      --top-module vfu_scan_tb --x-assign unique --x-initial unique -fno-dfg \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -I"$folder" -Mdir "$folder/obj" -o vfu_scan_tb \
      "$here/scan.vlt" "$here/vfu_scan_tb.sv" "$work/liberty_cells.v" "$here/cell_models.v" \
      "$root"/rtl/models/*.sv $sources
  ) > "$folder/build.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ ! -x "$folder/obj/vfu_scan_tb" ]; then
    tail -n 40 "$folder/build.log"
    echo "SCAN FAIL: the bench does not build (status $status), see $folder/build.log"
    return 2
  fi
  echo "build: $((SECONDS - start)) s"

  # shift
  # Verilator has no unknown value, so the shift runs with every undefined bit
  # at 0, at 1 and at random. A chain that passes through unknown data will
  # then differ between the runs.
  local result=""
  local init
  for init in 0 1 2; do
    start=$SECONDS
    timeout 600 "$folder/obj/vfu_scan_tb" +verilator+rand+reset+$init +verilator+seed+17 \
      > "$folder/run_$init.log" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
      tail -n 20 "$folder/run_$init.log"
      echo "SCAN FAIL: the simulation stopped with status $status, see $folder/run_$init.log"
      return 2
    fi
    grep -E '^( *[0-9]+  |chain  |SCAN )' "$folder/run_$init.log" > "$folder/result_$init.txt"
    if ! tail -n 1 "$folder/result_$init.txt" | grep -qE '^SCAN (PASS|FAIL)'; then
      tail -n 20 "$folder/run_$init.log"
      echo "SCAN FAIL: the simulation gave no result, see $folder/run_$init.log"
      return 2
    fi
    echo "shift with undefined bits at $(echo 0 1 random | cut -d ' ' -f $((init + 1))): $((SECONDS - start)) s"
    if [ -n "$result" ] && ! cmp -s "$result" "$folder/result_$init.txt"; then
      cat "$result"
      diff "$result" "$folder/result_$init.txt"
      echo "SCAN FAIL: scan_out depends on the undefined state"
      return 2
    fi
    result=$folder/result_$init.txt
  done

  cat "$result"
  tail -n 1 "$result" | grep -q '^SCAN PASS' && return 0
  return 1
}

if [ $self_test -eq 0 ]; then
  simulate "$work/$level.v" "$work"
  exit $?
fi

# self-test
# The intact netlist must pass. Then the scan input of one flop that follows
# another on a chain is tied low in a copy, and exactly one chain must fail.
echo "intact netlist"
simulate "$work/$level.v" "$work/intact"
[ $? -eq 0 ] || error "self-test: the intact netlist does not pass"

awk -f "$here/cut_chain.awk" "$work/$level.v" "$work/$level.v" > "$work/${level}_cut.v" 2> "$work/cut.log"
status=$?
cat "$work/cut.log"
[ $status -eq 0 ] || error "self-test: no flop found to cut"

echo "netlist with one chain cut"
simulate "$work/${level}_cut.v" "$work/cut"
status=$?
[ $status -eq 1 ] || error "self-test: the cut netlist gave status $status, not a chain failure"
tail -n 1 "$work/cut/result_0.txt" | grep -qx "SCAN FAIL: 1 of $chains chains" ||
  error "self-test: the cut netlist did not fail on exactly one chain"
grep -q 'fail, scan_out stuck at' "$work/cut/result_0.txt" ||
  error "self-test: the cut chain still moves"
echo "SCAN SELF-TEST PASS: the intact netlist passes and the cut chain fails"
