# Implementation flow: synthesis to global route for the bank partition and the top

THREADS ?= 4
BANK_JSON ?= designs/gs_bank.json
TOP_JSON ?= designs/gs_engine.json
BANK_DIR ?= build/gs_bank
TOP_DIR ?= build/gs_engine
CORE_PERIOD_PS ?= 889
BANK_FUNC_SDC ?= constraints/gs_bank.func.sdc
TOP_FUNC_SDC ?= constraints/gs_engine.func.sdc

STAGE := python3 flow/stage.py run
OPENROAD := stdbuf -oL -eL openroad -no_init -no_splash -exit
FLOW_COMMON := flow/settings.tcl flow/common.tcl
BANK_SDC := $(sort $(wildcard constraints/gs_bank.*.sdc) $(BANK_FUNC_SDC)) /opt/signoff/sdc.tcl
TOP_SDC := $(sort $(wildcard constraints/gs_engine.*.sdc) $(TOP_FUNC_SDC)) /opt/signoff/sdc.tcl

BANK_ENV := FLOW_DIR=flow THREADS=$(THREADS) LEVEL=gs_bank OUT_DIR=$(BANK_DIR) \
	SDC_FILE=$(BANK_FUNC_SDC)
BANK_VIEWS := $(BANK_DIR)/views/gs_bank.lef $(BANK_DIR)/views/gs_bank_SS.lib
TOP_ENV := FLOW_DIR=flow THREADS=$(THREADS) LEVEL=gs_engine OUT_DIR=$(TOP_DIR) \
	SDC_FILE=$(TOP_FUNC_SDC) BLOCK_CELLS=gs_bank \
	BLOCK_LEFS=$(BANK_DIR)/views/gs_bank.lef BLOCK_LIBS=$(BANK_DIR)/views/gs_bank_SS.lib

# stage_inputs = --input for each file
stage_inputs = $(foreach file,$(1),--input $(file))

.PHONY: bank-synth bank-floorplan bank-pdn bank-global bank-place bank-grt bank-abstract \
	top-synth top-floorplan top-pdn top-global top-place top-grt flow-ci bank-check top-check

# Feature bank partition
bank-synth:
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/1_synth.hash --log $(BANK_DIR)/logs/1_synth.log \
	  $(call stage_inputs,flow/synth.tcl flow/settings.tcl flow/cell_count.py flow/stage.py) \
	  --design $(BANK_JSON) --param PERIOD_PS=$(CORE_PERIOD_PS) --output $(BANK_DIR)/1_synth.v \
	  -- env $(BANK_ENV) DESIGN_JSON=$(BANK_JSON) PERIOD_PS=$(CORE_PERIOD_PS) TMPDIR=/tmp \
	  yosys -c flow/synth.tcl

bank-floorplan: bank-synth
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/2_floorplan.hash --log $(BANK_DIR)/logs/2_floorplan.log \
	  $(call stage_inputs,flow/floorplan_bank.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/1_synth.v) \
	  --param THREADS=$(THREADS) --output $(BANK_DIR)/2_floorplan.odb \
	  -- env $(BANK_ENV) $(OPENROAD) flow/floorplan_bank.tcl

bank-pdn: bank-scan-replace
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/3_pdn.hash --log $(BANK_DIR)/logs/3_pdn.log \
	  $(call stage_inputs,flow/pdn_bank.tcl $(FLOW_COMMON) $(BANK_DIR)/2_1_scan.odb) \
	  --param THREADS=$(THREADS) --output $(BANK_DIR)/3_pdn.odb \
	  -- env $(BANK_ENV) $(OPENROAD) flow/pdn_bank.tcl

bank-global: bank-pdn
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/4_global.hash --log $(BANK_DIR)/logs/4_global.log \
	  $(call stage_inputs,flow/place.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/3_pdn.odb) \
	  --param THREADS=$(THREADS) --output $(BANK_DIR)/4_global.odb \
	  -- env $(BANK_ENV) PLACE_STEP=global $(OPENROAD) flow/place.tcl

bank-place: bank-scan-stitch
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/4_place.hash --log $(BANK_DIR)/logs/4_place.log \
	  $(call stage_inputs,flow/place.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/4_1_scan.odb) \
	  --param THREADS=$(THREADS) --output $(BANK_DIR)/4_place.odb \
	  -- env $(BANK_ENV) PLACE_STEP=legal $(OPENROAD) flow/place.tcl

bank-grt: bank-place
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/5_grt.hash --log $(BANK_DIR)/logs/5_grt.log \
	  $(call stage_inputs,flow/grt.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/4_place.odb) \
	  --param THREADS=$(THREADS) --output $(BANK_DIR)/5_grt.odb \
	  -- env $(BANK_ENV) $(OPENROAD) flow/grt.tcl

bank-abstract: bank-place
	@$(STAGE) --name $@ --stamp $(BANK_DIR)/views.hash --log $(BANK_DIR)/logs/views.log \
	  $(call stage_inputs,flow/abstract.tcl $(FLOW_COMMON) $(BANK_SDC) $(BANK_DIR)/4_place.odb) \
	  --param THREADS=$(THREADS) $(foreach view,$(BANK_VIEWS) $(BANK_DIR)/views/gs_bank_FF.lib $(BANK_DIR)/views/gs_bank_TT.lib,--output $(view)) \
	  -- sh -c '$(foreach corner,SS FF TT,env $(BANK_ENV) CORNER=$(corner) $(OPENROAD) flow/abstract.tcl &&) true'

# Top, with the bank as a hardened block
top-synth: bank-abstract
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/1_synth.hash --log $(TOP_DIR)/logs/1_synth.log \
	  $(call stage_inputs,flow/synth.tcl flow/settings.tcl flow/cell_count.py flow/stage.py $(BANK_VIEWS)) \
	  --design $(TOP_JSON) --param PERIOD_PS=$(CORE_PERIOD_PS) --output $(TOP_DIR)/1_synth.v \
	  -- env $(TOP_ENV) DESIGN_JSON=$(TOP_JSON) PERIOD_PS=$(CORE_PERIOD_PS) TMPDIR=/tmp \
	  yosys -c flow/synth.tcl

top-floorplan: top-synth
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/2_floorplan.hash --log $(TOP_DIR)/logs/2_floorplan.log \
	  $(call stage_inputs,flow/floorplan_top.tcl $(FLOW_COMMON) $(TOP_SDC) $(BANK_VIEWS) $(TOP_DIR)/1_synth.v) \
	  --param THREADS=$(THREADS) --output $(TOP_DIR)/2_floorplan.odb \
	  -- env $(TOP_ENV) $(OPENROAD) flow/floorplan_top.tcl

top-pdn: top-scan-replace
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/3_pdn.hash --log $(TOP_DIR)/logs/3_pdn.log \
	  $(call stage_inputs,flow/pdn_top.tcl $(FLOW_COMMON) $(BANK_VIEWS) $(TOP_DIR)/2_1_scan.odb) \
	  --param THREADS=$(THREADS) --output $(TOP_DIR)/3_pdn.odb \
	  -- env $(TOP_ENV) $(OPENROAD) flow/pdn_top.tcl

top-global: top-pdn
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/4_global.hash --log $(TOP_DIR)/logs/4_global.log \
	  $(call stage_inputs,flow/place.tcl $(FLOW_COMMON) $(TOP_SDC) $(BANK_VIEWS) $(TOP_DIR)/3_pdn.odb) \
	  --param THREADS=$(THREADS) --output $(TOP_DIR)/4_global.odb \
	  -- env $(TOP_ENV) PLACE_STEP=global $(OPENROAD) flow/place.tcl

top-place: top-scan-stitch
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/4_place.hash --log $(TOP_DIR)/logs/4_place.log \
	  $(call stage_inputs,flow/place.tcl $(FLOW_COMMON) $(TOP_SDC) $(BANK_VIEWS) $(TOP_DIR)/4_1_scan.odb) \
	  --param THREADS=$(THREADS) --output $(TOP_DIR)/4_place.odb \
	  -- env $(TOP_ENV) PLACE_STEP=legal $(OPENROAD) flow/place.tcl

top-grt: top-place
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/5_grt.hash --log $(TOP_DIR)/logs/5_grt.log \
	  $(call stage_inputs,flow/grt.tcl $(FLOW_COMMON) $(TOP_SDC) $(BANK_VIEWS) $(TOP_DIR)/4_place.odb) \
	  --param THREADS=$(THREADS) --output $(TOP_DIR)/5_grt.odb \
	  -- env $(TOP_ENV) $(OPENROAD) flow/grt.tcl

# Floorplan and settings checks on the placed designs
bank-check: bank-place
	@env LEVEL=gs_bank OUT_DIR=$(BANK_DIR) $(OPENROAD) scripts/check_floorplan.tcl

top-check: top-place
	@env LEVEL=gs_engine OUT_DIR=$(TOP_DIR) BLOCK_LEFS=$(BANK_DIR)/views/gs_bank.lef $(OPENROAD) scripts/check_floorplan.tcl

# Continuous integration: the bank through placement, and its floorplan check
flow-ci: bank-place bank-check

# Scan replacement and stitching, placed between the stages above
include flow/scan.mk
