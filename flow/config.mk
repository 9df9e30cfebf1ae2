# Medano-FDE flow settings

export DESIGN_NAME = medano
export DESIGN_NICKNAME = medano
export PLATFORM = ihp-sg13g2

FDE_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FDE_FLOW := $(FDE_ROOT)/flow
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist

# Kit views, as sign-off reads them
export TECH_LEF = $(KIT_CELLS)/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_CELLS)/lef/sg13g2_stdcell.lef
# The banks' layouts stream with the cells': the merge reads only GDS_FILES
export GDS_FILES = $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT_SRAM)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(KIT_SRAM)/gds/$(macro).gds)

# Corners: setup at slow, hold at fast, the macros in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(MACROS),$(KIT_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACROS),$(KIT_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(MACROS),$(KIT_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(KIT_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)

# The pad LEFs and Liberty of the platform are not needed in a block
export LOAD_ADDITIONAL_FILES = 0

# Wire parasitics for every estimate, fitted to the sign-off extraction of a
# routed run by scripts/rc_fit.py (make layer-rc). The platform's values put
# Metal5 at 86 aF/um, where the extraction gives 204, a cut at 2 ohm where the
# kit's LEF gives 20, and left out the slow and fast corners' capacitance
# scales (1.12 and 0.88), so the repairs saw long nets at half their load.
export LAYER_PARASITICS_FILE = $(FDE_FLOW)/layer_rc.tcl

#-----------------------------------------------------------------------------
# Synthesis
#-----------------------------------------------------------------------------

# Map against the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

export VERILOG_FILES = $(FDE_ROOT)/rtl/fde_pkg.sv \
                       $(filter-out %/fde_pkg.sv,$(sort $(wildcard $(FDE_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FDE_ROOT)/constraints/medano.sdc
export ABC_CLOCK_PERIOD_IN_PS = 10000

# Keep the units as modules, so that cells carry their unit's name
export SYNTH_HIERARCHICAL = 1

# The area script maps for delay on this kit, and the stock one gives slow logic
export ABC_AREA = 1

# ABC buffers about every gate here; they are removed before placement
export REMOVE_ABC_BUFFERS = 1

#-----------------------------------------------------------------------------
# Floorplan
#-----------------------------------------------------------------------------

# Outline of 4:1 at 52% utilization of macros and synthesized cells, written
# by flow/size_die.tcl from the synthesis of commit c9567f9
export DIE_AREA = 0 0 6924.96 1731.24
export CORE_AREA = 11.52 11.34 6913.44 1719.90

export MAKE_TRACKS = $(FDE_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(FDE_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Swap flops for scan flops while there is no grid
export POST_FLOORPLAN_TCL = $(FDE_FLOW)/scan_replace.tcl
export FDE_SCAN_CHAINS = 8

# Macros and pins by query, from the floorplan table and the pin order
export MACRO_PLACEMENT_TCL = $(FDE_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FDE_FLOW)/pin_place.tcl
export FDE_PIN_ORDER = $(FDE_FLOW)/pin_order.tcl
export FDE_MACRO_KEEPOUT = 20
export FDE_CORNER_CHANNEL = 80

export TAPCELL_TCL = $(FDE_FLOW)/tapcell.tcl
export PDN_TCL = $(FDE_FLOW)/pdn.tcl

#-----------------------------------------------------------------------------
# Placement
#-----------------------------------------------------------------------------

# Fence the lanes, the tail removers, the weight unit, the link and the
# output units apart along the band, each in a share of its zone by cell
# area, then drop the fences for repair. Unfenced, the placer stretched
# each unit along the band or split it in two, up to 7,200 nets crossed
# the band's centre, and global routing overflowed by 419,000 tracks. With
# the fences at most 2,300 nets cross anywhere.
export PLACE_DENSITY = 0.45
export FDE_FENCE_MARGIN = 30
export FDE_FENCE_CHANNEL = 80

# Routability mode reads the store buses that cross the banks as overflow it
# cannot remove, and spends a thousand iterations on it. The logic band is
# far from full.
export GPL_ROUTABILITY_DRIVEN = 0

# Place for wirelength. The timing-driven mode strips every buffer first and
# weighs the nets before the scan chains exist; repair follows in the resize
# step instead.
export GPL_TIMING_DRIVEN = 0

# Overfix hold. At 0.03 ns run 13's sign-off still read -0.012 ns at the
# fast corner on one scan data input, 42 ps below the flow's own figure.
export HOLD_SLACK_MARGIN = 0.05

# Lock each bank's read registers just outside its keep-out, facing their
# data pins, so that global placement draws their cones toward the bank.
# After it, release them and stitch the chains by place.
export PRE_GLOBAL_PLACE_TCL = $(FDE_FLOW)/place_read_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FDE_FLOW)/place_global.tcl

# Repair to 60% of the kit's slew limit and 80% of its capacitance limit.
# At the full limits (2.5 ns, 0.3 pF) placed paths kept single-strength
# gates driving 0.2 pF with slews near 2.4 ns, each costing 1 to 2 ns.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# Buffer the nets of over 16 loads by place before repair_design, which
# otherwise spends most of an hour re-extracting them buffer by buffer
export PRE_RESIZE_TCL = $(FDE_FLOW)/place_fanout.tcl
export FDE_PLACE_TREE_MIN_LOADS = 16
export FDE_PLACE_TREE_FANOUT = 8
export FDE_PLACE_TREE_BUFFER = sg13g2_buf_4

# Repair setup after legal placement, on the worst path only. A share of
# the failing endpoints costs about 5 s an iteration here, and leaves the
# worst slack where it was; the later stages repair the rest.
export POST_DETAIL_PLACE_TCL = $(FDE_FLOW)/place_repair.tcl
export FDE_PLACE_TNS_END_PERCENT = 0
export FDE_PLACE_REPAIR_PASSES = 1

#-----------------------------------------------------------------------------
# Clock tree
#-----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree as well. Leaves of six keep two
# free slots each, for flops that a later change adds, and without dummy
# loads, which the builder would add to balance a leaf as a seventh sink.
# CTS_ARGS replaces the stock flags, which are repeated here. The builder's
# own repair of long clock wires is left out, since it buffered the trunk's
# segments a second time (trial r14c-3). The trunks are buffered already.
export CTS_CLUSTER_SIZE = 6
export CTS_BUF_DISTANCE = 300
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -dont_use_dummy_load

# Build the tree without repair, then repair with the constraints read again
# once the clocks are propagated
export SKIP_CTS_REPAIR_TIMING = 1

# clk's trunk from its pin to the band's centre and the spines along the
# band (flow/cts_trunk.tcl, doc/clocking.rst). A buf_16 repeater every
# 1,100 um gives 0.29 ns a mm at the slow corner, near the 0.28 of the best
# spacing, at a slew of 0.2 ns. The tree builder's branches hang on the
# north and south halves of sixteen taps along the band and on a feed for
# each clock gate.
export PRE_CTS_TCL = $(FDE_FLOW)/cts_trunk.tcl
export FDE_TRUNK_CLOCK = clk
export FDE_TRUNK_BUFFER = sg13g2_buf_16
export FDE_TRUNK_STEP = 1100
export FDE_TRUNK_TAPS = 16

# Delay each branch to within 0.15 ns of the latest one's mean, by buf_16
# stages of about 0.1 ns in front of its tap or gate feed
export FDE_BALANCE_BUFFER = sg13g2_buf_16
export FDE_BALANCE_WINDOW = 0.15
export FDE_BALANCE_STAGE = 0.1

# Clock each bank 1 ns ahead of its wrapper registers' mean, from the tree
# net nearest the bank whose arrival allows it, through buffers of its own
# every 1,100 um, as on the trunk, and from no further than 2.5 mm. With
# 400 um steps the banks at the band's ends found no net early enough and
# kept a lead of 0.43 to 0.66 ns (trial r14c-5).
export FDE_BANK_LEAD = 1.0
export FDE_BANK_LEAD_WINDOW = 0.25
export FDE_BANK_STUB_STEP = 1100
export FDE_BANK_STUB_MAX = 2500
export FDE_BANK_CLOCK_BUFFER = sg13g2_buf_16
export POST_CTS_TCL = $(FDE_FLOW)/cts_repair.tcl
# Registers that the tree builder hangs on an inner net further than this
# from its driver, or on a leaf further than FDE_LEAF_SINK_DISTANCE, move to
# a leaf within FDE_TRUNK_SINK_REACH (flow/cts_leaves.tcl); leaves keep at
# most CTS_CLUSTER_SIZE sinks
export FDE_TRUNK_SINK_DISTANCE = 60
export FDE_LEAF_SINK_DISTANCE = 400
export FDE_TRUNK_SINK_REACH = 200
export FDE_LEAF_SINKS = $(CTS_CLUSTER_SIZE)
export FDE_LEAF_BUFFER = sg13g2_buf_16
export FDE_CLOCK_FANOUT = 8
export FDE_SDC = $(FDE_ROOT)/constraints/medano.sdc

# Setup repair reaches every failing endpoint, to a margin of 0.2 ns for
# the wires that routing adds
export FDE_SETUP_TNS_PERCENT = 100
export FDE_SETUP_PASSES = 10
export FDE_SETUP_MARGIN = 0.2

#-----------------------------------------------------------------------------
# Routing
#-----------------------------------------------------------------------------

# Layer adjustments and bank antenna diodes come before global routing, fill
# before detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FDE_FLOW)/route_global.tcl
export PRE_DETAIL_ROUTE_TCL = $(FDE_FLOW)/route_fill.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# flow/route_repair.tcl repairs design rules, setup and hold on the global
# routes, before detailed routing, in place of the stock repair. With the
# fitted layer values, 99% of run 12's nets over 200 fF were extracted at
# most 1.33 times their estimate, so a capacitance margin of 30% keeps them
# under the 300 fF limit. A hold margin
# of 0.1 ns there found 357 endpoints but could mend none without a setup
# miss (RSZ-0064), so it stays at 0.05 ns.
export SKIP_INCREMENTAL_REPAIR = 1
export FDE_GRT_HOLD_MARGIN = 0.05
export FDE_GRT_CAP_MARGIN = 30
export FDE_GRT_TNS_PERCENT = 100
export FDE_GRT_SETUP_PASSES = 10

# Bound the search for overflow and let the step end with its report, which
# make grt then reads. It stops there if any overflow is left. Five extra
# iterations left 3 tracks in run 09.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1

# Antenna repair after detailed routing as well, by flow/route_antenna.tcl,
# in up to three rounds at a 20% ratio margin: after the repair at global
# route alone, run 10 kept 77 nets over the ratio. The stock repair at this
# point cannot place its diodes in the filled rows (DPL-0036 in run 11).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FDE_FLOW)/route_antenna.tcl
export FDE_ANTENNA_ROUNDS = 3
export FDE_ANTENNA_MARGIN = 20

# Bound the router's search and repair. The later iterations see only the
# few violations left, so twelve cost little more than the first few.
export DETAILED_ROUTE_END_ITERATION = 12

# Timing ECO on the routed layout (make eco): setup repair by sizing on
# every failing endpoint. On the worst 1% in two passes it took run 12's
# layout only from -1.349 to -1.051 ns, and run 14's global routes left 14
# endpoints failing by at most 0.5 ns, within what sizing can take. Slew and
# capacitance are repaired at a small margin, since sign-off's extraction is
# read and only a few dozen pins are over. Antennas get up to three rounds
# of repair and routing, at a 10% margin on the ratio.
export FDE_ECO_TNS_PERCENT = 100
export FDE_ECO_SETUP_PASSES = 4
export FDE_ECO_SLEW_MARGIN = 20
export FDE_ECO_CAP_MARGIN = 20
export FDE_ECO_ANTENNA_ROUNDS = 3
export FDE_ECO_ANTENNA_MARGIN = 10

#-----------------------------------------------------------------------------
# Finishing
#-----------------------------------------------------------------------------

# Sign-off analyses the supply drop itself
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
