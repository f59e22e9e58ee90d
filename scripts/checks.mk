# ============================================================================
# checks.mk : netlist simulations and Vt mix of both levels
# ============================================================================
# Runs from the repository root, alone (make -f scripts/checks.mk TARGET) or
# included by the root Makefile.

ifndef SIM
include tools/tools.mk
endif
include tools/checks_tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

CHECKS    := build/checks
PARTITION := $(CHECKS)/lstm_partition
ENGINE    := $(CHECKS)/juneau_lstm
PLATFORM  := $(FLOW_HOME)/platforms/asap7

.PHONY: checks check-scan check-scan-partition check-scan-engine \
        check-reset-x check-reset-x-rtl check-reset-x-synth check-reset-x-final \
        check-bist-netlist check-vt check-vt-partition check-vt-engine checks-selftest \
        clean-checks FORCE

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The latest saved layout stage of each level is checked unless another
# database is named on the command line. The top's last stage is its routed
# ECO, final.odb.
PARTITION_LAYOUT ?= $(shell ls -v build/lstm_partition/[0-9]*_*.odb 2>/dev/null | tail -n 1)
ENGINE_LAYOUT    ?= $(or $(wildcard build/juneau_lstm/final.odb),$(shell ls -v build/juneau_lstm/[0-9]*_*.odb 2>/dev/null | tail -n 1))
PARTITION_SYNTH  ?= build/lstm_partition/1_synth.v
ENGINE_SYNTH     ?= build/juneau_lstm/1_synth.v

MACRO_MODELS  := tb/cells/ICGx1_ASAP7_75t_L.sv $(addprefix tb/macros/,fakeram_256x64.sv fakeram_256x128.sv fakeregfile_64x64.sv)
FAULTY_MODELS := $(subst tb/macros/fakeram_256x128.sv,tb/macros_faulty/fakeram_256x128.sv,$(MACRO_MODELS))
FAULTY_MACRO  := u_element_2.u_odd_bank
RTL_SOURCES   := $(sort $(wildcard rtl/*.sv))

# ----------------------------------------------------------------------------
# Recipe parts
# ----------------------------------------------------------------------------
# file list: list, files and options
file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

# A bench passes when the simulator exits 0 within the time limit and its
# last line is BENCH PASS.
# bench run: file list, top, log, plusargs
BENCH_LIMIT := 900

define run_bench
echo "$(strip $(2) $(4)): $(3)"; \
timeout $(BENCH_LIMIT) $(call simulate,$(1),$(2),$(3),$(4)); status=$$?; \
grep -v '^ *$$' $(3) | tail -n 14; \
test $$status -eq 0 && test "$$(grep -v '^ *$$' $(3) | tail -n 1)" = "BENCH PASS" \
    || { echo "FAIL: $(2), log $(3)"; exit 1; }
endef

# layout database present: variable name, database
need_layout = test -n "$(2)" && test -f "$(2)" || { echo "FAIL: no layout database for $(1)"; exit 1; }

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's Verilog covers only RVT, so every flavour is written from the SS
# Liberty files. Clock gates and physical cells have no Liberty function and
# are added from the LEF views.
CELL_LIBRARIES := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,LVT RVT SLVT, \
                  $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
CELL_LEFS      := $(foreach tag,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELLS          := $(CHECKS)/cells/cells.v

$(CELLS): scripts/sim_cells.py
	@test $(words $(CELL_LIBRARIES)) -eq 15 || { echo "FAIL: found $(words $(CELL_LIBRARIES)) of the 15 SS cell libraries"; exit 1; }
	mkdir -p $(@D)
	printf 'read_liberty -ignore_miss_func %s\n' $(CELL_LIBRARIES) > $(@D)/liberty.ys
	echo "write_verilog -noattr $(@D)/liberty.v" >> $(@D)/liberty.ys
	yosys -q -l $(@D)/liberty.log -s $(@D)/liberty.ys
	python3 scripts/sim_cells.py $(@D)/liberty.v $@ --lef $(CELL_LEFS) --skip ICGx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Netlists of the layouts
# ----------------------------------------------------------------------------
# The database's name is kept beside its netlist, so that naming another
# database writes the netlist again even if that one is older.
$(PARTITION)/netlist.source: FORCE
	@mkdir -p $(@D)
	@echo "$(PARTITION_LAYOUT)" | cmp -s - $@ || echo "$(PARTITION_LAYOUT)" > $@

$(ENGINE)/netlist.source: FORCE
	@mkdir -p $(@D)
	@echo "$(ENGINE_LAYOUT)" | cmp -s - $@ || echo "$(ENGINE_LAYOUT)" > $@

$(PARTITION)/netlist.v: $(PARTITION)/netlist.source $(PARTITION_LAYOUT) scripts/write_netlist.tcl
	@$(call need_layout,lstm_partition,$(PARTITION_LAYOUT))
	NETLIST=$@ $(call layout_check,scripts/write_netlist.tcl,$(PARTITION_LAYOUT),$(@D)/netlist.log)

$(ENGINE)/netlist.v: $(ENGINE)/netlist.source $(ENGINE_LAYOUT) scripts/write_netlist.tcl
	@$(call need_layout,juneau_lstm,$(ENGINE_LAYOUT))
	NETLIST=$@ $(call layout_check,scripts/write_netlist.tcl,$(ENGINE_LAYOUT),$(@D)/netlist.log)

FORCE:

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Chain lengths and polarity are traced from the netlist, then a pattern is
# shifted through every chain and compared at its output.
check-scan: check-scan-partition check-scan-engine
check-scan-partition: $(PARTITION)/scan.pass
check-scan-engine: $(ENGINE)/scan.pass

$(PARTITION)/scan_chains.svh: $(PARTITION)/netlist.v scripts/scan_chains.py
	python3 scripts/scan_chains.py lstm_partition $< --include $@ --report $(@D)/scan_chains.rpt
	cat $(@D)/scan_chains.rpt

$(ENGINE)/scan_chains.svh: $(ENGINE)/netlist.v $(PARTITION)/netlist.v scripts/scan_chains.py
	python3 scripts/scan_chains.py juneau_lstm $(ENGINE)/netlist.v $(PARTITION)/netlist.v --include $@ --report $(@D)/scan_chains.rpt
	cat $(@D)/scan_chains.rpt

$(PARTITION)/scan.pass: $(CELLS) $(MACRO_MODELS) $(PARTITION)/netlist.v $(PARTITION)/scan_chains.svh tb/scan_shift_tb.sv
	$(call file_list,$(@D)/scan.f,+incdir+$(@D) $(CELLS) $(MACRO_MODELS) $(PARTITION)/netlist.v tb/scan_shift_tb.sv)
	@$(call run_bench,$(@D)/scan.f,scan_shift_tb,$(@D)/scan.log)
	touch $@

$(ENGINE)/scan.pass: $(CELLS) $(MACRO_MODELS) $(ENGINE)/netlist.v $(PARTITION)/netlist.v $(ENGINE)/scan_chains.svh tb/scan_shift_tb.sv
	$(call file_list,$(@D)/scan.f,+incdir+$(@D) +define+SCAN_ENGINE $(CELLS) $(MACRO_MODELS) \
	    $(ENGINE)/netlist.v $(PARTITION)/netlist.v tb/scan_shift_tb.sv)
	@$(call run_bench,$(@D)/scan.f,scan_shift_tb,$(@D)/scan.log)
	touch $@

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
check-reset-x: check-reset-x-rtl check-reset-x-synth
check-reset-x-rtl: $(CHECKS)/reset_x/rtl.pass
check-reset-x-synth: $(CHECKS)/reset_x/synth.pass
check-reset-x-final: $(CHECKS)/reset_x/final.pass

$(CHECKS)/reset_x/rtl.pass: $(CELLS) $(MACRO_MODELS) $(RTL_SOURCES) tb/reset_x_tb.sv
	$(call file_list,$(@D)/rtl.f,$(CELLS) $(MACRO_MODELS) $(RTL_SOURCES) tb/reset_x_tb.sv)
	@$(call run_bench,$(@D)/rtl.f,reset_x_tb,$(@D)/rtl.log)
	touch $@

$(CHECKS)/reset_x/synth.pass: $(CELLS) $(MACRO_MODELS) $(ENGINE_SYNTH) $(PARTITION_SYNTH) tb/reset_x_tb.sv
	$(call file_list,$(@D)/synth.f,$(CELLS) $(MACRO_MODELS) $(ENGINE_SYNTH) $(PARTITION_SYNTH) tb/reset_x_tb.sv)
	@$(call run_bench,$(@D)/synth.f,reset_x_tb,$(@D)/synth.log)
	touch $@

$(CHECKS)/reset_x/final.pass: $(CELLS) $(MACRO_MODELS) $(ENGINE)/netlist.v $(PARTITION)/netlist.v tb/reset_x_tb.sv
	$(call file_list,$(@D)/final.f,$(CELLS) $(MACRO_MODELS) $(ENGINE)/netlist.v $(PARTITION)/netlist.v tb/reset_x_tb.sv)
	@$(call run_bench,$(@D)/final.f,reset_x_tb,$(@D)/final.log)
	touch $@

# ----------------------------------------------------------------------------
# BIST on the partition netlist
# ----------------------------------------------------------------------------
# March C- must pass on the good macro models and set bist_fail with one
# weight bank stuck at one bit.
check-bist-netlist: $(PARTITION)/bist.pass $(PARTITION)/bist_faulty.pass

$(PARTITION)/bist.pass: $(CELLS) $(MACRO_MODELS) $(PARTITION)/netlist.v tb/bist_netlist_tb.sv
	$(call file_list,$(@D)/bist.f,$(CELLS) $(MACRO_MODELS) $(PARTITION)/netlist.v tb/bist_netlist_tb.sv)
	@$(call run_bench,$(@D)/bist.f,bist_netlist_tb,$(@D)/bist.log)
	touch $@

$(PARTITION)/bist_faulty.pass: $(CELLS) $(FAULTY_MODELS) $(PARTITION)/netlist.v tb/bist_netlist_tb.sv
	$(call file_list,$(@D)/bist_faulty.f,$(CELLS) $(FAULTY_MODELS) $(PARTITION)/netlist.v tb/bist_netlist_tb.sv)
	@$(call run_bench,$(@D)/bist_faulty.f,bist_netlist_tb,$(@D)/bist_faulty.log,+expect_fail +fault_macro=$(FAULTY_MACRO))
	touch $@

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------
check-vt: check-vt-partition check-vt-engine
check-vt-partition: $(PARTITION)/vt_mix.pass
check-vt-engine: $(ENGINE)/vt_mix.pass

$(PARTITION)/vt_mix.pass $(ENGINE)/vt_mix.pass: %/vt_mix.pass: %/netlist.v scripts/vt_mix.py
	python3 scripts/vt_mix.py $< | tee $(@D)/vt_mix.rpt; test $${PIPESTATUS[0]} -eq 0
	touch $@

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# Each check must fail here: a partition netlist with one scan flop's enable
# tied low, the top netlist with the enable of one of its own scan flops tied
# low, the partition netlist with every RVT cell swapped to SLVT, and the
# faulty macro run judged as if its models were good.
SELFTEST := $(CHECKS)/selftest
TIE_SCAN_ENABLE := perl -0pe "s/(SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SE\()[^)]*\)/\$${1}1'b0)/"

checks-selftest: $(CELLS) $(FAULTY_MODELS) $(PARTITION)/netlist.v $(PARTITION)/scan_chains.svh \
                 $(ENGINE)/netlist.v $(ENGINE)/scan_chains.svh
	mkdir -p $(SELFTEST)
	$(TIE_SCAN_ENABLE) $(PARTITION)/netlist.v > $(SELFTEST)/scan_netlist.v
	$(call file_list,$(SELFTEST)/scan.f,+incdir+$(PARTITION) $(CELLS) $(MACRO_MODELS) $(SELFTEST)/scan_netlist.v tb/scan_shift_tb.sv)
	@! ( $(call run_bench,$(SELFTEST)/scan.f,scan_shift_tb,$(SELFTEST)/scan.log) )
	$(TIE_SCAN_ENABLE) $(ENGINE)/netlist.v > $(SELFTEST)/scan_engine_netlist.v
	$(call file_list,$(SELFTEST)/scan_engine.f,+incdir+$(ENGINE) +define+SCAN_ENGINE $(CELLS) $(MACRO_MODELS) \
	    $(SELFTEST)/scan_engine_netlist.v $(PARTITION)/netlist.v tb/scan_shift_tb.sv)
	@! ( $(call run_bench,$(SELFTEST)/scan_engine.f,scan_shift_tb,$(SELFTEST)/scan_engine.log) )
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(PARTITION)/netlist.v > $(SELFTEST)/vt_netlist.v
	! python3 scripts/vt_mix.py $(SELFTEST)/vt_netlist.v
	$(call file_list,$(SELFTEST)/bist.f,$(CELLS) $(FAULTY_MODELS) $(PARTITION)/netlist.v tb/bist_netlist_tb.sv)
	@! ( $(call run_bench,$(SELFTEST)/bist.f,bist_netlist_tb,$(SELFTEST)/bist.log,+fault_macro=$(FAULTY_MACRO)) )
	@echo "checks-selftest: every check failed on its bad input"

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------
checks: check-scan check-reset-x check-reset-x-final check-bist-netlist check-vt

clean-checks:
	rm -rf $(CHECKS)
