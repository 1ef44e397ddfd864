include = "signoff/tamarack_zc.limits.toml"
name = "tamarack_zc-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/tamarack_zc.v"
def = "build/eco1/final/tamarack_zc.def"
gds = "build/eco1/final/tamarack_zc.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, with the clock gates' test enables moved to scan_en, and stitched by location after global placement into 16 chains whose ends replace the RTL's ties on scan_out"

# Deliberate bugs that the directed run was written to catch (R18 to R21).
# Each patches rtl/, which reaches the patched copy only through make
# eco-source.
[[fault]]
patch = "tests/cases/bench_ready_ignores_wait.patch"
build = "make eco-source"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/bench_evict_without_gap.patch"
build = "make eco-source"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/bench_bubble_word_zero.patch"
build = "make eco-source"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/bench_raw_block_only.patch"
build = "make eco-source"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/bench_clear_block_only.patch"
build = "make eco-source"
fails = "bench:run/test=directed"

# A configuration packet that moves on before the earlier reply reaches the
# packer, which the backpressure run's configuration stall was written to show
[[fault]]
patch = "tests/cases/bench_config_ignores_reply.patch"
build = "make eco-source"
fails = "bench:run/test=backpressure"

# Deliberate bugs that show only in four states or with four lanes, which
# the bench check does not run
[[fault]]
name = "four_state_unreset_offer"
patch = "tests/cases/four_state_unreset_offer.patch"
build = "make eco-source"
command = "make eco-four-state"
says = "unknown control output"

[[fault]]
name = "lanes4_no_write_gap"
patch = "tests/cases/lanes4_no_write_gap.patch"
build = "make eco-source"
command = "make eco-bench-lanes"
says = "status of packet"

# The ECO's own change undone, which every run with an evict of an empty slot
# shows
[[fault]]
patch = "tests/cases/eco1_empty_evict_code_zero.patch"
build = "make eco-source"
fails = "bench:run/test=directed"

# Release 1.1 bounds, which the ECO keeps
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.9

[[goal]]
figure = "cell_area_um2"
max = 8356

# The routed database of release 1.1 is the start. The gates listed under
# except drove only the old fan-in of the status code register, so the ECO
# removes them as dead.
[frozen]
start = "build/flow/final/tamarack_zc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_48391_", "_48392_", "_48393_", "_48405_", "_48406_", "_48407_", "rebuffer2925", "rebuffer6897"]
reason = "functional ECO on the routed database of release 1.1: the excepted gates formed the old fan-in of u_allocator.st_code and drive nothing once the new cones are in"

# Bounds of the ECO, derived in the record ECO 1 before it ran: the new
# cones hold 16 cells in the patched synthesis, and they create 16 nets,
# join 16 register outputs and take over 3 register inputs, 35 nets that
# the dead gates they replace can at most double
[[goal]]
figure = "cells_added"
max = 32

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70
