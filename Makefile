include flow/config.mk

OPENROAD := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
OPENROAD_PYTHON := openroad -python -exit -no_splash -threads $(FLOW_THREADS)
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place cts route eco final gds early check-floorplan check-place function unit-tests ci test clean FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_report.txt $(FLOW_DIR)/place.png
cts: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_report.txt
route: $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_report.txt
eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# A stage reruns when the hash of its inputs changes, since the checkout's file dates are new in every session.
# The inputs are its files and the values of the settings that its scripts read, so a later stage's setting
# leaves the earlier stages alone.
used_settings = $(sort $(shell grep -ohE 'env.[A-Z_]+|environ..[A-Z_]+' $(1) | sed -E 's/^[a-z]+[^A-Z]+//'))

define input_hash
$(FLOW_DIR)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@{ echo $(2); cat $(2); $(foreach setting,$(call used_settings,$(2)),echo '$(setting)=$($(setting))';) } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call input_hash,synth,$(VERILOG_FILES) flow/synth.tcl))
$(eval $(call input_hash,floorplan,flow/floorplan.tcl flow/floorplan.py flow/scan.py flow/pdn.tcl $(CONSTRAINTS)))
$(eval $(call input_hash,place,flow/place.tcl flow/sample_clock.py flow/scan.py flow/detail_place.tcl flow/report.tcl $(CONSTRAINTS)))
$(eval $(call input_hash,cts,flow/cts.tcl flow/trunk.tcl flow/shift_hold.tcl $(CONSTRAINTS)))
$(eval $(call input_hash,grt,flow/global_route.tcl flow/trunk.tcl $(CONSTRAINTS)))
$(eval $(call input_hash,drt,flow/detail_route.tcl))
$(eval $(call input_hash,eco,flow/extract.tcl flow/eco_measure.tcl flow/eco.tcl flow/trunk.tcl $(CONSTRAINTS)))
$(eval $(call input_hash,hold,flow/extract.tcl flow/hold_swap.tcl $(CONSTRAINTS)))
$(eval $(call input_hash,final,flow/final.tcl))
$(eval $(call input_hash,gds,flow/gds.py))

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

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/cts.hash
	$(call timed,$(OPENROAD) flow/cts.tcl,4_1_cts)
	$(call timed,$(OPENROAD) flow/shift_hold.tcl,4_2_shift_hold)

# The router stops on any overflow, so a congested layout fails here.
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/grt.hash
	$(call timed,$(OPENROAD) flow/global_route.tcl,5_1_grt)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/drt.hash
	$(call timed,$(OPENROAD) flow/detail_route.tcl,5_2_route)
	@echo "router violations: $$(grep -c '^violation type' $(FLOW_DIR)/5_2_route_drc.rpt)"

# routed ECO: the last hold misses, repaired on the routed database's extracted parasitics (flow/eco.tcl)
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/eco.hash
	$(call timed,EXTRACT_DB=$(FLOW_DIR)/5_2_route.odb EXTRACT_SPEF=$(FLOW_DIR)/5_2_route.spef $(OPENROAD) flow/extract.tcl,5_3_extract)
	$(call timed,$(OPENROAD) flow/eco_measure.tcl,5_3_eco_measure)
	$(call timed,$(OPENROAD) flow/eco.tcl,5_3_eco)
	@rm -f $(FLOW_DIR)/5_2_route.spef
	@if [ -f $(FLOW_DIR)/5_3_eco_drc.rpt ]; then echo "router violations after the ECO: $$(grep -c '^violation type' $(FLOW_DIR)/5_3_eco_drc.rpt)"; fi

# hold under HOLD_SWAP_MARGIN_PS on sign-off's extraction, mended by threshold-voltage swaps (flow/hold_swap.tcl)
$(FLOW_DIR)/5_4_hold.odb: $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/hold.hash
	$(call timed,EXTRACT_DB=$(FLOW_DIR)/5_3_eco.odb EXTRACT_SPEF=$(FLOW_DIR)/5_4_hold.spef $(OPENROAD) flow/extract.tcl,5_4_extract)
	$(call timed,$(OPENROAD) flow/hold_swap.tcl,5_4_hold)
	$(call timed,HOLD_SWAP_CHECK=1 $(OPENROAD) flow/hold_swap.tcl,5_4_hold_check)
	@rm -f $(FLOW_DIR)/5_4_hold.spef

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_4_hold.odb $(FLOW_DIR)/final.hash
	$(call timed,$(OPENROAD) flow/final.tcl,6_final)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/gds.hash
	$(call timed,$(PYTHON_EXE) flow/gds.py,6_gds)

# slack per mode and corner, skew and insertion per clock
define stage_report
	@for mode in func_a func_b scan_shift; do \
	  start=$$(date +%s); \
	  STAGE=$(1) MODE=$$mode $(OPENROAD) flow/timing_report.tcl > $(FLOW_DIR)/$(1)_report_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$(1)_report_$$mode.log; exit 1; }; \
	  echo "$(1)_report_$$mode: $$(( $$(date +%s) - start )) s"; \
	done
	@cat $(FLOW_DIR)/$(1)_summary_*.txt | tee $@
endef

$(FLOW_DIR)/4_report.txt: $(FLOW_DIR)/4_cts.odb flow/timing_report.tcl
	$(call stage_report,4_cts)

$(FLOW_DIR)/5_report.txt: $(FLOW_DIR)/5_1_grt.odb flow/timing_report.tcl
	$(call stage_report,5_1_grt)

# CI fails on a constraint that matches nothing. Unconstrained endpoints are judged by the sign-off
# command's constrained check in the early run (make early) on the same database.
# Shift mode is left out because OpenSTA passes no clock edge through an ICG whose SE is held high.
$(FLOW_DIR)/3_report.txt: $(FLOW_DIR)/3_place.odb
	@for mode in func_a func_b scan_shift; do \
	  start=$$(date +%s); \
	  MODE=$$mode $(OPENROAD) flow/report.tcl > $(FLOW_DIR)/3_report_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/3_report_$$mode.log; exit 1; }; \
	  echo "3_report_$$mode: $$(( $$(date +%s) - start )) s"; \
	done
	@! grep -H "not found" $(FLOW_DIR)/3_report_*.log
	@cat $(FLOW_DIR)/3_summary_*.txt | tee $@

$(FLOW_DIR)/place.png: $(FLOW_DIR)/3_place.odb flow/picture.py
	$(OPENROAD_PYTHON) flow/picture.py $@

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(FLOW_DIR)/3_place.odb

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/3_place.odb flow/config.mk
	@! $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/3_place.odb tests/cases/floorplan_bad_layers.mk \
	  > $(FLOW_DIR)/check_floorplan_bad.log 2>&1 || { echo "the floorplan check passed a bad input"; exit 1; }
	@$(OPENROAD_PYTHON) tests/cases/floorplan_bad_pins.py $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/floorplan_bad_pins.odb \
	  > $(FLOW_DIR)/check_floorplan_bad_pins.log 2>&1
	@! $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/floorplan_bad_pins.odb flow/config.mk \
	  >> $(FLOW_DIR)/check_floorplan_bad_pins.log 2>&1 || { echo "the floorplan check passed a memory off its track"; exit 1; }
	@grep -q "^FAIL memory pins on M5 tracks" $(FLOW_DIR)/check_floorplan_bad_pins.log \
	  || { echo "the floorplan check failed the moved memory, but not on its pins"; exit 1; }
	@rm -f $(FLOW_DIR)/floorplan_bad_pins.odb

check-place: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) flow/check_place.tcl

# bench, coverage and mutants
function:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants -j $(FLOW_THREADS) \
	  --out build/signoff/function

# own checks, each also shown to fail on a bad input
unit-tests:
	python3 -m pytest -q tests
	bash tests/switch/run.sh
	bash tests/units/run.sh
	bash tests/xcheck/run.sh
	@! XCHECK_BUILD=build/xcheck_fault bash tests/xcheck/run.sh --patch tests/cases/xcheck/lost_bvalid_reset.patch \
	  > build/xcheck_fault.log 2>&1 || { echo "the reset check passed a bad input"; exit 1; }

ci: function unit-tests place check-place early check-floorplan

test: ci

clean:
	rm -rf $(FLOW_DIR)

# checks on the layout, each also shown to fail on a bad input
LAYOUT_DB ?= $(FLOW_DIR)/3_place.odb
CLOCK_DB ?= $(FLOW_DIR)/4_cts.odb
PADDING_DB ?= $(FLOW_DIR)/5_1_grt.odb
TRUNK_DB ?= $(FLOW_DIR)/6_final.odb
.PHONY: scan-shift switch-netlist cell-mix clock-report input-padding trunk-check layout-checks

scan-shift: $(LAYOUT_DB)
	bash tests/scan/run.sh $(LAYOUT_DB)
	@sed -f tests/cases/scan_bad_cut.sed build/scan/layout.v > build/scan_bad.v
	@! SCAN_BUILD=build/scan_bad bash tests/scan/run.sh build/scan_bad.v > build/scan_bad.log 2>&1 \
	  || { echo "the scan shift check passed a bad input"; exit 1; }

# 200 zone switches on the layout's netlist with the delays of the slow and the fast corner, two runs at
# a time, then without delays beside the bad inputs, which run 20 switches each, one of them with the
# slow corner's delays. SWITCH_SPEF gives the routed parasitics, which are otherwise extracted or estimated.
SWITCH_SPEF ?=
SWITCH_RUN = SWITCH_BUILD=build/switch_top bash tests/switch/run.sh --top $(LAYOUT_DB)
switch_summary = grep -E "^(switches|smallest|largest|sample words|wedges|simulated|model:|SWITCH|[a-z ]+: [0-9]+ s)" $(1)

switch-netlist: $(LAYOUT_DB)
	@mkdir -p build/switch_top
	@printf 'read_db %s\nwrite_verilog %s\n' $(LAYOUT_DB) build/switch_bad_base.v > build/switch_bad_base.tcl
	@openroad -exit -no_init -no_splash build/switch_bad_base.tcl > build/switch_bad_base.log 2>&1
	@sed -f tests/cases/switch_bad_gate.sed build/switch_bad_base.v > build/switch_bad_gate.v
	@python3 tests/cases/switch_drop_word.py build/switch_bad_base.v build/switch_drop_word.v
	@failed=0; runs=""; \
	for corner in slow fast; do \
	  $(SWITCH_RUN) --corner $$corner $(if $(SWITCH_SPEF),--spef $(SWITCH_SPEF)) > build/switch_top/$$corner.log 2>&1 & \
	  runs="$$runs $$!"; \
	done; \
	for run in $$runs; do wait $$run || failed=1; done; \
	$(SWITCH_RUN) > build/switch_top/zero.log 2>&1 & zero=$$!; \
	bad=0; \
	{ $(call switch_bad_run,build/switch_bad_gate.v,build/switch_bad_gate,,a bad gate,phase|deselected); } || bad=1; \
	{ $(call switch_bad_run,build/switch_bad_gate.v,build/switch_bad_gate_slow,--corner slow --sdf build/switch_top/slow/raw.sdf,a bad gate at the slow corner,phase|deselected); } || bad=1; \
	{ $(call switch_bad_run,build/switch_drop_word.v,build/switch_drop_word,,a capture that drops a word,sample words lost); } || bad=1; \
	wait $$zero || failed=1; \
	for corner in slow fast zero; do echo "== $$corner"; $(call switch_summary,build/switch_top/$$corner.log); done; \
	[ $$bad -eq 0 ] || exit 1; \
	exit $$failed

# A bad input must reach the bench's report and fail for its own reason, so a build error or a time-out
# does not count as a failure found. The reason is looked for in the bench's whole log, since run.sh shows only
# the first five failures.
define switch_bad_run
SWITCHES=20 SWITCH_BUILD=$(2) bash tests/switch/run.sh --top $(1) $(3) > $(2).log 2>&1; status=$$?; \
echo "== $(4) (bad input)"; grep -E "^FAIL" $(2).log | head -3; $(call switch_summary,$(2).log); \
grep -q "^switches [0-9]" $(2).log || { echo "the switch netlist test did not run on $(4)"; false; } && \
{ [ $$status -ne 0 ] && cat $(2).log $(2)/*/run.log | grep -qE "^FAIL.*($(5))" \
  || { echo "the switch netlist test passed $(4)"; false; }; }
endef

# the starting utilization is one of the floorplan checks
cell-mix: $(LAYOUT_DB) check-floorplan
	$(OPENROAD_PYTHON) scripts/cell_mix.py $(LAYOUT_DB)
	@$(OPENROAD_PYTHON) tests/cases/cell_mix_bad_slvt.py $(LAYOUT_DB) $(FLOW_DIR)/cell_mix_bad.odb > $(FLOW_DIR)/cell_mix_bad.log 2>&1
	@! $(OPENROAD_PYTHON) scripts/cell_mix.py $(FLOW_DIR)/cell_mix_bad.odb >> $(FLOW_DIR)/cell_mix_bad.log 2>&1 \
	  || { echo "the cell mix check passed a bad input"; exit 1; }

clock-report: $(CLOCK_DB)
	@failed=0; \
	for mode in func_a func_b scan_shift; do \
	  for corner in slow fast; do \
	    log=$(FLOW_DIR)/clock_report_$${mode}_$${corner}.log; \
	    CLOCK_DB=$(CLOCK_DB) MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
	    grep -E "^(PASS|FAIL) " $$log || { tail -5 $$log; failed=1; }; \
	  done; \
	done; \
	exit $$failed
	@! CLOCK_DB=$(CLOCK_DB) MODE=func_a CORNER=slow CLOCK_LIMITS=tests/cases/clock_report_bad_limits.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(FLOW_DIR)/clock_report_bad.log 2>&1 \
	  || { echo "the clock report passed a bad input"; exit 1; }

# the hold padding of the north-edge inputs lies at their pins; the bad input moves one buffer onto its register
input-padding: $(PADDING_DB)
	@PADDING_DB=$(PADDING_DB) $(OPENROAD) scripts/input_padding.tcl > $(FLOW_DIR)/input_padding.log 2>&1; \
	  status=$$?; grep -E "^FAIL|north-edge inputs" $(FLOW_DIR)/input_padding.log || { tail -5 $(FLOW_DIR)/input_padding.log; status=1; }; \
	  exit $$status
	@PADDING_DB=$(PADDING_DB) PADDING_BAD_DB=$(FLOW_DIR)/input_padding_bad.odb \
	  $(OPENROAD) tests/cases/input_padding_bad.tcl > $(FLOW_DIR)/input_padding_bad.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/input_padding_bad.log; exit 1; }
	@! PADDING_DB=$(FLOW_DIR)/input_padding_bad.odb $(OPENROAD) scripts/input_padding.tcl >> $(FLOW_DIR)/input_padding_bad.log 2>&1 \
	  || { echo "the input padding check passed a bad input"; exit 1; }

# the core_clk trunk on the routed database; the bad input takes one tap off the spine
trunk-check: $(TRUNK_DB)
	$(OPENROAD_PYTHON) scripts/trunk_check.py $(TRUNK_DB)
	@$(OPENROAD_PYTHON) tests/cases/trunk_bad_tap.py $(TRUNK_DB) $(FLOW_DIR)/trunk_bad.odb > $(FLOW_DIR)/trunk_bad.log 2>&1
	@! $(OPENROAD_PYTHON) scripts/trunk_check.py $(FLOW_DIR)/trunk_bad.odb >> $(FLOW_DIR)/trunk_bad.log 2>&1 \
	  || { echo "the trunk check passed a bad input"; exit 1; }

# estimates of the tree and global-route stages against sign-off's extraction, net by net (doc/plan.rst,
# Wire parasitics)
WIRE_DIR := build/wire
.PHONY: wire-compare
wire-compare: $(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/5_2_route.odb
	@mkdir -p $(WIRE_DIR)
	EXTRACT_DB=$(FLOW_DIR)/5_2_route.odb EXTRACT_SPEF=$(WIRE_DIR)/extracted.spef \
	  $(OPENROAD) flow/extract.tcl > $(WIRE_DIR)/extract.log 2>&1 || { tail -5 $(WIRE_DIR)/extract.log; exit 1; }
	ESTIMATE_DB=$(FLOW_DIR)/5_1_grt.odb ESTIMATE_DIR=$(WIRE_DIR) \
	  $(OPENROAD) scripts/wire_estimates.tcl > $(WIRE_DIR)/estimates.log 2>&1 || { tail -5 $(WIRE_DIR)/estimates.log; exit 1; }
	$(OPENROAD_PYTHON) scripts/wire_compare.py $(FLOW_DIR)/5_2_route.odb $(WIRE_DIR)/extracted.spef $(WIRE_DIR) \
	  $(WIRE_DIR)/nets.csv | tee $(WIRE_DIR)/summary.txt

# The trunk check runs only when the flow builds the trunk (CORE_CLK_TRUNK = 1 in flow/config.mk).
layout-checks: scan-shift switch-netlist cell-mix clock-report input-padding $(if $(filter 1,$(CORE_CLK_TRUNK)),trunk-check)

# the whole sign-off from a clean checkout: flow to GDS, the hand-off views, the command, and the own checks on
# the final database
.PHONY: signoff
signoff: $(FLOW_DIR)/6_final.gds
	@failed=0; \
	$(MAKE) handoff || failed=1; \
	signoff run signoff/$(DESIGN_NAME).toml -j $(FLOW_THREADS) --record > build/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) unit-tests || failed=1; \
	$(MAKE) -j3 -Otarget layout-checks LAYOUT_DB=$(FLOW_DIR)/6_final.odb CLOCK_DB=$(FLOW_DIR)/6_final.odb \
	  PADDING_DB=$(FLOW_DIR)/6_final.odb || failed=1; \
	$(MAKE) abstract-check || failed=1; \
	wait $$run || failed=1; \
	cat build/signoff_run.log; \
	exit $$failed

# hand-off views from the final database; the flow is not run again
HANDOFF_DB ?= $(FLOW_DIR)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_DIR := build/handoff
HANDOFF_MODES := func_a func_b scan_shift
HANDOFF_CORNERS := slow fast
handoff_base := $(HANDOFF_DIR)/$(DESIGN_NAME)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(handoff_base)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(handoff_base)_$(mode).sdc)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(handoff_base)_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(handoff_base).gds $(handoff_base).odb $(handoff_base).def $(handoff_base).lef $(handoff_base).v \
  $(handoff_base)_physical.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_DIR)/insertion.txt
.PHONY: handoff abstract-check

handoff: $(HANDOFF_VIEWS)
	@echo "hand-off views of $(HANDOFF_DB) in $(HANDOFF_DIR)"

define handoff_run
	@mkdir -p $(HANDOFF_DIR)/logs
	@start=$$(date +%s); HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) $(1) > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

# The views follow the contents of the database and the GDS, which are only checked for here.
$(HANDOFF_DIR)/database.hash: FORCE
	@test -f $(HANDOFF_DB) || { echo "no database $(HANDOFF_DB): run the flow (make final) or set HANDOFF_DB"; exit 1; }
	@mkdir -p $(@D)
	@{ echo $(HANDOFF_DB); sha256sum < $(HANDOFF_DB); if [ -f $(HANDOFF_GDS) ]; then sha256sum < $(HANDOFF_GDS); fi; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(handoff_base).gds: $(HANDOFF_DIR)/database.hash
	@test -f $(HANDOFF_GDS) || { echo "no GDS $(HANDOFF_GDS): run make gds or set HANDOFF_GDS"; exit 1; }
	cp $(HANDOFF_GDS) $@

$(handoff_base).odb: $(HANDOFF_DIR)/database.hash
	cp $(HANDOFF_DB) $@

$(handoff_base).def $(handoff_base).lef $(handoff_base).v $(handoff_base)_physical.v &: $(HANDOFF_DIR)/database.hash \
  scripts/handoff_views.tcl
	$(call handoff_run,$(OPENROAD) scripts/handoff_views.tcl,views)

# The kit has one set of extraction rules, so both corners' parasitics come from the same extraction.
$(handoff_base)_%.spef: $(HANDOFF_DIR)/database.hash flow/extract.tcl
	@rm -f $@
	$(call handoff_run,EXTRACT_DB=$(HANDOFF_DB) EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl,extract_$*)
	@test -s $@ || { echo "no parasitics extracted from $(HANDOFF_DB): is it routed?"; exit 1; }

# Each mode's SDC must read back without a warning and write out the same again.
$(handoff_base)_%.sdc: $(HANDOFF_SPEFS) $(CONSTRAINTS) scripts/handoff_sdc.tcl scripts/handoff_sdc_check.tcl
	$(call handoff_run,MODE=$* $(OPENROAD) scripts/handoff_sdc.tcl,sdc_$*)
	$(call handoff_run,HANDOFF_SDC=$@ HANDOFF_READBACK=$(HANDOFF_DIR)/work/$*_readback.sdc \
	  $(OPENROAD) scripts/handoff_sdc_check.tcl,sdc_$*_readback)
	@! sed -n '/^reading /,$$p' $(HANDOFF_DIR)/logs/sdc_$*_readback.log | grep -E "ERROR|WARNING|Error|Warning" \
	  || { echo "$@ does not read back cleanly"; rm $@; exit 1; }

define handoff_model
$(handoff_base)_$(1)_$(2).lib: $(handoff_base)_$(1).sdc $(handoff_base)_$(2).spef scripts/handoff_model.tcl
	$$(call handoff_run,MODE=$(1) CORNER=$(2) $$(OPENROAD) scripts/handoff_model.tcl,model_$(1)_$(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

$(HANDOFF_DIR)/insertion.txt: $(HANDOFF_LIBS)
	@cat $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/insertion_$(mode)_$(corner).txt)) > $@
	@cat $@

# the abstracts against the flat block at every port budget; the bad input adds 5 ps to one clock-to-output arc
ABSTRACT_JOBS ?= 1
abstract_run = OPENROAD="$(OPENROAD)" HANDOFF_DIR=$(HANDOFF_DIR) python3 scripts/abstract_check.py --jobs $(ABSTRACT_JOBS)
abstract-check: $(handoff_base).odb $(handoff_base).lef $(handoff_base).v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS)
	$(abstract_run) build/abstract_check
	@mkdir -p build/abstract_bad
	@python3 tests/cases/abstract_bad_arc.py $(handoff_base)_func_a_slow.lib build/abstract_bad/$(DESIGN_NAME)_func_a_slow.lib \
	  > build/abstract_bad.log
	@! $(abstract_run) build/abstract_bad func_a:slow=build/abstract_bad/$(DESIGN_NAME)_func_a_slow.lib \
	  --flat build/abstract_check >> build/abstract_bad.log 2>&1 || { echo "the abstract check passed a bad input"; exit 1; }
	@grep -q "flat block at res_valid" build/abstract_bad.log || { tail -3 build/abstract_bad.log; \
	  echo "the abstract check failed on the bad input, but not at the changed arc"; exit 1; }
