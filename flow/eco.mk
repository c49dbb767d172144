# Kit update ECO on both routed levels

# Uses the partition, slice and kit update includes, so it comes after them

ECO_BUILD := $(abspath $(BUILD))/eco
ECO_FLOW := flow/eco
ECO_SCRIPTS := $(ECO_FLOW)/settings.tcl
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Frozen routed databases. They are read, and are not prerequisites, so that
# an ECO target never rebuilds a frozen level: make partition and slice first.
ECO_PARTITION_START ?= $(PARTITION_BUILD)/6_3_fill.odb
ECO_PARTITION_FROZEN_DEF ?= $(PARTITION_FINAL)/$(PARTITION).def
ECO_SLICE_START ?= $(SLICE_RESULTS)/12_final.odb
ECO_SLICE_FROZEN_DEF ?= $(SLICE_FINAL)/hll_slice.def

# Derived kit views: Liberty by corner without the empty SLVT sequential
# files, LEF, layer values and extraction rules
eco_liberty = $(filter-out %_SEQ_SLVT_$(1)_nldm_220123.lib, \
	$(addprefix $(KIT_UPDATE_VIEWS)/lib/,$(notdir $(call kit_liberty,$(1),LVT RVT SLVT))))
ECO_TECH_LEF := $(KIT_UPDATE_VIEWS)/lef/$(notdir $(SLICE_TECH_LEF))
ECO_CELL_LEFS := $(addprefix $(KIT_UPDATE_VIEWS)/lef/,$(notdir $(SLICE_CELL_LEFS)))
ECO_MACRO_LEF := $(KIT_LEF)/fakeregfile_128x64.lef
ECO_MACRO_LIB := $(KIT_LIB)/fakeregfile_128x64.lib
ECO_LAYER_RC := $(KIT_UPDATE_VIEWS)/setRC.tcl
ECO_RULES := $(KIT_UPDATE_VIEWS)/rcx_patterns.rules
ECO_KIT_GDS := $(foreach vt,L R SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A stage runs again when the content of its inputs changes: its hash file is
# rewritten only then, and its output depends on that file alone. Files that
# are only read, such as a frozen database, are hashed but not made.
#   $(call eco_hash,HASH_FILE,FILES,READ_FILES)
define eco_hash
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@for file in $(3); do test -f $$$$file || { echo "FAIL: $$$$file is missing, build it first"; exit 1; }; done
	@{ sha256sum $(2) $(3); echo '$(TOOL_VERSIONS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $$(notdir $$@): inputs changed"; fi
endef

# One layout session of a level
#   $(call eco_session,LEVEL,SCRIPT,LOG)
eco_session = $(eco_env_$(1)) $(call layout,$(ECO_FLOW)/$(2),$(3))

# Partition
ECO_PARTITION := $(ECO_BUILD)/hll_partition
ECO_PARTITION_FINAL := $(ECO_PARTITION)/final
ECO_PARTITION_VIEWS := $(ECO_PARTITION)/views
ECO_PARTITION_LOGS := $(ECO_PARTITION)/logs
ECO_PARTITION_SDC := $(abspath $(PARTITION_SDC))
ECO_PARTITION_INPUTS := $(ECO_SCRIPTS) $(PARTITION_FLOW)/settings.tcl $(PARTITION_DONT_USE) $(ECO_PARTITION_SDC) \
	$(KIT_UPDATE_STAMP)
eco_env_partition = ECO_LEVEL=hll_partition ECO_BUILD=$(ECO_PARTITION) PARTITION_SDC=$(ECO_PARTITION_SDC) \
	ECO_SDC=$(ECO_PARTITION_SDC) ECO_LAYER_RC=$(ECO_LAYER_RC) ECO_RULES=$(ECO_RULES) \
	ECO_SLOW_LIBS='$(call eco_liberty,SS) $(ECO_MACRO_LIB)' ECO_FAST_LIBS='$(call eco_liberty,FF) $(ECO_MACRO_LIB)'

$(eval $(call eco_hash,$(ECO_PARTITION)/hash/1_edit,$(ECO_FLOW)/edit.tcl,$(ECO_PARTITION_START) $(ECO_PARTITION_INPUTS)))
$(ECO_PARTITION)/1_edit.odb: $(ECO_PARTITION)/hash/1_edit
	@echo "eco partition: banned cells and timing repair"
	@mkdir -p $(ECO_PARTITION_LOGS)
	@ECO_START=$(ECO_PARTITION_START) $(call eco_session,partition,edit.tcl,$(ECO_PARTITION_LOGS)/1_edit.log)
	@sed -n '/^Banned cells/,/^Replaced/p' $(ECO_PARTITION_LOGS)/1_edit.log
	@grep -A4 "^== 1_edit" $(ECO_PARTITION_LOGS)/1_edit.log

$(eval $(call eco_hash,$(ECO_PARTITION)/hash/2_route,$(ECO_PARTITION)/1_edit.odb $(ECO_FLOW)/detailed_route.tcl,$(ECO_PARTITION_INPUTS)))
$(ECO_PARTITION)/2_detailed_route.odb: $(ECO_PARTITION)/hash/2_route
	@echo "eco partition: detailed route"
	@$(call eco_session,partition,detailed_route.tcl,$(ECO_PARTITION_LOGS)/2_detailed_route.log)

$(eval $(call eco_hash,$(ECO_PARTITION)/hash/3_final,$(ECO_PARTITION)/2_detailed_route.odb $(ECO_FLOW)/final.tcl,$(ECO_PARTITION_INPUTS)))
$(ECO_PARTITION_FINAL)/hll_partition.def: $(ECO_PARTITION)/hash/3_final
	@echo "eco partition: fill, extraction and timing"
	@$(call eco_session,partition,final.tcl,$(ECO_PARTITION_LOGS)/3_final.log)
	@grep -A4 "^== 3_final" $(ECO_PARTITION_LOGS)/3_final.log
$(ECO_PARTITION_FINAL)/hll_partition.spef $(ECO_PARTITION)/3_fill.odb: $(ECO_PARTITION_FINAL)/hll_partition.def

# The synthesized netlist with the same replacement, which the sign-off
# equivalence check compares the ECO's layout with
ECO_KIT_CELL_LEFS := $(SLICE_CELL_LEFS)
$(eval $(call eco_hash,$(ECO_PARTITION)/hash/synth,$(ECO_FLOW)/synth_netlist.tcl,$(PARTITION_NETLIST) $(ECO_PARTITION_INPUTS)))
$(ECO_PARTITION)/synth/hll_partition.v: $(ECO_PARTITION)/hash/synth
	@echo "eco partition: banned cells in the synthesized netlist"
	@mkdir -p $(ECO_PARTITION_LOGS)
	@ECO_KIT_LEF='$(SLICE_TECH_LEF) $(ECO_KIT_CELL_LEFS) $(ECO_MACRO_LEF)' ECO_KIT_LIBS='$(PARTITION_LIBERTY)' \
		ECO_SYNTH_NETLIST=$(PARTITION_NETLIST) \
		$(call eco_session,partition,synth_netlist.tcl,$(ECO_PARTITION_LOGS)/0_synth.log)
	@grep "^Replaced" $(ECO_PARTITION_LOGS)/0_synth.log

# The frozen layout in OpenROAD's database, with the kit's LEF, for the
# sign-off comparison: the derived LEF no longer has its banned cells
#   $(call eco_frozen_start,DEF,LEF,DATABASE,LOG)
eco_frozen_start = FROZEN_DEF=$(1) FROZEN_LEF='$(2)' FROZEN_DATABASE=$(3) \
	openroad -no_splash -exit $(ECO_FLOW)/frozen_start.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
$(eval $(call eco_hash,$(ECO_PARTITION)/hash/frozen,$(ECO_FLOW)/frozen_start.tcl,$(ECO_PARTITION_FROZEN_DEF)))
$(ECO_PARTITION)/frozen/hll_partition.odb: $(ECO_PARTITION)/hash/frozen
	@echo "eco partition: frozen layout for the sign-off comparison"
	@mkdir -p $(@D) $(ECO_PARTITION_LOGS)
	@$(call eco_frozen_start,$(ECO_PARTITION_FROZEN_DEF),$(SLICE_TECH_LEF) $(ECO_KIT_CELL_LEFS) $(ECO_MACRO_LEF),$@,$(ECO_PARTITION_LOGS)/0_frozen.log)
	@tail -1 $(ECO_PARTITION_LOGS)/0_frozen.log

# Partition GDS, as the frozen flow streams it, with the derived LEF
ECO_PARTITION_LEF := $(ECO_TECH_LEF) $(ECO_CELL_LEFS) $(ECO_MACRO_LEF)
$(eval $(call eco_hash,$(ECO_PARTITION)/hash/4_gds,\
	$(ECO_PARTITION_FINAL)/hll_partition.def,$(PARTITION_FLOW)/stream_gds.py $(ECO_PARTITION_LEF) $(ECO_KIT_GDS)))
$(ECO_PARTITION_FINAL)/hll_partition.gds: $(ECO_PARTITION)/hash/4_gds
	@echo "eco partition: GDS"
	@klayout -zz -r $(PARTITION_FLOW)/stream_gds.py -rd design=hll_partition \
		-rd def_file=$(ECO_PARTITION_FINAL)/hll_partition.def -rd lef_files='$(ECO_PARTITION_LEF)' \
		-rd gds_files='$(ECO_KIT_GDS)' -rd empty_cells='$(PARTITION_EMPTY_CELLS)' \
		-rd layer_map=$(ECO_PLATFORM)/KLayout/asap7.lyt -rd gds_file=$@ \
		> $(ECO_PARTITION_LOGS)/4_gds.log 2>&1 || { tail -20 $(ECO_PARTITION_LOGS)/4_gds.log; exit 1; }
	@tail -1 $(ECO_PARTITION_LOGS)/4_gds.log

# Partition views for the slice, one session a corner
define eco_view_corner
$$(eval $$(call eco_hash,$(ECO_PARTITION)/hash/5_views_$(1),\
	$(ECO_PARTITION)/3_fill.odb $(ECO_PARTITION_FINAL)/hll_partition.spef $(ECO_FLOW)/views.tcl,$(ECO_PARTITION_INPUTS)))
$(ECO_PARTITION_VIEWS)/hll_partition_$(1).lib: $(ECO_PARTITION)/hash/5_views_$(1)
	@echo "eco partition: views at $(1)"
	@VIEW_CORNER=$(1) VIEW_LIBS='$$(call eco_liberty,$(1)) $(ECO_MACRO_LIB)' \
		$$(call eco_session,partition,views.tcl,$(ECO_PARTITION_LOGS)/5_views_$(1).log)
	@cat $(ECO_PARTITION)/reports/insertion_delay_$(1).rpt
endef
$(foreach corner,SS FF TT,$(eval $(call eco_view_corner,$(corner))))
$(ECO_PARTITION_VIEWS)/hll_partition.lef: $(ECO_PARTITION_VIEWS)/hll_partition_SS.lib
ECO_PARTITION_INSERTION := $(ECO_PARTITION_VIEWS)/hll_partition_insertion_delay.rpt
$(ECO_PARTITION_INSERTION): $(foreach corner,SS FF TT,$(ECO_PARTITION_VIEWS)/hll_partition_$(corner).lib)
	@cat $(foreach corner,SS FF TT,$(ECO_PARTITION)/reports/insertion_delay_$(corner).rpt) > $@

# Slice, on the partition ECO's views
ECO_SLICE := $(ECO_BUILD)/hll_slice
ECO_SLICE_FINAL := $(ECO_SLICE)/final
ECO_SLICE_LOGS := $(ECO_SLICE)/logs
ECO_SLICE_SDC := $(abspath $(SLICE_SDC))
ECO_SLICE_VIEWS := $(ECO_PARTITION_VIEWS)/hll_partition.lef $(foreach corner,SS FF,$(ECO_PARTITION_VIEWS)/hll_partition_$(corner).lib) \
	$(ECO_PARTITION_INSERTION)
ECO_SLICE_INPUTS := $(ECO_SCRIPTS) $(SLICE_FLOW)/settings.tcl $(ECO_SLICE_SDC) $(KIT_UPDATE_STAMP)
eco_env_slice = ECO_LEVEL=hll_slice ECO_BUILD=$(ECO_SLICE) ECO_SDC=$(ECO_SLICE_SDC) \
	ECO_DONT_USE='$(SLICE_DONT_USE)' ECO_LAYER_RC=$(ECO_LAYER_RC) ECO_RULES=$(ECO_RULES) \
	ECO_SLOW_LIBS='$(call eco_liberty,SS) $(ECO_PARTITION_VIEWS)/hll_partition_SS.lib' \
	ECO_FAST_LIBS='$(call eco_liberty,FF) $(ECO_PARTITION_VIEWS)/hll_partition_FF.lib' \
	PLATFORM_DIR=$(SLICE_PLATFORM) PARTITION_INSERTION_REPORT=$(ECO_PARTITION_INSERTION)

$(eval $(call eco_hash,$(ECO_SLICE)/hash/1_edit,$(ECO_FLOW)/edit.tcl $(ECO_SLICE_VIEWS),$(ECO_SLICE_START) $(ECO_SLICE_INPUTS)))
$(ECO_SLICE)/1_edit.odb: $(ECO_SLICE)/hash/1_edit
	@echo "eco slice: banned cells and timing repair"
	@mkdir -p $(ECO_SLICE_LOGS)
	@ECO_START=$(ECO_SLICE_START) $(call eco_session,slice,edit.tcl,$(ECO_SLICE_LOGS)/1_edit.log)
	@sed -n '/^Banned cells/,/^Replaced/p' $(ECO_SLICE_LOGS)/1_edit.log
	@grep -A4 "^== 1_edit" $(ECO_SLICE_LOGS)/1_edit.log

$(eval $(call eco_hash,$(ECO_SLICE)/hash/2_route,$(ECO_SLICE)/1_edit.odb $(ECO_FLOW)/detailed_route.tcl $(ECO_SLICE_VIEWS),$(ECO_SLICE_INPUTS)))
$(ECO_SLICE)/2_detailed_route.odb: $(ECO_SLICE)/hash/2_route
	@echo "eco slice: detailed route"
	@$(call eco_session,slice,detailed_route.tcl,$(ECO_SLICE_LOGS)/2_detailed_route.log)

$(eval $(call eco_hash,$(ECO_SLICE)/hash/3_final,$(ECO_SLICE)/2_detailed_route.odb $(ECO_FLOW)/final.tcl $(ECO_SLICE_VIEWS),$(ECO_SLICE_INPUTS)))
$(ECO_SLICE_FINAL)/hll_slice.def: $(ECO_SLICE)/hash/3_final
	@echo "eco slice: fill, extraction and timing"
	@$(call eco_session,slice,final.tcl,$(ECO_SLICE_LOGS)/3_final.log)
	@grep -A4 "^== 3_final" $(ECO_SLICE_LOGS)/3_final.log

# Synthesized netlist and frozen layout, as for the partition
$(eval $(call eco_hash,$(ECO_SLICE)/hash/synth,$(ECO_FLOW)/synth_netlist.tcl $(ECO_SLICE_VIEWS),$(SLICE_NETLIST) $(ECO_SLICE_INPUTS)))
$(ECO_SLICE)/synth/hll_slice.v: $(ECO_SLICE)/hash/synth
	@echo "eco slice: banned cells in the synthesized netlist"
	@mkdir -p $(ECO_SLICE_LOGS)
	@ECO_KIT_LEF='$(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(ECO_PARTITION_VIEWS)/hll_partition.lef' \
		ECO_KIT_LIBS='$(call slice_liberty,SS) $(ECO_PARTITION_VIEWS)/hll_partition_SS.lib' \
		ECO_SYNTH_NETLIST=$(SLICE_NETLIST) \
		$(call eco_session,slice,synth_netlist.tcl,$(ECO_SLICE_LOGS)/0_synth.log)
	@grep "^Replaced" $(ECO_SLICE_LOGS)/0_synth.log

ECO_SLICE_FROZEN_PARTITION_LEF ?= $(SLICE_PARTITION_LEF)
$(eval $(call eco_hash,$(ECO_SLICE)/hash/frozen,$(ECO_FLOW)/frozen_start.tcl,$(ECO_SLICE_FROZEN_DEF) $(ECO_SLICE_FROZEN_PARTITION_LEF)))
$(ECO_SLICE)/frozen/hll_slice.odb: $(ECO_SLICE)/hash/frozen
	@echo "eco slice: frozen layout for the sign-off comparison"
	@mkdir -p $(@D) $(ECO_SLICE_LOGS)
	@$(call eco_frozen_start,$(ECO_SLICE_FROZEN_DEF),$(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(ECO_SLICE_FROZEN_PARTITION_LEF),$@,$(ECO_SLICE_LOGS)/0_frozen.log)
	@tail -1 $(ECO_SLICE_LOGS)/0_frozen.log

# Slice GDS with the partition ECO's GDS. Paths are absolute, as in the
# frozen flow, because the reader takes relative LEF paths from the DEF.
ECO_SLICE_LEF := $(ECO_TECH_LEF) $(ECO_CELL_LEFS) $(ECO_PARTITION_VIEWS)/hll_partition.lef
$(eval $(call eco_hash,$(ECO_SLICE)/hash/4_gds,\
	$(ECO_SLICE_FINAL)/hll_slice.def $(ECO_PARTITION_FINAL)/hll_partition.gds $(ECO_PARTITION_VIEWS)/hll_partition.lef,\
	$(SLICE_FLOW)/stream_gds.py $(ECO_TECH_LEF) $(ECO_CELL_LEFS) $(ECO_KIT_GDS)))
$(ECO_SLICE_FINAL)/hll_slice.gds: $(ECO_SLICE)/hash/4_gds
	@echo "eco slice: GDS"
	@klayout -zz -r $(SLICE_FLOW)/stream_gds.py -rd design=hll_slice \
		-rd def_file=$(ECO_SLICE_FINAL)/hll_slice.def -rd lef_files='$(ECO_SLICE_LEF)' \
		-rd gds_files='$(ECO_KIT_GDS) $(ECO_PARTITION_FINAL)/hll_partition.gds' -rd empty_cells='$(SLICE_EMPTY_CELLS)' \
		-rd layer_map=$(SLICE_PLATFORM)/KLayout/asap7.lyt -rd gds_file=$@ \
		> $(ECO_SLICE_LOGS)/4_gds.log 2>&1 || { tail -20 $(ECO_SLICE_LOGS)/4_gds.log; exit 1; }
	@tail -1 $(ECO_SLICE_LOGS)/4_gds.log

.PHONY: eco-partition eco-slice eco-check eco-check-fault

eco-partition: $(ECO_PARTITION_FINAL)/hll_partition.gds $(ECO_PARTITION_VIEWS)/hll_partition.lef $(ECO_PARTITION_INSERTION) \
	$(foreach corner,SS FF TT,$(ECO_PARTITION_VIEWS)/hll_partition_$(corner).lib) \
	$(ECO_PARTITION)/synth/hll_partition.v $(ECO_PARTITION)/frozen/hll_partition.odb
eco-slice: $(ECO_SLICE_FINAL)/hll_slice.gds $(ECO_SLICE)/synth/hll_slice.v $(ECO_SLICE)/frozen/hll_slice.odb

# Own check of each level: no banned cell, and the share of frozen cells that
# keep their cell and place
ECO_KEPT_SHARE ?= 85
ECO_CHECK_LIBERTY := $(filter-out %fakeregfile_128x64.lib,$(PARTITION_LIBERTY))
eco_check = python3 scripts/eco_check.py --level $(1) --frozen $(2) --eco $(3) --min-kept $(ECO_KEPT_SHARE) \
	$(addprefix --liberty ,$(ECO_CHECK_LIBERTY)) $(addprefix --lef ,$(ECO_CELL_LEFS))

eco-check: $(ECO_PARTITION_FINAL)/hll_partition.def $(ECO_SLICE_FINAL)/hll_slice.def
	@status=0; \
	$(call eco_check,hll_partition,$(ECO_PARTITION_FROZEN_DEF),$(ECO_PARTITION_FINAL)/hll_partition.def) || status=1; \
	$(call eco_check,hll_slice,$(ECO_SLICE_FROZEN_DEF),$(ECO_SLICE_FINAL)/hll_slice.def) || status=1; \
	exit $$status

# Plant a banned cell, and moves past the kept share, in copies of the
# partition ECO's DEF. The target passes only if the check fails on each
# copy for its own fault and for nothing else.
ECO_FAULT := $(ECO_BUILD)/fault
eco-check-fault: $(ECO_PARTITION_FINAL)/hll_partition.def
	@mkdir -p $(ECO_FAULT)
	@python3 scripts/eco_check.py plant --eco $(ECO_PARTITION_FINAL)/hll_partition.def --frozen $(ECO_PARTITION_FROZEN_DEF) \
		--out $(ECO_FAULT) --move-share $$((100 - $(ECO_KEPT_SHARE) + 2))
	@status=0; \
	for fault in banned kept; do \
		$(call eco_check,hll_partition,$(ECO_PARTITION_FROZEN_DEF),$(ECO_FAULT)/$$fault.def) > $(ECO_FAULT)/$$fault.log 2>&1; \
		exit_code=$$?; \
		found=$$(grep -c "^FAIL: $$fault" $(ECO_FAULT)/$$fault.log); \
		other=$$(grep "^FAIL" $(ECO_FAULT)/$$fault.log | grep -vc "^FAIL: $$fault"); \
		if [ $$exit_code = 1 ] && [ $$found -gt 0 ] && [ $$other = 0 ]; then \
			echo "PASS: the $$fault copy fails the check: $$(grep "^FAIL: $$fault" $(ECO_FAULT)/$$fault.log)"; \
		else \
			echo "FAIL: the $$fault copy gives exit $$exit_code, $$found findings of its fault and $$other others"; status=1; \
		fi; \
	done; \
	exit $$status
