#!/bin/sh
# VIEW_RUN is the command that runs the check scripts, which take OpenROAD's
# Tcl and its timer's commands.
views=$1
run=${VIEW_RUN:?VIEW_RUN names the command that runs the check scripts}
work=$views/check
mkdir -p "$work"
rm -f "$work"/*.log
passed=0
failed=0

# $1 check name, then the command; a check passes only with exit 0 and a PASS line
check() {
  name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1 && grep -q '^PASS' "$work/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -q '^FAIL' "$work/$name.log" || echo "FAIL $name: no verdict, see $work/$name.log" >> "$work/$name.log"
  fi
  grep '^PASS\|^FAIL' "$work/$name.log"
}

# FILES
for file in pta.gds pta.v pta.spef; do
  if [ -s "$views/$file" ]; then
    echo "PASS $file: $(du -h "$views/$file" | cut -f1)"
    passed=$((passed + 1))
  else
    echo "FAIL $file: missing or empty"
    failed=$((failed + 1))
  fi
done

# ABSTRACT
VIEW_LEF=$views/pta.lef check lef $run scripts/check_lef_view.tcl

# NETLIST AND MODE CONSTRAINTS
# Each entry of VIEW_MODES is mode:constraints:period, so that a 1.0 GHz mode
# is held to its own constraints read at its own period. The first session
# also lists the ports that the models are held to.
ports=$work/ports.txt
rm -f "$ports"
modes=""
for entry in $VIEW_MODES; do
  mode=${entry%%:*}
  source=${entry#*:}
  period=${source#*:}
  source=${source%%:*}
  modes="${modes:+$modes }$mode"
  if [ -f "$ports" ]; then
    PTA_PERIOD_PS=$period VIEW_CHECK=sdc_$mode VIEW_NETLIST=$views/pta.v VIEW_SDC=$views/pta_$mode.sdc \
      VIEW_MODE_SDC=constraints/$source.sdc check sdc_$mode $run scripts/check_netlist_view.tcl
  else
    PTA_PERIOD_PS=$period VIEW_CHECK=sdc_$mode VIEW_NETLIST=$views/pta.v VIEW_SDC=$views/pta_$mode.sdc \
      VIEW_MODE_SDC=constraints/$source.sdc VIEW_PORTS=$ports check sdc_$mode $run scripts/check_netlist_view.tcl
  fi
done

# TIMING MODELS
for view in $VIEW_TIMING; do
  mode=${view%_*}
  name=pta_$view
  VIEW_NAME=$name VIEW_LIB=$views/$name.lib VIEW_PORTS=$ports VIEW_SDC=$views/pta_$mode.sdc VIEW_WORK=$work \
    check $name $run scripts/check_liberty_view.tcl
done

# CORNER ORDER
# Each mode's clock-to-output must fall from SS through TT to FF. A fast
# view that shows the slow figure was written with the slow corner loaded.
for mode in $modes; do
  corners=""
  order=""
  for view in $VIEW_TIMING; do
    [ "${view%_*}" = "$mode" ] || continue
    corner=${view##*_}
    corners="${corners:+$corners }$corner"
    order="$order $(sed -n "s/^clock-to-output pta_${mode}_$corner //p" "$work/pta_${mode}_$corner.log")"
  done
  [ -n "$corners" ] || continue
  if echo "$order" | awk -v corners="$corners" '
      { n = split(corners, name, " "); if (NF != n) exit 1
        for (i = 1; i <= n; i++) at[name[i]] = $i
        if (!("SS" in at) || !("FF" in at) || at["FF"] >= at["SS"]) exit 1
        if (("TT" in at) && (at["TT"] >= at["SS"] || at["FF"] >= at["TT"])) exit 1 }'; then
    echo "PASS corners_$mode: clock-to-output$order ps ($corners)"
    passed=$((passed + 1))
  else
    echo "FAIL corners_$mode: clock-to-output$order ps ($corners), not one figure a corner in falling order"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
