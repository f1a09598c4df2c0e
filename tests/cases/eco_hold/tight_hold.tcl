# ECO edits that leave hold short: 0.5 ns of hold uncertainty on every
# clock and no repair, which the stage must stop on
set_clock_uncertainty -hold 0.5 [all_clocks]
