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

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4  -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4  -offset 0.513 -spacing 0.096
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
# The memories' supply rails are horizontal M4 bars. The core grid's M5 straps
# pass over them and drop a via onto every bar they cross.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_32x46} \
  -halo  {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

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
