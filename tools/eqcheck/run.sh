#!/usr/bin/env bash
# ==============================================================================
# run.sh : eqcheck of a placed or routed netlist against the RTL
# ==============================================================================
set -euo pipefail

top=$EQUIV_TOP
scan_enable=${EQUIV_SCAN_ENABLE:-scan_en}
scan_out=${EQUIV_SCAN_OUT:-scan_out}
wall=${EQUIV_WALL:-1500}
here=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level down.
rm -rf "$EQUIV_DIR"
mkdir -p "$EQUIV_DIR/in"
work=$(realpath "$EQUIV_DIR")

# Reference from the RTL. The RTL ties the scan outputs low and the layout
# drives them from the chains, so both sides leave them out.
gatesyn ref --top "$top" $(for lib in $EQUIV_LIBS; do echo --lib "$lib"; done) \
    --remove-port "$scan_out" -o "$work/in/reference.v" $EQUIV_RTL \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

awk -v port="$scan_out" '
    /^module / { in_header = 1 }
    in_header {
        gsub("[ \t]*" port "[ \t]*,", "")
        gsub(",[ \t]*" port "[ \t]*\\)", ")")
        if ($0 ~ /\);/) in_header = 0
    }
    $1 == "output" && $NF == port ";" { sub("output", "wire") }
    { print }
' "$EQUIV_NETLIST" > "$work/in/netlist.v"

cp -r "$EQUIV_HINTS" "$work/in/stages"

libs=$(printf "'%s', " $EQUIV_LIBS)
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${libs%, }|" -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@SCAN_ENABLE@|$scan_enable|" -e "s|@THREADS@|${EQUIV_THREADS:-4}|" \
    -e "s|@WALL@|$wall|" "$here/job.yaml.in" | grep -v '^#' > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
case $status in
    0) echo "equivalent: $EQUIV_NETLIST";;
    1) echo "NOT equivalent: $EQUIV_NETLIST"; exit 1;;
    *) echo "no proof (exit $status): $EQUIV_NETLIST"; exit 1;;
esac
