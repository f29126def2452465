# Abstract of the routed revision

read_db $::env(VIEW_DB)

# Every layer that the block uses is blocked whole, so the chip routes around it and
# reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
