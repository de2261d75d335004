#!/bin/bash
set -euo pipefail
top=$1
out=$2
shift 2
mkdir -p "$out/lib"
libdir=$FLOW_HOME/platforms/asap7/lib/NLDM
for lib in AO INVBUF OA SIMPLE; do
  file=$(ls $libdir/asap7sc7p5t_${lib}_LVT_SS_nldm_*.lib.gz)
  [ -f "$out/lib/$lib.lib" ] || zcat "$file" > "$out/lib/$lib.lib"
done
cp $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$out/lib/SEQ.lib"
for ram in fakeram_256x64 fakeram_256x128; do
  cp $libdir/$ram.lib "$out/lib/$ram.lib"
done
libs="$out/lib/AO.lib $out/lib/INVBUF.lib $out/lib/OA.lib $out/lib/SIMPLE.lib"
cat > "$out/synth.ys" <<YS
read_liberty -lib $out/lib/SEQ.lib
read_liberty -lib $out/lib/fakeram_256x64.lib
read_liberty -lib $out/lib/fakeram_256x128.lib
read_slang $* --top $top
hierarchy -top $top
synth -top $top -flatten
opt -purge
dfflibmap -liberty $out/lib/SEQ.lib -dont_use DFFHQx4*
abc -D 900 $(for l in $libs; do echo -n "-liberty $l "; done) -dont_use *x1p* -dont_use *xp*
opt_clean -purge
stat $(for l in $libs $out/lib/SEQ.lib; do echo -n "-liberty $l "; done)
write_verilog -noattr $out/netlist.v
YS
yosys -q -l "$out/synth.log" -s "$out/synth.ys" > /dev/null
lefdir=$FLOW_HOME/platforms/asap7/lef
cat > "$out/sta.tcl" <<TCL
read_lef $lefdir/asap7_tech_1x_201209.lef
read_lef $lefdir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lefdir/fakeram_256x64.lef
read_lef $lefdir/fakeram_256x128.lef
foreach lib [list $libs $out/lib/SEQ.lib $out/lib/fakeram_256x64.lib $out/lib/fakeram_256x128.lib] { read_liberty \$lib }
read_verilog $out/netlist.v
link_design $top
create_clock -name clk -period 976.5625 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_wire_rc -signal -resistance 0.0001 -capacitance 0.0001
set_max_fanout 16 [current_design]
repair_design
report_checks -path_delay max -group_path_count 5 -format full -digits 1 > $out/unbuffered.rpt
repair_timing -setup -skip_pin_swap
report_checks -path_delay max -group_path_count 5 -format full -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area
TCL
openroad -no_init -no_splash -exit "$out/sta.tcl" > "$out/sta.rpt" 2>&1 || true
grep -E "cells$|Chip area" "$out/synth.log" | tail -2
grep -E "^(wns|tns)|^Design area" "$out/sta.rpt"
