# BIST multiplexers ahead of the macro inputs
# each level is traced in its own netlist. The top's engines are hardened blocks, so the top reads the engine's
# netlist only for their ports and traces its offset table alone.
ENGINE_NETLIST ?= $(BUILD)/signoff/cce_engine/layout/final.v
TOP_NETLIST ?= $(BUILD)/signoff/cce_top/layout/final.v
BIST_MUX_LEVELS ?= cce_engine cce_top
BIST_MUX_LOGS := $(BUILD)/checks
BIST_MUX_CASES := tests/cases/bist_mux
BIST_MUX = python3 scripts/check_bist_mux.py --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: check-bist-mux check-bist-mux-cases

check-bist-mux:
	@mkdir -p $(BIST_MUX_LOGS)
	@status=0; \
	for level in $(BIST_MUX_LEVELS); do \
		case $$level in \
			cce_engine) arguments="$(ENGINE_NETLIST)" ;; \
			cce_top) arguments="--block $(ENGINE_NETLIST) $(TOP_NETLIST)" ;; \
			*) echo "FAIL $$level is no level"; status=1; continue ;; \
		esac; \
		log=$(BIST_MUX_LOGS)/bist_mux_$$level.log; \
		$(BIST_MUX) --level $$level $$arguments > $$log 2>&1 || status=1; \
		cat $$log; \
		grep -q "^PASS bist multiplexers $$level" $$log || status=1; \
		grep -q "bist multiplexers $$level$$" $$log || echo "FAIL $$level: the check ended early, see $$log"; \
	done; \
	exit $$status

# the good case must pass and every other case must fail with its own fault
check-bist-mux-cases:
	@mkdir -p $(BIST_MUX_LOGS)
	@status=0; \
	for case in good doubled merged read_mux unparsed; do \
		log=$(BIST_MUX_LOGS)/bist_mux_case_$$case.log; \
		$(BIST_MUX) --level cce_engine --macros 1 --macro-liberty $(BIST_MUX_CASES)/test_regfile_2x2.lib \
			$(BIST_MUX_CASES)/$$case.v > $$log 2>&1; \
		result=$$?; \
		if [ $$case = good ]; then expected=0; else expected=1; fi; \
		if [ $$result -eq $$expected ]; then verdict=expected; else verdict="NOT EXPECTED"; status=1; fi; \
		echo "case $$case ($$verdict):"; \
		grep -E "^(PASS|FAIL)" $$log | sed 's/^/    /'; \
	done; \
	exit $$status
