# Release 1.2: the top after the functional ECO on release 1.1's routed database
# The supply bumps, from the top's power grid by scripts/bump_sources.tcl
# The [frozen] table against release 1.1's final top and the goal on cells
# removed come from the build ($eco_table, below).
include = ["signoff/qtm_slice.limits.toml", "signoff/qtm_slice.bumps.toml", "$eco_table"]
design = "designs/qtm_slice_eco.json"

[vars]
# The routed partition's abstract and layout, from which the top was built
pipe_views = "build/qtm_pipe/views"
# The [frozen] table and the goal on cells removed, written by
# scripts/eco_frozen.tcl from the report of the ECO's logic stage (make
# eco-table). The sweep removes the cells of the release 1.1 top that the
# changed endpoints' old cones alone drive, and that top's placement buffers
# differ from one build to the next, so both name the cells of the top that
# this build holds:
# - [frozen] except: every cell that the sweep removed, and the new scan flops;
# - cells_removed: at least the cells that the sweep removed, and at most 10%
#   more, rounded up to the next ten.
# A run with no such file stops (SIGNOFF ERROR). Partial runs that judge
# neither, the bench and the early checks, set it to /dev/null.
eco_table = "build/qtm_slice_eco/eco_table.toml"

# The patched RTL's synthesis is the equivalence reference of the ECO'd top.
[files]
synth = "build/qtm_slice_eco/1_synth.v"
odb = "build/qtm_slice_eco/6_final.odb"
gds = "build/qtm_slice_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/qtm_slice.func.sdc", "signoff/qtm_slice.partitions.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/qtm_slice.shift.sdc", "signoff/qtm_slice.partitions.sdc"]

[timing]
depth_derates = "the partition views carry their own OCV, so their instances take a late derate of 1.0 at SS and TT and an early one of 1.0 at FF, with the other bounding the clock-to-output delay that the corner's view does not give (signoff/qtm_slice.partitions.sdc)"

# Hardened partition, placed four times
# Its timing views are written in the top's context by make context: the
# setup view at SS and TT, the hold view at FF.
[[macro]]
name = "qtm_pipe"
lef = "$pipe_views/qtm_pipe.lef"
gds = "$pipe_views/qtm_pipe.gds"
lib = { slow = "build/qtm_pipe/context/qtm_pipe_SS_setup.lib", typical = "build/qtm_pipe/context/qtm_pipe_TT_setup.lib", fast = "build/qtm_pipe/context/qtm_pipe_FF_hold.lib" }

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave takes every beat as a single word transfer, so burst type and protection are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ start a transfer alike and IDLE and BUSY start none, so the slave reads only bit 1 of the transfer type"

# Kit macros with the project's own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released by the core reset synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core reset synchroniser, so the tester drives every core register's reset directly"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.*"]
reason = "hresetn is released in step with hclk and timed at the AHB front end's registers as an AHB input, so it crosses no domain there"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn", "u_reset.u_core_reset_sync.stage2*"]
reason = "each reset is synchronised into the other domain, so that both ends of the AHB crossing stay in reset while either is asserted"

# AHB crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request*", "u_regs.acknowledge*"]
reason = "four-phase request and acknowledge, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_address*", "u_ahb.held_write*", "u_regs.read_data*"]
reason = "held address, write data and read data are loaded before the strobe changes and read only after its synchroniser"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement, so the chains exist only in the layout"

# ECO goals
# The ECO moves no cell of release 1.1. It adds the patched synthesis' cones
# of the 135 changed endpoints (941 cells) and nine scan-input buffers, 950 in
# all, and allows about 30% more for the repairs on top (1,250). The goal on
# cells removed is in $eco_table (above).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 950
max = 1250
