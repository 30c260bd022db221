# ==============================================================================
# floorplan.tcl  Top outline, partition column and memory placement
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Grid snapping
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# ------------------------------------------------------------------------------
# Measured areas
# ------------------------------------------------------------------------------
set partition_master [[ord::get_db] findMaster gmp_port]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

set cell_area   0.0
set macro_area  0.0
set flop_counts [dict create slice 0 output 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    if {$master ne $partition_master} {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    set name [$inst getName]
    if {[string match u_slice* $name]} {
      dict incr flop_counts slice
    } elseif {[string match u_cell_out* $name]} {
      dict incr flop_counts output
    }
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The eight partitions stack in one column on the west edge, port 0 at the
# south. A 4.32 um channel (16 rows) keeps every partition on the 2.16 um grid
# of rows and M4 tracks, so their pins line up with the top's tracks.
#
# A strip of rows, 4.32 um wide, runs west of the column for the buffers of
# the line ports. Without it the only rows lay east of bank A, and run T4
# placed each line port's buffer 240 um from its pin and 240 um back to the
# partition, 500 ps of wire on a 930 ps path.
set target_utilization 0.52
set channel            4.32
set port_strip         4.32
set margin             2.16
set grid_y             2.16
set grid_x             0.432

set core_height [expr {8 * $partition_height + 7 * $channel}]
set east_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set east_width  [snap_up [expr {$east_area / $core_height}] $grid_x]
set core_width  [expr {$port_strip + $partition_width + $east_width}]
set die_width   [snap_up [expr {$core_width + 2 * $margin}] $grid_x]
set die_height  [snap_up [expr {$core_height + 2 * $margin}] $grid_y]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]

# ------------------------------------------------------------------------------
# Slice geometry
# ------------------------------------------------------------------------------
# Each band holds, from west to east: partition p, bank A mirrored with its
# pins facing east, the slice logic around the stamp RAM, bank B with its pins
# facing west, and the output strip. The word bus crosses bank A on M5 to M7,
# so a gap of 3.24 um east of the partition leaves room for the via stacks
# down to the partition's M4 pins. The logic width is shared between slices
# and output strip in proportion to their flops.
set bank_master   [[ord::get_db] findMaster fakeram_256x64]
set stamp_master  [[ord::get_db] findMaster fakeregfile_32x46]
set bank_width    [microns [$bank_master getWidth]]
set bank_height   [microns [$bank_master getHeight]]
set stamp_width   [microns [$stamp_master getWidth]]
set stamp_height  [microns [$stamp_master getHeight]]
set pin_gap       3.24
set halo          1.08
set track_y       0.048
set site_x        0.054

set column_x0     [expr {$core_x0 + $port_strip}]
set column_x1     [expr {$column_x0 + $partition_width}]
set bank_a_x      [snap [expr {$column_x1 + $pin_gap}] $site_x]
set logic_width   [expr {$core_x1 - $bank_a_x - 2 * $bank_width}]
set output_share  [expr {double([dict get $flop_counts output]) / \
                         ([dict get $flop_counts output] + [dict get $flop_counts slice])}]
set output_width  [expr {$logic_width * $output_share}]
set bank_b_x      [snap [expr {$core_x1 - $output_width - $bank_width}] $site_x]
set slice_x0      [expr {$bank_a_x + $bank_width}]
set stamp_x       [snap [expr {($slice_x0 + $bank_b_x - $stamp_width) / 2}] $site_x]

# ------------------------------------------------------------------------------
# Partitions, banks and stamp RAMs
# ------------------------------------------------------------------------------
# Instances are found by master and by the port number in their names, so the
# script follows any renaming of the netlist's flattened hierarchy.
proc band_y {port} {
  global core_y0 partition_height channel
  return [expr {$core_y0 + $port * ($partition_height + $channel)}]
}

# Every y is a multiple of the 48 nm M4 pitch, so the macros' M4 pins sit on
# the top's tracks whatever the orientation.
proc place_block {inst x y orientation} {
  global dbu
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "gmp_port" && [regexp {^u_port([0-7])$} $name -> port]} {
    place_block $inst $column_x0 [band_y $port] R0
  } elseif {$master eq "fakeram_256x64" && [regexp {u_slice([0-7]).u_bank_([ab])} $name -> port bank]} {
    set y [snap [expr {[band_y $port] + ($partition_height - $bank_height) / 2}] $track_y]
    if {$bank eq "a"} {
      place_block $inst $bank_a_x $y MY
    } else {
      place_block $inst $bank_b_x $y R0
    }
  } elseif {$master eq "fakeregfile_32x46" && [regexp {u_slice([0-7]).u_stamp} $name -> port]} {
    set y [snap [expr {[band_y $port] + ($partition_height - $stamp_height) / 2}] $track_y]
    place_block $inst $stamp_x $y R0
  } else {
    continue
  }
  incr placed
}
if {$placed != 32} {
  error "floorplan: placed $placed of the 8 partitions and 24 memories"
}

# ------------------------------------------------------------------------------
# Synthesis buffers
# ------------------------------------------------------------------------------
# Synthesis buffers high-fanout nets in trees that placement then spreads:
# in run T21 the core reset reached u_ingress_regs through four of them in
# series across the die (-190.6 ps at SS after the tree), and the cell
# select of u_slice0 into u_cell_out through two long-wire drivers. With
# them removed here, after the outline is sized from the cells as
# synthesized, the repair after placement buffers each net from the placed
# cells (trial on T21's netlist: -19.9 ps of setup at SS after placement,
# against -166.5 ps). The scan port buffers below come after this on
# purpose.
set synthesis_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    incr synthesis_buffers
  }
}
remove_buffers
puts "floorplan: $synthesis_buffers synthesis buffers removed"

# ------------------------------------------------------------------------------
# Buffers on the partitions' scan ports
# ------------------------------------------------------------------------------
# scan_in and scan_out of the partitions run straight to the north edge, up to
# 400 um away. The partition's views give those pins no load or slew limit,
# so repair would leave the nets unbuffered. A buffer on each gives repair a
# cell to work from.
set scan_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction bit] || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [[[lindex $iterms 0] getInst] getMaster] ne $partition_master} {
    continue
  }
  # The port keeps its own net, named after it, and the partition pin moves
  # to a new net. Moving the port instead left the port's name on the
  # partition's net, and the written Verilog then drove scan_out from both
  # the partition and the buffer (the scan shift simulation of run T5 read x
  # on every partition chain).
  set buffer [odb::dbInst_create $block $buffer_master scan_${direction}_buffer_$bit]
  set inner  [odb::dbNet_create $block scan_${direction}_partition_$bit]
  [lindex $iterms 0] connect $inner
  if {$direction eq "in"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  incr scan_buffers
}
puts "floorplan: $scan_buffers partition scan nets buffered"

# ------------------------------------------------------------------------------
# Rows and placement blockages
# ------------------------------------------------------------------------------
# No top cell goes into the partition column, its channels or the pin gap, so
# each row has two pieces: the port strip, and from bank A to the east edge.
# A row in the column would only collect tap cells.
set row_x0     [expr {round($bank_a_x * $dbu)}]
set strip_dbu  [expr {round($port_strip * $dbu)}]
foreach row [$block getRows] {
  set site   [$row getSite]
  set box    [$row getBBox]
  set sites  [expr {([$box xMax] - $row_x0) / [$site getWidth]}]
  set strip  [expr {$strip_dbu / [$site getWidth]}]
  set x      [lindex [$row getOrigin] 0]
  set y      [lindex [$row getOrigin] 1]
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_strip $site $x $y $orient HORIZONTAL $strip [$site getWidth]
  odb::dbRow_create $block $name $site $row_x0 $y $orient HORIZONTAL $sites [$site getWidth]
}

# The port strip is for the line ports' buffers, which placement puts there
# after global placement. A soft blockage keeps the global placer's logic out.
set strip_blockage [odb::dbBlockage_create $block \
  [expr {round($core_x0 * $dbu)}] [$core yMin] \
  [expr {round($column_x0 * $dbu)}] [$core yMax]]
$strip_blockage setSoft

# The core reset's synchronizer drives every partition's crst_n pin and the
# top's cclk registers in one cclk cycle. Left to placement it stands beside
# the crst_n port on the north edge, 500 um from u_port0, and repair builds a
# chain of 15 buffers whose last partition pin (u_port7's crst_n) missed
# setup by 232.8 ps at SS after the tree (run T23). Its two flops are placed
# here, fixed, side by side on the row nearest mid-height just east of bank
# A, so that no partition pin lies more than half the column's height away.
# (An inclusive region of two cells made the global placer diverge, GPL-0304.)
set sync_y    [expr {round(($core_y0 + $core_height / 2.0) * $dbu)}]
set sync_row  ""
foreach row [$block getRows] {
  if {[string match *_strip [$row getName]]} {
    continue
  }
  set y [lindex [$row getOrigin] 1]
  if {$sync_row eq "" || abs($y - $sync_y) < abs([lindex [$sync_row getOrigin] 1] - $sync_y)} {
    set sync_row $row
  }
}
set site_w  [[$sync_row getSite] getWidth]
set sync_x  [expr {$row_x0 + int(ceil((($slice_x0 + $halo) * $dbu - $row_x0) / double($site_w))) * $site_w}]
set sync_names {}
foreach inst [$block getInsts] {
  if {[string match u_crst_sync.* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend sync_names [$inst getName]
  }
}
set sync_flops 0
foreach name [lsort $sync_names] {
  set inst [$block findInst $name]
  $inst setOrient [$sync_row getOrient]
  $inst setLocation $sync_x [lindex [$sync_row getOrigin] 1]
  $inst setPlacementStatus FIRM
  # Repair may size a fixed cell up in place (SDFHx1 to SDFHx4 after
  # placement), so the second flop starts 3.024 um (56 sites) after the first.
  set sync_x [expr {$sync_x + 56 * $site_w}]
  incr sync_flops
}
if {$sync_flops != 2} {
  error "floorplan: found $sync_flops flops of u_crst_sync, expected 2"
}
puts "floorplan: the core reset synchronizer's $sync_flops flops fixed at mid-height"

# Each memory keeps a 1.08 um halo clear for its pins and the grid's vias.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "gmp_port"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# ------------------------------------------------------------------------------
# Outline report
# ------------------------------------------------------------------------------
set east_core [expr {($core_x1 - $column_x1) * $core_height}]
set outline [open $build_dir/reports/outline.txt w]
foreach {label value unit} [list \
  partition_width  $partition_width  um \
  partition_height $partition_height um \
  cell_area        $cell_area        um2 \
  macro_area       $macro_area       um2 \
  die_width        $die_width        um \
  die_height       $die_height       um \
  bank_a_x         $bank_a_x         um \
  stamp_x          $stamp_x          um \
  bank_b_x         $bank_b_x         um \
  output_width     [expr {$core_x1 - $bank_b_x - $bank_width}] um \
  east_utilization [expr {100.0 * ($cell_area + $macro_area) / $east_core}] % \
] {
  puts $outline [format "%-20s %10.3f %s" $label $value $unit]
}
close $outline
puts [exec cat $build_dir/reports/outline.txt]
