# ORFS runs of isb_core (synthesis to placement) and of the isb_chip pad ring

FLOW_HOME ?= /opt/orfs/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

CORE_WORK = $(CURDIR)/build/isb_core
CORE_RESULTS = $(CORE_WORK)/results/ihp-sg13g2/isb_core/base
CORE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/isb_core/config.mk WORK_HOME=$(CORE_WORK)

CHIP_WORK = $(CURDIR)/build/isb_chip
CHIP_RESULTS = $(CHIP_WORK)/results/ihp-sg13g2/isb_chip/base
CHIP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/isb_chip/config.mk WORK_HOME=$(CHIP_WORK)

.PHONY: isb_core-synth isb_core-floorplan isb_core-place isb_core-abstract
.PHONY: isb_chip-synth isb_chip-floorplan check-floorplan check-floorplan-bad early-core early-chip

# The kit's SRAM Liberty states A_DOUT's 64 fF limit in farads under a pF unit, which
# the resizer reads as zero (RSZ-0169), so the flow reads copies with the limit in pF.
SRAM_VIEW = RM_IHPSG13_1P_2048x64_c2_bm_bist
SRAM_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(CORE_WORK)/lib/$(SRAM_VIEW)_$(corner).lib)

$(CORE_WORK)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

# Each stage runs again only when the content of its inputs changed, since a
# checkout laid anew gives every file a new date (scripts/stage.sh).
CORE_SYNTH_INPUTS = rtl/*.v flow/isb_core/config.mk flow/isb_core/func.sdc flow/isb_core/flow.sdc $(SRAM_LIBS)
CORE_FLOORPLAN_INPUTS = $(addprefix flow/isb_core/,outline.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl tracks.tcl fastroute.tcl) \
  flow/isb_chip/pad_plan.tcl
CORE_PLACE_INPUTS = $(addprefix flow/isb_core/,scan_chains.tcl place_checks.tcl io_cells.tcl legal_checks.tcl)
CORE_CTS_INPUTS = $(addprefix flow/isb_core/,pre_cts.tcl gate_buffers.tcl clock_regions.tcl htx_spine.tcl cts.tcl corner_slack.tcl)
CORE_GRT_INPUTS = flow/isb_core/grt.tcl flow/isb_core/dont_touch_nets.tcl
CORE_ROUTE_INPUTS = flow/isb_core/route.mk flow/isb_core/drt.tcl flow/isb_core/drt_antennas.tcl flow/isb_core/dont_touch_nets.tcl

isb_core-synth: $(SRAM_LIBS)
	scripts/stage.sh isb_core-synth "$(CORE_SYNTH_INPUTS)" \
	  bash -c "$(CORE_ORFS) clean_synth && $(CORE_ORFS) synth"

# The outline is computed from the synthesized area before the floorplan is made.
isb_core-floorplan: isb_core-synth
	scripts/stage.sh isb_core-floorplan "build/stamps/isb_core-synth $(CORE_FLOORPLAN_INPUTS)" \
	  bash -c "RESULTS_DIR=$(CORE_RESULTS) OUTLINE_MK=$(CORE_WORK)/outline.mk \
	    openroad -no_init -no_splash -exit flow/isb_core/outline.tcl && \
	    $(CORE_ORFS) clean_floorplan && $(CORE_ORFS) do-floorplan"

isb_core-place: isb_core-floorplan
	scripts/stage.sh isb_core-place "build/stamps/isb_core-floorplan $(CORE_PLACE_INPUTS)" \
	  bash -c "$(CORE_ORFS) clean_place && $(CORE_ORFS) do-place"

isb_core-abstract: isb_core-place
	mkdir -p $(CORE_WORK)/views
	CORE_ODB=$(CORE_RESULTS)/3_place.odb CORE_LEF=$(CORE_WORK)/views/isb_core.lef STDCELL_LEF=$(PLATFORM_LEFS)/sg13g2_stdcell.lef \
	  openroad -no_init -no_splash -exit flow/isb_core/abstract.tcl

check-floorplan: isb_core-place
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  $(CORE_RESULTS)/3_place.odb flow/isb_core/config.mk

# The check must fail on a bank turned R90, on signals allowed up to TopMetal1, on a
# cut scan chain and on a scan_out taken past its gate.
check-floorplan-bad: isb_core-place
	mkdir -p build/flow
	PLACED_ODB=$(CORE_RESULTS)/3_place.odb TURNED_ODB=build/flow/3_place_turned.odb \
	  openroad -no_init -no_splash -exit tests/cases/check_floorplan/turn_bank.tcl
	! openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  build/flow/3_place_turned.odb flow/isb_core/config.mk $(CORE_RESULTS)/1_synth.odb
	! openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  $(CORE_RESULTS)/3_place.odb tests/cases/check_floorplan/topmetal1.mk
	PLACED_ODB=$(CORE_RESULTS)/3_place.odb CUT_ODB=build/flow/3_place_cut.odb \
	  openroad -no_init -no_splash -exit tests/cases/check_floorplan/cut_chain.tcl
	! openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  build/flow/3_place_cut.odb flow/isb_core/config.mk $(CORE_RESULTS)/1_synth.odb
	PLACED_ODB=$(CORE_RESULTS)/3_place.odb UNGATED_ODB=build/flow/3_place_ungated.odb \
	  openroad -no_init -no_splash -exit tests/cases/check_floorplan/ungate_scan_out.tcl
	! openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  build/flow/3_place_ungated.odb flow/isb_core/config.mk $(CORE_RESULTS)/1_synth.odb

early-core: isb_core-place
	signoff run signoff/isb_core.toml --early $(CORE_RESULTS)/3_place.odb --out build/signoff-early-core

# Yosys alone: the netlist needs no view of isb_core, which stays a black box. Its
# timing views are kept out, since the front end would take their cell for the RTL's.
isb_chip-synth:
	$(CHIP_ORFS) CORE_VIEWS=$(CHIP_WORK)/no_views $(CHIP_RESULTS)/1_2_yosys.v

early-chip: isb_chip-synth
	signoff run signoff/isb_chip.toml --early $(CHIP_RESULTS)/1_2_yosys.v --out build/signoff-early-chip

isb_core-place-report: isb_core-place
	RESULTS_DIR=$(CORE_RESULTS) SRAM_LIB_DIR=$(CORE_WORK)/lib \
	  openroad -no_init -no_splash -exit flow/isb_core/report_place.tcl | tee $(CORE_WORK)/place_timing.rpt

# layout picture of the placed partition
PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
isb_core-place-picture: isb_core-place
	echo 'read_db $(CORE_RESULTS)/3_place.odb; write_def $(CORE_WORK)/3_place.def' | \
	  openroad -no_init -no_splash -exit
	DEF=$(CORE_WORK)/3_place.def PNG=$(CORE_WORK)/placed.png \
	  LEFS="$(PLATFORM_LEFS)/sg13g2_tech.lef $(PLATFORM_LEFS)/sg13g2_stdcell.lef $(PLATFORM_LEFS)/$(SRAM_VIEW).lef" \
	  $${PYTHON_EXE:-python3} flow/picture.py

# layout picture of the routed partition
isb_core-final-picture:
	DEF=$(CORE_RESULTS)/6_final.def PNG=$(CORE_WORK)/final.png SIZE=1200 \
	  LEFS="$(PLATFORM_LEFS)/sg13g2_tech.lef $(PLATFORM_LEFS)/sg13g2_stdcell.lef $(PLATFORM_LEFS)/$(SRAM_VIEW).lef" \
	  $${PYTHON_EXE:-python3} flow/picture.py

# Clock tree and global route of isb_core. The global route stops short of detailed
# routing, so that its overflow and timing can be judged first.
.PHONY: isb_core-cts isb_core-grt

isb_core-cts: isb_core-place
	scripts/stage.sh isb_core-cts "build/stamps/isb_core-place $(CORE_CTS_INPUTS)" \
	  bash -c "$(CORE_ORFS) clean_cts && $(CORE_ORFS) do-cts"

isb_core-grt: isb_core-cts
	scripts/stage.sh isb_core-grt "build/stamps/isb_core-cts $(CORE_GRT_INPUTS)" \
	  bash -c "$(CORE_ORFS) clean_route && $(CORE_ORFS) do-grt"

# Detailed route, the final database and the GDS of isb_core. Detailed routing runs on
# eight threads, pinned here so that it repeats.
.PHONY: isb_core-route isb_core-eco isb_core-eco2 isb_core-eco3 isb_core-eco4 isb_core-eco-setup isb_core-eco5 isb_core-eco6 isb_core-eco7 isb_core-eco8 isb_core-final isb_core-views

isb_core-route: isb_core-grt
	scripts/stage.sh isb_core-route "build/stamps/isb_core-grt $(CORE_ROUTE_INPUTS)" \
	  bash -c "$(CORE_ORFS) NUM_CORES=8 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# Timing ECO on the routed database (eco.tcl), with sign-off's own parasitics of the
# routed database: the final stages run once to give sign-off a database to extract
# (a stage of its own, kept while the routed database is unchanged). The ECO's result
# becomes 5_route.odb, which the final stages read again, so each ECO run starts from
# the routed database before any ECO (5_3_fillcell.odb). Each ECO round fails after
# ECO_LIMIT instead of running on (the fourth pass's incremental route ran 83 minutes
# unfinished). The limit was two hours, which the first round, 82 min on one machine of
# this kind, overran on a 2.0 GHz one: its antenna round was still routing at 120 min
# (runs/rebuild.rst).
ECO_LIMIT = 240m
# Threads of the ECO rounds from the fourth on. Each round's result repeats at its own
# count; the first three run on 8, as their detailed routes were made, and the later
# ones on 14 of the machine's 15 cores, since their detailed routes work over the whole
# block for each iteration (20 min and more on 8 threads at 2.0 GHz).
ECO_THREADS = 14
ECO_PARASITICS = build/signoff/eco-parasitics
.PHONY: isb_core-eco-parasitics
isb_core-eco-parasitics: isb_core-route
	scripts/stage.sh isb_core-eco-parasitics "build/stamps/isb_core-route signoff/isb_core.toml" \
	  bash -c "set -e; cp $(CORE_RESULTS)/5_3_fillcell.odb $(CORE_RESULTS)/5_route.odb; $(CORE_ORFS) do-finish; \
	    signoff run signoff/isb_core.toml --only parasitics --out $(ECO_PARASITICS)"

isb_core-eco: isb_core-eco-parasitics
	scripts/stage.sh isb_core-eco "build/stamps/isb_core-eco-parasitics flow/isb_core/eco.tcl flow/isb_core/chain_starts.tcl flow/isb_core/off_banks.tcl flow/isb_core/corner_slack.tcl flow/isb_core/dont_touch_nets.tcl" \
	  bash -c "set -e -o pipefail; rm -f $(CORE_RESULTS)/5_4_eco.odb; \
	    timeout --kill-after=60 $(ECO_LIMIT) $(CORE_ORFS) NUM_CORES=8 ECO_SPEF_DIR=$(CURDIR)/$(ECO_PARASITICS)/parasitics run \
	      RUN_SCRIPT=$(CURDIR)/flow/isb_core/eco.tcl RUN_LOG_NAME_STEM=5_4_eco; \
	    test -f $(CORE_RESULTS)/5_4_eco.odb; cp $(CORE_RESULTS)/5_4_eco.odb $(CORE_RESULTS)/5_route.odb"

# A second round on the first round's result, with the first round's own extraction
# (sign-off's rules and capacitance units, eco.tcl): the first round repairs on
# estimates for every net it changes, and routed, those nets came out slower
# (isb_core-eco-6: +0.300 ns by its estimate, -1.804 ns routed). Its SPEF is the one
# the views carry.
ECO2_OUTPUT = 5_4_eco2
isb_core-eco2: isb_core-eco
	scripts/stage.sh isb_core-eco2 "build/stamps/isb_core-eco flow/isb_core/eco.tcl flow/isb_core/chain_starts.tcl flow/isb_core/off_banks.tcl flow/isb_core/corner_slack.tcl flow/isb_core/dont_touch_nets.tcl" \
	  bash -c "set -e -o pipefail; rm -f $(CORE_RESULTS)/$(ECO2_OUTPUT).odb; \
	    timeout --kill-after=60 $(ECO_LIMIT) $(CORE_ORFS) NUM_CORES=8 ECO_INPUT=5_4_eco ECO_OUTPUT=$(ECO2_OUTPUT) \
	      ECO_SPEF_SLOW=$(CORE_RESULTS)/5_4_eco_slow.spef ECO_SPEF_FAST=$(CORE_RESULTS)/5_4_eco_fast.spef run \
	      RUN_SCRIPT=$(CURDIR)/flow/isb_core/eco.tcl RUN_LOG_NAME_STEM=$(ECO2_OUTPUT); \
	    test -f $(CORE_RESULTS)/$(ECO2_OUTPUT).odb; cp $(CORE_RESULTS)/$(ECO2_OUTPUT).odb $(CORE_RESULTS)/5_route.odb"

# The last round (eco_last.tcl), on the second round's result with its own extraction:
# no timing repair, only the slew limits that routing broke, the start of each scan
# chain and spi_miso's path.
ECO3_OUTPUT = 5_4_eco3
isb_core-eco3: isb_core-eco2
	scripts/stage.sh isb_core-eco3 "build/stamps/isb_core-eco2 flow/isb_core/eco_last.tcl flow/isb_core/chain_starts.tcl flow/isb_core/off_banks.tcl flow/isb_core/corner_slack.tcl flow/isb_core/dont_touch_nets.tcl" \
	  bash -c "set -e -o pipefail; rm -f $(CORE_RESULTS)/$(ECO3_OUTPUT).odb; \
	    timeout --kill-after=60 $(ECO_LIMIT) $(CORE_ORFS) NUM_CORES=8 ECO_INPUT=$(ECO2_OUTPUT) ECO_OUTPUT=$(ECO3_OUTPUT) ECO_CHAIN_STARTS=1 \
	      ECO_SPEF_SLOW=$(CORE_RESULTS)/$(ECO2_OUTPUT)_slow.spef ECO_SPEF_FAST=$(CORE_RESULTS)/$(ECO2_OUTPUT)_fast.spef run \
	      RUN_SCRIPT=$(CURDIR)/flow/isb_core/eco_last.tcl RUN_LOG_NAME_STEM=$(ECO3_OUTPUT); \
	    test -f $(CORE_RESULTS)/$(ECO3_OUTPUT).odb; cp $(CORE_RESULTS)/$(ECO3_OUTPUT).odb $(CORE_RESULTS)/5_route.odb"

# The same script once more on the last round's own extraction, without the chain
# swap: the detailed router reroutes nets next to the ones it was given, and an SRAM
# data input that read 0.536 ns or less before the last round came out at 0.603 ns
# against 0.595 ns (runs/isb_core-signoff-8.rst).
ECO4_OUTPUT = 5_4_eco4
isb_core-eco4: isb_core-eco3
	scripts/stage.sh isb_core-eco4 "build/stamps/isb_core-eco3 flow/isb_core/eco_last.tcl flow/isb_core/off_banks.tcl flow/isb_core/corner_slack.tcl flow/isb_core/dont_touch_nets.tcl" \
	  bash -c "set -e -o pipefail; rm -f $(CORE_RESULTS)/$(ECO4_OUTPUT).odb; \
	    timeout --kill-after=60 $(ECO_LIMIT) $(CORE_ORFS) NUM_CORES=$(ECO_THREADS) ECO_INPUT=$(ECO3_OUTPUT) ECO_OUTPUT=$(ECO4_OUTPUT) ECO_CHAIN_STARTS=0 \
	      ECO_SPEF_SLOW=$(CORE_RESULTS)/$(ECO3_OUTPUT)_slow.spef ECO_SPEF_FAST=$(CORE_RESULTS)/$(ECO3_OUTPUT)_fast.spef run \
	      RUN_SCRIPT=$(CURDIR)/flow/isb_core/eco_last.tcl RUN_LOG_NAME_STEM=$(ECO4_OUTPUT); \
	    test -f $(CORE_RESULTS)/$(ECO4_OUTPUT).odb; cp $(CORE_RESULTS)/$(ECO4_OUTPUT).odb $(CORE_RESULTS)/5_route.odb"

# Setup misses and endpoints within 0.05 ns that the timing rounds leave, repaired by cell
# sizes alone on the previous round's extraction (setup_sizes.tcl), made by the last
# round's script (eco_edit.tcl). With none, the round resizes nothing and passes its
# input on, routed and extracted.
# At NUM_EP 8 the second timing round left an SRAM read net routed long and a few
# host_rd paths, 13 endpoints within 0.31 ns (runs/isb_core-eco-10.rst).
ECO_SETUP_OUTPUT = 5_4_eco_setup
isb_core-eco-setup: isb_core-eco4
	scripts/stage.sh isb_core-eco-setup "build/stamps/isb_core-eco4 flow/isb_core/eco_edit.tcl flow/isb_core/setup_sizes.tcl flow/isb_core/eco_last.tcl flow/isb_core/off_banks.tcl flow/isb_core/corner_slack.tcl flow/isb_core/dont_touch_nets.tcl" \
	  bash -c "set -e -o pipefail; rm -f $(CORE_RESULTS)/$(ECO_SETUP_OUTPUT).odb; \
	    timeout --kill-after=60 $(ECO_LIMIT) $(CORE_ORFS) NUM_CORES=$(ECO_THREADS) ECO_INPUT=$(ECO4_OUTPUT) ECO_OUTPUT=$(ECO_SETUP_OUTPUT) ECO_CHAIN_STARTS=0 ECO_EDIT=setup_sizes.tcl \
	      ECO_SPEF_SLOW=$(CORE_RESULTS)/$(ECO4_OUTPUT)_slow.spef ECO_SPEF_FAST=$(CORE_RESULTS)/$(ECO4_OUTPUT)_fast.spef run \
	      RUN_SCRIPT=$(CURDIR)/flow/isb_core/eco_edit.tcl RUN_LOG_NAME_STEM=$(ECO_SETUP_OUTPUT); \
	    test -f $(CORE_RESULTS)/$(ECO_SETUP_OUTPUT).odb; cp $(CORE_RESULTS)/$(ECO_SETUP_OUTPUT).odb $(CORE_RESULTS)/5_route.odb"

# The htx DDR cells' structure 4 (htx_structure4.tcl), made by the last round's script
# (eco_htx.tcl) on the previous round's own extraction. The window is judged against
# htx_window.sdc (runs/isb_core-htx-structures.rst).
ECO5_OUTPUT = 5_4_eco5
isb_core-eco5: isb_core-eco-setup
	scripts/stage.sh isb_core-eco5 "build/stamps/isb_core-eco-setup flow/isb_core/eco_htx.tcl flow/isb_core/htx_structure4.tcl flow/isb_core/htx_eco.tcl flow/isb_core/eco_last.tcl flow/isb_core/off_banks.tcl flow/isb_core/corner_slack.tcl flow/isb_core/dont_touch_nets.tcl" \
	  bash -c "set -e -o pipefail; rm -f $(CORE_RESULTS)/$(ECO5_OUTPUT).odb; \
	    timeout --kill-after=60 $(ECO_LIMIT) $(CORE_ORFS) NUM_CORES=$(ECO_THREADS) ECO_INPUT=$(ECO_SETUP_OUTPUT) ECO_OUTPUT=$(ECO5_OUTPUT) ECO_CHAIN_STARTS=0 \
	      ECO_SPEF_SLOW=$(CORE_RESULTS)/$(ECO_SETUP_OUTPUT)_slow.spef ECO_SPEF_FAST=$(CORE_RESULTS)/$(ECO_SETUP_OUTPUT)_fast.spef run \
	      RUN_SCRIPT=$(CURDIR)/flow/isb_core/eco_htx.tcl RUN_LOG_NAME_STEM=$(ECO5_OUTPUT); \
	    test -f $(CORE_RESULTS)/$(ECO5_OUTPUT).odb; cp $(CORE_RESULTS)/$(ECO5_OUTPUT).odb $(CORE_RESULTS)/5_route.odb"

# The htx DDR cells' sizes (htx_trim.tcl), which centre each output's window at the
# chip pins, made by the last round's script (eco_edit.tcl) on the previous round's
# own extraction.
ECO6_OUTPUT = 5_4_eco6
isb_core-eco6: isb_core-eco5
	scripts/stage.sh isb_core-eco6 "build/stamps/isb_core-eco5 flow/isb_core/eco_edit.tcl flow/isb_core/htx_trim.tcl flow/isb_core/eco_last.tcl flow/isb_core/off_banks.tcl flow/isb_core/corner_slack.tcl flow/isb_core/dont_touch_nets.tcl" \
	  bash -c "set -e -o pipefail; rm -f $(CORE_RESULTS)/$(ECO6_OUTPUT).odb; \
	    timeout --kill-after=60 $(ECO_LIMIT) $(CORE_ORFS) NUM_CORES=$(ECO_THREADS) ECO_INPUT=$(ECO5_OUTPUT) ECO_OUTPUT=$(ECO6_OUTPUT) ECO_CHAIN_STARTS=0 ECO_EDIT=htx_trim.tcl \
	      ECO_SPEF_SLOW=$(CORE_RESULTS)/$(ECO5_OUTPUT)_slow.spef ECO_SPEF_FAST=$(CORE_RESULTS)/$(ECO5_OUTPUT)_fast.spef run \
	      RUN_SCRIPT=$(CURDIR)/flow/isb_core/eco_edit.tcl RUN_LOG_NAME_STEM=$(ECO6_OUTPUT); \
	    test -f $(CORE_RESULTS)/$(ECO6_OUTPUT).odb; cp $(CORE_RESULTS)/$(ECO6_OUTPUT).odb $(CORE_RESULTS)/5_route.odb"

# The last edits (last_edits.tcl), made by the last round's script (eco_edit.tcl) on the
# previous round's own extraction: cells whose orientation does not suit their row,
# turned (row_orient.tcl; in the eleventh pass core_clk's south trunk stood MX on an R0
# row, its rails on the row's opposite rails), and the htx cells whose window routing
# moved (htx_trim_routed.tcl).
ECO7_OUTPUT = 5_4_eco7
isb_core-eco7: isb_core-eco6
	scripts/stage.sh isb_core-eco7 "build/stamps/isb_core-eco6 flow/isb_core/eco_edit.tcl flow/isb_core/last_edits.tcl flow/isb_core/row_orient.tcl flow/isb_core/htx_trim_routed.tcl flow/isb_core/eco_last.tcl flow/isb_core/off_banks.tcl flow/isb_core/corner_slack.tcl flow/isb_core/dont_touch_nets.tcl" \
	  bash -c "set -e -o pipefail; rm -f $(CORE_RESULTS)/$(ECO7_OUTPUT).odb; \
	    timeout --kill-after=60 $(ECO_LIMIT) $(CORE_ORFS) NUM_CORES=$(ECO_THREADS) ECO_INPUT=$(ECO6_OUTPUT) ECO_OUTPUT=$(ECO7_OUTPUT) ECO_CHAIN_STARTS=0 ECO_EDIT=last_edits.tcl \
	      ECO_SPEF_SLOW=$(CORE_RESULTS)/$(ECO6_OUTPUT)_slow.spef ECO_SPEF_FAST=$(CORE_RESULTS)/$(ECO6_OUTPUT)_fast.spef run \
	      RUN_SCRIPT=$(CURDIR)/flow/isb_core/eco_edit.tcl RUN_LOG_NAME_STEM=$(ECO7_OUTPUT); \
	    test -f $(CORE_RESULTS)/$(ECO7_OUTPUT).odb; cp $(CORE_RESULTS)/$(ECO7_OUTPUT).odb $(CORE_RESULTS)/5_route.odb"

# The test-clock muxes' A1 inputs fed from core_clk's port chain (shift_feed.tcl), made
# by the last round's script (eco_edit.tcl) on the last edits' own extraction, for the
# shift output budgets, which count the clock's latency from the port. The round times
# func only, so its result is then timed in shift at slow (scripts/shift_whatif.tcl),
# and the stage fails while an output misses its budget (runs/isb_core-shift-feed.rst).
# Its SPEF is the one the views carry.
ECO_LAST = 5_4_eco8
SHIFT_LIBS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CORE_WORK)/lib/$(SRAM_VIEW)_slow_1p08V_125C.lib
isb_core-eco8: isb_core-eco7
	scripts/stage.sh isb_core-eco8 "build/stamps/isb_core-eco7 flow/isb_core/eco_edit.tcl flow/isb_core/shift_feed.tcl flow/isb_core/eco_last.tcl flow/isb_core/off_banks.tcl flow/isb_core/corner_slack.tcl flow/isb_core/dont_touch_nets.tcl flow/isb_core/shift.sdc scripts/shift_whatif.tcl" \
	  bash -c "set -e -o pipefail; rm -f $(CORE_RESULTS)/$(ECO_LAST).odb; \
	    timeout --kill-after=60 $(ECO_LIMIT) $(CORE_ORFS) NUM_CORES=$(ECO_THREADS) ECO_INPUT=$(ECO7_OUTPUT) ECO_OUTPUT=$(ECO_LAST) ECO_CHAIN_STARTS=0 ECO_EDIT=shift_feed.tcl \
	      ECO_SPEF_SLOW=$(CORE_RESULTS)/$(ECO7_OUTPUT)_slow.spef ECO_SPEF_FAST=$(CORE_RESULTS)/$(ECO7_OUTPUT)_fast.spef run \
	      RUN_SCRIPT=$(CURDIR)/flow/isb_core/eco_edit.tcl RUN_LOG_NAME_STEM=$(ECO_LAST); \
	    test -f $(CORE_RESULTS)/$(ECO_LAST).odb; \
	    LIBS='$(SHIFT_LIBS_slow)' ODB=$(CORE_RESULTS)/$(ECO_LAST).odb SPEF=$(CORE_RESULTS)/$(ECO_LAST)_slow.spef \
	      SDC=flow/isb_core/shift.sdc CORNER=slow openroad -no_init -no_splash -exit scripts/shift_whatif.tcl \
	      | tee $(CORE_WORK)/$(ECO_LAST)_shift.log; \
	    grep -q '^shift_whatif: 0 of [0-9]* outputs miss setup' $(CORE_WORK)/$(ECO_LAST)_shift.log"

# The fillers at the row ends beside the keep-out are cut back by one site first
# (keepout_fillers.tcl), since their NWell and pSD reach past their outline.
isb_core-final: isb_core-eco8
	scripts/stage.sh isb_core-final "build/stamps/isb_core-eco8 flow/isb_core/keepout_fillers.tcl" \
	  bash -c "KEEPOUT_INPUT=$(CORE_RESULTS)/$(ECO_LAST).odb KEEPOUT_OUTPUT=$(CORE_RESULTS)/5_route.odb \
	    openroad -no_init -no_splash -exit flow/isb_core/keepout_fillers.tcl && \
	    $(CORE_ORFS) do-finish && $(CORE_ORFS) do-gds"

# Hand-off views of the routed block: the abstract with the ports' antenna areas, and
# a timing view for each corner, each corner in an OpenROAD session of its own. The
# parasitics of each corner are the ECO's extraction of the final database with
# sign-off's capacitance unit for that corner (eco.tcl); the nominal file is typical's.
CORE_VIEWS_DIR = $(CORE_WORK)/views
isb_core-views: isb_core-final
	mkdir -p $(CORE_VIEWS_DIR)
	cp $(CORE_RESULTS)/$(ECO_LAST)_slow.spef $(CORE_VIEWS_DIR)/isb_core_slow.spef
	cp $(CORE_RESULTS)/$(ECO_LAST).spef $(CORE_VIEWS_DIR)/isb_core_typ.spef
	cp $(CORE_RESULTS)/$(ECO_LAST)_fast.spef $(CORE_VIEWS_DIR)/isb_core_fast.spef
	CORE_ODB=$(CORE_RESULTS)/6_final.odb CORE_LEF=$(CORE_VIEWS_DIR)/isb_core.lef \
	  STDCELL_LEF=$(PLATFORM_LEFS)/sg13g2_stdcell.lef \
	  openroad -no_init -no_splash -exit flow/isb_core/abstract.tcl
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner CORE_ODB=$(CORE_RESULTS)/6_final.odb CORE_SPEF=$(CORE_VIEWS_DIR)/isb_core_$$corner.spef \
	    SRAM_LIB_DIR=$(CORE_WORK)/lib VIEW_DIR=$(CORE_VIEWS_DIR) CORE_FLOW_DIR=$(CURDIR)/flow/isb_core \
	    openroad -no_init -no_splash -exit flow/isb_core/views.tcl || exit 1; \
	done
	cp $(CORE_RESULTS)/6_final.gds $(CORE_RESULTS)/6_final.v $(CORE_RESULTS)/6_final.spef $(CORE_VIEWS_DIR)/

# isb_chip from floorplan to GDS
-include flow/chip.mk
