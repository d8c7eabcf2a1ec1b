#!/usr/bin/env bash
set -euo pipefail

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
dir=$(realpath "$EQUIV_DIR")
tools=$(dirname "$(realpath "$0")")
mkdir -p "$dir/in"

# reference from the RTL at the synthesized size, with the pads as models
# and boxes in place of the pad library
libs=()
for lib in $LIBS; do
  libs+=(--lib "$lib")
done
configuration=()
if [ -n "${CONFIG:-}" ]; then
  configuration=(--config "$CONFIG")
fi
gatesyn ref --top "$TOP" "${libs[@]}" "${configuration[@]}" --blackbox sg13g2_IOPadTriOut16mA \
  --findings "$dir/in/ref.findings" -o "$dir/in/ref.v" $RTL "$tools/pad_models.v" "$tools/pad_boxes.v"
cp "$NETLIST" "$dir/in/placed.v"
cp "$tools/pad_models.v" "$dir/in/pad_models.v"

quoted=$(printf "'%s', " $LIBS)
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|${quoted%, }|" -e "s|@THREADS@|$THREADS|" "$JOB_TEMPLATE" > "$dir/job.yaml"

cd "$dir"
eqcheck --config job.yaml
