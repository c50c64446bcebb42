SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
FLOW_BUILD ?= build/flow
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads 6

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# synthesis settings
SYNTH_VT ?= LVT RVT SLVT
SYNTH_PERIOD_PS ?= 1000
SYNTH_ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_speed.script
SYNTH_EXTRA ?=
SYNTH_BOOTH ?= 0
SYNTH_LCU ?= sklansky

export DESIGN_TOP := $(TOP)
export DESIGN_FILES
export SYNTH_VT SYNTH_PERIOD_PS SYNTH_ABC_SCRIPT SYNTH_EXTRA SYNTH_BOOTH SYNTH_LCU FLOW_BUILD

SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
SYNTH_PORTS_NETLIST := $(FLOW_BUILD)/synth/$(TOP)_ports.v
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/$(TOP).odb
PINS_DB := $(FLOW_BUILD)/pins/$(TOP).odb
PDN_DB := $(FLOW_BUILD)/pdn/$(TOP).odb
GPLACE_DB := $(FLOW_BUILD)/gplace/$(TOP).odb
SPARES_DB := $(FLOW_BUILD)/spares/$(TOP).odb
PLACE_DB := $(FLOW_BUILD)/place/$(TOP).odb
CTS_DB := $(FLOW_BUILD)/cts/$(TOP).odb
GROUTE_DB := $(FLOW_BUILD)/groute/$(TOP).odb
ROUTE_DB := $(FLOW_BUILD)/route/$(TOP).odb
ECO_DB := $(FLOW_BUILD)/eco/$(TOP).odb
SWAP_DB := $(FLOW_BUILD)/swap/$(TOP).odb
FINAL_DB := $(FLOW_BUILD)/final/$(TOP).odb
FINAL_GDS := $(FLOW_BUILD)/final/$(TOP).gds
VIEWS_DIR := $(FLOW_BUILD)/views
TT_VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),_tt.lib .lef _func.sdc .v .spef .pins)
VIEWS := $(TT_VIEWS) $(addprefix $(VIEWS_DIR)/$(TOP),_ss.lib _ff.lib _shift.sdc _ss.spef _ff.spef .gds .v.gz)

# global placement with the timer; CI turns it off
GPLACE_TIMING_DRIVEN ?= 1
export GPLACE_TIMING_DRIVEN

# Detailed routing starts only when global-route slack is above these floors. They stop a
# run that the ECO on extracted wires cannot mend; slack on global-route parasitics moved by
# over 100 ps between two global routes of the same placement.
ROUTE_SETUP_FLOOR_PS ?= 300
ROUTE_HOLD_FLOOR_PS ?= 50
# the detailed router's last iteration; the first routed pass still had 556 violations at
# iteration 38 after three hours, oscillating since iteration 20, so the pass ends at 24 with
# its violations left for the sign-off run to count
ROUTE_END_ITER ?= 24
export ROUTE_SETUP_FLOOR_PS ROUTE_HOLD_FLOOR_PS ROUTE_END_ITER

.PHONY: synth floorplan pins pdn gplace spares place cts groute route eco swap final gds views ci-flow ci signoff check-floorplan \
  scan-shift clock-table cell-shares outline picture check-selftest clean-flow FORCE
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pins: $(PINS_DB)
pdn: $(PDN_DB)
gplace: $(GPLACE_DB)
spares: $(SPARES_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
groute: $(GROUTE_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
swap: $(SWAP_DB)
final: $(FINAL_DB) $(FINAL_GDS)
gds: $(FINAL_GDS)
views: $(VIEWS)
ci-flow: spares check-floorplan

# the test command's steps, and the whole sign-off outside CI
ci:
	bash scripts/ci.sh

# The hand-off views come first, since the command compares them with the committed ones.
# The project's own checks run whatever the command's verdict, and the target fails if any
# of them or the command fails.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, after a change that
# moves them
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
signoff: $(FINAL_GDS) $(SYNTH_PORTS_NETLIST) views
	status=0; \
	mkdir -p build/signoff; \
	signoff run signoff/majorca_spe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/majorca_spe || status=1; \
	for check in scan-shift clock-table cell-shares outline; do \
	  $(MAKE) $$check CHECK_STAGE=final PASS_NAME='$(PASS_NAME)' || { echo "own check $$check failed"; status=1; }; \
	done; \
	bash scripts/check_reset_x.sh || { echo "own check reset_x failed"; status=1; }; \
	exit $$status

# A stage reruns when the content of its inputs changes. Each stamp holds a hash
# of the input files and settings, and is rewritten only when that hash differs,
# so file dates alone never trigger a rebuild.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/synth/inputs.sha: FORCE
	$(call content_stamp,$(DESIGN_FILES) flow/synth.tcl,$(TOP) $(SYNTH_VT) $(SYNTH_PERIOD_PS) $(SYNTH_ABC_SCRIPT) $(SYNTH_EXTRA) $(SYNTH_BOOTH) $(SYNTH_LCU))

$(FLOW_BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) flow/setup.tcl flow/lib.tcl flow/floorplan.tcl,)

$(FLOW_BUILD)/pins/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call content_stamp,$(FLOORPLAN_DB) flow/setup.tcl flow/pins.tcl,)

$(FLOW_BUILD)/pdn/inputs.sha: $(PINS_DB) FORCE
	$(call content_stamp,$(PINS_DB) flow/setup.tcl flow/pdn.tcl,)

$(FLOW_BUILD)/gplace/inputs.sha: $(PDN_DB) FORCE
	$(call content_stamp,$(PDN_DB) flow/setup.tcl flow/lib.tcl flow/gplace.tcl flow/place_checks.tcl flow/scan.tcl constraints/$(TOP).sdc,$(GPLACE_TIMING_DRIVEN))

$(FLOW_BUILD)/spares/inputs.sha: $(GPLACE_DB) FORCE
	$(call content_stamp,$(GPLACE_DB) flow/setup.tcl flow/lib.tcl flow/spares.tcl flow/place_checks.tcl constraints/$(TOP).sdc,)

$(FLOW_BUILD)/place/inputs.sha: $(SPARES_DB) FORCE
	$(call content_stamp,$(SPARES_DB) flow/setup.tcl flow/lib.tcl flow/place.tcl flow/place_checks.tcl constraints/$(TOP).sdc,)

$(FLOW_BUILD)/cts/inputs.sha: $(PLACE_DB) FORCE
	$(call content_stamp,$(PLACE_DB) flow/setup.tcl flow/lib.tcl flow/hold.tcl flow/cts.tcl constraints/$(TOP).sdc,)

$(FLOW_BUILD)/groute/inputs.sha: $(CTS_DB) FORCE
	$(call content_stamp,$(CTS_DB) flow/setup.tcl flow/lib.tcl flow/hold.tcl flow/groute.tcl constraints/$(TOP).sdc,)

$(FLOW_BUILD)/route/inputs.sha: $(GROUTE_DB) FORCE
	$(call content_stamp,$(GROUTE_DB) flow/setup.tcl flow/lib.tcl flow/route.tcl constraints/$(TOP).sdc,$(ROUTE_SETUP_FLOOR_PS) $(ROUTE_HOLD_FLOOR_PS) $(ROUTE_END_ITER))

$(FLOW_BUILD)/eco/inputs.sha: $(ROUTE_DB) FORCE
	$(call content_stamp,$(ROUTE_DB) flow/setup.tcl flow/lib.tcl flow/eco.tcl constraints/$(TOP).sdc,$(ROUTE_END_ITER))

$(FLOW_BUILD)/swap/inputs.sha: $(ECO_DB) FORCE
	$(call content_stamp,$(ECO_DB) $(wildcard $(FLOW_BUILD)/eco/patched_*.spef) flow/setup.tcl flow/lib.tcl flow/swap.tcl flow/skew_swap.tcl constraints/$(TOP).sdc,)

# the ECO on extracted wires and the threshold swaps after it run between routing and fill;
# ROUTE_ECO=0 takes the routed database straight to fill
ROUTE_ECO ?= 1
export ROUTE_ECO
FINAL_SOURCE_DB := $(if $(filter 1,$(ROUTE_ECO)),$(SWAP_DB),$(ROUTE_DB))

$(FLOW_BUILD)/final/inputs.sha: $(FINAL_SOURCE_DB) FORCE
	$(call content_stamp,$(FINAL_SOURCE_DB) flow/setup.tcl flow/lib.tcl flow/ports.tcl flow/finish.tcl,$(ROUTE_ECO))

$(VIEWS_DIR)/inputs.sha: $(FINAL_DB) FORCE
	$(call content_stamp,$(FINAL_DB) flow/setup.tcl flow/lib.tcl flow/views.tcl constraints/$(TOP).sdc $(PLATFORM_DIR)/rcx_patterns.rules,)

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs.sha
	SYNTH_DIR=$(@D) yosys -q -l $(@D)/synth.log -c flow/synth.tcl > /dev/null

# the same netlist with the RTL's bus ports, which the sign-off command reads
$(FLOW_BUILD)/synth/ports.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) flow/setup.tcl flow/lib.tcl flow/ports.tcl flow/synth_ports.tcl,)

$(SYNTH_PORTS_NETLIST): $(FLOW_BUILD)/synth/ports.sha
	rm -f $(FLOW_BUILD)/synth/$(TOP)_ports.odb
	$(OPENROAD) flow/synth_ports.tcl > $(@D)/synth_ports.log 2>&1
	$(OPENROAD) flow/synth_ports.tcl >> $(@D)/synth_ports.log 2>&1
	test -s $@

$(FLOORPLAN_DB): $(FLOW_BUILD)/floorplan/inputs.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log > /dev/null

$(PINS_DB): $(FLOW_BUILD)/pins/inputs.sha
	$(OPENROAD) flow/pins.tcl 2>&1 | tee $(@D)/pins.log > /dev/null

$(PDN_DB): $(FLOW_BUILD)/pdn/inputs.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(@D)/pdn.log > /dev/null

$(GPLACE_DB): $(FLOW_BUILD)/gplace/inputs.sha
	$(OPENROAD) flow/gplace.tcl 2>&1 | tee $(@D)/gplace.log > /dev/null

$(SPARES_DB): $(FLOW_BUILD)/spares/inputs.sha
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(@D)/spares.log > /dev/null

$(PLACE_DB): $(FLOW_BUILD)/place/inputs.sha
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/place.log > /dev/null

$(CTS_DB): $(FLOW_BUILD)/cts/inputs.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(@D)/cts.log > /dev/null

$(GROUTE_DB): $(FLOW_BUILD)/groute/inputs.sha
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(@D)/groute.log > /dev/null

$(ROUTE_DB): $(FLOW_BUILD)/route/inputs.sha
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(@D)/route.log > /dev/null

$(ECO_DB): $(FLOW_BUILD)/eco/inputs.sha
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(@D)/eco.log > /dev/null

$(SWAP_DB): $(FLOW_BUILD)/swap/inputs.sha
	$(OPENROAD) flow/swap.tcl 2>&1 | tee $(@D)/swap.log > /dev/null

$(FINAL_DB): $(FLOW_BUILD)/final/inputs.sha
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(@D)/finish.log > /dev/null

# GDS by KLayout from the final DEF and the cells' own GDS; the fake SRAMs have none
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_MASTERS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_GDS): $(FINAL_DB)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(@D)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(@D)/$(TOP).def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log > /dev/null

# floorplan picture, drawn by scripts/floorplan_picture.py from the final DEF and the LEFs
# The picture holds the die and core, the macros by role with their pin edges, the density of
# the standard cells, the M8 and M9 straps and the spare cells, and no signal routing.
# runs/floorplan.png is a copy from the release 1.1 candidate pass.
FLOORPLAN_PICTURE := $(FLOW_BUILD)/final/floorplan.png
picture: $(FLOORPLAN_PICTURE)

$(FLOW_BUILD)/final/$(TOP).def: $(FINAL_DB) ;

$(FLOORPLAN_PICTURE): $(FLOW_BUILD)/final/$(TOP).def scripts/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$< -rd lef_files="$(LAYOUT_LEFS)" \
	  -rd macros="$(MACRO_MASTERS)" -rd out_file=$@ -r scripts/floorplan_picture.py 2>&1 \
	  | tee $(@D)/floorplan_picture.log | grep -v '^Warning'

# hand-off views, one corner a session
# A Liberty view written with several corners loaded gets a wrong clock-to-output, so each
# corner has a session of its own. The TT session also extracts and writes the other views.
$(TT_VIEWS) &: $(VIEWS_DIR)/inputs.sha
	FLOW_CORNERS=tt SIGNOFF_MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views_tt.log > /dev/null

$(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ff.lib: $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_tt.lib
	FLOW_CORNERS=$* SIGNOFF_MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee $(@D)/views_$*.log > /dev/null

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEWS_DIR)/inputs.sha
	FLOW_CORNERS=tt SIGNOFF_MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(@D)/views_shift.log > /dev/null

# ASAP7 has one extraction model, so the slow and fast SPEF are links to the one extraction
$(VIEWS_DIR)/$(TOP)_ss.spef $(VIEWS_DIR)/$(TOP)_ff.spef: $(VIEWS_DIR)/$(TOP).spef
	ln -f $< $@

# the netlist, compressed without name or date so that a rebuild gives the same bytes; this
# copy is committed in views/
$(VIEWS_DIR)/$(TOP).v.gz: $(VIEWS_DIR)/$(TOP).v
	gzip -n -9 -c $< > $@

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	ln -f $< $@

check-floorplan: $(SPARES_DB)
	CHECK_DB=$(SPARES_DB) $(OPENROAD) scripts/check_floorplan.tcl

# project checks on the built layout
CHECK_STAGE ?= final
scan-shift: $(FLOW_BUILD)/$(CHECK_STAGE)/$(TOP).odb
	python3 scripts/scan_shift.py --netlist $(FLOW_BUILD)/$(CHECK_STAGE)/$(TOP).v \
	  --chains $(FLOW_BUILD)/gplace/scan_chains.txt --work $(FLOW_BUILD)/scan_shift

# both modes are tabled before the target fails
# The routed database is timed on the extracted wires of the views. Placement estimates put
# the fourth pass's clock 25 to 90 ps later than its extraction.
# On the final database the target also writes the committed table views/clock_table.rst,
# whose header names PASS_NAME; on earlier stages that table stays in the build folder.
PASS_NAME ?= unnamed run
CLOCK_TABLE_SPEF := $(if $(filter final,$(CHECK_STAGE)),$(VIEWS_DIR)/$(TOP).spef)
CLOCK_TABLE_RST := $(if $(filter final,$(CHECK_STAGE)),views/clock_table.rst,$(FLOW_BUILD)/$(CHECK_STAGE)/clock_table.rst)
clock-table: $(FLOW_BUILD)/$(CHECK_STAGE)/$(TOP).odb $(CLOCK_TABLE_SPEF)
	status=0; \
	for mode in func shift; do \
	  rm -f $(FLOW_BUILD)/$(CHECK_STAGE)/clock_table_$$mode.records; \
	  CHECK_DB=$< $(if $(CLOCK_TABLE_SPEF),CHECK_SPEF=$(CLOCK_TABLE_SPEF)) SIGNOFF_MODE=$$mode \
	    TABLE=$(FLOW_BUILD)/$(CHECK_STAGE)/clock_table_$$mode.txt \
	    TABLE_RECORDS=$(FLOW_BUILD)/$(CHECK_STAGE)/clock_table_$$mode.records \
	    $(OPENROAD) scripts/clock_table.tcl || status=1; \
	done; \
	PASS_NAME='$(PASS_NAME)' tclsh scripts/clock_table_rst.tcl $(CLOCK_TABLE_RST) \
	  $(FLOW_BUILD)/$(CHECK_STAGE)/clock_table_func.records $(FLOW_BUILD)/$(CHECK_STAGE)/clock_table_shift.records || status=1; \
	exit $$status

cell-shares: $(FLOW_BUILD)/$(CHECK_STAGE)/$(TOP).odb
	CHECK_DB=$< $(OPENROAD) scripts/cell_shares.tcl

outline: $(FLOW_BUILD)/$(CHECK_STAGE)/$(TOP).odb
	CHECK_DB=$< $(OPENROAD) scripts/outline.tcl

# the scan, clock, cell-share, outline and reset checks on the inputs in tests/cases
check-selftest:
	bash scripts/selftest_checks.sh

clean-flow:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/pins $(FLOW_BUILD)/pdn $(FLOW_BUILD)/gplace $(FLOW_BUILD)/spares $(FLOW_BUILD)/place \
	  $(FLOW_BUILD)/cts $(FLOW_BUILD)/groute $(FLOW_BUILD)/route $(FLOW_BUILD)/eco $(FLOW_BUILD)/swap $(FLOW_BUILD)/final $(VIEWS_DIR)
include eco/metal_eco.mk
