# CLOCK AND HOLD REPORTS
# Both read the stage databases and write only below REPORT_DIR.
REPORT_DIR ?= $(BUILD)/reports/clock_hold
REPORT_TREE := REPORT_ODB=$(RESULTS)/4_cts.odb REPORT_SDC=$(RESULTS)/4_cts.sdc
REPORT_FINAL := REPORT_ODB=$(RESULTS)/6_final.odb REPORT_SDC=$(RESULTS)/6_final.sdc REPORT_SPEF=$(RESULTS)/6_final.spef
report_run = openroad -exit -no_init -threads 2

.PHONY: clock-report clock-report-bad hold-report hold-report-bad hold-estimate hold-estimate-bad

clock-report:
	mkdir -p $(REPORT_DIR)
	set -o pipefail; $(REPORT_TREE) REPORT_CSV=$(REPORT_DIR)/clock_tree.csv $(report_run) scripts/clock_report.tcl \
		| tee $(REPORT_DIR)/clock_tree.txt
	set -o pipefail; $(REPORT_FINAL) REPORT_CSV=$(REPORT_DIR)/clock_final.csv $(report_run) scripts/clock_report.tcl \
		| tee $(REPORT_DIR)/clock_final.txt

# A clock the constraints do not define must make the report fail.
clock-report-bad:
	mkdir -p $(REPORT_DIR)
	if $(REPORT_TREE) REPORT_CLOCKS="clk core_clk" $(report_run) scripts/clock_report.tcl \
		> $(REPORT_DIR)/clock_bad.txt 2>&1; then echo "clock report passed an unknown clock"; exit 1; fi
	grep "no clock core_clk" $(REPORT_DIR)/clock_bad.txt

# The final run names the buffers the tree stage already had, so that the later ones are told apart.
hold-report:
	mkdir -p $(REPORT_DIR)
	set -o pipefail; $(REPORT_TREE) REPORT_CHAINS=$(RESULTS)/scan_chains.txt REPORT_CSV=$(REPORT_DIR)/hold_tree.csv \
		$(report_run) scripts/hold_report.tcl | tee $(REPORT_DIR)/hold_tree.txt
	set -o pipefail; $(REPORT_FINAL) REPORT_CHAINS=$(RESULTS)/scan_chains.txt REPORT_CSV=$(REPORT_DIR)/hold_final.csv \
		REPORT_EARLIER=$(REPORT_DIR)/hold_tree.csv $(report_run) scripts/hold_report.tcl | tee $(REPORT_DIR)/hold_final.txt

# A chain file with a damaged header line must make the report fail.
hold-report-bad:
	mkdir -p $(REPORT_DIR)
	sed '1s/^chain /chian /' $(RESULTS)/scan_chains.txt > $(REPORT_DIR)/scan_chains_bad.txt
	if $(REPORT_TREE) REPORT_CHAINS=$(REPORT_DIR)/scan_chains_bad.txt $(report_run) scripts/hold_report.tcl \
		> $(REPORT_DIR)/hold_bad.txt 2>&1; then echo "hold report passed a damaged chain file"; exit 1; fi
	grep "unparsed line" $(REPORT_DIR)/hold_bad.txt

# ROUTED HOLD AGAINST ITS ESTIMATE
# Fast-corner hold slack of every register and SRAM input, at the tree stage with estimated wires (with and
# without its hold buffers) and on the final database, compared path by path.
hold-estimate:
	mkdir -p $(REPORT_DIR)
	$(REPORT_TREE) REPORT_CSV=$(REPORT_DIR)/hold_estimate_tree.csv $(report_run) scripts/hold_estimate.tcl
	$(REPORT_TREE) REPORT_CSV=$(REPORT_DIR)/hold_estimate_unrepaired.csv $(report_run) scripts/hold_unrepaired.tcl
	$(REPORT_FINAL) REPORT_CSV=$(REPORT_DIR)/hold_estimate_final.csv $(report_run) scripts/hold_estimate.tcl
	set -o pipefail; python3 scripts/hold_compare.py $(REPORT_DIR)/hold_estimate_tree.csv \
		$(REPORT_DIR)/hold_estimate_final.csv $(REPORT_DIR)/hold_estimate_unrepaired.csv | tee $(REPORT_DIR)/hold_estimate.txt

# A parasitics file that does not exist must make the estimate fail.
hold-estimate-bad:
	mkdir -p $(REPORT_DIR)
	if $(REPORT_FINAL) REPORT_SPEF=$(REPORT_DIR)/missing.spef REPORT_CSV=$(REPORT_DIR)/hold_estimate_bad.csv \
		$(report_run) scripts/hold_estimate.tcl > $(REPORT_DIR)/hold_estimate_bad.txt 2>&1; \
		then echo "hold estimate passed a missing parasitics file"; exit 1; fi
	grep "cannot read .*missing.spef" $(REPORT_DIR)/hold_estimate_bad.txt
	test ! -e $(REPORT_DIR)/hold_estimate_bad.csv
