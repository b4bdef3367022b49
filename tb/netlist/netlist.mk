NETLIST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NETSIM_BUILD ?= $(NETLIST_ROOT)/build/netsim
NETLIST_FLOW = $(NETLIST_ROOT)/build/flow
PART_NETLIST ?= $(NETLIST_FLOW)/adige_part/results/ihp-sg13g2/adige_part/eco1/6_final.v
# The top's final netlist is the ECO variant's; TOP_VARIANT=base reads the flow's.
TOP_VARIANT ?= eco12
TOP_NETLIST ?= $(NETLIST_FLOW)/adige_top/results/ihp-sg13g2/adige_top/$(TOP_VARIANT)/6_final.v

SCAN_CHAINS = python3 $(NETLIST_ROOT)/scripts/scan_chains.py
TAP_REGISTERS = python3 $(NETLIST_ROOT)/scripts/tap_registers.py
PLUSARGS = python3 $(NETLIST_ROOT)/scripts/handoff_plusargs.py
# The benches read the chains and the TAP from the hand-off files, so a
# wrong or stale definition fails them.
SCAN_DEFINITION ?= $(NETLIST_ROOT)/handoff/scan_chains.json
TAP_DEFINITION ?= $(NETLIST_ROOT)/handoff/tap_registers.json
CHAIN_CASES = $(NETLIST_ROOT)/tests/cases/scan_chains
NETSIM_SIM = $(NETSIM_BUILD)/obj/netlist_tb
NETSIM_MODELS = $(NETLIST_ROOT)/tb/netlist/sg13g2_slgcp_1.v \
                $(NETLIST_ROOT)/tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                $(NETLIST_ROOT)/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v

.PHONY: netlists cts-netlists check-chains check-chains-bad handoff-chains handoff-tap handoff-current \
        scan-shift scan-shift-bad bist-netlist bist-netlist-bad x-reset-netlist x-reset-netlist-bad netlist-checks

netlist-checks: check-chains check-chains-bad handoff-current scan-shift scan-shift-bad bist-netlist bist-netlist-bad \
                x-reset-netlist x-reset-netlist-bad

# NETLISTS
netlists:
	@for file in $(PART_NETLIST) $(TOP_NETLIST); do \
	  test -f $$file || { echo "netlists: FAIL, $$file does not exist (set PART_NETLIST and TOP_NETLIST)"; exit 1; }; \
	done

# Netlists of the clock-tree databases, for work before the final netlists exist.
cts-netlists:
	mkdir -p $(NETSIM_BUILD)
	for level in adige_part adige_top; do \
	  NETLIST_DB=$(NETLIST_FLOW)/$$level/results/ihp-sg13g2/$$level/base/4_cts.odb \
	  NETLIST_OUT=$(NETSIM_BUILD)/$${level}_4_cts.v \
	  openroad -no_init -exit -threads 1 $(NETLIST_ROOT)/tb/netlist/write_netlist.tcl \
	    > $(NETSIM_BUILD)/$${level}_4_cts.log 2>&1 || exit 1; \
	  test -s $(NETSIM_BUILD)/$${level}_4_cts.v || exit 1; \
	done
	@echo "cts-netlists: PASS, use PART_NETLIST=$(NETSIM_BUILD)/adige_part_4_cts.v TOP_NETLIST=$(NETSIM_BUILD)/adige_top_4_cts.v"

# CELL MODELS
# read_liberty cannot read the statetable of the two clock gates and stops
# on them. They are skipped, and sg13g2_slgcp_1 has a model of its own.
CELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(NETSIM_BUILD)/cells.v: $(CELL_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"
	grep -q "^module sg13g2_sdfrbpq_1" $@
	grep -q "^module sg13g2_dllrq_1" $@
	! grep -q "^module sg13g2_slgcp_1" $@

# CHAINS
check-chains: netlists
	@mkdir -p $(NETSIM_BUILD)
	@$(SCAN_CHAINS) --part $(PART_NETLIST) --top $(TOP_NETLIST) > $(NETSIM_BUILD)/check_chains.log; status=$$?; \
	grep -v "^scan chains:" $(NETSIM_BUILD)/check_chains.log | grep "^error" | head -20; \
	echo "check-chains: $$(sed -n 's/^scan chains: //p' $(NETSIM_BUILD)/check_chains.log)"; \
	exit $$status

# HAND-OFF DEFINITIONS
# Both files are written from the final netlists: the chains by tracing
# them, the TAP by probing it in the bench. handoff-current fails unless the
# committed files are what the generators write now.
handoff-chains: netlists
	cd $(NETLIST_ROOT) && $(SCAN_CHAINS) --part $(PART_NETLIST) --top $(TOP_NETLIST) --write | tail -2

handoff-tap: netlists $(NETSIM_SIM)
	cd $(NETLIST_ROOT) && $(TAP_REGISTERS) --sim $(NETSIM_SIM) --rtl rtl/top/adige_tap.sv --part $(PART_NETLIST) \
	  --top $(TOP_NETLIST) --log-dir $(NETSIM_BUILD)/tap --write | tail -2

handoff-current: netlists $(NETSIM_SIM)
	@mkdir -p $(NETSIM_BUILD)/handoff
	@$(SCAN_CHAINS) --part $(PART_NETLIST) --top $(TOP_NETLIST) --write $(NETSIM_BUILD)/handoff/scan_chains.json \
	  > $(NETSIM_BUILD)/handoff/scan_chains.log || { tail -3 $(NETSIM_BUILD)/handoff/scan_chains.log; exit 1; }
	@$(TAP_REGISTERS) --sim $(NETSIM_SIM) --rtl $(NETLIST_ROOT)/rtl/top/adige_tap.sv --part $(PART_NETLIST) \
	  --top $(TOP_NETLIST) --log-dir $(NETSIM_BUILD)/tap --write $(NETSIM_BUILD)/handoff/tap_registers.json \
	  > $(NETSIM_BUILD)/handoff/tap_registers.log || { tail -3 $(NETSIM_BUILD)/handoff/tap_registers.log; exit 1; }
	@status=PASS; \
	for file in scan_chains tap_registers; do \
	  committed=$$([ $$file = scan_chains ] && echo $(SCAN_DEFINITION) || echo $(TAP_DEFINITION)); \
	  diff -q $$committed $(NETSIM_BUILD)/handoff/$$file.json > /dev/null \
	    || { echo "error: $$committed is not what the generator writes now:"; \
	         diff $$committed $(NETSIM_BUILD)/handoff/$$file.json | head -6; status=FAIL; }; \
	done; \
	echo "handoff-current: $$status, $$(tail -1 $(NETSIM_BUILD)/handoff/tap_registers.log | sed 's/^tap registers: PASS, //')"; \
	[ $$status = PASS ]

# The small case passes as written. One copy has a chain cut inside the
# partition, another a partition segment two flops longer than the rest.
check-chains-bad:
	@mkdir -p $(NETSIM_BUILD)
	@$(SCAN_CHAINS) --part $(CHAIN_CASES)/adige_part.v --top $(CHAIN_CASES)/adige_top.v > $(NETSIM_BUILD)/chains_good.log \
	  || { cat $(NETSIM_BUILD)/chains_good.log; echo "check-chains-bad: FAIL, the good case does not pass"; exit 1; }
	@for part in adige_part_broken adige_part_unbalanced; do \
	  $(SCAN_CHAINS) --part $(CHAIN_CASES)/$$part.v --top $(CHAIN_CASES)/adige_top.v > $(NETSIM_BUILD)/chains_$$part.log; \
	  if [ $$? -ne 1 ] || ! grep -q "^scan chains: FAIL" $(NETSIM_BUILD)/chains_$$part.log; then \
	    echo "check-chains-bad: FAIL, $$part is not rejected"; exit 1; \
	  fi; \
	done
	@echo "check-chains-bad: PASS, the good case passes, the broken one fails with \
	'$$(grep -m1 '^error' $(NETSIM_BUILD)/chains_adige_part_broken.log | cut -c8-)' and the unbalanced one with \
	'$$(grep -m1 '^error' $(NETSIM_BUILD)/chains_adige_part_unbalanced.log | cut -c8-)'"

# VERILATOR BUILD
$(NETSIM_SIM): $(NETSIM_BUILD)/cells.v $(NETSIM_MODELS) $(PART_NETLIST) $(TOP_NETLIST) $(NETLIST_ROOT)/tb/netlist/netlist_tb.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --build-jobs 3 \
	  --top-module netlist_tb -Mdir $(@D) -o netlist_tb $^ > $(NETSIM_BUILD)/verilator.log 2>&1 \
	  || { tail -20 $(NETSIM_BUILD)/verilator.log; echo "netlist build: FAIL"; exit 1; }

# netlist_run LOG, PLUSARGS: runs the bench and keeps its log
netlist_run = start=$$(date +%s); $(NETSIM_SIM) $(2) > $(NETSIM_BUILD)/$(1).log 2>&1; \
              seconds=$$(( $$(date +%s) - start )); \
              result=$$(grep -h "^NETLIST \(PASS\|FAIL\)" $(NETSIM_BUILD)/$(1).log | tail -1)

# SCAN SHIFT
# The bench enters scan with the TAP sequence of the hand-off file and
# checks every chain at the length and inversion that the chain file gives.
scan-shift: netlists $(NETSIM_SIM)
	@$(PLUSARGS) --chains $(SCAN_DEFINITION) --tap $(TAP_DEFINITION) --out $(NETSIM_BUILD)/scan_shift.plusargs
	@$(call netlist_run,scan_shift,+test=scan_shift $$(cat $(NETSIM_BUILD)/scan_shift.plusargs)); \
	grep "^error" $(NETSIM_BUILD)/scan_shift.log | head -20; \
	case "$$result" in "NETLIST PASS"*) status=PASS;; *) status=FAIL;; esac; \
	echo "scan-shift: $$status, $${result#NETLIST * scan_shift: }, $$seconds s"; \
	[ $$status = PASS ]

# A wrong chain file: chain 5 is given one flop more than it has.
scan-shift-bad: netlists $(NETSIM_SIM)
	@python3 -c 'import json, sys; document = json.load(open(sys.argv[1])); chain = document["chains"][5]; \
	  chain["flops"].append(chain["flops"][-1]); chain["length"] += 1; json.dump(document, open(sys.argv[2], "w"), indent=1)' \
	  $(SCAN_DEFINITION) $(NETSIM_BUILD)/scan_chains_wrong.json
	@$(PLUSARGS) --chains $(NETSIM_BUILD)/scan_chains_wrong.json --tap $(TAP_DEFINITION) --out $(NETSIM_BUILD)/scan_shift_bad.plusargs
	@$(call netlist_run,scan_shift_bad,+test=scan_shift $$(cat $(NETSIM_BUILD)/scan_shift_bad.plusargs)); \
	case "$$result" in "NETLIST FAIL scan_shift: "*) status=PASS;; *) status=FAIL;; esac; \
	echo "scan-shift-bad: $$status, a chain file with chain 5 one flop too long gives '$$(grep -m1 '^error' $(NETSIM_BUILD)/scan_shift_bad.log | cut -c1-90)'"; \
	[ $$status = PASS ]

# BIST THROUGH THE TAP
# The TAP sequences, the status bit of each faulted macro and the read-out
# position come from the hand-off file.
BIST_RUNS = bist_clean: bist_part2_bank1:u_part2,u_bank1 bist_seg_hi:u_seg_hi

bist-netlist: netlists $(NETSIM_SIM)
	@failed=0; \
	for run in $(BIST_RUNS); do \
	  name=$${run%%:*}; fault=$${run#*:}; \
	  $(PLUSARGS) --tap $(TAP_DEFINITION) $${fault:+--fault $$fault} --out $(NETSIM_BUILD)/$$name.plusargs || exit 1; \
	  $(call netlist_run,$$name,+test=bist $$(cat $(NETSIM_BUILD)/$$name.plusargs)); \
	  case "$$result" in "NETLIST PASS"*) ;; *) failed=$$((failed + 1));; esac; \
	  echo "  $$name: $${result#NETLIST }, $$seconds s"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bist-netlist: PASS, 3 runs"; else echo "bist-netlist: FAIL, $$failed of 3 runs"; exit 1; fi

# A wrong TAP file: the status bits of u_part1 bank 3 (8) and u_part2 bank 0
# (9) are swapped. A fault in u_part1 bank 3 then reads bit 8, 00101, where
# the file leads the bench to expect 00201.
bist-netlist-bad: netlists $(NETSIM_SIM)
	@python3 -c 'import json, sys; document = json.load(open(sys.argv[1])); \
	  macros = {entry["fault"]: entry for entry in document["bist"]["macros"]}; \
	  first, second = macros["u_part1,u_bank3"], macros["u_part2,u_bank0"]; \
	  first["status_bit"], second["status_bit"] = second["status_bit"], first["status_bit"]; \
	  json.dump(document, open(sys.argv[2], "w"), indent=1)' $(TAP_DEFINITION) $(NETSIM_BUILD)/tap_registers_wrong.json
	@$(PLUSARGS) --tap $(NETSIM_BUILD)/tap_registers_wrong.json --fault u_part1,u_bank3 --out $(NETSIM_BUILD)/bist_bad.plusargs
	@$(call netlist_run,bist_bad,+test=bist $$(cat $(NETSIM_BUILD)/bist_bad.plusargs)); \
	if grep -q "^error.*BIST_STATUS is 00101, expected 00201" $(NETSIM_BUILD)/bist_bad.log \
	  && [ "$${result#NETLIST FAIL bist: }" != "$$result" ]; then status=PASS; else status=FAIL; fi; \
	echo "bist-netlist-bad: $$status, a TAP file with the bits of u_part1 bank 3 and u_part2 bank 0 swapped gives '$$(grep -m1 '^error' $(NETSIM_BUILD)/bist_bad.log | cut -c1-90)', $$seconds s"; \
	[ $$status = PASS ]

# FOUR-STATE RESET
# The RTL bench runs unchanged on the netlists, with the same cell models.
X_RESET_SIM = $(NETSIM_BUILD)/x_reset_sim

$(X_RESET_SIM): $(NETSIM_BUILD)/cells.v $(NETSIM_MODELS) $(PART_NETLIST) $(TOP_NETLIST) $(NETLIST_ROOT)/tb/x_reset_tb.sv
	iverilog -g2012 -o $@ -s x_reset_tb $^ 2> $(NETSIM_BUILD)/x_reset_build.log \
	  || { tail -20 $(NETSIM_BUILD)/x_reset_build.log; echo "x-reset build: FAIL"; exit 1; }

x-reset-netlist: netlists $(X_RESET_SIM)
	@start=$$(date +%s); vvp -n $(X_RESET_SIM) > $(NETSIM_BUILD)/x_reset.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	grep "^unknown" $(NETSIM_BUILD)/x_reset.log | head -5; \
	if grep -q "^X-RESET PASS" $(NETSIM_BUILD)/x_reset.log; then status=PASS; else status=FAIL; fi; \
	echo "x-reset-netlist: $$status, $$(grep -h '^x-reset:' $(NETSIM_BUILD)/x_reset.log | cut -c10-), $$seconds s"; \
	[ $$status = PASS ]

# Without the resets the outputs stay unknown and the bench ends on its watchdog.
x-reset-netlist-bad: netlists $(X_RESET_SIM)
	@start=$$(date +%s); vvp -n $(X_RESET_SIM) +skip_reset > $(NETSIM_BUILD)/x_reset_bad.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	if grep -q "^X-RESET FAIL" $(NETSIM_BUILD)/x_reset_bad.log && ! grep -q "^X-RESET PASS" $(NETSIM_BUILD)/x_reset_bad.log; \
	then status=PASS; else status=FAIL; fi; \
	echo "x-reset-netlist-bad: $$status, +skip_reset gives '$$(grep -m1 '^unknown' $(NETSIM_BUILD)/x_reset_bad.log | cut -c1-60)', $$seconds s"; \
	[ $$status = PASS ]
