# ============================================================================
# flat.mk : flat timing, flat drop and top floorplan checks
# ============================================================================
# Runs from the repository root, alone (make -f scripts/flat.mk TARGET) or
# included by the root Makefile. The top is read from its final DEF once it
# exists, and from its global-routed DEF until then. Its DEF is read with
# the partition abstract that the top was built with, which the top keeps in
# its own partition_views folder.

SHELL := /bin/bash
.DELETE_ON_ERROR:

FLAT          := build/flat
FLAT_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLAT_OPENROAD := openroad -no_init -no_splash -exit -threads 4
FLAT_STA      := sta -no_init -no_splash -exit -threads 4

# Each timing run takes a few GB and four threads: one at a time.
.NOTPARALLEL: flat-timing flat-ir

.PHONY: flat-timing flat-ir partition-feeds check-top-floorplan check-top-wells \
        flat-selftest clean-flat

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
FLAT_TOP_FINAL      := $(wildcard build/juneau_lstm/final.def)
FLAT_TOP_DEF        ?= $(if $(FLAT_TOP_FINAL),$(FLAT_TOP_FINAL),build/juneau_lstm/5_global_route.def)
FLAT_VIEWS          ?= $(firstword $(wildcard build/juneau_lstm/partition_views) build/lstm_partition/views)
FLAT_BUMPS          ?= build/juneau_lstm
FLAT_PARTITION_DEF  ?= build/lstm_partition/11_final.def
FLAT_PARTITION_V    ?= build/lstm_partition/11_final.v
FLAT_PARTITION_SPEF ?= $(or $(wildcard build/lstm_partition/11_final.spef),$(FLAT)/lstm_partition.spef)

# Before the top has its tree, only the partitions' trees are propagated.
FLAT_CLOCKS ?= $(if $(FLAT_TOP_FINAL),propagated,partition)

FLAT_CELL_LEFS   := $(foreach tag,L R SL,$(FLAT_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
FLAT_MEMORY_LEFS := $(foreach memory,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(FLAT_PLATFORM)/lef/$(memory).lef)

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
$(FLAT)/juneau_lstm.spef: $(FLAT_TOP_DEF) $(FLAT_VIEWS)/lstm_partition.lef scripts/flat_netlist.tcl
	@mkdir -p $(@D)
	DEF=$(FLAT_TOP_DEF) BLOCK_VIEWS=$(FLAT_VIEWS) NETLIST=$(FLAT)/juneau_lstm.v SPEF=$@ \
	    $(FLAT_OPENROAD) scripts/flat_netlist.tcl > $(FLAT)/juneau_lstm_netlist.log 2>&1
	@cat $@.source

$(FLAT)/juneau_lstm.v: $(FLAT)/juneau_lstm.spef

# Only when the partition's flow wrote no parasitics of its own
$(FLAT)/lstm_partition.spef: $(FLAT_PARTITION_DEF) scripts/flat_netlist.tcl
	@mkdir -p $(@D)
	DEF=$(FLAT_PARTITION_DEF) NETLIST= SPEF=$@ \
	    $(FLAT_OPENROAD) scripts/flat_netlist.tcl > $(FLAT)/lstm_partition_netlist.log 2>&1

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One session for each mode and corner. A run passes when its setup and hold
# slack are both at least zero; a missing or unparsed figure fails.
FLAT_RUNS   := func_SS func_FF shift_SS shift_FF
FLAT_TIMING := $(FLAT)/timing

$(FLAT_RUNS:%=$(FLAT_TIMING)/%.summary): $(FLAT_TIMING)/%.summary: $(FLAT)/juneau_lstm.v $(FLAT)/juneau_lstm.spef \
        $(FLAT_PARTITION_V) $(FLAT_PARTITION_SPEF) sdc/juneau_lstm.sdc scripts/flat_timing.tcl
	@mkdir -p $(@D)
	SIGNOFF_MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) CLOCKS=$(FLAT_CLOCKS) \
	TOP_NETLIST=$(FLAT)/juneau_lstm.v TOP_SPEF=$(FLAT)/juneau_lstm.spef \
	PARTITION_NETLIST=$(FLAT_PARTITION_V) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) REPORT_DIR=$(@D) \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1

define flat_judge
awk 'FNR == 1 { files++ } \
     $$1 ~ /^(setup|hold)_wns$$/ { seen++; if ($$2 !~ /^-?[0-9]+(\.[0-9]+)?$$/) { bad++ } else if ($$2 < 0) { fail++ } \
         printf "%-16s %-10s %10s\n", FILENAME, $$1, $$2 } \
     END { if (files != $(2) || seen != 2 * $(2) || bad) { print "flat-timing FAIL: missing or unparsed figures"; exit 1 } \
           if (fail) { print "flat-timing FAIL: " fail " negative slack figures"; exit 1 } \
           print "flat-timing PASS" }' $(1)
endef

flat-timing: $(FLAT_RUNS:%=$(FLAT_TIMING)/%.summary)
	@$(call flat_judge,$^,$(words $^))

# ----------------------------------------------------------------------------
# Partition feeds and drops
# ----------------------------------------------------------------------------
# Every partition meets the same M7 crossings, since the column pitch holds
# a whole number of M7 pitches, and the feed script fails otherwise.
# The partition's sign-off configuration must list exactly these crossings.
FLAT_FEEDS := python3 scripts/partition_feeds.py --top-def $(FLAT_TOP_DEF) --partition-def $(FLAT_PARTITION_DEF) --out $(FLAT)

$(FLAT)/feeds/feeds.json: $(FLAT_TOP_DEF) $(FLAT_PARTITION_DEF) flow/juneau_lstm/setup.tcl scripts/partition_feeds.py \
                          signoff/lstm_partition.toml
	$(FLAT_FEEDS) --expect signoff/lstm_partition.toml

$(FLAT)/partition_sources.toml: $(FLAT)/feeds/feeds.json

partition-feeds: $(FLAT)/partition_sources.toml

# The two sign-off figures, added and scaled to 1.25 times peak. FLAT_TOP_IR
# and FLAT_PARTITION_IR name the reports of other runs.
FLAT_TOP_IR       ?= build/signoff/juneau_lstm/report.json
FLAT_PARTITION_IR ?= build/signoff/lstm_partition/report.json

flat-ir: scripts/flat_ir.py
	python3 scripts/flat_ir.py --top-report $(FLAT_TOP_IR) --partition-report $(FLAT_PARTITION_IR)

# ----------------------------------------------------------------------------
# Top floorplan
# ----------------------------------------------------------------------------
check-top-floorplan: $(FLAT_TOP_DEF) $(FLAT_PARTITION_DEF) scripts/check_top_floorplan.py
	python3 scripts/check_top_floorplan.py --top-def $(FLAT_TOP_DEF) --partition-def $(FLAT_PARTITION_DEF) \
	    --lef $(FLAT_CELL_LEFS) $(FLAT_MEMORY_LEFS)

# ----------------------------------------------------------------------------
# Wells of the top's own rows
# ----------------------------------------------------------------------------
# Stands in for the sign-off command's lvs wells item at the top, which
# counts the n-wells inside the partitions but none of their taps.
FLAT_TOP_GDS ?= build/juneau_lstm/final.gds

check-top-wells: $(FLAT_TOP_GDS) $(FLAT_TOP_DEF) scripts/top_wells.py
	$(PYTHON_EXE) scripts/top_wells.py $(FLAT_TOP_GDS) $(FLAT_TOP_DEF)

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# Each must fail: the top with one partition of the upper row unmirrored and
# one vector port moved off the west edge, a drop figure missing, one not
# run and a sum over the limit, one partition moved off the M7 pitch, a
# sign-off feed list short of one row, the top with every second tap left
# out, and
# flat timing summaries with a negative slack or a figure cut off. The floorplan checks named must be among those that fail.
FLAT_SELFTEST := $(FLAT)/selftest

flat-selftest: $(FLAT_TOP_DEF) $(FLAT_PARTITION_DEF)
	@mkdir -p $(FLAT_SELFTEST)
	sed -E 's/^( *- u_partition_5 lstm_partition \+ FIXED \( [0-9]+ [0-9]+ \)) FS/\1 N/' $(FLAT_TOP_DEF) \
	    | perl -0pe 's/(- x_tvalid \+ NET x_tvalid .*?\+ (?:PLACED|FIXED) \( )\d+ /$${1}400000 /s' > $(FLAT_SELFTEST)/bad_top.def
	python3 scripts/check_top_floorplan.py --top-def $(FLAT_SELFTEST)/bad_top.def --partition-def $(FLAT_PARTITION_DEF) \
	    --lef $(FLAT_CELL_LEFS) $(FLAT_MEMORY_LEFS) > $(FLAT_SELFTEST)/bad_top.log; status=$$?; cat $(FLAT_SELFTEST)/bad_top.log; \
	test $$status -ne 0 && for check in orientation pins_face_spine west_ports; do \
	    grep -Eq "^$$check +FAIL" $(FLAT_SELFTEST)/bad_top.log || { echo "$$check passed a bad floorplan"; exit 1; }; done
	echo '{"figures": {"ir_drop_pct": 0.4}}' > $(FLAT_SELFTEST)/partition_ir.json
	echo '{"figures": {"ir_drop_pct": 2.3}}' > $(FLAT_SELFTEST)/top_ir.json
	echo '{"figures": {}, "not_run": ["ir"]}' > $(FLAT_SELFTEST)/not_run.json
	! python3 scripts/flat_ir.py --top-report $(FLAT_SELFTEST)/top_ir.json --partition-report $(FLAT_SELFTEST)/missing.json
	! python3 scripts/flat_ir.py --top-report $(FLAT_SELFTEST)/not_run.json --partition-report $(FLAT_SELFTEST)/partition_ir.json
	! python3 scripts/flat_ir.py --top-report $(FLAT_SELFTEST)/top_ir.json --partition-report $(FLAT_SELFTEST)/partition_ir.json
	perl -pe 's/^( *- u_partition_1 lstm_partition \+ FIXED \( )(\d+)/$$1 . ($$2 + 1000)/e' $(FLAT_TOP_DEF) > $(FLAT_SELFTEST)/shifted_top.def
	! python3 scripts/partition_feeds.py --top-def $(FLAT_SELFTEST)/shifted_top.def --partition-def $(FLAT_PARTITION_DEF) \
	    --out $(FLAT_SELFTEST)/feeds
	sed '/^sources.VDD = \[/{n;d}' signoff/lstm_partition.toml > $(FLAT_SELFTEST)/short_sources.toml
	! python3 scripts/partition_feeds.py --top-def $(FLAT_TOP_DEF) --partition-def $(FLAT_PARTITION_DEF) \
	    --out $(FLAT_SELFTEST)/feeds --expect $(FLAT_SELFTEST)/short_sources.toml
	! $(PYTHON_EXE) scripts/top_wells.py $(FLAT_TOP_GDS) $(FLAT_TOP_DEF) --drop-taps 2
	printf 'setup_wns 12.5\nhold_wns -0.4\n' > $(FLAT_SELFTEST)/negative.summary
	printf 'setup_wns 12.5\nhold_wns\n' > $(FLAT_SELFTEST)/cut.summary
	! $(call flat_judge,$(FLAT_SELFTEST)/negative.summary,1)
	! $(call flat_judge,$(FLAT_SELFTEST)/cut.summary,1)
	@echo "flat-selftest: every check failed on its bad input"

clean-flat:
	rm -rf $(FLAT)
