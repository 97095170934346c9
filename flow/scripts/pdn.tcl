# Power grid: M1 and M2 rails, straps up to the level's top layer, and macro grids

source $::env(ROB_ROOT)/flow/scripts/setup.tcl
source $::env(ROB_ROOT)/flow/scripts/sizes.tcl

read_db $work/2_floorplan.odb
set_layers
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the M5 straps that every level has where it places its own cells
define_pdn_grid -name core -voltage_domains CORE -pins [dict get {rob_bank M5 rob_release M6 rob M7} $level]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_width M5] \
  -spacing [dict get $strap_spacing M5] -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M6 straps in the release partition and the top
if { $level != "rob_bank" } {
  add_pdn_stripe -grid core -layer M6 -width [dict get $strap_width M6] \
    -spacing [dict get $strap_spacing M6] -pitch $strap_pitch -offset $strap_offset
  add_pdn_connect -grid core -layers {M5 M6}
}

# M7 straps at the top. Vias from M6 to M7 need the wider cut pitch, else they break the
# V6 spacing rule.
if { $level == "rob" } {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# SRAM supply pins are M4 stripes, joined by the M5 straps above them
if { $level != "rob" } {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Partitions at the top: banks bring their supplies out on M5, the release partition on M6
if { $level == "rob" } {
  define_pdn_grid -name bank -voltage_domains CORE -macro -cells rob_bank -halo {0 0 0 0}
  add_pdn_connect -grid bank -layers {M5 M6}
  define_pdn_grid -name release -voltage_domains CORE -macro -cells rob_release -halo {0 0 0 0}
  add_pdn_connect -grid release -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

connect_supplies
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $work/3_pdn.odb
