SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export TMPDIR := /tmp

BUILD ?= $(CURDIR)/build/flow
RESULTS := $(BUILD)/results/asap7/sapodilla_eq/base
REPORTS := $(BUILD)/reports/asap7/sapodilla_eq/base
STAMPS := $(BUILD)/stamps

# The platform sets its own list, so the whole list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

config_section = sed -n '/^\# $(1)$$/,/^$$/p' flow/config.mk

.PHONY: all own-checks ci-resync synth floorplan place cts grt route eco slew slew-check-bad finish ci ci-signoff ci-flow checks views signoff check-floorplan check-floorplan-bad vt-mix layout-image scan-shift scan-shift-bad grid-trials route-image power-report power-report-bad \
	early clean-flow FORCE
all: place

# STAGE INPUTS
# Each stage reruns only when the content of its own inputs changed, whatever their dates.
hash_synth = cat rtl/*.sv; echo '$(DONT_USE)'; \
	$(call config_section,DESIGN); $(call config_section,LIBRARIES AND CORNERS); $(call config_section,SYNTHESIS)
hash_floorplan = cat $(RESULTS)/1_2_yosys.v constraints/func.sdc flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl \
	flow/macros.tcl flow/pdn.tcl; $(call config_section,FLOORPLAN)
hash_place = cat $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/place_repair.tcl; $(call config_section,PLACEMENT)
hash_cts = cat $(RESULTS)/3_place.odb flow/pre_cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/hold_class.tcl \
	flow/port_registers.tcl flow/port_leaves.tcl; \
	$(call config_section,CLOCK TREE)
hash_grt = cat $(RESULTS)/4_cts.odb flow/pre_grt.tcl flow/post_grt.tcl flow/layer_rc.tcl flow/hold_class.tcl \
	flow/port_registers.tcl flow/port_leaves.tcl; \
	$(call config_section,ROUTING); $(call config_section,CLOCK TREE)
hash_route = cat $(RESULTS)/5_1_grt.odb flow/rail_vias_out.tcl flow/rail_vias_in.tcl; $(call config_section,ROUTING); \
	$(call config_section,DETAILED ROUTING)
hash_eco = cat $(RESULTS)/5_3_fillcell.odb flow/extract.tcl flow/eco.tcl flow/recover.tcl flow/layer_rc.tcl
hash_slew = cat $(RESULTS)/5_4_eco.odb flow/extract.tcl flow/slew_pins.tcl flow/slew_repair.tcl flow/slew_route.tcl \
	flow/slew_check.tcl flow/layer_rc.tcl flow/rail_vias_out.tcl flow/rail_vias_in.tcl; $(call config_section,SLEW REPAIR); \
	$(call config_section,DETAILED ROUTING)
hash_finish = cat $(RESULTS)/5_route.odb

previous_synth :=
previous_floorplan := synth
previous_place := floorplan
previous_cts := place
previous_grt := cts
previous_route := grt
previous_eco := route
previous_slew := eco
previous_finish := slew

.SECONDEXPANSION:
$(STAMPS)/%.hash: FORCE | $$(if $$(previous_$$*),$(STAMPS)/$$(previous_$$*).done)
	@mkdir -p $(@D)
	@{ $(hash_$*); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# STAGES
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	ln -sf results/asap7/sapodilla_eq/base/1_2_yosys.v $(BUILD)/synth.v
	touch $@

# Synthesis reads the constraints only for the clock period, so a change to them restarts here.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	cp constraints/func.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	ln -sf results/asap7/sapodilla_eq/base/2_floorplan.odb $(BUILD)/floorplan.odb
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.hash
	$(ORFS) do-place
	ln -sf results/asap7/sapodilla_eq/base/3_place.odb $(BUILD)/placed.odb
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	$(ORFS) do-cts
	touch $@

# Global routing with its repair is a stage of its own, so that a stopped detailed route restarts from it.
$(STAMPS)/grt.done: $(STAMPS)/grt.hash
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.hash
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The last setup misses are repaired on the routed database by threshold-voltage swaps alone, so no wire
# changes. The database is written as 5_4_eco.odb, which the slew stage reads.
# ECO_SPEF_SLOW and ECO_SPEF_FAST may name sign-off's parasitics; without them the stage extracts its own.
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=
$(STAMPS)/eco.done: $(STAMPS)/eco.hash
	$(if $(ECO_SPEF_SLOW),,$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract \
		EXTRACT_ODB=5_3_fillcell.odb EXTRACT_SPEF=5_4_eco.spef)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SPEF_SLOW=$(or $(ECO_SPEF_SLOW),$(RESULTS)/5_4_eco.spef) ECO_SPEF_FAST=$(or $(ECO_SPEF_FAST),$(RESULTS)/5_4_eco.spef)
	touch $@

# Data slew over the limit on the extracted routed wires is repaired by splitting each such net's loads among
# new buffers, a placement and routing ECO on the ECO stage's database (flow/slew_repair.tcl, flow/slew_route.tcl).
# The ECO stage's database and its extraction have the same wires, since its swaps keep every wire. The repaired
# database is extracted again, and flow/slew_check.tcl fails the stage if any pin is still over its limit.
$(STAMPS)/slew.done: $(STAMPS)/slew.hash
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_5_extract_before \
		EXTRACT_ODB=5_4_eco.odb EXTRACT_SPEF=5_5_before.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slew_repair.tcl RUN_LOG_NAME_STEM=5_5_slew_repair \
		SLEW_SPEF=$(RESULTS)/5_5_before.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slew_route.tcl RUN_LOG_NAME_STEM=5_5_slew_route
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_5_extract_after \
		EXTRACT_ODB=5_5_slew.odb EXTRACT_SPEF=5_5_slew.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slew_check.tcl RUN_LOG_NAME_STEM=5_5_slew_check \
		SLEW_SPEF=$(RESULTS)/5_5_slew.spef
	cp $(RESULTS)/5_5_slew.odb $(RESULTS)/5_route.odb
	touch $@

# ORFS's do-finish stops before the GDS, so the merge is named as well.
$(STAMPS)/finish.done: $(STAMPS)/finish.hash
	$(ORFS) do-finish do-gds
	touch $@

synth floorplan place cts grt route eco slew finish: %: $(STAMPS)/%.done

# The slew stage's check must fail on the ECO stage's database, before the repair, with its extraction.
SLEW_BAD := $(BUILD)/slew_bad
slew-check-bad:
	rm -rf $(SLEW_BAD) && mkdir -p $(SLEW_BAD)/results/asap7/sapodilla_eq/base
	cp $(RESULTS)/5_4_eco.odb $(SLEW_BAD)/results/asap7/sapodilla_eq/base/5_5_slew.odb
	cp $(RESULTS)/5_1_grt.sdc $(SLEW_BAD)/results/asap7/sapodilla_eq/base/
	if $(ORFS) WORK_HOME=$(SLEW_BAD) run RUN_SCRIPT=$(CURDIR)/flow/slew_check.tcl RUN_LOG_NAME_STEM=slew_check_bad \
		SLEW_SPEF=$(RESULTS)/5_5_before.spef > $(SLEW_BAD)/check.log 2>&1; \
	then echo "the slew check passed the database before the repair"; exit 1; fi
	grep "slew check:" $(SLEW_BAD)/check.log
	grep -q "pins over their slew limit after the repair" $(SLEW_BAD)/check.log

# CHECKS
FLOORPLAN_ODB ?= $(BUILD)/placed.odb
# The check reads the floorplan stage's reports; FLOORPLAN_REPORTS takes its own output.
FLOORPLAN_REPORTS ?= $(REPORTS)
check_floorplan = CHECK_ODB=$(FLOORPLAN_ODB) CHECK_REPORTS=$(REPORTS) openroad -exit -no_init -threads $(NUM_CORES) \
	scripts/check_floorplan.tcl

VT_NETLIST ?= $(RESULTS)/1_2_yosys.v

vt-mix:
	python3 scripts/vt_mix.py $(VT_NETLIST)

check-floorplan:
	set -o pipefail; $(check_floorplan) | tee $(FLOORPLAN_REPORTS)/check_floorplan.txt

# A flipped combiner bank, a supply strap on M7, an M9 strap without stacks and a stale list of misses must each make
# the check fail.
check-floorplan-bad:
	if CHECK_CASE=tests/cases/floorplan_flipped_macro.tcl $(check_floorplan) > $(FLOORPLAN_REPORTS)/check_floorplan_bad.txt 2>&1; \
	then echo "floorplan check passed a flipped macro"; exit 1; fi
	grep FAIL $(FLOORPLAN_REPORTS)/check_floorplan_bad.txt
	grep -q "is oriented MX" $(FLOORPLAN_REPORTS)/check_floorplan_bad.txt
	if CHECK_CASE=tests/cases/floorplan_m7_strap.tcl $(check_floorplan) > $(FLOORPLAN_REPORTS)/check_floorplan_strap.txt 2>&1; \
	then echo "floorplan check passed a supply strap on M7"; exit 1; fi
	grep FAIL $(FLOORPLAN_REPORTS)/check_floorplan_strap.txt
	grep -q "VDD has 1 straps on M7" $(FLOORPLAN_REPORTS)/check_floorplan_strap.txt
	if CHECK_CASE=tests/cases/floorplan_strap_without_stacks.tcl $(check_floorplan) > $(FLOORPLAN_REPORTS)/check_floorplan_stacks.txt 2>&1; \
	then echo "floorplan check passed a strap without stacks"; exit 1; fi
	grep FAIL $(FLOORPLAN_REPORTS)/check_floorplan_stacks.txt
	grep -q "VDD rail at .* has no stack under the strap at x 4.36" $(FLOORPLAN_REPORTS)/check_floorplan_stacks.txt
	if CHECK_MISSES=tests/cases/floorplan_misses_stale.txt $(check_floorplan) > $(FLOORPLAN_REPORTS)/check_floorplan_misses.txt 2>&1; \
	then echo "floorplan check passed a stale list of misses"; exit 1; fi
	grep -q "listed miss no longer occurs: core is 1.500:1, not 2:1" $(FLOORPLAN_REPORTS)/check_floorplan_misses.txt
	grep -q "unparsed line in the list of misses" $(FLOORPLAN_REPORTS)/check_floorplan_misses.txt

LAYOUT_ODB ?= $(BUILD)/placed.odb

layout-image:
	echo 'read_db $(LAYOUT_ODB); write_def $(basename $(LAYOUT_ODB)).def' | openroad -exit -no_init
	python3 scripts/layout_image.py $(basename $(LAYOUT_ODB)).def $(basename $(LAYOUT_ODB)).png

# GRID TRIALS
# Each candidate grid of runs/grid is built on the tapped floorplan. The first four must fail to connect
# every rail and the last three must connect them.
GRID_FAIL := a_m9_2um b_m8_m9_2um c_m8_m9_1p6um d_narrow_m8_one_grid
GRID_PASS := e_m9_1p6um f_narrow_m8_second_grid g_m9_1p6um_no_halo

grid-trials:
	mkdir -p $(REPORTS)/grid
	for trial in $(GRID_FAIL) $(GRID_PASS); do \
		GRID_ODB=$(RESULTS)/2_3_floorplan_tapcell.odb GRID_VARIANT=runs/grid/$$trial.tcl \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/grid_trial.tcl > $(REPORTS)/grid/$$trial.log 2>&1; \
		echo "$$trial: $$(tail -1 $(REPORTS)/grid/$$trial.log)"; \
	done
	for trial in $(GRID_FAIL); do grep -q "grid trial: fail" $(REPORTS)/grid/$$trial.log || exit 1; done
	for trial in $(GRID_PASS); do grep -q "grid trial: pass" $(REPORTS)/grid/$$trial.log || exit 1; done

# The routed picture of runs/ shows M2 to M7 of the final GDS.
ROUTE_IMAGE ?= $(BUILD)/final_routing.png
PYTHON_EXE ?= python3

route-image:
	$(PYTHON_EXE) scripts/gds_image.py $(RESULTS)/6_final.gds $(ROUTE_IMAGE) 1200

# SCAN SHIFT
# Every chain shifts a pattern through the laid-out netlist, and two corrupted chain files must fail.
SCAN_NETLIST ?= $(RESULTS)/6_final.v

scan-shift:
	tests/gate/scan_shift.sh $(SCAN_NETLIST) $(RESULTS)/scan_chains.txt

scan-shift-bad:
	tests/gate/scan_shift_bad.sh $(SCAN_NETLIST) $(RESULTS)/scan_chains.txt

early:
	signoff run signoff/sapodilla_eq.toml --early $(BUILD)/placed.odb

ci-flow:
	.ci/flow_part.sh

ci-signoff:
	signoff run signoff/sapodilla_eq.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-resync:
	signoff run signoff/sapodilla_eq_resync.toml --only lock,design,bench --out build/signoff-ci-resync

# OWN CHECKS
CHECKS := $(CURDIR)/build/checks

checks:
	mkdir -p $(CHECKS)
	python3 tests/model/test_sapodilla_model.py
	tests/xcheck/run.sh
	rm -rf $(CHECKS)/formal && mkdir -p $(CHECKS)/formal
	cd tests/formal && sby -f --prefix $(CHECKS)/formal/regfile regfile.sby
	for test in tests/unit/lane/test_lane.py tests/unit/combiner/test_combiner.py tests/unit/demapper/test_demapper.py \
		tests/unit/estimator/run_estimator.py tests/unit/estimator/run_bypass.py tests/unit/ingest/run_ingest.py \
		tests/unit/ingest/run_reset.py tests/unit/ingest/run_late.py tests/unit/cordic/run.py tests/unit/tracker/run.py tests/unit/tracker/run_reset.py \
		tests/bench/run.py; do python3 $$test || exit 1; done
	tests/unit/llr_output/run.sh
	tests/unit/register_port/run.sh

ci: ci-signoff ci-resync checks ci-flow

include mk/views.mk

# SIGN-OFF
# Two configurations judge the one layout: the locked bench, and the resynchronization runs with the fault that
# puts back release 1.2's logic. The project's own checks run beside them, with their log in the build folder, and
# the power report reads the first configuration's power table after it. Any failure fails the target.
# RECORD=--record renews runs/signoff.csv.
own-checks: $(STAMPS)/finish.done
	$(MAKE) checks check-floorplan check-floorplan-bad scan-shift scan-shift-bad vt-mix VT_NETLIST=$(RESULTS)/6_final.v

# The two configurations run one after the other: side by side they took more than the machine's 47 GB.
signoff: $(STAMPS)/finish.done
	status=0; \
	$(MAKE) own-checks > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/sapodilla_eq.toml --out build/signoff/sapodilla_eq $(RECORD) || status=$$?; \
	signoff run signoff/sapodilla_eq_resync.toml --out build/signoff/sapodilla_eq_resync $(RECORD) \
		> $(BUILD)/signoff_resync.log 2>&1 || status=1; \
	tail -n 40 $(BUILD)/signoff_resync.log; \
	if ! wait $$own; then status=1; echo "own checks failed: $(BUILD)/own_checks.log"; fi; \
	tail -n 30 $(BUILD)/own_checks.log; \
	$(MAKE) power-report power-report-bad || status=1; \
	exit $$status

# CLOCK AND HOLD REPORTS
include mk/reports.mk

# POWER BY GROUP
# Sign-off's power step leaves a table of every instance. A damaged line and a table that misses the SRAMs must
# each make the report fail.
POWER_DIR ?= $(CURDIR)/build/signoff/sapodilla_eq
power_report = python3 scripts/power_report.py

power-report:
	mkdir -p $(BUILD)/power
	set -o pipefail; $(power_report) $(POWER_DIR)/power/instances.tsv $(POWER_DIR)/report.json \
		signoff/sapodilla_eq.limits.toml | tee $(BUILD)/power/power_report.txt

power-report-bad:
	mkdir -p $(BUILD)/power
	sed '2s/\t[^\t]*$$//' $(POWER_DIR)/power/instances.tsv > $(BUILD)/power/instances_damaged.tsv
	if $(power_report) $(BUILD)/power/instances_damaged.tsv $(POWER_DIR)/report.json signoff/sapodilla_eq.limits.toml \
		> $(BUILD)/power/bad_line.txt 2>&1; then echo "power report passed a damaged line"; exit 1; fi
	grep "unparsed line 2" $(BUILD)/power/bad_line.txt
	grep -v fakeram $(POWER_DIR)/power/instances.tsv > $(BUILD)/power/instances_no_sram.tsv
	if $(power_report) $(BUILD)/power/instances_no_sram.tsv $(POWER_DIR)/report.json signoff/sapodilla_eq.limits.toml \
		> $(BUILD)/power/bad_sum.txt 2>&1; then echo "power report passed a table without SRAMs"; exit 1; fi
	grep "do not add up" $(BUILD)/power/bad_sum.txt

clean-flow:
	rm -rf $(BUILD)
