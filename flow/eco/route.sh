#!/bin/sh
# Routes the nets that ECO round $1 rewired, with every other net held, and
# routes again the nets of any routing marker that the frozen base lacks,
# together with the nets that the pass before routed for its markers.
# Every net that went to the router is listed in round_$1_routed.nets.
set -eu
round=$1
eco=$ECO_BUILD
scratch=$eco/scratch/round_${round}
logs=$eco/logs/round_${round}
cp $eco/round_${round}_placed.def ${scratch}_0.def
cp $eco/round_${round}_placed.nets ${scratch}_1.nets
: > ${scratch}_all.nets

pass=1
while [ -s ${scratch}_${pass}.nets ]; do
  if [ $pass -gt $ECO_ROUTE_PASSES ]; then
    echo "round $round: routing markers remain after $ECO_ROUTE_PASSES passes, see ${scratch}_$((pass - 1))_round.rpt" >&2
    exit 1
  fi
  previous=${scratch}_$((pass - 1)).def
  cells=""
  if [ $pass -eq 1 ]; then cells="--cells $eco/round_${round}_placed.cells"; fi
  python3 flow/eco/held_nets.py hold --placed $previous --nets ${scratch}_${pass}.nets $cells \
    --guides $eco/round_${round}_placed.guide --scratch ${scratch}_held.def --scratch-guides ${scratch}_held.guide \
    --lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef --routed-list ${scratch}_${pass}_routed.nets
  cat ${scratch}_${pass}_routed.nets >> ${scratch}_all.nets
  ECO_OUTPUT=$eco/round_${round}_pass${pass} ECO_HELD_DEF=${scratch}_held.def ECO_HELD_GUIDES=${scratch}_held.guide \
    ECO_ROUTED_DEF=${scratch}_routed.def THREADS=$ECO_ROUTE_THREADS \
    openroad -threads $ECO_ROUTE_THREADS -no_init -no_splash -exit -log ${logs}_route_${pass}.log flow/eco/route.tcl >/dev/null
  python3 flow/eco/held_nets.py splice --placed $previous --nets ${scratch}_${pass}.nets \
    --routed ${scratch}_routed.def --output ${scratch}_${pass}.def --boxes ${scratch}_${pass}.boxes
  ECO_OUTPUT=$eco/round_${round} ECO_JOINED_DEF=${scratch}_${pass}.def \
    openroad -threads $ECO_ROUTE_THREADS -no_init -no_splash -exit -log ${logs}_load_${pass}.log flow/eco/load.tcl >/dev/null
  for database in round base; do
    if [ $database = round ]; then odb=$eco/round_${round}.odb; else odb=$eco/frozen/6_final.odb; fi
    ECO_CHECK_DB=$odb ECO_CHECK_BOXES=${scratch}_${pass}.boxes ECO_CHECK_REPORT=${scratch}_${pass}_${database}.rpt \
      openroad -threads $ECO_ROUTE_THREADS -no_init -no_splash -exit -log ${logs}_check_${pass}_${database}.log \
      flow/eco/check.tcl >/dev/null
  done
  also=""
  if [ $pass -gt 1 ]; then also="--also ${scratch}_${pass}.nets"; fi
  python3 flow/eco/held_nets.py violations --placed ${scratch}_${pass}.def --round-report ${scratch}_${pass}_round.rpt \
    --base-report ${scratch}_${pass}_base.rpt --output ${scratch}_$((pass + 1)).nets $also
  pass=$((pass + 1))
done
sort -u ${scratch}_all.nets > $eco/round_${round}_routed.nets
echo "round $round: routed clean against the base's markers in $((pass - 1)) passes"
