#!/bin/bash
# Usage: flow/lib/handoff.sh FLOW OUT IR THREADS
set -u
flow=$1
out=$2
ir=$3
threads=$4
cluster=$flow/cluster
port=$flow/port
views=$port/views
logs=$out/logs
corners="slow typical fast"

fail() {
  echo "HANDOFF FAIL: $1"
  exit 1
}

# INPUTS
for file in $cluster/final.odb $cluster/final.v $cluster/final_supplies.v $cluster/final.spef $cluster/final.gds \
    $port/final.odb $port/final.v $port/final_supplies.v $port/final.spef $port/final.gds $views/rtx_port.lef \
    constraints/cluster.upf; do
  [ -s "$file" ] || fail "no file $file"
done
for corner in $corners; do
  [ -s $views/rtx_port_$corner.lib ] || fail "no port view $views/rtx_port_$corner.lib"
  [ $views/rtx_port_$corner.lib -nt $port/final.odb ] || fail "$views/rtx_port_$corner.lib is older than $port/final.odb (make abstract-port)"
done
for net in VDD VDDS VSS; do
  [ -s $ir/$net.voltage.csv ] || fail "no voltage file $ir/$net.voltage.csv"
  [ $ir/$net.voltage.csv -nt $cluster/final.odb ] || fail "$ir/$net.voltage.csv is older than $cluster/final.odb"
done

rm -rf "$out"
mkdir -p $out/cluster/sdc $out/cluster/ir $out/port/sdc $logs

# PORT TIMING VIEWS
# The port's views are those that the top was signed off with, each with an
# early library for min analysis (flow/lib/early_model.tcl), written from the
# final port one corner a session.
for corner in $corners; do
  LEVEL=port OUT=$port THREADS=$threads BLOCK_VIEWS=$views CORNER=$corner VIEWS=$out/port \
    openroad -no_init -no_splash -exit flow/lib/handoff_views.tcl > $logs/port_views_$corner.log 2>&1 ||
    { tail -20 $logs/port_views_$corner.log; fail "port views at $corner"; }
  cmp -s $views/rtx_port_$corner.lib $out/port/rtx_port_$corner.lib || fail "rtx_port_$corner.lib differs from $views"
  [ -s $out/port/rtx_port_${corner}_early.lib ] || fail "no early port view written at $corner"
  echo "rtx_port_${corner}_early.lib: $(grep 'FLW-0062' $logs/port_views_$corner.log | sed 's/.*outputs/outputs/')"
done

# NOMINAL PORT VIEWS
# The cluster's model is written nominal, as write_timing_model writes it, so
# the ports inside it are timed on the port's nominal views (the same check
# tables without the port's derates, flow/lib/abstract.tcl), each with its
# early library. They serve only the model below and are not handed off.
nominal=${out}_nominal
rm -rf $nominal
mkdir -p $nominal/source $nominal/port
for corner in $corners; do
  [ -s $views/rtx_port_${corner}_nominal.lib ] || fail "no nominal port view $views/rtx_port_${corner}_nominal.lib"
  cp $views/rtx_port_${corner}_nominal.lib $nominal/source/rtx_port_$corner.lib
  LEVEL=port OUT=$port THREADS=$threads BLOCK_VIEWS=$nominal/source CORNER=$corner VIEWS=$nominal/port \
    openroad -no_init -no_splash -exit flow/lib/handoff_views.tcl > $logs/port_nominal_views_$corner.log 2>&1 ||
    { tail -20 $logs/port_nominal_views_$corner.log; fail "nominal port views at $corner"; }
  [ -s $nominal/port/rtx_port_${corner}_early.lib ] || fail "no early nominal port view written at $corner"
done

# CLUSTER TIMING MODELS AND ABSTRACT
# Each corner in a session of its own, on the port's nominal views, with
# their early views for min analysis.
for corner in $corners; do
  LEVEL=cluster OUT=$cluster THREADS=$threads BLOCK_VIEWS=$nominal/port BLOCK_EARLY=$nominal/port CORNER=$corner VIEWS=$out/cluster \
    openroad -no_init -no_splash -exit flow/lib/handoff_views.tcl > $logs/cluster_views_$corner.log 2>&1 ||
    { tail -20 $logs/cluster_views_$corner.log; fail "cluster views at $corner"; }
  [ -s $out/cluster/rtx_cluster_$corner.lib ] || fail "no model written at $corner"
  [ -s $out/cluster/rtx_cluster_${corner}_early.lib ] || fail "no early model written at $corner"
  echo "rtx_cluster_$corner.lib: $(grep -c 'timing_type' $out/cluster/rtx_cluster_$corner.lib) arcs; rtx_cluster_${corner}_early.lib: $(grep -c 'timing_type' $out/cluster/rtx_cluster_${corner}_early.lib) arcs"
done
[ -s $out/cluster/rtx_cluster.lef ] || fail "no abstract written"
for net in VDD VDDS VSS; do
  grep -q "^  PIN $net\$" $out/cluster/rtx_cluster.lef || fail "rtx_cluster.lef has no supply pin $net"
done
echo "rtx_cluster.lef: $(grep -c '^  PIN ' $out/cluster/rtx_cluster.lef) pins"

# GDS
klayout -zz -rd top=rtx_cluster -rd block=rtx_port -rd block_count=8 \
  -rd merged_gds=$cluster/final.gds -rd block_gds=$port/final.gds \
  -rd out_gds=$out/cluster/rtx_cluster.gds -rd out_block_gds=$out/port/rtx_port.gds \
  -r flow/lib/handoff_gds.py > $logs/gds.log 2>&1
status=$?
grep -E '^(INFO|NOTE|HANDOFF)' $logs/gds.log
[ $status -eq 0 ] && grep -q '^HANDOFF GDS PASS' $logs/gds.log || fail "GDS (exit $status, $logs/gds.log)"

# NETLISTS AND PARASITICS
cp $cluster/final.v $out/cluster/rtx_cluster.v
cp $cluster/final_supplies.v $out/cluster/rtx_cluster_supplies.v
cp $cluster/final.spef $out/cluster/rtx_cluster.spef
cp $port/final.v $out/port/rtx_port.v
cp $port/final_supplies.v $out/port/rtx_port_supplies.v
cp $port/final.spef $out/port/rtx_port.spef
cp $views/rtx_port.lef $out/port/rtx_port.lef
cp constraints/cluster.upf $out/cluster/rtx_cluster.upf

# MODE CONSTRAINTS
# One session a mode, on the final database with the port's slow view.
for level in cluster port; do
  modes="func scan_shift"
  [ $level = cluster ] && modes="func func_vdds_off scan_shift"
  for mode in $modes; do
    LEVEL=$level OUT=$flow/$level THREADS=$threads BLOCK_VIEWS=$views MODE=$mode VIEWS=$out/$level \
      openroad -no_init -no_splash -exit flow/lib/handoff_sdc.tcl > $logs/${level}_sdc_$mode.log 2>&1 ||
      { tail -20 $logs/${level}_sdc_$mode.log; fail "$level SDC of $mode"; }
    [ -s $out/$level/sdc/rtx_${level}_$mode.sdc ] || fail "no SDC written for $level in $mode"
  done
done
echo "mode SDCs: $(cd $out && find cluster/sdc port/sdc -type f | sort | tr '\n' ' ')"

# IR DROP
for net in VDD VDDS VSS; do
  cp $ir/$net.voltage.csv $out/cluster/ir/
  [ -f $ir/$net.log ] && cp $ir/$net.log $out/cluster/ir/$net.ir.log
  klayout -zz -rd voltage_file=$ir/$net.voltage.csv -rd png=$out/cluster/ir/$net.png -rd volts=0.7 \
    -r scripts/ir_map.py > $logs/ir_$net.log 2>&1 || { cat $logs/ir_$net.log; fail "IR picture of $net"; }
  echo "ir/$net: $(($(wc -l < $ir/$net.voltage.csv) - 1)) points from $ir/$net.voltage.csv"
done

# MANIFEST
# The checkout and the databases that the views come from, and a hash of each
# file.
{
  echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- || echo ' with local changes')"
  for file in $cluster/final.odb $port/final.odb $ir/VDD.voltage.csv; do
    echo "source $file $(date -u -r $file '+%Y-%m-%d %H:%M:%S UTC')"
  done
  (cd $out && find cluster port -type f | sort | xargs sha256sum)
} > $out/MANIFEST
echo "HANDOFF PASS: $(grep -c '^[0-9a-f]\{64\}' $out/MANIFEST) files in $out, listed in $out/MANIFEST"
