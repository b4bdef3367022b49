NETLIST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NETSIM_BUILD ?= $(NETLIST_ROOT)/build/netsim
NETLIST_FLOW = $(NETLIST_ROOT)/build/flow
PART_NETLIST ?= $(NETLIST_FLOW)/adige_part/results/ihp-sg13g2/adige_part/base/6_final.v
# The top's final netlist is the ECO variant's; TOP_VARIANT=base reads the flow's.
TOP_VARIANT ?= eco2
TOP_NETLIST ?= $(NETLIST_FLOW)/adige_top/results/ihp-sg13g2/adige_top/$(TOP_VARIANT)/6_final.v

SCAN_CHAINS = python3 $(NETLIST_ROOT)/scripts/scan_chains.py
CHAIN_CASES = $(NETLIST_ROOT)/tests/cases/scan_chains
NETSIM_SIM = $(NETSIM_BUILD)/obj/netlist_tb
NETSIM_MODELS = $(NETLIST_ROOT)/tb/netlist/sg13g2_slgcp_1.v \
                $(NETLIST_ROOT)/tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                $(NETLIST_ROOT)/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v

.PHONY: netlists cts-netlists check-chains check-chains-bad handoff-chains scan-shift scan-shift-bad \
        bist-netlist bist-netlist-bad x-reset-netlist x-reset-netlist-bad netlist-checks

netlist-checks: check-chains check-chains-bad scan-shift scan-shift-bad bist-netlist bist-netlist-bad \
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
	@$(SCAN_CHAINS) --part $(PART_NETLIST) --top $(TOP_NETLIST) --plusargs $(NETSIM_BUILD)/chain_lengths.txt \
	  > $(NETSIM_BUILD)/check_chains.log; status=$$?; \
	grep -v "^scan chains:" $(NETSIM_BUILD)/check_chains.log | grep "^error" | head -20; \
	echo "check-chains: $$(sed -n 's/^scan chains: //p' $(NETSIM_BUILD)/check_chains.log)"; \
	exit $$status

handoff-chains: netlists
	cd $(NETLIST_ROOT) && $(SCAN_CHAINS) --part $(PART_NETLIST) --top $(TOP_NETLIST) --write | tail -2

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
scan-shift: netlists check-chains $(NETSIM_SIM)
	@$(call netlist_run,scan_shift,+test=scan_shift $$(cat $(NETSIM_BUILD)/chain_lengths.txt)); \
	grep "^error" $(NETSIM_BUILD)/scan_shift.log | head -20; \
	case "$$result" in "NETLIST PASS"*) status=PASS;; *) status=FAIL;; esac; \
	echo "scan-shift: $$status, $${result#NETLIST * scan_shift: }, $$seconds s"; \
	[ $$status = PASS ]

# The bench is told a length one flop too long for chain 5.
scan-shift-bad: netlists check-chains $(NETSIM_SIM)
	@$(call netlist_run,scan_shift_bad,+test=scan_shift \
	  $$(awk -F= '/^\+chain_length_5=/ { print $$1 "=" $$2 + 1; next } { print }' $(NETSIM_BUILD)/chain_lengths.txt)); \
	case "$$result" in "NETLIST FAIL scan_shift: "*) status=PASS;; *) status=FAIL;; esac; \
	echo "scan-shift-bad: $$status, chain 5 told one flop too long gives '$$(grep -m1 '^error' $(NETSIM_BUILD)/scan_shift_bad.log | cut -c1-90)'"; \
	[ $$status = PASS ]

# BIST THROUGH THE TAP
# BIST_STATUS bit 10 is u_part2 bank 1, and bit 18 is u_seg_hi.
bist-netlist: netlists $(NETSIM_SIM)
	@failed=0; \
	for run in "bist_clean +test=bist" \
	           "bist_part2_bank1 +test=bist +sram_fault=u_part2,u_bank1 +expect_fail=10" \
	           "bist_seg_hi +test=bist +sram_fault=u_seg_hi +expect_fail=18"; do \
	  set -- $$run; name=$$1; shift; \
	  $(call netlist_run,$$name,$$*); \
	  case "$$result" in "NETLIST PASS"*) ;; *) failed=$$((failed + 1));; esac; \
	  echo "  $$name: $${result#NETLIST }, $$seconds s"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bist-netlist: PASS, 3 runs"; else echo "bist-netlist: FAIL, $$failed of 3 runs"; exit 1; fi

# A faulted bank with a clean result expected must fail, and on that bank's
# bit alone (bit 8, BIST_STATUS 00101). The plusargs sit in a shell variable
# because make would split them at the comma.
bist-netlist-bad: netlists $(NETSIM_SIM)
	@plusargs="+test=bist +sram_fault=u_part1,u_bank3"; \
	$(call netlist_run,bist_bad,$$plusargs); \
	if grep -q "^error.*BIST_STATUS is 00101, expected 00001" $(NETSIM_BUILD)/bist_bad.log \
	  && [ "$${result#NETLIST FAIL bist: }" != "$$result" ]; then status=PASS; else status=FAIL; fi; \
	echo "bist-netlist-bad: $$status, u_part1 bank 3 faulted with a clean result expected gives '$$(grep -m1 '^error' $(NETSIM_BUILD)/bist_bad.log | cut -c1-90)', $$seconds s"; \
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
