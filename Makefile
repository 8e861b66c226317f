# Wallflower-RRU build

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME := build/flow
FLOW_VARIANT ?= base
RESULTS := $(WORK_HOME)/results/asap7/rru/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/rru/$(FLOW_VARIANT)
PLACED ?= $(RESULTS)/3_place.odb

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT)

VIEWS := build/views

.PHONY: synth outline floorplan global-place place place-repair timing-place check-floorplan \
	check-placed xprop function early early-b0 ci cts route finish eco eco-run slew-pass eco-parasitics wire-growth views views-b0 views-write macro-liberty scan-flush \
	measure measure-cells picture congestion-picture signoff signoff-a0 signoff-b0 signoff-verdicts b0-copy b0-synth b0-function b0-netlist b0-patch b0-patch-fault b0 b0-place b0-layout b0-layout-fault b0-route b0-hold b0-except b0-frozen clean-synth clean-floorplan clean-place clean-cts clean-route clean-finish

# Synthesis
synth:
	$(ORFS) synth

# Outline from the synthesized area, kept in flow/outline.txt once the RTL is frozen
outline: synth
	python3 flow/floorplan.py --stat $(REPORTS)/synth_stat.txt --out flow/outline.txt

flow/outline.txt:
	$(MAKE) outline

# Floorplan, macros, pins, taps, power grid and scan flops
floorplan: flow/outline.txt
	$(ORFS) floorplan

# Global placement, with the scan chains stitched
global-place: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

# Placement through detailed placement
place: floorplan
	$(ORFS) place

# Setup repair after detailed placement
place-repair: place
	$(ORFS) place_repair_timing

# Setup timing at the slow corner after placement
timing-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing

# Clock trees, with setup and hold repair at both corners
cts: place
	$(ORFS) cts

# Global routing, a hold pass of its own, then detailed routing and filler cells
# The hold pass rewrites 5_1_grt.odb and records its checksum, so it runs again
# only when global routing has written a different database. The congestion
# picture is taken ahead of it, since a database saved after an incremental
# route no longer holds the router's usage map.
route: cts
	$(ORFS) grt
	sha256sum $(RESULTS)/5_1_grt.odb | cmp -s - $(RESULTS)/5_1_grt_hold.done || \
		{ $(MAKE) --no-print-directory congestion-picture PICTURE_DB=$(RESULTS)/5_1_grt.odb && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold && \
		sha256sum $(RESULTS)/5_1_grt.odb > $(RESULTS)/5_1_grt_hold.done; }
	$(ORFS) route

# Final database, netlist, parasitics and GDS
finish: route
	$(ORFS) finish

# Timing ECO on the finished database, in two stages
# The slew stage buffers the nets with a pin over its slew or capacitance
# limit, with every other net and cell held, and routes only the nets that
# changed. Its first pass (flow variant slew) runs repair_design on them; its
# second (flow variant slew2) splits by place the nets that sign-off's
# extraction of the first pass still finds over a limit, and writes the first
# pass's database as it is when there are none. The threshold voltage stage
# (flow variant eco) then swaps LVT cells for SLVT twins of the same
# footprint, so no wire changes. Each pass reads the sign-off command's own
# extraction of its start layout, so that it repairs the slack and slew that
# sign-off will judge. The eco variant's final database is A0's. The stages
# run again when the finished database or a file of the ECO differs from the
# ones they started from (checksums in start.sha256).
ECO_RESULTS := $(WORK_HOME)/results/asap7/rru/eco
SLEW_RESULTS := $(WORK_HOME)/results/asap7/rru/slew
SLEW2_RESULTS := $(WORK_HOME)/results/asap7/rru/slew2
ECO_INPUTS := flow/eco_slew.tcl flow/eco_vt.tcl flow/eco_common.tcl flow/eco_reroute.tcl flow/config.mk \
	scripts/wire_growth.py scripts/eco_retry.sh
ECO_STAMP = sha256sum $(RESULTS)/6_final.odb $(ECO_INPUTS)
ECO_PARASITICS := build/signoff/eco_parasitics
ORFS_ECO := $(ORFS) FLOW_VARIANT=eco
ECO_SPEF = ECO_SPEF_SLOW=$(abspath $(ECO_PARASITICS)/parasitics/SS.spef) \
	ECO_SPEF_FAST=$(abspath $(ECO_PARASITICS)/parasitics/FF.spef)

eco: finish
	@if [ -s $(ECO_RESULTS)/6_final.gds ] && $(ECO_STAMP) | cmp -s - $(ECO_RESULTS)/start.sha256; then \
		echo "eco: $(ECO_RESULTS) was made from this finished database and these ECO files"; \
	else \
		$(MAKE) --no-print-directory eco-run; \
	fi

# Sign-off's extraction of a variant's final database into ECO_PARASITICS, by
# the configuration in EXTRACT_CONFIG (A0's by default)
EXTRACT_CONFIG ?= signoff/rru.toml -D variant=$(EXTRACT_VARIANT)

eco-parasitics: macro-liberty
	signoff run $(EXTRACT_CONFIG) --only parasitics --out $(ECO_PARASITICS)
	test -s $(ECO_PARASITICS)/parasitics/SS.spef
	test -s $(ECO_PARASITICS)/parasitics/FF.spef

eco-run:
	$(MAKE) --no-print-directory eco-parasitics EXTRACT_VARIANT=$(FLOW_VARIANT)
	rm -rf $(SLEW_RESULTS) $(SLEW2_RESULTS) $(ECO_RESULTS)
	$(MAKE) --no-print-directory slew-pass SLEW_FROM=$(RESULTS) SLEW_TO=slew ECO_SLEW_MODE=repair \
		SLEW_NETLIST=$(RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory eco-parasitics EXTRACT_VARIANT=slew
	$(MAKE) --no-print-directory slew-pass SLEW_FROM=$(SLEW_RESULTS) SLEW_TO=slew2 ECO_SLEW_MODE=place \
		SLEW_NETLIST=$(RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory eco-parasitics EXTRACT_VARIANT=slew2
	mkdir -p $(ECO_RESULTS)
	cp $(SLEW2_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(SLEW2_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt $(ECO_SPEF)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	$(MAKE) --no-print-directory wire-growth
	$(ECO_STAMP) > $(ECO_RESULTS)/start.sha256

# One pass of the slew stage, from the final database in SLEW_FROM to the flow
# variant SLEW_TO, in ECO_SLEW_MODE, on the extraction in ECO_PARASITICS
# make wire-growth then lists the nets that the pass made over 1.5 times and
# 20 um longer, flow/eco_reroute.tcl routes them once more, and a second
# wire-growth fails if any is still over.
SLEW_TO_RESULTS = $(WORK_HOME)/results/asap7/rru/$(SLEW_TO)

slew-pass:
	rm -rf $(SLEW_TO_RESULTS)
	mkdir -p $(SLEW_TO_RESULTS)
	cp $(SLEW_FROM)/6_final.odb $(SLEW_TO_RESULTS)/6_0_start.odb
	cp $(SLEW_FROM)/6_final.sdc $(SLEW_TO_RESULTS)/6_0_start.sdc
	cp $(SLEW_NETLIST) $(SLEW_TO_RESULTS)/1_2_yosys.v
	scripts/eco_retry.sh $(SLEW_TO_RESULTS)/restart_slew.txt \
		$(ORFS) FLOW_VARIANT=$(SLEW_TO) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_slew \
		ECO_SLEW_MODE=$(ECO_SLEW_MODE) $(ECO_SPEF)
	$(MAKE) --no-print-directory wire-growth WIRE_RESULTS=$(SLEW_TO_RESULTS) WIRE_LIST=$(SLEW_TO_RESULTS)/grown.txt || \
		{ scripts/eco_retry.sh $(SLEW_TO_RESULTS)/restart_reroute.txt \
			$(ORFS) FLOW_VARIANT=$(SLEW_TO) run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=6_0_eco_reroute \
			ECO_REROUTE_NETS=$(abspath $(SLEW_TO_RESULTS))/grown.txt && \
		$(MAKE) --no-print-directory wire-growth WIRE_RESULTS=$(SLEW_TO_RESULTS); }

# Routed nets that an ECO stage made over 1.5 times and 20 um longer; fails if any
# The slew stage routes such nets once more (flow/eco_reroute.tcl), from the
# list in WIRE_LIST, and then fails if any is still over.
WIRE_RESULTS ?= $(ECO_RESULTS)
WIRE_LIST ?=

wire-growth:
	openroad -exit -no_init -no_splash -threads 1 -python scripts/wire_growth.py \
		--start $(WIRE_RESULTS)/6_0_start.odb --final $(WIRE_RESULTS)/6_final.odb $(if $(WIRE_LIST),--list $(WIRE_LIST))

# B0 revision: the patched copy, its synthesis and its function checks
b0-copy:
	eco/b0_copy.sh

b0-synth: b0-copy
	eco/b0_synth.sh

b0-function: b0-copy macro-liberty
	signoff run signoff/rru_b0.toml --only lock,design,bench,coverage,mutants -j 4 --out build/b0/signoff_function

# B0 netlist patch on the netlist of A0's routed database, proved against B0's
# synthesis by ABC
A0_DB ?= $(ECO_RESULTS)/6_final.odb
B0_SYNTH := build/b0/flow/results/asap7/rru/b0/1_2_yosys.v
B0_PATCH_DIR := build/b0/patch
A0_NETLIST := $(B0_PATCH_DIR)/a0.v
B0_PATCH := $(B0_PATCH_DIR)/patch.txt
B0_LIBERTY := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_32x46.lib
B0_PROVE = python3 eco/b0_patch.py --b0 $(B0_SYNTH) --liberty $(B0_LIBERTY)

b0-netlist:
	mkdir -p $(B0_PATCH_DIR)
	NETLIST_DB=$(A0_DB) NETLIST=$(A0_NETLIST) openroad -exit -no_init -no_splash -threads 1 eco/b0_netlist.tcl

b0-patch: b0-netlist
	$(B0_PROVE) --a0 $(A0_NETLIST) --patch $(B0_PATCH) --work $(B0_PATCH_DIR)/work

# The same patch with one accept load moved to restart, which the proof must refute
b0-patch-fault: b0-netlist
	! $(B0_PROVE) --a0 $(A0_NETLIST) --fault --patch $(B0_PATCH_DIR)/fault.txt --work $(B0_PATCH_DIR)/fault

# B0 layout ECO on A0's routed database, as the flow variant b0
B0_RESULTS := $(WORK_HOME)/results/asap7/rru/b0
ORFS_B0 := $(ORFS) FLOW_VARIANT=b0

b0: b0-place
	$(MAKE) --no-print-directory b0-route

# B0 up to its global route: synthesis, patch and layout ECO
b0-place: $(A0_DB) b0-synth
	$(MAKE) --no-print-directory b0-patch
	$(MAKE) --no-print-directory b0-layout

# New cells placed, buffered, sized and globally routed, with the database's
# own netlist proved against B0 and its macros and clock tree compared with A0's
# Repair of the new logic works on placement parasitics and aims above zero by
# B0_SETUP_MARGIN (ps), since global-route parasitics time slower.
B0_SETUP_MARGIN ?= 0

b0-layout:
	rm -rf $(B0_RESULTS)
	mkdir -p $(B0_RESULTS)
	cp $(A0_DB) $(B0_RESULTS)/6_0_start.odb
	cp $(A0_DB:.odb=.sdc) $(B0_RESULTS)/6_0_start.sdc
	$(ORFS_B0) run RUN_SCRIPT=$(CURDIR)/eco/b0_layout.tcl RUN_LOG_NAME_STEM=6_0_b0 B0_PATCH=$(abspath $(B0_PATCH)) \
		B0_SETUP_MARGIN=$(B0_SETUP_MARGIN)
	$(B0_PROVE) --check --a0 $(B0_RESULTS)/6_0_grt.v --work $(B0_PATCH_DIR)/check
	$(MAKE) --no-print-directory b0-frozen B0_FINAL=$(B0_RESULTS)/6_0_grt.odb

# The unpatched A0 netlist, which the proof of the layout must refute
b0-layout-fault: b0-netlist
	! $(B0_PROVE) --check --a0 $(A0_NETLIST) --work $(B0_PATCH_DIR)/check_fault

# Detailed routing, fill and the final database
b0-route:
	scripts/eco_retry.sh $(B0_RESULTS)/restart_b0.txt \
		$(ORFS_B0) run RUN_SCRIPT=$(CURDIR)/eco/b0_route.tcl RUN_LOG_NAME_STEM=6_1_b0
	cp $(B0_RESULTS)/6_1_fill.sdc $(B0_RESULTS)/6_final.sdc
	$(ORFS_B0) do-6_report do-gds
	$(MAKE) --no-print-directory b0-frozen
	$(MAKE) --no-print-directory b0-hold

# Hold repair of B0's final database on sign-off's extraction of it
# The stage routes again and writes a new final database only where it adds a
# buffer (listed in b0_hold_buffers.txt).
B0_PARASITICS := build/signoff/b0_parasitics

b0-hold:
	$(MAKE) --no-print-directory eco-parasitics EXTRACT_CONFIG=signoff/rru_b0.toml ECO_PARASITICS=$(B0_PARASITICS)
	rm -f $(B0_RESULTS)/b0_hold_buffers.txt $(B0_RESULTS)/restart_b0_hold.txt
	scripts/eco_retry.sh $(B0_RESULTS)/restart_b0_hold.txt \
		$(ORFS_B0) run RUN_SCRIPT=$(CURDIR)/eco/b0_hold.tcl RUN_LOG_NAME_STEM=6_1_b0_hold \
		B0_SPEF_SLOW=$(abspath $(B0_PARASITICS)/parasitics/SS.spef) \
		B0_SPEF_FAST=$(abspath $(B0_PARASITICS)/parasitics/FF.spef)
	test -f $(B0_RESULTS)/b0_hold_buffers.txt
	if [ -s $(B0_RESULTS)/b0_hold_buffers.txt ]; then \
		cp $(B0_RESULTS)/6_1_fill.sdc $(B0_RESULTS)/6_final.sdc && \
		$(ORFS_B0) do-6_report do-gds && \
		$(MAKE) --no-print-directory b0-frozen; \
	fi

# [frozen] except of the B0 sign-off from the start cells that the layout ECO
# removed or moved, named after A0_RUN
A0_RUN ?= eco

b0-except:
	python3 eco/b0_except.py --cells $(B0_RESULTS)/6_0_except.txt --run "$(A0_RUN)"

# Macros and clock tree of the B0 database against A0's, which [frozen] can't scope
B0_FINAL ?= $(B0_RESULTS)/6_final.odb

b0-frozen:
	openroad -exit -no_init -no_splash -python eco/b0_frozen.py --start $(A0_DB) --final $(B0_FINAL)

# Hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and an SDC for
# each mode, of the variant's final database, into VIEWS_DIR as VIEWS_NAME.*
# Each corner's timing view is written in a session of its own, since with both
# corners loaded the fast view takes the slow corner's delays.
VIEWS_DIR ?= $(VIEWS)
VIEWS_NAME ?= rru

views: eco
	$(MAKE) --no-print-directory views-write FLOW_VARIANT=eco

# B0's views, from the final database of make b0
views-b0:
	$(MAKE) --no-print-directory views-write FLOW_VARIANT=b0 VIEWS_DIR=$(VIEWS)/b0 VIEWS_NAME=rru_b0

# Views of a final database as it stands, without rebuilding it
views-write:
	rm -f $(RESULTS)/rru.lef $(RESULTS)/rru_slow.lib $(RESULTS)/rru_fast.lib $(RESULTS)/rru_func.sdc $(RESULTS)/rru_shift.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=6_views_slow CORNERS=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=6_views_fast CORNERS=fast
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=6_views_func \
		VIEWS_MODE=func VIEWS_SDC=$(CURDIR)/constraints/func.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=6_views_shift \
		VIEWS_MODE=shift VIEWS_SDC=$(CURDIR)/constraints/shift.sdc
	mkdir -p $(VIEWS_DIR)
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/$(VIEWS_NAME).gds
	cp $(RESULTS)/rru.lef $(VIEWS_DIR)/$(VIEWS_NAME).lef
	cp $(RESULTS)/rru_slow.lib $(VIEWS_DIR)/$(VIEWS_NAME)_slow.lib
	cp $(RESULTS)/rru_fast.lib $(VIEWS_DIR)/$(VIEWS_NAME)_fast.lib
	cp $(RESULTS)/6_final.v $(VIEWS_DIR)/$(VIEWS_NAME).v
	cp $(RESULTS)/6_final.spef $(VIEWS_DIR)/$(VIEWS_NAME).spef
	cp $(RESULTS)/rru_func.sdc $(VIEWS_DIR)/$(VIEWS_NAME)_func.sdc
	cp $(RESULTS)/rru_shift.sdc $(VIEWS_DIR)/$(VIEWS_NAME)_shift.sdc

# SRAM Liberty for power analysis, without the macro's own power
macro-liberty: $(VIEWS)/fakeram_32x46.lib

$(VIEWS)/fakeram_32x46.lib: flow/macro_liberty.py
	mkdir -p $(VIEWS)
	python3 flow/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_32x46.lib $@

# Clock skew and insertion delay, one corner a session, and the cell mix
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_SDC ?= $(RESULTS)/6_final.sdc
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
CELL_DB ?= $(RESULTS)/6_final.odb
MEASURE ?= build/measure

measure-clocks-%:
	openroad -exit -no_init -no_splash -threads 2 -python scripts/measure_clocks.py \
		--odb $(CLOCK_DB) --sdc $(CLOCK_SDC) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) \
		--corner $* --out $(MEASURE)/clocks

measure-cells:
	openroad -exit -no_init -no_splash -python scripts/measure_cells.py --odb $(CELL_DB) --out $(MEASURE)/cells

measure: measure-clocks-slow measure-clocks-fast measure-cells

# Scan shift through every chain of the final netlist
SCAN_NETLIST ?= $(RESULTS)/6_final.v

scan-flush:
	tests/scan/run.sh --netlist $(SCAN_NETLIST)

# Placement picture of the final database, flops coloured by unit
PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef

picture:
	klayout -zz -rd def_file=$(RESULTS)/6_final.def -rd lef_files=$(PICTURE_LEFS) \
		-rd png_file=doc/placed.png -r flow/layout_picture.py

# Congestion map of global routing, with the router's markers once routed
# The PNG goes to the reports folder unless PICTURE_PNG names another file.
PICTURE_DB ?= $(RESULTS)/5_1_grt.odb
PICTURE_PNG ?= $(REPORTS)/congestion.png

congestion-picture:
	PROJECT_DIR=$(CURDIR) PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/congestion_picture.tcl

# Full sign-off of A0 and B0, each with its views and the project's own scripts
# A0's verdict and its scan flush and measurements do not stop B0, since the
# release goes on from the best routed database even when A0 is not signed off.
# Each miss is recorded instead, and the target fails at the end unless both
# verdicts are PASS and every script passed. A failed build stops it at once.
# Both sign-off runs write their figures to runs/signoff.csv (--record), which
# the release commits.
# A0's checks run beside B0's synthesis, patch and layout ECO, which start from
# A0's final database, and B0's detailed routing waits for A0's sign-off, since
# the router needs about 30 GB and sign-off's layout checks up to 10 GB.
SIGNOFF_MISSES := build/signoff/misses.txt

signoff: views macro-liberty
	mkdir -p build/signoff
	rm -f $(SIGNOFF_MISSES) build/signoff/rru/report.json build/signoff/rru_b0/report.json
	$(MAKE) --no-print-directory -j 2 signoff-a0 b0-place
	$(MAKE) --no-print-directory signoff-b0
	$(MAKE) --no-print-directory signoff-verdicts

signoff-a0:
	$(MAKE) --no-print-directory scan-flush FLOW_VARIANT=eco || echo "rru scan-flush" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory measure FLOW_VARIANT=eco || echo "rru measure" >> $(SIGNOFF_MISSES)
	signoff run signoff/rru.toml -D variant=eco -j 4 --record --out build/signoff/rru || true

signoff-b0:
	$(MAKE) --no-print-directory b0-route
	$(MAKE) --no-print-directory views-b0
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(VIEWS)/b0/rru_b0.v || echo "rru_b0 scan-flush" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory measure FLOW_VARIANT=b0 MEASURE=$(MEASURE)/b0 || echo "rru_b0 measure" >> $(SIGNOFF_MISSES)
	signoff run signoff/rru_b0.toml --record --out build/signoff/rru_b0 || true

# Verdicts of both levels and the scripts that missed, failing unless all passed
signoff-verdicts:
	@status=0; \
	for level in rru rru_b0; do \
		verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
			build/signoff/$$level/report.json 2> /dev/null || echo "no report"); \
		echo "signoff: $$level $$verdict"; \
		[ "$$verdict" = PASS ] || status=1; \
	done; \
	if [ -s $(SIGNOFF_MISSES) ]; then sed 's/^/signoff: failed /' $(SIGNOFF_MISSES); status=1; fi; \
	exit $$status

# Floorplan and scan targets on the placed design
check-floorplan:
	openroad -exit -no_init -no_splash -python scripts/check_floorplan.py \
		--odb $(PLACED) --floorplan $(RESULTS)/2_floorplan.odb --outline flow/outline.txt \
		--config flow/config.mk --pin-order doc/pin_order.rst

# Restart from a stage
clean-synth:
	$(ORFS) clean_synth

clean-floorplan:
	$(ORFS) clean_floorplan

clean-place:
	$(ORFS) clean_place

clean-cts:
	$(ORFS) clean_cts

clean-route:
	$(ORFS) clean_route

clean-finish:
	$(ORFS) clean_finish

# Placed design against the flow's own rules
check-placed:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed \
		CHECK_DB=$(PLACED)

# Four-state simulation of the reset values
xprop:
	tests/xprop/run.sh

# Function checks of the sign-off command
function: macro-liberty
	signoff run signoff/rru.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# Constraints and taps on the globally placed database
early: macro-liberty
	signoff run signoff/rru.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

# Constraints of the B0 level on its synthesized netlist
early-b0: b0-synth macro-liberty
	signoff run signoff/rru_b0.toml --early build/b0/flow/results/asap7/rru/b0/1_2_yosys.v --out build/signoff/early_b0

# Continuous integration
ci:
	scripts/ci.sh
