#!/bin/sh
# Cone patch of a routed database, proved against the new synthesis

# Usage: patch.sh OUT START_DB START_NETLIST START_DEF NEW_NETLIST PREFIX. The checker runs on one
# thread, so that its witnesses, and with them the patch, repeat exactly.
set -e
out=$1
start_db=$2
start_netlist=$3
start_def=$4
new_netlist=$5
prefix=$6
rounds=${ECO_ROUNDS:-8}
threads=1

mkdir -p "$out/check/in"
out=$(realpath "$out")
check=$out/check
liberty=$(for lib in $LIB_FILES; do printf "'%s', " "$lib"; done)
views=""
for lib in $LIB_FILES; do views="$views --lib $lib"; done
for lef in $ADDITIONAL_LEFS; do views="$views --lef $lef"; done

# Copy a netlist for the checker: scan enable held low, scan outputs tied
functional() {
    EQUIV_SOURCE=$1 EQUIV_NETLIST=$2 laypnr -exit -no_init -no_splash -log "$3" tools/equivalence_netlist.tcl > /dev/null \
        || { tail -20 "$3"; exit 1; }
}

# Compare the candidate copy with the new synthesis, register by register
compare() {
    sed -e "s|@TOP@|$DESIGN|" -e "s|@THREADS@|$threads|" -e "s|@LIBERTY@|[${liberty%, }]|" \
        -e "s|in/placed_functional.v|in/$1.v|" -e "s|layout.json|$1.json|" -e "s|layout.log|$1.log|" \
        tools/equivalence/layout.yaml > "$check/$1.yaml"
    echo "max_reported_differences: 400" >> "$check/$1.yaml"
    status=0
    (cd "$check" && eqcheck --config "$1.yaml" > "$1.out" 2>&1) || status=$?
    grep -h "Verdict" "$check/$1.out" || true
    return $status
}

echo "Cone patch of $start_db into $out"
functional "$new_netlist" "$check/in/synth_functional.v" "$check/synth_copy.log"
functional "$start_netlist" "$check/in/start_functional.v" "$check/start_copy.log"
rm -f "$out"/changed_*.txt "$out"/witnesses_*.json
if compare start_functional; then
    echo "FAIL the start is equivalent to the new synthesis: nothing to patch"
    exit 1
fi
python3 tools/eco/differences.py "$check/start_functional.json" --changed "$out/changed_0.txt" --witnesses "$out/witnesses_0.json"

round=1
while [ $round -le $rounds ]; do
    echo "Round $round"
    cat "$out"/changed_*.txt | sort -u > "$out/changed.txt"
    python3 eco/flow/cone_patch.py --routed "$check/in/start_functional.v" --routed-def "$start_def" \
        --new "$check/in/synth_functional.v" $views --changed "$out/changed.txt" \
        $(for file in "$out"/witnesses_*.json; do echo "--witnesses $file"; done) \
        --prefix "$prefix" --tcl "$out/edits.tcl" --report "$out/patch.json" --rewired "$out/rewired.txt" \
        > "$out/cone_patch_$round.log" 2>&1 || { tail -5 "$out/cone_patch_$round.log"; exit 1; }
    grep -v "gates evaluated" "$out/cone_patch_$round.log"
    ECO_START_DB=$start_db ECO_EDITS=$out/edits.tcl ECO_NETS=$out/nets.txt ECO_DB=$out/1_patch.odb \
        ECO_NETLIST=$out/$DESIGN.v laypnr -exit -no_init -no_splash -threads 8 -log "$out/patch.log" \
        eco/flow/patch.tcl > /dev/null || { tail -20 "$out/patch.log"; exit 1; }
    functional "$out/$DESIGN.v" "$check/in/patched_functional.v" "$check/patched_copy.log"
    if compare patched_functional; then
        echo "PASS cone patch equivalent to the new synthesis after $round rounds"
        exit 0
    fi
    python3 tools/eco/differences.py "$check/patched_functional.json" --changed "$out/changed_$round.txt" \
        --witnesses "$out/witnesses_$round.json"
    round=$((round + 1))
done
echo "FAIL cone patch not equivalent to the new synthesis after $rounds rounds"
rm -f "$out/1_patch.odb"
exit 1
