#!/bin/bash
# Usage: tb/run.sh [-b] [run ... | negative]   (-b builds only; no run names runs them all)
set -e
cd "$(dirname "$0")/.."

declare -A runs=(
  [workload]="+test=workload"
  [mixed]="+test=mixed"
  [all32]="+test=all32"
  [three_fast]="+test=three_fast"
  [edf]="+test=edf"
  [overflow]="+test=overflow +seed=3 +case=store_full,overflow,queue_full"
  [slip]="+test=slip"
  [queue_wait]="+test=queue_wait"
  [back_to_back]="+test=back_to_back +smp_ppm=200"
  [resets]="+test=resets +seed=7"
  [uw_soft]="+test=uw_soft"
  [spi]="+test=spi +seed=2"
)
order="workload mixed all32 three_fast edf overflow slip queue_wait back_to_back resets uw_soft spi"

# issue order by period class
runs[one_group]="+test=one_group"
runs[octave_edge]="+test=octave_edge"
order="$order one_group octave_edge"

# a unique word in the burst's own data, and timing at the detector's limit
runs[uw_in_data]="+test=uw_in_data +case=uw_in_data_a,uw_in_data_b"
runs[timing_late]="+test=timing_late"
order="$order uw_in_data timing_late"

# NEGATIVE CHECKS
# Each run breaks one premise of the spi_cs_n timing exceptions in one frame. It passes
# only when the bench fails on the assertion named here. The assertions in the RTL may
# fire as well, so the error limit lets the run reach its verdict. "tb/run.sh negative"
# runs them.
declare -A negative=(
  [spi_break_select_high]=spi_select_with_sck_low
  [spi_break_select_before_fall]=spi_select_first_fall
  [spi_break_select_late]=spi_select_first_fall
  [spi_break_miso_set]=spi_select_miso_clear
  [spi_break_miso_late]=spi_select_miso_steady
  [spi_break_sample_idle]=spi_miso_sample_in_frame
)
negative_order="spi_break_select_high spi_break_select_before_fall spi_break_select_late spi_break_miso_set spi_break_miso_late spi_break_sample_idle"
for name in $negative_order; do
  runs[$name]="+test=spi_break +spi_break=${name#spi_break_} +verilator+error+limit+100"
done

# Traffic statement bounds. Nominal clocks are given exactly, and the worst case has
# smp_clk 100 ppm fast against clk_core 100 ppm slow.
nominal="+period_ns=8.333333"
worst="+smp_ppm=100 +period_ns=8.334167"
runs+=(
  [full_bound]="+test=full_bound $worst"
  [long_stretch]="+test=long_stretch $worst"
  [jitter_beyond]="+test=jitter_beyond $nominal"
  [longest]="+test=longest $nominal"
  [seed_bound]="+test=seed_bound $worst"
  [seed_late]="+test=seed_late $worst"
  [queue_full]="+test=queue_full $nominal"
  [tail_bound]="+test=tail_bound $nominal"
  [tail_beyond]="+test=tail_beyond $nominal"
)
order="$order full_bound long_stretch jitter_beyond longest seed_bound seed_late queue_full tail_bound tail_beyond"

# hand-overs that the backlog store carries, and a soft reset over its backlog
runs+=(
  [handover]="+test=handover $nominal"
  [handover_short]="+test=handover_short $nominal"
  [handover_lasting]="+test=handover_lasting $nominal"
  [store_reset]="+test=store_reset +seed=5 $nominal"
)
order="$order handover handover_short handover_lasting store_reset"

# one_group on a non-empty store, seed entries against the kill flag, and bursts cut by
# pairing losses on a deep store
runs+=(
  [handover_group]="+test=one_group +case=handover_group $nominal"
  [group_375k]="+test=one_group +case=group_375k $nominal"
  [seed_kill]="+test=slip +case=seed_kill $nominal"
  [pair_loss_deep]="+test=pair_loss +case=pair_loss_deep $nominal"
)
order="$order handover_group group_375k seed_kill pair_loss_deep"

# every record within the latency bound, in the runs whose traffic keeps to the statement
for name in workload all32 three_fast edf queue_wait one_group octave_edge uw_in_data timing_late full_bound \
  longest seed_bound tail_bound tail_beyond handover handover_short handover_lasting handover_group group_375k; do
  runs[$name]="${runs[$name]:-+test=$name} +latency"
done

# LISTED MISSES
# Runs of legal traffic that the design fails today, with the design review row that
# holds the fault. A listed run prints its verdict and does not set the exit status,
# but one that passes does, so that the list is cut when the fault is mended.
declare -A misses=()

# tuning registers written during traffic
order="$order tune_llr tune_lms tune_gains tune_uw"

build_only=0
if [ "$1" = "-b" ]; then
  build_only=1
  shift
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=${OUT:-build/tb}
obj=${OBJ:-$out/obj}
rtl=${RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
mkdir -p $out
verilator --binary --timing -j ${JOBS:-2} --output-split 20000 -MAKEFLAGS "OPT_FAST=-O1" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --top-module brx_tb -Itb -Mdir $obj -o brx_tb \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $kit/sg13g2_io/verilog/sg13g2_io.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $rtl tb/brx_tb.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }
[ $build_only = 1 ] && exit 0

[ $# = 0 ] && set -- $order
set -- $(for name in "$@"; do [ "$name" = negative ] && echo $negative_order || echo $name; done)
status=0
for name in "$@"; do
  args=${runs[$name]:-+test=$name}
  start=$(date +%s.%N)
  $obj/brx_tb $args $EXTRA +period_ns=8.333 > $out/$name.log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $out/$name.log | tail -1)
  [ -z "$verdict" ] && verdict="no verdict"
  expected="BENCH PASS"
  kind=""
  if [ -n "${negative[$name]:-}" ]; then
    expected="BENCH FAIL"
    kind=" (negative, must fail on ${negative[$name]})"
    grep -q "assertion ${negative[$name]}:" $out/$name.log || verdict="$verdict without ${negative[$name]}"
  fi
  if [ -n "${misses[$name]:-}" ]; then
    if [ "$verdict" = "$expected" ]; then
      kind="$kind (listed miss that passes: take it off the list)"
      status=1
    else
      kind="$kind (listed miss, ${misses[$name]})"
    fi
    printf '%-16s %-12s %6.1f s%s\n' "$name" "$verdict" "$seconds" "$kind"
    continue
  fi
  printf '%-16s %-12s %6.1f s%s\n' "$name" "$verdict" "$seconds" "$kind"
  [ "$verdict" = "$expected" ] || status=1
done
exit $status
