# Probe ECO of make eco-probe, made in the metal layers alone on the base
# layout of make final
ECO_MODE := metal
