# read-back of the handed-off constraints
# the inputs are no prerequisites, so that a missing one fails the check rather than starting the flow. Each
# session takes one thread, so make -j4 runs four at once.
BUILD ?= build
MODES ?= func bist shift capture
LIBERTY ?= $(BUILD)/liberty
READBACK ?= $(BUILD)/readback
READBACK_LEVELS ?= cce_engine cce_top
READBACK_MODES ?= $(MODES)
READBACK_CORNERS := slow fast
READBACK_SPEF_NAME_slow := SS
READBACK_SPEF_NAME_fast := FF
READBACK_STA := sta -no_init -no_splash -threads 1 -exit
# 2 ps: one reference register serves both corners. The top's is chosen by its early and late arrivals against the
# register that signoff takes at each corner, and lay within 1.17 ps of them on top run t14; the engine's, nearest
# the mean at both corners, read within 1.97 ps of signoff on engine run e9.
READBACK_LIMIT_PS ?= 2

$(foreach level,cce_engine cce_top,$(eval READBACK_NETLIST_$(level) ?= $(BUILD)/$(level)/final.v))
$(foreach level,cce_engine cce_top,$(eval READBACK_REPORT_$(level) ?= $(BUILD)/signoff/$(level)/report.json))
$(foreach level,cce_engine cce_top,$(foreach corner,$(READBACK_CORNERS),\
	$(eval READBACK_SPEF_$(level)_$(corner) ?= $(BUILD)/signoff/$(level)/parasitics/$(READBACK_SPEF_NAME_$(corner)).spef)))
$(foreach level,cce_engine cce_top,$(foreach mode,$(MODES),\
	$(eval READBACK_SDC_$(level)_$(mode) ?= $(BUILD)/handoff/$(level)_$(mode).sdc)))
$(foreach corner,$(READBACK_CORNERS),$(eval READBACK_VIEW_$(corner) ?= $(BUILD)/handoff/cce_engine_$(corner).lib))

READBACK_RUNS := $(foreach level,$(READBACK_LEVELS),$(foreach mode,$(READBACK_MODES),\
	$(foreach corner,$(READBACK_CORNERS),$(level)-$(mode)-$(corner))))

.PHONY: check-sdc-readback check-sdc-readback-case $(addprefix readback-run-,$(READBACK_RUNS))

check-sdc-readback: $(addprefix readback-run-,$(READBACK_RUNS))
	python3 scripts/check_sdc_readback.py --folder $(READBACK) --levels $(READBACK_LEVELS) --modes $(READBACK_MODES) \
		--limit $(READBACK_LIMIT_PS) $(foreach level,$(READBACK_LEVELS),--report $(level)=$(READBACK_REPORT_$(level)))

# a failing session must not stop the others, and the comparison judges every log
READBACK_RUN_LEVEL = $(word 1,$(subst -, ,$*))
READBACK_RUN_MODE = $(word 2,$(subst -, ,$*))
READBACK_RUN_CORNER = $(word 3,$(subst -, ,$*))
$(addprefix readback-run-,$(READBACK_RUNS)): readback-run-%:
	@mkdir -p $(READBACK)
	-READBACK_LEVEL=$(READBACK_RUN_LEVEL) READBACK_MODE=$(READBACK_RUN_MODE) READBACK_CORNER=$(READBACK_RUN_CORNER) \
		LIBERTY=$(LIBERTY) READBACK_NETLIST=$(READBACK_NETLIST_$(READBACK_RUN_LEVEL)) \
		READBACK_SPEF=$(READBACK_SPEF_$(READBACK_RUN_LEVEL)_$(READBACK_RUN_CORNER)) \
		READBACK_SDC=$(READBACK_SDC_$(READBACK_RUN_LEVEL)_$(READBACK_RUN_MODE)) \
		READBACK_ENGINE_VIEW=$(READBACK_VIEW_$(READBACK_RUN_CORNER)) \
		$(READBACK_STA) scripts/check_sdc_readback.tcl > $(READBACK)/$(subst -,_,$*).log 2>&1

# the check must fail on the engine's func constraints with the core clock 10 ps shorter, which every setup
# slack of that mode loses
READBACK_CASE := $(READBACK)/case
check-sdc-readback-case:
	mkdir -p $(READBACK_CASE)
	python3 tests/cases/sdc_readback/shorten_period.py --clock core_clk --by 10 \
		--input $(READBACK_SDC_cce_engine_func) --output $(READBACK_CASE)/cce_engine_func.sdc
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-sdc-readback READBACK=$(READBACK_CASE) \
		READBACK_LEVELS=cce_engine READBACK_MODES=func READBACK_SDC_cce_engine_func=$(READBACK_CASE)/cce_engine_func.sdc \
		> $(READBACK_CASE)/check.log 2>&1; \
	status=$$?; grep -E "^(cce_engine|PASS|FAIL)" $(READBACK_CASE)/check.log; \
	if [ $$status -eq 0 ]; then echo "FAIL check-sdc-readback-case: the check passed the shortened clock"; exit 1; fi; \
	if ! grep -q "^FAIL cce_engine func setup SS: read-back differs" $(READBACK_CASE)/check.log; then \
		echo "FAIL check-sdc-readback-case: the check failed, but not on the setup slack"; exit 1; fi; \
	echo "PASS check-sdc-readback-case: the check fails on the shortened clock"
