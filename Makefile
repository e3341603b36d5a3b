# ISB chip: unit tests, sign-off runs and the implementation flow

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include flow/flow.mk
include scripts/checks.mk

.PHONY: test unit-buffer unit-link unit-ring unit-hostio bench-core bench-chip cov-core cov-chip
.PHONY: scan-sim-place scan-sim-bad
.PHONY: core-checks model clean fourstate fourstate-bad

# the test command of the README, run by CI
test:
	scripts/run_checks.sh unit-buffer unit-link unit-ring unit-hostio mutant-tests mutant-tests-bad \
	  mutant-proofs mutant-proofs-bad \
	  fourstate fourstate-bad bench-core bench-chip cov-core cov-chip \
	  isb_core-place core-checks scan-sim-place scan-sim-bad early-core early-chip antenna-gds-bad \
	  keepout-gds-bad keepout-fill

# unit testbenches
unit-buffer:
	$(MAKE) -C tests/buffer sim

unit-link:
	tests/link/run.sh

unit-ring:
	tests/ring/run.sh
	NUM_EP=4 tests/ring/run.sh scheduler
	NUM_EP=12 tests/ring/run.sh scheduler

unit-hostio:
	tests/hostio/run.sh

# RTL mutants, each against its unit bench, and a harmless patch that must be
# reported as survived
.PHONY: mutant-tests mutant-tests-bad
mutant-tests:
	tests/cases/mutants/run.sh

mutant-tests-bad:
	out=$$(tests/cases/mutants/run.sh tests/cases/mutants/bad/comment_only.patch); status=$$?; \
	echo "$$out"; [ $$status -ne 0 ] && grep -q '^survived comment_only' <<< "$$out"

# mutant equivalence proofs
.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs:
	tests/cases/mutants/proofs/run.sh

mutant-proofs-bad:
	out=$$(tests/cases/mutants/proofs/run.sh clk_rst_host_core_bad frame_rx_request_last_bad ring_mgr_released_bad); \
	status=$$?; echo "$$out"; [ $$status -ne 0 ] && \
	grep -q '^failed clk_rst_host_core_bad: assertion .* fails at step' <<< "$$out" && \
	grep -q '^failed frame_rx_request_last_bad: assertion .* fails at step' <<< "$$out" && \
	grep -q '^failed ring_mgr_released_bad: assertion .* fails at step' <<< "$$out"

# chip testbench at both levels; mutants at the partition, which holds all the RTL but the pads
bench-core:
	signoff run signoff/isb_core.toml --only lock,design,bench,mutants --out build/signoff/bench-core

bench-chip:
	signoff run signoff/isb_chip.toml --only lock,design,bench,mutants --out build/signoff/bench-chip

# ITPs behind requests in the host event FIFO, chip testbench on the RTL
.PHONY: probe-itp-queue
probe-itp-queue:
	tests/probe/run_itp_queue.sh

# third boundary inside a scheduler sweep with the queue slot full, fails on the RTL
.PHONY: probe-sweep-overlap
probe-sweep-overlap:
	tests/probe/run_sweep_overlap.sh

# link reset between a failed frame's close and the abort of its open, fails on the RTL
.PHONY: probe-cut-after-orphan
probe-cut-after-orphan:
	tests/probe/run_cut_after_orphan.sh

# line and branch coverage of all runs, at both levels
cov-core:
	signoff run signoff/isb_core.toml --only lock,design,bench,coverage --out build/signoff/cov-core

cov-chip:
	signoff run signoff/isb_chip.toml --only lock,design,bench,coverage --out build/signoff/cov-chip

# scan shift through the four chains of the placed isb_core, and broken copies that must fail
scan-sim-place: isb_core-place
	tests/scan/run.sh $(CORE_RESULTS)/3_place.odb build/scan/place

scan-sim-bad: scan-sim-place
	tests/cases/scan/run_bad.sh build/scan/place/isb_core.v build/scan/bad

# placed design against the floorplan and scan targets, and the check seen to fail on a bad input
core-checks: isb_core-place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad

# pad table of doc/pads.rst, from the pad plan, the chip's RTL and its functional constraints
.PHONY: pads-doc
pads-doc:
	OUTPUT=doc/pads_table.rst openroad -no_init -no_splash -exit scripts/pad_table.tcl

model:
	model/run.sh

clean:
	rm -rf build/*

# four-state simulation, and the same check on an RTL copy that must fail it
fourstate:
	tests/fourstate/run.sh

fourstate-bad:
	tests/cases/fourstate/drop_bc_reset.sh rtl build/fourstate/bad_rtl
	! tests/fourstate/run.sh build/fourstate/bad_rtl

# Sign-off of both levels from the sources: isb_core to GDS and its views, its full
# sign-off run, then isb_chip to GDS and its run, then the project's own scripts,
# which read both runs.
.PHONY: signoff signoff-core signoff-chip views scan-sim

signoff-core: isb_core-final
	signoff run signoff/isb_core.toml --out build/signoff/isb_core

signoff-chip: isb_chip-gds
	signoff run signoff/isb_chip.toml --out build/signoff/isb_chip

# scan shift of the final netlist with the delays of the slow and the fast corner
scan-sim: isb_core-final
	tests/scan/run.sh -c $(SIGNOFF_SLOW)=$(CORE_SPEF_slow) -c $(SIGNOFF_FAST)=$(CORE_SPEF_fast) \
	  $(CORE_RESULTS)/6_final.odb build/scan/final

# The project's checks run one by one, so that a failing one leaves the others' figures.
signoff:
	scripts/run_checks.sh isb_core-views signoff-core isb_chip-gds signoff-chip \
	  scan-sim flat-timing bank-report utilization ir-levels antenna-gds keepout-gds project-checks-bad

# Hand-off views: each level's GDS, netlist and SPEF, its constraints of both modes,
# and isb_core's LEF and Liberty for every corner
VIEWS = build/views
views: isb_core-views isb_chip-gds
	mkdir -p $(VIEWS)
	cp $(CORE_VIEWS_DIR)/isb_core.lef $(CORE_VIEWS_DIR)/isb_core_slow.lib $(CORE_VIEWS_DIR)/isb_core_typ.lib \
	  $(CORE_VIEWS_DIR)/isb_core_fast.lib $(VIEWS)/
	for stem in gds v; do \
	  cp $(CORE_RESULTS)/6_final.$$stem $(VIEWS)/isb_core.$$stem || exit 1; \
	done
	cp $(CORE_VIEWS_DIR)/isb_core_slow.spef $(CORE_VIEWS_DIR)/isb_core_typ.spef \
	  $(CORE_VIEWS_DIR)/isb_core_fast.spef $(VIEWS)/
	cat flow/isb_core/func.sdc flow/isb_core/htx_window.sdc > $(VIEWS)/isb_core.sdc
	cp flow/isb_core/shift.sdc $(VIEWS)/isb_core_shift.sdc
	for stem in gds v; do \
	  cp $(CHIP_RESULTS)/6_final.$$stem $(VIEWS)/isb_chip.$$stem || exit 1; \
	done
	cp $(CHIP_RESULTS)/6_final_slow.spef $(VIEWS)/isb_chip_slow.spef
	cp $(CHIP_RESULTS)/6_final.spef $(VIEWS)/isb_chip_typ.spef
	cp $(CHIP_RESULTS)/6_final_fast.spef $(VIEWS)/isb_chip_fast.spef
	cp flow/isb_chip/func.sdc $(VIEWS)/isb_chip.sdc
	cp flow/isb_chip/shift.sdc $(VIEWS)/isb_chip_shift.sdc
	ls -l $(VIEWS)
