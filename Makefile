# ============================================================================
# Makefile
# Helenor-RAST build and physical-design flow
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
BUILD     ?= build

export FLOW_HOME THREADS

OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
YOSYS    = yosys -q
KLAYOUT  = klayout -zz -r flow/stream.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt

# Kit views that the GDS stream reads
PLATFORM  = $(FLOW_HOME)/platforms/asap7
TECH_LEF  = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEFS = $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram7_64x256.lef
CELL_GDS  = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: all FORCE
all: tile top

# ============================================================================
# Content stamps
# ============================================================================

# A stage depends on a stamp of its sources, which is rewritten only when
# their names or contents change, so a fresh checkout rebuilds nothing. A
# stage with a command-line setting adds it to the stamp (STAMP_SETTING).
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@$(if $(STAMP_SETTING),echo "$(STAMP_SETTING)" >> $@.new,true)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A netlist equal to the last one keeps its date, so that an RTL change that
# synthesis ignores (an assertion) rebuilds nothing after it
define keep_unchanged
	if [ -f $@.last ] && cmp -s $@ $@.last; then touch -r $@.last $@; fi; rm -f $@.last
endef

# Each level reads the RTL list of its sign-off design file, with the
# synthesis clock gate in place of the behavioural one
design_files = $(filter-out rtl/rast_clock_gate.sv,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

LOAD = flow/kit.tcl flow/load.tcl

# ============================================================================
# Stages after placement, the same at both levels
# ============================================================================

# ROUTED_REPAIR_<level>=0 takes that level's routed database to the finish
# unrepaired. The top's repair swaps threshold-voltage flavours alone and
# keeps every wire (flow/rast_eco.tcl): a repair that added cells rerouted
# the whole top and did not end in the time of a run (r24, r28, r35).
# The setting is per level: on one shared variable, a top run without the
# repair also set it for the tile and routed the signed-off tile again.
ROUTED_REPAIR_rast_tile ?= 1
ROUTED_REPAIR_rast      ?= 1

# Detailed routing threads per level. The router repeats exactly only at a
# fixed thread count, and the top's routing took 2 h 26 min on eight (r36).
ROUTE_THREADS_rast_tile ?= $(THREADS)
ROUTE_THREADS_rast      ?= 12

# $(call late_stages,LEVEL,DIR,SETTINGS,RUN,VIEWS,SCRIPTS,FINAL_RUN,FINAL_VIEWS,GRT_AFTER,ECO):
# clock tree, shift-mode hold, global and detailed routing, the repair on the
# routed database, fill and extraction. The global routing with its repairs,
# the routed repair and the finish run with FINAL_RUN and read FINAL_VIEWS,
# which at the top are the routed tile's views even where the tree was built
# from those of the tile's clock tree: the routed tile's clock reaches its
# registers up to 37 ps later at SS than its clock-tree views say. GRT_AFTER
# lists scripts run in turn on the global-route database after its stage, at
# the top the clock nets' second routing (flow/route_clocks.tcl), the
# signal nets' routing around it (flow/route_signals.tcl) and the hold
# repair (flow/repair_hold.tcl); if one fails, the stage's database is
# removed, so that the next make runs them all again. ECO is the level's
# routed repair: flow/eco.tcl at the tile, flow/rast_eco.tcl at the top.
# The views that the level reads count by content, like its sources.
define late_stages
$(2)/cts.stamp: flow/cts.tcl flow/clock_sinks.tcl flow/clock_buffers.tcl flow/clock_gates.tcl flow/scan_reorder.tcl $(6) flow/reports.tcl $(LOAD) $(3)/cts.tcl constraints/$(1).func.sdc $(5) FORCE
	$$(stamp)
$(2)/cts_func.odb: $(2)/placed.odb $(2)/cts.stamp
	$(4) $$(OPENROAD) -log $(2)/cts.log flow/cts.tcl

$(2)/shift.stamp: flow/hold_shift.tcl $(LOAD) $(3)/cts.tcl constraints/$(1).shift.sdc FORCE
	$$(stamp)
$(2)/cts.odb: $(2)/cts_func.odb $(2)/shift.stamp
	$(4) FROM=cts_func TO=cts $$(OPENROAD) -log $(2)/hold_shift.log flow/hold_shift.tcl

$(2)/grt.stamp: flow/global_route.tcl flow/route_globally.tcl flow/reports.tcl $(LOAD) $(3)/route.tcl $(8) $(9) FORCE
	$$(stamp)
$(2)/grt.odb: $(2)/cts.odb $(2)/grt.stamp
	$(7) $$(OPENROAD) -log $(2)/global_route.log flow/global_route.tcl
	$(foreach script,$(9),$(7) $$(OPENROAD) -log $(2)/$(basename $(notdir $(script))).log $(script) || { rm -f $$@; exit 1; };)

$(2)/route.stamp: flow/detail_route.tcl $(LOAD) $(3)/route.tcl FORCE
	$$(stamp)
$(2)/routed.odb: $(2)/grt.odb $(2)/route.stamp
	$(4) THREADS=$$(ROUTE_THREADS_$(1)) openroad -exit -no_init -no_splash -threads $$(ROUTE_THREADS_$(1)) \
	  -log $(2)/detail_route.log flow/detail_route.tcl

# private: a target-specific variable is otherwise inherited by every
# prerequisite, and at the top those include the tile's views, so the
# setting entered the tile's stamps and make routed the tile again (r28)
$(2)/eco.stamp: private STAMP_SETTING = ROUTED_REPAIR=$$(ROUTED_REPAIR_$(1))
$(2)/eco.stamp: $(10) flow/swaps.tcl flow/route_globally.tcl $(LOAD) $(3)/cts.tcl $(3)/route.tcl $(3)/eco.tcl $(8) FORCE
	$$(stamp)
$(2)/eco.odb: $(2)/routed.odb $(2)/eco.stamp
	$(7) ROUTED_REPAIR=$$(ROUTED_REPAIR_$(1)) $$(OPENROAD) -log $(2)/eco.log $(10)

$(2)/finish.stamp: flow/finish.tcl flow/reports.tcl $(LOAD) $(3)/route.tcl $(8) FORCE
	$$(stamp)
$(2)/final.odb $(2)/final.def $(2)/final.v $(2)/final.spef &: $(2)/eco.odb $(2)/finish.stamp
	$(7) $$(OPENROAD) -log $(2)/finish.log flow/finish.tcl

$(2)/stream.stamp: flow/stream.py FORCE
	$$(stamp)
endef

# ============================================================================
# Sample tile
# ============================================================================

# $(call tile_views,SOURCE,DIR,LOG): the tile's LEF and Liberty views from one
# database, one corner a session, since a model written with several corners
# loaded takes the slow clock-to-output at every corner
define tile_views
	for corner in SS TT FF; do \
	  $(TILE_RUN) SOURCE=$(1) VIEW_DIR=$(2) VIEW_CORNER=$$corner \
	    $(OPENROAD) -log $(TILE)/$(3)_$$corner.log flow/abstract.tcl || exit 1; \
	done
endef

TILE     = $(BUILD)/rast_tile
TILE_RTL = $(call design_files,designs/rast_tile.json)
TILE_SET = flow/settings/rast_tile
TILE_RUN = DESIGN=rast_tile OUT=$(TILE)
ESTIMATE = $(TILE)/estimate
TILE_ESTIMATES = $(ESTIMATE)/rast_tile.lef $(ESTIMATE)/rast_tile_ss.lib \
                 $(ESTIMATE)/rast_tile_tt.lib $(ESTIMATE)/rast_tile_ff.lib
TILE_VIEWS = $(TILE)/rast_tile.lef $(TILE)/rast_tile_ss.lib $(TILE)/rast_tile_tt.lib \
             $(TILE)/rast_tile_ff.lib

.PHONY: tile-synth tile-floorplan tile-pdn tile-global tile-place tile-estimate tile-check
.PHONY: tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-views tile
tile-synth:     $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn:       $(TILE)/pdn.odb
tile-global:    $(TILE)/global.odb
tile-place:     $(TILE)/placed.odb
tile-estimate:  $(TILE_ESTIMATES)
tile-cts:       $(TILE)/cts.odb
tile-grt:       $(TILE)/grt.odb
tile-route:     $(TILE)/routed.odb
tile-eco:       $(TILE)/eco.odb
tile-final:     $(TILE)/final.odb
tile-gds:       $(TILE)/final.gds
tile-views:     $(TILE_VIEWS)
tile:           tile-gds tile-views

$(TILE)/synth.stamp: $(TILE_RTL) designs/rast_tile.json flow/synth.tcl flow/synth_clock_gate.sv \
                     flow/kit.tcl $(TILE_SET)/synth.tcl FORCE
	$(stamp)
$(TILE)/synth.v: $(TILE)/synth.stamp
	@if [ -f $@ ]; then cp -p $@ $@.last; fi
	$(TILE_RUN) RTL_FILES="$(TILE_RTL)" $(YOSYS) -l $(TILE)/synth.log -c flow/synth.tcl
	@$(keep_unchanged)
	python3 flow/cell_report.py $(TILE)/synth_stat.txt "rast_tile after synthesis" > $(TILE)/synth_cells.txt

$(TILE)/outline.stamp: flow/outline.py flow/cell_report.py $(TILE_SET)/floorplan.tcl \
                       flow/settings/rast/floorplan.tcl FORCE
	$(stamp)
$(TILE)/outline.tcl: $(TILE)/synth.v $(TILE)/outline.stamp
	python3 flow/outline.py rast_tile $(BUILD)

$(TILE)/floorplan.stamp: flow/floorplan.tcl $(LOAD) $(TILE_SET)/floorplan.tcl \
                         constraints/rast_tile.func.sdc FORCE
	$(stamp)
$(TILE)/floorplan.odb: $(TILE)/synth.v $(TILE)/outline.tcl $(TILE)/floorplan.stamp
	$(TILE_RUN) $(OPENROAD) -log $(TILE)/floorplan.log flow/floorplan.tcl

$(TILE)/pdn.stamp: flow/pdn.tcl $(LOAD) $(TILE_SET)/pdn.tcl FORCE
	$(stamp)
$(TILE)/pdn.odb: $(TILE)/floorplan.odb $(TILE)/pdn.stamp
	$(TILE_RUN) $(OPENROAD) -log $(TILE)/pdn.log flow/pdn.tcl

$(TILE)/global.stamp: flow/global_place.tcl flow/rast_tile_pins.tcl $(LOAD) $(TILE_SET)/floorplan.tcl \
                      $(TILE_SET)/place.tcl FORCE
	$(stamp)
$(TILE)/global.odb: $(TILE)/pdn.odb $(TILE)/global.stamp
	$(TILE_RUN) $(OPENROAD) -log $(TILE)/global_place.log flow/global_place.tcl

$(TILE)/placed.stamp: flow/place.tcl flow/reports.tcl flow/cell_report.py $(LOAD) $(TILE_SET)/place.tcl FORCE
	$(stamp)
$(TILE)/placed.odb: $(TILE)/global.odb $(TILE)/placed.stamp
	$(TILE_RUN) $(OPENROAD) -log $(TILE)/place.log flow/place.tcl

# Estimated views of the placed tile, one corner a session, so that the top
# can be placed while the tile is routed. The slow-corner session also writes
# the LEF.
$(TILE)/abstract.stamp: flow/abstract.tcl flow/views.tcl $(LOAD) FORCE
	$(stamp)
$(TILE_ESTIMATES) &: $(TILE)/placed.odb $(TILE)/abstract.stamp
	$(call tile_views,placed,$(ESTIMATE),estimate)

$(eval $(call late_stages,rast_tile,$(TILE),$(TILE_SET),$(TILE_RUN),,,$(TILE_RUN),,,flow/eco.tcl))

$(TILE)/final.gds: $(TILE)/final.def $(TILE)/stream.stamp
	$(KLAYOUT) -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd def_file=$(TILE)/final.def \
	  -rd gds_files="$(CELL_GDS)" -rd top=rast_tile -rd empty= -rd out=$@ \
	  > $(TILE)/stream.log 2>&1 || (tail $(TILE)/stream.log; false)

# Views of the routed tile, which the top's clock tree, routing and sign-off
# read. The LEF must equal the estimate that the top was placed with.
$(TILE_VIEWS) &: $(TILE)/final.odb $(TILE)/final.spef $(TILE)/abstract.stamp $(ESTIMATE)/rast_tile.lef
	$(call tile_views,final,$(TILE),views)
	cmp $(ESTIMATE)/rast_tile.lef $(TILE)/rast_tile.lef

# Views of the tile's clock-tree database, from which the top's clock tree
# can start while the tile is routed (TOP_TREE_VIEWS=cts). Their clock
# latency rests on placement parasitics. The top's global routing waits for
# the routed tile's views.
TILE_CTS_VIEWS = $(TILE)/cts_views/rast_tile.lef $(TILE)/cts_views/rast_tile_ss.lib \
                 $(TILE)/cts_views/rast_tile_tt.lib $(TILE)/cts_views/rast_tile_ff.lib
$(TILE_CTS_VIEWS) &: $(TILE)/cts.odb $(TILE)/abstract.stamp $(ESTIMATE)/rast_tile.lef
	$(call tile_views,cts,$(TILE)/cts_views,cts_views)
	cmp $(ESTIMATE)/rast_tile.lef $(TILE)/cts_views/rast_tile.lef

# ============================================================================
# Top
# ============================================================================

TOP      = $(BUILD)/rast
TOP_RTL  = $(call design_files,design.json)
TOP_SET  = flow/settings/rast
TOP_RUN  = DESIGN=rast OUT=$(TOP) TILE_VIEWS=$(ESTIMATE)

# The top's clock tree and detailed routing read the routed tile's views, or
# with TOP_TREE_VIEWS=cts those of the tile's clock-tree database
TOP_TREE_VIEWS ?= final
ifeq ($(TOP_TREE_VIEWS),cts)
TOP_VIEW_DIR   = $(TILE)/cts_views
TOP_VIEW_FILES = $(TILE_CTS_VIEWS)
else
TOP_VIEW_DIR   = $(TILE)
TOP_VIEW_FILES = $(TILE_VIEWS)
endif
TOP_LATE = DESIGN=rast OUT=$(TOP) TILE_VIEWS=$(TOP_VIEW_DIR)
# The global routing's repairs, the routed repair and the finish always read
# the routed tile's views, which sign-off reads: a top balanced to the
# clock-tree views' latency misses hold on the final ones
TOP_FINAL = DESIGN=rast OUT=$(TOP) TILE_VIEWS=$(TILE)

.PHONY: top-synth top-floorplan top-pdn top-global top-place top-check
.PHONY: top-cts top-grt top-route top-eco top-final top-gds top
top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn:       $(TOP)/pdn.odb
top-global:    $(TOP)/global.odb
top-place:     $(TOP)/placed.odb
top-cts:       $(TOP)/cts.odb
top-grt:       $(TOP)/grt.odb
top-route:     $(TOP)/routed.odb
top-eco:       $(TOP)/eco.odb
top-final:     $(TOP)/final.odb
top-gds:       $(TOP)/final.gds
top:           top-gds top-views

$(TOP)/synth.stamp: $(TOP_RTL) design.json flow/synth.tcl flow/synth_clock_gate.sv \
                    flow/kit.tcl $(TOP_SET)/synth.tcl FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.stamp
	@if [ -f $@ ]; then cp -p $@ $@.last; fi
	$(TOP_RUN) RTL_FILES="$(TOP_RTL)" $(YOSYS) -l $(TOP)/synth.log -c flow/synth.tcl
	@$(keep_unchanged)
	python3 flow/cell_report.py $(TOP)/synth_stat.txt "rast after synthesis" > $(TOP)/synth_cells.txt

$(TOP)/outline.stamp: flow/outline.py flow/cell_report.py $(TOP_SET)/floorplan.tcl FORCE
	$(stamp)
$(TOP)/outline.tcl: $(TOP)/synth.v $(TILE)/outline.tcl $(TOP)/outline.stamp
	python3 flow/outline.py rast $(BUILD)

$(TOP)/floorplan.stamp: flow/floorplan.tcl flow/rast_macros.tcl flow/rast_pins.tcl flow/rast.pins \
                        $(LOAD) $(TOP_SET)/floorplan.tcl constraints/rast.func.sdc $(TILE_ESTIMATES) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP)/outline.tcl $(TOP)/floorplan.stamp
	$(TOP_RUN) $(OPENROAD) -log $(TOP)/floorplan.log flow/floorplan.tcl

$(TOP)/pdn.stamp: flow/pdn.tcl flow/rast_pdn.tcl $(LOAD) $(TOP_SET)/pdn.tcl FORCE
	$(stamp)
$(TOP)/pdn.odb: $(TOP)/floorplan.odb $(TOP)/pdn.stamp
	$(TOP_RUN) $(OPENROAD) -log $(TOP)/pdn.log flow/pdn.tcl

$(TOP)/global.stamp: flow/global_place.tcl $(LOAD) $(TOP_SET)/place.tcl FORCE
	$(stamp)
$(TOP)/global.odb: $(TOP)/pdn.odb $(TOP)/global.stamp
	$(TOP_RUN) $(OPENROAD) -log $(TOP)/global_place.log flow/global_place.tcl

$(TOP)/placed.stamp: flow/place.tcl flow/reports.tcl flow/cell_report.py $(LOAD) $(TOP_SET)/place.tcl FORCE
	$(stamp)
$(TOP)/placed.odb: $(TOP)/global.odb $(TOP)/placed.stamp
	$(TOP_RUN) $(OPENROAD) -log $(TOP)/place.log flow/place.tcl

$(eval $(call late_stages,rast,$(TOP),$(TOP_SET),$(TOP_LATE),$(TOP_VIEW_FILES),flow/rast_clock_hold.tcl flow/rast_clock_gate_clones.tcl flow/rast_clock_hang.tcl flow/rast_clock_leaves.tcl flow/rast_clock_skew.tcl flow/rast_clock_slack.tcl,$(TOP_FINAL),$(TILE_VIEWS),flow/route_clocks.tcl flow/route_signals.tcl flow/repair_hold.tcl,flow/rast_eco.tcl))
# The top's routed repair also reads the clock-slack procedures
$(TOP)/eco.stamp: flow/rast_clock_slack.tcl

# KLayout reads a relative LEF path from the DEF's folder, and an unread tile
# LEF only leaves a dummy macro with a warning, so the path is made absolute
$(TOP)/final.gds: $(TOP)/final.def $(TOP)/stream.stamp $(TILE)/final.gds
	$(KLAYOUT) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(abspath $(TILE)/rast_tile.lef)" \
	  -rd def_file=$(TOP)/final.def -rd gds_files="$(CELL_GDS) $(TILE)/final.gds" \
	  -rd top=rast -rd empty="fake.*" -rd out=$@ \
	  > $(TOP)/stream.log 2>&1 || (tail $(TOP)/stream.log; false)

# Hand-off views from the final database, one corner a session as for the
# tile: the LEF and the functional model at SS, the model at FF, and each
# mode's constraints written out at SS with their port budgets as numbers.
# The netlist, SPEF and GDS are the finish stage's and the stream's files.
HANDOFF       = $(TOP)/views
HANDOFF_VIEWS = $(HANDOFF)/rast.lef $(HANDOFF)/rast_ss.lib $(HANDOFF)/rast_ff.lib \
                $(HANDOFF)/rast.func.sdc $(HANDOFF)/rast.shift.sdc

.PHONY: top-views
top-views: $(HANDOFF_VIEWS)

$(TOP)/views.stamp: flow/rast_views.tcl flow/views.tcl $(LOAD) constraints/rast.func.sdc constraints/rast.shift.sdc \
                    /opt/signoff/sdc.tcl $(TILE_VIEWS) FORCE
	$(stamp)
$(HANDOFF_VIEWS) &: $(TOP)/final.odb $(TOP)/final.spef $(TOP)/views.stamp
	for session in SS/func FF/func SS/shift; do \
	  corner=$${session%/*}; mode=$${session#*/}; \
	  $(TOP_FINAL) SOURCE=final VIEW_DIR=$(HANDOFF) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	    $(OPENROAD) -log $(TOP)/views_$${corner}_$$mode.log flow/rast_views.tcl || exit 1; \
	done


# The bump feed points are committed and rebuilt only on request, since
# sign-off reads them from signoff/
.PHONY: top-bumps
top-bumps: $(TOP)/pdn.odb
	$(TOP_RUN) BUMPS=signoff/rast.bumps.toml $(OPENROAD) -log $(TOP)/bumps.log flow/bumps.tcl

# The pin order file is committed and rebuilt only on request
.PHONY: top-pins
top-pins: $(TOP)/synth.v
	python3 flow/make_pins.py $(TOP)/synth.v > flow/rast.pins

# ============================================================================
# Floorplan checks
# ============================================================================

CHECK = python3 scripts/check_floorplan.py

tile-check: $(TILE)/placed.odb
	$(CHECK) rast_tile $(TILE)/placed.odb

# No dependence on the database, because the own checks run this target
# too and must never start the flow
top-check:
	$(CHECK) rast $(OWN_FROM)/rast/placed.odb

# ============================================================================
# Sign-off
# ============================================================================

# Both levels to GDS, then the sign-off command at each level and the own
# checks. Every step runs, and the target fails if one of them failed.
.PHONY: signoff
signoff: tile top
	status=0; \
	signoff run signoff/rast_tile.toml -j $(THREADS) || status=1; \
	signoff run signoff/rast.toml -j $(THREADS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# Landing checks, the tile flow through global placement among them
.PHONY: ci
ci:
	bash scripts/ci.sh

# ============================================================================
# Housekeeping
# ============================================================================

.PHONY: clean-tile clean-top
clean-tile:
	rm -rf $(TILE)
clean-top:
	rm -rf $(TOP)

# ============================================================================
# Own sign-off-side checks
# ============================================================================

# Flat timing, scan shift and clock tree reports read the final views of both
# levels. With OWN_STAGE=placed or cts they read stand-ins written from that
# stage's database instead, with placement parasitics, and before the tree
# with ideal clocks. OWN_FROM names the build folder that holds the levels.
OWN         = $(BUILD)/own_checks
OWN_FROM   ?= $(BUILD)
OWN_STAGE  ?= final
FLAT_MARGIN ?= 0
SRAM_MODELS = rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_64x256.sv

ifeq ($(OWN_STAGE),final)
own_netlist = $(OWN_FROM)/$(1)/final.v
own_spef    = $(OWN_FROM)/$(1)/final.spef
own_views   =
clock_spef  = $(OWN_FROM)/$(1)/final.spef
else
own_netlist = $(OWN)/$(OWN_STAGE)/$(1).v
own_spef    = $(OWN)/$(OWN_STAGE)/$(1).spef
own_views   = $(call own_netlist,$(1)) $(call own_spef,$(1))
clock_spef  = none
endif
own_clocks  = $(if $(filter final cts,$(OWN_STAGE)),propagated,ideal)

# The stand-ins are written again on every run. A dependence on the database
# would let make rebuild the flow up to that stage.
$(OWN)/$(OWN_STAGE)/%.v $(OWN)/$(OWN_STAGE)/%.spef: scripts/stage_views.tcl FORCE
	@mkdir -p $(OWN)/$(OWN_STAGE)
	VIEWS_DB=$(OWN_FROM)/$*/$(OWN_STAGE).odb VIEWS_NETLIST=$(OWN)/$(OWN_STAGE)/$*.v VIEWS_SPEF=$(OWN)/$(OWN_STAGE)/$*.spef \
	  VIEWS_LIBERTY="$(if $(filter rast,$*),$(OWN_FROM)/rast_tile/rast_tile_ss.lib)" \
	  $(OPENROAD) -log $(OWN)/$(OWN_STAGE)/$*_views.log scripts/stage_views.tcl

.PHONY: own-checks flat-timing scan-shift scan-shift-tile scan-shift-top
.PHONY: clock-report clock-report-tile clock-report-top
.PHONY: four-state vt-share tile-row tile-utilization bumps
# Every check runs, and the target fails if one of them failed
OWN_CHECKS = four-state vt-share tile-utilization tile-row top-check bumps flat-timing scan-shift clock-report
own-checks:
	status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

four-state:
	python3 scripts/check_four_state.py

# The SLVT share of the placed cells of each level, from its final DEF
vt-share:
	status=0; for level in rast_tile rast; do \
	  python3 scripts/check_vt_share.py $(OWN_FROM)/$$level/final.def || status=1; \
	done; exit $$status

# The committed feed points that sign-off reads, against those generated
# again from the top's power grid
bumps:
	@mkdir -p $(OWN)
	DESIGN=rast OUT=$(OWN_FROM)/rast BUMPS=$(OWN)/rast.bumps.toml \
	  $(OPENROAD) -log $(OWN)/bumps.log flow/bumps.tcl > /dev/null
	python3 scripts/check_bumps.py signoff/rast.bumps.toml $(OWN)/rast.bumps.toml

tile-utilization:
	python3 scripts/check_tile_row.py utilization $(OWN_FROM)/rast_tile/floorplan.odb

tile-row:
	python3 scripts/check_tile_row.py row $(OWN_FROM)/rast/final.odb --lef $(OWN_FROM)/rast_tile/rast_tile.lef

flat-timing: $(call own_views,rast_tile) $(call own_views,rast)
	python3 scripts/flat_timing.py --top-netlist $(call own_netlist,rast) \
	  --tile-netlist $(call own_netlist,rast_tile) --top-spef $(call own_spef,rast) \
	  --tile-spef $(call own_spef,rast_tile) --clocks $(own_clocks) --margin $(FLAT_MARGIN) \
	  --threads $(THREADS) --build $(OWN)/flat_timing

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(call own_views,rast_tile)
	python3 scripts/scan_shift.py rast_tile $(call own_netlist,rast_tile) --build $(OWN)/scan_shift_tile

scan-shift-top: $(call own_views,rast_tile) $(call own_views,rast)
	python3 scripts/scan_shift.py rast $(call own_netlist,rast) $(call own_netlist,rast_tile) \
	  $(addprefix --model ,$(SRAM_MODELS)) --build $(OWN)/scan_shift_top

clock-report: clock-report-tile clock-report-top

clock-report-tile:
	@mkdir -p $(OWN)
	CLOCK_DESIGN=$(OWN_FROM)/rast_tile/$(OWN_STAGE).odb CLOCK_SPEF=$(call clock_spef,rast_tile) \
	  CLOCK_SDC=constraints/rast_tile.func.sdc CLOCK_CLOCKS=clk \
	  $(OPENROAD) -log $(OWN)/clock_tile.log scripts/clock_tree.tcl

clock-report-top:
	@mkdir -p $(OWN)
	CLOCK_DESIGN=$(OWN_FROM)/rast/$(OWN_STAGE).odb CLOCK_SPEF=$(call clock_spef,rast) \
	  CLOCK_SDC=constraints/rast.func.sdc CLOCK_CLOCKS="clk aclk" CLOCK_BLOCK=rast_tile \
	  CLOCK_BLOCK_LIBERTY=$(OWN_FROM)/rast_tile/rast_tile_ss.lib \
	  $(OPENROAD) -log $(OWN)/clock_top.log scripts/clock_tree.tcl
