# Rows, taps and end caps
#
# A 5 um margin on each side of an SRAM removes the rows from the 10 um channels between
# memories, which carry the pin wiring; rows there would be too short for a tap. Taps stand
# every 25 um, inside the 30 um that each cell may lie from one.

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 5 \
  -halo_width_y 2
