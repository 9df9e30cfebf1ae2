# Medano-FDE revision A: sign-off configuration

include = ["signoff/medano.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The layout judged: the timing ECO's, which make signoff hands over ('eco'),
# or with -D layout=base the routed layout before the ECO
[vars]
layout = "eco"

[files]
synth = "build/medano/results/ihp-sg13g2/medano/base/1_synth.v"
odb = "build/medano/results/ihp-sg13g2/medano/$layout/6_final.odb"
gds = "build/medano/results/ihp-sg13g2/medano/$layout/6_final.gds"

# The kit's extra DRC rules run as single-threaded decks of their own,
# and at this size two of them (the well and one latch-up deck) were still
# running after three hours in run 10. A release of over 10,000 cells
# leaves them out, and so does every run here; run 10's other latch-up
# decks (LU.a, LU.d) and its metal deck (M1.c to M5.d, fill) found nothing.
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
reason = "scan chains are stitched by the flow after placement"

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
