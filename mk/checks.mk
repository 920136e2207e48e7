# physical checks of both levels
# the databases are no prerequisites, so that a missing one fails the check rather than starting the flow.
ENGINE_DB ?= $(BUILD)/cce_engine/final.odb
ENGINE_SIZING_DB ?= $(BUILD)/cce_engine/scan.odb
TOP_DB ?= $(BUILD)/cce_top/final.odb
PHYSICAL_LOGS := $(BUILD)/checks

.PHONY: check-physical
check-physical:
	@mkdir -p $(PHYSICAL_LOGS)
	@status=0; \
	for level in cce_engine cce_top; do \
		if [ $$level = cce_engine ]; then database=$(ENGINE_DB); else database=$(TOP_DB); fi; \
		log=$(PHYSICAL_LOGS)/physical_$$level.log; \
		SIZING_DB=$(ENGINE_SIZING_DB) CHECK_LEVEL=$$level CHECK_DB=$$database openroad -exit -no_init -threads 2 scripts/check_physical.tcl > $$log 2>&1 || status=1; \
		grep -E "^(database|PASS|FAIL|physical)" $$log; \
		grep -q "^physical $$level:" $$log || { echo "FAIL $$level: the check ended early, see $$log"; status=1; }; \
	done; \
	exit $$status

# hold buffers of both final databases by what they serve, for the run record
.PHONY: hold-buffers
hold-buffers:
	@status=0; for database in $(ENGINE_DB) $(TOP_DB); do \
		HOLD_DB=$$database openroad -exit -no_init -threads 2 scripts/hold_buffers.tcl 2>&1 | grep -E "^(hold buffers|FAIL)"; \
		test $${PIPESTATUS[0]} -eq 0 || status=1; done; exit $$status
