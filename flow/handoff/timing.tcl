# Timing view or constraints of one routed level at one corner

set corner $::env(HANDOFF_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(HANDOFF_DB)

# Routed timing, with the built tree and the extracted wires
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# The written constraints are plain SDC: the port budgets come out as
# numbers with their reference pins, and the mode as case analysis
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)

if {[info exists ::env(HANDOFF_LIB)]} {
  write_timing_model -library_name $::env(HANDOFF_LIB_NAME) $::env(HANDOFF_LIB)
}
