# A clock-path slew limit far below what the tree gives, for the clock check to fail on
set_max_transition 20 -clock_path [all_clocks]
