# gpc detailed-route settings, kept apart from setup.tcl so that a change here reruns only the detailed route

# Detailed routing runs on more threads to the router's own end (iteration 64 at most, or
# sooner once no marker is left).
set route_threads 12
set route_end_iteration 64
