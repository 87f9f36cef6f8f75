# CLOCK TREE
# A clock gate whose registers spread over several columns is copied into each of them, which keeps the port
# registers well inside 5% of the period of their mean arrival (run 052).
set split_clock_gates 1

# ROUTING
# Hold is repaired first on global routes, since the setup repair there is taken back where it costs hold slack.
set hold_before_setup 1
