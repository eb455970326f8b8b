# Hand-off package

ifndef handoff_read
handoff_read := 1
handoff_makefile := $(lastword $(MAKEFILE_LIST))

ifeq ($(LEVELS),)
$(error $(handoff_makefile) must be read after the level and view rules of the Makefile)
endif

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast typical

# The top's netlist is read over the partition's abstract
HANDOFF_LEFS_asu_slice :=
HANDOFF_LEFS_asu_top := $(BUILD)/asu_slice/views/asu_slice.lef

.PHONY: handoff slice-handoff top-handoff

ifeq ($(PARTITION_VIEW_STAGE),6_final)

# Hand-off of level $(1), from its views and its final database
define handoff_rules
handoff_views_$(1) := $(addprefix $(BUILD)/$(1)/views/,$(1).gds $(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v)
handoff_copies_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v approved_cells.txt)
handoff_sdcs_$(1) := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
handoff_files_$(1) := $$(handoff_copies_$(1)) $(HANDOFF_DIR)/$(1)/$(1).spef $$(handoff_sdcs_$(1)) \
  $(HANDOFF_DIR)/$(1)/$(1)_cell_report.txt

# Copy the views and the approved cell list. The views rule writes the GDS and the netlist together with
# the LEF, so the LEF and the Liberty stand for them as prerequisites.
$(HANDOFF_DIR)/$(1)/hashes/views.sha: $(BUILD)/$(1)/views/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(CELLS_DIR)/approved.txt FORCE
	$$(call update_hash,$$@,$$(handoff_views_$(1)) $(CELLS_DIR)/approved.txt,$(1))

$$(handoff_copies_$(1)) &: $(HANDOFF_DIR)/$(1)/hashes/views.sha
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@rm -f $(HANDOFF_DIR)/$(1)/manifest.txt
	@echo "$(1): hand-off views"
	@for view in $$(handoff_views_$(1)); do \
	  cp -f $$$$view $(HANDOFF_DIR)/$(1)/$$$$(basename $$$$view).tmp; \
	  mv -f $(HANDOFF_DIR)/$(1)/$$$$(basename $$$$view).tmp $(HANDOFF_DIR)/$(1)/$$$$(basename $$$$view); \
	done
	@cp -f $(CELLS_DIR)/approved.txt $(HANDOFF_DIR)/$(1)/approved_cells.txt

# Extract the parasitics once. The kit has one extraction rule set, so this SPEF serves the slow corner
# (max RC) and the fast corner (min RC) alike.
$(HANDOFF_DIR)/$(1)/hashes/spef.sha: $(BUILD)/$(1)/6_final.odb flow/scripts/extract.tcl $(COMMON_INPUTS) FORCE
	$$(call update_hash,$$@,$(BUILD)/$(1)/6_final.odb flow/scripts/extract.tcl $(COMMON_INPUTS) \
	  $(PLATFORM_DIR)/rcx_patterns.rules,$(1))

$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_DIR)/$(1)/hashes/spef.sha | $(LEVEL_INPUTS_$(1)) $(CELLS_DIR)/dont_use.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@rm -f $(HANDOFF_DIR)/$(1)/manifest.txt
	@echo "$(1): hand-off parasitics"
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=flow/constraints/$(1).sdc INPUT=$(BUILD)/$(1)/6_final.odb SPEF=$$@ \
	  $(OPENROAD_RUN) flow/scripts/extract.tcl > $(HANDOFF_DIR)/$(1)/logs/extract.log 2>&1 \
	  || { tail -30 $(HANDOFF_DIR)/$(1)/logs/extract.log; rm -f $$@; exit 1; }

# Write the constraints of each mode against the extracted tree
$(HANDOFF_DIR)/$(1)/hashes/sdc.sha: $(HANDOFF_DIR)/$(1)/$(1).spef flow/scripts/handoff_sdc.tcl $(COMMON_INPUTS) \
  flow/constraints/$(1).sdc $(LEVEL_INPUTS_$(1)) $(CELLS_DIR)/dont_use.tcl FORCE
	$$(call update_hash,$$@,$(BUILD)/$(1)/6_final.odb $(HANDOFF_DIR)/$(1)/$(1).spef flow/scripts/handoff_sdc.tcl \
	  $(COMMON_INPUTS) flow/constraints/$(1).sdc /opt/signoff/sdc.tcl $(LEVEL_INPUTS_$(1)) $(CELLS_DIR)/dont_use.tcl \
	  $(KIT_DIR)/kit.sha,$(1) $(HANDOFF_MODES))

$$(handoff_sdcs_$(1)) &: $(HANDOFF_DIR)/$(1)/hashes/sdc.sha
	@rm -f $(HANDOFF_DIR)/$(1)/manifest.txt
	@for mode in $(HANDOFF_MODES); do \
	  echo "$(1): hand-off constraints ($$$$mode)"; \
	  LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=flow/constraints/$(1).sdc INPUT= DATABASE=$(BUILD)/$(1)/6_final.odb \
	    SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef SIGNOFF_MODE=$$$$mode HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$$$mode.sdc \
	    $(OPENROAD_RUN) flow/scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/sdc_$$$$mode.log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/$(1)/logs/sdc_$$$$mode.log; rm -f $(HANDOFF_DIR)/$(1)/$(1)_$$$$mode.sdc; exit 1; }; \
	done

# Report banned instances and the SLVT share of the handed-off netlist, and fail on either target
$(HANDOFF_DIR)/$(1)/hashes/cells.sha: $(HANDOFF_DIR)/$(1)/$(1).v $(CELLS_DIR)/dont_use.txt flow/scripts/cell_report.tcl \
  $(HANDOFF_LEFS_$(1)) FORCE
	$$(call update_hash,$$@,$(HANDOFF_DIR)/$(1)/$(1).v $(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt \
	  flow/scripts/cell_report.tcl $(HANDOFF_LEFS_$(1)),$(1))

$(HANDOFF_DIR)/$(1)/$(1)_cell_report.txt: $(HANDOFF_DIR)/$(1)/hashes/cells.sha
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@rm -f $(HANDOFF_DIR)/$(1)/manifest.txt
	@echo "$(1): hand-off cell report"
	@LEVEL=$(1) INPUT=$(HANDOFF_DIR)/$(1)/$(1).v REPORT=$$@ EXTRA_LEFS="$(HANDOFF_LEFS_$(1))" \
	  $(OPENROAD_RUN) flow/scripts/cell_report.tcl > $(HANDOFF_DIR)/$(1)/logs/cell_report.log 2>&1 \
	  || { grep 'cell_report: FAIL' $(HANDOFF_DIR)/$(1)/logs/cell_report.log || tail -30 $(HANDOFF_DIR)/$(1)/logs/cell_report.log; \
	       rm -f $$@; exit 1; }
	@grep -E '^(banned_instances|slvt_instance_share_pct|slvt_area_share_pct)' $$@

# Check every file and list it with its size and hash. Each step above removes the manifest first, so a
# manifest is found only beside a complete package.
$(HANDOFF_DIR)/$(1)/hashes/manifest.sha: $$(handoff_files_$(1)) FORCE
	$$(call update_hash,$$@,$$(handoff_files_$(1)),$(1))

$(HANDOFF_DIR)/$(1)/manifest.txt: $(HANDOFF_DIR)/$(1)/hashes/manifest.sha
	@rm -f $$@
	@for file in $$(handoff_files_$(1)); do \
	  if [ ! -s $$$$file ]; then echo "error: $$$$file is missing or empty" >&2; exit 1; fi; \
	done
	@{ echo "# $(1) hand-off from $(BUILD)/$(1)/6_final.odb"; \
	  printf '%-28s %12s  %s\n' file bytes sha256; \
	  for file in $$(handoff_files_$(1)); do \
	    printf '%-28s %12d  %s\n' $$$$(basename $$$$file) $$$$(stat -c %s $$$$file) $$$$(sha256sum < $$$$file | cut -d' ' -f1); \
	  done; } > $$@.tmp
	@mv -f $$@.tmp $$@
	@echo "$(1): $$(words $$(handoff_files_$(1))) files listed in $$@"

$(SHORT_$(1))-handoff: $(HANDOFF_DIR)/$(1)/manifest.txt
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

handoff: slice-handoff top-handoff

else

# Hand off the final views alone, which the views rules write with PARTITION_VIEW_STAGE=6_final
handoff slice-handoff top-handoff:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(handoff_makefile) PARTITION_VIEW_STAGE=6_final $@

endif
endif
