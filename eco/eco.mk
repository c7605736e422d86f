# Release 1.1: ring frame change as an ECO on the routed top of release 1.0

# Folders
# The ECO's folder holds the patched sources, the top's ECO stages and
# links to the partitions of this build, so that the checks and the hand-off
# read it as a build folder of its own.
ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_TOP := $(ECO_BUILD)/hvar_fru
ECO_PATCHES := eco/ring_frame.patch eco/bench.patch

# Patched copy of the sources
# Only the patched files differ from the frozen sources.
ECO_COPIED := $(RTL_hvar_fru) $(BENCH_MODELS) model/fru_ref_model.sv tb/fru_tb_pkg.sv tb/hvar_fru_tb.sv $(BENCH_DATA)
RTL_hvar_fru_eco := $(addprefix $(ECO_SOURCE)/,$(RTL_hvar_fru))
$(ECO_BUILD)/source.digest: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	$(call digest,)
$(ECO_SOURCE)/.patched: $(ECO_BUILD)/source.digest
	@echo "eco: patching a copy of the sources"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	@touch $@
$(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)): $(ECO_SOURCE)/.patched
	@test -f $@

# Resynthesis of the patched RTL
# It serves as the equivalence reference of the ECO netlist alone.
$(ECO_TOP)/1_synth.digest: $(RTL_hvar_fru_eco) $(call sdc_flow,hvar_fru) tools/synth.tcl FORCE
	$(call digest,$(SYNTH_VERSION) $(SYNTH_THREADS) $(SYNTH_CELL_LIBS) $(SYNTH_DONT_USE) $(BLACKBOXES_hvar_fru))
$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.digest
	@echo "eco: synthesis of the patched RTL"
	$(call synthesize,eco/hvar_fru)
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO_TOP)/reports/synth_results.txt
$(ECO_TOP)/1_synth.v: private export DESIGN = hvar_fru
$(ECO_TOP)/1_synth.v: private export BUILD_DIR = $(ECO_TOP)
$(ECO_TOP)/1_synth.v: private export RTL_FILES = $(RTL_hvar_fru_eco)
$(ECO_TOP)/1_synth.v: private export BLACKBOXES = $(BLACKBOXES_hvar_fru)
$(ECO_TOP)/1_synth.v: private export SDC_FILES = $(call sdc_flow,hvar_fru)
$(ECO_TOP)/1_synth.v: private export CELL_LIBS = $(SYNTH_CELL_LIBS)
$(ECO_TOP)/1_synth.v: private export CELL_LEFS = $(foreach vt,$(SYNTH_VTS),$(call cell_lef,$(vt)))

# Layout stages of the ECO
# Each starts from the last one's database and runs in the top's setting,
# on the partitions' views of this build.
ECO_STAGE_FILES := flow/load_corners.tcl flow/summary.tcl flow/hvar_fru/settings.tcl $(call sdc_flow,hvar_fru) \
  $(BLOCK_LEFS_hvar_fru) $(BLOCK_LIBS_hvar_fru) $(FAST_BLOCK_LIBS_hvar_fru)
# ECO stage: stage, script, input, output
define eco_stage
$(ECO_TOP)/$(1).digest: $(3) $(2) $(ECO_STAGE_FILES) FORCE
	$$(call digest,$(LAYOUT_VERSION) $(LAYOUT_THREADS) $$(CELL_LIBS) $(PNR_DONT_USE))
$(ECO_TOP)/$(4): $(ECO_TOP)/$(1).digest
	@echo "eco: $(1)"
	$$(call layout,eco/hvar_fru,../$(basename $(2)),$(1))
$(ECO_TOP)/$(4): private export STAGE_INPUT = $(3)
$(ECO_TOP)/$(4): private export LEVEL = hvar_fru
$(ECO_TOP)/$(4): private export BUILD_DIR = $(ECO_TOP)
$(ECO_TOP)/$(4): private export SDC_FILES = $(call sdc_flow,hvar_fru)
$(ECO_TOP)/$(4): private export BLOCK_LEFS = $(BLOCK_LEFS_hvar_fru)
$(ECO_TOP)/$(4): private export BLOCK_LIBS = $(BLOCK_LIBS_hvar_fru)
$(ECO_TOP)/$(4): private export FAST_BLOCK_LIBS = $(FAST_BLOCK_LIBS_hvar_fru)
$(ECO_TOP)/$(4): private export FAST_CELL_LIBS = $(FAST_CELL_LIBS)
$(ECO_TOP)/$(4): private export CLOCK_TREE_BUILT = 1
endef
$(eval $(call eco_stage,8_1_edit,eco/edit.tcl,$(BUILD)/hvar_fru/6_final.odb,8_1_edit.odb))
$(eval $(call eco_stage,8_2_place,eco/place.tcl,$(ECO_TOP)/8_1_edit.odb,8_2_place.odb))
$(eval $(call eco_stage,8_3_route,eco/route.tcl,$(ECO_TOP)/8_2_place.odb,8_3_route.odb))
$(eval $(call eco_stage,8_4_repair,eco/repair.tcl,$(ECO_TOP)/8_3_route.odb,8_4_repair.odb))
$(eval $(call eco_stage,6_1_final,flow/final.tcl,$(ECO_TOP)/8_4_repair.odb,reports/6_summary.txt))
$(ECO_TOP)/8_1_edit.digest: eco/eco.tcl
$(ECO_TOP)/8_2_place.digest: eco/eco.tcl
$(ECO_TOP)/8_3_route.digest: eco/eco.tcl flow/fill.tcl
$(ECO_TOP)/8_4_repair.digest: eco/eco.tcl
$(ECO_TOP)/6_1_final.digest: flow/clock_report.tcl

# Final database, GDS and the partitions beside it
$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v: $(ECO_TOP)/reports/6_summary.txt
	@test -f $@
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def flow/gds.py $(BLOCK_GDS_hvar_fru) $(BLOCK_LEFS_hvar_fru)
	@echo "eco: GDS of hvar_fru with its partitions"
	LEVEL=hvar_fru BUILD_DIR=$(ECO_TOP) BLOCK_LEFS="$(BLOCK_LEFS_hvar_fru)" BLOCK_GDS="$(BLOCK_GDS_hvar_fru)" CELL_GDS="$(CELL_GDS)" \
	  timeout 1800 python3 flow/gds.py > $(ECO_TOP)/logs/6_2_gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/6_2_gds.log; exit 1; }
	@tail -1 $(ECO_TOP)/logs/6_2_gds.log

.PHONY: eco eco-source
eco-source: $(ECO_SOURCE)/.patched
eco: $(ECO_TOP)/6_final.gds $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/6_final.gds)
	@for block in $(PARTITIONS); do ln -sfn ../$$block $(ECO_BUILD)/$$block; done
	@cat $(ECO_TOP)/reports/6_summary.txt

# Testbench runs of release 1.1
.PHONY: bench-eco xcheck-eco
bench-eco xcheck-eco: %-eco: $(ECO_SOURCE)/.patched
	@$(MAKE) --no-print-directory $* BENCH_SOURCE=$(ECO_SOURCE)/ BENCH_BUILD=$(BUILD)/tb-eco

# The project's own checks on the ECO layout
# They read the ECO's folder as a build folder: the top from the ECO, the
# partitions from this build.
ECO_CHECK_OUT := $(BUILD)/checks-eco
ECO_CHECKS := checks-scan-hvar_fru checks-clocks-hvar_fru checks-timing checks-area-hvar_fru xcheck-eco
.PHONY: eco-checks eco-checks-run
eco-checks: eco
	@$(MAKE) --no-print-directory eco-checks-run CHECK_INPUT=$(ECO_BUILD) CHECK_OUT=$(ECO_CHECK_OUT)
eco-checks-run:
	$(call run_all,$(ECO_CHECKS))

# Pictures of the changed region
.PHONY: eco-picture
eco-picture: $(ECO_TOP)/6_final.def
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO_TOP) BLOCK_LEFS="$(BLOCK_LEFS_hvar_fru)" timeout 600 \
	  openroad -no_splash -exit eco/picture.tcl > $(ECO_TOP)/logs/picture.log 2>&1
	@ls $(ECO_TOP)/reports/eco_*.png

# Checks of release 1.1 in CI, on the patched RTL and bench
.PHONY: ci-checks-hvar_fru_eco
ci-checks-hvar_fru_eco: $(ECO_SOURCE)/.patched
	@echo "ci: hvar_fru_eco $(CI_CHECKS) on $(CI_JOBS) cores, from $$(date -u +%H:%M:%S)"
	@$(call ci_timed,hvar_fru_eco checks,timeout $(CI_TIMEOUT) signoff run signoff/hvar_fru_eco.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff-hvar_fru_eco-ci)
