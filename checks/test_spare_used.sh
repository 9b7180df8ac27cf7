#!/bin/bash
# Spare check on a copy of a DEF with one spare NAND2 connected to logic
# Usage: checks/test_spare_used.sh DEF --lef LEF... [further options of checks/spare_cells.py except --report]
set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 DEF --lef LEF... [options of spare_cells.py]" >&2
  exit 2
fi
def=$1
shift
check="${PYTHON:-python3} $(dirname "$0")/spare_cells.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Spare, logic net and a logic cell to use
spare=$(grep -m1 -oE '^ +- spare_[A-Za-z0-9]+_nand2_[0-9]+ [A-Za-z0-9_]+' "$def")
master=$(echo "$spare" | awk '{print $3}')
spare=$(echo "$spare" | awk '{print $2}')
cluster=$(echo "$spare" | sed -E 's/^spare_([A-Za-z0-9]+)_.*/\1/')
net=$(awk '/^NETS /{nets=1} nets && /^    - _[0-9]+_ \( [A-Za-z0-9_]+ [A-Z0-9]+ \)/{print $2; exit}' "$def")
logic=$(awk -v net="$net" '/^NETS /{nets=1} nets && $1 == "-" && $2 == net {print $4; exit}' "$def")
if [ -z "$spare" ] || [ -z "$net" ] || [ -z "$logic" ]; then
  echo "test: cannot find a spare NAND2 and a logic net in $def"
  exit 2
fi
echo "test: $spare ($master, cluster $cluster) input A moved to net $net"

# Input A moved from its tie to the logic net
sed -E -e "s/ *\( $spare A \)//" -e "/^    - $net \(/s/^    - $net /&( $spare A ) /" "$def" > "$work/connected.def"
if [ "$(grep -c "( $spare A )" "$work/connected.def")" != 1 ] || ! grep -q "^    - $net ( $spare A )" "$work/connected.def"; then
  echo "test: the edit of $spare A did not take"
  exit 2
fi

# Change lists
{
  echo "connect $spare A to $net"
  echo "used $spare $cluster $master 1.5 $net into A"
  echo "touched $net"
} > "$work/used.txt"
cp "$work/used.txt" "$work/stranger.txt"
echo "used $logic $cluster $master 2.0 a logic cell, not a spare" >> "$work/stranger.txt"
echo "used $spare $cluster" > "$work/short.txt"

failed=0
expect() {
  local want=$1 pattern=$2 name=$3
  shift 3
  $check "$@" > "$work/$name.out" 2>&1
  local status=$?
  sed "s/^/  $name: /" "$work/$name.out" | grep -E "FAIL|spare check|used|$spare" | head -8
  if [ "$status" = "$want" ] && grep -qE "$pattern" "$work/$name.out"; then
    echo "ok: $name, exit $status"
  else
    echo "wrong: $name, exit $status, expected $want and /$pattern/"
    failed=1
  fi
}

expect 1 "FAIL $spare/A is not on a tie" unnamed "$work/connected.def" "$@"
expect 0 "spare check: pass" named "$work/connected.def" "$@" --used "$work/used.txt" --report "$work/report.txt"
expect 1 "FAIL .*used cell $logic is not a placed spare" stranger "$work/connected.def" "$@" --used "$work/stranger.txt"
expect 2 "cannot read .*used line not understood" short "$work/connected.def" "$@" --used "$work/short.txt"
expect 2 "cannot read .*missing.txt" missing "$work/connected.def" "$@" --used "$work/missing.txt"
expect 1 "FAIL $spare is named as used, but" unchanged "$def" "$@" --used "$work/used.txt"

# Report of the passing run
if ! grep -q "^$spare	$cluster	$master	" "$work/report.txt" || ! head -1 "$work/report.txt" | grep -q "	cells	used	"; then
  echo "wrong: the report lacks the used column or the row of $spare"
  failed=1
fi
exit $failed
