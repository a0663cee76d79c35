include flow/config.mk

OPENROAD := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
OPENROAD_PYTHON := openroad -python -exit -no_splash -threads $(FLOW_THREADS)
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place early check-floorplan clean FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_report.txt $(FLOW_DIR)/place.png

# A stage reruns when the hash of its inputs changes, since the checkout's file dates are new in every session.
define input_hash
$(FLOW_DIR)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@{ echo $(2); cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call input_hash,synth,$(VERILOG_FILES) flow/synth.tcl flow/config.mk))
$(eval $(call input_hash,floorplan,flow/floorplan.tcl flow/floorplan.py flow/scan.py flow/pdn.tcl flow/config.mk $(CONSTRAINTS)))
$(eval $(call input_hash,place,flow/place.tcl flow/sample_clock.py flow/scan.py flow/detail_place.tcl flow/report.tcl flow/config.mk $(CONSTRAINTS)))

define timed
	@start=$$(date +%s); $(1) > $(FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/$(2).time
endef

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.hash
	$(call timed,yosys -c flow/synth.tcl,synth)
	@awk '$$NF == "cells" && !cells { cells = $$1 } $$NF ~ /^fake/ { macros += $$1 } \
	  END { printf "cells %d\nmacros %d\nstandard_cells %d\n", cells, macros, cells - macros }' \
	  $(FLOW_DIR)/synth_stat.rpt | tee $(FLOW_DIR)/synth_stats.txt

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/floorplan.hash
	$(call timed,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)
	$(call timed,$(OPENROAD_PYTHON) flow/floorplan.py,2_2_macros)
	$(call timed,$(OPENROAD_PYTHON) flow/scan.py swap,2_3_scan)
	$(call timed,$(OPENROAD) flow/pdn.tcl,2_4_pdn)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/place.hash
	$(call timed,$(OPENROAD) flow/place.tcl,3_1_global_place)
	$(call timed,$(OPENROAD_PYTHON) flow/sample_clock.py,3_1_sample_clock)
	$(call timed,$(OPENROAD_PYTHON) flow/scan.py stitch,3_2_scan)
	$(call timed,$(OPENROAD) flow/detail_place.tcl,3_3_detail_place)

# CI fails on a constraint that matches nothing and on an unconstrained endpoint in a mission mode.
# Shift mode is left out because OpenSTA passes no clock edge through an ICG whose SE is held high.
$(FLOW_DIR)/3_report.txt: $(FLOW_DIR)/3_place.odb
	@for mode in func_a func_b scan_shift; do \
	  start=$$(date +%s); \
	  MODE=$$mode $(OPENROAD) flow/report.tcl > $(FLOW_DIR)/3_report_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/3_report_$$mode.log; exit 1; }; \
	  echo "3_report_$$mode: $$(( $$(date +%s) - start )) s"; \
	done
	@! grep -H "not found" $(FLOW_DIR)/3_report_*.log
	@! grep -H -A20 "unconstrained endpoint" $(FLOW_DIR)/3_report_func_*.rpt
	@cat $(FLOW_DIR)/3_summary_*.txt | tee $@

$(FLOW_DIR)/place.png: $(FLOW_DIR)/3_place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $@

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(FLOW_DIR)/3_place.odb

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/3_place.odb flow/config.mk

clean:
	rm -rf $(FLOW_DIR)
