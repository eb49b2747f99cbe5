# Repair splits nets of more than MAX_FANOUT loads. The global-route estimate reaches the loads of larger nets
# by much longer trees than the router draws, which read their wire delay up to twice the extracted.
set_max_fanout $::env(MAX_FANOUT) [current_design]

# Sign-off holds every slew to the cells' 320 ps and extracts other wires than the router does, so repair
# works to MAX_SLEW. This stays in the flow's session and never enters the sign-off constraints.
set_max_transition $::env(MAX_SLEW) [current_design]
