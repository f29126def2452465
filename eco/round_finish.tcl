# Database and the router's parasitics of a round's final DEF

source scripts/read_layout.tcl

# A DEF carries no global connection rules, and a later round fills rows by them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_OUT)/6_final.spef
write_db $::env(ECO_OUT)/6_final.odb
