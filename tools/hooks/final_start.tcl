# The final hold repair keeps nothing in hand at ends that already meet the
# margin on the extracted routes. Without this the repair padded 1,579 ends
# for one end below the margin, most of them flop-to-flop paths that met it.
set ::flow::final_hold_options {-hold_missed_only}
