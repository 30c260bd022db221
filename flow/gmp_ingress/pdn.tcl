# ==============================================================================
# pdn.tcl  Top power grid up to M7 over partitions and memories
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------
# The partition's rails up to M6 continue at the top, and M7 straps cross the
# whole die. They are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7

# The partitions stop the top's M6 straps, and the M7 straps run north to
# south, so the grid east of the partition column, the port strip west of it
# and the M7 straps over the partitions join only through M6 straps in the
# channels between partitions. A fixed M6 offset can miss every channel: with
# the partition's final views (60.48 um high, a 64.8 um pitch that is twelve
# M6 pitches) no VDD strap fell in any 4.32 um channel, and the connectivity
# check failed on the three islands (run T6). The offset therefore centres a
# VDD and VSS pair on the first channel, and check_level_grid below requires
# the pair across every channel.
set m6_pitch      5.4
set m6_width      0.288
set m6_spacing    0.096
set block         [ord::get_db_block]
set dbu           [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y0       [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set partition_ys  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gmp_port"} {
    set box [$inst getBBox]
    lappend partition_ys [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set partition_ys  [lsort -real -index 0 $partition_ys]
set channel_mid   [expr {([lindex $partition_ys 0 1] + [lindex $partition_ys 1 0]) / 2.0}]
# pdngen centres the first strap of a pair on the offset.
set pair_span     [expr {2 * $m6_width + $m6_spacing}]
set m6_offset     [expr {fmod($channel_mid - $pair_span / 2.0 + $m6_width / 2.0 - $core_y0, $m6_pitch)}]
puts [format "pdn: M6 offset %.3f um for the channel at %.3f um" $m6_offset $channel_mid]

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4  -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [format %.3f $m6_offset] -spacing $m6_spacing
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0   -spacing 0.544 -snap_to_grid

# pdngen spaces its M6 to M7 cuts closer than the deck's 45 nm, so the via
# arrays get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
# The memories' supply rails are horizontal M4 bars. Over the banks the core
# grid's M5 straps drop a via onto every bar they cross. The stamp RAM is only
# 6 um wide, so at most one core strap of each net crossed it, up to 5 um
# along its thin bars from where its current enters, and sign-off read 4.2 %
# of static drop there (run T9). It gets M5 straps of its own at 1.2 um, clear
# of its pin edge on either side.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells fakeram_256x64 \
  -halo  {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells fakeregfile_32x46 \
  -halo  {1.08 1.08 1.08 1.08}
add_pdn_stripe  -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# Each partition's supply pins are its own M6 straps. The top's M7 straps run
# over it and join them with via arrays, and nothing else of the top's grid
# enters the partition.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells gmp_port \
  -halo  {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# ------------------------------------------------------------------------------
# Channel straps
# ------------------------------------------------------------------------------
# After pdngen: each channel between partitions must hold a VDD and a VSS
# strap on M6 that runs from the port strip to the east of the partitions.
proc check_level_grid {} {
  global partition_ys dbu
  set block [ord::get_db_block]
  set missing 0
  for {set i 0} {$i < [llength $partition_ys] - 1} {incr i} {
    set lo [expr {round([lindex $partition_ys $i 1] * $dbu)}]
    set hi [expr {round([lindex $partition_ys [expr {$i + 1}] 0] * $dbu)}]
    foreach net {VDD VSS} {
      set found 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
          if {[$wire yMin] >= $lo && [$wire yMax] <= $hi &&
              [$wire xMin] < [[[$block findInst u_port0] getBBox] xMin] &&
              [$wire xMax] > [[[$block findInst u_port0] getBBox] xMax]} {
            set found 1
          }
        }
      }
      if {!$found} {
        puts "pdn: no $net strap on M6 crosses the channel above partition $i"
        incr missing
      }
    }
  }
  if {$missing > 0} {
    error "pdn: $missing channel straps missing"
  }
}
