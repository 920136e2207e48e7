# flat timing of both levels
# each mode and corner runs in a session of its own. A run that fails still leaves its log, and the summary
# judges every run, so make -j2 flat-timing serves too.
FLAT := $(BUILD)/flat
FLAT_CORNERS := slow fast
FLAT_VERDICT := PASS
FLAT_RUNS := $(foreach mode,$(MODES),$(addprefix $(mode)-,$(FLAT_CORNERS)))
STA := sta -no_init -no_splash -threads 2 -exit

TOP_NETLIST ?= $(BUILD)/signoff/cce_top/layout/final.v
ENGINE_NETLIST ?= $(BUILD)/signoff/cce_engine/layout/final.v
TOP_SDC ?= flow/cce_top.sdc
# signoff names its parasitics by the kit's corner
SPEF_NAME_slow := SS
SPEF_NAME_fast := FF
$(foreach corner,$(FLAT_CORNERS),$(eval TOP_SPEF_$(corner) ?= $(BUILD)/signoff/cce_top/parasitics/$(SPEF_NAME_$(corner)).spef))
$(foreach corner,$(FLAT_CORNERS),$(eval ENGINE_SPEF_$(corner) ?= $(BUILD)/signoff/cce_engine/parasitics/$(SPEF_NAME_$(corner)).spef))

# the engine's timing views against flat timing
# every engine port of the four placements is timed again at the top through the views in ENGINE_VIEWS, func at
# SS and FF, and its slack is compared with the flat session's. The views that engine run e2 first wrote fail
# here by up to 68 ps (make flat-timing ENGINE_VIEWS=<folder of those views>, runs/engine_views.rst). The
# development runs have ideal clocks and skip the comparison.
ENGINE_VIEWS ?= $(BUILD)/cce_engine
VIEW_RUNS := $(if $(FLAT_DEVELOPMENT),,$(addprefix views-,$(FLAT_CORNERS)))

.PHONY: flat-timing flat-timing-development flat-netlists $(addprefix flat-run-,$(FLAT_RUNS) $(VIEW_RUNS))

flat-timing: $(addprefix flat-run-,$(FLAT_RUNS) $(VIEW_RUNS))
	@status=0; for run in $(FLAT_RUNS) $(VIEW_RUNS); do \
		line=$$(grep "^flat \|^views " $(FLAT)/$$run.log | tail -1); \
		echo "$${line:-$$run: FAIL, the run printed no result ($(FLAT)/$$run.log)}"; \
		[[ "$$line" == *": $(FLAT_VERDICT)"* ]] || status=1; \
		grep "^FAIL" $(FLAT)/$$run.log | sed 's/^/    /'; done; \
	for run in $(VIEW_RUNS); do sed -n '/^engine ports/,/^  outputs/p' $(FLAT)/$$run.log; done; \
	for corner in $(FLAT_CORNERS); do sed -n '/^clock insertion delay/,/carry no verdict/p' $(FLAT)/func-$$corner.log; done; \
	sed -n '/^partition budgets/,/do not cover/p' $(FLAT)/func-slow.log; \
	exit $$status

# a failing session must not stop the others
$(addprefix flat-run-,$(FLAT_RUNS)): flat-run-%: $(SEQ_LIBS)
	mkdir -p $(FLAT)
	rm -f $(FLAT)/ports-$*.txt
	-SIGNOFF_MODE=$(firstword $(subst -, ,$*)) FLAT_CORNER=$(lastword $(subst -, ,$*)) FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) \
		LIBERTY=$(LIBERTY) TOP_NETLIST=$(TOP_NETLIST) ENGINE_NETLIST=$(ENGINE_NETLIST) TOP_SDC=$(TOP_SDC) \
		TOP_SPEF="$(TOP_SPEF_$(lastword $(subst -, ,$*)))" ENGINE_SPEF="$(ENGINE_SPEF_$(lastword $(subst -, ,$*)))" \
		PORT_SLACK=$(FLAT)/ports-$*.txt $(STA) scripts/flat_timing.tcl > $(FLAT)/$*.log 2>&1

$(addprefix flat-run-,$(VIEW_RUNS)): flat-run-views-%: flat-run-func-%
	rm -f $(FLAT)/ports-views-$*.txt
	-SIGNOFF_MODE=func FLAT_CORNER=$* LIBERTY=$(LIBERTY) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
		TOP_SPEF="$(TOP_SPEF_$*)" ENGINE_VIEWS=$(ENGINE_VIEWS) FLAT_PORT_SLACK=$(FLAT)/ports-func-$*.txt \
		VIEW_PORT_SLACK=$(FLAT)/ports-views-$*.txt $(STA) scripts/view_timing.tcl > $(FLAT)/views-$*.log 2>&1

# development runs on the placed databases, or others named below, with their placement estimate as
# parasitics and ideal clocks. The runs print no PASS, and the summary accepts their own label in its place.
FLAT_DEVELOPMENT_FOLDER := $(BUILD)/flat/development
flat-timing-development: flat-netlists
	$(MAKE) flat-timing FLAT=$(FLAT_DEVELOPMENT_FOLDER) FLAT_DEVELOPMENT=1 FLAT_VERDICT="DEVELOPMENT RUN" \
		TOP_NETLIST=$(FLAT_DEVELOPMENT_FOLDER)/cce_top.v ENGINE_NETLIST=$(FLAT_DEVELOPMENT_FOLDER)/cce_engine.v \
		$(foreach corner,$(FLAT_CORNERS),TOP_SPEF_$(corner)=$(FLAT_DEVELOPMENT_FOLDER)/cce_top.spef \
		ENGINE_SPEF_$(corner)=$(FLAT_DEVELOPMENT_FOLDER)/cce_engine.spef)

# the databases are read as they stand, and never remade from here
ENGINE_DEVELOPMENT_DB ?= $(BUILD)/cce_engine/place.odb
TOP_DEVELOPMENT_DB ?= $(BUILD)/cce_top/place.odb
flat-netlists: $(SEQ_LIBS)
	mkdir -p $(FLAT_DEVELOPMENT_FOLDER)
	for pair in cce_engine:$(ENGINE_DEVELOPMENT_DB) cce_top:$(TOP_DEVELOPMENT_DB); do \
		design=$${pair%%:*}; database=$${pair#*:}; test -f $$database || exit 1; \
		BUILD=$(BUILD) DESIGN=$$design CORNER=slow THREADS=2 PLACED_DB=$$database \
			DEVELOPMENT_NETLIST=$(FLAT_DEVELOPMENT_FOLDER)/$$design.v DEVELOPMENT_SPEF=$(FLAT_DEVELOPMENT_FOLDER)/$$design.spef \
			openroad -exit -no_init -threads 2 scripts/flat_development.tcl > $(FLAT_DEVELOPMENT_FOLDER)/$$design.log 2>&1 || exit 1; done
