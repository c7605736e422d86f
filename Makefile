# hvar-fru implementation

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

BUILD := build
LEVELS := fru_bank fru_context hvar_fru
PARTITIONS := fru_bank fru_context

empty :=
space := $(empty) $(empty)
comma := ,

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# Synthesis maps to LVT alone; layout may swap cells on late paths to SLVT.
SYNTH_VTS := LVT
LAYOUT_VTS := LVT SLVT
cell_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(1))_1x_220121a.lef
cell_libs = $(foreach vt,$(2),$(foreach group,INVBUF AO OA SIMPLE SEQ,\
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))
SRAMS := fakeram7_64x256 fakeram_256x128 fakeram_256x64
export CELL_LEFS := $(foreach vt,$(LAYOUT_VTS),$(call cell_lef,$(vt)))
export MACRO_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
SYNTH_CELL_LIBS := $(call cell_libs,SS,$(SYNTH_VTS))
export CELL_LIBS := $(call cell_libs,SS,$(LAYOUT_VTS))
TYPICAL_CELL_LIBS := $(call cell_libs,TT,$(LAYOUT_VTS))
FAST_CELL_LIBS := $(call cell_libs,FF,$(LAYOUT_VTS))
# The SRAMs have a typical view alone, which serves both corners.
export MACRO_LIBS := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)

# Cells
# Synthesis keeps to the flops that have a scan twin (DFFHQNx1 to x3 become
# SDFHx1 to x3); layout may also size the scan flops.
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
export PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*

# Sources
# Packages come first in each list.
rtl_files = $(sort $(wildcard $(addsuffix /*_pkg.sv,$(1)))) $(filter-out %_pkg.sv,$(sort $(wildcard $(addsuffix /*.sv,$(1)))))
RTL_COMMON := rtl/fru_pkg.sv $(call rtl_files,rtl/common)
RTL_fru_bank := $(RTL_COMMON) $(call rtl_files,rtl/bank)
RTL_fru_context := $(RTL_COMMON) $(call rtl_files,rtl/context)
RTL_hvar_fru := $(RTL_COMMON) $(call rtl_files,rtl/bank rtl/context rtl/top)
BLACKBOXES_hvar_fru := fru_bank fru_context
SCAN_OUT_MSB_fru_bank := 3
SCAN_OUT_MSB_fru_context := 3
SCAN_OUT_MSB_hvar_fru := 23

# Constraints
# Layout reads the functional mode with its input drivers; timing views
# leave the drivers out, because a driver on the clock port would be
# counted into every arc of the view.
sdc_func = constraints/$(1).func.sdc
sdc_flow = constraints/$(1).drivers.sdc $(call sdc_func,$(1))

# Partition abstracts and drawings for the top
# They come from this build, or from another folder given as BLOCKS_FROM
# (an absolute path), whose files make takes as they stand, so that the top
# can be built on partitions that were routed elsewhere.
BLOCKS_FROM ?= $(BUILD)
BLOCK_LEFS_hvar_fru := $(foreach block,$(PARTITIONS),$(BLOCKS_FROM)/$(block)/$(block).lef)
BLOCK_LIBS_hvar_fru := $(foreach block,$(PARTITIONS),$(BLOCKS_FROM)/$(block)/$(block)_slow.lib)
FAST_BLOCK_LIBS_hvar_fru := $(foreach block,$(PARTITIONS),$(BLOCKS_FROM)/$(block)/$(block)_fast.lib)
BLOCK_GDS_hvar_fru := $(foreach block,$(PARTITIONS),$(BLOCKS_FROM)/$(block)/6_final.gds)
CELL_GDS := $(foreach vt,$(LAYOUT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

include tools/tools.mk
-include mk/*.mk

# Main targets
.PHONY: all synth floorplan place abstract prove ci-flow clean FORCE
all: place
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
abstract: $(addprefix abstract-,$(PARTITIONS))
prove: $(addprefix prove-,$(PARTITIONS))
ci-flow: place-fru_bank prove-fru_bank
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Record the content of a stage's inputs
# The file is rewritten only when the digest changes, so a stage reruns only
# when what it reads has changed, not when an input was merely remade.
define digest
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Layout stage: level, stage, script, input, output
define layout_stage
$(BUILD)/$(1)/$(2).digest: $(4) flow/$(3).tcl flow/load.tcl $(wildcard flow/$(1)/*.tcl flow/$(1)/*.txt) \
  $(call sdc_flow,$(1)) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(if $(filter 4_% 5_% 6_%,$(2)),$(LATE_STAGE_FILES) $(FAST_BLOCK_LIBS_$(1))) FORCE
	$$(call digest,$(LAYOUT_VERSION) $(LAYOUT_THREADS) $$(CELL_LIBS) $$(SDC_FILES) $(PNR_DONT_USE))
$(BUILD)/$(1)/$(5): $(BUILD)/$(1)/$(2).digest
	@echo "$(1): $(3)"
	$$(call layout,$(1),$(3),$(2))
$(BUILD)/$(1)/$(5): private export STAGE_INPUT = $(4)
endef

# Levels whose scan chains are stitched again by clock leaf behind the tree
SCAN_REORDER_LEVELS := hvar_fru fru_bank fru_context

# Levels whose registers that face a partition get a clock ECO on the routed
# layout, from the partitions' tables of port register arrivals
FACING_CLOCK_LEVELS := hvar_fru
PORT_CLOCKS_hvar_fru := $(foreach block,$(PARTITIONS),$(foreach corner,slow fast,$(BLOCKS_FROM)/$(block)/$(block)_port_clocks_$(corner).txt))

# Levels whose routed layout gets a repair after extraction, and its script
ECO_LEVELS := hvar_fru fru_bank
ECO_SCRIPT_hvar_fru := eco_setup
ECO_SCRIPT_fru_bank := eco_setup

# Levels whose routed repair ends with a threshold voltage swap of the
# cells on late paths and of the drivers over the slew limit
SWAP_LEVELS := hvar_fru

# Stages from the clock tree on time both corners, and behind the tree the
# constraints count port budgets from the mean clock arrival
LATE_STAGE_FILES := flow/load_corners.tcl flow/summary.tcl flow/clock_report.tcl flow/partition_clock.tcl flow/route_repair.tcl
late_stages = 4_1_clock_tree.odb 4_1_scan_reorder.odb 4_2_repair.odb 5_1_global_route.odb 5_2_detail_route.odb 5_3_fill.odb 5_3_facing.odb 5_4_eco.odb 5_5_swap.odb reports/6_summary.txt
built_tree_stages = $(filter-out 4_1_clock_tree.odb,$(late_stages))

# Rules of one level
define level_rules
$(BUILD)/$(1)/%: export LEVEL = $(1)
$(BUILD)/$(1)/%: export BUILD_DIR = $(BUILD)/$(1)
$(BUILD)/$(1)/%: export SDC_FILES = $(call sdc_flow,$(1))
$(BUILD)/$(1)/%: export BLOCK_LEFS = $(BLOCK_LEFS_$(1))
$(BUILD)/$(1)/%: export BLOCK_LIBS = $(BLOCK_LIBS_$(1))
$(BUILD)/$(1)/%: export FAST_BLOCK_LIBS = $(FAST_BLOCK_LIBS_$(1))

# Synthesis
$(BUILD)/$(1)/1_synth.digest: $(RTL_$(1)) $(call sdc_flow,$(1)) tools/synth.tcl FORCE
	$$(call digest,$(SYNTH_VERSION) $(SYNTH_THREADS) $(SYNTH_CELL_LIBS) $(SYNTH_DONT_USE) $(BLACKBOXES_$(1)))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.digest
	@echo "$(1): synthesis"
	rm -rf $(BUILD)/$(1)/stages
	$$(call synthesize,$(1))
	@grep -E '^(cells|registers|area|worst slack) ' $(BUILD)/$(1)/reports/synth_results.txt
$(BUILD)/$(1)/1_synth.v: private export DESIGN = $(1)
$(BUILD)/$(1)/1_synth.v: private export RTL_FILES = $(RTL_$(1))
$(BUILD)/$(1)/1_synth.v: private export BLACKBOXES = $(BLACKBOXES_$(1))
$(BUILD)/$(1)/1_synth.v: private export CELL_LIBS = $(SYNTH_CELL_LIBS)
$(BUILD)/$(1)/1_synth.v: private export CELL_LEFS = $(foreach vt,$(SYNTH_VTS),$(call cell_lef,$(vt)))

# Stage settings are private, so that a stage that make builds on the way to
# a later one does not inherit the later stage's settings.
$(addprefix $(BUILD)/$(1)/,$(late_stages)): private export FAST_CELL_LIBS = $(FAST_CELL_LIBS)
$(addprefix $(BUILD)/$(1)/,$(built_tree_stages)): private export CLOCK_TREE_BUILT = 1

# Floorplan, power grid and scan flops
$(call layout_stage,$(1),2_1_floorplan,floorplan,$(BUILD)/$(1)/1_synth.v,2_1_floorplan.odb)
$(call layout_stage,$(1),2_2_power_grid,power_grid,$(BUILD)/$(1)/2_1_floorplan.odb,2_2_power_grid.odb)
$(call layout_stage,$(1),2_3_scan_swap,scan_swap,$(BUILD)/$(1)/2_2_power_grid.odb,2_3_scan_swap.odb)

# Placement
$(call layout_stage,$(1),3_1_global_place,global_place,$(BUILD)/$(1)/2_3_scan_swap.odb,3_1_global_place.odb)
$(call layout_stage,$(1),3_2_scan_stitch,scan_stitch,$(BUILD)/$(1)/3_1_global_place.odb,3_2_scan_stitch.odb)
$(call layout_stage,$(1),3_3_detail_place,detail_place,$(BUILD)/$(1)/3_2_scan_stitch.odb,3_3_detail_place.odb)
$(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/3_place.v: $(BUILD)/$(1)/3_3_detail_place.odb
$(call layout_stage,$(1),3_4_report,timing_report,$(BUILD)/$(1)/3_3_detail_place.odb,reports/3_summary.txt)

# Clock tree and its repair
$(call layout_stage,$(1),4_1_clock_tree,clock_tree,$(BUILD)/$(1)/3_3_detail_place.odb,4_1_clock_tree.odb)
$(call layout_stage,$(1),4_1_scan_reorder,scan_reorder,$(BUILD)/$(1)/4_1_clock_tree.odb,4_1_scan_reorder.odb)
$(call layout_stage,$(1),4_2_repair,tree_repair,$(BUILD)/$(1)/$(if $(filter $(1),$(SCAN_REORDER_LEVELS)),4_1_scan_reorder.odb,4_1_clock_tree.odb),4_2_repair.odb)

# Routing and fill
$(call layout_stage,$(1),5_1_global_route,global_route,$(BUILD)/$(1)/4_2_repair.odb,5_1_global_route.odb)
$(call layout_stage,$(1),5_2_detail_route,detail_route,$(BUILD)/$(1)/5_1_global_route.odb,5_2_detail_route.odb)
$(call layout_stage,$(1),5_3_fill,fill,$(BUILD)/$(1)/5_2_detail_route.odb,5_3_fill.odb)

# Clock ECO of the facing registers, where a level asks for it
$(if $(filter $(1),$(FACING_CLOCK_LEVELS)),$(call layout_stage,$(1),5_3_facing,facing_clock,$(BUILD)/$(1)/5_3_fill.odb,5_3_facing.odb))
$(BUILD)/$(1)/4_1_clock_tree.digest: $(PORT_CLOCKS_$(1))
$(BUILD)/$(1)/5_3_facing.digest $(BUILD)/$(1)/5_4_eco.digest $(BUILD)/$(1)/6_1_final.digest: flow/routed_rc.tcl flow/routed_spef.tcl
$(BUILD)/$(1)/5_3_facing.digest: $(PORT_CLOCKS_$(1))

# Repair on the routed layout, where a level asks for it
$(call layout_stage,$(1),5_4_eco,$(or $(ECO_SCRIPT_$(1)),eco_hold),$(BUILD)/$(1)/$(if $(filter $(1),$(FACING_CLOCK_LEVELS)),5_3_facing.odb,5_3_fill.odb),5_4_eco.odb)

# Final database, checks and GDS
$(if $(filter $(1),$(SWAP_LEVELS)),$(call layout_stage,$(1),5_5_swap,eco_swap,$(BUILD)/$(1)/5_4_eco.odb,5_5_swap.odb))
$(BUILD)/$(1)/5_5_swap.digest: flow/routed_rc.tcl flow/routed_spef.tcl
$(call layout_stage,$(1),6_1_final,final,$(BUILD)/$(1)/$(if $(filter $(1),$(SWAP_LEVELS)),5_5_swap.odb,$(if $(filter $(1),$(ECO_LEVELS)),5_4_eco.odb,5_3_fill.odb)),reports/6_summary.txt)
# The final stage writes these beside its report; the recipe makes make read
# their new dates before it judges the GDS.
$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v: $(BUILD)/$(1)/reports/6_summary.txt
	@test -f $$@
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def flow/gds.py $(BLOCK_GDS_$(1)) $(BLOCK_LEFS_$(1))
	@echo "$(1): GDS"
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_GDS="$(BLOCK_GDS_$(1))" CELL_GDS="$(CELL_GDS)" \
	  timeout 1800 python3 flow/gds.py > $(BUILD)/$(1)/logs/6_2_gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/6_2_gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/6_2_gds.log

.PHONY: synth-$(1) floorplan-$(1) place-$(1) route-$(1) gds-$(1) picture-$(1) picture-routed-$(1)
route-$(1): $(BUILD)/$(1)/reports/6_summary.txt
	@cat $(BUILD)/$(1)/reports/6_summary.txt
gds-$(1): $(BUILD)/$(1)/6_final.gds
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_3_scan_swap.odb
place-$(1): $(BUILD)/$(1)/reports/3_summary.txt
	@if grep -E 'STA-[0-9]+\] .*(not found|does nothing|keeps nothing)' $(BUILD)/$(1)/logs/3_4_report.log; then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
	@cat $(BUILD)/$(1)/reports/3_summary.txt
	@grep -E '^Total |GRT-9011|^Design area' $(BUILD)/$(1)/logs/3_4_report.log

# Pictures of the placement and of the routed level
picture-$(1): $(BUILD)/$(1)/3_place.def
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/$(1) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" PICTURE_STAGE=placement timeout 600 \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1
	@echo "$(BUILD)/$(1)/reports/placement.png"
picture-routed-$(1): $(BUILD)/$(1)/6_final.def
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/$(1) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" PICTURE_STAGE=routed timeout 600 \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture_routed.log 2>&1
	@echo "$(BUILD)/$(1)/reports/routed.png"
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition abstracts and equivalence
# The abstracts come from the routed database. Each timing view is written
# in a session of its own, with one corner loaded, on the routed wires as
# sign-off extracts them.
define partition_rules
$(call layout_stage,$(1),7_1_abstract,abstract,$(BUILD)/$(1)/6_final.odb,$(1).lef)
$(call layout_stage,$(1),7_2_view_slow,timing_view,$(BUILD)/$(1)/6_final.odb,$(1)_slow.lib)
$(call layout_stage,$(1),7_3_view_typical,timing_view,$(BUILD)/$(1)/6_final.odb,$(1)_typical.lib)
$(call layout_stage,$(1),7_4_view_fast,timing_view,$(BUILD)/$(1)/6_final.odb,$(1)_fast.lib)
$(BUILD)/$(1)/7_2_view_slow.digest $(BUILD)/$(1)/7_3_view_typical.digest $(BUILD)/$(1)/7_4_view_fast.digest: flow/routed_rc.tcl flow/routed_spef.tcl
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_typical.lib $(BUILD)/$(1)/$(1)_fast.lib: private export CLOCK_TREE_BUILT = 1
$(BUILD)/$(1)/$(1)_slow.lib: private export CORNER = slow
$(BUILD)/$(1)/$(1)_slow.lib: private export SDC_FILES = $(call sdc_func,$(1))
$(BUILD)/$(1)/$(1)_typical.lib: private export CORNER = typical
$(BUILD)/$(1)/$(1)_typical.lib: private export SDC_FILES = $(call sdc_func,$(1))
$(BUILD)/$(1)/$(1)_typical.lib: private export CELL_LIBS = $(TYPICAL_CELL_LIBS)
$(BUILD)/$(1)/$(1)_fast.lib: private export CORNER = fast
$(BUILD)/$(1)/$(1)_fast.lib: private export SDC_FILES = $(call sdc_func,$(1))
$(BUILD)/$(1)/$(1)_fast.lib: private export CELL_LIBS = $(FAST_CELL_LIBS)
# The view stage writes the table of its port registers' clock arrivals
# beside each view
$(BUILD)/$(1)/$(1)_port_clocks_%.txt: $(BUILD)/$(1)/$(1)_%.lib
	@test -f $$@

.PHONY: abstract-$(1) prove-$(1)
abstract-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_typical.lib $(BUILD)/$(1)/$(1)_fast.lib
prove-$(1): $(BUILD)/$(1)/3_place.v $(BUILD)/$(1)/1_synth.v
	@echo "$(1): equivalence of the placed netlist"
	$$(call prove,$(1),$(BUILD)/$(1)/3_place.v)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

FORCE:
