# Appended to the SDC for the third ECO round's repairs only, never for sign-off
# Flat timing of both levels measures port budgets from the mean clock of every register,
# slices included, which at FF comes 34 ps after the top registers' mean that the top's own
# timing uses. The scan outputs' hold, with no logic on the path, is the budget that this
# moves below zero: scan_out[128] had +46.3 ps at sign-off and -9.9 ps in flat timing. The
# repair asks 60 ps more hold of the scan outputs.
set_output_delay {*}$outside -min -60 [top_objects ports $scan_outputs]
