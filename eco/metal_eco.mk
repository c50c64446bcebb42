# metal-only ECO on the final database of a routed build
# METAL_ECO_START names that build's final folder. It is read and never made: nothing here
# depends on the flow's stages or stamps, so that an ECO cannot start a rebuild of its start.
METAL_ECO_START ?=
# An ECO file (eco/NAME.eco) holds one edit a line, with names as the DEF spells them, and #
# starts a comment:
#   net NAME                    adds a net
#   disconnect INST PIN [NET]   takes a pin off its net, which must be NET where it is given
#   connect INST PIN NET        puts a free pin on a net
# Any other line, or a name that is not there, stops the stage. Every input that is
# disconnected must be connected again, and every changed net with loads has one driver.
METAL_ECO_FILE ?=
METAL_ECO_BUILD ?= build/metal_eco
# the ECO shares the machine with the flow's runs, and its routes repeat only at one thread count
METAL_ECO_THREADS ?= 4
# top layer of the global route of the changed nets; the detailed router went one layer above
# it for a via on the test design, and the frozen layers follow the wires that it made
METAL_ECO_TOP_LAYER ?= M7
# the netlist that sign-off proves the ECO against; after a functional ECO, the ports netlist
# of the corrected RTL (make $(FLOW_BUILD)/synth/$(TOP)_ports.v with another FLOW_BUILD)
METAL_ECO_SYNTH ?= $(METAL_ECO_START)/../synth/$(TOP)_ports.v

METAL_ECO_DB := $(METAL_ECO_BUILD)/final/$(TOP).odb
METAL_ECO_DEF := $(METAL_ECO_BUILD)/final/$(TOP).def
METAL_ECO_GDS := $(METAL_ECO_BUILD)/final/$(TOP).gds
METAL_ECO_CHANGES := $(METAL_ECO_BUILD)/route/changes.txt
METAL_ECO_LAYERS := $(METAL_ECO_BUILD)/final/layers.txt
METAL_ECO_CONFIG := $(METAL_ECO_BUILD)/majorca_spe_eco.toml
METAL_ECO_VIEWS_DIR := $(METAL_ECO_BUILD)/views
METAL_ECO_TT_VIEWS := $(addprefix $(METAL_ECO_VIEWS_DIR)/$(TOP),_tt.lib .lef _func.sdc .v .spef .pins)
METAL_ECO_VIEWS := $(METAL_ECO_TT_VIEWS) \
  $(addprefix $(METAL_ECO_VIEWS_DIR)/$(TOP),_ss.lib _ff.lib _shift.sdc _ss.spef _ff.spef .gds .v.gz)
METAL_ECO_OPENROAD := FLOW_BUILD=$(METAL_ECO_BUILD) FLOW_THREADS=$(METAL_ECO_THREADS) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit -threads $(METAL_ECO_THREADS)
# the sessions that edit, route and check need no timing, so they read one corner
METAL_ECO_SESSION := FLOW_CORNERS=tt $(METAL_ECO_OPENROAD)
METAL_ECO_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: metal-eco metal-eco-signoff
metal-eco: $(METAL_ECO_DB) $(METAL_ECO_GDS) $(METAL_ECO_VIEWS) $(METAL_ECO_CONFIG)

# the stage's inputs, hashed like the flow's
# The ECO build must lie outside the flow's build, and relative to the project, because
# flow/setup.tcl and flow/views.tcl place their files under the project's FLOW_BUILD.
METAL_ECO_SCRIPTS := flow/setup.tcl flow/lib.tcl flow/metal_eco.tcl flow/metal_eco_lib.tcl flow/metal_eco_route.tcl \
  flow/metal_eco_check.tcl flow/metal_eco_final.tcl scripts/metal_eco_def.py
$(METAL_ECO_BUILD)/inputs.sha: FORCE
	@test -n "$(METAL_ECO_START)" || { echo "metal-eco: set METAL_ECO_START to the final folder of a routed build"; exit 1; }
	@test -n "$(METAL_ECO_FILE)" || { echo "metal-eco: set METAL_ECO_FILE to an ECO file under eco/"; exit 1; }
	@for file in $(METAL_ECO_START)/$(TOP).def $(METAL_ECO_START)/$(TOP).odb $(METAL_ECO_FILE); do \
	  test -s $$file || { echo "metal-eco: no $$file"; exit 1; }; \
	done
	@case "$(METAL_ECO_BUILD)" in /*) echo "metal-eco: METAL_ECO_BUILD must be relative to the project"; exit 1;; esac
	@case "$$(realpath -m $(METAL_ECO_BUILD))/" in "$$(realpath -m $(FLOW_BUILD))/"*) \
	  echo "metal-eco: METAL_ECO_BUILD lies in the flow's build $(FLOW_BUILD)"; exit 1;; esac
	$(call content_stamp,$(METAL_ECO_START)/$(TOP).def $(METAL_ECO_START)/$(TOP).odb $(METAL_ECO_FILE) $(METAL_ECO_SCRIPTS),$(METAL_ECO_THREADS) $(METAL_ECO_TOP_LAYER))

# edits, then up to three rounds of route, splice and check
# The first round holds every other net special, later ones hold the nets near the new wires
# on FIXED wiring and add keep-outs (flow/metal_eco_route.tcl). Each round is a fresh session on
# a DEF, because the router of a session keeps its first view of the design.
$(METAL_ECO_BUILD)/patched.def $(METAL_ECO_CHANGES) &: $(METAL_ECO_BUILD)/inputs.sha
	rm -rf $(METAL_ECO_BUILD)/route
	mkdir -p $(METAL_ECO_BUILD)/route
	METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_FILE=$(METAL_ECO_FILE) \
	  $(METAL_ECO_SESSION) flow/metal_eco.tcl 2>&1 | tee $(METAL_ECO_BUILD)/route/edit.log > /dev/null
	python3 scripts/metal_eco_def.py hold --scratch $(METAL_ECO_BUILD)/route/scratch.def --changes $(METAL_ECO_CHANGES) \
	  --out $(METAL_ECO_BUILD)/route/held.def
	for round in 1 2 3; do \
	  METAL_ECO_ROUND=$$round METAL_ECO_TOP_LAYER=$(METAL_ECO_TOP_LAYER) $(METAL_ECO_SESSION) flow/metal_eco_route.tcl 2>&1 \
	    | tee $(METAL_ECO_BUILD)/route/route_$$round.log > /dev/null; \
	  python3 scripts/metal_eco_def.py splice --start $(METAL_ECO_START)/$(TOP).def \
	    --routed $(METAL_ECO_BUILD)/route/routed_$$round.def --changes $(METAL_ECO_CHANGES) --out $(METAL_ECO_BUILD)/patched.def; \
	  METAL_ECO_ROUND=$$round $(METAL_ECO_SESSION) flow/metal_eco_check.tcl 2>&1 \
	    | tee $(METAL_ECO_BUILD)/route/check_$$round.log | grep 'markers on the changed nets'; \
	  if [ ! -s $(METAL_ECO_BUILD)/route/markers_$$round.txt ]; then exit 0; fi; \
	done; \
	echo "metal-eco: markers on the changed nets after three rounds ($(METAL_ECO_BUILD)/route/check_3.rpt)"; \
	exit 1

# database, DEF and netlist, then the DEF that the database writes back is held against the start
$(METAL_ECO_DB) $(METAL_ECO_DEF) $(METAL_ECO_BUILD)/final/$(TOP).v $(METAL_ECO_LAYERS) &: $(METAL_ECO_BUILD)/patched.def
	mkdir -p $(@D)
	$(METAL_ECO_SESSION) flow/metal_eco_final.tcl 2>&1 | tee $(@D)/final.log > /dev/null
	python3 scripts/metal_eco_def.py check --start $(METAL_ECO_START)/$(TOP).def --eco $(METAL_ECO_DEF) \
	  --changes $(METAL_ECO_CHANGES) --tech-lef $(METAL_ECO_TECH_LEF) --layers $(METAL_ECO_LAYERS)

# GDS by the recipe of the flow's final GDS
# The LEF paths in the run-time copy of the .lyt are absolute, since KLayout counts relative
# ones from the DEF's folder.
$(METAL_ECO_GDS): $(METAL_ECO_DB)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(@D)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(@D)/$(TOP).def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log > /dev/null

# the ECO build's sign-off configuration, with the layers that the changed nets leave alone
$(METAL_ECO_CONFIG): signoff/majorca_spe_eco.toml $(METAL_ECO_LAYERS) $(METAL_ECO_CHANGES)
	python3 scripts/metal_eco_def.py config --template $< --changes $(METAL_ECO_CHANGES) --layers $(METAL_ECO_LAYERS) \
	  --eco-build $(METAL_ECO_BUILD) --eco-start $(METAL_ECO_START) --eco-synth $(METAL_ECO_SYNTH) \
	  --eco-file $(METAL_ECO_FILE) --out $@
	signoff validate $@

# hand-off views of the ECO, one corner a session, as make views builds them
$(METAL_ECO_VIEWS_DIR)/inputs.sha: $(METAL_ECO_DB) FORCE
	$(call content_stamp,$(METAL_ECO_DB) flow/setup.tcl flow/lib.tcl flow/views.tcl constraints/$(TOP).sdc $(PLATFORM_DIR)/rcx_patterns.rules,)

$(METAL_ECO_TT_VIEWS) &: $(METAL_ECO_VIEWS_DIR)/inputs.sha
	FLOW_CORNERS=tt SIGNOFF_MODE=func $(METAL_ECO_OPENROAD) flow/views.tcl 2>&1 \
	  | tee $(METAL_ECO_VIEWS_DIR)/views_tt.log > /dev/null

$(METAL_ECO_VIEWS_DIR)/$(TOP)_ss.lib $(METAL_ECO_VIEWS_DIR)/$(TOP)_ff.lib: $(METAL_ECO_VIEWS_DIR)/$(TOP)_%.lib: $(METAL_ECO_VIEWS_DIR)/$(TOP)_tt.lib
	FLOW_CORNERS=$* SIGNOFF_MODE=func $(METAL_ECO_OPENROAD) flow/views.tcl 2>&1 | tee $(@D)/views_$*.log > /dev/null

$(METAL_ECO_VIEWS_DIR)/$(TOP)_shift.sdc: $(METAL_ECO_VIEWS_DIR)/inputs.sha
	FLOW_CORNERS=tt SIGNOFF_MODE=shift $(METAL_ECO_OPENROAD) flow/views.tcl 2>&1 | tee $(@D)/views_shift.log > /dev/null

$(METAL_ECO_VIEWS_DIR)/$(TOP)_ss.spef $(METAL_ECO_VIEWS_DIR)/$(TOP)_ff.spef: $(METAL_ECO_VIEWS_DIR)/$(TOP).spef
	ln -f $< $@

$(METAL_ECO_VIEWS_DIR)/$(TOP).v.gz: $(METAL_ECO_VIEWS_DIR)/$(TOP).v
	gzip -n -9 -c $< > $@

$(METAL_ECO_VIEWS_DIR)/$(TOP).gds: $(METAL_ECO_GDS)
	mkdir -p $(@D)
	ln -f $< $@

# the sign-off run of the ECO build, on the configuration written into it
metal-eco-signoff: metal-eco
	mkdir -p build/signoff
	signoff run $(METAL_ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/majorca_spe_eco
