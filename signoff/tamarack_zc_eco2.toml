include = "signoff/tamarack_zc.limits.toml"
name = "tamarack_zc-eco2"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/tamarack_zc.v"
def = "build/eco2/final/tamarack_zc.def"
gds = "build/eco2/final/tamarack_zc.gds"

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
build = "make eco-source ECO=eco2"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/bench_evict_without_gap.patch"
build = "make eco-source ECO=eco2"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/bench_bubble_word_zero.patch"
build = "make eco-source ECO=eco2"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/bench_raw_block_only.patch"
build = "make eco-source ECO=eco2"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/bench_clear_block_only.patch"
build = "make eco-source ECO=eco2"
fails = "bench:run/test=directed"

# A configuration packet that moves on before the earlier reply reaches the
# packer, which the backpressure run's configuration stall was written to show
[[fault]]
patch = "tests/cases/bench_config_ignores_reply.patch"
build = "make eco-source ECO=eco2"
fails = "bench:run/test=backpressure"

# Deliberate bugs that show only in four states or with four lanes, which
# the bench check does not run
[[fault]]
name = "four_state_unreset_offer"
patch = "tests/cases/four_state_unreset_offer.patch"
build = "make eco-source ECO=eco2"
command = "make eco-four-state ECO=eco2"
says = "unknown control output"

[[fault]]
name = "lanes4_no_write_gap"
patch = "tests/cases/lanes4_no_write_gap.patch"
build = "make eco-source ECO=eco2"
command = "make eco-bench-lanes ECO=eco2"
says = "status of packet"

# The status register takes the evictor's format unchanged, so an evict of
# an empty slot gives code 0 as before release 1.2
[[fault]]
patch = "tests/cases/empty_evict_code_zero.patch"
build = "make eco-source ECO=eco2"
fails = "bench:run/test=directed"

# A read of any register clears ERRORS. The directed run reads every other
# register between evicts of empty slots and a read of ERRORS.
[[fault]]
patch = "tests/cases/eco2_clear_other_read.patch"
build = "make eco-source ECO=eco2"
fails = "bench:run/test=directed"

# A read of ERRORS straight behind an evict of an empty slot reaches S6 with
# that evict's format. The reset run sends exactly that as each reset ends,
# and read_clear_alone fires there with eight lanes and with four. The
# four-lane runs print a failed assertion by file and line alone, and
# read_clear_alone is the only assertion in the configuration unit.
[[fault]]
name = "eco2_order_broken"
patch = "tests/cases/eco2_order_broken.patch"
build = "make eco-source ECO=eco2"
fails = "bench:run/test=reset"

[[fault]]
name = "eco2_order_broken_lanes4"
patch = "tests/cases/eco2_order_broken.patch"
build = "make eco-source ECO=eco2"
command = "make eco-bench-lanes ECO=eco2"
says = "tamarack_zc_config.sv"

# Release 1.3 bounds, which the ECO keeps: the standard cells' power on the
# workload and their area
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.9

[[goal]]
figure = "cell_area_um2"
max = 8356

# The routed database of release 1.3 is the start, and the change is in the
# metal layers alone:
# - base_layers: every cell, spare and filler where it was, none added or
#   removed, so that no base-layer mask changes
# - ports, pins, pin_order, outline: the abstract that the top level holds
# - clock_tree: the gates and buffers of the tree and their sinks, since a
#   moved clock trunk would shift hold at FF
# - placement: no start cell moved or removed
# - layers M7, M8, M9 and V6 to V8: the reserve bands on M7 and the supply
#   straps on M8 and M9 are the top level's, and the held-net route uses M1
#   to M6 only
[frozen]
start = "build/flow/final/tamarack_zc.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "metal-only ECO on the routed database of release 1.3: base layers, placement, abstract and clock tree kept so that only metal masks change, and M7 to M9 with V6 to V8 kept because the top level owns the M7 reserve bands and the M8 and M9 straps"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the patch changes, derived in the record ECO 2 from the
# mapped logic and the load split: the 4 outputs of the mapped gates, the 4
# existing nets that they read (one of them, net7546, also among the next),
# the 7 nets of the zeroing select that give up the ERRORS registers' 32
# pins and the clock gates' enable term, and the logic tie of the one group
# whose spares the patch takes: 15 nets. The held-net route moves no other
# net.
[[goal]]
figure = "nets_rerouted"
max = 15
