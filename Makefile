# ============================================================================
# Makefile : sqm flow from RTL to GDS and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD    ?= build/sqm
export SQM_BUILD := $(BUILD)
LOGS     := $(BUILD)/logs
OPENROAD := openroad -no_init -exit

# Speed grade that the flow targets: 150 or 140 (MHz of core_clk), each with
# its own constraints file and sign-off configuration. A build is signed off
# at its own grade and every slower one, so the 150 MHz layout is judged at
# both periods.
GRADE    ?= 150
export SQM_GRADE := $(GRADE)
GRADE_SDC := constraints/sqm_grade_$(GRADE).sdc
GRADES   ?= $(if $(filter 150,$(GRADE)),140 150,140)

signoff_config = signoff/$(if $(filter 140,$(1)),sqm,sqm$(1)).toml
eco_config     = signoff/$(if $(filter 140,$(1)),sqm,sqm$(1))_eco.toml
SIGNOFF  := signoff run $(call signoff_config,$(GRADE))

# Release 1.4.1 is a metal-only ECO on release 1.4's final database. Its
# build folder reads the patched sources and replaces the flow's repair
# rounds with the ECO stage (section Release 1.4.1 below).
BASE_BUILD ?= build/sqm
ECO_BUILD  ?= build/sqm_eco
ECO_SRC    ?= build/eco_src
ECO_MODE   := $(filter $(ECO_BUILD),$(BUILD))

# Each mode names its own sources, so that a base build started from an
# ECO build never inherits the patched copy
ifeq ($(ECO_MODE),)
SQM_RTL              := $(sort $(wildcard rtl/*.sv))
SQM_BENCH            := tb/sqm_tb.sv
SQM_ASSERT_BUILD     := build/reset_assert
SQM_FOUR_STATE_BUILD := build/four_state
else
SQM_RTL              := $(addprefix $(ECO_SRC)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv))))
SQM_BENCH            := $(ECO_SRC)/tb/sqm_tb.sv
SQM_ASSERT_BUILD     := $(BUILD)/reset_assert
SQM_FOUR_STATE_BUILD := $(BUILD)/four_state
endif
export SQM_RTL SQM_BENCH SQM_ASSERT_BUILD SQM_FOUR_STATE_BUILD
# The ID register's value, which the four-state bench's copy of the RTL reads
export SQM_ID_VALUE := 32'h53514D02

FLOW_COMMON := flow/settings.tcl flow/lib.tcl $(GRADE_SDC) constraints/sqm_func.sdc

.PHONY: synth floorplan pdn global_place spares place picture scan-shift ci-place FORCE

synth:        $(BUILD)/synth.v
floorplan:    $(BUILD)/2_floorplan.odb
pdn:          $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_global_place.odb
spares:       $(BUILD)/4_1_spares.odb
place:        $(BUILD)/5_place.odb
picture:      $(BUILD)/place.png

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the checksums of its stage's inputs and is rewritten
# only when one of them differs.
define stamp
	@mkdir -p $(@D) $(LOGS) $(BUILD)/reports
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.inputs: $(if $(ECO_MODE),$(ECO_SRC)/applied) FORCE
	$(call stamp,$(SQM_RTL) flow/synth.tcl flow/settings.tcl $(GRADE_SDC))

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON))

$(BUILD)/pdn.inputs: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON))

$(BUILD)/global_place.inputs: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(BUILD)/3_pdn.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON))

$(BUILD)/spares.inputs: $(BUILD)/4_global_place.odb FORCE
	$(call stamp,$(BUILD)/4_global_place.odb flow/spares.tcl $(FLOW_COMMON))

$(BUILD)/place.inputs: $(BUILD)/4_1_spares.odb FORCE
	$(call stamp,$(BUILD)/4_1_spares.odb flow/place.tcl $(FLOW_COMMON))

# ============================================================================
# Stages
# ============================================================================

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	grep "cells$$" $(BUILD)/reports/synth_stat.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log | { grep -E "FAIL|ERROR|^wns|^tns|^Design area" || true; }

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.inputs
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log | { grep -E "FAIL|ERROR|PSM-0040" || true; }

$(BUILD)/4_global_place.odb: $(BUILD)/global_place.inputs
	SQM_PLACE_STEP=global $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_global_place.log \
	  | { grep -E "FAIL|ERROR|^macros|^unconstrained|^wns|^tns|^Design area" || true; }

$(BUILD)/4_1_spares.odb: $(BUILD)/spares.inputs
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(LOGS)/4_1_spares.log \
	  | { grep -E "FAIL|ERROR|^spare|^unconstrained|^Design area" || true; }

$(BUILD)/5_place.odb: $(BUILD)/place.inputs
	SQM_PLACE_STEP=detail $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log \
	  | { grep -E "FAIL|ERROR|^macros|^rebuffer|^wns|^tns|^Design area" || true; }

$(BUILD)/place.png: $(BUILD)/5_place.odb scripts/layout_png.py
	python3 scripts/layout_png.py $(BUILD)/5_place.def $@ > $(LOGS)/picture.log 2>&1 || { tail -5 $(LOGS)/picture.log; exit 1; }
	tail -1 $(LOGS)/picture.log

# Both pictures read the final DEF as it stands and never rebuild it
.PHONY: density-picture clock-picture

density-picture: $(BUILD)/density.png
clock-picture:   $(BUILD)/clock.png

$(BUILD)/density.png: $(BUILD)/final.def scripts/density_png.py scripts/def_picture.py
	mkdir -p $(LOGS)
	python3 scripts/density_png.py $< $@ > $(LOGS)/density_picture.log 2>&1 || { tail -5 $(LOGS)/density_picture.log; exit 1; }
	tail -5 $(LOGS)/density_picture.log

$(BUILD)/clock.png: $(BUILD)/final.def scripts/clock_png.py scripts/def_picture.py
	mkdir -p $(LOGS)
	python3 scripts/clock_png.py $< $@ > $(LOGS)/clock_picture.log 2>&1 || { tail -5 $(LOGS)/clock_picture.log; exit 1; }
	cat $(LOGS)/clock_picture.log

# The final layout with every spare cell marked
.PHONY: spare-picture
spare-picture: $(BUILD)/spares.png

$(BUILD)/spares.png: $(BUILD)/final.def $(BUILD)/views/sqm_spares.txt scripts/layout_png.py
	mkdir -p $(LOGS)
	awk '!/^#/ {print $$2}' $(BUILD)/views/sqm_spares.txt > $(BUILD)/spare_cells.txt
	python3 scripts/layout_png.py $< $@ --mark $(BUILD)/spare_cells.txt > $(LOGS)/spare_picture.log 2>&1 \
	  || { tail -5 $(LOGS)/spare_picture.log; exit 1; }
	tail -2 $(LOGS)/spare_picture.log

# Setup endpoints by cause at one grade, on sign-off's slow extraction. The
# grade is read per session (SQM_GRADE), as in the own checks, so that
# CAUSES_GRADE=140 on a GRADE=150 build never rebuilds a stage.
CAUSES_GRADE  ?= $(GRADE)
CAUSES_MARGIN ?= 0.3
CAUSES_SPEF   ?= build/signoff/$(basename $(notdir $(call signoff_config,$(CAUSES_GRADE))))/parasitics/slow_1p08V_125C.spef
CAUSES_OUT    ?= $(BUILD)/causes_$(CAUSES_GRADE)

.PHONY: path-causes
path-causes:
	test -f $(BUILD)/final.odb || { echo "FAIL: no final database $(BUILD)/final.odb"; exit 1; }
	test -f $(CAUSES_SPEF) || { echo "FAIL: no sign-off extraction $(CAUSES_SPEF)"; exit 1; }
	SQM_GRADE=$(CAUSES_GRADE) SQM_MARGIN=$(CAUSES_MARGIN) SQM_ODB=$(BUILD)/final.odb SQM_SPEF=$(CAUSES_SPEF) \
	  SQM_OUT=$(CAUSES_OUT) $(OPENROAD) scripts/path_causes.tcl 2>&1 | tee $(LOGS)/path_causes_$(CAUSES_GRADE).log \
	  | grep -E "^(FAIL|worst|paths)"
	! grep -q "^FAIL" $(LOGS)/path_causes_$(CAUSES_GRADE).log
	python3 scripts/path_causes.py $(CAUSES_OUT) --margin $(CAUSES_MARGIN) | tee $(LOGS)/path_causes_$(CAUSES_GRADE).txt

# ============================================================================
# Power measurement
# ============================================================================

# Breakdown of one sign-off run's power, by default the run of this grade's
# configuration on this build.
RUN ?= build/signoff/$(basename $(notdir $(call signoff_config,$(GRADE))))

.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(BUILD)
	python3 scripts/power_breakdown.py $(RUN) --out $(BUILD)/power_breakdown > /dev/null
	head -12 $(BUILD)/power_breakdown.txt

# Own estimate on the placed (STAGE=place) or clocked (STAGE=cts) database,
# with a sign-off run's workload activity and, optionally, gate duties from
# DUTY (one gate and its duty a line, tab-separated). ANNOTATE=all is only
# for a database of the workload's own synthesis.
STAGE    ?= place
ACTIVITY ?= $(RUN)/activity/activity.tcl
DUTY     ?=
ANNOTATE ?= registers

.PHONY: power-estimate
power-estimate:
	mkdir -p $(LOGS)
	SQM_STAGE=$(STAGE) SQM_ACTIVITY=$(ACTIVITY) SQM_DUTY=$(DUTY) SQM_ANNOTATE=$(ANNOTATE) \
	  $(OPENROAD) scripts/power_estimate.tcl 2>&1 | tee $(LOGS)/power_estimate_$(STAGE).log \
	  | grep -E "^(FAIL|Error|stage|pins|gate|estimate)"

# ============================================================================
# Scan shift simulation
# ============================================================================

scan-shift: $(BUILD)/5_place.odb
	python3 scripts/scan_shift.py $(BUILD) 2>&1 | tee $(LOGS)/scan_shift.log

# ============================================================================
# CI
# ============================================================================

# The spare check must fail on a copy of the database with one cluster
# removed, and pass on the database itself
SPARE_FAULT_CLUSTER := spare_12_2

ci-place: $(BUILD)/4_1_spares.odb
	SQM_ODB=$(BUILD)/4_1_spares.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log \
	  | { grep -E "^(PASS|FAIL)" || true; }
	$(MAKE) spare-faults SPARE_FAULT_ODB=$(BUILD)/4_1_spares.odb
	$(SIGNOFF) --early $(BUILD)/4_1_spares.odb --out build/signoff-early

.PHONY: spare-fault
spare-fault:
	SQM_ODB=$(SPARE_FAULT_ODB) SQM_SPARE_CLUSTER=$(SPARE_FAULT_CLUSTER) SQM_FAULT_ODB=$(BUILD)/spare_fault.odb \
	  $(OPENROAD) scripts/spare_fault.tcl > $(LOGS)/spare_fault.log 2>&1 || { tail -5 $(LOGS)/spare_fault.log; exit 1; }
	if SQM_ODB=$(BUILD)/spare_fault.odb $(OPENROAD) scripts/check_spares.tcl > $(LOGS)/spare_fault_check.log 2>&1; then \
	  echo "FAIL: the spare check passed with $(SPARE_FAULT_CLUSTER) removed"; exit 1; fi
	grep -q "^FAIL spare_grid .*missing: $(SPARE_FAULT_CLUSTER)" $(LOGS)/spare_fault_check.log \
	  || { cat $(LOGS)/spare_fault_check.log; echo "FAIL: the spare check failed for another reason"; exit 1; }
	grep "^FAIL spare_grid" $(LOGS)/spare_fault_check.log
	rm -f $(BUILD)/spare_fault.odb

# ============================================================================
# Spare check faults
# ============================================================================

# Each target plants one change in a copy of SPARE_FAULT_ODB and requires
# the spare check to fail on it, for that reason alone. spare-fault-use takes
# two spares into use as a change would, lists the first, and requires the
# check to pass the listed one and fail the other on every item it changed.
SPARE_FAULT_LISTED   := spare_12_2_inv_0
SPARE_FAULT_UNLISTED := spare_12_2_inv_1
SPARE_FAULT_TIE      := spare_12_2_tielo_0
SPARE_FAULT_CHECK     = SQM_ODB=$(BUILD)/$@.odb $(OPENROAD) scripts/check_spares.tcl

.PHONY: spare-faults spare-fault-use spare-fault-tie spare-fault-shift

spare-faults: spare-fault spare-fault-use spare-fault-tie spare-fault-shift

spare-fault-use:
	mkdir -p $(LOGS)
	SQM_ODB=$(SPARE_FAULT_ODB) SQM_SPARE_FAULT=connect SQM_SPARE_CELLS="$(SPARE_FAULT_LISTED) $(SPARE_FAULT_UNLISTED)" \
	  SQM_FAULT_ODB=$(BUILD)/$@.odb $(OPENROAD) scripts/spare_fault.tcl > $(LOGS)/spare_fault_use.log 2>&1 \
	  || { tail -5 $(LOGS)/spare_fault_use.log; exit 1; }
	echo $(SPARE_FAULT_LISTED) > $(BUILD)/spare_fault_used.txt
	if SQM_SPARES_USED=$(BUILD)/spare_fault_used.txt $(SPARE_FAULT_CHECK) > $(LOGS)/spare_fault_use_check.log 2>&1; then \
	  echo "FAIL: the spare check passed with $(SPARE_FAULT_UNLISTED) in use and not listed"; exit 1; fi
	items=$$(grep "^FAIL spare_" $(LOGS)/spare_fault_use_check.log | cut -d' ' -f2 | xargs); \
	if [ "$$items" != "spare_ties spare_outputs spare_kept" ] \
	    || [ $$(grep "^FAIL spare_" $(LOGS)/spare_fault_use_check.log | grep -c "$(SPARE_FAULT_UNLISTED)") -ne 3 ] \
	    || grep "^FAIL spare_" $(LOGS)/spare_fault_use_check.log | grep -q "$(SPARE_FAULT_LISTED)" \
	    || ! grep -q "^PASS spare_used " $(LOGS)/spare_fault_use_check.log; then \
	  cat $(LOGS)/spare_fault_use_check.log; echo "FAIL: the spare check failed for another reason"; exit 1; fi
	grep -E "^(FAIL|PASS) spare_(ties|outputs|kept|used)" $(LOGS)/spare_fault_use_check.log
	rm -f $(BUILD)/$@.odb $(BUILD)/spare_fault_used.txt

spare-fault-tie:
	mkdir -p $(LOGS)
	SQM_ODB=$(SPARE_FAULT_ODB) SQM_SPARE_FAULT=tie SQM_SPARE_CELLS=$(SPARE_FAULT_TIE) \
	  SQM_FAULT_ODB=$(BUILD)/$@.odb $(OPENROAD) scripts/spare_fault.tcl > $(LOGS)/spare_fault_tie.log 2>&1 \
	  || { tail -5 $(LOGS)/spare_fault_tie.log; exit 1; }
	if $(SPARE_FAULT_CHECK) > $(LOGS)/spare_fault_tie_check.log 2>&1; then \
	  echo "FAIL: the spare check passed with a logic input on $(SPARE_FAULT_TIE)"; exit 1; fi
	if [ $$(grep -c "^FAIL spare_" $(LOGS)/spare_fault_tie_check.log) -ne 1 ] \
	    || ! grep -q "^FAIL spare_ties .*$(patsubst %_tielo_0,%_low_0,$(SPARE_FAULT_TIE)) feeds" $(LOGS)/spare_fault_tie_check.log; then \
	  cat $(LOGS)/spare_fault_tie_check.log; echo "FAIL: the spare check failed for another reason"; exit 1; fi
	grep "^FAIL spare_ties" $(LOGS)/spare_fault_tie_check.log
	rm -f $(BUILD)/$@.odb

spare-fault-shift:
	mkdir -p $(LOGS)
	SQM_ODB=$(SPARE_FAULT_ODB) SQM_SPARE_FAULT=shift SQM_FAULT_ODB=$(BUILD)/$@.odb \
	  $(OPENROAD) scripts/spare_fault.tcl > $(LOGS)/spare_fault_shift.log 2>&1 \
	  || { tail -5 $(LOGS)/spare_fault_shift.log; exit 1; }
	if $(SPARE_FAULT_CHECK) > $(LOGS)/spare_fault_shift_check.log 2>&1; then \
	  echo "FAIL: the spare check passed with every cluster shifted by one pitch"; exit 1; fi
	if [ $$(grep -c "^FAIL spare_" $(LOGS)/spare_fault_shift_check.log) -ne 1 ] \
	    || ! grep -q "^FAIL spare_grid .*over half a pitch away" $(LOGS)/spare_fault_shift_check.log; then \
	  cat $(LOGS)/spare_fault_shift_check.log; echo "FAIL: the spare check failed for another reason"; exit 1; fi
	grep "^FAIL spare_grid" $(LOGS)/spare_fault_shift_check.log
	rm -f $(BUILD)/$@.odb

# ============================================================================
# Clock tree and routing
# ============================================================================

.PHONY: cts route check-clock check-hold-share

cts:   $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb

$(BUILD)/cts.inputs: $(BUILD)/5_place.odb FORCE
	$(call stamp,$(BUILD)/5_place.odb flow/cts.tcl $(FLOW_COMMON))

$(BUILD)/shift.inputs: $(BUILD)/6_1_cts.odb FORCE
	$(call stamp,$(BUILD)/6_1_cts.odb flow/shift.tcl constraints/sqm_shift.sdc $(FLOW_COMMON))

$(BUILD)/route.inputs: $(BUILD)/6_cts.odb FORCE
	$(call stamp,$(BUILD)/6_cts.odb flow/route.tcl $(FLOW_COMMON))

# The tree is built and repaired in func mode, then balanced for shift in a
# session of its own with the shift constraints.
$(BUILD)/6_1_cts.odb: $(BUILD)/cts.inputs
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log \
	  | { grep -E "FAIL|ERROR|^gate|^mean|^register arrival|^hold buffers|^[a-z_]+ +(slow|fast) +(setup|hold)|^wns|^tns" || true; }

$(BUILD)/6_cts.odb: $(BUILD)/shift.inputs
	$(OPENROAD) flow/shift.tcl 2>&1 | tee $(LOGS)/6_shift.log \
	  | { grep -E "FAIL|ERROR|^round [0-9]+ [a-z]+_clk|^shift|^port hold|^[a-z_]+ +(slow|fast) +(setup|hold)" || true; }

$(BUILD)/7_route.odb: $(BUILD)/route.inputs
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/7_route.log \
	  | { grep -E "FAIL|ERROR|^port diodes|overflow|^global route floor|^stopped|^router violations|^[a-z_]+ +(slow|fast) +(setup|hold)|^wns|^tns" || true; }

# Each grade reads its own period, so the clock reports and the Liberty
# check run once for every grade in GRADES, with logs kept apart. A session
# takes its grade from SQM_GRADE alone, which leaves the stamps as they are.
check-clock: $(BUILD)/final.odb
	failed=""; \
	for grade in $(GRADES); do \
	  for corner in slow fast; do \
	    SQM_GRADE=$$grade SQM_ODB=$< SQM_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	      | tee $(LOGS)/clock_$${corner}_$$grade.log | grep -E "^(PASS|FAIL)" || failed="$$failed $$corner/$$grade"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL clock report at:$$failed"; exit 1; fi

check-hold-share: $(BUILD)/final.odb
	SQM_ODB=$< $(OPENROAD) scripts/hold_share.tcl 2>&1 | tee $(LOGS)/hold_share.log | grep -E "^(PASS|FAIL)"

# The flat session writes the table that the model session compares with
.PHONY: check-liberty
check-liberty: $(BUILD)/views/sqm_slow.lib $(BUILD)/views/sqm_fast.lib
	failed=""; \
	for grade in $(GRADES); do \
	  for corner in slow fast; do \
	    SQM_GRADE=$$grade SQM_CORNER=$$corner SQM_SIDE=flat $(OPENROAD) scripts/liberty_check.tcl \
	        > $(LOGS)/liberty_flat_$${corner}_$$grade.log 2>&1 \
	      && SQM_GRADE=$$grade SQM_CORNER=$$corner SQM_SIDE=model $(OPENROAD) scripts/liberty_check.tcl 2>&1 \
	        | tee $(LOGS)/liberty_$${corner}_$$grade.log | grep -E "^(PASS|FAIL)" \
	      || { grep -h "^FAIL" $(LOGS)/liberty_flat_$${corner}_$$grade.log || true; failed="$$failed $$corner/$$grade"; }; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL liberty check at:$$failed"; exit 1; fi

# ============================================================================
# ECO, final database and hand-off views
# ============================================================================

.PHONY: eco final gds views

SRAM_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

eco:   $(BUILD)/8_3_eco.odb
final: $(BUILD)/final.odb
gds:   $(BUILD)/final.gds
views: $(BUILD)/final.gds $(addprefix $(BUILD)/views/sqm_,slow.lib typ.lib fast.lib) $(BUILD)/views/sdc.stamp \
       $(BUILD)/views/sqm_spares.txt

$(BUILD)/recover.inputs: $(BUILD)/7_route.odb FORCE
	$(call stamp,$(BUILD)/7_route.odb $(BUILD)/7_route.spef flow/eco.tcl flow/recover.tcl flow/clock_trim.tcl $(FLOW_COMMON))

$(BUILD)/eco.inputs: $(BUILD)/7_1_recover.odb FORCE
	$(call stamp,$(BUILD)/7_1_recover.odb $(BUILD)/7_1_recover.spef flow/eco.tcl $(FLOW_COMMON))

$(BUILD)/eco2.inputs: $(BUILD)/8_eco.odb FORCE
	$(call stamp,$(BUILD)/8_eco.odb $(BUILD)/8_eco.spef flow/eco.tcl $(FLOW_COMMON))

$(BUILD)/eco3.inputs: $(BUILD)/8_2_eco.odb FORCE
	$(call stamp,$(BUILD)/8_2_eco.odb $(BUILD)/8_2_eco.spef flow/eco.tcl $(FLOW_COMMON))

$(BUILD)/eco4.inputs: $(BUILD)/8_2b_eco.odb FORCE
	$(call stamp,$(BUILD)/8_2b_eco.odb $(BUILD)/8_2b_eco.spef flow/eco_setup.tcl $(FLOW_COMMON))

$(BUILD)/eco_shift.inputs: $(BUILD)/8_2c_eco.odb FORCE
	$(call stamp,$(BUILD)/8_2c_eco.odb $(BUILD)/8_2c_eco.spef flow/eco_shift.tcl constraints/sqm_shift.sdc $(FLOW_COMMON))

$(BUILD)/final.inputs: $(BUILD)/8_3_eco.odb FORCE
	$(call stamp,$(BUILD)/8_3_eco.odb flow/final.tcl $(FLOW_COMMON))

ECO_LINES := FAIL|ERROR|^eco cells|^router violations|^(before|after) the ECO|^[a-z_]+ +(slow|fast) +(setup|hold)|^wns|^tns

# Power recovery on the routed wires, ahead of the repair rounds
$(BUILD)/7_1_recover.odb: $(BUILD)/recover.inputs
	SQM_ECO_INPUT=7_route SQM_ECO_OUTPUT=7_1_recover SQM_ECO_RECOVER=1 $(OPENROAD) flow/eco.tcl 2>&1 \
	  | tee $(LOGS)/7_1_recover.log | { grep -E "$(ECO_LINES)|^recovery|^slack histogram|^endpoints|^power estimate|^clock trim" || true; }

$(BUILD)/8_eco.odb: $(BUILD)/eco.inputs
	SQM_ECO_INPUT=7_1_recover $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/8_eco.log | { grep -E "$(ECO_LINES)" || true; }

# The shift-mode round adds delay cells only, on the extracted wiring
ifeq ($(ECO_MODE),)
$(BUILD)/8_3_eco.odb: $(BUILD)/eco_shift.inputs
	SQM_ECO_INPUT=8_2c_eco $(OPENROAD) flow/eco_shift.tcl 2>&1 | tee $(LOGS)/8_3_eco.log \
	  | { grep -E "$(ECO_LINES)|^round [0-9]+ [a-z]+_clk|^shift|^eco delay|^macro input slew" || true; }
endif

# A second and a third round repair what the round before left once routed,
# on its extracted parasitics. In R25 the second round's repair reached
# +0.102 ns on its estimate, and its routed buffers read -0.124 ns.
#
# A round that crashes in the resizer (signal 11) hands its input on
# unchanged, and the rounds after it repair what it would have: R29's third
# round and R37's second crashed in the setup repair's buffer removal after
# a net whose stored global route reached only part of its pins (RSZ-0074).
# Any other failure stops the flow.
define eco_round
	SQM_ECO_INPUT=$(1) SQM_ECO_OUTPUT=$(2) $(OPENROAD) flow/eco.tcl > $(LOGS)/$(2).log 2>&1 \
	  || { grep -q "^Signal 11 received" $(LOGS)/$(2).log && cp $(BUILD)/$(1).odb $(BUILD)/$(2).odb \
	       && cp $(BUILD)/$(1).spef $(BUILD)/$(2).spef \
	       && echo "round $(2) crashed (signal 11), $(1) stands for it" >> $(LOGS)/$(2).log; }
	grep -E "$(ECO_LINES)|^round [0-9a-z_]+ crashed" $(LOGS)/$(2).log || true
endef

$(BUILD)/8_2_eco.odb: $(BUILD)/eco2.inputs
	$(call eco_round,8_eco,8_2_eco)

$(BUILD)/8_2b_eco.odb: $(BUILD)/eco3.inputs
	$(call eco_round,8_2_eco,8_2b_eco)

# A fourth round repairs setup with the incremental router closed and
# routes the changed nets after it
$(BUILD)/8_2c_eco.odb: $(BUILD)/eco4.inputs
	$(OPENROAD) flow/eco_setup.tcl 2>&1 | tee $(LOGS)/8_2c_eco.log \
	  | { grep -E "$(ECO_LINES)|^setup repair" || true; }

# The netlist, abstract and parasitics are written with the final database
$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/9_final.log | { grep -E "FAIL|ERROR|^wns|^tns|^Design area" || true; }

$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py $(BUILD)/final.def $@ $(SRAM_MASTERS) 2>&1 | tee $(LOGS)/10_stream.log | grep -E "^(FAIL|gds)"

$(BUILD)/views/sqm.lef $(BUILD)/views/sqm.v $(BUILD)/views/sqm.spef: $(BUILD)/final.odb ;

# One session for each corner, so that no corner's delays leak into another's
# model. The flat session writes its corner's parasitics, the raw model and
# the flat port slack; a second session times the raw model on a shell, and
# each port arc is then padded by the difference.
$(BUILD)/views/sqm_%.lib: $(BUILD)/final.odb $(BUILD)/views/sqm.spef flow/views.tcl flow/model_shell.tcl flow/liberty_pad.py
	SQM_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/11_liberty_$*.log | grep -E "^(FAIL|raw model|spef)"
	SQM_CORNER=$* SQM_VIEW_STEP=model $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/11_model_$*.log | grep -E "^(FAIL|slack table)"
	python3 flow/liberty_pad.py $(BUILD)/views/raw/sqm_$*.lib $(BUILD)/views/raw/flat_$*.txt \
	  $(BUILD)/views/raw/model_$*.txt $@ 2>&1 | tee $(LOGS)/11_pad_$*.log | grep -E "^(FAIL|liberty)"

ifeq ($(ECO_MODE),)
$(BUILD)/views/sqm_spares.txt: $(BUILD)/final.odb flow/spare_list.tcl
	SQM_ODB=$< $(OPENROAD) flow/spare_list.tcl 2>&1 | tee $(LOGS)/11_spares.log | grep -E "^(FAIL|spare list)"
endif

$(BUILD)/views/sdc.stamp: $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	cp constraints/*.sdc $(@D)/
	touch $@

# The abstract and the models are committed under views/, and sign-off holds
# them to the ones rebuilt ([[rebuilt]] in signoff/sqm.toml). Each carries
# the banner of the script that wrote it.
RELEASED_VIEWS := sqm.lef sqm_slow.lib sqm_typ.lib sqm_fast.lib sqm_spares.txt
VIEWS_DIR      := $(if $(ECO_MODE),views/eco,views)

.PHONY: release-views
release-views: $(addprefix $(BUILD)/views/,$(RELEASED_VIEWS))
	mkdir -p $(VIEWS_DIR)
	for view in $(RELEASED_VIEWS); do \
	  head -3 $(BUILD)/views/$$view | grep -q "written by flow/" || { echo "FAIL: $$view has no generator banner"; exit 1; }; \
	  cp $(BUILD)/views/$$view $(VIEWS_DIR)/$$view; \
	done
	ls -l $(addprefix $(VIEWS_DIR)/,$(RELEASED_VIEWS))

# The offset report is a generated, committed file, written from the clock
# reports of one grade (GRADE), whose period its slack is for. The build
# writes its own before sign-off, which holds the committed one to it.
OFFSET_TABLE := constraints/sqm_offsets$(if $(ECO_MODE),_eco).sdc
OFFSET_BUILT := $(BUILD)/offsets/sqm_offsets.sdc
OFFSET_RUN   ?= the flow at GRADE=$(GRADE)

.PHONY: offset-report offset-table
offset-report: $(BUILD)/final.odb
	$(MAKE) check-clock GRADES=$(GRADE)
	mkdir -p $(dir $(OFFSET_BUILT))
	python3 scripts/offset_table.py $(LOGS)/clock_slow_$(GRADE).log $(LOGS)/clock_fast_$(GRADE).log \
	  $(BUILD)/final_offset_paths_slow_$(GRADE).txt $(BUILD)/final_offset_paths_fast_$(GRADE).txt \
	  --grade $(GRADE) --run "$(OFFSET_RUN)" --name $(notdir $(OFFSET_TABLE)) > $(OFFSET_BUILT).new
	mv $(OFFSET_BUILT).new $(OFFSET_BUILT)

offset-table: offset-report
	cp $(OFFSET_BUILT) $(OFFSET_TABLE)

# ============================================================================
# Spare trial: metal-only change on a copy of the routed database
# ============================================================================

# Two spare inverters of one cluster go into a nearby net, with a spare
# diode on it. Only the changed nets are routed, every other net is held as
# special wiring, and the trial works on copies in its own folder.
SQM_TRIAL_ODB ?= $(BUILD)/final.odb
SQM_TRIAL_DEF ?= $(BUILD)/final.def
TRIAL         := $(BUILD)/spare_trial
TRIAL_LINES   := FAIL|ERROR|^trial|^router violations|Found [0-9]+ net

.PHONY: spare-trial spare-trial-signoff

spare-trial:
	rm -rf $(TRIAL)
	mkdir -p $(TRIAL) $(LOGS)
	SQM_TRIAL_DIR=$(TRIAL) SQM_TRIAL_ODB=$(SQM_TRIAL_ODB) SQM_TRIAL_DEF=$(SQM_TRIAL_DEF) \
	  $(OPENROAD) flow/spare_trial.tcl 2>&1 | tee $(LOGS)/spare_trial_edit.log | { grep -E "$(TRIAL_LINES)" || true; }
	python3 flow/def_splice.py hold $(TRIAL)/patched.def $(TRIAL)/changed_nets.txt $(TRIAL)/scratch.def \
	  | tee $(LOGS)/spare_trial_hold.log
	SQM_TRIAL_DIR=$(TRIAL) SQM_TRIAL_STEP=route $(OPENROAD) flow/spare_trial.tcl 2>&1 \
	  | tee $(LOGS)/spare_trial_route.log | { grep -E "$(TRIAL_LINES)" || true; }
	python3 flow/def_splice.py splice $(TRIAL)/patched.def $(TRIAL)/routed.def $(TRIAL)/changed_nets.txt \
	  $(TRIAL)/spliced.def | tee $(LOGS)/spare_trial_splice.log
	SQM_TRIAL_DIR=$(TRIAL) SQM_TRIAL_STEP=final $(OPENROAD) flow/spare_trial.tcl 2>&1 \
	  | tee $(LOGS)/spare_trial_final.log | { grep -E "$(TRIAL_LINES)" || true; }
	$(PYTHON_EXE) flow/stream.py $(TRIAL)/trial.def $(TRIAL)/trial.gds $(SRAM_MASTERS) 2>&1 \
	  | tee $(LOGS)/spare_trial_stream.log | grep -E "^(FAIL|gds)"
	python3 flow/def_splice.py compare $(TRIAL)/start.def $(TRIAL)/trial.def $(TRIAL)/changed_nets.txt \
	  $(TRIAL)/frozen_except.toml | tee $(LOGS)/spare_trial_compare.log

spare-trial-signoff:
	signoff run signoff/sqm_spare_trial.toml -D trial=$(TRIAL) --only frozen,antenna,routing \
	  --out $(TRIAL)/signoff -j 4

# ============================================================================
# Sign-off from a clean build
# ============================================================================

.PHONY: signoff signoff-base own-checks

# Every step runs, and the summary lists each one that failed. The parts
# that read the period run at every grade in GRADES, the others once. The
# spare grid is checked where it was placed and again on the final database.
FLOORPLAN_ODB := $(if $(ECO_MODE),$(BASE_BUILD),$(BUILD))/4_1_spares.odb
SPARES_USED   := $(if $(ECO_MODE),SQM_SPARES_USED=$(BUILD)/eco_spares_used.txt)

own-checks:
	mkdir -p $(LOGS)
	failed=""; \
	for grade in $(GRADES); do \
	  $(MAKE) check-clock GRADES=$$grade   || failed="$$failed check-clock@$$grade"; \
	  $(MAKE) check-liberty GRADES=$$grade || failed="$$failed check-liberty@$$grade"; \
	done; \
	$(MAKE) check-hold-share  || failed="$$failed hold-share"; \
	SQM_ODB=$(FLOORPLAN_ODB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LOGS)/check_floorplan.log | grep -E "^(PASS|FAIL)" || failed="$$failed floorplan"; \
	$(SPARES_USED) SQM_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/check_spares.tcl 2>&1 \
	  | tee $(LOGS)/check_spares.log | grep -E "^(PASS|FAIL)" || failed="$$failed spares"; \
	python3 scripts/scan_shift.py $(BUILD) --netlist $(BUILD)/views/sqm.v 2>&1 | tee $(LOGS)/scan_shift.log \
	  || failed="$$failed scan-shift"; \
	scripts/four_state.sh     || failed="$$failed four-state"; \
	for grade in $(GRADES); do \
	  SQM_GRADE=$$grade scripts/reset_assert.sh 2>&1 | tee $(LOGS)/reset_assert_$$grade.log \
	    || failed="$$failed reset-assert@$$grade"; \
	done; \
	echo "$$failed" > $(LOGS)/own_checks.failed; \
	if [ -n "$$failed" ]; then echo "own checks FAILED:$$failed"; exit 1; fi; \
	echo "own checks PASSED"

# Both grades' sign-off runs and the own checks judge the one build side by
# side, each run into its own folder (build/signoff/sqm, build/signoff/sqm150).
# This is release 1.4's sign-off, kept to rebuild the base; make signoff
# signs off the ECO (section Release 1.4.1 below).
SIGNOFF_JOBS ?= 7

signoff-base:
	rm -rf $(BUILD)
	$(MAKE) views
	$(MAKE) offset-report
	failed=""; \
	$(foreach grade,$(GRADES),signoff run $(call signoff_config,$(grade)) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  > $(LOGS)/signoff_$(grade).log 2>&1 & pid_$(grade)=$$!; ) \
	$(MAKE) own-checks > $(LOGS)/own_checks.log 2>&1 || failed="$$failed own-checks($$(xargs < $(LOGS)/own_checks.failed 2>/dev/null))"; \
	$(foreach grade,$(GRADES),wait $$pid_$(grade) || failed="$$failed signoff@$(grade)"; ) \
	$(foreach grade,$(GRADES),tail -n 3 $(LOGS)/signoff_$(grade).log; ) \
	grep -E "^(PASS|FAIL)|own checks" $(LOGS)/own_checks.log; \
	if [ -n "$$failed" ]; then echo "make signoff FAILED:$$failed"; exit 1; fi; \
	echo "make signoff PASSED"

# ============================================================================
# Own checks
# ============================================================================

.PHONY: four-state reset-assert ci

four-state:
	scripts/four_state.sh

reset-assert:
	for grade in $(GRADES); do SQM_GRADE=$$grade scripts/reset_assert.sh || exit 1; done

ci:
	scripts/ci.sh

# ============================================================================
# Lockstep against the folded RTL
# ============================================================================

# Every bench run drives the ECO's patched RTL and the folded reference (tests/lockstep)
# side by side and stops on the first output port that differs. The
# workload run also writes the clock gate and register activity table.
LOCKSTEP_BUILD := build/lockstep
LOCKSTEP_FAULT := tests/lockstep/config_gate_fault.patch
LOCKSTEP_JOBS  := 4

.PHONY: lockstep lockstep-activity lockstep-fault lockstep-reference

lockstep: $(ECO_SRC)/applied
	SQM_LOCKSTEP_RTL=$(ECO_SRC)/rtl SQM_LOCKSTEP_BUILD=$(LOCKSTEP_BUILD) SQM_LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) scripts/lockstep.sh

lockstep-activity: $(ECO_SRC)/applied
	SQM_LOCKSTEP_RTL=$(ECO_SRC)/rtl SQM_LOCKSTEP_BUILD=$(LOCKSTEP_BUILD)_activity SQM_LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) \
	  SQM_LOCKSTEP_TESTS=test=workload scripts/lockstep.sh
	head -4 $(LOCKSTEP_BUILD)_activity/activity.tsv

# The planted fault drops one load cycle of the register bank's clock gate,
# and must stop the workload run on a port mismatch and on nothing else
lockstep-fault: $(ECO_SRC)/applied
	rm -rf $(LOCKSTEP_BUILD)_fault
	mkdir -p $(LOCKSTEP_BUILD)_fault
	cp -r $(ECO_SRC)/rtl $(LOCKSTEP_BUILD)_fault/rtl
	patch -s -p1 -d $(LOCKSTEP_BUILD)_fault < $(LOCKSTEP_FAULT)
	if SQM_LOCKSTEP_RTL=$(LOCKSTEP_BUILD)_fault/rtl SQM_LOCKSTEP_BUILD=$(LOCKSTEP_BUILD)_fault/run \
	    SQM_LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) SQM_LOCKSTEP_TESTS=test=workload scripts/lockstep.sh \
	    > $(LOCKSTEP_BUILD)_fault/lockstep.log 2>&1; then \
	  cat $(LOCKSTEP_BUILD)_fault/lockstep.log; echo "FAIL: the lockstep passed with $(LOCKSTEP_FAULT)"; exit 1; fi
	if [ $$(grep -c "^FAIL" $(LOCKSTEP_BUILD)_fault/lockstep.log) -ne 1 ] \
	    || ! grep -q "^FAIL  test=workload .*MISMATCH at" $(LOCKSTEP_BUILD)_fault/lockstep.log; then \
	  cat $(LOCKSTEP_BUILD)_fault/lockstep.log; echo "FAIL: the lockstep failed for another reason"; exit 1; fi
	grep "^FAIL" $(LOCKSTEP_BUILD)_fault/lockstep.log
	grep -h "^LOCKSTEP MISMATCH" $(LOCKSTEP_BUILD)_fault/run/runs/*.log
	echo "lockstep-fault: PASS (mismatch found with $(LOCKSTEP_FAULT))"

lockstep-reference:
	scripts/lockstep_reference.sh a3e61cf tests/lockstep/sqm_ref.sv tests/lockstep/ref_packet_release.patch

# ============================================================================
# Release 1.4.1: packet start held at the end of a flush, metal-only ECO
# ============================================================================

# The released RTL, bench, model and cases stay as they are. The ECO's
# changes are patches under eco/, applied in order to a copy that the ECO
# synthesis and the ECO configurations read.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src base-checksum eco-picture
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch >> $(ECO_SRC)/patch.log 2>&1 \
	    || { cat $(ECO_SRC)/patch.log; echo "FAIL: $$patch does not apply"; exit 1; }; \
	done
	md5sum $(ECO_PATCHES) > $@

# The ECO starts only from release 1.4's own final DEF (R39 and R40). The
# check never builds the base, which make signoff does ahead of it.
base-checksum:
	@test -f $(BASE_BUILD)/final.def || { echo "FAIL: no $(BASE_BUILD)/final.def"; exit 1; }
	@read -r expected name < eco/release_1_4_final_def.md5; \
	actual=$$(md5sum < $(BASE_BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "FAIL: $(BASE_BUILD)/final.def is $$actual, release 1.4's is $$expected"; exit 1; \
	fi; \
	echo "release 1.4 final DEF checksum $$actual matches"

# Edit on the base database, a held-net route of the changed nets alone,
# their wiring spliced back, and the final stage's input written. The final
# DEF is then compared with the start: only the changed nets may differ.
ECO_DIR   := $(BUILD)/eco_packet_start
ECO_STEPS := FAIL|ERROR|^eco |^router violations|^held|^spliced|^changed nets|^wns|^tns

ifneq ($(ECO_MODE),)
$(BUILD)/eco_packet_start.inputs: $(BUILD)/synth.v FORCE
	$(MAKE) BUILD=$(BASE_BUILD) base-checksum
	$(call stamp,$(BUILD)/synth.v $(addprefix $(BASE_BUILD)/,final.odb final.def final.spef scan_chains.txt) \
	  flow/eco_packet_start.tcl flow/def_splice.py flow/eco_wires.py $(FLOW_COMMON))

$(BUILD)/8_3_eco.odb: $(BUILD)/eco_packet_start.inputs
	cp $(BASE_BUILD)/scan_chains.txt $(BUILD)/scan_chains.txt
	SQM_BASE_BUILD=$(BASE_BUILD) $(OPENROAD) flow/eco_packet_start.tcl 2>&1 | tee $(LOGS)/8_1_eco_edit.log \
	  | { grep -E "$(ECO_STEPS)" || true; }
	python3 flow/def_splice.py hold $(ECO_DIR)/patched.def $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/scratch.def \
	  | tee $(LOGS)/8_2_eco_hold.log
	SQM_ECO_STEP=route $(OPENROAD) flow/eco_packet_start.tcl 2>&1 | tee $(LOGS)/8_2_eco_route.log \
	  | { grep -E "$(ECO_STEPS)" || true; }
	python3 flow/def_splice.py splice $(ECO_DIR)/patched.def $(ECO_DIR)/routed.def $(ECO_DIR)/changed_nets.txt \
	  $(ECO_DIR)/spliced.def | tee $(LOGS)/8_2_eco_splice.log
	python3 flow/eco_wires.py $(ECO_DIR)/spliced.def $(BASE_BUILD)/final.def $(ECO_DIR)/changed_nets.txt \
	  $(ECO_DIR)/wires.def | tee -a $(LOGS)/8_2_eco_splice.log
	SQM_BASE_BUILD=$(BASE_BUILD) SQM_ECO_STEP=final $(OPENROAD) flow/eco_packet_start.tcl 2>&1 | tee $(LOGS)/8_3_eco.log \
	  | { grep -E "$(ECO_STEPS)" || true; }

# Only the changed nets may differ from release 1.4's final DEF
.PHONY: eco-compare
eco-compare: $(BUILD)/final.odb
	python3 flow/def_splice.py compare $(BASE_BUILD)/final.def $(BUILD)/final.def $(ECO_DIR)/changed_nets.txt \
	  $(ECO_DIR)/frozen_except.toml | tee $(LOGS)/eco_compare.log

# The used spares are marked in the released spare list
$(BUILD)/views/sqm_spares.txt: $(BUILD)/final.odb flow/spare_list.tcl $(BUILD)/eco_spares_used.txt
	SQM_ODB=$< $(OPENROAD) flow/spare_list.tcl 2>&1 | tee $(LOGS)/11_spares.log | grep -E "^(FAIL|spare list)"
	python3 flow/eco_spares_mark.py $@ $(BUILD)/eco_spares_used.txt | tee -a $(LOGS)/11_spares.log
endif

# Release 1.4 is rebuilt and its checksum checked, the ECO is applied, and
# both ECO configurations and the own checks judge the ECO database side by
# side, each run into its own folder (build/signoff/sqm_eco, sqm150_eco)
signoff:
	rm -rf $(BASE_BUILD) $(ECO_BUILD) $(ECO_SRC) build/reset_assert build/four_state
	$(MAKE) BUILD=$(BASE_BUILD) final
	$(MAKE) BUILD=$(BASE_BUILD) base-checksum
	$(MAKE) BUILD=$(ECO_BUILD) views
	$(MAKE) BUILD=$(ECO_BUILD) eco-compare
	$(MAKE) BUILD=$(ECO_BUILD) offset-report
	failed=""; \
	$(foreach grade,$(GRADES),signoff run $(call eco_config,$(grade)) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  > $(ECO_BUILD)/logs/signoff_$(grade).log 2>&1 & pid_$(grade)=$$!; ) \
	$(MAKE) BUILD=$(ECO_BUILD) own-checks > $(ECO_BUILD)/logs/own_checks.log 2>&1 \
	  || failed="$$failed own-checks($$(xargs < $(ECO_BUILD)/logs/own_checks.failed 2>/dev/null))"; \
	$(foreach grade,$(GRADES),wait $$pid_$(grade) || failed="$$failed signoff@$(grade)"; ) \
	$(foreach grade,$(GRADES),tail -n 3 $(ECO_BUILD)/logs/signoff_$(grade).log; ) \
	grep -E "^(PASS|FAIL)|own checks" $(ECO_BUILD)/logs/own_checks.log; \
	if [ -n "$$failed" ]; then echo "make signoff FAILED:$$failed"; exit 1; fi; \
	echo "make signoff PASSED"

# The used spares and the rerouted nets on the final layout
eco-picture: $(BUILD)/final.def scripts/eco_png.py scripts/def_picture.py
	python3 scripts/eco_png.py $< $(BUILD)/eco.png --used $(BUILD)/eco_spares_used.txt \
	  --nets $(ECO_DIR)/changed_nets.txt > $(LOGS)/eco_picture.log 2>&1 || { tail -5 $(LOGS)/eco_picture.log; exit 1; }
	cat $(LOGS)/eco_picture.log
