#!/bin/sh
# Usage: stamp.sh check|record RESULTS_DIR LOG_DIR
set -e
action=$1
results=$2
logs=$3
root=$(cd "$(dirname "$0")/.." && pwd)
tcl=$root/flow/tcl

# STAGES
# Each line: stage, result that carries the stamp, the stage's results in the order that
# the flow makes them (@ for the log folder), sections of flow/config.mk, and the files
# that the stage reads. The clock period file is synthesis's first result: left undated,
# it was older than the constraints of a fresh checkout, and the flow then ran synthesis
# and every later stage again on a build whose stamps all matched.
stages() {
  cat <<EOF
synth 1_synth.odb clock_period.txt,1_* SOURCES,MACROS,SYNTHESIS $root/rtl/*.sv $root/rtl/gen/* $root/constraints/brx_chip_func.sdc
floorplan 2_1_floorplan.odb 2_* FLOORPLAN,ROUTING $root/flow/floorplan.cfg $tcl/setup.tcl $tcl/floorplan.tcl $tcl/tie_share.tcl $tcl/scan.tcl $tcl/pads.tcl $tcl/tracks.tcl $tcl/route.tcl $tcl/macros.tcl $tcl/pdn.tcl $tcl/pad_straps.tcl
place 3_3_place_gp.odb 3_* PLACEMENT $tcl/place_post.tcl $tcl/sample_place.tcl $tcl/sram_place.tcl $tcl/capture.tcl $tcl/stitch.tcl $tcl/supply.tcl
cts 4_1_cts.odb 4_* CLOCK\ TREE $tcl/cts_pre.tcl $tcl/cts_post.tcl $tcl/divider.tcl $tcl/ties.tcl $tcl/clock_split.tcl $tcl/scan_fall.tcl $tcl/capture.tcl $tcl/repair_exceptions.tcl $tcl/tree_adjust.tcl $tcl/clock_balance.tcl $root/constraints/brx_chip_func.sdc
grt 5_1_grt.odb 5_1_* GLOBAL\ ROUTING $tcl/grt.tcl $tcl/grt_post.tcl $tcl/router_abstracts.tcl
drt 5_2_route.odb 5_2_*,5_3_*,5_route* DETAILED\ ROUTING
final 6_report.log 6_1_fill*,@6_report.log,6_final.[!g]*,6_1_merged*,6_final.gds FINAL $tcl/final_pre.tcl
EOF
}

# A section runs from its capitalized comment to the next one.
section() {
  awk -v name="$1" '/^# [A-Z][A-Z ]*$/ { inside = ($0 == "# " name) } inside' "$root/flow/config.mk"
}

digest() {
  sections=$1
  shift
  {
    echo "$sections" | tr ',' '\n' | while read -r name; do section "$name"; done
    for file in "$@"; do
      [ -f "$file" ] && { echo "$file"; cat "$file"; }
    done
  } | sha256sum | cut -d' ' -f1
}

result_path() {
  case $1 in
    *.log) echo "$logs/$1" ;;
    *) echo "$results/$1" ;;
  esac
}

# Results of a stage that still match their inputs are dated in stage order, so that the
# flow's date comparison rebuilds nothing before the first stage whose inputs changed.
time=$(($(date +%s) - 300))
stale=0
stages | sed 's/\\ /\x1f/g' | while read -r stage result prefixes sections files; do
  sections=$(echo "$sections" | tr '\037' ' ')
  path=$(result_path "$result")
  current=$(digest "$sections" $files)
  case $action in
    check)
      # The hash is taken now, before the flow reads the inputs, and kept until the
      # stage has run.
      mkdir -p "$(dirname "$path")"
      # Every stage after one that runs again loses its results, so that a run that
      # stops early (make place) leaves no older later result whose own stamp matches.
      if [ $stale = 1 ]; then
        for pattern in $(echo "$prefixes" | tr ',' ' '); do
          case $pattern in @*) ;; *) rm -f $results/$pattern ;; esac
        done
        rm -f "$path"
        echo "$current" > "$path.next"
        continue
      fi
      if [ ! -f "$path" ]; then
        stale=1
      elif [ "$(cat "$path.stamp" 2>/dev/null)" != "$current" ]; then
        echo "stamp: the inputs of $stage changed, so it is run again"
        for pattern in $(echo "$prefixes" | tr ',' ' '); do
          case $pattern in @*) ;; *) rm -f $results/$pattern ;; esac
        done
        rm -f "$path"
        stale=1
      else
        for pattern in $(echo "$prefixes" | tr ',' ' '); do
          case $pattern in
            @*) files=$(ls $logs/${pattern#@} 2>/dev/null || true) ;;
            *) files=$(ls $results/$pattern 2>/dev/null | grep -v '\.stamp$\|\.next$' || true) ;;
          esac
          for file in $files; do
            time=$((time + 1))
            touch -h -d "@$time" "$file"
          done
        done
      fi
      echo "$current" > "$path.next"
      ;;
    record)
      if [ -f "$path" ] && { [ ! -f "$path.stamp" ] || [ "$path" -nt "$path.stamp" ]; }; then
        if [ -f "$path.next" ]; then
          cp "$path.next" "$path.stamp"
        else
          echo "$current" > "$path.stamp"
        fi
      fi
      ;;
  esac
done
