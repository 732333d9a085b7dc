# OUTLINE
# The width is four bank dies, three channels and a margin at each end, and the height follows
# from the 2:1 ratio. What the two bank rows leave between them is the spine.
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set banks {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "dedup_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "expected 8 dedup_bank instances, found [llength $banks]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

set row_height 0.27
set site_width 0.054
set die_width [expr {ceil((4 * $bank_width + 3 * $bank_channel + 2 * $die_margin) / $site_width) * $site_width}]
set die_height [expr {ceil($die_width / $die_aspect / $row_height) * $row_height}]
set core_margin 1.08
set spine_height [expr {$die_height - 2 * $die_margin - 2 * $bank_height}]
puts [format "top: bank %.3f x %.3f um, die %.3f x %.3f um, spine %.1f um" \
  $bank_width $bank_height $die_width $die_height $spine_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# BANKS
# Banks 0-3 form the south row in R0 and banks 4-7 the north row in MX, so every pin edge faces
# the spine. Bank b stands in column b mod 4 from the west. Origins sit on the row and site grid.
proc grid_snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
set south_y [expr {$core_margin + [grid_snap [expr {$die_margin - $core_margin}] $row_height]}]
set north_y [expr {$core_margin + [grid_snap [expr {$die_height - $die_margin - $bank_height - $core_margin}] $row_height]}]
# place_macro moves a block onto a 0.072 um grid of the die, which turned a 12 um channel into
# 12.042 um. Origins and the column pitch therefore sit on a 0.144 um grid, the pitch rounded
# down, so that every channel is the same and none exceeds bank_channel.
set macro_grid 0.144
set column_pitch [expr {floor(($bank_width + $bank_channel) / $macro_grid + 1e-6) * $macro_grid}]
set west_x [grid_snap $die_margin $macro_grid]
for {set b 0} {$b < 8} {incr b} {
  set column [expr {$b % 4}]
  set x [expr {$west_x + $column * $column_pitch}]
  if {$b < 4} {
    place_macro -macro_name u_bank$b -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name u_bank$b -location [list $x $north_y] -orientation MX
  }
}
set spine_y0 [expr {$south_y + $bank_height}]
set spine_y1 $north_y

# TAPS
# Rows are cut half a channel to each side of a bank and 2 um above and below it, so no logic
# stands in the channels between banks, which carry the supply mesh and the banks' own edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {$bank_channel / 2.0}] -halo_width_y $bank_halo

# POWER GRID
# M1/M2 rails and M5/M6 straps where the top has rows, and M7 straps joining them to an M8/M9
# mesh over the whole die, whose M9 straps are the supply pins under the bumps. Over each bank a
# macro grid drops short M7 landings from M8 onto the bank's M6 supply pins. pdngen's default via
# arrays break the kit's cut spacing at V6 and V8, so those joins have a cut pitch. M8 and M9 get
# the extraction rules' resistance, since the platform gives them none.
# The M7 landings stand 6.25 um apart and the M8 straps 12.5 um: with both at twice those pitches
# the banks' supply pins dropped 3.66% below VDD in the sign-off run of the first such top, over
# the top's 2.2% share; a grid model of the floorplan with the banks' power read 3.61% for that
# grid and 1.78% for this one.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name banks -voltage_domains CORE -macro -cells dedup_bank -grid_over_boundary \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.544 -pitch 6.25 -offset 2.0
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}
pdngen

# PINS
# Rows enter on the west edge within the spine, the fabric port and its clock leave on the east
# edge, and clk_core stands on the south edge within 10 um of the southwest corner, where the
# chip's clock spine ends. The fabric domain's scan chain has its pins on the east edge beside
# the flops it runs through.
set west_region [format "left:%.2f-%.2f" [expr {$spine_y0 + 2}] [expr {$spine_y1 - 2}]]
set east_region [format "right:%.2f-%.2f" [expr {$spine_y0 + 2}] [expr {$spine_y1 - 2}]]
set west_pins {}
set east_pins {}
foreach bterm [$block_db getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk_core"} {
    continue
  }
  if {[string match fab_* $name] || $name in {clk_fabric rst_fabric_n scan_in[9] scan_out[9]}} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region $west_region
set_io_pin_constraint -pin_names $east_pins -region $east_region
place_pin -pin_name clk_core -layer M5 -location [list 5.004 0.2] -pin_size {0.024 0.4}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 0.192
