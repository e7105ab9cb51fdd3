#!/bin/bash
# Usage: scripts/layout_picture.sh DATABASE.odb PICTURE.png
set -euo pipefail
odb=$1
png=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Cells vanish below about 2 um a pixel, so draw finely and shrink afterwards.
PICTURE_ODB=$odb PICTURE_PNG=$work/full.png PICTURE_RES=1.5 QT_QPA_PLATFORM=offscreen \
  openroad -gui -no_splash "$(dirname "$0")/flow_picture.tcl" > "$work/log.txt" 2>&1
test -s "$work/full.png" || { cat "$work/log.txt"; exit 1; }
convert "$work/full.png" -resize 700x700 -colors 24 -strip "$png"
