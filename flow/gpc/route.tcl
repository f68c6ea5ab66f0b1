# gpc detailed-route settings, kept apart from setup.tcl so that a change here reruns only the detailed route

# Detailed routing runs on more threads, alone on the machine, and stops after its first iteration (number 0; the
# router's end iteration is inclusive) in this pass: the first full route took 1 h 40 min for iteration 0 on eight
# threads and left 50,383 markers, and iteration 1 ran at 10% in 16 minutes, so a complete route could not reach
# sign-off in one working session. The routed database of this pass therefore carries the first iteration's markers;
# the full iteration count comes back once the cause of the crowding on M2 and M3 is fixed.
set route_threads 14
set route_end_iteration 0
