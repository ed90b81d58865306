set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
scratch=$1
fault=${2:-}

stage="bash $here/stage.sh"
stages="synth floorplan pdn global_place detail_place cts global_route global_route_repair detail_route
  extract:5_2_route 5_3_eco extract:5_3_eco 5_4_eco extract:5_4_eco 5_5_eco extract:5_5_eco 5_6_eco
  extract:5_6_eco 5_7_eco extract:5_7_eco 5_8_eco extract:5_8_eco 5_9_eco extract:5_9_eco 5_10_eco final"
stages=$(echo $stages)

fail() {
  echo "stamps: FAIL, $*"
  exit 1
}

# a copy of the sources with fresh dates over the kept build folder
checkout() {
  local from=${2:-.}
  rm -rf "$scratch/$1"
  mkdir -p "$scratch/$1/tb/scan" "$scratch/$1/tb/power" "$scratch/$1/tb/checks"
  cp -r "$from/Makefile" "$from/flow" "$from/rtl" "$scratch/$1/" &&
    cp "$from/tb/scan/scan.mk" "$scratch/$1/tb/scan/" &&
    cp "$from/tb/power/power.mk" "$scratch/$1/tb/power/" &&
    cp "$from/tb/checks/checks.mk" "$scratch/$1/tb/checks/" || fail "cannot copy the sources"
  ln -s ../build "$scratch/$1/build"
  if [ "$from" = . ]; then spoil "$scratch/$1"; fi
}

spoil() {
  case $fault in
    "") ;;
    date-rules)
      sed -i -e 's/^stamps = .*/stamps = $1/' -e 's/^settings = .*/settings =/' \
        -e '/^$(call \(stamps\|settings\),$(STAMPED_/,+1d' "$1/flow/flow.mk"
      grep -q '^stamps = $1$' "$1/flow/flow.mk" && ! grep -q 'STAMPED_.*FORCE' "$1/flow/flow.mk" ||
        fail "cannot restore the date rules" ;;
    always-touch)
      sed -i 's/if \[ "$text" = "$old" \]; then/if false; then/' "$1/flow/stamp.sh"
      grep -q "if false; then" "$1/flow/stamp.sh" || fail "cannot make the stamps always touch" ;;
    never-touch)
      sed -i 's/if \[ "$text" = "$old" \]; then/if true; then/' "$1/flow/stamp.sh"
      grep -q "if true; then" "$1/flow/stamp.sh" || fail "cannot make the stamps never change" ;;
    late-stamps)
      sed -i '/^ifneq ($(wildcard $(FLOW_BUILD)\/1_synth.v),)$/,/^endif$/d' "$1/flow/flow.mk"
      ! grep -q "1_synth.v),)$" "$1/flow/flow.mk" || fail "cannot leave the missing stamps to the rules" ;;
    *) fail "unknown fault $fault" ;;
  esac
}

flow() {
  env -i PATH="$PATH" HOME="${HOME:-/tmp}" make -C "$scratch/$1" --no-print-directory REVISION=txfb \
    YOSYS="$stage" OPENROAD="$stage" "${@:2}"
}

# the stages that make -n plans, in its order
planned() {
  flow "$1" -n final "${@:2}" > "$scratch/plan.log" 2>&1 || { cat "$scratch/plan.log"; fail "make -n failed"; }
  while read -r line; do
    case $line in
      *ECO_OUT=*stage.sh*) echo "$line" | sed 's/.*ECO_OUT=\([^ ]*\).*/\1/' ;;
      *EXTRACT_IN=*stage.sh*) echo "$line" | sed 's/.*EXTRACT_IN=\([^ ]*\).*/extract:\1/' ;;
      *stage.sh*) echo "$line" | sed 's/.*flow\/scripts\/\([a-z_]*\)\.tcl.*/\1/' ;;
      "mkdir -p build/txfb/logs") ;;
      "make: Nothing to be done for 'final'.") ;;
      *) fail "unparsed line in the plan: $line" ;;
    esac
  done < <(sed -e ':a' -e '/\\$/N; s/\\\n//; ta' "$scratch/plan.log") | tr '\n' ' ' | sed 's/ $//'
}

from() {
  local on="" name
  for name in $stages; do
    [ "$name" = "$1" ] && on=1
    [ -n "$on" ] && printf '%s ' "$name"
  done | sed 's/ $//'
}

expect() {
  local case=$1 want=$2 got
  got=$(planned "${@:3}") || { echo "$got"; exit 1; }
  if [ "$got" != "$want" ]; then
    echo "planned: ${got:-nothing}"
    echo "expected: ${want:-nothing}"
    fail "$case"
  fi
  echo "$case: ${got:-nothing} planned"
}

# the stages that make runs
rebuild() {
  rm -f "$scratch/build/txfb/stages.log"
  flow "$1" final > "$scratch/run.log" 2>&1 || { cat "$scratch/run.log"; fail "the fake flow failed"; }
  touch "$scratch/build/txfb/stages.log"
  echo $(cat "$scratch/build/txfb/stages.log")
}

ran() {
  local case=$1 want=$2 got
  got=$(rebuild "$3") || { echo "$got"; exit 1; }
  if [ "$got" != "$want" ]; then
    echo "ran: ${got:-nothing}"
    echo "expected: ${want:-nothing}"
    fail "$case, run"
  fi
  echo "$case: the same ran"
}

comment() {
  echo "# $2" >> "$scratch/$1/$3"
}

rm -rf "$scratch"
mkdir -p "$scratch/build"

# a complete fake flow, then its outputs aged by an hour
checkout first
ran "first flow" "$stages" first
find "$scratch/build" -exec touch -h -d "1 hour ago" {} +

checkout second
expect "fresh checkout" "" second

comment second "placement comment" flow/scripts/detail_place.tcl
expect "detailed placement script changed" "$(from detail_place)" second
ran "detailed placement script changed" "$(from detail_place)" second
expect "after the rebuild" "" second

comment second "round comment" flow/scripts/eco.tcl
expect "round script changed" "$(from 5_3_eco)" second
ran "round script changed" "$(from 5_3_eco)" second

comment second "split comment" flow/scripts/eco_split.tcl
expect "split script changed" "$(from cts)" second
ran "split script changed" "$(from cts)" second

expect "setting changed" "final" second FINAL_FROM=5_2_route
expect "setting back" "final" second
ran "setting back" "final" second

touch "$scratch/second/rtl/txfb_extra.v"
expect "source added" "$stages" second
rm "$scratch/second/rtl/txfb_extra.v"
expect "source removed" "$stages" second
ran "source removed" "$stages" second

checkout third "$scratch/second"
expect "checkout of the edited sources" "" third

rm "$scratch"/build/txfb/{4_cts,5_*,6_final}*
expect "placed database alone" "$(from cts)" third
ran "placed database alone" "$(from cts)" third
expect "after the rebuild" "" third

find "$scratch/third" -exec touch -h -d "2 hours ago" {} +
rm -r "$scratch/build/txfb/stamps"
expect "stamps removed, sources older" "" third
checkout fourth "$scratch/third"
rm -r "$scratch/build/txfb/stamps"
expect "stamps removed, sources newer" "$stages" fourth

echo "stamps: PASS"
