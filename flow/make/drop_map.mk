# Static IR drop map of the top

ifeq ($(OPENROAD_RUN),)
$(error $(lastword $(MAKEFILE_LIST)) must be read after the Makefile)
endif

IR_RUN ?=
RUN ?=
DROP_MAP_DB := $(BUILD)/asu_top/6_final.odb
DROP_MAP_GRID := $(BUILD)/asu_top/reports/ir_drop_grid.txt
DROP_MAP_PNG := $(BUILD)/asu_top/reports/ir_drop.png
DROP_MAP_SUMMARY := $(BUILD)/asu_top/reports/ir_drop.txt
DROP_MAP_INPUTS = $(DROP_MAP_DB) $(POWER_SOURCES) $(IR_RUN)/ir/VDD.voltage.csv $(IR_RUN)/ir/VSS.voltage.csv

.PHONY: top-drop-map

# Draw the drop per node of sign-off's ir check over the top's straps, macros and feed points
top-drop-map:
	@rm -f $(DROP_MAP_PNG) $(DROP_MAP_SUMMARY)
	@if [ -z "$(IR_RUN)" ]; then echo "error: set IR_RUN to a sign-off run folder (build/signoff/top_r14)" >&2; exit 1; fi
	@if [ -z "$(RUN)" ]; then echo "error: set RUN to the run that made $(IR_RUN)" >&2; exit 1; fi
	@for file in $(DROP_MAP_INPUTS); do \
	  if [ ! -s $$file ]; then echo "error: $$file is missing or empty" >&2; exit 1; fi; \
	done
	@mkdir -p $(BUILD)/asu_top/logs $(BUILD)/asu_top/reports
	@echo "asu_top: drop map grid from $(DROP_MAP_DB)"
	@INPUT=$(DROP_MAP_DB) OUTPUT=$(DROP_MAP_GRID) $(OPENROAD_RUN) flow/scripts/drop_map.tcl \
	  > $(BUILD)/asu_top/logs/drop_map.log 2>&1 \
	  || { tail -30 $(BUILD)/asu_top/logs/drop_map.log; rm -f $(DROP_MAP_GRID); exit 1; }
	@echo "asu_top: drop map of run $(RUN) from $(IR_RUN)/ir"
	@python3 flow/scripts/drop_map.py --run "$(RUN)" \
	  --title "asu_top static IR drop, run $(RUN) sign-off (kit resistances, bump feed points)" \
	  --grid $(DROP_MAP_GRID) --sources $(POWER_SOURCES) \
	  --vdd $(IR_RUN)/ir/VDD.voltage.csv --vss $(IR_RUN)/ir/VSS.voltage.csv \
	  --output $(DROP_MAP_PNG) --summary $(DROP_MAP_SUMMARY)
