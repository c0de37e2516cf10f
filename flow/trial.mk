TRIAL = idcode2
TRIAL_BUILD = build/tps_$(TRIAL)

.PHONY: trial-source trial-synth trial-signoff-front trial-signoff

trial-source: $(TRIAL_BUILD)/src/design.json
trial-synth: $(TRIAL_BUILD)/1_synth.v

# patched copy of the sources
TRIAL_PATCH = eco/idcode_version_2.patch

$(TRIAL_BUILD)/src/design.json: design.json $(TRIAL_PATCH) $(wildcard rtl/* tb/* tests/netlist/*)
	rm -rf $(TRIAL_BUILD)/src
	mkdir -p $(TRIAL_BUILD)/src/tests
	cp -r rtl tb $(TRIAL_BUILD)/src/
	cp -r tests/netlist $(TRIAL_BUILD)/src/tests/
	patch -d $(TRIAL_BUILD)/src -p1 --no-backup-if-mismatch < $(TRIAL_PATCH)
	sed -E 's#"(rtl|tb|tests/netlist)/#"$(TRIAL_BUILD)/src/\1/#' design.json > $@

# synthesis of the copy by the main flow's rule, from the repository root
TRIAL_RTL = $(addprefix $(TRIAL_BUILD)/src/,$(TPS_RTL))

$(TRIAL_BUILD)/1_synth.v: $(TRIAL_BUILD)/src/design.json
	$(MAKE) TPS_BUILD=$(TRIAL_BUILD) TPS_RTL="$(TRIAL_RTL)" synth

# sign-off of the metal change
# The configuration takes the release's files unless these are given, so
# the trial is run only through these targets.
TRIAL_DEFINES = -D source=$(TRIAL_BUILD)/src -D build=$(TRIAL_BUILD) -D final=11_metal

trial-signoff-front: $(TRIAL_BUILD)/src/design.json
	signoff run signoff/tps_$(TRIAL).toml $(TRIAL_DEFINES) -j $(TRIAL_CORES) --out $(TRIAL_BUILD)/signoff_front \
		--only lock,design,bench,mutants,coverage

# on its own --out, so that the release's sign-off folder is left alone, and
# recorded under the trial's own name in runs/signoff.csv
TRIAL_CORES ?= 6

trial-signoff: $(TRIAL_BUILD)/1_synth.v $(TRIAL_BUILD)/11_metal.odb $(TRIAL_BUILD)/11_metal.gds
	signoff run signoff/tps_$(TRIAL).toml $(TRIAL_DEFINES) -j $(TRIAL_CORES) --out $(TRIAL_BUILD)/signoff --record
