# Placement estimate of the nets that an ECO round makes or edits
# scripts/wire_rc_fit.tcl compared the placement estimate of every signal net with sign-off's
# slow-corner extraction on runs/029's base: the extraction's wire capacitance was 1.275 times the
# estimate in sum over 124,335 nets (median 1.16 to 1.35 by size, largest on the longest nets). With
# the platform's 1.731E-04 pF/um a repair buffer's routed load outgrew its estimate by more than the
# capacitance margin (runs/026, runs/028), and runs/028's first round read func setup at -0.839 ns
# where sign-off read -1.247 ns on its extraction; runs/029's first round, with the fitted value, read
# -0.643 ns and sign-off -0.626 ns (its placement and repair settings differed as well).
# With ECO_WIRE_RC=1 (flow/Makefile) the rounds estimate signal wires at the capacitance that makes
# the sums equal. The resistance stays the platform's: the fit reads no resistance.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.20714E-04
