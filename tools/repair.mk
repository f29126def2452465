# Options of the place-and-route tool's own hold repair, which the compact derivative's repair
# hook appends to each pass (flow/compact/hold_repair.tcl)
#
# laypnr's hold repair also pads ends that already meet the hold margin, to keep slack in hand;
# -hold_missed_only leaves those ends as they are, so only the ends under the margin get cells.
PNR_HOLD_REPAIR_ARGS := -hold_missed_only
