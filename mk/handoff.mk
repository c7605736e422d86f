# Hand-off of every level to chip integration

# Inputs
# make handoff writes every view from the final databases of this build
# into build/handoff and never rebuilds a layout: a digest of the final
# files stands in for them, so that a view is written again only when its
# level's layout, its constraints or its script changes. Every view and
# resolved constraint file is timed on the final layout's parasitics as
# sign-off extracts them (LEVEL/6_final.spef, made as for the checks).
HANDOFF := $(BUILD)/handoff
HANDOFF_INPUT := $(BUILD)
HANDOFF_SRAMS := 28
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDC_CORNERS := slow fast

handoff_final = $(HANDOFF_INPUT)/$(1)/6_final.$(2)
handoff_rc = $(HANDOFF_INPUT)/$(1)/6_final.spef flow/routed_rc.tcl
handoff_libs_slow = $(CELL_LIBS)
handoff_libs_typical = $(TYPICAL_CELL_LIBS)
handoff_libs_fast = $(FAST_CELL_LIBS)
handoff_block_lefs = $(if $(filter hvar_fru,$(1)),$(foreach block,$(PARTITIONS),$(HANDOFF)/lef/$(block).lef))
handoff_block_libs = $(if $(filter hvar_fru,$(1)),$(foreach block,$(PARTITIONS),$(HANDOFF)/lib/$(block)_$(2).lib))

$(HANDOFF)/%.digest: FORCE
	@mkdir -p $(@D)/logs
	@for file in $(handoff_files_$*); do test -s $$file || { echo "handoff: missing $$file"; exit 1; }; done
	@sha256sum $(handoff_files_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(foreach level,$(LEVELS),$(eval handoff_files_$(level) := $(call handoff_final,$(level),odb)))
handoff_files_gds := $(call handoff_final,hvar_fru,def) $(foreach block,$(PARTITIONS),$(call handoff_final,$(block),gds))

# Environment of a session on level $(1) at corner $(2)
handoff_env = LEVEL=$(1) CORNER=$(2) HANDOFF=$(HANDOFF) BUILD_DIR=$(HANDOFF_INPUT)/$(1) STAGE_INPUT=$(call handoff_final,$(1),odb) \
  ROUTED_SPEF=$(call handoff_final,$(1),spef) THREADS=$(CHECK_THREADS) CLOCK_TREE_BUILT=1 CELL_LIBS="$(handoff_libs_$(2))" \
  BLOCK_LEFS="$(call handoff_block_lefs,$(1))" BLOCK_LIBS="$(call handoff_block_libs,$(1),$(2))"

# Run script $(3) on level $(1) at corner $(2), logging to $(4)
define handoff_session
	@echo "handoff: $(notdir $(3)) $(1) $(2)"
	@$(call handoff_env,$(1),$(2)) $(5) timeout $(CHECK_TIMEOUT) $(CHECK_TIMER) $(3) > $(HANDOFF)/logs/$(4).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(4).log | cut -c1-400; exit 1; }
	@grep '^handoff: wrote' $(HANDOFF)/logs/$(4).log
endef

# Timing views, abstracts and netlists
# Each corner is written in a session of its own, from the functional
# constraints without input drivers. The top is timed on the partitions'
# views of the same corner.
define handoff_views
$(HANDOFF)/lib/$(1)_$(2).lib $(if $(filter typical,$(2)),$(HANDOFF)/lef/$(1).lef $(HANDOFF)/verilog/$(1).v) &: \
  $(HANDOFF)/$(1).digest scripts/handoff_views.tcl flow/load.tcl $(wildcard flow/$(1)/*.tcl) $(call sdc_func,$(1)) \
  $(call handoff_rc,$(1)) $(call handoff_block_lefs,$(1)) $(call handoff_block_libs,$(1),$(2))
	$$(call handoff_session,$(1),$(2),scripts/handoff_views.tcl,views_$(1)_$(2),SDC_FILES="$(call sdc_func,$(1))")
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views,$(level),$(corner)))))

# Parasitics
# The kit has one set of extraction rules, so the slow and the fast SPEF of
# a level are the same extraction.
define handoff_spef
$(HANDOFF)/spef/$(1)_$(2).spef: $(call handoff_final,$(1),spef)
	@mkdir -p $$(@D)
	@cp $$< $$@
	@echo "handoff: wrote $$@"
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# Constraints with the clock reference resolved, and their check
# Each level, mode and sign-off corner is resolved in a session with the
# drivers and the mode file, as sign-off reads them, and then timed again
# from the resolved file alone; the port slacks must agree.
define handoff_sdc
$(HANDOFF)/sdc/$(1).$(2).$(3).sdc $(HANDOFF)/sdc/$(1).$(2).$(3).slacks $(HANDOFF)/sdc/$(1).$(2).$(3).references $(if $(filter func,$(2)),$(if $(filter-out hvar_fru,$(1)),$(HANDOFF)/sdc/$(1).budget.$(3).sdc)) &: \
  $(HANDOFF)/$(1).digest scripts/resolve_sdc.tcl scripts/port_slacks.tcl flow/load.tcl $(wildcard flow/$(1)/*.tcl) $(call handoff_rc,$(1)) \
  constraints/$(1).drivers.sdc constraints/$(1).$(2).sdc $(call handoff_block_lefs,$(1)) $(call handoff_block_libs,$(1),$(3))
	@mkdir -p $(HANDOFF)/sdc
	$$(call handoff_session,$(1),$(3),scripts/resolve_sdc.tcl,sdc_$(1)_$(2)_$(3),MODE=$(2) SDC_FILES="constraints/$(1).drivers.sdc constraints/$(1).$(2).sdc")
$(HANDOFF)/sdc/$(1).$(2).$(3).check: $(HANDOFF)/sdc/$(1).$(2).$(3).sdc scripts/check_sdc.tcl $(call handoff_rc,$(1))
	@echo "handoff: check of $(1).$(2).$(3).sdc"
	@$(call handoff_env,$(1),$(3)) RESOLVED_SDC=$$< PORT_SLACKS=$(HANDOFF)/sdc/$(1).$(2).$(3).slacks \
	  timeout $(CHECK_TIMEOUT) $(CHECK_TIMER) scripts/check_sdc.tcl > $(HANDOFF)/logs/check_sdc_$(1)_$(2)_$(3).log 2>&1; status=$$$$?; \
	grep -E '^(FAIL|ok|SDC) ' $(HANDOFF)/logs/check_sdc_$(1)_$(2)_$(3).log > $$@.out; tail -4 $$@.out; \
	if [ $$$$status -ne 0 ] || ! tail -1 $$@.out | grep -q '^SDC PASS: '; then echo "handoff: $(1).$(2).$(3).sdc failed its check"; exit 1; fi; \
	mv $$@.out $$@
endef
# A level has the modes of the checks whose constraints it has: the tester's
# view of shift mode is the top's alone.
handoff_modes = $(foreach mode,$(CHECK_MODES),$(if $(wildcard constraints/$(1).$(mode).sdc),$(mode)))
$(foreach level,$(LEVELS),$(foreach mode,$(call handoff_modes,$(level)),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))
handoff_sdc_checks := $(foreach level,$(LEVELS),$(foreach mode,$(call handoff_modes,$(level)),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF)/sdc/$(level).$(mode).$(corner).check)))

# Assembled GDS and its check
# flow/gds.py writes its GDS beside the DEF that it reads, so it runs in a
# folder of its own with a link to the top's DEF. It gets every path whole,
# because the reader finds a relative LEF path from the DEF's folder and
# puts an empty cell, with only a warning, in place of a block it can't find.
PYTHON_EXE ?= python3
$(HANDOFF)/hvar_fru.gds: $(HANDOFF)/gds.digest flow/gds.py $(call handoff_block_lefs,hvar_fru)
	@echo "handoff: GDS of hvar_fru with its partitions"
	@rm -rf $(HANDOFF)/merge && mkdir -p $(HANDOFF)/merge
	@ln -s $(abspath $(call handoff_final,hvar_fru,def)) $(HANDOFF)/merge/6_final.def
	@LEVEL=hvar_fru BUILD_DIR=$(HANDOFF)/merge BLOCK_LEFS="$(abspath $(call handoff_block_lefs,hvar_fru))" CELL_GDS="$(CELL_GDS)" \
	  BLOCK_GDS="$(abspath $(foreach block,$(PARTITIONS),$(call handoff_final,$(block),gds)))" \
	  timeout 1800 python3 flow/gds.py > $(HANDOFF)/logs/gds.log 2>&1 || { tail -20 $(HANDOFF)/logs/gds.log; exit 1; }
	@if grep -q 'Macro not found' $(HANDOFF)/logs/gds.log; then grep 'Macro not found' $(HANDOFF)/logs/gds.log; exit 1; fi
	@mv $(HANDOFF)/merge/6_final.gds $@
	@rm -rf $(HANDOFF)/merge
	@tail -1 $(HANDOFF)/logs/gds.log
$(HANDOFF)/hvar_fru.gds.check: $(HANDOFF)/hvar_fru.gds scripts/check_gds.py
	@echo "handoff: partitions and SRAMs in $<"
	@set -o pipefail; timeout $(CHECK_TIMEOUT) $(PYTHON_EXE) scripts/check_gds.py $< --top hvar_fru --top-def $(call handoff_final,hvar_fru,def) \
	  $(foreach block,$(PARTITIONS),--block-def $(block)=$(call handoff_final,$(block),def)) --srams $(HANDOFF_SRAMS) | tee $@.out
	@tail -1 $@.out | grep -q '^GDS PASS: ' && mv $@.out $@

# Netlist of the top with its partitions, and the input drivers
$(HANDOFF)/verilog/hvar_fru_with_partitions.v: $(foreach level,$(LEVELS),$(HANDOFF)/verilog/$(level).v)
	@echo "handoff: $@"
	@cat $^ > $@
$(HANDOFF)/sdc/%.drivers.sdc: constraints/%.drivers.sdc
	@mkdir -p $(@D)
	@cp $< $@

# Worst paths across the partition boundaries
# The top is timed once on the partitions' views and once flat with every
# level's netlist and parasitics, both from the hand-off files.
handoff_boundary_env = CHECK_INPUT=$(HANDOFF_INPUT) CHECK_OUT=$(HANDOFF)/reports CORNER=$(2) CORNER_LIBS="$(corner_libs_$(2))" \
  $(foreach level,$(LEVELS),NETLIST_$(level)=$(HANDOFF)/verilog/$(level).v SPEF_$(level)=$(HANDOFF)/spef/$(level)_$(2).spef) \
  LEVEL=hvar_fru VIEW=$(1) BLOCK_LIBS="$(call handoff_block_libs,hvar_fru,$(2))"
define handoff_boundary
$(HANDOFF)/reports/boundary_$(1)_$(2).txt: scripts/boundary_timing.tcl scripts/timing_load.tcl constraints/hvar_fru.drivers.sdc constraints/hvar_fru.func.sdc \
  $(foreach level,$(LEVELS),$(HANDOFF)/verilog/$(level).v $(HANDOFF)/spef/$(level)_$(2).spef) $(call handoff_block_libs,hvar_fru,$(2))
	@echo "handoff: boundary paths, $(1), $(2) corner"
	@mkdir -p $(HANDOFF)/reports
	@$(call handoff_boundary_env,$(1),$(2)) timeout $(CHECK_TIMEOUT) $(CHECK_TIMER) scripts/boundary_timing.tcl > $(HANDOFF)/logs/boundary_$(1)_$(2).log 2>&1; \
	  status=$$$$?; tail -1 $(HANDOFF)/logs/boundary_$(1)_$(2).log; \
	  if [ $$$$status -ne 0 ] || ! tail -1 $(HANDOFF)/logs/boundary_$(1)_$(2).log | grep -q '^BOUNDARY PASS: '; then rm -f $$@; exit 1; fi
endef
$(foreach view,flat abstract,$(foreach corner,$(CHECK_CORNERS),$(eval $(call handoff_boundary,$(view),$(corner)))))

# Tables of the port budgets and of the views against flat timing
$(HANDOFF)/reports/budgets.txt $(HANDOFF)/reports/abstract_vs_flat.txt &: scripts/boundary_tables.py \
  $(foreach view,flat abstract,$(foreach corner,$(CHECK_CORNERS),$(HANDOFF)/reports/boundary_$(view)_$(corner).txt)) \
  $(call sdc_func,fru_bank) $(call sdc_func,fru_context)
	@echo "handoff: tables of the port budgets and of the views against flat timing"
	@python3 scripts/boundary_tables.py $(HANDOFF)/reports

# Flat timing and clock reports
# The project's own checks run on this build's final layouts and write their
# reports into build/handoff/checks. Each one runs even when another fails;
# the verdicts are read at the end.
HANDOFF_CHECK_OUT := $(HANDOFF)/checks
HANDOFF_REPORTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),hvar_fru/timing_$(mode)_$(corner))) \
  $(foreach level,$(LEVELS),$(foreach corner,$(CHECK_CORNERS),$(level)/clocks_$(corner)))
.PHONY: handoff-checks
handoff-checks:
	-@$(MAKE) --no-print-directory checks-timing CHECK_INPUT=$(HANDOFF_INPUT) CHECK_OUT=$(HANDOFF_CHECK_OUT)
	-@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory checks-clocks-$$level CHECK_INPUT=$(HANDOFF_INPUT) CHECK_OUT=$(HANDOFF_CHECK_OUT); done

# Everything handed over
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(HANDOFF)/lef/$(level).lef $(HANDOFF)/verilog/$(level).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF)/spef/$(level)_$(corner).spef) $(HANDOFF)/sdc/$(level).drivers.sdc) \
  $(HANDOFF)/verilog/hvar_fru_with_partitions.v $(HANDOFF)/hvar_fru.gds.check $(handoff_sdc_checks) \
  $(HANDOFF)/reports/budgets.txt $(HANDOFF)/reports/abstract_vs_flat.txt

# The target fails when a view is missing or a check failed or gave no
# verdict, after every view and report has been written.
.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory handoff-checks
	@failed=0; for report in $(HANDOFF_REPORTS); do \
	  verdict=$$(grep -E '^[A-Z]+ (PASS|FAIL): ' $(HANDOFF_CHECK_OUT)/$$report.out 2>/dev/null | tail -1); \
	  echo "handoff: $$report: $${verdict:-no verdict}"; \
	  case "$$verdict" in *" PASS: "*) ;; *) failed=1 ;; esac; done; \
	for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "handoff: missing $$view"; failed=1; }; done; \
	if [ $$failed -ne 0 ]; then echo "handoff: views written to $(HANDOFF), with failing checks"; exit 1; fi; \
	echo "handoff: views and reports written to $(HANDOFF)"
