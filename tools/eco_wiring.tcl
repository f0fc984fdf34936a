# Opens, dead ends and rings of a routed layout, by the router's own check
# (check_wiring), for the ECO stage's check of its result.
set wiring_faults [check_wiring]
