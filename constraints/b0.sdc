# revision B0: the foundry's revised fast-corner and slew guidance, read after each mode's own constraints
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 80 [current_design]
