# Power grid
#
# M1 rails (doubled on M2) reach a sparse M5 and M6 pair, which an equally sparse M7 joins to
# the M8 and M9 mesh fed from bumps at a 50 um pitch for each rail. M6 and M8 both run
# horizontally, so M7 is needed to connect them. Over each SRAM a denser M5 grid picks up the
# M4 supply bars along its whole height, and M6 and M7 at half the core pitch carry the SRAM's
# current up to the mesh: with the core pitch alone the SRAMs at the die's edges dropped 4%.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts from the default arrays stand closer than the deck allows, and so do V8 cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x32 fakeram_256x128} \
  -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid sram -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
