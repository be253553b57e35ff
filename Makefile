# Implementation flow of acl_slice and acl_top. Everything builds under build/; a stage runs again
# when the content of its inputs changes (scripts/stage.sh keeps a hash of them), not their dates.

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen

THREADS := 4
OPENROAD := openroad -threads $(THREADS) -exit
YOSYS := yosys -q -c
STAGE := scripts/stage.sh

KIT := build/kit/MANIFEST
SYNTH_SCRIPTS := flow/synth.tcl flow/config.tcl flow/abc_delay.script scripts/design_files.py
PNR_SCRIPTS := flow/config.tcl flow/common.tcl

rtl_inputs = $(shell python3 scripts/design_files.py $(1) files) $(wildcard designs/$(1).json)

.PHONY: kit slice-synth slice-floorplan slice-global-place slice-place slice-scan slice-cts slice-global-route slice-route \
	slice-eco slice-final slice-views slice-abstract \
	top-synth top-floorplan top-global-place top-place top-scan top-cts top-clock-balance top-global-route top-route top-eco top-hold-eco top-setup-swap top-final top-views \
	ci-flow ci-scan check-selftest pictures picture-slice-final picture-top-markers

kit:
	$(STAGE) kit build/logs/kit.log "flow/kit.sh" "$(KIT)" bash flow/kit.sh build/kit

# Slice

SLICE := build/acl_slice

slice-synth: kit
	$(STAGE) 1_synth $(SLICE)/logs/1_synth.log \
		"$(SYNTH_SCRIPTS) $(KIT) $(call rtl_inputs,acl_slice)" "$(SLICE)/1_synth.v" \
		env LEVEL=acl_slice $(YOSYS) flow/synth.tcl

slice-floorplan: slice-synth
	$(STAGE) 2_floorplan $(SLICE)/logs/2_floorplan.log \
		"$(PNR_SCRIPTS) flow/floorplan_slice.tcl flow/scan_replace.tcl $(KIT) $(SLICE)/1_synth.v" \
		"$(SLICE)/2_floorplan.odb" \
		env LEVEL=acl_slice $(OPENROAD) flow/floorplan_slice.tcl

slice-global-place: slice-floorplan
	$(STAGE) 3_1_global_place $(SLICE)/logs/3_1_global_place.log \
		"$(PNR_SCRIPTS) flow/global_place.tcl constraints/acl_slice.func.sdc $(SLICE)/2_floorplan.odb" \
		"$(SLICE)/3_1_global_place.odb" \
		env LEVEL=acl_slice $(OPENROAD) flow/global_place.tcl

slice-place: slice-global-place
	$(STAGE) 3_place $(SLICE)/logs/3_place.log \
		"$(PNR_SCRIPTS) flow/detail_place.tcl constraints/acl_slice.func.sdc $(SLICE)/3_1_global_place.odb" \
		"$(SLICE)/3_place.odb" \
		env LEVEL=acl_slice $(OPENROAD) flow/detail_place.tcl

slice-scan: slice-place
	$(STAGE) 3_scan $(SLICE)/logs/3_scan.log \
		"$(PNR_SCRIPTS) flow/scan_stitch.tcl flow/scan_timing.tcl constraints/acl_slice.func.sdc $(SLICE)/3_place.odb" \
		"$(SLICE)/3_scan.odb $(SLICE)/reports/scan_chains.txt" \
		env LEVEL=acl_slice $(OPENROAD) flow/scan_stitch.tcl

slice-cts: slice-scan
	$(STAGE) 4_cts $(SLICE)/logs/4_cts.log \
		"$(PNR_SCRIPTS) flow/cts.tcl flow/scan_timing.tcl flow/summary.tcl constraints/acl_slice.func.sdc $(SLICE)/3_scan.odb" \
		"$(SLICE)/4_cts.odb" \
		env LEVEL=acl_slice $(OPENROAD) flow/cts.tcl

slice-global-route: slice-cts
	$(STAGE) 5_1_global_route $(SLICE)/logs/5_1_global_route.log \
		"$(PNR_SCRIPTS) flow/global_route.tcl flow/scan_timing.tcl flow/summary.tcl constraints/acl_slice.func.sdc $(SLICE)/4_cts.odb" \
		"$(SLICE)/5_1_global_route.odb" \
		env LEVEL=acl_slice $(OPENROAD) flow/global_route.tcl

# Detailed routing has a thread count of its own, so that a change of THREADS, which every stage's
# command line holds, does not rebuild the earlier stages.
ROUTE_THREADS := 8
slice-route: slice-global-route
	$(STAGE) 5_route $(SLICE)/logs/5_route.log \
		"$(PNR_SCRIPTS) flow/detail_route.tcl constraints/acl_slice.func.sdc $(SLICE)/5_1_global_route.odb" \
		"$(SLICE)/5_route.odb" \
		env LEVEL=acl_slice openroad -threads $(ROUTE_THREADS) -exit flow/detail_route.tcl

# Timing ECO on the routed database, then the final database, its parasitics and the GDS
slice-eco: slice-route
	$(STAGE) 5_2_eco $(SLICE)/logs/5_2_eco.log \
		"$(PNR_SCRIPTS) flow/eco_slice.tcl flow/scan_timing.tcl flow/summary.tcl constraints/acl_slice.func.sdc $(SLICE)/5_route.odb" \
		"$(SLICE)/5_2_eco.odb" \
		env LEVEL=acl_slice $(OPENROAD) flow/eco_slice.tcl

slice-final: slice-eco
	$(STAGE) 6_final $(SLICE)/logs/6_final.log \
		"$(PNR_SCRIPTS) flow/final.tcl flow/scan_timing.tcl flow/summary.tcl constraints/acl_slice.func.sdc $(SLICE)/5_2_eco.odb" \
		"$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef" \
		env LEVEL=acl_slice $(OPENROAD) flow/final.tcl
	$(STAGE) 6_gds $(SLICE)/logs/6_gds.log \
		"flow/gds.sh $(KIT) $(SLICE)/6_final.def" "$(SLICE)/6_final.gds" \
		bash flow/gds.sh acl_slice

# Hand-off views of the routed slice for the top and its sign-off: abstract LEF, a timing model per
# corner (each in a session of its own), netlist, parasitics and a resolved SDC per mode
SLICE_FINAL_VIEWS := $(SLICE)/views/acl_slice.lef $(SLICE)/views/acl_slice_slow.lib $(SLICE)/views/acl_slice_fast.lib \
	$(SLICE)/views/acl_slice_typical.lib $(SLICE)/views/acl_slice.v $(SLICE)/views/acl_slice.spef \
	$(SLICE)/views/acl_slice.func.sdc $(SLICE)/views/acl_slice.shift.sdc
VIEW_INPUTS := $(PNR_SCRIPTS) flow/abstract.tcl constraints/acl_slice.func.sdc $(SLICE)/6_final.odb $(SLICE)/6_final.spef
VIEW_SOURCE := SOURCE=6_final.odb SPEF=6_final.spef VIEWS=views
slice-views: slice-final
	$(STAGE) views_slow $(SLICE)/logs/views_slow.log "$(VIEW_INPUTS)" \
		"$(SLICE)/views/acl_slice_slow.lib $(SLICE)/views/acl_slice.lef" \
		env LEVEL=acl_slice CORNER=slow $(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl
	$(STAGE) views_fast $(SLICE)/logs/views_fast.log "$(VIEW_INPUTS)" "$(SLICE)/views/acl_slice_fast.lib" \
		env LEVEL=acl_slice CORNER=fast $(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl
	$(STAGE) views_typical $(SLICE)/logs/views_typical.log "$(VIEW_INPUTS)" "$(SLICE)/views/acl_slice_typical.lib" \
		env LEVEL=acl_slice CORNER=typical $(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl
	$(STAGE) views_sdc_func $(SLICE)/logs/views_sdc_func.log \
		"$(PNR_SCRIPTS) flow/write_sdc.tcl constraints/acl_slice.func.sdc $(SLICE)/6_final.odb $(SLICE)/6_final.spef" \
		"$(SLICE)/views/acl_slice.func.sdc" \
		env LEVEL=acl_slice MODE=func $(OPENROAD) flow/write_sdc.tcl
	$(STAGE) views_sdc_shift $(SLICE)/logs/views_sdc_shift.log \
		"$(PNR_SCRIPTS) flow/write_sdc.tcl constraints/acl_slice.shift.sdc $(SLICE)/6_final.odb $(SLICE)/6_final.spef" \
		"$(SLICE)/views/acl_slice.shift.sdc" \
		env LEVEL=acl_slice MODE=shift $(OPENROAD) flow/write_sdc.tcl
	cp $(SLICE)/6_final.v $(SLICE)/views/acl_slice.v
	cp $(SLICE)/6_final.spef $(SLICE)/views/acl_slice.spef
	ls -l $(SLICE_FINAL_VIEWS)

# Views of the slice after its tree, for the top's floorplan, placement, tree and routes, while the
# slice is routed; each corner in a session of its own. They hold the slice's clock tree, timed
# on placement estimates, so the top's tree is balanced against nearly the routed insertion.
SLICE_ABSTRACT_SOURCE ?= 4_cts.odb
slice-abstract: slice-cts
	$(STAGE) abstract_slow $(SLICE)/logs/abstract_slow.log \
		"$(PNR_SCRIPTS) flow/abstract.tcl constraints/acl_slice.func.sdc $(SLICE)/$(SLICE_ABSTRACT_SOURCE)" \
		"$(SLICE)/abstract/acl_slice_slow.lib $(SLICE)/abstract/acl_slice.lef" \
		env LEVEL=acl_slice CORNER=slow SOURCE=$(SLICE_ABSTRACT_SOURCE) CLOCK_TREE=1 $(OPENROAD) flow/abstract.tcl
	$(STAGE) abstract_fast $(SLICE)/logs/abstract_fast.log \
		"$(PNR_SCRIPTS) flow/abstract.tcl constraints/acl_slice.func.sdc $(SLICE)/$(SLICE_ABSTRACT_SOURCE)" \
		"$(SLICE)/abstract/acl_slice_fast.lib" \
		env LEVEL=acl_slice CORNER=fast SOURCE=$(SLICE_ABSTRACT_SOURCE) CLOCK_TREE=1 $(OPENROAD) flow/abstract.tcl

# Top

TOP := build/acl_top
SLICE_VIEWS := $(SLICE)/abstract/acl_slice.lef $(SLICE)/abstract/acl_slice_slow.lib $(SLICE)/abstract/acl_slice_fast.lib
ROUTED_SLICE_VIEWS := $(SLICE)/views/acl_slice.lef $(SLICE)/views/acl_slice_slow.lib $(SLICE)/views/acl_slice_fast.lib

top-synth: kit
	$(STAGE) 1_synth $(TOP)/logs/1_synth.log \
		"$(SYNTH_SCRIPTS) $(KIT) $(call rtl_inputs,acl_top)" "$(TOP)/1_synth.v" \
		env LEVEL=acl_top $(YOSYS) flow/synth.tcl

# The top is built against the slice's post-tree views up to its detailed route (SLICE_VIEWS), and its
# ECO stages and sign-off read the routed slice's views. The two abstract LEFs must agree but for
# the threshold implants' obstructions, which follow the cells below them.
# TOP_NORTH_BAND (um) keeps the placer's logic out of a band of the north strip above the north
# row (see flow/floorplan_top.tcl); 0 leaves the strip open. With 35 um the global route had no
# overflow and -20.4 ps after repair, against 107 and -56.0 ps with the strip open (runs/r17).
TOP_NORTH_BAND := 35
# TOP_STRIP_PAIR_STEP 2 lays the M7 strap pairs in the strips and channels every other pitch, the
# slices keeping every pitch (see flow/floorplan_top.tcl); 1 lays them every pitch. With 2, half as
# many M2 to M7 via stacks stand in the strips, and the first two route iterations left 39,697 and
# 11,725 violations against 63,111 and 31,284 on the same placement (runs/r21).
TOP_STRIP_PAIR_STEP := 2

top-floorplan: top-synth slice-abstract
	$(STAGE) 2_floorplan $(TOP)/logs/2_floorplan.log \
		"$(PNR_SCRIPTS) flow/floorplan_top.tcl flow/scan_replace.tcl $(KIT) $(SLICE_VIEWS) $(TOP)/1_synth.v" \
		"$(TOP)/2_floorplan.odb" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/abstract NORTH_BAND=$(TOP_NORTH_BAND) STRIP_PAIR_STEP=$(TOP_STRIP_PAIR_STEP) \
			$(OPENROAD) flow/floorplan_top.tcl

# TOP_CELL_PADDING (sites) is kept free on each side of every top cell in global placement. The
# legalizer keeps none: with it, the floorplan's fixed registers beside the taps failed its padding
# check (DPL-0011, 337 cells, r19).
TOP_CELL_PADDING := 1

top-global-place: top-floorplan
	$(STAGE) 3_1_global_place $(TOP)/logs/3_1_global_place.log \
		"$(PNR_SCRIPTS) flow/global_place_top.tcl constraints/acl_top.func.sdc $(SLICE_VIEWS) $(TOP)/2_floorplan.odb" \
		"$(TOP)/3_1_global_place.odb" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/abstract CELL_PADDING=$(TOP_CELL_PADDING) $(OPENROAD) flow/global_place_top.tcl

top-place: top-global-place
	$(STAGE) 3_place $(TOP)/logs/3_place.log \
		"$(PNR_SCRIPTS) flow/detail_place.tcl flow/detail_place_top.tcl constraints/acl_top.func.sdc $(SLICE_VIEWS) $(TOP)/3_1_global_place.odb" \
		"$(TOP)/3_place.odb" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/abstract $(OPENROAD) flow/detail_place_top.tcl

top-scan: top-place
	$(STAGE) 3_scan $(TOP)/logs/3_scan.log \
		"$(PNR_SCRIPTS) flow/scan_stitch_top.tcl flow/scan_timing.tcl flow/scan_en_top.tcl constraints/acl_top.func.sdc $(SLICE_VIEWS) $(TOP)/3_place.odb" \
		"$(TOP)/3_scan.odb $(TOP)/reports/scan_chains.txt" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/abstract $(OPENROAD) flow/scan_stitch_top.tcl

top-cts: top-scan
	$(STAGE) 4_cts $(TOP)/logs/4_cts.log \
		"$(PNR_SCRIPTS) flow/cts_top.tcl flow/clock_trunk_top.tcl flow/clock_balance_top.tcl flow/scan_timing.tcl flow/scan_en_top.tcl flow/summary.tcl constraints/acl_top.func.sdc $(SLICE_VIEWS) $(TOP)/3_scan.odb" \
		"$(TOP)/4_cts.odb" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/abstract $(OPENROAD) flow/cts_top.tcl

top-clock-balance: top-cts
	$(STAGE) 5_0_clock_balance $(TOP)/logs/5_0_clock_balance.log \
		"$(PNR_SCRIPTS) flow/clock_route_balance_top.tcl flow/route_setup_top.tcl flow/scan_timing.tcl flow/scan_en_top.tcl constraints/acl_top.func.sdc $(SLICE_VIEWS) $(TOP)/4_cts.odb" \
		"$(TOP)/5_0_clock_balance.odb" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/abstract $(OPENROAD) flow/clock_route_balance_top.tcl

top-global-route: top-clock-balance
	$(STAGE) 5_1_global_route $(TOP)/logs/5_1_global_route.log \
		"$(PNR_SCRIPTS) flow/global_route_top.tcl flow/route_setup_top.tcl flow/scan_timing.tcl flow/scan_en_top.tcl flow/summary.tcl constraints/acl_top.func.sdc $(SLICE_VIEWS) $(TOP)/5_0_clock_balance.odb" \
		"$(TOP)/5_1_global_route.odb" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/abstract $(OPENROAD) flow/global_route_top.tcl

# The top's detailed route is the longest stage of the flow; it gets 14 of the machine's 15 threads.
# TOP_ROUTE_ITERATIONS caps the router's iterations here, TOP_ECO_ROUTE_ITERATIONS in the hold ECO's
# route, which carries on from the routed wires.
# The route stage runs the router's first two iterations (0 and 1), each of which routes every net
# again; the ECO stages then edit the routed database. The hold ECO's route runs iteration 0 only:
# on a routed database it routes the nets that the ECOs left without wires, leaves the other nets'
# wires alone and reports the violations; it does not repair them. This is the flow of every
# recorded top sign-off run. With a higher cap the router goes on to repair around its markers
# (from iteration 3); on this layout it then stops with DRT-0206 (a net left open,
# checkConnectivity), so no cap above 0 is known to finish.
TOP_ROUTE_THREADS := 14
TOP_ROUTE_ITERATIONS := 1
TOP_ECO_ROUTE_ITERATIONS := 0

top-route: top-global-route
	$(STAGE) 5_route $(TOP)/logs/5_route.log \
		"$(PNR_SCRIPTS) flow/detail_route_top.tcl constraints/acl_top.func.sdc $(SLICE_VIEWS) $(TOP)/5_1_global_route.odb" \
		"$(TOP)/5_route.odb" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/abstract ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) openroad -threads $(TOP_ROUTE_THREADS) -exit flow/detail_route_top.tcl

top-eco: top-route slice-views
	bash scripts/same_abstract.sh $(SLICE)/abstract/acl_slice.lef $(SLICE)/views/acl_slice.lef
	$(STAGE) 5_2_eco $(TOP)/logs/5_2_eco.log \
		"$(PNR_SCRIPTS) flow/eco_top.tcl flow/route_setup_top.tcl flow/scan_timing.tcl flow/scan_en_top.tcl flow/summary.tcl constraints/acl_top.func.sdc $(ROUTED_SLICE_VIEWS) $(TOP)/5_route.odb" \
		"$(TOP)/5_2_eco.odb $(TOP)/objects/5_route.spef" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/views $(OPENROAD) flow/eco_top.tcl

# Hold repair on the routed top, with the incremental routes; the detailed router's thread count
top-hold-eco: top-eco
	$(STAGE) 5_3_hold_eco $(TOP)/logs/5_3_hold_eco.log \
		"$(PNR_SCRIPTS) flow/hold_eco_top.tcl flow/route_setup_top.tcl flow/scan_timing.tcl flow/scan_en_top.tcl flow/summary.tcl constraints/acl_top.func.sdc $(ROUTED_SLICE_VIEWS) $(TOP)/5_2_eco.odb $(TOP)/objects/5_route.spef" \
		"$(TOP)/5_3_hold_eco.odb" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/views ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) openroad -threads $(TOP_ROUTE_THREADS) -exit flow/hold_eco_top.tcl

# LVT to SLVT swaps on the setup paths that the hold ECO slowed; no wire changes
top-setup-swap: top-hold-eco
	$(STAGE) 5_4_setup_swap $(TOP)/logs/5_4_setup_swap.log \
		"$(PNR_SCRIPTS) flow/setup_swap_top.tcl flow/vt_swap.tcl flow/route_setup_top.tcl flow/scan_timing.tcl flow/scan_en_top.tcl flow/summary.tcl constraints/acl_top.func.sdc $(ROUTED_SLICE_VIEWS) $(TOP)/5_3_hold_eco.odb" \
		"$(TOP)/5_4_setup_swap.odb" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/views $(OPENROAD) flow/setup_swap_top.tcl

top-final: top-setup-swap
	$(STAGE) 6_final $(TOP)/logs/6_final.log \
		"$(PNR_SCRIPTS) flow/final_top.tcl flow/scan_timing.tcl flow/scan_en_top.tcl flow/summary.tcl constraints/acl_top.func.sdc $(ROUTED_SLICE_VIEWS) $(TOP)/5_4_setup_swap.odb" \
		"$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/views $(OPENROAD) flow/final_top.tcl
	bash scripts/same_abstract.sh $(SLICE)/abstract/acl_slice.lef $(SLICE)/views/acl_slice.lef
	$(STAGE) 6_assemble $(TOP)/logs/6_assemble.log \
		"$(PNR_SCRIPTS) flow/assemble_top.tcl $(KIT) $(SLICE)/views/acl_slice.lef $(TOP)/6_final.def" \
		"$(TOP)/6_final.odb" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/views $(OPENROAD) flow/assemble_top.tcl
	$(STAGE) 6_gds $(TOP)/logs/6_gds.log \
		"flow/gds_top.sh $(KIT) $(TOP)/6_final.def $(SLICE)/views/acl_slice.lef $(SLICE)/6_final.gds" "$(TOP)/6_final.gds" \
		bash flow/gds_top.sh

# Hand-off views of the top for chip integration, from its final database: abstract LEF, a timing
# model per corner (each in a session of its own, the slices by their routed views), a resolved
# SDC per mode, and copies of the final netlist, parasitics and GDS
TOP_FINAL_VIEWS := $(TOP)/views/acl_top.lef $(TOP)/views/acl_top_slow.lib $(TOP)/views/acl_top_fast.lib \
	$(TOP)/views/acl_top_typical.lib $(TOP)/views/acl_top.func.sdc $(TOP)/views/acl_top.shift.sdc \
	$(TOP)/views/acl_top.v $(TOP)/views/acl_top.spef $(TOP)/views/acl_top.gds
TOP_VIEW_INPUTS := $(PNR_SCRIPTS) flow/abstract.tcl constraints/acl_top.func.sdc $(SLICE_FINAL_VIEWS) $(TOP)/6_final.odb $(TOP)/6_final.spef
TOP_VIEW_SOURCE := SLICE_VIEWS=$(SLICE)/views SOURCE=6_final.odb SPEF=6_final.spef VIEWS=views
top-views: top-final
	$(STAGE) views_slow $(TOP)/logs/views_slow.log "$(TOP_VIEW_INPUTS)" \
		"$(TOP)/views/acl_top_slow.lib $(TOP)/views/acl_top.lef" \
		env LEVEL=acl_top CORNER=slow $(TOP_VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl
	$(STAGE) views_fast $(TOP)/logs/views_fast.log "$(TOP_VIEW_INPUTS)" "$(TOP)/views/acl_top_fast.lib" \
		env LEVEL=acl_top CORNER=fast $(TOP_VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl
	$(STAGE) views_typical $(TOP)/logs/views_typical.log "$(TOP_VIEW_INPUTS)" "$(TOP)/views/acl_top_typical.lib" \
		env LEVEL=acl_top CORNER=typical $(TOP_VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl
	$(STAGE) views_sdc_func $(TOP)/logs/views_sdc_func.log \
		"$(PNR_SCRIPTS) flow/write_sdc.tcl constraints/acl_top.func.sdc $(SLICE_FINAL_VIEWS) $(TOP)/6_final.odb $(TOP)/6_final.spef" \
		"$(TOP)/views/acl_top.func.sdc" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/views MODE=func $(OPENROAD) flow/write_sdc.tcl
	$(STAGE) views_sdc_shift $(TOP)/logs/views_sdc_shift.log \
		"$(PNR_SCRIPTS) flow/write_sdc.tcl constraints/acl_top.shift.sdc $(SLICE_FINAL_VIEWS) $(TOP)/6_final.odb $(TOP)/6_final.spef" \
		"$(TOP)/views/acl_top.shift.sdc" \
		env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/views MODE=shift $(OPENROAD) flow/write_sdc.tcl
	cp $(TOP)/6_final.v $(TOP)/views/acl_top.v
	cp $(TOP)/6_final.spef $(TOP)/views/acl_top.spef
	cp $(TOP)/6_final.gds $(TOP)/views/acl_top.gds
	ls -l $(TOP_FINAL_VIEWS)

# Landing checks: the slice through global placement, checked in both modes; then its floorplan and
# scan state once placed and once stitched, the routing settings and the withdrawn macro
ci-flow: slice-place top-synth ci-scan
	env LEVEL=acl_slice MODE=func CHECKPOINT=3_1_global_place.odb $(OPENROAD) flow/ci_check.tcl > $(SLICE)/logs/ci_check_func.log 2>&1 \
		|| { cat $(SLICE)/reports/ci_check_func.txt; tail -n 20 $(SLICE)/logs/ci_check_func.log; exit 1; }
	env LEVEL=acl_slice MODE=shift CHECKPOINT=3_1_global_place.odb $(OPENROAD) flow/ci_check.tcl > $(SLICE)/logs/ci_check_shift.log 2>&1 \
		|| { cat $(SLICE)/reports/ci_check_shift.txt; tail -n 20 $(SLICE)/logs/ci_check_shift.log; exit 1; }
	env LEVEL=acl_slice $(OPENROAD) flow/ci_floorplan.tcl > $(SLICE)/logs/ci_floorplan.log 2>&1 \
		|| { cat $(SLICE)/reports/ci_floorplan.txt; tail -n 20 $(SLICE)/logs/ci_floorplan.log; exit 1; }
	cat $(SLICE)/reports/ci_check_func.txt $(SLICE)/reports/ci_check_shift.txt $(SLICE)/reports/ci_floorplan.txt

# The same floorplan checks on the stitched slice, with its chains traced against the chain report
ci-scan: slice-scan top-synth
	env LEVEL=acl_slice DATABASE=$(SLICE)/3_scan.odb REPORT=$(SLICE)/reports/ci_scan.txt $(OPENROAD) flow/ci_floorplan.tcl \
		> $(SLICE)/logs/ci_scan.log 2>&1 || { cat $(SLICE)/reports/ci_scan.txt; tail -n 20 $(SLICE)/logs/ci_scan.log; exit 1; }
	cat $(SLICE)/reports/ci_scan.txt

# Each check above must fail on a bad input planted in a copy under build/selftest
check-selftest: slice-scan top-synth
	bash scripts/check_selftest.sh

pictures: slice-place top-place
	env LEVEL=acl_slice $(OPENROAD) flow/picture.tcl > $(SLICE)/logs/picture.log 2>&1 || { tail -n 20 $(SLICE)/logs/picture.log; exit 1; }
	env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/abstract $(OPENROAD) flow/picture.tcl > $(TOP)/logs/picture.log 2>&1 || { tail -n 20 $(TOP)/logs/picture.log; exit 1; }
	ls -l $(SLICE)/reports/place.png $(TOP)/reports/place.png

# The router's markers over the cells' density in the top's north strip, from the global route
# database and the router's report after iteration N (TOP_MARKER_ITERATION), as left by make top-route;
# TOP_MARKER_WINDOW gives the window (x0 y0 x1 y1 in um) and the bin size, TOP_MARKER_PICTURE the file
TOP_MARKER_ITERATION := 5
TOP_MARKER_WINDOW := 100 280 780 390 2
TOP_MARKER_PICTURE := $(TOP)/reports/route_markers.png
picture-top-markers:
	env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/abstract DATABASE=$(TOP)/5_1_global_route.odb CELLS=$(TOP)/reports/cells.txt \
		$(OPENROAD) flow/cell_positions.tcl > $(TOP)/logs/cell_positions.log 2>&1 || { tail -n 20 $(TOP)/logs/cell_positions.log; exit 1; }
	python3 scripts/marker_map.py $(TOP)/reports/route_drc.rpt-$(TOP_MARKER_ITERATION).rpt $(TOP)/reports/cells.txt \
		$(TOP_MARKER_WINDOW) $(TOP_MARKER_PICTURE)

picture-slice-final: slice-final
	env LEVEL=acl_slice STAGE=final $(OPENROAD) flow/picture.tcl > $(SLICE)/logs/picture_final.log 2>&1 \
		|| { tail -n 20 $(SLICE)/logs/picture_final.log; exit 1; }
	ls -l $(SLICE)/reports/final.png

# The routed top with its signal wires, the slices drawn from their abstract
picture-top-final:
	env LEVEL=acl_top SLICE_VIEWS=$(SLICE)/views STAGE=final $(OPENROAD) flow/picture.tcl > $(TOP)/logs/picture_final.log 2>&1 \
		|| { tail -n 20 $(TOP)/logs/picture_final.log; exit 1; }
	ls -l $(TOP)/reports/final.png

# Sign-off
# The machine's signoff command is the project's sign-off; each partial run gets its own folder.

SIGNOFF := signoff run -j $(THREADS)
SIGNOFF_CI_CHECKS := lock,design,bench,coverage

.PHONY: test test-checks mutants ci-early ci-checks

# The test command: lock, design, bench and coverage, with the mutant check beside them. The mutant
# check's equivalence proof and its analysis of survivors each take about 24 GB on this design; on
# two or more cores they run at once and one of them is killed for memory, so the check runs on
# one core (6,392 s in r19). Its log is kept in build/signoff/mutants.log and its verdict printed.
test:
	mkdir -p build/signoff
	$(MAKE) --no-print-directory mutants > build/signoff/mutants.log 2>&1 & mutants=$$!; \
	$(MAKE) --no-print-directory test-checks; checks=$$?; \
	wait $$mutants; status=$$?; \
	tail -n 8 build/signoff/mutants.log; \
	if [ $$status -ne 0 ]; then echo "test: the mutant check failed (status $$status)" >&2; fi; \
	[ $$checks -eq 0 ] && [ $$status -eq 0 ]

test-checks:
	$(SIGNOFF) signoff/acl_top.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/test-acl_top

mutants:
	signoff run -j 1 signoff/acl_top.toml --only mutants --out build/signoff/mutants-acl_top

ci-early: slice-global-place top-synth
	$(SIGNOFF) signoff/acl_slice.toml --early $(SLICE)/3_1_global_place.odb --out build/signoff/early-acl_slice
	$(SIGNOFF) signoff/acl_top.toml --early $(TOP)/1_synth.v --out build/signoff/early-acl_top

ci-checks: check-selftest
	python3 scripts/power_sources.py --check

# Own checks
# The project's own scripts for what sign-off does not measure. They read the final databases and
# netlists as they stand and fail when one is missing, so run them after the flow.

OWN := build/own
OWN_OPENROAD := openroad -threads 1 -exit -no_init

.PHONY: own-scan-shift own-xprop own-flat-timing own-physical own-selftest signoff

own-scan-shift:
	status=0; \
	for level in acl_slice acl_top; do \
		bash scripts/own/scan_shift.sh $$level || status=1; \
	done; \
	exit $$status

own-xprop:
	bash scripts/own/xprop.sh

# One mode and one corner a session
own-flat-timing:
	mkdir -p $(OWN)/flat_timing
	status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			env MODE=$$mode CORNER=$$corner sta -no_init -exit flow/flat_timing.tcl \
				> $(OWN)/flat_timing/$${mode}_$$corner.log 2>&1 || status=1; \
			grep '^flat timing' $(OWN)/flat_timing/$${mode}_$$corner.log \
				|| { echo "flat timing $$mode $$corner: FAIL no verdict"; tail -n 5 $(OWN)/flat_timing/$${mode}_$$corner.log; status=1; }; \
		done; \
	done; \
	exit $$status

own-physical:
	mkdir -p $(OWN)/physical
	status=0; \
	env LEVEL=acl_slice NETLISTS="$(SLICE)/6_final.v $(SLICE)/views/acl_slice.v" REPORT=$(OWN)/physical/acl_slice.txt \
		$(OWN_OPENROAD) scripts/own/physical.tcl > $(OWN)/physical/acl_slice.log 2>&1 || status=1; \
	env LEVEL=acl_top NETLISTS="$(TOP)/6_final.v" REPORT=$(OWN)/physical/acl_top.txt \
		$(OWN_OPENROAD) scripts/own/physical.tcl > $(OWN)/physical/acl_top.log 2>&1 || status=1; \
	grep -h '^physical' $(OWN)/physical/acl_slice.log $(OWN)/physical/acl_top.log || status=1; \
	exit $$status

# Each own check must fail on a bad input planted in a copy under build/own/selftest
own-selftest:
	bash scripts/own/selftest.sh

# Sign-off of every level from a clean checkout: the slice to its views, the top to GDS and its
# views, then the sign-off command on each level and the own checks. Each level's sign-off and each
# own check runs whether or not the other parts fail; any failure fails the target.
# The top's whole run gets one core: on more, its mutant check runs two equivalence proofs of about
# 21 GB each at once, beside the run's own 12.6 GB, and the kernel killed the run on this 47 GB
# machine (r23).
SIGNOFF_TOP_JOBS := 1

.PHONY: signoff-acl_slice signoff-acl_top

signoff-acl_slice: slice-views
	mkdir -p $(OWN)
	$(SIGNOFF) signoff/acl_slice.toml --out build/signoff/acl_slice 2>&1 | tee $(OWN)/signoff_acl_slice.log
	tail -n 1 $(OWN)/signoff_acl_slice.log | grep -q '^SIGNOFF PASS'

signoff-acl_top: top-views
	mkdir -p $(OWN)
	signoff run -j $(SIGNOFF_TOP_JOBS) signoff/acl_top.toml --out build/signoff/acl_top 2>&1 | tee $(OWN)/signoff_acl_top.log
	tail -n 1 $(OWN)/signoff_acl_top.log | grep -q '^SIGNOFF PASS'

signoff:
	status=0; \
	for target in signoff-acl_slice signoff-acl_top own-scan-shift own-xprop own-flat-timing own-physical; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
