SHELL := /bin/bash
export TMPDIR := /tmp

RTL := $(shell python3 scripts/design_files.py rtl)
BENCH := $(shell python3 scripts/design_files.py bench)
SIM_MODELS := sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_R.v
SIGNOFF_CONFIG := signoff/fle.toml

.PHONY: all rtl-gen lint bench model ci test check early signoff release clean

all: place

# RTL
rtl-gen:
	python3 scripts/gen_h3.py rtl/fle_h3_pkg.sv

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module fle_top $(RTL) $(SIM_MODELS)

# BENCH
build/bench/Vfle_tb: $(RTL) $(BENCH) $(SIM_MODELS)
	mkdir -p build/bench
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module fle_tb -Mdir build/bench/obj $(SIM_MODELS) $(RTL) $(BENCH) -o ../Vfle_tb >build/bench/build.log 2>&1 \
		|| { tail -30 build/bench/build.log; exit 1; }

bench: build/bench/Vfle_tb
	@status=0; \
	while read -r run; do \
		name=$$(echo $$run | tr -d '+' | tr ' =' ',_'); \
		start=$$(date +%s.%N); \
		build/bench/Vfle_tb $$run +verilator+quiet +period_ns=0.8333 >build/bench/$$name.log 2>&1; \
		last=$$(grep -v "^- " build/bench/$$name.log | tail -1); \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		printf '%-28s %6.1f s  %s\n' "$$run" $$seconds "$$last"; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done < <(python3 scripts/design_files.py runs); \
	exit $$status

# PROTOCOL MODELS
model:
	$(MAKE) -C model model

# FLOW
include flow/flow.mk
include flow/backend.mk
include eco/trim.mk

# PROJECT CHECKS
include scripts/checks.mk

# SIGN-OFF
check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: build/fle/base/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/fle/base/3_place.odb

ci:
	.ci/run

# The whole sign-off of both revisions from a clean checkout: the base flow to GDS, the trimmed revision by ECO
# on the base's final database, the hand-off views of both, the sign-off command on both, the project's own
# checks on both final layouts and the kept-edge comparison.
FINAL_DB := build/fle/base/final.odb
TRIM_DB := build/fle/trim/final.odb
SIGNOFF_TRIM_CONFIG := signoff/fle_trim.toml

# Every part runs even when an earlier one fails, and the target fails if any did. The views, the trim and the
# own checks run beside the sign-off command, which reads none of their output. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
signoff: build/fle/base/final.gds
	@mkdir -p build/checks/trim; status=0; \
	$(MAKE) trim > build/checks/trim.log 2>&1 & trim=$$!; \
	$(MAKE) views > build/checks/views.log 2>&1 & views=$$!; \
	$(MAKE) checks SCAN_DB=$(FINAL_DB) SLVT_DB=$(FINAL_DB) CLOCK_DB=$(FINAL_DB) > build/checks/checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/fle || status=1; \
	wait $$checks || status=1; cat build/checks/checks.log; \
	$(MAKE) check-clock-report-case CLOCK_DB=$(FINAL_DB) || status=1; \
	FLE_CHECK_DB=$(FINAL_DB) openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl || status=1; \
	$(MAKE) check-base-table || status=1; \
	wait $$views || status=1; tail -n 5 build/checks/views.log; \
	wait $$trim || { status=1; tail -n 30 build/checks/trim.log; }; \
	$(MAKE) views FLE_BUILD=build/fle/trim > build/checks/views_trim.log 2>&1 & trim_views=$$!; \
	$(MAKE) checks CHECKS_DIR=build/checks/trim SCAN_DB=$(TRIM_DB) SLVT_DB=$(TRIM_DB) CLOCK_DB=$(TRIM_DB) \
		> build/checks/trim/checks.log 2>&1 & trim_checks=$$!; \
	signoff run $(SIGNOFF_TRIM_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/fle_trim || status=1; \
	wait $$trim_checks || status=1; cat build/checks/trim/checks.log; \
	FLE_REVISION=trim FLE_CHECK_DB=$(TRIM_DB) openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl || status=1; \
	$(MAKE) check-kept-edges || status=1; \
	wait $$trim_views || status=1; tail -n 5 build/checks/views_trim.log; \
	exit $$status

# FIGURES FOR THE INTEGRATION NOTES
# Least slack by SRAM at SS and FF on sign-off's extraction of the base revision, and the Liberty views' arcs.
.PHONY: sram-margins view-arcs
sram-margins:
	set -o pipefail; for corner in SS FF; do \
		FLE_CORNER=$$corner FLE_CHECK_DB=$(FINAL_DB) FLE_CHECK_SPEF=build/signoff/fle/parasitics/$$corner.spef \
			openroad -no_init -threads 4 -exit scripts/sram_margins.tcl | sed -n '/^SRAM margins/,$$p' || exit 1; \
	done

view-arcs:
	python3 scripts/view_arcs.py build/handoff/base/fle_top_SS.lib build/handoff/base/fle_top_TT.lib \
		build/handoff/base/fle_top_FF.lib build/handoff/trim/fle_top_SS.lib

# The release runs of the sign-off command on both revisions, after make signoff.
release:
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/fle-release; \
	status=$$?; signoff run $(SIGNOFF_TRIM_CONFIG) --release --out build/signoff/fle_trim-release || status=1; \
	exit $$status

# The test command of every landing: bench and mutants, the flow through placement, the early sign-off of the
# placed database, the floorplan and scan targets, release 1.0's pins and SRAMs, the scan flush of the placed
# netlist and the bad cases. The clock report's case needs a tree, so the tree stage runs too.
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early build/fle/base/3_place.odb
	$(MAKE) check-floorplan check-floorplan-case
	$(MAKE) check-base-table BASE_TABLE_DB=build/fle/base/3_place.odb
	$(MAKE) check-scan-flush check-scan-flush-case check-reset-xcheck-case check-slvt-share-case \
		check-kept-edges-case check-base-table-case
	$(MAKE) cts
	$(MAKE) check-clock-report-case CLOCK_DB=build/fle/base/4_cts.odb

clean:
	rm -rf build/bench build/fle
