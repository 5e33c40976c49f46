# Dunlin-FEC top level

export DESIGN_NAME = dunlin_fec
LEVEL_DESIGN = design.json

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

# Sources
# The partitions are read from their Liberty views alone. Reading their RTL
# as black boxes fails: the reader then gives each instance the localparams of
# the partition's generate loops, which its Liberty cell lacks. The top keeps
# the files that the partitions share (the package and the clock gate) and
# its own.
TOP_RTL := $(shell python3 -c 'import json, sys; files = [json.load(open(f))["files"] for f in sys.argv[1:]]; \
    print(" ".join(f for f in files[0] if (f in files[1]) == (f in files[2])))' \
    $(PROJECT_DIR)/design.json $(PROJECT_DIR)/designs/fec_slice.json $(PROJECT_DIR)/designs/fec_seq.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(TOP_RTL))

# Partition abstracts
# Each partition's abstract step writes its LEF and one Liberty view a corner.
# A partition without an abstract yet (as in a clean checkout) is read from a
# port-only stub made from its RTL under build/, so that synthesis still runs.
# The floorplan stops on a stub (die.tcl).
SLICE_ABSTRACT ?= $(PROJECT_DIR)/build/fec_slice/abstract
SEQ_ABSTRACT ?= $(PROJECT_DIR)/build/fec_seq/abstract
PARTITION_STUBS = $(WORK_HOME)/stubs
partition_view = $(if $(wildcard $(2)/$(1).lef),$(2)/$(1),$(PARTITION_STUBS)/$(1))
SLICE_VIEW = $(call partition_view,fec_slice,$(SLICE_ABSTRACT))
SEQ_VIEW = $(call partition_view,fec_seq,$(SEQ_ABSTRACT))
export ADDITIONAL_LEFS = $(SLICE_VIEW).lef $(SEQ_VIEW).lef
export ADDITIONAL_LIBS = $(SLICE_VIEW)_SS.lib $(SEQ_VIEW)_SS.lib
# The partitions' own layouts go into the top's GDS
export ADDITIONAL_GDS = $(wildcard $(PROJECT_DIR)/build/fec_slice/results/asap7/fec_slice/base/6_final.gds \
    $(PROJECT_DIR)/build/fec_seq/results/asap7/fec_seq/base/6_final.gds)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEW)_SS.lib $(SEQ_VIEW)_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEW)_FF.lib $(SEQ_VIEW)_FF.lib

# Make a stub from the partition's own design description. Its RTL
# instantiates the clock gate cell and the SRAM macro, which are read as
# Liberty cells.
$(PARTITION_STUBS)/%.lef $(PARTITION_STUBS)/%_SS.lib $(PARTITION_STUBS)/%_FF.lib: \
		$(PROJECT_DIR)/designs/%.json $(wildcard $(PROJECT_DIR)/rtl/*.sv) $(LEVEL_DIR)/partition_stub.py
	python3 $(LEVEL_DIR)/partition_stub.py --project $(PROJECT_DIR) --level $* --out $(PARTITION_STUBS) \
		--lib $(firstword $(WC_NLDM_DFF_LIB_FILE)) --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
# die.tcl sizes the die from the partitions' outlines, bands and channels, in
# place of the partitions' sizing by utilization.
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/post_floorplan.tcl
# The pass_out region is a strip of 20 rows, shallower than the others. At
# their 7.56 um the FIFO and row registers of lane 0 had too little of the
# north band left and were spread as far as the south band. At 3.78 um the
# band's global-route overflow rose further (runs top_place_strip54 and
# top_place_band).
export PASS_OUT_STRIP = 5.4
# The north band is 26 um high, not the plan's 20. At 20 um its east-west
# wires filled M4 and M6 to 100 to 120% of their tracks, and it held 696 of
# the 1,183 overflows in the global route's congestion report (run
# top_route_4), while M6 over the slices carried 1 to 3 of its 14 tracks a
# micrometre.
export NORTH_BAND = 26
# The die is held to the specification's 83,500 um2 (Dunlin-FEC floorplan
# and clocking, Top level, Size) at an outline of 1.52 to 1.68:1, with the
# slices as they are. At the bands and channels of run top_route_9d (366.336 x
# 235.440 um, 86,250.1 um2) that needs one row step off the height and about
# 8.6 um off the width:
# - The south band holds the pass_in strip (7.56 um) under S0 and S1 and the
#   coded strip (15.12 um) under S3 and the east column, side by side, with
#   the check chunks' wires; its cells filled 14% of it at 25.92 um (run
#   top_route_7). At 17.28 um the coded strip had no room and the route did
#   not converge (run top_route_8); at 23.76 um it keeps 8.6 um above the
#   coded strip.
# - The channels carry no rows. Crossings from band to band go to M7 over the
#   slices (-resistance_aware, eco_channels.tcl), so the channels need room
#   only for the halos and for the crossbar's drop to SEQ's M4 pins; 8 um
#   snaps to 8.32 to 8.69 um, 4.3 um between the halos.
# - The east column loses 1.7 um (23.87 um once snapped), 8.7 um beside the
#   payload strip.
# The die is then 357.696 x 233.280 um, 83,443.3 um2, 1.533:1.
export SOUTH_BAND = 23
export EAST_COLUMN = 23
export WEST_MARGIN = 5
export CHANNEL_WIDTH = 8
export PARTITION_HALO = 2
# The coded pins and strip can start this far east of S3's west edge. With
# the strip flush with S3's edge, 176 router violations stayed at the strip's
# west end after two ECO rounds (run top_route_11). Started 4 um east, the
# strip took the crowding with it: 957 violations after the detailed route,
# all at its new west end (x 278 to 282 um, y 0 to 16 um), against 468 there
# in run top_route_11 (run top_route_12). So the patch of band west of the
# strip is not the cause, and the offset stays at 0.
export CODED_PIN_OFFSET = 0
# The coded strip's depth and its cells. At 15.12 um (twice the pass_in
# strip) the south band of 23.76 um left 8.64 um above the strip, against
# 10.8 um in run top_route_10, which routed the strip's west end clean, and the
# strip kept out each coded register's QN inverter, D buffer and multiplexer
# gate, which gathered at its west end with the hold buffers (runs
# top_route_11 and top_route_12). With CODED_STRIP_CELLS = 1 those 1,543 cells
# stand in the strip with their registers (post_floorplan.tcl), and at 12.96 um
# the band above keeps 10.8 um: the window at the strip's west end held 324
# cells after the global-route repair, against 952 in run top_route_11, and
# the detailed route ended with 9 violations, none there (run top_route_13).
# The depth alone (12.96 um, the cells outside) left 748 cells in that window
# (run top_route_14).
export CODED_STRIP ?= 12.96
export CODED_STRIP_CELLS ?= 1

# Routing M2 to M7, supply pins on M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The top's logic fills about a third of the bands, so spread it at less than
# the platform's 0.60. At 0.60 the coded_out region did not converge (run
# top_place_density60).
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl

# Placement runs by wire length alone. With the payload delay line in the
# coded_out region, the timing-driven mode's first repair came on the unspread
# placement and had not ended after seven minutes. That mode also removes the
# synthesis buffers first, and repair_design then drove the FIFO's read select
# through a chain of 23 buffers along the north band, 457 ps short (run
# top_place_unbuffer).
export GPL_TIMING_DRIVEN = 0

# Long output wires get repeaters ahead of repair_design, which sees no slew
# limit at a port (port_repeaters.tcl). scan_out crosses the north band from
# S3 to the west edge. On the placement of run top_grt_seq_pins, a BUFx12f
# every 100 um took scan_out[6] to +4 ps at the slow corner, against -126 ps
# with a BUFx4 every 50 um, since each stage costs about 50 ps there.
export PRE_RESIZE_TCL = $(LEVEL_DIR)/port_repeaters.tcl
export PORT_REPEATER_PITCH = 100
export PORT_REPEATER_CELL = BUFx12f_ASAP7_75t_L

# improve_placement ignores regions and carried pass-through registers out of
# theirs (DPL-0008), so detailed placement stops after legalization.
export ENABLE_DPO = 0

# Global placement leaves cells in the rowless channels and column below SEQ,
# up to 91 um from the nearest row, beyond the legalizer's default reach of
# 500 sites (DPL-0036). The reach is given in um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1200 100}

# Global routing
# Ten congestion rounds: with the default 50, the first route was still
# congested at round 34 after 36 minutes (run top_grt_views), and twenty took
# 20 minutes for 8,980 overflows (run top_route_1). The route goes on to
# detailed routing with the overflow that is left, which the detailed router
# clears or reports as violations. The stage is the project's own
# (global_route.tcl, make grt-dunlin_fec).
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
# Layers are assigned by their resistance (-resistance_aware): with the
# default assignment, nets from the south band to the north band and from the
# north band to the east column ran 180 to 210 um on M2 and M3, up to 1,220 ps
# of slew (run top_route_9c), and a trial route of the same nets with it put
# them on M6 and M7.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose -resistance_aware

# The flow's repair after global routing is skipped: its incremental reroute
# of the congested top had not ended after 25 minutes (run top_route_1). The
# project's stage repairs on a first global route and routes again
# (grt_repair.tcl, then global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing
# Five rounds at most, so that a run whose violations do not converge still
# ends with a database and a violation report to read.
export DETAILED_ROUTE_END_ITERATION = 5

# Clock tree
# Each band gets a tree of its own, fed from the clock port through a trunk
# buffer and a tap buffer at its registers' centroid (pre_cts.tcl), and the
# partitions' clock pins stay off the tree while it is built. post_cts.tcl then feeds each pin through repeaters from the
# latest net of the top's register tree from which the pin can still lead the
# top's mean register arrival by the partition's insertion delay, and pads the
# rest with delay buffers of about CLOCK_DELAY_STEP ps each at the slow corner
# (Dunlin-FEC floorplan and clocking, Top level, Clocks).
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_BUFFER = BUFx12_ASAP7_75t_L
export PARTITION_VIEWS = $(SLICE_VIEW) $(SEQ_VIEW)
export PARTITION_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export PARTITION_CLOCK_PITCH = 60
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_STEP = 25
export CLOCK_DELAY_STAGES_MAX = 16
export CLOCK_TAP_TRIALS = 12
export CLOCK_TAP_WINDOW = 120
export CLOCK_FEED_FIXED = 15
export CLOCK_BALANCE_TOLERANCE = 12
export CLOCK_NET_SPAN = 60
export CLOCK_LEAF_SPAN = 30
# Leaf nets whose earliest register leads the top's mean clock arrival by more
# than this get delay buffers at their head (post_cts.tcl). Sign-off holds
# registers at ports to 47.1 ps of the mean (5% of the period); the rest is
# left for the difference between the placement estimate and the routed tree.
export CLOCK_LEAF_TOLERANCE = 30
# The flow drops DETAIL_PLACEMENT_ARGS in the clock tree stage, so the reach of
# the legalizer after repair is given again under a name of its own
export CLOCK_LEGALIZE_ARGS = $(DETAIL_PLACEMENT_ARGS)
# A hold margin of 4 ps in place of the partitions' 10: the top has several
# thousand interface and scan paths that need hold buffers (run top_cts_bands)
export HOLD_SLACK_MARGIN = 4
# Repair setup to 20 ps after the tree, against the longer routed wires
export SETUP_SLACK_MARGIN = 20

# ECO rounds on the routed top
# Each round runs in sessions of one corner on parasitics extracted afresh
# from its input: slew, capacitance and setup at the slow corner, then hold at
# the fast corner and routing. A look at both corners follows the last round.
# The result goes back into the flow as 6_1_fill.odb, from which the final
# report and the GDS are made. With ECO_ROUNDS = 2 a second round starts from
# the first's result and router report (in run top_route_5 one round left
# setup at -173 ps on a rerouted net and hold at -7.4 ps, which only the final
# look showed). Run top_route_7 ran one round, which left its repair buffers'
# slew and a few hold misses for a second to see. Two rounds left 16 slew pins (the stage's own check)
# up to 529 ps and hold at -7.2 ps at FF after the route (run top_route_11),
# and the signed-off top took five (runs top_route_9c and top_route_9d).
# On the specification's area four rounds at 4 ps ended with setup +8.9 ps at
# SS but hold -9.3 ps at FF on coded registers clocked from the east band
# (run top_route_13b): the fourth round's route took 11 fF of coupling off the
# south band's clock trunk (net5290, 3.7 kOhm over the slices), whose tap then
# came 30 ps earlier. A fifth round repaired what that left, and sign-off
# then read the registers at ports up to 64.3 ps off the mean arrival at SS
# (run so13b). A sixth round gives the clock trunks a rule of double spacing
# (CLOCK_TRUNK_NDR, eco_setup.tcl) and the nets that cross a partition a
# repeater at their corner (crossing_site in repeater_util.tcl); a seventh
# balances the clock again on the wires that the sixth left, first the bands at
# their trunks (run top_route_15b: registers at ports within 47.1 ps at every
# corner, but setup -19.9 ps at SS on five row registers and hold -4.2 ps at FF
# on two FIFO registers). An eighth round repairs those (run top_route_15c:
# 14 slew pins left on crossings of S1), and a ninth moves those crossings to
# M7 columns with room (CROSSING_COLUMN_FILL below): run top_route_16, 2 slew
# pins at 322 and 326 ps, and setup -6.7 ps at SS on the FIFO's read index to
# the row registers after the route. A tenth gives those crossings double
# spacing and repairs setup again.
export ECO_ROUNDS = 10
# The first and the last round start by padding the early leaves of the
# registers at ports on the routed wires (eco_clock.tcl). Sign-off holds those
# registers to 47.1 ps of the mean arrival (5% of the period); the padding
# aims at 30 ps, which leaves the rest for the difference between the corners
# and for the rerouted leaves.
export CLOCK_ECO_TOLERANCE = 30
export CLOCK_PORT_SKEW = 47.1
# The clock trunks, from the clock port to each band's tap and each
# partition's clock pin, keep double spacing on the layers that they run on,
# so that the nets that later rounds route beside them change their
# capacitance little
export CLOCK_TRUNK_NDR = clock_trunk_2s
export CLOCK_TRUNK_NDR_SPACING = M4:M7 *2
# Repair buffers that land off the rows go next to their driver as a strong
# buffer that drives the whole crossing (repeater_util.tcl)
export CROSSING_REPEATER = BUFx16f_ASAP7_75t_L
# Long nets whose loads come within 25% of the slew limit (320 ps) or 20 ps
# of setup get repeaters every 60 um along the leg of an L that lies on rows
# (band_repeaters in repeater_util.tcl): in run top_route_9c a payload net
# ran 265 um from the north band to the east column at 1,220 ps of slew.
export BAND_REPEATER = BUFx6f_ASAP7_75t_L
export BAND_REPEATER_SPAN = 120
export BAND_REPEATER_PITCH = 60
export BAND_REPEATER_SLEW = 240
export BAND_REPEATER_SLACK = 20
# A long net that crosses a partition from band to band gets its corner
# repeater on the same bars (CROSSING_REPEATER_SLEW, by default
# BAND_REPEATER_SLEW). At 160 ps, half the limit, the seventh round of run
# top_route_15b put 109 corner repeaters in the bands, and the crossings of
# the pass-through's second stage, now all at their loads' columns over S1,
# found no free M7 there and ran 45 to 60 um on M2 in the bands: 16 pins read
# 328 to 521 ps. At 240 ps one crossing was left at 336.6 ps (run
# top_route_15).
# A crossing without a repeater site whose M7 column at the partition's edge
# (CROSSING_COLUMN_DEPTH inside it, in buckets of CROSSING_COLUMN_BUCKET um)
# holds more than CROSSING_COLUMN_FILL of its free tracks in routed wires
# moves, driver and load buffer, to the nearest column within
# CROSSING_COLUMN_REACH um that has room (crossing_columns in
# repeater_util.tcl). In run top_route_15c the 14 slew pins were crossings of
# S1 whose columns held 52 to 79% at its north edge; their routes took M7
# columns at 35 to 36% after jogs on M2 to M6 in the north band.
export CROSSING_COLUMN_FILL = 0.45
export CROSSING_COLUMN_REACH = 60
export CROSSING_COLUMN_DEPTH = 4
export CROSSING_COLUMN_BUCKET = 4
# Those crossings also get double spacing on M6 and M7 (crossing_ndr in
# repeater_util.tcl): moved to columns with room, they ran straight, about
# 190 um of M7 each, and the worst still read 326.1 ps at SS (run
# top_route_16), most of its capacitance being to the wires beside it.
export CROSSING_NDR = crossing_2s
export CROSSING_NDR_SPACING = M6:M7 *2
# A register clock pin farther than this from its leaf buffer moves to the
# nearest leaf of its tree (clock_sinks_in_reach in clock_util.tcl). At 40 um
# a row register 31 um from its leaf buffer, on a leaf cut by count, kept
# 66.4 ps of clock slew at TT against 60 (run top_route_9d); the slice holds
# its flops to 30 um.
export CLOCK_SINK_REACH = 25
export ECO_HOLD_MARGIN = 4
# The last round's route moves the nets beside its hold buffers without a
# round after it to see them: two rounds at 4 ps left 37 FIFO scan inputs
# 7.2 ps short at FF, about 11 ps below the round's estimate (run
# top_route_11). A last round at 12 ps made it worse: in the second of two
# rounds it placed 2,275 new or resized cells and routed 5,636 nets again,
# after which setup read -64.1 ps at SS, hold -10.7 ps at FF and 30 or more
# pins missed the slew limit (run top_route_13). The last round's margin
# (eco_hold.tcl) therefore stays at ECO_HOLD_MARGIN until a smaller step is
# shown to help.
export ECO_LAST_HOLD_MARGIN = 4
# The partitions' arcs count 5% early beyond the SDC's own early derate in the
# hold repair at FF (eco_hold.tcl): flat timing read a check register's hold
# 7.2 ps worse than sign-off did on the partitions' views (run top_route_9d;
# 7.5 ps on u_output.check[261] in run top_route_16b), and 5% of a slice's
# clock-to-output arc is about 10 ps at FF. A derate on an instance replaces
# the SDC's 0.95 rather than multiplying it, so the setting is 0.90: at 0.95 it
# changed nothing (worst hold 3.7 ps before and after it in run top_route_16b's
# last round).
export ECO_PARTITION_EARLY_DERATE = 0.90
# Input ports captured in a partition get their minimum input delay lowered
# by 20 ps in the last round's hold repair (eco_hold.tcl): flat timing read
# scan_in[4] into u_slice0 at -0.8 ps against +16.3 ps on the slice's view at
# FF (run top_route_17b), and 0.0 and +0.2 ps flat in runs top_route_16b and
# top_route_17. With the ECO's 4 ps margin on top, the shift leaves about 7 ps
# flat.
export ECO_PORT_HOLD_SHIFT = 20
export ECO_HOLD_BUFFER_PERCENT = 20
export ECO_SETUP_MARGIN = 5
export ECO_SLOW_HOLD_MARGIN = 2
export ECO_SETUP_BUFFER_PERCENT = 10
export ECO_GLOBAL_ROUTE_ARGS = $(GLOBAL_ROUTE_ARGS)
# The ECO's global route keeps the nets that it routes again off M2 and M3 in
# the channels (eco_channels.tcl)
export ECO_ROUTE_TCL = $(LEVEL_DIR)/eco_channels.tcl
export ECO_DROUTE_END_ITER = 10
# Resized cells in the port regions may have to move far to a free site
export ECO_LEGALIZE_ARGS = $(DETAIL_PLACEMENT_ARGS)
# The cells beside each new or moved cell have their nets routed again, and a
# route that stops on a pin without access point runs again with that cell's
# nets freed, up to six times: the first ECO round of run top_route_7
# stopped on DRT-1231 at an unchanged register beside a hold buffer, and the
# first round of the second clean build (run record *Release build*) stopped
# three times, each at the scan pin of another unchanged flop, and routed
# clean on its third route again.
export ECO_FREE_NEIGHBOURS = 1
# but a neighbour's nets whose pins span more than 50 um keep their wires: a
# crossing of S1 routed again in round 11 of run top_route_17 went down to M2
# to M4 in a channel and broke the slew limit (eco_util.tcl). Such a net is
# already joined to the neighbour's pin; the short nets around the new cell,
# where pin access is tight, are routed again as before.
export ECO_NEIGHBOUR_SPAN = 50
# The first round frees the nets of the three flops whose scan pins stopped
# its route in the second clean build (run record *Release build*), before its
# first route (eco_hold.tcl). That build's round 1 stopped on each in turn
# (DRT-1231) and routed clean on its third route again, with all three cells'
# nets freed, after about three and a half hours of routes that stopped. The
# top's flow repeats exactly on the machines of the second and third clean
# builds (23,207 overflows at global route in both), so round 1 meets the same
# pins there. In each pattern ? stands for a bracket of the bus index and for
# the $ of Yosys's suffix, which * then takes; each matches one cell of the
# clock tree's database. On a database made elsewhere the same flops exist and
# round 1 routes their few nets again for nothing; a pattern that matches no
# cell stops the round (FLW-0929).
export ECO_FREE_CELLS = u_fifo.g_entry?1?.data?0??_* u_output.coded_data?241??_* u_input.word_data?410??_*
export ECO_ACCESS_RETRIES = 6
export ECO_DIR = $(RESULTS_DIR)/eco
.PHONY: level-eco
# The stage (eco_stage.sh) runs when the routed database is newer than its
# result, or on request from round ECO_FIRST_ROUND on
ECO_FIRST_ROUND ?= 1
level-eco:
	mkdir -p $(ECO_DIR)
	if [ $(RESULTS_DIR)/5_route.odb -nt $(RESULTS_DIR)/5_4_eco.odb ] || [ $(ECO_FIRST_ROUND) -gt 1 ]; then \
	  OPENROAD_CMD="$(OPENROAD_CMD)" COMMON_DIR=$(COMMON_DIR) LEVEL_DIR=$(LEVEL_DIR) LOG_DIR=$(LOG_DIR) \
	  RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) ECO_FIRST_ROUND=$(ECO_FIRST_ROUND) \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(LEVEL_DIR)/eco_stage.sh; \
	fi
	cmp -s $(RESULTS_DIR)/5_4_eco.odb $(RESULTS_DIR)/6_1_fill.odb || cp $(RESULTS_DIR)/5_4_eco.odb $(RESULTS_DIR)/6_1_fill.odb
	cmp -s $(RESULTS_DIR)/5_route.sdc $(RESULTS_DIR)/6_1_fill.sdc || cp $(RESULTS_DIR)/5_route.sdc $(RESULTS_DIR)/6_1_fill.sdc
