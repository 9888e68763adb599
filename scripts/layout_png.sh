#!/usr/bin/env bash
# Small layout picture for the run records, from the flow's final report image
# (cells, routing, supply stripes and pins of the routed database).
# Usage: scripts/layout_png.sh REPORT_IMAGE OUT_PNG
set -euo pipefail
[[ $# -eq 2 ]] || { echo "usage: $0 REPORT_IMAGE OUT_PNG"; exit 1; }
[[ -f "$1" ]] || { echo "layout_png: FAIL, no image $1"; exit 1; }
convert "$1" -resize 800x -strip -colors 64 "PNG8:$2"
echo "layout_png: wrote $2"
