# Medano-FDE revision B: sign-off configuration

include = ["signoff/medano.limits.toml", "signoff/power_sources.toml", "signoff/revb_frozen.toml"]
design = "design_b.json"
# Each tool's time-out, eight times the command's own
patience = 8

# Where the layouts lie: revision A's final database, the start of the ECO
# (the timing ECO's layout, 'eco', which revision A's sign-off judges), and
# revision B's ('revb', make revb-eco) beside it. The netlist is revision
# B's synthesis (make revb-synth), so equivalence proves the layout against
# the changed RTL.
[vars]
build = "build/medano"
start = "eco"
netlist = "build/revb/synth/1_synth.v"

[files]
synth = "$netlist"
odb = "$build/results/ihp-sg13g2/medano/revb/6_final.odb"
gds = "$build/results/ihp-sg13g2/medano/revb/6_final.gds"

# Clock tree, pins, outline and placement stay as revision A left them,
# but for the cells that signoff/revb_frozen.toml names by their full
# names: the five threshold flops, which join the sequencer's clock leaves,
# and the sequencer's next-pass gates that the ECO removes. That list is
# generated from the ECO's log, and make signoff holds it to the layout's
# ECO before this sign-off runs. The goals below bound the cells that the
# ECO adds and moves.
[frozen]
start = "$build/results/ihp-sg13g2/medano/$start/6_final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
reason = "revision B stores the exit threshold in five new flops on the sequencer's clock leaves and replaces the sequencer's next-pass logic, whose old gates are removed; each such cell is named in signoff/revb_frozen.toml"

# The kit's extra DRC rules are left out as for revision A (signoff/medano.toml)
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/medano.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/medano.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, and the ECO adds the threshold flops to one"

# Bounds of the change

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_rx.u_fifo.wr_gray*", "u_chn_rx.u_fifo.wr_gray*"]
reason = "Gray-coded write pointers into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_rx.u_fifo.rd_gray*", "u_chn_rx.u_fifo.rd_gray*"]
reason = "Gray-coded read pointers into the link clock"

[[crossing]]
scheme = "qualified"
from = ["u_smp_rx.u_fifo.words", "u_chn_rx.u_fifo.words"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.stage2", "u_rst_link.stage2"]
reason = "each domain's released reset reaches the other domain as a synchronous clear through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its synchronizer"
