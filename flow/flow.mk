FLOW_HOME ?= /opt/orfs/flow
TPS_BUILD ?= build/tps
TPS_RTL ?= $(sort $(wildcard rtl/*.v))

# the platform sets DONT_USE_CELLS itself, so the list goes on the command line
# DFFHQx4 has no scan twin: without it every flop maps to DFFHQN
TPS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TPS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit -log
TPS_SDC = constraints/flow.sdc constraints/tps_interface.sdc
TPS_COMMON = flow/tps_open.tcl $(TPS_SDC)

export TPS_BUILD
export FLOW_HOME
export TPS_DONT_USE

.PHONY: synth floorplan pdn scan place stitch cts route eco gds views clock-report check-targets check-floorplan place-picture final-picture signoff FORCE

# content stamps
# A stage depends on the stamp of its own inputs, and a stamp is rewritten only
# when the inputs' content changes, so an edit that changes nothing but dates
# redoes nothing.
STAMPS = $(TPS_BUILD)/stamps
STAMP_synth = $(TPS_RTL) flow/config.mk $(TPS_SDC)
STAMP_floorplan = flow/floorplan.tcl flow/spare_cells.tcl $(TPS_COMMON)
STAMP_pdn = flow/pdn.tcl $(TPS_COMMON)
STAMP_scan = flow/scan_swap.tcl $(TPS_COMMON)
STAMP_place = flow/place.tcl flow/pin_sides.tcl $(TPS_COMMON)
STAMP_report = flow/report_timing.tcl constraints/func.sdc $(TPS_COMMON)
STAMP_stitch = flow/scan_stitch.tcl $(TPS_COMMON)
STAMP_cts = flow/cts.tcl flow/clock_layers.tcl flow/port_reference.tcl $(TPS_SDC)
STAMP_route = flow/route.tcl flow/clock_layers.tcl flow/port_reference.tcl $(TPS_SDC)
STAMP_eco = flow/eco.tcl flow/port_reference.tcl $(TPS_SDC)
STAMP_views = flow/views.tcl constraints/views.sdc

$(STAMPS)/%.sha256: FORCE | $(TPS_BUILD)/.dir
	@mkdir -p $(STAMPS)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

synth: $(TPS_BUILD)/1_synth.odb
floorplan: $(TPS_BUILD)/2_floorplan.odb
pdn: $(TPS_BUILD)/3_pdn.odb
scan: $(TPS_BUILD)/4_scan.odb
place: $(TPS_BUILD)/5_place.odb $(TPS_BUILD)/reports/5_place_func_ss.rpt
stitch: $(TPS_BUILD)/6_stitch.odb
cts: $(TPS_BUILD)/7_cts.odb
route: $(TPS_BUILD)/9_final.odb
eco: $(TPS_BUILD)/10_eco.odb
gds: $(TPS_BUILD)/10_eco.gds

$(TPS_BUILD)/.dir:
	mkdir -p "$$(realpath -m $(TPS_BUILD))/logs" "$$(realpath -m $(TPS_BUILD))/reports"
	touch $@

# synthesis through ORFS, run from this directory so that the SDC finds its
# sourced files
$(TPS_BUILD)/1_synth.odb: $(STAMPS)/synth.sha256 | $(TPS_BUILD)/.dir
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(TPS_BUILD)/orfs \
		VERILOG_FILES="$(TPS_RTL)" DONT_USE_CELLS="$(TPS_DONT_USE)" FLOW_HOME=$(FLOW_HOME) synth
	cp $(TPS_BUILD)/orfs/results/asap7/tps/base/1_2_yosys.v $(TPS_BUILD)/1_synth.v
	cp $(TPS_BUILD)/orfs/reports/asap7/tps/base/synth_stat.txt $(TPS_BUILD)/reports/1_synth_stat.txt
	cp $(TPS_BUILD)/orfs/results/asap7/tps/base/1_synth.odb $@

$(TPS_BUILD)/2_floorplan.odb: $(TPS_BUILD)/1_synth.odb $(STAMPS)/floorplan.sha256
	$(TPS_OPENROAD) $(TPS_BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(TPS_BUILD)/3_pdn.odb: $(TPS_BUILD)/2_floorplan.odb $(STAMPS)/pdn.sha256
	$(TPS_OPENROAD) $(TPS_BUILD)/logs/3_pdn.log flow/pdn.tcl

$(TPS_BUILD)/4_scan.odb: $(TPS_BUILD)/3_pdn.odb $(STAMPS)/scan.sha256
	$(TPS_OPENROAD) $(TPS_BUILD)/logs/4_scan.log flow/scan_swap.tcl

$(TPS_BUILD)/5_place.odb: $(TPS_BUILD)/4_scan.odb $(STAMPS)/place.sha256
	$(TPS_OPENROAD) $(TPS_BUILD)/logs/5_place.log flow/place.tcl

$(TPS_BUILD)/reports/5_place_func_ss.rpt: $(TPS_BUILD)/5_place.odb $(STAMPS)/report.sha256
	TPS_STAGE=5_place TPS_MODE=func $(TPS_OPENROAD) $(TPS_BUILD)/logs/5_place_report.log flow/report_timing.tcl

$(TPS_BUILD)/6_stitch.odb: $(TPS_BUILD)/5_place.odb $(STAMPS)/stitch.sha256
	$(TPS_OPENROAD) $(TPS_BUILD)/logs/6_stitch.log flow/scan_stitch.tcl

$(TPS_BUILD)/7_cts.odb: $(TPS_BUILD)/6_stitch.odb $(STAMPS)/cts.sha256
	$(TPS_OPENROAD) $(TPS_BUILD)/logs/7_cts.log flow/cts.tcl

# routing writes 8_route.odb on the way, and 9_final.def for the stream
$(TPS_BUILD)/9_final.odb: $(TPS_BUILD)/7_cts.odb $(STAMPS)/route.sha256
	TPS_ROUTE_THREADS=8 $(TPS_OPENROAD) $(TPS_BUILD)/logs/8_route.log flow/route.tcl

# the last timing repair on the routed database, with its parasitics, as an
# ECO that routes only the nets it touches; the hand-off starts from here
# A second round mends any slack that the first round's routing broke.
$(TPS_BUILD)/10_eco_1.odb: $(TPS_BUILD)/9_final.odb $(STAMPS)/eco.sha256
	TPS_ROUTE_THREADS=8 TPS_ECO_OUTPUT=10_eco_1 $(TPS_OPENROAD) $(TPS_BUILD)/logs/10_eco_1.log flow/eco.tcl

$(TPS_BUILD)/10_eco.odb: $(TPS_BUILD)/10_eco_1.odb $(STAMPS)/eco.sha256
	TPS_ROUTE_THREADS=8 TPS_ECO_INPUT=10_eco_1 $(TPS_OPENROAD) $(TPS_BUILD)/logs/10_eco.log flow/eco.tcl

# CHECK_STAGE=6_stitch or 7_cts checks an earlier database
CHECK_STAGE ?= 10_eco

clock-report: $(TPS_BUILD)/$(CHECK_STAGE).odb
	TPS_STAGE=$(CHECK_STAGE) $(TPS_OPENROAD) $(TPS_BUILD)/logs/clock_report_$(CHECK_STAGE).log flow/clock_report.tcl

check-targets: $(TPS_BUILD)/$(CHECK_STAGE).odb
	TPS_STAGE=$(CHECK_STAGE) $(TPS_OPENROAD) $(TPS_BUILD)/logs/check_targets_$(CHECK_STAGE).log flow/check_targets.tcl

# hand-off views, one corner a session; the slow session also writes the
# abstract and the netlist
views: $(TPS_BUILD)/views/tps_ss.lib $(TPS_BUILD)/views/tps_ff.lib $(TPS_BUILD)/views/tps.gds
	cp $(TPS_BUILD)/10_eco.spef $(TPS_BUILD)/views/tps.spef
	cp constraints/tps_interface.sdc $(foreach mode,func shift capture mbist tap,constraints/$(mode).sdc) $(TPS_BUILD)/views/

$(TPS_BUILD)/views/tps_ss.lib: $(TPS_BUILD)/10_eco.odb $(STAMPS)/views.sha256
	TPS_STAGE=10_eco TPS_CORNER=ss $(TPS_OPENROAD) $(TPS_BUILD)/logs/views_ss.log flow/views.tcl

$(TPS_BUILD)/views/tps_ff.lib: $(TPS_BUILD)/10_eco.odb $(TPS_BUILD)/views/tps_ss.lib
	TPS_STAGE=10_eco TPS_CORNER=ff $(TPS_OPENROAD) $(TPS_BUILD)/logs/views_ff.log flow/views.tcl

$(TPS_BUILD)/views/tps.gds: $(TPS_BUILD)/10_eco.gds
	mkdir -p $(TPS_BUILD)/views
	cp $< $@

# GDS with KLayout, cells as instances of the platform's GDS
# The technology file's LEF paths count from the DEF's folder, so it is
# written there. The SRAM has no layout and stays an empty cell.
ASAP7 = $(FLOW_HOME)/platforms/asap7
TPS_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeram_256x64.lef
TPS_GDS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TPS_BUILD)/10_eco.gds: $(TPS_BUILD)/10_eco.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(TPS_BUILD)/tps.lyt --lef-files $(TPS_LEFS) --reference-dir $(TPS_BUILD)
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=tps -rd in_def=$(TPS_BUILD)/10_eco.def \
		-rd in_files="$(TPS_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(TPS_BUILD)/tps.lyt \
		-rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(TPS_BUILD)/logs/9_gds.log 2>&1

# the sign-off command on the final database, then the project's own checks
# Both run to the end, so that every miss is known.
signoff: $(TPS_BUILD)/10_eco.gds views
	status=0; \
	signoff run signoff/tps.toml --record || status=1; \
	TPS_BUILD=$(TPS_BUILD) flow/own_checks.sh || status=1; \
	exit $$status

# hand-off package for the top level in $(TPS_BUILD)/handoff, from the final
# database, its views and the report of a sign-off run on it
# Nothing is rebuilt for it, so a stale or missing input fails.
.PHONY: handoff
handoff:
	$(if $(TPS_RUN),,$(error TPS_RUN must name the run, as in make handoff TPS_RUN=R10))
	TPS_RUN='$(TPS_RUN)' flow/handoff.sh

# TPS_REQUIRE_CHAINS=1 once the chains are stitched
check-floorplan: $(TPS_BUILD)/5_place.odb
	$(TPS_OPENROAD) $(TPS_BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl

place-picture: $(TPS_BUILD)/5_place.odb
	QT_QPA_PLATFORM=offscreen $(TPS_OPENROAD) $(TPS_BUILD)/logs/place_picture.log flow/picture.tcl
	klayout -b -rd source=$(TPS_BUILD)/reports/5_place.png -rd target=runs/tps_place.png -r flow/shrink_picture.py

final-picture: $(TPS_BUILD)/10_eco.odb
	TPS_STAGE=10_eco QT_QPA_PLATFORM=offscreen $(TPS_OPENROAD) $(TPS_BUILD)/logs/final_picture.log flow/picture.tcl
	klayout -b -rd source=$(TPS_BUILD)/reports/10_eco.png -rd target=runs/tps_final.png -r flow/shrink_picture.py

# metal-only ECO stage and the trial variant that uses it
include flow/metal_eco.mk
include flow/trial.mk
