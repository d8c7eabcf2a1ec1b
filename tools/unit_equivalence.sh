#!/usr/bin/env bash
set -euo pipefail

# Every module of one unit in a synthesized netlist (the unit and its copies,
# such as afe_rx$1) against the unit in another copy of the RTL, each module
# in a folder of its own below EQUIV_DIR. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with its
# inputs one level below.
root=$(realpath -m "$EQUIV_DIR")
tools=$(dirname "$(realpath "$0")")
rm -rf "$root" && mkdir -p "$root/in"

libs=()
for lib in $LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$UNIT" "${libs[@]}" --findings "$root/in/ref.findings" -o "$root/in/ref.v" $RTL > "$root/in/ref.log" 2>&1 || \
  { cat "$root/in/ref.log"; exit 1; }

quoted_libs=$(printf "'%s', " $LIBS)
quoted_clocks=$(printf "'%s', " $CLOCKS)
constants=
for pair in ${CONSTANTS:-}; do
  constants+="${pair%%=*}: ${pair#*=}, "
done

modules=$(sed -n "s/^module \($UNIT\(\\\$[0-9]*\)\?\)(.*/\1/p" "$NETLIST")
if [ -z "$modules" ]; then
  echo "no module $UNIT in $NETLIST"
  exit 1
fi

status=0
for module in $modules; do
  dir="$root/${module//\$/_}"
  mkdir -p "$dir/in"
  cp "$root/in/ref.v" "$root/in/ref.v.boxes" "$dir/in/"
  awk -v name="$module(" '$1 == "module" && index($2, name) == 1 { on = 1 } on { print } on && $1 == "endmodule" { exit }' \
    "$NETLIST" > "$dir/in/unit.v"
  sed -e "s|@TOP@|$UNIT|" -e "s|@MODULE@|$module|" -e "s|@LIBS@|${quoted_libs%, }|" -e "s|@CLOCKS@|${quoted_clocks%, }|" \
    -e "s|@CONSTANTS@|${constants%, }|" -e "s|@THREADS@|$THREADS|" "$tools/unit_equivalence.yaml" > "$dir/job.yaml"
  result=0
  (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1) || result=$?
  echo "$module: $(grep -ho 'Verdict:.*' "$dir/run.log" | tail -1)"
  echo "$result" > "$dir/exit"
  [ "$result" = 0 ] || status=$result
done
exit $status
