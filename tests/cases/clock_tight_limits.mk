# Clock limits that no tree across this block can meet
# make clock-check-case expects the clock check to refuse insertion, skew and clock slew with these.

CLOCK_MAX_INSERTION = 0.5
CLOCK_MAX_SKEW = 0.05
CLOCK_MAX_SLEW = 0.05
