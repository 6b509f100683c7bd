# HAND-OFF VIEWS
# Every view is made from the final database and the files the finish stage wrote with it.
VIEWS ?= $(CURDIR)/build/views
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_DONE ?= $(STAMPS)/finish.done
VIEWS_THREADS ?= 2
VIEWS_MODES := func shift

views_top := sapodilla_eq
views_odb = $(VIEWS_RESULTS)/6_final.odb
views_work := $(VIEWS)/work
views_libs = $(wordlist 2,999,$(shell $(ORFS) print-$(if $(filter slow,$(1)),SLOW,FAST)_LIB_FILES))
views_time = /usr/bin/time -a -o $(or $(2),$(VIEWS))/logs/elapsed.txt -f '$(1) %e s %M KB'
views_openroad = openroad -exit -no_init -threads $(VIEWS_THREADS)

.PHONY: views views-check views-check-bad

# PARASITICS
# The kit's extraction rules hold one RC model, the nominal one, so the final SPEF stands for both corners. A SPEF
# that the flow writes for one corner (6_final_slow.spef) is taken for it instead.
views_rc = $(if $(wildcard $(VIEWS_RESULTS)/6_final_$(1).spef),$(1),nominal)
views_spef = $(VIEWS)/$(views_top)_rc_$(call views_rc,$(1)).spef

$(VIEWS)/$(views_top)_rc_%.spef: $(VIEWS_DONE)
	@mkdir -p $(@D)/logs
	cp $(if $(filter nominal,$*),$(VIEWS_RESULTS)/6_final.spef,$(VIEWS_RESULTS)/6_final_$*.spef) $@

# LAYOUT AND NETLIST
$(VIEWS)/$(views_top).gds: $(VIEWS_DONE)
	@mkdir -p $(@D)/logs
	cp $(VIEWS_RESULTS)/6_final.gds $@

$(VIEWS)/$(views_top).v: $(VIEWS_DONE)
	@mkdir -p $(@D)/logs
	cp $(VIEWS_RESULTS)/6_final.v $@

# ABSTRACT AND PIN FILE
$(VIEWS)/$(views_top).lef $(VIEWS)/$(views_top).pins &: $(VIEWS_DONE) scripts/views/abstract.tcl
	@mkdir -p $(views_work) $(VIEWS)/logs
	VIEWS_ODB=$(views_odb) VIEWS_WORK=$(views_work) VIEWS_LEF=$(VIEWS)/$(views_top).lef \
	VIEWS_PINS=$(VIEWS)/$(views_top).pins \
		$(call views_time,abstract) $(views_openroad) scripts/views/abstract.tcl > $(VIEWS)/logs/abstract.log 2>&1 \
		|| { tail -n 20 $(VIEWS)/logs/abstract.log; exit 1; }

# CONSTRAINTS
# Each mode's constraints are read as sign-off reads them, on the final database with both corners, and written
# with every value resolved.
$(VIEWS)/%.sdc: constraints/%.sdc $(VIEWS_DONE) $(call views_spef,slow) $(call views_spef,fast) scripts/views/constraints.tcl
	@mkdir -p $(VIEWS)/logs
	VIEWS_ODB=$(views_odb) VIEWS_MODE=$* VIEWS_SDC=$< VIEWS_OUT=$@ \
	VIEWS_SLOW_LIBS="$(call views_libs,slow)" VIEWS_FAST_LIBS="$(call views_libs,fast)" \
	VIEWS_SPEF_SLOW=$(call views_spef,slow) VIEWS_SPEF_FAST=$(call views_spef,fast) \
		$(call views_time,constraints_$*) $(views_openroad) scripts/views/constraints.tcl > $(VIEWS)/logs/constraints_$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS)/logs/constraints_$*.log; exit 1; }

# LIBERTY
# Each corner is written in a session that loads that corner alone, so that the fast model carries no slow delay.
# The model is of the functional mode.
$(VIEWS)/$(views_top)_%.lib: $(VIEWS_DONE) $(VIEWS)/func.sdc $(call views_spef,slow) $(call views_spef,fast) \
		scripts/views/liberty.tcl
	@mkdir -p $(views_work)
	VIEWS_ODB=$(views_odb) VIEWS_LIBS="$(call views_libs,$*)" \
	VIEWS_SPEF=$(call views_spef,$*) VIEWS_SDC=$(VIEWS)/func.sdc VIEWS_MODEL_SDC=$(views_work)/model_$*.sdc \
	VIEWS_LIBRARY=$(views_top)_$* VIEWS_TOP=$(views_top) VIEWS_LIB=$@ \
		$(call views_time,liberty_$*) $(views_openroad) scripts/views/liberty.tcl > $(VIEWS)/logs/liberty_$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS)/logs/liberty_$*.log; exit 1; }

views_files := $(VIEWS)/$(views_top).gds $(VIEWS)/$(views_top).v $(VIEWS)/$(views_top).lef $(VIEWS)/$(views_top).pins \
	$(sort $(call views_spef,slow) $(call views_spef,fast)) $(VIEWS_MODES:%=$(VIEWS)/%.sdc) \
	$(VIEWS)/$(views_top)_slow.lib $(VIEWS)/$(views_top)_fast.lib

# CHECKS
# Setup is timed at the slow corner and hold at the fast one, in every mode, from the views alone. Every check runs
# and the target fails if any did. The abstract is held to the supply shapes and pin file of the same build.
views_check_timing = VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_NETLIST=$(1)/$(views_top).v VIEWS_TOP=$(views_top) \
	VIEWS_SPEF=$(subst $(VIEWS)/,$(1)/,$(call views_spef,$(2))) VIEWS_SDC=$(1)/$(3).sdc VIEWS_MODE=$(3) \
	VIEWS_CORNER=$(2) VIEWS_PATH=$(4) VIEWS_REPORT=$(1)/timing_$(3)_$(2).rpt \
	VIEWS_READBACK=$(1)/work/readback_$(3)_$(2).sdc \
	$(call views_time,timing_$(3)_$(2),$(1)) sta -no_init -exit -threads $(VIEWS_THREADS) scripts/views/timing.tcl \
	> $(1)/logs/timing_$(3)_$(2).log 2>&1 || { tail -n 5 $(1)/logs/timing_$(3)_$(2).log; status=1; }; \
	python3 scripts/views/compare_sdc.py $(1)/$(3).sdc $(1)/work/readback_$(3)_$(2).sdc \
	> $(1)/sdc_readback_$(3)_$(2).rpt 2>&1 || { cat $(1)/sdc_readback_$(3)_$(2).rpt; status=1; };

views_check = mkdir -p $(1)/work $(1)/logs; \
	status=0; \
	VIEWS_TECH_LEF=$(word 2,$(shell $(ORFS) print-TECH_LEF)) VIEWS_LEF=$(1)/$(views_top).lef VIEWS_TOP=$(views_top) \
	VIEWS_PINS=$(1)/$(views_top).pins VIEWS_SUPPLY=$(1)/work/supply_shapes.txt VIEWS_SUPPLY_ALL=$(1)/work/supply_all.txt \
	VIEWS_CORE="$(wordlist 2,5,$(shell $(ORFS) print-CORE_AREA))" VIEWS_REPORT=$(1)/abstract_check.rpt \
		$(call views_time,abstract_check,$(1)) $(views_openroad) scripts/views/check_abstract.tcl > $(1)/logs/abstract_check.log 2>&1 \
		|| { grep FAIL $(1)/abstract_check.rpt || tail -n 5 $(1)/logs/abstract_check.log; status=1; }; \
	$(foreach mode,$(VIEWS_MODES),$(call views_check_timing,$(1),slow,$(mode),max) \
		$(call views_check_timing,$(1),fast,$(mode),min)) \
	grep -H "^worst slack" $(1)/timing_*.rpt; \
	exit $$status

views: $(views_files)
	$(call views_check,$(VIEWS))

views-check:
	$(call views_check,$(VIEWS))

# A SPEF cut short between two nets, a missing SDC and the abstract writer's own output (no whole-core
# obstruction) must each fail the check, and so must an abstract whose stack pads on M8 are not obstructed and
# shift constraints that hold the clock gates' test enable at 1.
VIEWS_BAD ?= $(VIEWS)-bad

views-check-bad: $(views_files)
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/work
	cp $(VIEWS)/$(views_top).v $(VIEWS)/$(views_top).pins $(VIEWS)/func.sdc $(VIEWS_BAD)/
	cp $(views_work)/supply_shapes.txt $(views_work)/supply_all.txt $(VIEWS_BAD)/work/
	cp $(views_work)/abstract_shapes.lef $(VIEWS_BAD)/$(views_top).lef
	for spef in $(sort $(call views_spef,slow) $(call views_spef,fast)); do \
		half=$$(grep -n '^\*D_NET' $$spef | awk -F: '{ line[NR] = $$1 } END { print line[int(NR / 2)] }'); \
		head -n $$(( half - 1 )) $$spef > $(VIEWS_BAD)/$$(basename $$spef); done
	if ( $(call views_check,$(VIEWS_BAD)) ) > $(VIEWS_BAD)/check.log 2>&1; \
	then echo "views check passed a bad views folder"; exit 1; fi
	grep -q "obstructions leave part of the core open" $(VIEWS_BAD)/check.log
	grep -q "cannot open '$(VIEWS_BAD)/shift.sdc'" $(VIEWS_BAD)/check.log
	grep -q "loaded drivers without parasitics" $(VIEWS_BAD)/check.log
	grep FAIL $(VIEWS_BAD)/check.log
	awk '/^  OBS/ { obs = 1 } obs && /^[ \t]*LAYER M8 ;/ { skip = 1; next } skip && /^[ \t]*LAYER / { skip = 0 } \
		skip && /RECT/ { next } { print }' $(VIEWS)/$(views_top).lef > $(VIEWS_BAD)/no_m8_obstruction.lef
	if VIEWS_TECH_LEF=$(word 2,$(shell $(ORFS) print-TECH_LEF)) VIEWS_LEF=$(VIEWS_BAD)/no_m8_obstruction.lef \
		VIEWS_TOP=$(views_top) VIEWS_PINS=$(VIEWS)/$(views_top).pins VIEWS_SUPPLY=$(views_work)/supply_shapes.txt \
		VIEWS_SUPPLY_ALL=$(views_work)/supply_all.txt VIEWS_CORE="$(wordlist 2,5,$(shell $(ORFS) print-CORE_AREA))" \
		VIEWS_REPORT=$(VIEWS_BAD)/abstract_check_m8.rpt $(views_openroad) scripts/views/check_abstract.tcl \
		> $(VIEWS_BAD)/check_m8.log 2>&1; then echo "abstract check passed an abstract without M8 obstructions"; exit 1; fi
	grep "supply shapes outside every pin and obstruction" $(VIEWS_BAD)/check_m8.log
	rm -rf $(VIEWS_BAD)-gates && mkdir -p $(VIEWS_BAD)-gates/work $(VIEWS_BAD)-gates/logs
	cp $(VIEWS)/$(views_top).v $(call views_spef,fast) $(VIEWS_BAD)-gates/
	cat $(VIEWS)/shift.sdc tests/cases/views_shift_gates_held.sdc > $(VIEWS_BAD)-gates/shift.sdc
	if ( status=0; $(call views_check_timing,$(VIEWS_BAD)-gates,fast,shift,min) exit $$status ) \
		> $(VIEWS_BAD)-gates/check.log 2>&1; \
	then echo "views check passed shift constraints that hold the clock gates' test enable"; exit 1; fi
	grep "chain links have no hold slack in shift mode" $(VIEWS_BAD)-gates/logs/timing_shift_fast.log
