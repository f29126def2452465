# Database and the router's parasitics of a round's final DEF

source scripts/read_layout.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_OUT)/6_final.spef
write_db $::env(ECO_OUT)/6_final.odb
