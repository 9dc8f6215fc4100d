#!/usr/bin/env bash
# usage: handoff_bad.sh VIEWS CASES; writes bad copies of the hand-off views in VIEWS into CASES
set -eu
views=$1
cases=$2
mkdir -p $cases/sdc $cases/timing

# GDS cut off halfway
gds=$views/nilgai_cse.gds
head -c $(($(stat -c %s $gds) / 2)) $gds > $cases/truncated.gds

# LEF cut off halfway through its pins
lef=$views/nilgai_cse.lef
head -n $(($(wc -l < $lef) / 2)) $lef > $cases/truncated.lef

# LEF with the north pin l2_rr_valid moved from M5 to M6
awk '/^  PIN l2_rr_valid$/ {pin = 1} pin && /LAYER M5/ {sub("M5", "M6"); pin = 0} {print}' $lef > $cases/moved_pin.lef
grep -q "LAYER M6" $cases/moved_pin.lef

# Liberty model cut off in its pin list
lib=$views/nilgai_cse.slow.lib
head -n $(($(wc -l < $lib) / 2)) $lib > $cases/truncated.lib

# Liberty model whose l2_sw_valid checks relate to hclk instead of clk
awk '/pin\("l2_sw_valid"\)/ {pin = 1} pin && /related_pin/ {sub("\"clk\"", "\"hclk\"")} pin && /^    }$/ {pin = 0} {print}' \
  $lib > $cases/wrong_clock.lib
grep -A4 'pin("l2_sw_valid")' $cases/wrong_clock.lib | grep -q '"hclk"'

# simulation netlist cut off in its instances
netlist=$views/nilgai_cse.v
head -n $(($(wc -l < $netlist) / 2)) $netlist > $cases/truncated.v

# SPEF cut off halfway through its nets
spef=$views/nilgai_cse.slow.spef
head -n $(($(wc -l < $spef) / 2)) $spef > $cases/truncated.slow.spef

# SPEF that reads cleanly but gives its capacitances in fF instead of pF
sed '0,/^\*C_UNIT 1 PF$/s//*C_UNIT 1 FF/' $spef > $cases/wrong_unit.slow.spef
grep -q '^\*C_UNIT 1 FF$' $cases/wrong_unit.slow.spef

# the good netlist, constraints and figures beside the bad SPEF files
cp $views/nilgai_cse.v $cases/nilgai_cse.v
cp $views/sdc/nilgai_cse.func.slow.sdc $cases/sdc/
cp $views/timing/func.slow.summary $cases/timing/

# north pin table with one offset changed
sed '0,/, M5, /s/, M5, \([0-9]*\)\./, M5, 1\1./' $views/pins/pin_order_north.rst > $cases/pin_order_north.rst
! cmp -s $cases/pin_order_north.rst $views/pins/pin_order_north.rst
