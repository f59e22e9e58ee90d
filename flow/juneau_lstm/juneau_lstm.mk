# ============================================================================
# juneau_lstm.mk : top-level synthesis, layout and GDS
# ============================================================================
# Included by the Makefile after tools/tools.mk. The partitions enter as
# black boxes through their abstract views.

TOP_BUILD := build/juneau_lstm
TOP_FLOW  := flow/juneau_lstm
TOP_SETUP := $(TOP_FLOW)/setup.tcl flow/lib/stage.tcl

# ----------------------------------------------------------------------------
# Top sources
# ----------------------------------------------------------------------------
# The top units only: the partition is a Liberty cell of its abstract.
TOP_SOURCES := rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_synchronizer.sv \
               rtl/clock_reset.sv rtl/event_stretch.sv rtl/delay_line.sv \
               rtl/csr_block.sv rtl/stream_in.sv rtl/ready_select.sv rtl/stream_out.sv \
               rtl/weight_dispatch.sv rtl/broadcaster.sv rtl/layer_sequencer.sv \
               rtl/hidden_buffer.sv rtl/bist_control.sv rtl/spine_pipeline.sv \
               rtl/juneau_lstm.sv

# Partition views: the first abstract, unless BLOCK_VIEWS names a folder with
# the partition's own (build/lstm_partition/views) or the stop-gap abstract
# written from its placed database.
TOP_ABSTRACT := $(TOP_BUILD)/abstract/lstm_partition.lef
PLACED_DB    ?= build/lstm_partition/7_placed.odb
PLACED_VIEWS := $(TOP_BUILD)/abstract_placed
# Once the copy of the routed partition's views exists, it is the default,
# so that no later make (a check that needs the final database, say)
# rebuilds the top against the first abstract.
BLOCK_VIEWS  ?= $(wildcard $(TOP_BUILD)/partition_views)
ifneq ($(BLOCK_VIEWS),)
export BLOCK_VIEWS
endif
TOP_VIEWS    := $(if $(BLOCK_VIEWS),$(BLOCK_VIEWS)/lstm_partition.lef,$(TOP_ABSTRACT))


# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage depends on a stamp of its committed inputs, whose date moves only
# when their content changes, as in the partition's flow.
TOP_STAMPS := $(TOP_BUILD)/stamps

# top stamp rule: name, files
define top_stamp
$(TOP_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(TOP_STAMPS); sha256sum $(2) > $$@.new; \
	if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

TOP_BACKEND_FILES := $(TOP_SETUP) $(TOP_FLOW)/backend.tcl $(TOP_FLOW)/port_clock.tcl flow/lib/netlist.tcl sdc/juneau_lstm.sdc

$(eval $(call top_stamp,synth,$(TOP_SOURCES) sdc/juneau_lstm.sdc tools/synth_top.tcl $(TOP_FLOW)/setup.tcl))
$(eval $(call top_stamp,floorplan,$(TOP_FLOW)/floorplan.tcl $(TOP_SETUP)))
$(eval $(call top_stamp,pdn,$(TOP_FLOW)/pdn.tcl $(TOP_SETUP)))
$(eval $(call top_stamp,scan,$(TOP_FLOW)/scan_swap.tcl $(TOP_SETUP) flow/lib/netlist.tcl))
$(eval $(call top_stamp,place,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_SETUP) flow/lib/netlist.tcl sdc/juneau_lstm.sdc))
$(eval $(call top_stamp,global_route,$(TOP_FLOW)/global_route.tcl $(TOP_SETUP) sdc/juneau_lstm.sdc))
$(eval $(call top_stamp,cts,$(TOP_FLOW)/cts.tcl $(TOP_BACKEND_FILES)))
$(eval $(call top_stamp,route,$(TOP_FLOW)/route.tcl $(TOP_FLOW)/hold_branches.tcl $(TOP_BACKEND_FILES)))
$(eval $(call top_stamp,clock_trim,$(TOP_FLOW)/clock_trim.tcl $(TOP_BACKEND_FILES)))
$(eval $(call top_stamp,finish,$(TOP_FLOW)/finish.tcl $(TOP_BACKEND_FILES)))
$(eval $(call top_stamp,eco,$(TOP_FLOW)/eco.tcl $(TOP_FLOW)/hold_branches.tcl $(TOP_FLOW)/clock_slew.tcl $(TOP_BACKEND_FILES)))
$(eval $(call top_stamp,vt_eco,$(TOP_FLOW)/vt_eco.tcl $(TOP_BACKEND_FILES)))
$(eval $(call top_stamp,views,$(TOP_FLOW)/views.tcl sdc/juneau_lstm.sdc))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: abstract-top abstract-placed-top synth-top floorplan-top pdn-top place-top \
        route-top ir-top clean-top views-top cts-top grt-top route-top-detail trim-top \
        final-top gds-top top-views

abstract-top:        $(TOP_ABSTRACT)
abstract-placed-top: $(PLACED_VIEWS)/lstm_partition.lef
synth-top:           $(TOP_BUILD)/1_synth.v
floorplan-top:       $(TOP_BUILD)/2_floorplan.odb
pdn-top:             $(TOP_BUILD)/3_pdn.odb
place-top:           $(TOP_BUILD)/4_place.odb
route-top:           $(TOP_BUILD)/5_global_route.odb
ir-top:              $(TOP_BUILD)/reports/ir_3_pdn.rpt $(TOP_BUILD)/reports/ir_4_place.rpt

cts-top:             $(TOP_BUILD)/6_cts.odb
grt-top:             $(TOP_BUILD)/7_grt.odb
route-top-detail:    $(TOP_BUILD)/8_route.odb
trim-top:            $(TOP_BUILD)/clock_trim.txt
final-top:           $(TOP_BUILD)/final.def
gds-top:             $(TOP_BUILD)/final.gds

clean-top:
	rm -f $(TOP_BUILD)/[1-9]_*.* $(TOP_BUILD)/10_*.* $(TOP_BUILD)/final.* $(TOP_BUILD)/reports/*.rpt \
	      $(TOP_BUILD)/sources_*.csv $(TOP_BUILD)/power_sources.toml $(TOP_BUILD)/clock_trim.txt

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(TOP_ABSTRACT): $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/setup.tcl
	tclsh $(TOP_FLOW)/abstract.tcl

$(PLACED_VIEWS)/lstm_partition.lef: $(PLACED_DB) $(TOP_ABSTRACT) $(TOP_FLOW)/abstract_placed.tcl
	@mkdir -p $(TOP_BUILD)/logs
	PLACED_DB=$(PLACED_DB) BLOCK_VIEWS=$(PLACED_VIEWS) \
	    $(call layout,$(TOP_FLOW)/abstract_placed.tcl,$(TOP_BUILD)/logs/abstract_placed.log)

$(TOP_BUILD)/1_synth.v: $(TOP_VIEWS) $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_BUILD)/logs
	time $(call synthesize_top,$@,$(TOP_SOURCES))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS) $(TOP_STAMPS)/floorplan.sha
	time $(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_STAMPS)/pdn.sha
	time $(call layout,$(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/logs/3_pdn.log)

# Scan flops swapped in after the grid, stitched by the first placement
$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_STAMPS)/scan.sha
	time $(call layout,$(TOP_FLOW)/scan_swap.tcl,$(TOP_BUILD)/logs/3_scan.log)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_scan.odb $(TOP_STAMPS)/place.sha
	time $(call layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/logs/4_place.log)

$(TOP_BUILD)/5_global_route.odb: $(TOP_BUILD)/4_place.odb $(TOP_STAMPS)/global_route.sha
	time $(call layout,$(TOP_FLOW)/global_route.tcl,$(TOP_BUILD)/logs/5_global_route.log)

# Drop estimates: the grid alone, then with the placed top cells
$(TOP_BUILD)/reports/ir_%.rpt: $(TOP_BUILD)/%.odb $(TOP_FLOW)/ir.tcl $(TOP_SETUP)
	@mkdir -p $(TOP_BUILD)/reports
	time IR_STAGE=$* $(call layout,$(TOP_FLOW)/ir.tcl,$(TOP_BUILD)/logs/ir_$*.log)

# ----------------------------------------------------------------------------
# Partition views for the back end
# ----------------------------------------------------------------------------
# views-top copies the routed partition's views and layout into the top's
# build folder, so that a partition run in progress cannot change them under
# a top run, and clips the abstract's obstructions to its outline. Run the
# top with BLOCK_VIEWS=$(TOP_BUILD)/partition_views.
PARTITION_BUILD := build/lstm_partition
PARTITION_COPY  := $(TOP_BUILD)/partition_views

PARTITION_OWN_VIEWS := $(PARTITION_BUILD)/views/lstm_partition.lef \
                       $(foreach corner,SS TT FF,$(PARTITION_BUILD)/views/lstm_partition_$(corner).lib) \
                       $(addprefix $(PARTITION_BUILD)/11_final.,gds v spef)

views-top: $(PARTITION_COPY)/lstm_partition.lef

$(PARTITION_COPY)/lstm_partition.lef: $(PARTITION_OWN_VIEWS) $(TOP_FLOW)/partition_views.py
	python3 $(TOP_FLOW)/partition_views.py $(PARTITION_BUILD) $(PARTITION_COPY)

# ----------------------------------------------------------------------------
# Clock trees, routing and final database
# ----------------------------------------------------------------------------

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/5_global_route.odb $(TOP_VIEWS) $(TOP_STAMPS)/cts.sha
	time $(call layout,$(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/logs/6_cts.log)

$(TOP_BUILD)/7_grt.odb: $(TOP_BUILD)/6_cts.odb $(TOP_STAMPS)/route.sha
	time ROUTE_STEP=global $(call layout,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/logs/7_grt.log)

$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/7_grt.odb $(TOP_STAMPS)/route.sha
	time ROUTE_STEP=detailed $(call layout,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/logs/8_route.log)

# Routed parasitics for the trim, the ECO and the views come from OpenRCX,
# as sign-off's do (extract.tcl).
extract = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) BLOCK_VIEWS=$(BLOCK_VIEWS) \
    openroad -no_init -no_splash -exit -threads $(THREADS) $(TOP_FLOW)/extract.tcl > $(3) 2>&1

$(TOP_BUILD)/8_route.spef: $(TOP_BUILD)/8_route.odb $(TOP_FLOW)/extract.tcl
	time $(call extract,$(TOP_BUILD)/8_route.def,$@,$(TOP_BUILD)/logs/8_extract.log)

# The register clock chain is trimmed on the extracted route by swapping
# threshold voltages, so the final stage applies a list and routes nothing.
$(TOP_BUILD)/clock_trim.txt: $(TOP_BUILD)/8_route.spef $(TOP_STAMPS)/clock_trim.sha
	time $(call layout,$(TOP_FLOW)/clock_trim.tcl,$(TOP_BUILD)/logs/8_clock_trim.log)

TOP_ROUTED := $(addprefix $(TOP_BUILD)/9_routed.,odb def v)
TOP_FINAL  := $(addprefix $(TOP_BUILD)/final.,odb def v)

$(TOP_ROUTED) &: $(TOP_BUILD)/8_route.odb $(TOP_BUILD)/clock_trim.txt $(TOP_STAMPS)/finish.sha
	time $(call layout,$(TOP_FLOW)/finish.tcl,$(TOP_BUILD)/logs/9_routed.log)

$(TOP_BUILD)/9_routed.spef: $(TOP_BUILD)/9_routed.def $(TOP_FLOW)/extract.tcl
	time $(call extract,$(TOP_BUILD)/9_routed.def,$@,$(TOP_BUILD)/logs/9_extract.log)

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------
# Hold on the port paths, and what setup still misses, repaired on the
# extracted routed database. The setup misses that its route and extraction
# leave are then taken to faster threshold voltages on the ECO's extracted
# database, which moves no wire; that gives the final database.
TOP_ECO := $(addprefix $(TOP_BUILD)/10_eco.,odb def v)

$(TOP_ECO) &: $(TOP_ROUTED) $(TOP_BUILD)/9_routed.spef $(TOP_STAMPS)/eco.sha
	time $(call layout,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/logs/10_eco.log)

$(TOP_BUILD)/10_eco.spef: $(TOP_BUILD)/10_eco.def $(TOP_FLOW)/extract.tcl
	time $(call extract,$(TOP_BUILD)/10_eco.def,$@,$(TOP_BUILD)/logs/10_eco_extract.log)

$(TOP_FINAL) &: $(TOP_ECO) $(TOP_BUILD)/10_eco.spef $(TOP_STAMPS)/vt_eco.sha
	time $(call layout,$(TOP_FLOW)/vt_eco.tcl,$(TOP_BUILD)/logs/10_vt_eco.log)

$(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.def $(TOP_FLOW)/extract.tcl
	time $(call extract,$(TOP_BUILD)/final.def,$@,$(TOP_BUILD)/logs/10_extract.log)
	time $(call layout,$(TOP_FLOW)/clock_slew.tcl,$(TOP_BUILD)/logs/10_eco_slew.log)

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------
# Each Liberty corner is written in a session of its own, from the constraints
# without a driving cell, which would otherwise be counted into every arc.
TOP_OWN_VIEWS := $(TOP_BUILD)/views

top-views: $(TOP_OWN_VIEWS)/juneau_lstm.lef $(foreach corner,SS TT FF,$(TOP_OWN_VIEWS)/juneau_lstm_$(corner).lib)

$(TOP_OWN_VIEWS)/juneau_lstm.sdc: $(TOP_STAMPS)/views.sha
	@mkdir -p $(dir $@)
	grep -v set_driving_cell sdc/juneau_lstm.sdc > $@

$(TOP_OWN_VIEWS)/juneau_lstm.lef: $(TOP_BUILD)/final.odb $(TOP_STAMPS)/views.sha
	time VIEW=lef $(call layout,$(TOP_FLOW)/views.tcl,$(TOP_BUILD)/logs/12_lef.log)

$(TOP_OWN_VIEWS)/juneau_lstm_%.lib: $(TOP_BUILD)/final.spef $(TOP_OWN_VIEWS)/juneau_lstm.sdc
	time VIEW=$* $(call layout,$(TOP_FLOW)/views.tcl,$(TOP_BUILD)/logs/12_lib_$*.log)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The technology file gets the LEF paths relative to the DEF's folder, or the
# merged layout loses its vias. The partition's layout comes in whole, as one
# cell, and its memories stay empty cells at their LEF outlines.
TOP_PLATFORM      := $(FLOW_HOME)/platforms/asap7
TOP_KLAYOUT_LEFS  := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                     $(foreach tag,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                     $(abspath $(TOP_VIEWS))
TOP_KLAYOUT_GDS   := $(foreach tag,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PARTITION_GDS     ?= $(if $(BLOCK_VIEWS),$(BLOCK_VIEWS)/lstm_partition.gds,$(PARTITION_BUILD)/11_final.gds)

$(TOP_BUILD)/klayout/asap7.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt $(TOP_VIEWS)
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TOP_KLAYOUT_LEFS) --reference-dir $(TOP_BUILD)

# GDS merge: DEF, GDS
merge_top_gds = klayout -zz -rd design=juneau_lstm -rd def_file=$(1) \
    -rd cell_gds="$(TOP_KLAYOUT_GDS)" -rd block_gds=$(PARTITION_GDS) -rd block=lstm_partition \
    -rd tech_file=$(TOP_BUILD)/klayout/asap7.lyt -rd allow_empty='fake.*' -rd out_file=$(2) \
    -r $(TOP_FLOW)/merge_gds.py > $(TOP_BUILD)/logs/10_gds.log 2>&1 \
    || { rm -f $(2); tail -20 $(TOP_BUILD)/logs/10_gds.log; exit 1; }

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/klayout/asap7.lyt $(PARTITION_GDS) \
                        $(TOP_FLOW)/merge_gds.py
	time $(call merge_top_gds,$(TOP_BUILD)/final.def,$@)
