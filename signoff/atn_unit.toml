# atn_unit sign-off configuration

include = ["signoff/atn_unit.limits.toml", "signoff/atn_unit_bumps.toml"]
design = "designs/atn_unit.json"
patience = 4

[vars]
tile_views = "build/atn_tile/views_signoff"

[files]
synth = "build/atn_unit/synth.v"
odb = "build/atn_unit/final.odb"
gds = "build/atn_unit/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atn_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atn_unit_shift.sdc"]

# Position table
[[macro]]
name = "fakeram7_2048x39"
model = ["model/fakeram7_2048x39.sv"]

# Hardened tile, eight copies
[[macro]]
name = "atn_tile"
lef = "$tile_views/atn_tile.lef"
gds = "build/atn_tile/final.gds"
lib = { slow = "$tile_views/atn_tile_slow.lib", typical = "$tile_views/atn_tile_typical.lib", fast = "$tile_views/atn_tile_fast.lib" }

# Rows come in groups of four (MAX, PROB) and pairs (SUM), so prob_row is always even, and with
# ROWS_PER_TILE = 1 the eight rows never reach 16. The port keeps the five bits that 24 rows
# (ROWS_PER_TILE = 3) would need.
[[allow]]
what = "constant_output"
names = ["prob_row[0]", "prob_row[4]"]
reason = "row numbers are even and below 16 at ROWS_PER_TILE = 1; the port is sized for 24 rows"

# Crossings, as doc/plan.rst gives them. The two resets assert asynchronously and release
# through their synchronizers; in shift the test-mode bypass drives the resets from the pins.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.meta_q", "u_reg_reset_sync.sync_q"]
modes = ["func"]
reason = "register reset pin, asserted asynchronously and released through its two-stage synchronizer"

# test_bist_start comes from outside, with no clock
[[crossing]]
scheme = "synchroniser"
from = ["test_bist_start"]
to = ["u_bist.u_start_sync.meta_q"]
reason = "asynchronous BIST start pin into its two-stage synchronizer"

# The register request into the core, and the acknowledge, status bits and core reset state
# back into the register domain, each through a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_file.acknowledge", "u_reg_file.bist_busy_q", "u_reg_file.bist_done_q", "u_reg_file.bist_fail_q", "u_reg_file.block_active_q", "u_reg_file.clamp_q", "u_reg_file.core_reset_q", "u_reg_file.table_stale_q", "u_core_reset.state_n"]
reason = "four-phase request and acknowledge, and level status bits, each into a two-stage synchronizer"

# The held access fields are stable from before the request rises until the acknowledge falls,
# and the core takes them only on its synchronized request; the read data is stable while the
# acknowledge is high, and the bridge takes it only on its synchronized acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.request_addr", "u_reg_bridge.request_data", "u_reg_bridge.request_write", "u_reg_bridge.request_index"]
reason = "held access fields, taken in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
to = ["u_reg_bridge.reg_rdata"]
reason = "held read data, taken in the register domain on the synchronized acknowledge"

# The unit's own scan flops are swapped in after synthesis and stitched into chains 32 to 43
# after placement, with a scan mux ahead of each reset synchronizer's second stage. Their
# chain ports, tied low in the RTL, carry the chains only in the layout. Chains 0 to 31 pass
# through the unit to the tiles' own scan ports, as in the RTL.
[[inserted]]
hold = { test_scan_enable = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "the unit's scan flops are swapped in and stitched into twelve chains after synthesis"

# Power at the slow corner, as the grid is sized and as the tile's own run, fed at the bumps
[power]
corner = "SS"
# Peak load: the key stream of the workload run, between the bench's power window figures
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# The position SRAM is modeled at 4 mW, spread over its area, as the requirements state
macro_mw.fakeram7_2048x39 = 4.0
