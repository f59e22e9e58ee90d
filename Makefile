# ============================================================================
# Makefile : synthesis and layout of the Juneau-LSTM partition
# ============================================================================
# Each stage saves a database in BUILD_DIR and restarts from the stage that
# changed. The tools and their options are in tools/tools.mk.

include tools/tools.mk

# With no target, make builds both levels and their hand-off views.
.DEFAULT_GOAL := handoff

SHELL      := /bin/bash
TIMEFORMAT := %R s
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Partition sources
# ----------------------------------------------------------------------------
# The partition's top file, and the folder in which synthesis finds the
# modules below it (one module a file), so that no top unit is read.
PARTITION_SOURCES ?= rtl/lstm_partition.sv rtl
PARTITION_DEPENDS ?= $(addprefix rtl/,clock_gate.sv sram_pointer_bank.sv sram_weight_bank.sv \
                     sram_accumulator_bank.sv processing_element.sv march_bist.sv lstm_partition.sv) \
                     $(wildcard rtl/element_*.sv rtl/elementwise_*.sv)

BUILD_DIR ?= build/lstm_partition
export BUILD_DIR

FLOW     := flow/lstm_partition
SETTINGS := $(FLOW)/setup.tcl $(wildcard flow/lib/*.tcl)
STAGE    := $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage depends on a stamp of its committed inputs, whose date moves only
# when their content changes. A fresh checkout then redoes no stage whose
# scripts and sources are unchanged.
STAMPS := $(BUILD_DIR)/stamps

# stamp rule: name, files
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS); sha256sum $(2) > $$@.new; \
	if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

$(eval $(call content_stamp,synth,$(PARTITION_DEPENDS) sdc/lstm_partition.sdc tools/synth.tcl $(FLOW)/setup.tcl))
$(eval $(call content_stamp,floorplan,$(FLOW)/floorplan.tcl $(SETTINGS)))
$(eval $(call content_stamp,pdn,$(FLOW)/pdn.tcl $(SETTINGS)))
$(eval $(call content_stamp,scan_swap,$(FLOW)/scan_swap.tcl $(SETTINGS)))
$(eval $(call content_stamp,place,$(FLOW)/place.tcl $(SETTINGS) sdc/lstm_partition.sdc))
$(eval $(call content_stamp,scan_stitch,$(FLOW)/scan_stitch.tcl $(SETTINGS)))
$(eval $(call content_stamp,check,scripts/check_floorplan.tcl $(SETTINGS) sdc/lstm_partition.sdc))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth-partition floorplan-partition pdn-partition scan-partition \
        global-partition stitch-partition place-partition check-partition \
        ci-flow versions clean-partition

synth-partition:     $(STAGE)/1_synth.v
floorplan-partition: $(STAGE)/2_floorplan.odb
pdn-partition:       $(STAGE)/3_pdn.odb
scan-partition:      $(STAGE)/4_scan.odb
global-partition:    $(STAGE)/5_global.odb
stitch-partition:    $(STAGE)/6_stitch.odb
place-partition:     $(STAGE)/7_placed.odb
check-partition:     $(STAGE)/reports/check_floorplan.rpt

# Synthesis to placement checks; fails on any check of the placed partition.
ci-flow: check-partition

versions:
	@$(versions)

clean-partition:
	rm -f $(STAGE)/[1-7]_*.* $(STAGE)/reports/*.rpt

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(STAGE)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(STAGE)/logs
	time $(call synthesize,lstm_partition,$@,$(PARTITION_SOURCES))

$(STAGE)/2_floorplan.odb: $(STAGE)/1_synth.v $(STAMPS)/floorplan.sha
	time $(call layout,$(FLOW)/floorplan.tcl,$(STAGE)/logs/2_floorplan.log)

$(STAGE)/3_pdn.odb: $(STAGE)/2_floorplan.odb $(STAMPS)/pdn.sha
	time $(call layout,$(FLOW)/pdn.tcl,$(STAGE)/logs/3_pdn.log)

$(STAGE)/4_scan.odb: $(STAGE)/3_pdn.odb $(STAMPS)/scan_swap.sha
	time $(call layout,$(FLOW)/scan_swap.tcl,$(STAGE)/logs/4_scan.log)

$(STAGE)/5_global.odb: $(STAGE)/4_scan.odb $(STAMPS)/place.sha
	time PLACE_STEP=global $(call layout,$(FLOW)/place.tcl,$(STAGE)/logs/5_global.log)

$(STAGE)/6_stitch.odb: $(STAGE)/5_global.odb $(STAMPS)/scan_stitch.sha
	time $(call layout,$(FLOW)/scan_stitch.tcl,$(STAGE)/logs/6_stitch.log)

$(STAGE)/7_placed.odb: $(STAGE)/6_stitch.odb $(STAMPS)/place.sha
	time PLACE_STEP=final $(call layout,$(FLOW)/place.tcl,$(STAGE)/logs/7_placed.log)

$(STAGE)/reports/check_floorplan.rpt: $(STAGE)/7_placed.odb $(STAMPS)/check.sha
	@mkdir -p $(STAGE)/reports
	$(call layout_check,scripts/check_floorplan.tcl,$<,$@.log); status=$$?; \
	grep -E '^[a-z-]+ +(PASS|FAIL) ' $@.log | tee $@.part; \
	if [ $$status -ne 0 ]; then rm -f $@.part; exit 1; fi; mv $@.part $@

# ----------------------------------------------------------------------------
# Clock tree, routing and views
# ----------------------------------------------------------------------------
-include $(FLOW)/backend.mk

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
include flow/juneau_lstm/juneau_lstm.mk

# ----------------------------------------------------------------------------
# Equivalence and netlist checks
# ----------------------------------------------------------------------------
include tools/equiv.mk
-include scripts/checks.mk
-include scripts/flat.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The sign-off command judges the sources and the early constraints; the
# flow runs to placement and its checks; equivalence proves the placed
# partition against the RTL. Each sign-off run writes to its own folder.
CI_DIR := build/ci

.PHONY: ci ci-model ci-signoff ci-early check-reset-structure

ci: ci-model ci-signoff ci-flow equiv-partition equiv-partition-selftest ci-early check-reset-structure

ci-model:
	cd model && python3 -m unittest -q
	python3 model/make_cases.py --check --out tests/cases

ci-signoff:
	signoff run signoff/lstm_partition.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/partition
	signoff run signoff/juneau_lstm.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/juneau_lstm

ci-early: $(STAGE)/7_placed.def synth-top
	signoff run signoff/lstm_partition.toml --early $(STAGE)/7_placed.def -j $(THREADS) --out $(CI_DIR)/partition_early
	signoff run signoff/juneau_lstm.toml --early build/juneau_lstm/1_synth.v -j $(THREADS) --out $(CI_DIR)/juneau_lstm_early

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------
# make -k signoff rebuilds both levels to GDS, runs the sign-off command on
# each, one whole run at a time, and then the project's own checks. Each
# failure is the next piece of work; open items stand in signoff/pending.
SIGNOFF_DIR := build/signoff
HANDOFF_DIR := build/handoff

.PHONY: signoff signoff-partition signoff-top signoff-checks handoff

signoff: signoff-partition signoff-top signoff-checks

signoff-partition: backend-partition
	signoff run signoff/lstm_partition.toml -j 8 --out $(SIGNOFF_DIR)/lstm_partition

# The top is built against the copy of the routed partition's views, never
# against the first abstract, which only serves synthesis in CI.
TOP_AGAINST_PARTITION := BLOCK_VIEWS=build/juneau_lstm/partition_views

.PHONY: top-on-partition
top-on-partition: backend-partition
	$(MAKE) views-top
	$(MAKE) gds-top top-views $(TOP_AGAINST_PARTITION)

signoff-top: signoff-partition top-on-partition
	signoff run signoff/juneau_lstm.toml -j 8 --out $(SIGNOFF_DIR)/juneau_lstm

signoff-checks: top-on-partition
	$(MAKE) check-partition checks check-top-floorplan check-top-wells flat-timing flat-ir $(TOP_AGAINST_PARTITION)

# GDS, LEF, Liberty, netlist, parasitics and constraints of both levels
handoff: top-on-partition
	mkdir -p $(HANDOFF_DIR)/lstm_partition $(HANDOFF_DIR)/juneau_lstm
	cp $(STAGE)/11_final.gds $(HANDOFF_DIR)/lstm_partition/lstm_partition.gds
	cp $(STAGE)/11_final.v $(HANDOFF_DIR)/lstm_partition/lstm_partition.v
	cp $(STAGE)/11_final.spef $(HANDOFF_DIR)/lstm_partition/lstm_partition.spef
	cp $(VIEWS)/lstm_partition.lef $(VIEWS)/lstm_partition_SS.lib $(VIEWS)/lstm_partition_TT.lib \
	    $(VIEWS)/lstm_partition_FF.lib $(HANDOFF_DIR)/lstm_partition/
	cp sdc/lstm_partition.sdc $(HANDOFF_DIR)/lstm_partition/
	cp build/juneau_lstm/final.gds $(HANDOFF_DIR)/juneau_lstm/juneau_lstm.gds
	cp build/juneau_lstm/final.v $(HANDOFF_DIR)/juneau_lstm/juneau_lstm.v
	cp build/juneau_lstm/final.spef $(HANDOFF_DIR)/juneau_lstm/juneau_lstm.spef
	cp build/juneau_lstm/views/juneau_lstm.lef build/juneau_lstm/views/juneau_lstm_SS.lib \
	    build/juneau_lstm/views/juneau_lstm_TT.lib build/juneau_lstm/views/juneau_lstm_FF.lib \
	    $(HANDOFF_DIR)/juneau_lstm/
	cp sdc/juneau_lstm.sdc $(HANDOFF_DIR)/juneau_lstm/

# ----------------------------------------------------------------------------
# Reset structure of the top
# ----------------------------------------------------------------------------
# Two flops without asynchronous clear follow each reset's asynchronous part,
# and no flop outside clock_reset has an asynchronous clear. The self-test
# gives core_hold an asynchronous clear in a copy and expects a failure.
RESET_NETLIST := build/juneau_lstm/1_synth.v

check-reset-structure: synth-top
	python3 scripts/check_reset_structure.py $(RESET_NETLIST)
	sed 's/DFFHQNx1_ASAP7_75t_L \\u_clock_reset.core_hold\$$_DFF_P_  (/DFFASRHQNx1_ASAP7_75t_L \\u_clock_reset.core_hold$$_DFF_P_  (\n    .RESETN(1'"'"'b1),/' \
	    $(RESET_NETLIST) > build/juneau_lstm/reset_structure_fault.v
	! python3 scripts/check_reset_structure.py build/juneau_lstm/reset_structure_fault.v

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The layout pictures of the documents, drawn from each level's GDS with
# metals M3 to M7 and the cell outlines (layer 235).
PICTURE_LAYERS := 30/0,40/0,50/0,60/0,70/0,235/0

.PHONY: pictures
pictures:
	$(PYTHON_EXE) scripts/render_gds.py build/juneau_lstm/final.gds doc/images/juneau_lstm.png 1600 502 $(PICTURE_LAYERS)
