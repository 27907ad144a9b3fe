# Router settings, kept in the database for the later steps
source $::env(ROUTER_SETTINGS_TCL)

# Reset bypass cells
# Each reset synchronizer's scan_mode bypass is an inverter and two AO22s,
# which repair must neither merge nor rebuild
set_dont_touch [get_cells {u_reset_sync_*.bypass_*}]

# Scan flop swap

# As in the tile, each DFFHQN becomes the SDFH of the same drive and Vt under
# the same name, with SI tied to its own D until the chains are stitched. The
# TAP, on tck and reset by trst_n, and the reset synchronizers stay plain.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach flop [$block getInsts] {
  set name [$flop getName]
  if {![regexp {^DFFHQN(x\d_ASAP7_75t_\w+)$} [[$flop getMaster] getName] -> variant]} {
    continue
  }
  if {[string match u_tap.* $name] || [string match u_reset_sync* $name]} {
    incr kept
    continue
  }
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$variant] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$flop findITerm D] getNet]
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept in the TAP and the reset synchronizers kept"
