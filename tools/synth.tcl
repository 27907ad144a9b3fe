# Synthesis of one level, for gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out $out/reports

# Libraries
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_ OA_ SIMPLE_} {
    lappend libs $lib_dir/asap7sc7p5t_${group}${vt}_SS_nldm_211120.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  lappend libs {*}$::env(SYNTH_MACRO_LIBS)
}
read_liberty {*}$libs
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(SYNTH_THREADS)

# Cells
# DFFHQx4 has no scan twin, the scan flops come in after the floorplan, and
# the smallest sizes are barred as in the platform's own list. Flops stay LVT.
set_dont_use {DFFHQx4* SDF* *x1p*_ASAP7* *xp*_ASAP7* *DFF*_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# Registers
# The registers stay one for one with the RTL, with the stored polarity, so
# that the RTL check at sign-off and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $top -ignore_assertions {*}$blackboxes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay as instantiated, also where the enable is constant
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The reset synchronizers' scan_mode bypass gates stay as instantiated, so
# that no reset port is merged into the logic behind them
set reset_bypass [get_cells -hierarchical -quiet {u_reset_sync_*.bypass_*}]
if {[llength $reset_bypass]} {
  set_dont_touch $reset_bypass
}

synthesize -effort high -stages $out/stages

# SLVT share, at most a quarter of the cells
set cells [get_cells *]
set slvt 0
foreach cell $cells {
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt [llength $cells] [expr {100.0 * $slvt / [llength $cells]}]]
if {$slvt > 0.25 * [llength $cells]} {
  error "SLVT takes more than a quarter of the cells"
}

# Results
write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/reports/registers.tsv
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
report_check_types -violators > $out/reports/electrical.txt
