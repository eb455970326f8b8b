# Gangway-ASU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
export NUM_THREADS FLOW_HOME PLATFORM_DIR
export TMPDIR := /tmp
export BUILD_DIR := $(BUILD)
export KIT_DIR := $(BUILD)/kit
export CELLS_DIR := $(BUILD)/cells
export FLOW_DIR := flow

include flow/make/hash.mk

FORCE:
.PHONY: FORCE help synth slice top model test signoff early views clean

help:
	@echo "targets: synth slice top model test signoff early views clean"
	@echo "stages:  slice-STAGE top-STAGE, STAGE in $(STAGES)"

# Kit: Liberty copies for every flavour and corner
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLAVOURS := R L SL
CORNERS := SS FF TT
kit_names := $(foreach flavour,$(FLAVOURS),$(foreach corner,$(CORNERS), \
  $(foreach group,AO OA SIMPLE,asap7sc7p5t_$(group)_$(flavour)VT_$(corner)_nldm_211120) \
  asap7sc7p5t_INVBUF_$(flavour)VT_$(corner)_nldm_220122 \
  asap7sc7p5t_SEQ_$(flavour)VT_$(corner)_nldm_220123))
KIT_SOURCES := $(foreach name,$(kit_names),$(firstword $(wildcard $(LIB_DIR)/$(name).lib.gz $(LIB_DIR)/$(name).lib) $(LIB_DIR)/$(name).lib.gz))
KIT_LIBS := $(addprefix $(KIT_DIR)/,$(addsuffix .lib,$(kit_names)))

$(KIT_DIR)/kit.sha: FORCE
	$(call update_hash,$@,$(KIT_SOURCES),)

$(KIT_DIR)/kit.done: $(KIT_DIR)/kit.sha
	@echo "kit: unpacking $(words $(KIT_SOURCES)) Liberty files into $(KIT_DIR)"
	@for source in $(KIT_SOURCES); do \
	  name=$$(basename $$source .gz); \
	  gzip -cdf $$source > $(KIT_DIR)/$$name.tmp; \
	  mv -f $(KIT_DIR)/$$name.tmp $(KIT_DIR)/$$name; \
	done
	@touch $@

# Approved cell list
CELL_LIST_OUTPUTS := $(addprefix $(CELLS_DIR)/,dont_use.tcl dont_use.txt approved.txt removed.txt)

$(CELLS_DIR)/cells.sha: $(KIT_DIR)/kit.done FORCE
	$(call update_hash,$@,flow/scripts/cell_list.tcl $(KIT_DIR)/kit.sha,)

$(CELL_LIST_OUTPUTS) &: $(CELLS_DIR)/cells.sha
	@echo "cells: deriving the approved list from $(words $(KIT_LIBS)) Liberty files"
	@tclsh flow/scripts/cell_list.tcl $(CELLS_DIR) $(KIT_LIBS) | grep -v ': read '

# Levels
LEVELS := asu_slice asu_top
SHORT_asu_slice := slice
SHORT_asu_top := top
CLOCK_PERIOD := 1111
RTL_FILES := $(sort $(wildcard rtl/*.sv))
# The partition's synthesis reads only its own sources, so a change at the top leaves the partition built
RTL_FILES_asu_slice := $(filter-out rtl/asu_top%.sv rtl/asu_rf_128x64.sv,$(RTL_FILES))
RTL_FILES_asu_top := $(RTL_FILES)
BLACKBOXES_asu_slice :=
BLACKBOXES_asu_top := asu_slice
STAGES := synth floorplan scan pdn place cts route eco finish
# The stage that the finishing stage reads: the partition's ECO, or the top's closing step
FINAL_SOURCE_asu_slice := 6_eco
FINAL_SOURCE_asu_top := 6_close

# Partition views that the top reads in place of the partition
SLICE_VIEWS := $(BUILD)/asu_slice/views/asu_slice.lef \
  $(foreach corner,slow fast typical,$(BUILD)/asu_slice/views/asu_slice_$(corner).lib)
SLICE_CLOCKS := $(foreach corner,slow fast,$(BUILD)/asu_slice/views/asu_slice_$(corner)_clock.txt)
LEVEL_INPUTS_asu_slice :=
LEVEL_INPUTS_asu_top := $(SLICE_VIEWS)

# The top's GDS takes the partition's own
FINAL_INPUTS_asu_slice :=
FINAL_INPUTS_asu_top := $(BUILD)/asu_slice/6_final.odb

# The top's placement and clock tree lead each partition by the partition's own insertion delay
CTS_INPUTS_asu_slice :=
CTS_INPUTS_asu_top := $(SLICE_CLOCKS)

COMMON_INPUTS := flow/scripts/common.tcl
# Each level's plan and grid scripts, so that one level's change leaves the other built
FLOORPLAN_INPUTS_asu_slice := flow/floorplan/asu_slice.tcl
FLOORPLAN_INPUTS_asu_top := flow/floorplan/asu_top.tcl
PDN_INPUTS_asu_slice := flow/pdn/asu_slice.tcl
PDN_INPUTS_asu_top := flow/pdn/asu_top.tcl flow/scripts/bumps.tcl
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)

# Report a missing stage script by name
flow/scripts/%.tcl:
	@echo "error: $@ does not exist" >&2; exit 1

# Synthesis of level $(1)
define synth_rules
$(BUILD)/$(1)/1_synth.sha: $(CELLS_DIR)/dont_use.tcl $(KIT_DIR)/kit.done flow/scripts/1_synth.tcl FORCE
	$$(call update_hash,$$@,$(RTL_FILES_$(1)) flow/scripts/1_synth.tcl $(CELLS_DIR)/dont_use.tcl $(KIT_DIR)/kit.sha,$(1) $(CLOCK_PERIOD) $(BLACKBOXES_$(1)))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sha
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): synthesis"
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) CLOCK_PERIOD=$(CLOCK_PERIOD) BLACKBOXES="$(BLACKBOXES_$(1))" \
	  RTL_FILES="$(RTL_FILES_$(1))" $(YOSYS) -c flow/scripts/1_synth.tcl > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/1_synth.log; rm -f $$@; exit 1; }
	@grep -E 'Number of cells|Chip area' $(BUILD)/$(1)/reports/synth_stat.txt | tail -2

$(BUILD)/$(1)/synchronizers.txt: $(BUILD)/$(1)/1_synth.v ;

$(SHORT_$(1))-synth: $(BUILD)/$(1)/1_synth.v
.PHONY: $(SHORT_$(1))-synth
endef

# OpenROAD stage $(2) of level $(1): script $(3), input $(4), output $(5), extra inputs $(6)
define openroad_rules
$(BUILD)/$(1)/$(2).sha: $(4) $(3) $(6) $(COMMON_INPUTS) flow/constraints/$(1).sdc $(CELLS_DIR)/dont_use.tcl FORCE
	$$(call update_hash,$$@,$(4) $(3) $(6) $(COMMON_INPUTS) flow/constraints/$(1).sdc $(CELLS_DIR)/dont_use.tcl $(KIT_DIR)/kit.sha,$(1))

$(5): $(BUILD)/$(1)/$(2).sha
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=flow/constraints/$(1).sdc INPUT=$(4) OUTPUT=$(5) \
	  $(OPENROAD_RUN) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; rm -f $(5); exit 1; }
	@test -s $(5) || { echo "error: $(3) wrote no $(5)" >&2; exit 1; }
endef

# Stage chain of level $(1)
define level_rules
$(eval $(call synth_rules,$(1)))
$(eval $(call openroad_rules,$(1),2_floorplan,flow/scripts/2_floorplan.tcl,$(BUILD)/$(1)/1_synth.v,$(BUILD)/$(1)/2_floorplan.odb,$(FLOORPLAN_INPUTS_$(1)) $(LEVEL_INPUTS_$(1))))
$(eval $(call openroad_rules,$(1),2_scan,flow/scripts/scan.tcl,$(BUILD)/$(1)/2_floorplan.odb,$(BUILD)/$(1)/2_scan.odb,$(BUILD)/$(1)/synchronizers.txt))
$(eval $(call openroad_rules,$(1),3_pdn,flow/scripts/3_pdn.tcl,$(BUILD)/$(1)/2_scan.odb,$(BUILD)/$(1)/3_pdn.odb,$(PDN_INPUTS_$(1))))
$(eval $(call openroad_rules,$(1),4_place,flow/scripts/4_place.tcl,$(BUILD)/$(1)/3_pdn.odb,$(BUILD)/$(1)/4_place.odb,flow/scripts/scan_stitch.tcl $(FLOORPLAN_INPUTS_$(1)) $(CTS_INPUTS_$(1))))
$(eval $(call openroad_rules,$(1),5_cts,flow/scripts/5_cts.tcl,$(BUILD)/$(1)/4_place.odb,$(BUILD)/$(1)/5_cts.odb,flow/scripts/timing_procs.tcl $(CTS_INPUTS_$(1))))
$(eval $(call openroad_rules,$(1),6_route,flow/scripts/6_route.tcl,$(BUILD)/$(1)/5_cts.odb,$(BUILD)/$(1)/6_route.odb,flow/scripts/timing_procs.tcl))
$(eval $(call openroad_rules,$(1),6_eco,flow/scripts/6_eco.tcl,$(BUILD)/$(1)/6_route.odb,$(BUILD)/$(1)/6_eco.odb,flow/scripts/extract.tcl flow/scripts/eco_route.tcl flow/scripts/timing_procs.tcl flow/scripts/eco_power.tcl flow/scripts/eco_clock.tcl))
$(eval $(call openroad_rules,$(1),6_final,flow/scripts/6_final.tcl,$(BUILD)/$(1)/$(FINAL_SOURCE_$(1)).odb,$(BUILD)/$(1)/6_final.odb,flow/scripts/timing_procs.tcl $(FINAL_INPUTS_$(1))))

$(SHORT_$(1))-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(SHORT_$(1))-scan: $(BUILD)/$(1)/2_scan.odb
$(SHORT_$(1))-pdn: $(BUILD)/$(1)/3_pdn.odb
$(SHORT_$(1))-place: $(BUILD)/$(1)/4_place.odb
$(SHORT_$(1))-cts: $(BUILD)/$(1)/5_cts.odb
$(SHORT_$(1))-route: $(BUILD)/$(1)/6_route.odb
$(SHORT_$(1))-eco: $(BUILD)/$(1)/6_eco.odb
$(SHORT_$(1))-finish: $(BUILD)/$(1)/6_final.odb
$(SHORT_$(1)): $(SHORT_$(1))-finish
.PHONY: $(foreach stage,$(STAGES),$(SHORT_$(1))-$(stage))
endef

# The top's closing step: faster flavours on the paths that the ECO's routing leaves under the setup margin,
# with no net changed, ahead of the finishing stage
$(eval $(call openroad_rules,asu_top,6_close,flow/scripts/eco_vt_close.tcl,$(BUILD)/asu_top/6_eco.odb,$(BUILD)/asu_top/6_close.odb,flow/scripts/extract.tcl flow/scripts/timing_procs.tcl))
top-close: $(BUILD)/asu_top/6_close.odb
.PHONY: top-close

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Synthesis timing at the slow corner with ideal clocks; the top is timed with the partition's netlist
SYNTH_TIMING_asu_slice := $(BUILD)/asu_slice/1_synth.v
SYNTH_TIMING_asu_top := $(BUILD)/asu_top/1_synth.v $(BUILD)/asu_slice/1_synth.v

define synth_timing_rules
$(BUILD)/$(1)/synth_timing.sha: $(SYNTH_TIMING_$(1)) flow/scripts/1_synth_timing.tcl $(COMMON_INPUTS) flow/constraints/$(1).sdc FORCE
	$$(call update_hash,$$@,$(SYNTH_TIMING_$(1)) flow/scripts/1_synth_timing.tcl $(COMMON_INPUTS) flow/constraints/$(1).sdc,$(1))

$(BUILD)/$(1)/reports/synth_timing.txt: $(BUILD)/$(1)/synth_timing.sha
	@echo "$(1): synthesis timing"
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=flow/constraints/$(1).sdc NETLISTS="$(SYNTH_TIMING_$(1))" \
	  $(OPENROAD_RUN) flow/scripts/1_synth_timing.tcl > $(BUILD)/$(1)/logs/1_synth_timing.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/1_synth_timing.log; rm -f $$@; exit 1; }
	@grep -E '^(wns|tns|cells|slvt|banned)' $$@

$(SHORT_$(1))-synth-timing: $(BUILD)/$(1)/reports/synth_timing.txt
.PHONY: $(SHORT_$(1))-synth-timing
endef

$(foreach level,$(LEVELS),$(eval $(call synth_timing_rules,$(level))))

# Floorplan and scan targets of a placed level
define check_floorplan_rules
$(SHORT_$(1))-check-floorplan: $(BUILD)/$(1)/4_place.odb
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) INPUT=$(BUILD)/$(1)/4_place.odb \
	  $(OPENROAD_RUN) flow/scripts/check_floorplan.tcl | tee $(BUILD)/$(1)/reports/check_floorplan.txt
.PHONY: $(SHORT_$(1))-check-floorplan
endef

$(foreach level,$(LEVELS),$(eval $(call check_floorplan_rules,$(level))))

synth: slice-synth top-synth slice-synth-timing top-synth-timing

# Partition views for the top, and hand-off views of both levels
define views_rules
$(BUILD)/$(1)/views.sha: $(BUILD)/$(1)/6_final.odb flow/scripts/views.tcl flow/scripts/abstract_obs.tcl $(COMMON_INPUTS) flow/constraints/$(1).sdc FORCE
	$$(call update_hash,$$@,$(BUILD)/$(1)/6_final.odb flow/scripts/views.tcl flow/scripts/abstract_obs.tcl $(COMMON_INPUTS) flow/constraints/$(1).sdc,$(1))

$(BUILD)/$(1)/views/$(1).lef $(foreach corner,slow fast typical,$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
  $(foreach corner,slow fast,$(BUILD)/$(1)/views/$(1)_$(corner)_clock.txt) &: $(BUILD)/$(1)/views.sha
	@mkdir -p $(BUILD)/$(1)/views
	@for corner in all slow fast typical; do \
	  echo "$(1): views ($$$$corner)"; \
	  LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=flow/constraints/$(1).sdc INPUT=$(BUILD)/$(1)/6_final.odb \
	    VIEW_CORNER=$$$$corner $(OPENROAD_RUN) flow/scripts/views.tcl > $(BUILD)/$(1)/logs/views_$$$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	done

$(SHORT_$(1))-views: $(BUILD)/$(1)/views/$(1).lef
.PHONY: $(SHORT_$(1))-views
endef

# The top reads the partition's views from its placed database until the routed one exists, or from its
# final database (6_final), or as they stand (given)
PARTITION_VIEW_STAGE ?= 4_place

define abstract_rules
$(BUILD)/asu_slice/abstract.sha: $(BUILD)/asu_slice/4_place.odb flow/scripts/abstract.tcl flow/scripts/abstract_obs.tcl flow/constraints/asu_slice.sdc FORCE
	$$(call update_hash,$$@,$(BUILD)/asu_slice/4_place.odb flow/scripts/abstract.tcl flow/scripts/abstract_obs.tcl flow/constraints/asu_slice.sdc $(KIT_DIR)/kit.sha,asu_slice)

$(SLICE_VIEWS) &: $(BUILD)/asu_slice/abstract.sha
	@mkdir -p $(BUILD)/asu_slice/views
	@for corner in lef slow fast typical; do \
	  echo "asu_slice: placed abstract ($$$$corner)"; \
	  LEVEL=asu_slice LEVEL_DIR=$(BUILD)/asu_slice SDC_FILE=flow/constraints/asu_slice.sdc INPUT=$(BUILD)/asu_slice/4_place.odb \
	    VIEW_CORNER=$$$$corner $(OPENROAD_RUN) flow/scripts/abstract.tcl > $(BUILD)/asu_slice/logs/abstract_$$$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/asu_slice/logs/abstract_$$$$corner.log; exit 1; }; \
	done

slice-views: $(SLICE_VIEWS)
.PHONY: slice-views
endef

ifeq ($(PARTITION_VIEW_STAGE),6_final)
$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))
else ifeq ($(PARTITION_VIEW_STAGE),given)
# Take the partition's views as they stand, to work on the top alone
$(eval $(call views_rules,asu_top))
else
$(eval $(call abstract_rules))
$(eval $(call views_rules,asu_top))
endif

views: slice-views top-views

# Models, tests and sign-off
model:
	$(MAKE) -C model

TESTS := tests/cell_list/run.sh tests/power_sources/run.sh tests/alu/run.sh tests/bridge_reset/run.sh tests/scan_ports/run.sh tests/bench/run.sh

test:
	@for script in $(TESTS); do \
	  if [ ! -x $$script ]; then echo "test: $$script is missing" >&2; exit 1; fi; \
	  echo "test: $$script"; \
	  $$script; \
	done

early: $(BUILD)/asu_slice/4_place.odb $(BUILD)/asu_top/1_synth.v
	$(SIGNOFF) run signoff/asu_slice.toml --early $(BUILD)/asu_slice/4_place.odb
	$(SIGNOFF) run signoff/asu_top.toml --early $(BUILD)/asu_top/1_synth.v

# The project's own checks on the final databases, each failing when it cannot run
CHECK_DIR := $(BUILD)/checks
FINAL_DBS := $(BUILD)/asu_slice/6_final.odb $(BUILD)/asu_top/6_final.odb

scan-check: $(FINAL_DBS)
	SCAN_WORK=$(BUILD)/scan tests/scan/run.sh

reset-fanout-check: $(FINAL_DBS)
	BUILD_DIR=$(BUILD) tests/reset_fanout/run.sh

fourstate-check: $(FINAL_DBS)
	FOURSTATE_DIR=$(BUILD)/fourstate TOP_NETLIST=$(BUILD)/asu_top/6_final.v \
	  SLICE_NETLIST=$(BUILD)/asu_slice/6_final.v tests/fourstate/run.sh

define level_check_rules
$(SHORT_$(1))-cell-report: $(BUILD)/$(1)/6_final.odb
	@mkdir -p $(CHECK_DIR)
	LEVEL=$(1) INPUT=$(BUILD)/$(1)/6_final.odb REPORT=$(CHECK_DIR)/$(1)_cell_report.txt \
	  $(OPENROAD_RUN) flow/scripts/cell_report.tcl

$(SHORT_$(1))-layout-report: $(BUILD)/$(1)/6_final.odb
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) INPUT=$(BUILD)/$(1)/6_final.odb SDC_FILE=flow/constraints/$(1).sdc \
	  $(OPENROAD_RUN) flow/scripts/layout_report.tcl

.PHONY: $(SHORT_$(1))-cell-report $(SHORT_$(1))-layout-report
endef

$(foreach level,$(LEVELS),$(eval $(call level_check_rules,$(level))))

# The top's bump feed points: sign-off reads the committed copy, made from the grid stage's output
POWER_SOURCES := signoff/asu_top.power.toml

top-power-sources: $(BUILD)/asu_top/3_pdn.odb
	flow/scripts/power_sources.sh copy $(BUILD)/asu_top/power_sources.toml $(POWER_SOURCES)

power-sources-check: $(BUILD)/asu_top/3_pdn.odb
	flow/scripts/power_sources.sh check $(BUILD)/asu_top/power_sources.toml $(POWER_SOURCES)

.PHONY: top-power-sources power-sources-check

# Time both corners, and fail at the end if either failed
flat-timing: $(FINAL_DBS)
	@failed=""; \
	for corner in slow fast; do \
	  CORNER=$$corner REPORT_DIR=$(BUILD)/flat_timing sta -no_init -no_splash -exit -threads $(NUM_THREADS) \
	    flow/scripts/flat_timing.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed at:$$failed" >&2; exit 1; fi

OWN_CHECKS := scan-check fourstate-check reset-fanout-check slice-cell-report top-cell-report slice-layout-report top-layout-report \
  flat-timing power-sources-check
.PHONY: scan-check fourstate-check reset-fanout-check flat-timing own-checks

# Run every own check, and fail at the end if any failed
own-checks: $(FINAL_DBS)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own check: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed" >&2; exit 1; fi; \
	echo "own checks passed"

# Build both levels to GDS and their views, the top on the partition's final views, run sign-off on each and
# the own checks, and fail at the end if any of them failed
signoff:
	$(MAKE) --no-print-directory PARTITION_VIEW_STAGE=6_final slice-views top-views
	@failed=""; \
	for level in asu_slice asu_top; do \
	  $(SIGNOFF) run signoff/$$level.toml || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory PARTITION_VIEW_STAGE=6_final own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed" >&2; exit 1; fi

clean:
	rm -rf $(BUILD)/*

# Hand-off views of both levels
include flow/make/handoff.mk

# Drop map picture of the top from a sign-off run
include flow/make/drop_map.mk
