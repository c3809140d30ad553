# Appended to the partition's functional SDC for the electrical check's own test: a clock-path slew limit that no
# tree meets, which the check must report and fail on.
set_max_transition 0.01 -clock_path [all_clocks]
