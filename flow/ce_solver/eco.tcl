# ECO on the routed database
#
# Planned once a routed database exists: read 5_route.odb with the sign-off
# parasitics of each corner (read_spef -corner), remove fillers, start an
# incremental global route, repair the listed endpoints or apply the patch,
# legalize with unchanged cells locked, destroy the wires of every net whose
# pins moved, end the incremental route, detailed route, refill and run
# global_connect.
