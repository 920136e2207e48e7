FLOW_DIR := $(CURDIR)/flow
BUILD := build
THREADS := 8
# the stage scripts set their thread count from THREADS, which make exports to every recipe
export THREADS
OPENROAD := openroad -exit -no_init -threads $(THREADS)
MODES := func bist shift capture
SHELL := bash

ENGINE_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cce_engine.json"))["files"]))')
TOP_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1).mk FLOW_DIR=$(FLOW_DIR) \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	ENGINE_FILES="$(addprefix $(CURDIR)/,$(ENGINE_FILES))" TOP_FILES="$(addprefix $(CURDIR)/,$(TOP_FILES))"
ORFS_OUT = $(BUILD)/$(1)/orfs/$(2)/asap7/$(1)/base

STAGE = mkdir -p $(BUILD)/$(1) && BUILD=$(BUILD) DESIGN=$(1) $(OPENROAD) $(FLOW_DIR)/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(2).log; \
	test $${PIPESTATUS[0]} -eq 0

# the kit's clock gates carry a condition on their falling arc that stops the clock in OpenSTA once a gate is
# held open, as in shift. The stages read copies of the sequential libraries without it.
LIBERTY := $(BUILD)/liberty
SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(LIBERTY)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

.SECONDARY:
.PHONY: all synth floorplan place report early ci ci-flow check-files check-floorplan pictures clean
.PHONY: engine-synth engine-floorplan engine-place engine-views top-synth top-floorplan top-place

all: handoff

synth: engine-synth top-synth
floorplan: engine-floorplan top-floorplan
place: engine-place top-place

# synthesis
engine-synth: $(BUILD)/cce_engine/1_synth.v
top-synth: $(BUILD)/cce_top/1_synth.v

# ORFS does not know the synthesis script as a dependency, so its netlist is always made afresh here.
$(BUILD)/%/1_synth.v: $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/config.mk $(FLOW_DIR)/%.mk $(FLOW_DIR)/%.sdc
	rm -f $(call ORFS_OUT,$*,results)/1_2_yosys.v
	$(call ORFS,$*) $(CURDIR)/$(call ORFS_OUT,$*,results)/1_2_yosys.v
	cp $(call ORFS_OUT,$*,results)/1_2_yosys.v $@
	cp $(call ORFS_OUT,$*,reports)/synth_stat.txt $(BUILD)/$*/synth_stat.txt

$(BUILD)/cce_engine/1_synth.v: $(ENGINE_FILES)
$(BUILD)/cce_top/1_synth.v: $(TOP_FILES)

# engine partition
engine-floorplan: $(BUILD)/cce_engine/floorplan.odb
engine-place: $(BUILD)/cce_engine/place.odb
engine-views: $(BUILD)/cce_engine/cce_engine_slow.lib

$(BUILD)/cce_engine/floorplan.odb: $(BUILD)/cce_engine/1_synth.v $(SEQ_LIBS) $(FLOW_DIR)/cce_engine_floorplan.tcl $(FLOW_DIR)/cce_engine_settings.tcl $(FLOW_DIR)/pin_geometry.tcl
	$(call STAGE,cce_engine,cce_engine_floorplan)

$(BUILD)/cce_engine/pdn.odb: $(BUILD)/cce_engine/floorplan.odb $(FLOW_DIR)/cce_engine_pdn.tcl $(FLOW_DIR)/abstract.tcl
	$(call STAGE,cce_engine,cce_engine_pdn)

$(BUILD)/cce_engine/cce_engine.lef: $(BUILD)/cce_engine/pdn.odb

# one corner a session: with several loaded, the fast view would get the slow clock-to-output
VIEWS = for corner in slow typical fast; do export CORNER=$$corner; $(call STAGE,$(1),views) || exit 1; done
$(BUILD)/cce_engine/cce_engine_slow.lib: $(BUILD)/cce_engine/final.odb $(FLOW_DIR)/views.tcl $(FLOW_DIR)/abstract.tcl
	$(call VIEWS,cce_engine)
$(BUILD)/cce_top/cce_top_slow.lib: $(BUILD)/cce_top/final.odb $(FLOW_DIR)/views.tcl $(FLOW_DIR)/abstract.tcl
	$(call VIEWS,cce_top)

# engine partition past placement
# detailed routing refuses a global route with overflow, which the congestion report lists.
.PHONY: engine-cts engine-grt engine-route
engine-cts: $(BUILD)/cce_engine/cts.odb
engine-grt: $(BUILD)/cce_engine/global_route.odb
engine-route: $(BUILD)/cce_engine/route.odb

$(BUILD)/cce_engine/cts.odb: $(BUILD)/cce_engine/place.odb $(SEQ_LIBS) $(FLOW_DIR)/cce_engine_cts.tcl $(FLOW_DIR)/cce_engine_settings.tcl \
	$(FLOW_DIR)/leaf_moves.tcl $(FLOW_DIR)/leaf_split.tcl $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/hold_repair.tcl
	$(call STAGE,cce_engine,cce_engine_cts)

$(BUILD)/cce_engine/global_route.odb: $(BUILD)/cce_engine/cts.odb $(FLOW_DIR)/cce_engine_grt.tcl $(FLOW_DIR)/hold_repair.tcl
	$(call STAGE,cce_engine,cce_engine_grt)

$(BUILD)/cce_engine/route.odb: $(BUILD)/cce_engine/global_route.odb $(FLOW_DIR)/cce_engine_route.tcl $(FLOW_DIR)/via_rules.tcl $(FLOW_DIR)/via_supply.tcl
	$(call STAGE,cce_engine,cce_engine_route)

# the ECO, fill and the final database, and the GDS from its DEF. The register files have no layout of their own.
.PHONY: engine-final engine-gds top-final top-gds
engine-final: $(BUILD)/cce_engine/final.odb
engine-gds: $(BUILD)/cce_engine/final.gds
top-final: $(BUILD)/cce_top/final.odb
top-gds: $(BUILD)/cce_top/final.gds

# the last misses on extracted wires are repaired on the routed database, and only the touched nets are routed again
ECO_SCRIPTS := $(addprefix $(FLOW_DIR)/,eco.tcl hold_repair.tcl load_split.tcl port_buffers.tcl supply_moves.tcl setup_swap.tcl slew_swap.tcl hold_swap.tcl via_rules.tcl via_supply.tcl)
$(BUILD)/%/eco.odb: $(BUILD)/%/route.odb $(ECO_SCRIPTS)
	$(call STAGE,$*,eco)

# the engine's ECO reads its hold margin from the engine's settings
$(BUILD)/cce_engine/eco.odb: $(FLOW_DIR)/cce_engine_settings.tcl

# hold misses left on the ECO's own extraction are repaired with buffers, and only their nets routed again
$(BUILD)/%/hold_eco.odb: $(BUILD)/%/eco.odb $(addprefix $(FLOW_DIR)/,eco_swapped.tcl apply_swaps.tcl hold_eco.tcl hold_repair.tcl hold_swap.tcl setup_swap.tcl via_rules.tcl)
	$(call STAGE,$*,eco_swapped)
	$(call STAGE,$*,hold_eco)

# the top's own settings for the hold stage
$(BUILD)/cce_top/hold_eco.odb: $(FLOW_DIR)/cce_top_hold_eco.tcl

$(BUILD)/%/final.odb: $(BUILD)/%/hold_eco.odb $(FLOW_DIR)/final.tcl $(FLOW_DIR)/apply_swaps.tcl
	$(call STAGE,$*,final)

# ADDITIONAL_LEFS on the command line replaces the platform's own list, so the other Vt flavours are named here
GDS_LEFS = $(foreach vt,R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
$(BUILD)/cce_engine/final.gds: GDS_EXTRA =
$(BUILD)/cce_top/final.gds: GDS_EXTRA = $(CURDIR)/$(BUILD)/cce_engine/final.gds
$(BUILD)/cce_top/final.gds: GDS_LEFS += $(CURDIR)/$(BUILD)/cce_engine/cce_engine.lef
$(BUILD)/cce_top/final.gds: $(BUILD)/cce_engine/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb
	mkdir -p $(call ORFS_OUT,$*,results) $(call ORFS_OUT,$*,logs)
	cp $(BUILD)/$*/final.def $(call ORFS_OUT,$*,results)/6_final.def
	rm -f $(call ORFS_OUT,$*,results)/6_final.gds $(call ORFS_OUT,$*,results)/6_1_merged.gds
	$(call ORFS,$*) ADDITIONAL_LEFS="$(GDS_LEFS)" ADDITIONAL_GDS="$(GDS_EXTRA)" GDS_ALLOW_EMPTY='fake.*' do-gds \
		2>&1 | tee $(BUILD)/$*/gds.log; test $${PIPESTATUS[0]} -eq 0
	cp $(call ORFS_OUT,$*,results)/6_final.gds $@

# top
top-floorplan: $(BUILD)/cce_top/floorplan.odb
top-place: $(BUILD)/cce_top/place.odb

$(BUILD)/cce_top/floorplan.odb: $(BUILD)/cce_top/1_synth.v $(SEQ_LIBS) $(BUILD)/cce_engine/cce_engine.lef $(FLOW_DIR)/cce_top_floorplan.tcl $(FLOW_DIR)/cce_top_settings.tcl $(FLOW_DIR)/pin_geometry.tcl
	$(call STAGE,cce_top,cce_top_floorplan)

$(BUILD)/cce_top/pdn.odb: $(BUILD)/cce_top/floorplan.odb $(FLOW_DIR)/cce_top_pdn.tcl
	$(call STAGE,cce_top,cce_top_pdn)

$(BUILD)/cce_top/scan.odb: $(BUILD)/cce_engine/cce_engine_slow.lib

# both levels
$(BUILD)/%/scan.odb: $(BUILD)/%/pdn.odb $(FLOW_DIR)/scan_replace.tcl
	$(call STAGE,$*,scan_replace)

$(BUILD)/%/place.odb: $(BUILD)/%/scan.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl
	$(call STAGE,$*,place)

# timing of each mode at the slow corner for setup and the fast one for hold
report: $(SEQ_LIBS)
	for level in cce_engine cce_top; do for mode in $(MODES); do \
		BUILD=$(BUILD) DESIGN=$$level STAGE=place SIGNOFF_MODE=$$mode $(OPENROAD) $(FLOW_DIR)/report.tcl \
			> $(BUILD)/$$level/report_$$mode.log 2>&1 || exit 1; \
		grep "^timing" $(BUILD)/$$level/report_$$mode.log; done; done

# continuous integration
ci:
	scripts/ci.sh

# the file lists are linted as the lists stand, so a missing or extra file shows here.
LINT := verilator --lint-only -Wno-fatal -Wno-lint -Wno-style \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v sim/fakeregfile_128x64.v sim/fakeregfile_32x46.v
check-files:
	test -z "$(filter-out $(TOP_FILES),$(wildcard rtl/*.sv))" || { echo "not in design.json: $(filter-out $(TOP_FILES),$(wildcard rtl/*.sv))"; false; }
	$(LINT) --top-module cce_top $(TOP_FILES)
	$(LINT) --top-module cce_engine $(ENGINE_FILES)

ci-flow: $(BUILD)/cce_engine/place.odb $(SEQ_LIBS)
	for mode in flow $(MODES); do \
		CHECK_DB=$(BUILD)/cce_engine/place.odb BUILD=$(BUILD) DESIGN=cce_engine SIGNOFF_MODE=$$mode \
			$(OPENROAD) $(FLOW_DIR)/check_flow.tcl > $(BUILD)/cce_engine/check_flow_$$mode.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL)|checks" $(BUILD)/cce_engine/check_flow_$$mode.log; test $$status -eq 0 || exit 1; done
	$(MAKE) check-floorplan

check-floorplan:
	PLACED_DB=$(BUILD)/cce_engine/place.odb $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/cce_engine/place.odb $(BUILD)/cce_top/1_synth.v
	signoff run signoff/cce_engine.toml --early $(BUILD)/cce_engine/place.odb
	signoff run signoff/cce_top.toml --early $(BUILD)/cce_top/1_synth.v

pictures:
	for level in cce_engine cce_top; do for stage in floorplan place; do \
		QT_QPA_PLATFORM=offscreen PICTURE_DB=$(BUILD)/$$level/$$stage.odb PICTURE=$(CURDIR)/$(BUILD)/$$level/$$stage.png \
			openroad -no_init -exit $(FLOW_DIR)/picture.tcl > /dev/null 2>&1; done; done

# sign-off
# the engine is run whole before the top, whose check of the levels reads the engine's report. The own checks read
# the final netlists and parasitics that signoff writes, and each runs even when another fails.
SIGNOFF_JOBS := 8
# --record renews runs/signoff.csv, which the record check compares against, after a change that moves the main figures
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-physical flat-timing scan-sim reset-sim bist-sim check-bist-mux check-sdc-readback check-sdc-readback-case
.PHONY: signoff signoff-engine signoff-top own-checks handoff

signoff: signoff-top
	$(MAKE) own-checks

signoff-engine: $(BUILD)/cce_engine/final.gds $(BUILD)/cce_engine/cce_engine_slow.lib
	signoff run signoff/cce_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_cce_engine.log; \
		test $${PIPESTATUS[0]} -eq 0

signoff-top: signoff-engine $(BUILD)/cce_top/final.gds
	signoff run signoff/cce_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_cce_top.log; \
		test $${PIPESTATUS[0]} -eq 0

own-checks:
	failed=""; for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
		test -z "$$failed" || { echo "own checks failed:$$failed"; false; }

# stages and checks past placement, each in a file of its own
include $(wildcard mk/*.mk)

clean:
	rm -rf $(BUILD)/cce_engine $(BUILD)/cce_top
