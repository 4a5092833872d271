#!/bin/sh
# ============================================================================
# make_gds.sh : final DEF to filled GDS with seal ring
# ============================================================================

set -eu
def=$1
out=$2
work=${out%.gds}
scripts=$(dirname "$0")
python=${PYTHON_EXE:-python3}
klayout_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

# ---------------------------------------------------------------- stream
"$python" "$scripts/stream_gds.py" --def "$def" --out "$work.stream.gds"

# ---------------------------------------------------------------- seal ring
# The ring's outer edge is the die edge. The kit's script hands its width
# argument to the Y axis, so the die height goes in as the width.
set -- $(awk '/^UNITS DISTANCE MICRONS/ { units = $4 }
              /^DIEAREA/ { printf "%.3f %.3f\n", ($7 - $3) / units, ($8 - $4) / units; exit }' "$def")
die_width=$1
die_height=$2
PDK=ihp-sg13g2 KLAYOUT_PATH=$klayout_dir klayout -n sg13g2 -zz \
  -r "$klayout_dir/tech/scripts/sealring.py" \
  -rd input="$work.stream.gds" -rd width="$die_height" -rd height="$die_width" \
  -rd output="$work.sealed.gds"

# ---------------------------------------------------------------- fill
# Nets near the setup limit, which the final stage lists, keep fill away.
"$python" "$scripts/fill_gds.py" --gds "$work.sealed.gds" --def "$def" --out "$out" --threads 4 \
  --keepout-nets "${def%.def}_fill_keepout.txt"
