# netlist simulations
# each reads the final netlists of both levels unless TOP_NETLIST and ENGINE_NETLIST name others, and ends on
# one PASS or FAIL line
.PHONY: scan-sim reset-sim bist-sim bist-faults scan-capture netsim

TOP_NETLIST ?= $(BUILD)/signoff/cce_top/layout/final.v
ENGINE_NETLIST ?= $(BUILD)/signoff/cce_engine/layout/final.v
TOP_SCAN_MAP ?= $(BUILD)/cce_top/scan_map.txt
ENGINE_SCAN_MAP ?= $(BUILD)/cce_engine/scan_map.txt
TOP_PLACED_DB ?= $(BUILD)/cce_top/place.odb
ENGINE_PLACED_DB ?= $(BUILD)/cce_engine/place.odb
NETSIM_DIR ?= $(BUILD)/netsim
NETSIM_SEED ?= 1
NETSIM_THREADS ?= 2
NETSIM_PLUSARGS ?=
NETSIM_CUT ?=
NETSIM_LOADS ?= 32
NETSIM = TOP_NETLIST=$(TOP_NETLIST) ENGINE_NETLIST=$(ENGINE_NETLIST) TOP_SCAN_MAP=$(TOP_SCAN_MAP) \
	ENGINE_SCAN_MAP=$(ENGINE_SCAN_MAP) TOP_PLACED_DB=$(TOP_PLACED_DB) ENGINE_PLACED_DB=$(ENGINE_PLACED_DB) \
	NETSIM_DIR=$(NETSIM_DIR) NETSIM_THREADS=$(NETSIM_THREADS) NETSIM_SEED=$(NETSIM_SEED) \
	NETSIM_PLUSARGS="$(NETSIM_PLUSARGS)" NETSIM_CUT=$(NETSIM_CUT) NETSIM_LOADS=$(NETSIM_LOADS) scripts/netsim/netsim.sh

netsim: scan-sim reset-sim bist-sim

scan-sim:
	$(NETSIM) scan

reset-sim:
	$(NETSIM) reset

bist-sim:
	$(NETSIM) bist

# a stuck cell or address line in one macro at a time, each of which must fail that macro alone
bist-faults:
	$(NETSIM) bist-faults

# one capture after a random load, compared register by register with the netlists of the placed databases
scan-capture:
	$(NETSIM) scan-capture
