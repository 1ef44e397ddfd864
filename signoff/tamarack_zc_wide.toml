include = "signoff/tamarack_zc_wide.limits.toml"
design = "design.json"

[files]
synth = "build/wide/synth/tamarack_zc.v"
def = "build/wide/final/tamarack_zc.def"
gds = "build/wide/final/tamarack_zc.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, with the clock gates' test enables moved to scan_en, and stitched by location after global placement into 16 chains whose ends replace the RTL's ties on scan_out"

# Deliberate bugs that the directed run was written to catch (R18 to R21)
[[fault]]
patch = "tests/cases/bench_ready_ignores_wait.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/bench_evict_without_gap.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/bench_bubble_word_zero.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/bench_raw_block_only.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/bench_clear_block_only.patch"
fails = "bench:run/test=directed"

# A configuration packet that moves on before the earlier reply reaches the
# packer, which the backpressure run's configuration stall was written to show
[[fault]]
patch = "tests/cases/bench_config_ignores_reply.patch"
fails = "bench:run/test=backpressure"

# Deliberate bugs that show only in four states or with four lanes, which
# the bench check does not run
[[fault]]
name = "four_state_unreset_offer"
patch = "tests/cases/four_state_unreset_offer.patch"
command = "make four-state"
says = "unknown control output"

[[fault]]
name = "lanes4_no_write_gap"
patch = "tests/cases/lanes4_no_write_gap.patch"
command = "make bench-lanes"
says = "status of packet"

# The status register takes the evictor's format unchanged, so an evict of
# an empty slot gives code 0 as before release 1.2; every run with such an
# evict shows it
[[fault]]
name = "empty_evict_code_zero"
patch = "tests/cases/empty_evict_code_zero.patch"
fails = "bench:run/test=directed"

# A read of any register clears ERRORS. The directed run reads every other
# register between evicts of empty slots and a read of ERRORS, and catches it.
[[fault]]
name = "errors_clear_other_read"
patch = "tests/cases/errors_clear_other_read.patch"
fails = "bench:run/test=directed"

# A read of ERRORS straight behind an evict of an empty slot reaches S6 with
# that evict's format, and the zeroing select wins over the evict. The reset
# run sends exactly that pair as each reset ends, and read_clear_alone fires
# there with eight lanes and with four. The four-lane runs print a failed
# assertion by file and line alone, and read_clear_alone is the only
# assertion in the configuration unit.
[[fault]]
name = "errors_clear_order_broken"
patch = "tests/cases/errors_clear_order_broken.patch"
fails = "bench:run/test=reset"

[[fault]]
name = "errors_clear_order_broken_lanes4"
patch = "tests/cases/errors_clear_order_broken.patch"
command = "make bench-lanes"
says = "tamarack_zc_config.sv"

# The standard cells' power on the workload at 1000 ps and their area, the
# goals of release 2.0's layout at the 1.0 GHz grade; the longer wires from
# west to east are paid from the same budget
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.9

[[goal]]
figure = "cell_area_um2"
max = 8774

# The static drop of release 1.4, so that a level above built to the base's
# integration notes keeps its share of 0.51% on VDD and 0.87% on VSS. The
# figure is the worse rail's; the VSS bar of 2.13% is read from the ir
# check's items.
[[goal]]
figure = "ir_drop_pct"
max = 2.49
