# Implementation flow: synthesis to global route for the bank partition and the top

THREADS ?= 8
BANK_JSON ?= designs/gs_bank.json
TOP_JSON ?= designs/gs_engine.json
BANK_DIR ?= build/gs_bank
TOP_DIR ?= build/gs_engine
CORE_PERIOD_PS ?= 889
BANK_FUNC_SDC ?= constraints/gs_bank.func.sdc
TOP_FUNC_SDC ?= constraints/gs_engine.func.sdc
BANK_SHIFT_SDC ?= constraints/gs_bank.shift.sdc
TOP_SHIFT_SDC ?= constraints/gs_engine.shift.sdc

STAGE := python3 flow/stage.py run
OPENROAD := stdbuf -oL -eL openroad -no_init -no_splash -exit
FLOW_COMMON := flow/settings.tcl flow/common.tcl
BANK_SDC := $(sort $(wildcard constraints/gs_bank.*.sdc) $(BANK_FUNC_SDC)) /opt/signoff/sdc.tcl
TOP_SDC := $(sort $(wildcard constraints/gs_engine.*.sdc) $(TOP_FUNC_SDC)) /opt/signoff/sdc.tcl

BANK_ENV := FLOW_DIR=flow THREADS=$(THREADS) LEVEL=gs_bank OUT_DIR=$(BANK_DIR) \
	SDC_FILE=$(BANK_FUNC_SDC) SHIFT_SDC_FILE=$(BANK_SHIFT_SDC) PYTHON_EXE=$(PYTHON_EXE)
BANK_VIEWS := $(BANK_DIR)/views/gs_bank.lef $(BANK_DIR)/views/gs_bank_SS.lib
BANK_LIBS_ALL := $(BANK_DIR)/views/gs_bank_FF.lib $(BANK_DIR)/views/gs_bank_TT.lib
BANK_EARLY := $(BANK_DIR)/views_5_cts
BANK_EARLY_VIEWS := $(BANK_EARLY)/gs_bank.lef $(foreach corner,SS FF TT,$(BANK_EARLY)/gs_bank_$(corner).lib)
# The top's clock gates are cloned to leaf size like the partition's, and its
# registers hang on taps (flow/cts_top.tcl, run T6). The top's global route
# repairs again once its tree is balanced; T3 to T5 routed without repair,
# since their trees' skew (registers from 338 to 943 ps at SS in T5) left
# misses that repair could not reach.
TOP_GATE_LEAF_SIZE ?= 16
# The top's detailed route runs alone on the machine with 14 of its 15 cores
# (T9 peaked at 29.9 GB on 12 threads; its memory grows with the routed
# shapes more than with the threads), which shortens its first passes; every
# other stage keeps THREADS.
TOP_ROUTE_THREADS ?= 14
TOP_CLOSE_THREADS ?= 7
# The thread count is a parameter of every stage, and a stage's result depends
# on it: TOP_THREADS sets the top's alone, seven by default, so that the top's
# stages can run beside the partition's eight. The recorded top (T24, as T23) was
# built on seven; a top built on other counts is another layout.
TOP_THREADS ?= 7
TOP_GRT_REPAIR ?= 1
# The partition views from which the top is placed, given its tree and routed:
# the partition's clock-tree stage's (early, the default), from which the top
# can start while the partition is routed, or with TOP_BANK_VIEWS=final its
# final views. The recorded top (T24, as T23) was built on the early views; a top built
# on the final views is another layout. T12 balanced its tree to the early
# views, whose clock latency is not the final one, and flat timing then read
# -24.2 ps of hold at FF across the partition edges (ld_data port registers
# into u_bank2); T24 reads -1.2 ps there, T23 -0.4 ps.
TOP_BANK_VIEWS ?= early
ifeq ($(TOP_BANK_VIEWS),early)
TOP_PLAN_DIR := $(BANK_EARLY)
TOP_PLAN_VIEWS := $(BANK_EARLY_VIEWS)
TOP_PLAN_TARGET := bank-early-views
else
TOP_PLAN_DIR := $(BANK_DIR)/views
TOP_PLAN_VIEWS := $(BANK_VIEWS) $(BANK_LIBS_ALL)
TOP_PLAN_TARGET := bank-abstract
endif
TOP_PLAN_ENV := FLOW_DIR=flow THREADS=$(TOP_THREADS) LEVEL=gs_engine OUT_DIR=$(TOP_DIR) \
	SDC_FILE=$(TOP_FUNC_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) PYTHON_EXE=$(PYTHON_EXE) BLOCK_CELLS=gs_bank \
	BLOCK_LEFS=$(TOP_PLAN_DIR)/gs_bank.lef BLOCK_LIBS=$(TOP_PLAN_DIR)/gs_bank_SS.lib GATE_LEAF_SIZE=$(TOP_GATE_LEAF_SIZE)
TOP_ENV := FLOW_DIR=flow THREADS=$(TOP_THREADS) LEVEL=gs_engine OUT_DIR=$(TOP_DIR) \
	SDC_FILE=$(TOP_FUNC_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) PYTHON_EXE=$(PYTHON_EXE) BLOCK_CELLS=gs_bank \
	BLOCK_LEFS=$(BANK_DIR)/views/gs_bank.lef BLOCK_LIBS=$(BANK_DIR)/views/gs_bank_SS.lib \
	BLOCK_GDS=$(BANK_DIR)/final.gds GATE_LEAF_SIZE=$(TOP_GATE_LEAF_SIZE)

PYTHON_EXE ?= /opt/eda/bin/python3
BANK_FINAL := $(foreach file,odb v def gds spef sdc,$(BANK_DIR)/final.$(file))
TOP_FINAL := $(foreach file,odb v def gds spef sdc,$(TOP_DIR)/final.$(file))
TOP_VIEWS := $(TOP_DIR)/views/gs_engine.lef $(foreach corner,SS FF TT,$(TOP_DIR)/views/gs_engine_$(corner).lib)
HANDOFF_DIR ?= build/handoff

# stage_inputs = --input for each file
stage_inputs = $(foreach file,$(1),--input $(file))

.PHONY: bank-synth bank-floorplan bank-pdn bank-global bank-place bank-cts bank-grt bank-route bank-eco bank-close bank-fix bank-fix2 bank-vt top-eco top-close bank-final bank-abstract bank-early-views \
	top-synth top-floorplan top-pdn top-global top-place top-cts top-grt top-route top-final top-abstract top-bumps handoff \
	flow-ci bank-check top-check

# Feature bank partition
bank-synth:
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/1_synth.hash --log $(BANK_DIR)/logs/1_synth.log \
	  $(call stage_inputs,flow/synth.tcl flow/settings.tcl flow/cell_count.py flow/stage.py) \
	  --design $(BANK_JSON) --param PERIOD_PS=$(CORE_PERIOD_PS) --output $(BANK_DIR)/1_synth.v \
	  -- env $(BANK_ENV) DESIGN_JSON=$(BANK_JSON) PERIOD_PS=$(CORE_PERIOD_PS) TMPDIR=/tmp \
	  yosys -c flow/synth.tcl

bank-floorplan: bank-synth
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/2_floorplan.hash --log $(BANK_DIR)/logs/2_floorplan.log \
	  $(call stage_inputs,flow/floorplan_bank.tcl flow/pins_bank.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/1_synth.v) \
	  --param THREADS=$(THREADS) --output $(BANK_DIR)/2_floorplan.odb \
	  -- env $(BANK_ENV) $(OPENROAD) flow/floorplan_bank.tcl

bank-pdn: bank-scan-replace
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/3_pdn.hash --log $(BANK_DIR)/logs/3_pdn.log \
	  $(call stage_inputs,flow/pdn_bank.tcl $(FLOW_COMMON) $(BANK_DIR)/2_1_scan.odb) \
	  --param THREADS=$(THREADS) --output $(BANK_DIR)/3_pdn.odb \
	  -- env $(BANK_ENV) $(OPENROAD) flow/pdn_bank.tcl

bank-global: bank-pdn
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/4_global.hash --log $(BANK_DIR)/logs/4_global.log \
	  $(call stage_inputs,flow/place.tcl flow/pins_bank.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/3_pdn.odb) \
	  --param THREADS=$(THREADS) --output $(BANK_DIR)/4_global.odb \
	  -- env $(BANK_ENV) PLACE_STEP=global $(OPENROAD) flow/place.tcl

bank-place: bank-scan-stitch
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/4_place.hash --log $(BANK_DIR)/logs/4_place.log \
	  $(call stage_inputs,flow/place.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/4_1_scan.odb) \
	  --param THREADS=$(THREADS) --output $(BANK_DIR)/4_place.odb \
	  -- env $(BANK_ENV) PLACE_STEP=legal $(OPENROAD) flow/place.tcl

bank-cts: bank-place
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/5_cts.hash --log $(BANK_DIR)/logs/5_cts.log \
	  $(call stage_inputs,flow/cts.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/4_place.odb) \
	  --param THREADS=$(THREADS) --output $(BANK_DIR)/5_cts.odb \
	  -- env $(BANK_ENV) $(OPENROAD) flow/cts.tcl

bank-grt: bank-cts
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/6_grt.hash --log $(BANK_DIR)/logs/6_grt.log \
	  $(call stage_inputs,flow/grt.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/5_cts.odb) \
	  --param THREADS=$(THREADS) --output $(BANK_DIR)/6_grt.odb \
	  -- env $(BANK_ENV) $(OPENROAD) flow/grt.tcl

bank-route: bank-grt
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/7_route.hash --log $(BANK_DIR)/logs/7_route.log \
	  $(call stage_inputs,flow/route.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/6_grt.odb) \
	  --param THREADS=$(THREADS) --output $(BANK_DIR)/7_route.odb \
	  -- env $(BANK_ENV) $(OPENROAD) flow/route.tcl

# Timing ECO on the routed database: repair on the extracted parasitics,
# and route again only the nets that changed
bank-eco: bank-route
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/8_eco.hash --log $(BANK_DIR)/logs/8_eco.log \
	  $(call stage_inputs,flow/eco.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/7_route.odb) \
	  --param THREADS=$(THREADS) --output $(BANK_DIR)/8_eco.odb \
	  -- env $(BANK_ENV) $(OPENROAD) flow/eco.tcl

# Closing rounds on the routed database: the last port, clock edge and slack
# misses, fixed by targeted edits (8_close), then one more repair on the
# routed clock (8_fix).
bank-close: bank-eco
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/8_close.hash --log $(BANK_DIR)/logs/8_close.log \
	  $(call stage_inputs,flow/eco_close.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/8_eco.odb) \
	  --param THREADS=$(THREADS) --output $(BANK_DIR)/8_close.odb \
	  -- env $(BANK_ENV) $(OPENROAD) flow/eco_close.tcl

# The second round's setup repair sizes and swaps only (see eco_close.tcl, P8)
BANK_FIX_SEQUENCE ?= vt_swap,sizeup,swap
bank-fix: bank-close
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/8_fix.hash --log $(BANK_DIR)/logs/8_fix.log \
	  $(call stage_inputs,flow/eco_close.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/8_close.odb) \
	  --param THREADS=$(THREADS) --param CLOSE_SEQUENCE=$(BANK_FIX_SEQUENCE) --output $(BANK_DIR)/8_fix.odb \
	  -- env $(BANK_ENV) CLOSE_SOURCE=8_close CLOSE_STAGE=8_fix CLOSE_CLOCK_EDITS=0 CLOSE_SEQUENCE=$(BANK_FIX_SEQUENCE) $(OPENROAD) flow/eco_close.tcl

# A third round, on the second's routed database, repairs setup with 12 ps of
# margin against the new wires of its own route
BANK_FIX2_MARGIN ?= 12
bank-fix2: bank-fix
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/8_fix2.hash --log $(BANK_DIR)/logs/8_fix2.log \
	  $(call stage_inputs,flow/eco_close.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/8_fix.odb) \
	  --param THREADS=$(THREADS) --param CLOSE_SEQUENCE=$(BANK_FIX_SEQUENCE) --param CLOSE_SETUP_MARGIN=$(BANK_FIX2_MARGIN) \
	  --output $(BANK_DIR)/8_fix2.odb \
	  -- env $(BANK_ENV) CLOSE_SOURCE=8_fix CLOSE_STAGE=8_fix2 CLOSE_CLOCK_EDITS=0 CLOSE_SEQUENCE=$(BANK_FIX_SEQUENCE) \
	  CLOSE_SETUP_MARGIN=$(BANK_FIX2_MARGIN) $(OPENROAD) flow/eco_close.tcl

# Threshold swaps alone on the second round's routed wires, which keep every
# wire (8_vt): one session finds them, a second applies them to the routed
# database before any extraction
BANK_VT_MARGIN ?= 5
bank-vt: bank-fix
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/8_vt.hash --log $(BANK_DIR)/logs/8_vt.log \
	  $(call stage_inputs,flow/eco_close.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/8_fix.odb) \
	  --param THREADS=$(THREADS) --param CLOSE_SETUP_MARGIN=$(BANK_VT_MARGIN) --output $(BANK_DIR)/8_vt.odb \
	  -- sh -c 'env $(BANK_ENV) CLOSE_SOURCE=8_fix CLOSE_STAGE=8_vt CLOSE_CLOCK_EDITS=0 CLOSE_VT_ONLY=1 \
	  CLOSE_SETUP_MARGIN=$(BANK_VT_MARGIN) $(OPENROAD) flow/eco_close.tcl && \
	  env $(BANK_ENV) CLOSE_SOURCE=8_fix CLOSE_STAGE=8_vt CLOSE_CLOCK_EDITS=0 \
	  CLOSE_VT_APPLY=$(BANK_DIR)/8_vt_swaps.txt $(OPENROAD) flow/eco_close.tcl'

# The partition's closing rounds end in the threshold swaps (P8's whole
# sign-off run on 8_vt passes)
BANK_ROUTED_STAGE ?= 8_vt
BANK_ROUTED_TARGET := $(if $(filter 8_vt,$(BANK_ROUTED_STAGE)),bank-vt,$(if $(filter 8_fix2,$(BANK_ROUTED_STAGE)),bank-fix2,$(if $(filter 8_fix,$(BANK_ROUTED_STAGE)),bank-fix,$(if $(filter 8_close,$(BANK_ROUTED_STAGE)),bank-close,bank-eco))))
bank-final: $(BANK_ROUTED_TARGET)
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/final.hash --log $(BANK_DIR)/logs/9_final.log \
	  $(call stage_inputs,flow/final.tcl scripts/def2gds.py $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/$(BANK_ROUTED_STAGE).odb) \
	  --param THREADS=$(THREADS) --param ROUTED_STAGE=$(BANK_ROUTED_STAGE) $(foreach file,$(BANK_FINAL),--output $(file)) \
	  -- env $(BANK_ENV) ROUTED_STAGE=$(BANK_ROUTED_STAGE) $(OPENROAD) flow/final.tcl

bank-abstract: bank-final
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/views.hash --log $(BANK_DIR)/logs/views.log \
	  $(call stage_inputs,flow/abstract.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/final.odb $(BANK_DIR)/final.spef) \
	  --param THREADS=$(THREADS) $(foreach view,$(BANK_VIEWS) $(BANK_DIR)/views/gs_bank_FF.lib $(BANK_DIR)/views/gs_bank_TT.lib,--output $(view)) \
	  -- sh -c '$(foreach corner,SS FF TT,env $(BANK_ENV) CORNER=$(corner) $(OPENROAD) flow/abstract.tcl &&) true'

# Views from the bank's clock tree stage, from which the top can be placed,
# given its tree and routed while the bank is routed (TOP_BANK_VIEWS=early).
# The top's final stage always reads the bank's final views and layout, and the
# top's sign-off its final views.
bank-early-views: bank-cts
	@$(STAGE) --name $@ --stamp $(BANK_EARLY)/views.hash --log $(BANK_DIR)/logs/views_5_cts.log \
	  $(call stage_inputs,flow/abstract.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/5_cts.odb) \
	  --param THREADS=$(THREADS) $(foreach view,$(BANK_EARLY_VIEWS),--output $(view)) \
	  -- sh -c '$(foreach corner,SS FF TT,env $(BANK_ENV) VIEW_SOURCE=5_cts CORNER=$(corner) $(OPENROAD) flow/abstract.tcl &&) true'

# Top, with the bank as a hardened block
top-synth:
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/1_synth.hash --log $(TOP_DIR)/logs/1_synth.log \
	  $(call stage_inputs,flow/synth.tcl flow/settings.tcl flow/cell_count.py flow/stage.py) \
	  --design $(TOP_JSON) --param PERIOD_PS=$(CORE_PERIOD_PS) --output $(TOP_DIR)/1_synth.v \
	  -- env $(TOP_ENV) BLOCK_LIBS= DESIGN_JSON=$(TOP_JSON) PERIOD_PS=$(CORE_PERIOD_PS) TMPDIR=/tmp \
	  yosys -c flow/synth.tcl

top-floorplan: top-synth $(TOP_PLAN_TARGET)
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/2_floorplan.hash --log $(TOP_DIR)/logs/2_floorplan.log \
	  $(call stage_inputs,flow/floorplan_top.tcl flow/pins_top.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_PLAN_VIEWS) $(TOP_DIR)/1_synth.v) \
	  --param THREADS=$(TOP_THREADS) --output $(TOP_DIR)/2_floorplan.odb \
	  -- env $(TOP_PLAN_ENV) $(OPENROAD) flow/floorplan_top.tcl

top-pdn: top-scan-replace
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/3_pdn.hash --log $(TOP_DIR)/logs/3_pdn.log \
	  $(call stage_inputs,flow/pdn_top.tcl $(FLOW_COMMON) $(TOP_PLAN_VIEWS) $(TOP_DIR)/2_1_scan.odb) \
	  --param THREADS=$(TOP_THREADS) --output $(TOP_DIR)/3_pdn.odb \
	  -- env $(TOP_PLAN_ENV) $(OPENROAD) flow/pdn_top.tcl

top-global: top-pdn
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/4_global.hash --log $(TOP_DIR)/logs/4_global.log \
	  $(call stage_inputs,flow/place.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_PLAN_VIEWS) $(TOP_DIR)/3_pdn.odb) \
	  --param THREADS=$(TOP_THREADS) --output $(TOP_DIR)/4_global.odb \
	  -- env $(TOP_PLAN_ENV) PLACE_STEP=global $(OPENROAD) flow/place.tcl

top-place: top-scan-stitch
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/4_place.hash --log $(TOP_DIR)/logs/4_place.log \
	  $(call stage_inputs,flow/place.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_PLAN_VIEWS) $(TOP_DIR)/4_1_scan.odb) \
	  --param THREADS=$(TOP_THREADS) --output $(TOP_DIR)/4_place.odb \
	  -- env $(TOP_PLAN_ENV) PLACE_STEP=legal $(OPENROAD) flow/place.tcl

top-cts: top-place
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/5_cts.hash --log $(TOP_DIR)/logs/5_cts.log \
	  $(call stage_inputs,flow/cts_top.tcl flow/pins_top.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_PLAN_VIEWS) $(TOP_DIR)/4_place.odb) \
	  --param THREADS=$(TOP_THREADS) --param GATE_LEAF_SIZE=$(TOP_GATE_LEAF_SIZE) --output $(TOP_DIR)/5_cts.odb \
	  -- env $(TOP_PLAN_ENV) $(OPENROAD) flow/cts_top.tcl

top-grt: top-cts
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/6_grt.hash --log $(TOP_DIR)/logs/6_grt.log \
	  $(call stage_inputs,flow/grt.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_PLAN_VIEWS) $(TOP_DIR)/5_cts.odb) \
	  --param THREADS=$(TOP_THREADS) --param GRT_REPAIR=$(TOP_GRT_REPAIR) --output $(TOP_DIR)/6_grt.odb \
	  -- env $(TOP_PLAN_ENV) GRT_REPAIR=$(TOP_GRT_REPAIR) $(OPENROAD) flow/grt.tcl

top-route: top-grt
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/7_route.hash --log $(TOP_DIR)/logs/7_route.log \
	  $(call stage_inputs,flow/route_top.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_PLAN_VIEWS) $(TOP_DIR)/6_grt.odb) \
	  --param THREADS=$(TOP_ROUTE_THREADS) --output $(TOP_DIR)/7_route.odb \
	  -- env $(TOP_PLAN_ENV) THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD) flow/route_top.tcl

top-eco: top-route
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/8_eco.hash --log $(TOP_DIR)/logs/8_eco.log \
	  $(call stage_inputs,flow/eco.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_PLAN_VIEWS) $(TOP_DIR)/7_route.odb) \
	  --param THREADS=$(TOP_THREADS) --output $(TOP_DIR)/8_eco.odb \
	  -- env $(TOP_PLAN_ENV) $(OPENROAD) flow/eco.tcl

# Closing round on the top's detailed route, as the partition's first: slow
# pins, port-register leaves and clock edges, setup and hold on the extracted
# wires, and the route made again. TOP_ROUTED_STAGE=8_close takes it. Like the
# final stage, it reads the partition's final views whichever views the top
# was placed and routed with, so that it repairs against the views that
# sign-off reads (a top routed on the clock-stage views sees the partition's
# registers about 16 ps later at SS than the final views put them, run T18).
# The round runs on TOP_CLOSE_THREADS, seven by default, so that it can run
# beside a sign-off run of eight jobs on the detailed route's final layout.
# The top's tree stage holds its clock cells as well as its clock nets, which
# the round's clock edits must move: a first session clears that hold
# (flow/close_top_free.tcl) and writes 7_route_free, which the round reads.
top-close: top-route bank-abstract
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/8_close.hash --log $(TOP_DIR)/logs/8_close.log \
	  $(call stage_inputs,flow/close_top_free.tcl flow/eco_close.tcl $(FLOW_COMMON) $(TOP_SDC) $(BANK_VIEWS) $(BANK_LIBS_ALL) $(TOP_DIR)/7_route.odb) \
	  --param THREADS=$(TOP_CLOSE_THREADS) --output $(TOP_DIR)/8_close.odb \
	  -- sh -c 'env $(TOP_ENV) CLOSE_SOURCE=7_route CLOSE_FREED=7_route_free $(OPENROAD) flow/close_top_free.tcl && \
	    env $(TOP_ENV) THREADS=$(TOP_CLOSE_THREADS) CLOSE_SOURCE=7_route_free CLOSE_ROUTE_PASSES=12 $(OPENROAD) flow/eco_close.tcl'

# The top's final stage reads its detailed route: an ECO round there routes
# the whole top again (about 80 minutes), so its last repair is at global
# route; top-eco stands for a round when one is needed.
TOP_ROUTED_STAGE ?= 7_route
TOP_ROUTED_TARGET := $(if $(filter 8_close,$(TOP_ROUTED_STAGE)),top-close,top-route)
top-final: $(TOP_ROUTED_TARGET) bank-abstract
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/final.hash --log $(TOP_DIR)/logs/9_final.log \
	  $(call stage_inputs,flow/final.tcl scripts/def2gds.py $(FLOW_COMMON) $(TOP_SDC) $(BANK_VIEWS) $(BANK_LIBS_ALL) $(BANK_DIR)/final.gds $(TOP_DIR)/$(TOP_ROUTED_STAGE).odb) \
	  --param THREADS=$(TOP_THREADS) --param ROUTED_STAGE=$(TOP_ROUTED_STAGE) $(foreach file,$(TOP_FINAL),--output $(file)) \
	  -- env $(TOP_ENV) ROUTED_STAGE=$(TOP_ROUTED_STAGE) $(OPENROAD) flow/final.tcl

top-abstract: top-final
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/views.hash --log $(TOP_DIR)/logs/views.log \
	  $(call stage_inputs,flow/abstract.tcl $(FLOW_COMMON) $(TOP_SDC) $(BANK_VIEWS) $(BANK_LIBS_ALL) $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef) \
	  --param THREADS=$(TOP_THREADS) $(foreach view,$(TOP_VIEWS),--output $(view)) \
	  -- sh -c '$(foreach corner,SS FF TT,env $(TOP_ENV) BLOCK_LIBS=$(BANK_DIR)/views/gs_bank_$(corner).lib CORNER=$(corner) $(OPENROAD) flow/abstract.tcl &&) true'

# Bump feed points of the top's IR-drop check, from the top's grid
top-bumps: top-pdn
	env FLOW_HOME=$(FLOW_HOME) ODB=$(TOP_DIR)/3_pdn.odb OUT=signoff/gs_engine.bumps.toml $(OPENROAD) scripts/bump_sources.tcl

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF and SDC
handoff: bank-abstract top-abstract
	@for level in gs_bank gs_engine; do \
	  dir=build/$$level; out=$(HANDOFF_DIR)/$$level; mkdir -p $$out; \
	  cp $$dir/final.gds $$out/$$level.gds; cp $$dir/final.v $$out/$$level.v; \
	  cp $$dir/final.spef $$out/$$level.spef; cp $$dir/final.sdc $$out/$$level.sdc; \
	  cp $$dir/views/$$level.lef $$dir/views/$${level}_SS.lib $$dir/views/$${level}_FF.lib $$dir/views/$${level}_TT.lib $$out/; \
	  echo "handoff: $$out"; ls $$out; \
	done

# Floorplan and settings checks on the placed designs
bank-check: bank-place
	@env LEVEL=gs_bank OUT_DIR=$(BANK_DIR) $(OPENROAD) scripts/check_floorplan.tcl

top-check: top-place
	@env LEVEL=gs_engine OUT_DIR=$(TOP_DIR) BLOCK_LEFS=$(BANK_DIR)/views/gs_bank.lef $(OPENROAD) scripts/check_floorplan.tcl

# Continuous integration: the bank through placement, and its floorplan check
flow-ci: bank-place bank-check

# Scan replacement and stitching, placed between the stages above
include flow/scan.mk
