# ==============================================================================
# scan_swap.tcl  Replaces plain flops by muxed scan flops
# ==============================================================================

# The kit's SDFH has no pin-compatible plain twin, so swapMaster refuses the
# change. Each flop is rebuilt under its own name with its nets kept.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
  set plain_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $plain_name -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$net ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set remaining [llength [get_cells -filter "ref_name =~ DFF*"]]
puts "scan_swap: $swapped flops replaced, $remaining plain flops left"
if {$remaining > 0} {
  error "scan_swap: plain flops remain after the swap"
}
