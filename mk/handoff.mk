# hand-off views of both levels
# each level's results are read where these variables point, so that a finished run kept elsewhere can be
# handed off too. Only the default paths have rules that build them.
ENGINE_RESULTS ?= $(BUILD)/cce_engine
TOP_RESULTS ?= $(BUILD)/cce_top
SIGNOFF_RESULTS ?= $(BUILD)/signoff
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_COMMITTED := handoff
HANDOFF_OPENROAD := openroad -exit -no_init -threads 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_SPEF_slow := SS
HANDOFF_SPEF_typical := TT
HANDOFF_SPEF_fast := FF
HANDOFF_ENV = LIBERTY=$(LIBERTY) ENGINE_RESULTS=$(ENGINE_RESULTS)

# a session's log is shown only when it fails
HANDOFF_RUN = $(HANDOFF_ENV) $(1) > $(2) 2>&1 || { tail -20 $(2); false; }

HANDOFF_ENGINE_TEXT := $(HANDOFF)/cce_engine.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cce_engine_$(corner).lib) \
	$(foreach mode,$(MODES),$(HANDOFF)/cce_engine_$(mode).sdc) $(HANDOFF)/cce_engine_pins.txt $(HANDOFF)/cce_engine_budgets.txt
HANDOFF_TOP_TEXT := $(HANDOFF)/cce_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cce_top_$(corner).lib) \
	$(foreach mode,$(MODES),$(HANDOFF)/cce_top_$(mode).sdc) $(HANDOFF)/cce_top_pins.txt $(HANDOFF)/cce_top_budgets.txt \
	$(HANDOFF)/cce_top_scan_map.txt $(HANDOFF)/cce_top_bist_map.txt

.PHONY: handoff handoff-text handoff-engine handoff-top handoff-refresh check-pin-order check-pin-order-case

handoff: handoff-engine handoff-top
handoff-text: $(HANDOFF_ENGINE_TEXT) $(HANDOFF_TOP_TEXT)

# signoff's rebuilt check compares the committed text views with the ones built here
signoff-engine: $(HANDOFF_ENGINE_TEXT)
signoff-top: $(HANDOFF_TOP_TEXT)

# the committed copies, renewed from a finished run
handoff-refresh: handoff-text
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_ENGINE_TEXT) $(HANDOFF_TOP_TEXT) $(HANDOFF_COMMITTED)/

# layout, netlist and parasitics
# the kit has one set of extraction rules, so signoff writes the same parasitics under each corner's name. They
# come from signoff's whole run of the level, which runs here only when they are missing.
$(SIGNOFF_RESULTS)/cce_engine/parasitics/%.spef:
	$(MAKE) signoff-engine
$(SIGNOFF_RESULTS)/cce_top/parasitics/%.spef:
	$(MAKE) signoff-top

handoff-engine: $(HANDOFF_ENGINE_TEXT) $(ENGINE_RESULTS)/final.gds \
		$(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_RESULTS)/cce_engine/parasitics/$(HANDOFF_SPEF_$(corner)).spef)
	cp $(ENGINE_RESULTS)/final.gds $(HANDOFF)/cce_engine.gds
	cp $(ENGINE_RESULTS)/final.v $(HANDOFF)/cce_engine.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_RESULTS)/cce_engine/parasitics/$(HANDOFF_SPEF_$(corner)).spef $(HANDOFF)/cce_engine_$(corner).spef;)

# the top's GDS holds the engines' layout
handoff-top: $(HANDOFF_TOP_TEXT) $(TOP_RESULTS)/final.gds \
		$(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_RESULTS)/cce_top/parasitics/$(HANDOFF_SPEF_$(corner)).spef)
	cp $(TOP_RESULTS)/final.gds $(HANDOFF)/cce_top.gds
	cp $(TOP_RESULTS)/final.v $(HANDOFF)/cce_top.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_RESULTS)/cce_top/parasitics/$(HANDOFF_SPEF_$(corner)).spef $(HANDOFF)/cce_top_$(corner).spef;)

# abstracts and timing views, with a first line that names their origin
$(HANDOFF)/cce_engine.lef: $(ENGINE_RESULTS)/cce_engine.lef scripts/handoff/stamp.py
	mkdir -p $(HANDOFF)
	python3 scripts/handoff/stamp.py --kind lef --source $< --output $@ --origin "written by flow/cce_engine_pdn.tcl"

$(HANDOFF)/cce_top.lef: $(TOP_RESULTS)/cce_top_slow.lib scripts/handoff/stamp.py
	mkdir -p $(HANDOFF)
	python3 scripts/handoff/stamp.py --kind lef --source $(TOP_RESULTS)/cce_top.lef --output $@ --origin "written by flow/views.tcl"

$(HANDOFF)/cce_engine_%.lib: $(ENGINE_RESULTS)/cce_engine_slow.lib scripts/handoff/stamp.py
	mkdir -p $(HANDOFF)
	python3 scripts/handoff/stamp.py --kind lib --source $(ENGINE_RESULTS)/cce_engine_$*.lib --output $@ \
		--origin "written by flow/views.tcl at the $* corner"

$(HANDOFF)/cce_top_%.lib: $(TOP_RESULTS)/cce_top_slow.lib scripts/handoff/stamp.py
	mkdir -p $(HANDOFF)
	python3 scripts/handoff/stamp.py --kind lib --source $(TOP_RESULTS)/cce_top_$*.lib --output $@ \
		--origin "written by flow/views.tcl at the $* corner"

# constraints, one file a mode with the budgets' reference registers resolved
$(HANDOFF_WORK)/%.spef: scripts/handoff/extract.tcl scripts/handoff/libraries.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call HANDOFF_RUN,HANDOFF_LEVEL=$* HANDOFF_DB=$(if $(filter cce_engine,$*),$(ENGINE_RESULTS),$(TOP_RESULTS))/final.odb \
		HANDOFF_SPEF=$@ $(HANDOFF_OPENROAD) scripts/handoff/extract.tcl,$(HANDOFF_WORK)/$*_extract.log)
$(HANDOFF_WORK)/cce_engine.spef: $(ENGINE_RESULTS)/final.odb
$(HANDOFF_WORK)/cce_top.spef: $(TOP_RESULTS)/final.odb

HANDOFF_SDC_INPUTS := scripts/handoff/sdc.tcl scripts/handoff/libraries.tcl $(SEQ_LIBS)
$(HANDOFF)/cce_engine_%.sdc: $(ENGINE_RESULTS)/final.odb $(HANDOFF_WORK)/cce_engine.spef flow/cce_engine.sdc $(HANDOFF_SDC_INPUTS)
	mkdir -p $(HANDOFF)
	$(call HANDOFF_RUN,SIGNOFF_MODE=$* HANDOFF_LEVEL=cce_engine HANDOFF_DB=$< HANDOFF_SPEF=$(HANDOFF_WORK)/cce_engine.spef \
		HANDOFF_SDC=$@ HANDOFF_ARRIVAL=$(HANDOFF_WORK)/cce_engine_$*.arrival $(HANDOFF_OPENROAD) scripts/handoff/sdc.tcl,\
		$(HANDOFF_WORK)/cce_engine_$*_sdc.log)

$(HANDOFF)/cce_top_%.sdc: $(TOP_RESULTS)/final.odb $(HANDOFF_WORK)/cce_top.spef flow/cce_top.sdc $(ENGINE_RESULTS)/cce_engine_slow.lib \
		$(HANDOFF_SDC_INPUTS)
	mkdir -p $(HANDOFF)
	$(call HANDOFF_RUN,SIGNOFF_MODE=$* HANDOFF_LEVEL=cce_top HANDOFF_DB=$< HANDOFF_SPEF=$(HANDOFF_WORK)/cce_top.spef \
		HANDOFF_SDC=$@ HANDOFF_ARRIVAL=$(HANDOFF_WORK)/cce_top_$*.arrival $(HANDOFF_OPENROAD) scripts/handoff/sdc.tcl,\
		$(HANDOFF_WORK)/cce_top_$*_sdc.log)

# pin order of both levels
$(HANDOFF)/cce_engine_pins.txt: $(ENGINE_RESULTS)/final.odb scripts/handoff/pin_order.tcl scripts/handoff/pins.tcl
	mkdir -p $(HANDOFF)
	HANDOFF_LEVEL=cce_engine HANDOFF_DB=$< HANDOFF_PINS=$@ $(HANDOFF_OPENROAD) scripts/handoff/pin_order.tcl

$(HANDOFF)/cce_top_pins.txt: $(TOP_RESULTS)/final.odb scripts/handoff/pin_order.tcl scripts/handoff/pins.tcl
	mkdir -p $(HANDOFF)
	HANDOFF_LEVEL=cce_top HANDOFF_DB=$< HANDOFF_PINS=$@ $(HANDOFF_OPENROAD) scripts/handoff/pin_order.tcl

# budgets, and the clock and slack at the engines' ports measured in the top, one mode and corner a session
HANDOFF_PORT_RUNS := $(foreach mode,$(MODES),$(mode)_slow $(mode)_fast)
$(HANDOFF_WORK)/cce_top_ports_%.txt: $(TOP_RESULTS)/final.odb $(HANDOFF_WORK)/cce_top.spef $(ENGINE_RESULTS)/cce_engine_slow.lib \
		flow/cce_top.sdc scripts/handoff/port_timing.tcl scripts/handoff/libraries.tcl $(SEQ_LIBS)
	$(call HANDOFF_RUN,SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_LEVEL=cce_top \
		HANDOFF_DB=$< HANDOFF_SPEF=$(HANDOFF_WORK)/cce_top.spef HANDOFF_PORTS=$@ $(HANDOFF_OPENROAD) scripts/handoff/port_timing.tcl,\
		$(HANDOFF_WORK)/cce_top_ports_$*.log)

$(HANDOFF)/cce_engine_budgets.txt: $(foreach mode,$(MODES),$(HANDOFF)/cce_engine_$(mode).sdc) scripts/handoff/budgets.py \
		signoff/cce_engine.toml signoff/cce_engine.limits.toml
	python3 scripts/handoff/budgets.py --level cce_engine --sdc $(HANDOFF) --work $(HANDOFF_WORK) --output $@

$(HANDOFF)/cce_top_budgets.txt: $(foreach mode,$(MODES),$(HANDOFF)/cce_top_$(mode).sdc $(HANDOFF)/cce_engine_$(mode).sdc) \
		$(foreach run,$(HANDOFF_PORT_RUNS),$(HANDOFF_WORK)/cce_top_ports_$(run).txt) scripts/handoff/budgets.py \
		signoff/cce_top.toml signoff/cce_top.limits.toml
	python3 scripts/handoff/budgets.py --level cce_top --sdc $(HANDOFF) --work $(HANDOFF_WORK) --output $@

# scan and BIST maps
# the engine's chains are traced in its own database, and the top's map lists each engine chain by its copy
$(HANDOFF_WORK)/cce_engine_chains.txt: $(ENGINE_RESULTS)/final.odb scripts/handoff/scan_map.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LEVEL=cce_engine HANDOFF_DB=$< HANDOFF_FLOW_MAP=$(ENGINE_RESULTS)/scan_map.txt HANDOFF_ENGINE_CHAINS=$@ \
		$(HANDOFF_OPENROAD) scripts/handoff/scan_map.tcl

$(HANDOFF)/cce_top_scan_map.txt: $(TOP_RESULTS)/final.odb $(HANDOFF_WORK)/cce_engine_chains.txt scripts/handoff/scan_map.tcl
	mkdir -p $(HANDOFF)
	HANDOFF_LEVEL=cce_top HANDOFF_DB=$< HANDOFF_FLOW_MAP=$(TOP_RESULTS)/scan_map.txt \
		HANDOFF_ENGINE_CHAINS=$(HANDOFF_WORK)/cce_engine_chains.txt HANDOFF_SCAN_MAP=$@ $(HANDOFF_OPENROAD) scripts/handoff/scan_map.tcl

$(HANDOFF)/cce_top_bist_map.txt: $(ENGINE_RESULTS)/final.odb $(TOP_RESULTS)/final.odb scripts/handoff/bist_map.py \
		rtl/cce_engine_bist.sv rtl/cce_engine.sv rtl/cce_top.sv
	mkdir -p $(HANDOFF)
	python3 scripts/handoff/bist_map.py --engine-netlist $(ENGINE_RESULTS)/final.v --top-netlist $(TOP_RESULTS)/final.v --output $@

# pin order against the database
# the committed tables are compared with each level's final database. The case moves one engine pin in a copy
# of the database, on which the check must fail.
OWN_CHECKS += check-pin-order
check-pin-order:
	@status=0; for pair in cce_engine:$(ENGINE_RESULTS) cce_top:$(TOP_RESULTS); do \
		level=$${pair%%:*}; results=$${pair#*:}; \
		HANDOFF_LEVEL=$$level HANDOFF_DB=$$results/final.odb HANDOFF_PINS=$(HANDOFF_COMMITTED)/$${level}_pins.txt \
			$(HANDOFF_OPENROAD) scripts/handoff/check_pin_order.tcl 2>&1 | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components"; \
		test $${PIPESTATUS[0]} -eq 0 || status=1; done; \
	exit $$status

PIN_CASE_DB := $(HANDOFF_WORK)/moved_pin.odb
check-pin-order-case:
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$(ENGINE_RESULTS)/final.odb MOVED_PIN=in_valid MOVED_BY=0.864 MOVED_DB=$(PIN_CASE_DB) \
		$(HANDOFF_OPENROAD) tests/cases/pin_order/move_pin.tcl
	@if HANDOFF_LEVEL=cce_engine HANDOFF_DB=$(PIN_CASE_DB) HANDOFF_PINS=$(HANDOFF_COMMITTED)/cce_engine_pins.txt \
			$(HANDOFF_OPENROAD) scripts/handoff/check_pin_order.tcl; then \
		echo "FAIL check-pin-order-case: the check passed a database with a moved pin"; false; \
	else echo "PASS check-pin-order-case: the check fails on the moved pin"; fi
