CHECKS_DIR := build/checks
SCAN_DB ?= build/fle/base/3_place.odb
SLVT_DB ?= build/fle/base/3_place.odb
CLOCK_DB ?= build/fle/base/4_cts.odb
CASES_DIR := $(CHECKS_DIR)/cases

.PHONY: checks check-scan-flush check-reset-xcheck check-slvt-share check-clock-report
.PHONY: checks-cases check-scan-flush-case check-reset-xcheck-case check-slvt-share-case check-clock-report-case

# PROJECT CHECKS
checks: check-scan-flush check-reset-xcheck check-slvt-share check-clock-report

check-scan-flush:
	scripts/scan_flush.sh $(SCAN_DB) $(CHECKS_DIR)/scan_flush

check-reset-xcheck:
	scripts/reset_xcheck.sh rtl $(CHECKS_DIR)/reset_xcheck

check-slvt-share:
	FLE_CHECK_DB=$(SLVT_DB) openroad -no_init -threads 4 -exit scripts/slvt_share.tcl

check-clock-report:
	scripts/clock_report.sh $(CLOCK_DB) $(CHECKS_DIR)/clock_report

# BAD CASES
# Each case is made from the good input, and its check must fail on it for the reason that the last grep names.
checks-cases: check-scan-flush-case check-reset-xcheck-case check-slvt-share-case check-clock-report-case

check-scan-flush-case:
	@mkdir -p $(CASES_DIR)
	FLE_CHECK_DB=$(SCAN_DB) FLE_CASE_DB=$(CASES_DIR)/scan_flush_gate_test_enable.odb openroad -no_init -exit \
		tests/cases/scan_flush_gate_test_enable.tcl > $(CASES_DIR)/scan_flush.log 2>&1
	! scripts/scan_flush.sh $(CASES_DIR)/scan_flush_gate_test_enable.odb $(CASES_DIR)/scan_flush >> $(CASES_DIR)/scan_flush.log 2>&1
	grep -q "^SCAN FLUSH FAIL$$" $(CASES_DIR)/scan_flush.log
	grep -qE "^chain [0-7] cycle [0-9]+: scan_out" $(CASES_DIR)/scan_flush.log

check-reset-xcheck-case:
	@mkdir -p $(CASES_DIR)
	tests/cases/reset_xcheck_credit_reset.sh $(CASES_DIR)/reset_xcheck_rtl > $(CASES_DIR)/reset_xcheck.log 2>&1
	! scripts/reset_xcheck.sh $(CASES_DIR)/reset_xcheck_rtl $(CASES_DIR)/reset_xcheck >> $(CASES_DIR)/reset_xcheck.log 2>&1
	grep -q "^RESET XCHECK FAIL$$" $(CASES_DIR)/reset_xcheck.log
	grep -qE "^fid_credit is x at clk edge" $(CASES_DIR)/reset_xcheck.log

check-slvt-share-case:
	@mkdir -p $(CASES_DIR)
	FLE_CHECK_DB=$(SLVT_DB) FLE_CASE_DB=$(CASES_DIR)/slvt_share_swap.odb openroad -no_init -exit \
		tests/cases/slvt_share_swap.tcl > $(CASES_DIR)/slvt_share.log 2>&1
	! FLE_CHECK_DB=$(CASES_DIR)/slvt_share_swap.odb openroad -no_init -threads 4 -exit scripts/slvt_share.tcl \
		>> $(CASES_DIR)/slvt_share.log 2>&1
	grep -q "^SLVT SHARE FAIL$$" $(CASES_DIR)/slvt_share.log

check-clock-report-case:
	@mkdir -p $(CASES_DIR)
	FLE_CHECK_DB=$(CLOCK_DB) FLE_CASE_DB=$(CASES_DIR)/clock_report_late_sram.odb openroad -no_init -exit \
		tests/cases/clock_report_late_sram.tcl > $(CASES_DIR)/clock_report.log 2>&1
	! scripts/clock_report.sh $(CASES_DIR)/clock_report_late_sram.odb $(CASES_DIR)/clock_report \
		>> $(CASES_DIR)/clock_report.log 2>&1
	grep -qE "^MISS g_tile\[0\]\.u_tile\.u_bank_0\.u_ram lags its tile" $(CASES_DIR)/clock_report.log
