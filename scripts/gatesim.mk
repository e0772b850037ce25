# Scan shift and reset runs

BUILD ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
export CELL_MODELS

GATESIM_DIR ?= $(BUILD)/gatesim
GATESIM_PORT_NETLIST ?= $(BUILD)/rseq_port/final.v
GATESIM_TOP_NETLIST ?= $(BUILD)/rseq_top/final.v
GATESIM_PORT_CHAIN_REPORT ?= $(BUILD)/rseq_port/reports/scan_chains.txt
GATESIM_TOP_CHAIN_REPORT ?= $(BUILD)/rseq_top/reports/scan_chains.txt
GATESIM_RESET_CYCLES ?= 1000

# Shift through every chain
scan-shift-port:
	python3 scripts/scan_shift.py --level rseq_port --netlist $(GATESIM_PORT_NETLIST) \
	  --report $(GATESIM_PORT_CHAIN_REPORT) --out $(GATESIM_DIR)/rseq_port --run "$(GATESIM_RUN)"

scan-shift-top:
	python3 scripts/scan_shift.py --level rseq_top --netlist $(GATESIM_TOP_NETLIST) \
	  --report $(GATESIM_TOP_CHAIN_REPORT) --port-netlist $(GATESIM_PORT_NETLIST) \
	  --port-report $(GATESIM_PORT_CHAIN_REPORT) --out $(GATESIM_DIR)/rseq_top --run "$(GATESIM_RUN)"

# Four-state reset runs of the RTL, then of the netlists; each level runs even if the other fails
reset-sim:
	status=0; \
	for level in rseq_port rseq_top; do \
	  python3 scripts/reset_sim.py --level $$level --rtl rtl --cycles $(GATESIM_RESET_CYCLES) \
	    --out $(GATESIM_DIR)/rtl/$$level --run "$(GATESIM_RUN)" || status=1; \
	done; \
	exit $$status

reset-sim-gates:
	status=0; \
	python3 scripts/reset_sim.py --level rseq_port --netlist $(GATESIM_PORT_NETLIST) \
	  --cycles $(GATESIM_RESET_CYCLES) --out $(GATESIM_DIR)/rseq_port --run "$(GATESIM_RUN)" || status=1; \
	python3 scripts/reset_sim.py --level rseq_top --netlist $(GATESIM_TOP_NETLIST) \
	  --port-netlist $(GATESIM_PORT_NETLIST) --cycles $(GATESIM_RESET_CYCLES) \
	  --out $(GATESIM_DIR)/rseq_top --run "$(GATESIM_RUN)" || status=1; \
	exit $$status

# Each bad input of tests/cases/faults/gatesim.txt must make its check fail
gatesim-faults:
	python3 scripts/gate_faults.py --cases tests/cases/faults/gatesim.txt --rtl rtl \
	  --port-netlist $(GATESIM_PORT_NETLIST) --top-netlist $(GATESIM_TOP_NETLIST) \
	  --port-report $(GATESIM_PORT_CHAIN_REPORT) --top-report $(GATESIM_TOP_CHAIN_REPORT) \
	  --out $(GATESIM_DIR)/faults --run "$(GATESIM_RUN)"

.PHONY: scan-shift-port scan-shift-top reset-sim reset-sim-gates gatesim-faults
