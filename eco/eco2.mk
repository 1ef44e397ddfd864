# ECO 2 of release 1.4: the ERRORS register clears on a read of it, made
# in the metal layers alone on the routed database of release 1.3
ECO_MODE := metal
