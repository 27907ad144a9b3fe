# Crosstalk estimate from sign-off's wires (not a bound, as the factor scales clock nets too)

proc fail {message} {
  puts stderr "FAIL $message"
  exit 1
}

set started [clock seconds]
set corner $::env(CROSSTALK_CORNER)
if {![dict exists {SS max FF min} $corner]} {
  fail "corner $corner is neither SS nor FF"
}
set mode $::env(SIGNOFF_MODE)
set factor $::env(CROSSTALK_FACTOR)
if {![string is double -strict $factor] || $factor < 0} {
  fail "coupling factor $factor is not a number of 0 or more"
}
set label "$::env(CROSSTALK_LEVEL) $mode $corner factor $factor"
set delay [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $delay]

# Inputs
set db [expr {[info exists ::env(CROSSTALK_DB)] ? $::env(CROSSTALK_DB) : ""}]
set top [expr {[info exists ::env(CROSSTALK_TOP)] ? $::env(CROSSTALK_TOP) : ""}]
set netlist [expr {[info exists ::env(CROSSTALK_NETLIST)] ? $::env(CROSSTALK_NETLIST) : ""}]
set spef $::env(CROSSTALK_SPEF)
set sdc $::env(CROSSTALK_SDC)
set tile_netlist [expr {[info exists ::env(CROSSTALK_TILE_NETLIST)] ? $::env(CROSSTALK_TILE_NETLIST) : ""}]
set tile_spef [expr {[info exists ::env(CROSSTALK_TILE_SPEF)] ? $::env(CROSSTALK_TILE_SPEF) : ""}]
set macro_libs [expr {[info exists ::env(CROSSTALK_MACRO_LIBS)] ? $::env(CROSSTALK_MACRO_LIBS) : ""}]
set base [expr {$factor != 1 && [info exists ::env(CROSSTALK_BASE)] ? $::env(CROSSTALK_BASE) : ""}]
set inputs [concat [list [expr {$db eq "" ? $netlist : $db}] $spef $sdc] $macro_libs]
if {$tile_netlist ne "" || $tile_spef ne ""} {
  lappend inputs $tile_netlist $tile_spef
}
if {$base ne ""} {
  lappend inputs $base
}
foreach file $inputs {
  if {$file eq "" || ![file readable $file]} {
    fail "$label: input '$file' is missing"
  }
}

# Coupling in the extracted wires
# Each coupling capacitor is a line with two nodes in a net's *CAP section.
# The sum for each net is kept for the path tables below.
proc read_coupling {file} {
  set stream [open $file r]
  set names {}
  set found {}
  set section ""
  set count 0
  set sum 0.0
  set unit ""
  while {[gets $stream line] >= 0} {
    switch -glob -- $line {
      "\\*C_UNIT *" { set unit [expr {[lindex $line 1] * [dict get {PF 1e3 FF 1} [lindex $line 2]]}] }
      "\\*NAME_MAP" { set section names }
      "\\*D_NET *" {
        lassign $line - net wire
        set coupled 0.0
        set section net
      }
      "\\*CAP" { set section cap }
      "\\*RES" - "\\*END" {
        if {$section eq "cap" && $coupled > 0} {
          dict set found $net [list $wire $coupled]
        }
        set section ""
      }
      default {
        if {$section eq "cap"} {
          if {[llength $line] == 4} {
            set coupled [expr {$coupled + [lindex $line 3]}]
            set sum [expr {$sum + [lindex $line 3]}]
            incr count
          }
        } elseif {$section eq "names" && [string index $line 0] eq "*"} {
          dict set names [lindex $line 0] [lindex $line 1]
        }
      }
    }
  }
  close $stream
  if {$unit eq ""} {
    error "$file has no capacitance unit"
  }
  set nets {}
  dict for {net values} $found {
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    dict set nets [string map {\\ {}} $net] [lmap value $values { expr {$value * $unit} }]
  }
  return [list $count [expr {$sum * $unit}] $nets]
}

set coupling_lines {}
foreach file [lsort -unique [list $spef {*}[expr {$tile_spef eq "" ? {} : [list $tile_spef]}]]] {
  if {[catch { read_coupling $file } result]} {
    fail "$label: $result"
  }
  lassign $result count sum nets
  if {$count == 0} {
    fail "$label: no coupling capacitance in $file"
  }
  dict set coupling $file $nets
  lappend coupling_lines "coupling in $file: $count capacitor ends, [format %.1f [expr {$sum / 2}]] fF"
}

# Libraries of the corner, as sign-off reads them
# Sign-off times the register libraries from its own copies, in which the
# clock gate's when condition is dropped so that a gate held open still passes
# the clock. Those copies are read where the run left them, the rest from the kit.
set kit_dir $::env(PLATFORM_DIR)/lib/NLDM
set signoff_dir $::env(CROSSTALK_LIBERTY_DIR)
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set pattern asap7sc7p5t_${family}_${vt}_${corner}_nldm_*
    set copies [lsort [glob -nocomplain $signoff_dir/$pattern.lib]]
    set stock [lsort [glob -nocomplain $kit_dir/$pattern.lib.gz]]
    if {[llength $copies]} {
      lappend libs [lindex $copies 0]
    } elseif {[llength $stock]} {
      lappend libs [lindex $stock 0]
    } else {
      fail "$label: no $family $vt library for $corner in $kit_dir"
    }
  }
}
if {![llength [glob -nocomplain $signoff_dir/asap7sc7p5t_SEQ_*_${corner}_nldm_*.lib]]} {
  fail "$label: sign-off's register libraries are missing from $signoff_dir"
}
suppress_msg 1212
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}

# Layout or netlists
# A level alone is read from sign-off's database in OpenROAD, as sign-off
# reads it. The SDC's port budgets then leave the tiles out of the mean
# clock arrival, as block masters of the database, and they agree with
# sign-off's. The flat unit is read from the netlists in OpenSTA.
if {$db ne ""} {
  read_db $db
} else {
  if {$tile_netlist ne ""} {
    read_verilog $tile_netlist
  }
  read_verilog $netlist
  link_design -no_black_boxes $top
}
set tiles {}
if {$tile_netlist ne ""} {
  set tiles [get_cells -filter "ref_name == mxu_tile" *]
  if {![llength $tiles]} {
    fail "$label: no mxu_tile instance in $netlist"
  }
}

# Extracted wires, with the coupling grounded at the factor
# This OpenSTA grounds coupling at its full value for every factor but 0
# unless the capacitors are kept, so they are kept and the factor then
# applies as each net is reduced. One net is checked below.
proc read_wires {} {
  read_spef -keep_capacitive_coupling -coupling_reduction_factor $::factor $::spef
  foreach tile $::tiles {
    read_spef -keep_capacitive_coupling -coupling_reduction_factor $::factor \
      -path [get_full_name $tile] $::tile_spef
  }
}
read_wires

# Factor check on the most coupled net inside one level
if {[llength $tiles]} {
  set probe_prefix [get_full_name [lindex $tiles 0]]/
  set probe_nets [dict get $coupling $tile_spef]
} else {
  set probe_prefix ""
  set probe_nets [dict get $coupling $spef]
}
set probe ""
foreach {name values} [lsort -stride 2 -index {1 1} -real -decreasing $probe_nets] {
  set net [get_nets -quiet $probe_prefix$name]
  if {[llength $net] != 1 || [llength [get_ports -quiet -of_objects $net]]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "is_hierarchical == 1"]]} continue
  set probe $net
  break
}
if {$probe eq ""} {
  fail "$label: no net inside the level to check the factor on"
}
lassign $values probe_wire probe_coupled
set expected [expr {$probe_wire + ($factor - 1) * $probe_coupled}]
with_output_to_variable text [list report_net -digits 4 [get_full_name $probe]]
if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
  fail "$label: no wire capacitance reported for [get_full_name $probe]"
}
set measured [expr {$high eq "" ? $low : max($low, $high)}]
if {abs($measured - $expected) > 0.01 * $expected + 0.01} {
  fail "$label: [get_full_name $probe] has [format %.3f $measured] fF of wire, and the factor gives [format %.3f $expected] fF"
}
set probe_line "factor check: [get_full_name $probe], [format %.3f $probe_coupled] of [format %.3f $probe_wire] fF\
  coupled as extracted, [format %.3f $measured] fF timed"

# Constraints of the mode, with sign-off's variables
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner \
  SIGNOFF_ROLE [dict get {SS slow FF fast} $corner]] {
  set ::$name $value
  set ::env($name) $value
}
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC sets its output loads after the wires are read, and OpenSTA times
# such a load wrongly until the wires are read again
read_wires

# Worst slack and annotation
set slack [worst_slack -$delay]
if {![string is double -strict $slack] || abs($slack) > 1e20} {
  fail "$label: no $check slack found"
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "$label: the annotation report cannot be read"
}

# A driver without a load has no extracted wire, and sign-off passes it.
# An output left open, such as an adder's unused carry, has no net at all
# (the database gives NULL). Every other unannotated driver fails.
set unloaded 0
set unexplained {}
set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1]
foreach name [split [string trim $listing] \n] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL" || ([llength [get_pins -quiet -of_objects $net]] == 1
        && ![llength [get_ports -quiet -of_objects $net]])} {
      incr unloaded
      continue
    }
  }
  lappend unexplained $name
}
if {$unloaded + [llength $unexplained] != $bare} {
  fail "$label: $bare unannotated drivers reported and [expr {$unloaded + [llength $unexplained]}] listed"
}

# Endpoint slacks
set endpoints {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000] {
  set name [get_full_name [get_property $end endpoint]]
  set value [get_property $end slack]
  if {![dict exists $endpoints $name] || $value < [dict get $endpoints $name]} {
    dict set endpoints $name $value
  }
}
set section $::env(CROSSTALK_SECTION)
file mkdir [file dirname $section]
set stream [open [file rootname $section].tsv w]
dict for {name value} $endpoints {
  puts $stream "$name\t$value"
}
close $stream

# Path tables
# Each stage is named by its driver, with the coupling of its net as
# extracted (factor 1) and its share of the wire capacitance. A stage that
# crosses a tile's edge adds the wires on both sides.
proc net_wires {net} {
  set name [string map {\\ {}} [get_full_name $net]]
  foreach tile $::tiles {
    set prefix [get_full_name $tile]/
    if {[string first $prefix $name] == 0} {
      set nets [dict get $::coupling $::tile_spef]
      set name [string range $name [string length $prefix] end]
      return [expr {[dict exists $nets $name] ? [dict get $nets $name] : {0 0}}]
    }
  }
  set nets [dict get $::coupling $::spef]
  expr {[dict exists $nets $name] ? [dict get $nets $name] : {0 0}}
}

proc stage_table {end} {
  set lines [list [format "  %-10s %-8s %-8s %-8s %-6s %-24s %s" arrival stage wire_fF cc_fF share driver net]]
  set points [get_property $end points]
  set previous ""
  for {set at 0} {$at + 1 < [llength $points]} {incr at} {
    set pin [get_property [lindex $points $at] pin]
    set arrival [get_property [lindex $points $at] arrival]
    set start $previous
    set previous $arrival
    if {[get_property $pin direction] ne "output" && !([get_property $pin is_port]
        && [get_property $pin direction] eq "input")} continue
    set load [get_property [lindex $points $at+1] pin]
    set reached [get_property [lindex $points $at+1] arrival]
    set nets [lsort -unique [concat [get_nets -quiet -of_objects $pin] [get_nets -quiet -of_objects $load]]]
    set nets [lsearch -all -inline -not -exact $nets NULL]
    set wire 0.0
    set coupled 0.0
    foreach net $nets {
      lassign [net_wires $net] net_wire net_coupled
      set wire [expr {$wire + $net_wire}]
      set coupled [expr {$coupled + $net_coupled}]
    }
    set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    set stage [expr {$start eq "" ? "-" : [format %.1f [expr {$reached - $start}]]}]
    set share [expr {$wire > 0 ? 100 * $coupled / $wire : 0}]
    lappend lines [format "  %-10.1f %-8s %-8.2f %-8.2f %-6s %-24s %s" $reached $stage $wire $coupled \
      [format %.0f%% $share] $cell [join [lmap net $nets { get_full_name $net }] " + "]]
  }
  join $lines \n
}

proc path_report {end} {
  set pin [get_property $end endpoint]
  with_output_to_variable text [list report_checks -path_delay $::delay -to $pin \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]
  string trim $text
}

set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
if {$worst eq ""} {
  fail "$label: no $check path found"
}
# A new search frees the path ends of the last, so each table is made
# before its path is reported again
set worst_table [stage_table $worst]
set worst_text [path_report $worst]
if {![regexp {slack \((MET|VIOLATED)\)} $worst_text]} {
  fail "$label: the worst $check path is missing from the report"
}

# Largest changes against the factor 1 session
set change_lines {}
set change_text ""
if {$base ne ""} {
  set stream [open $base r]
  set before {}
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name value
    dict set before $name $value
  }
  close $stream
  set changes {}
  dict for {name value} $endpoints {
    if {[dict exists $before $name]} {
      lappend changes [list [expr {[dict get $before $name] - $value}] $name [dict get $before $name] $value]
    }
  }
  if {![llength $changes]} {
    fail "$label: no endpoint in common with $base"
  }
  set changes [lsort -real -decreasing -index 0 $changes]
  lappend change_lines [format "  %-8s %-10s %-10s %s" drop_ps factor_1 "factor_$factor" endpoint]
  foreach change [lrange $changes 0 9] {
    lassign $change drop name old new
    lappend change_lines [format "  %-8.1f %-10.1f %-10.1f %s" $drop $old $new $name]
  }
  set most [lindex $changes 0 1]
  set most_pin [get_pins -quiet $most]
  if {![llength $most_pin]} {
    set most_pin [get_ports -quiet $most]
  }
  if {[llength $most_pin] != 1} {
    fail "$label: endpoint $most not found again"
  }
  set most_end [lindex [find_timing_paths -path_delay $delay -to $most_pin -group_path_count 1] 0]
  set most_table [stage_table $most_end]
  set change_text "largest drop, to $most:\n$most_table\n[path_report $most_end]"
}

# Section
set stream [open $section w]
puts $stream "== $check, mode $mode, corner $corner, coupling factor $factor"
puts $stream "worst $check slack: [format %.2f $slack] ps"
puts $stream "run time: [expr {[clock seconds] - $started}] s"
puts $stream "note: the factor scales the coupling of clock nets too, so this is an estimate and not a bound"
puts $stream "design: [expr {$db ne "" ? $db : "$netlist with $tile_netlist"}]"
puts $stream "wires: $spef[expr {$tile_spef eq "" ? "" : ", $tile_spef in [llength $tiles] tiles"}]"
puts $stream [join $coupling_lines \n]
puts $stream $probe_line
puts $stream "libraries: [join $libs { }] $macro_libs"
puts $stream "unannotated drivers: $bare, of which $unloaded have no load; partially annotated: $partial"
puts $stream "endpoints: [dict size $endpoints]"
if {[llength $change_lines]} {
  puts $stream "largest changes against factor 1:\n[join $change_lines \n]"
}
puts $stream "worst path:\n$worst_table"
puts $stream $worst_text
if {$change_text ne ""} {
  puts $stream $change_text
}
close $stream

# Verdict
if {[llength $unexplained]} {
  fail "$label: [llength $unexplained] loaded nets without extracted wires, first [lindex $unexplained 0]"
}
if {$partial > 0} {
  fail "$label: $partial nets with part of their extracted wires missing"
}
# A negative slack is judged against the listed misses by the table
if {$slack < 0} {
  puts "NEGATIVE $label: worst $check slack [format %.1f $slack] ps (an estimate, not a bound)"
} else {
  puts "PASS $label: worst $check slack [format %.1f $slack] ps (an estimate, not a bound)"
}
