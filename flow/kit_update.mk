# Kit update views

KIT_UPDATE_BUILD := $(abspath $(BUILD))/kit_update
KIT_UPDATE_VIEWS := $(KIT_UPDATE_BUILD)/views
KIT_UPDATE_LOGS := $(KIT_UPDATE_BUILD)/logs
KIT_UPDATE_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_JOBS ?= 2

# Kit files that the partition and slice flows read, at every corner
KIT_UPDATE_LIBERTY := $(sort $(foreach corner,SS TT FF,$(call kit_liberty,$(corner),LVT RVT SLVT) $(call slice_liberty,$(corner))))
KIT_UPDATE_TECH_LEF := $(SLICE_TECH_LEF)
KIT_UPDATE_CELL_LEF := $(sort $(SLICE_CELL_LEFS) $(filter %_1x_220121a.lef,$(PARTITION_LEF)))
KIT_UPDATE_LAYER_RC := $(KIT_UPDATE_PLATFORM)/setRC.tcl
KIT_UPDATE_RULES := $(KIT_UPDATE_PLATFORM)/rcx_patterns.rules
KIT_UPDATE_KIT := --liberty $(KIT_UPDATE_LIBERTY) --tech-lef $(KIT_UPDATE_TECH_LEF) --cell-lef $(KIT_UPDATE_CELL_LEF) \
	--layer-rc $(KIT_UPDATE_LAYER_RC) --rules $(KIT_UPDATE_RULES)

# Derived views, all under one folder with the kit's file names. They are
# derived again when the script or the list of kit files changes. The stamp
# lists their checksums, so that a stage that reads them runs again when one
# changes.
KIT_UPDATE_STAMP := $(KIT_UPDATE_VIEWS)/derived.stamp
$(eval $(call input_hash,$(KIT_UPDATE_BUILD)/hash/derive,scripts/kit_update.py scripts/banned_share.py,$(KIT_UPDATE_KIT)))
$(KIT_UPDATE_STAMP): $(KIT_UPDATE_BUILD)/hash/derive
	@echo "kit update: deriving the views"
	@mkdir -p $(KIT_UPDATE_VIEWS) $(KIT_UPDATE_LOGS)
	@python3 scripts/kit_update.py $(KIT_UPDATE_KIT) --out $(KIT_UPDATE_VIEWS) --jobs $(KIT_UPDATE_JOBS) \
		2>&1 | tee $(KIT_UPDATE_LOGS)/derive.log; exit $${PIPESTATUS[0]}
	@cd $(KIT_UPDATE_VIEWS) && find . -type f ! -name $(notdir $@) | sort | xargs sha256sum > $@

.PHONY: kit-update kit-update-fault kit-update-load kit-update-extraction

kit-update: $(KIT_UPDATE_STAMP)
	@echo "kit update: checking the views against the kit"
	@python3 scripts/check_kit_update.py check $(KIT_UPDATE_KIT) --derived $(KIT_UPDATE_VIEWS) --jobs $(KIT_UPDATE_JOBS) \
		2>&1 | tee $(KIT_UPDATE_LOGS)/check.log; exit $${PIPESTATUS[0]}

# Put one banned cell back and leave one M3 value at the kit's in a copy. The
# target passes only if the check fails on both faults and on nothing else.
KIT_UPDATE_FAULT := $(KIT_UPDATE_BUILD)/fault
KIT_UPDATE_FAULT_CELL := AOI211xp5_ASAP7_75t_L
KIT_UPDATE_FAULT_LIBERTY := $(filter %/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz,$(KIT_UPDATE_LIBERTY))
KIT_UPDATE_FAULT_TABLE := Metal 3 OVER 1

kit-update-fault: $(KIT_UPDATE_STAMP)
	@echo "kit update: checking a copy with $(KIT_UPDATE_FAULT_CELL) put back and one value of $(KIT_UPDATE_FAULT_TABLE) at the kit's"
	@python3 scripts/check_kit_update.py plant --derived $(KIT_UPDATE_VIEWS) --out $(KIT_UPDATE_FAULT) \
		--kit-liberty $(KIT_UPDATE_FAULT_LIBERTY) --cell $(KIT_UPDATE_FAULT_CELL) \
		--kit-rules $(KIT_UPDATE_RULES) --table '$(KIT_UPDATE_FAULT_TABLE)'
	@python3 scripts/check_kit_update.py check $(KIT_UPDATE_KIT) --derived $(KIT_UPDATE_FAULT) --jobs $(KIT_UPDATE_JOBS) \
		> $(KIT_UPDATE_LOGS)/fault.log 2>&1; status=$$?; \
	grep -E "^(FAIL|[0-9]+ passed)" $(KIT_UPDATE_LOGS)/fault.log; \
	cell=$$(grep -c "^FAIL.*$(KIT_UPDATE_FAULT_CELL)" $(KIT_UPDATE_LOGS)/fault.log); \
	table=$$(grep -c "^FAIL.*($(KIT_UPDATE_FAULT_TABLE))" $(KIT_UPDATE_LOGS)/fault.log); \
	other=$$(grep "^FAIL" $(KIT_UPDATE_LOGS)/fault.log | grep -v -e "$(KIT_UPDATE_FAULT_CELL)" -e "($(KIT_UPDATE_FAULT_TABLE))" | wc -l); \
	if [ $$status = 1 ] && [ $$cell -gt 0 ] && [ $$table -gt 0 ] && [ $$other = 0 ]; then \
		echo "PASS: both faults found ($$cell findings name the cell, $$table the table), nothing else"; \
	else \
		echo "FAIL: exit $$status, $$cell findings on the cell, $$table on the table, $$other others"; exit 1; \
	fi

# Read every derived view into the layout tool, each Liberty file at its own
# corner, and compare the masters and Liberty cells that it holds with the
# MACROs and cell groups in the files. A library left without cells is not
# read, because the tool reads nothing from it.
define kit_update_load_tcl
# Derived view load

# Read the LEF and Liberty
foreach lef $$::env(KIT_UPDATE_LEF) {
    read_lef $$lef
}
define_corners SS TT FF
foreach liberty $$::env(KIT_UPDATE_LIBERTY) {
    regexp {_(SS|TT|FF)_} [file tail $$liberty] -> corner
    read_liberty -corner $$corner $$liberty
}

# Count the masters and Liberty cells
set masters 0
foreach library [[ord::get_db] getLibs] {
    incr masters [llength [$$library getMasters]]
}
puts "masters $$masters"
puts "liberty cells [llength [get_lib_cells -quiet */*]]"
endef

# Write a script file before its recipe is expanded, so its folder comes first
KIT_UPDATE_TCL := $(KIT_UPDATE_BUILD)/tcl
$(KIT_UPDATE_TCL):
	@mkdir -p $@

$(KIT_UPDATE_TCL)/load.tcl: flow/kit_update.mk | $(KIT_UPDATE_TCL)
	$(file >$@,$(kit_update_load_tcl))

KIT_UPDATE_DERIVED_LEF := $(addprefix $(KIT_UPDATE_VIEWS)/lef/,$(notdir $(KIT_UPDATE_TECH_LEF) $(KIT_UPDATE_CELL_LEF)))
KIT_UPDATE_DERIVED_LIBERTY := $(addprefix $(KIT_UPDATE_VIEWS)/lib/,$(notdir $(KIT_UPDATE_LIBERTY)))

kit-update-load: $(KIT_UPDATE_STAMP) $(KIT_UPDATE_TCL)/load.tcl
	@echo "kit update: reading the derived views into the layout tool"
	@liberty=""; empty=""; cells=0; \
	for file in $(KIT_UPDATE_DERIVED_LIBERTY); do \
		count=$$(zcat -f $$file | grep -cE "^\s*cell\s*\("); \
		if [ $$count = 0 ]; then empty="$$empty $$(basename $$file)"; else liberty="$$liberty $$file"; cells=$$((cells + count)); fi; \
	done; \
	echo "kit update: not read, without cells:$$empty"; \
	masters=$$(cat $(KIT_UPDATE_DERIVED_LEF) | grep -c "^MACRO"); \
	KIT_UPDATE_LEF='$(KIT_UPDATE_DERIVED_LEF)' KIT_UPDATE_LIBERTY="$$liberty" \
		$(call layout,$(KIT_UPDATE_TCL)/load.tcl,$(KIT_UPDATE_LOGS)/load.log); \
	loaded_masters=$$(awk '/^masters/ {print $$2}' $(KIT_UPDATE_LOGS)/load.log); \
	loaded_cells=$$(awk '/^liberty cells/ {print $$3}' $(KIT_UPDATE_LOGS)/load.log); \
	messages=$$(grep -ciE "^\[?(error|warning)" $(KIT_UPDATE_LOGS)/load.log); \
	echo "kit update: $$loaded_masters masters of $$masters MACROs, $$loaded_cells Liberty cells of $$cells groups, $$messages errors and warnings"; \
	if [ "$$loaded_masters" = "$$masters" ] && [ "$$loaded_cells" = "$$cells" ] && [ $$messages = 0 ]; then \
		echo "PASS: the layout tool reads the derived views"; else echo "FAIL: see $(KIT_UPDATE_LOGS)/load.log"; exit 1; fi

# Extract the routed partition with the kit's rules and the derived ones, in
# the layout tool from its database and in OpenROAD, which the sign-off
# command extracts with, from the DEF and the kit's LEF. Nets routed on M1 to
# M4 alone must come out exactly 12% higher. The database is only read and is
# not a prerequisite, so that this target never rebuilds it.
KIT_UPDATE_DATABASE ?= $(PARTITION_BUILD)/final/$(PARTITION).odb
KIT_UPDATE_DEF ?= $(PARTITION_BUILD)/final/$(PARTITION).def
KIT_UPDATE_DEF_LEF := $(KIT_UPDATE_TECH_LEF) $(KIT_UPDATE_CELL_LEF) $(filter %fakeregfile_128x64.lef,$(PARTITION_LEF))
KIT_UPDATE_EXTRACTION := $(KIT_UPDATE_BUILD)/extraction
KIT_UPDATE_DERIVED_RULES := $(KIT_UPDATE_VIEWS)/$(notdir $(KIT_UPDATE_RULES))

define kit_update_extract_tcl
# Extraction with one rules file

# Read the layout and extract it
set_thread_count $$::env(KIT_UPDATE_JOBS)
if {$$::env(KIT_UPDATE_READ) eq "database"} {
    read_db $$::env(KIT_UPDATE_DATABASE)
    extract_parasitics -ext_model_file $$::env(KIT_UPDATE_RULES)
} else {
    foreach lef $$::env(KIT_UPDATE_LEF) {
        read_lef $$lef
    }
    read_def $$::env(KIT_UPDATE_DEF)

    # Keep every coupling capacitance. With the default floor of 0.1 fF, a
    # coupling between 0.089 and 0.1 fF is dropped with the kit's rules and
    # kept with the derived ones, and its net then differs by more than 12%.
    extract_parasitics -ext_model_file $$::env(KIT_UPDATE_RULES) -coupling_threshold 0
}
write_spef $$::env(KIT_UPDATE_SPEF)
endef

$(KIT_UPDATE_TCL)/extract.tcl: flow/kit_update.mk | $(KIT_UPDATE_TCL)
	$(file >$@,$(kit_update_extract_tcl))

# Extract in the layout tool, or in OpenROAD from the DEF
#   $(call kit_update_layout_extract,RULES,NAME)
#   $(call kit_update_openroad_extract,RULES,NAME)
kit_update_layout_extract = KIT_UPDATE_READ=database KIT_UPDATE_JOBS=$(KIT_UPDATE_JOBS) KIT_UPDATE_DATABASE=$(KIT_UPDATE_DATABASE) \
	KIT_UPDATE_RULES=$(1) KIT_UPDATE_SPEF=$(KIT_UPDATE_EXTRACTION)/$(2).spef \
	$(call layout,$(KIT_UPDATE_TCL)/extract.tcl,$(KIT_UPDATE_LOGS)/extract_$(2).log)
kit_update_openroad_extract = KIT_UPDATE_READ=def KIT_UPDATE_JOBS=$(KIT_UPDATE_JOBS) KIT_UPDATE_LEF='$(KIT_UPDATE_DEF_LEF)' \
	KIT_UPDATE_DEF=$(KIT_UPDATE_DEF) KIT_UPDATE_RULES=$(1) KIT_UPDATE_SPEF=$(KIT_UPDATE_EXTRACTION)/$(2).spef \
	openroad -no_splash -exit $(KIT_UPDATE_TCL)/extract.tcl > $(KIT_UPDATE_LOGS)/extract_$(2).log 2>&1 \
	|| { tail -20 $(KIT_UPDATE_LOGS)/extract_$(2).log; exit 1; }

#   $(call kit_update_compare,NAME)
kit_update_compare = python3 scripts/check_kit_update.py extraction --label "$(1)" --def $(KIT_UPDATE_DEF) \
	--kit-spef $(KIT_UPDATE_EXTRACTION)/$(1)_kit.spef --derived-spef $(KIT_UPDATE_EXTRACTION)/$(1)_derived.spef \
	2>&1 | tee $(KIT_UPDATE_LOGS)/compare_$(1).log; [ $${PIPESTATUS[0]} = 0 ]

kit-update-extraction: $(KIT_UPDATE_STAMP) $(KIT_UPDATE_TCL)/extract.tcl
	@test -f $(KIT_UPDATE_DATABASE) && test -f $(KIT_UPDATE_DEF) \
		|| { echo "FAIL: no routed database $(KIT_UPDATE_DATABASE) or DEF $(KIT_UPDATE_DEF)"; exit 1; }
	@mkdir -p $(KIT_UPDATE_EXTRACTION)
	@echo "kit update: extracting $(notdir $(KIT_UPDATE_DATABASE)) in the layout tool, kit's and derived rules"
	@$(call kit_update_layout_extract,$(KIT_UPDATE_RULES),layout_kit)
	@$(call kit_update_layout_extract,$(KIT_UPDATE_DERIVED_RULES),layout_derived)
	@echo "kit update: extracting $(notdir $(KIT_UPDATE_DEF)) in OpenROAD, kit's and derived rules"
	@$(call kit_update_openroad_extract,$(KIT_UPDATE_RULES),openroad_kit)
	@$(call kit_update_openroad_extract,$(KIT_UPDATE_DERIVED_RULES),openroad_derived)
	@$(call kit_update_compare,layout); layout=$$?; \
	$(call kit_update_compare,openroad); openroad=$$?; \
	exit $$((layout + openroad))
