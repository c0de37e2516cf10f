TPS_ECO_BUILD ?= build/tps_idcode2
TPS_ECO_EDITS ?= eco/idcode_version_2.eco

.PHONY: metal-eco FORCE

metal-eco: $(TPS_ECO_BUILD)/11_metal.gds

# content stamp of the stage's own inputs, kept beside its outputs
$(TPS_ECO_BUILD)/metal.sha256: FORCE
	@mkdir -p $(TPS_ECO_BUILD)/logs $(TPS_ECO_BUILD)/reports
	@sha256sum flow/metal_eco.tcl flow/port_reference.tcl $(TPS_ECO_EDITS) constraints/flow.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# spare and tie cells rewired in metal on the routed database
$(TPS_ECO_BUILD)/11_metal.odb: $(TPS_BUILD)/10_eco.odb $(TPS_ECO_BUILD)/metal.sha256
	TPS_ROUTE_THREADS=8 TPS_ECO_BUILD=$(TPS_ECO_BUILD) TPS_ECO_EDITS=$(TPS_ECO_EDITS) \
		$(TPS_OPENROAD) $(TPS_ECO_BUILD)/logs/11_metal.log flow/metal_eco.tcl

$(TPS_ECO_BUILD)/11_metal.gds: $(TPS_ECO_BUILD)/11_metal.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(TPS_ECO_BUILD)/tps.lyt --lef-files $(TPS_LEFS) --reference-dir $(TPS_ECO_BUILD)
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=tps -rd in_def=$(TPS_ECO_BUILD)/11_metal.def \
		-rd in_files="$(TPS_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(TPS_ECO_BUILD)/tps.lyt \
		-rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(TPS_ECO_BUILD)/logs/11_gds.log 2>&1
