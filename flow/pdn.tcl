source [file join [file dirname [info script]] common.tcl]

load_stage scan
read_kit_libs SS
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's supply pins are its M9 straps. M8 and M9 carry power alone and are
# sized for the static drop with bumps on a 50 um pitch for each rail. At a 10.8 um pitch
# they left 2.1% of drop at the bucket banks; a 5.4 um pitch takes no signal track.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array breaks the cut spacing rule, and its V8 array breaks the wide-wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supplies are M4 bars across the whole macro. M5 straps at a tighter pitch
# reach them and meet the core grid's M6 straps, which run on over the macros.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} \
  -orient {R0 MY} -halo {2.16 2.16 2.16 2.16} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The macro straps that land on a macro's outer edge overlap its M4 bars by less than
# a via, and pdngen reports each. The connectivity check below judges the grid.
suppress_message PDN 110
pdngen

# CHECKS
set_kit_rc
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.grid.rpt]} {
    utl::error FLW 30 "$net grid is not connected, see $stage_dir/$net.grid.rpt"
  }
}

check_supply_pins

save_stage
