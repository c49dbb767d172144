# Equivalence of the placed partition and its RTL

EQUIVALENCE_DATABASE ?= $(PARTITION_BUILD)/4_3_repair_timing.odb
EQCHECK_DATABASE ?= $(EQUIVALENCE_DATABASE)
EQCHECK_BUILD    := $(abspath $(BUILD))/eqcheck/$(PARTITION)
EQCHECK_INPUTS   := $(EQCHECK_BUILD)/in
EQCHECK_LOGS     := $(EQCHECK_BUILD)/logs
EQCHECK_JOB      := tools/eqcheck_partition.yaml
EQCHECK_THREADS  ?= 4
EQCHECK_WALL     ?= 600
EQCHECK_SCAN_OUTPUTS := scan_out

eqcheck_empty :=
eqcheck_list_separator := ,$(eqcheck_empty) $(eqcheck_empty)
EQCHECK_LIBERTY := $(subst $(eqcheck_empty) $(eqcheck_empty),$(eqcheck_list_separator),$(PARTITION_LIBERTY))

# Synthesize again with the inner stages kept, as hints for the proof. They
# describe one run, so the netlist must repeat the laid-out one byte for byte.
$(EQCHECK_INPUTS)/stages/ladder.txt: $(PARTITION_NETLIST)
	@echo "eqcheck: synthesis stages"
	@rm -rf $(@D) $(EQCHECK_BUILD)/synth
	@mkdir -p $(EQCHECK_BUILD)/synth $(EQCHECK_LOGS)
	@SYNTH_STAGES=$(@D) $(call synthesize,$(PARTITION),$(PARTITION_SOURCES),$(PARTITION_INCLUDES),$(PARTITION_LIBERTY),$(PARTITION_SDC),$(PARTITION_DONT_USE),$(EQCHECK_BUILD)/synth/$(PARTITION).v,$(EQCHECK_LOGS)/synth.log,$(PARTITION_LEF))
	@cmp -s $(EQCHECK_BUILD)/synth/$(PARTITION).v $(PARTITION_NETLIST) || \
		{ echo "eqcheck: synthesis did not repeat $(PARTITION_NETLIST)"; exit 1; }
	@test -f $@

# Reference from the RTL, without the scan outputs that it ties to zero
$(EQCHECK_INPUTS)/ref.v: $(PARTITION_SOURCES) $(wildcard rtl/*.vh) $(PARTITION_LIBERTY) tools/equivalence.mk
	@echo "eqcheck: reference"
	@mkdir -p $(@D) $(EQCHECK_LOGS)
	@$(GATESYN) ref --top $(PARTITION) $(addprefix --lib ,$(PARTITION_LIBERTY)) $(addprefix -I ,$(PARTITION_INCLUDES)) \
		$(addprefix --remove-port ,$(EQCHECK_SCAN_OUTPUTS)) --findings $(EQCHECK_BUILD)/ref.findings \
		-o $@ $(PARTITION_SOURCES) > $(EQCHECK_LOGS)/ref.log 2>&1 || { tail -20 $(EQCHECK_LOGS)/ref.log; exit 1; }

# Netlist of the layout database, and a copy without the scan outputs. Both
# are written on every run, because another EQCHECK_DATABASE can be older than
# the netlists of the last run.
$(EQCHECK_INPUTS)/$(PARTITION)_noscan.v: $(EQCHECK_DATABASE) tools/eqcheck_netlist.tcl FORCE
	@echo "eqcheck: netlist of $(notdir $(EQCHECK_DATABASE))"
	@mkdir -p $(@D) $(EQCHECK_LOGS)
	@EQCHECK_DATABASE=$(EQCHECK_DATABASE) EQCHECK_NETLIST=$(EQCHECK_INPUTS)/$(PARTITION).v EQCHECK_CANDIDATE=$@ \
		EQCHECK_REMOVE_PORTS='$(EQCHECK_SCAN_OUTPUTS)' \
		$(call layout,tools/eqcheck_netlist.tcl,$(EQCHECK_LOGS)/netlist.log)

# Job file and run
#   $(call eqcheck_job,CANDIDATE,RUN)
eqcheck_job = sed -e 's|@TOP@|$(PARTITION)|' -e 's|@CANDIDATE@|$(1)|' -e 's|@RUN@|$(2)|' \
	-e 's|@LIBERTY@|$(EQCHECK_LIBERTY)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL)|' \
	$(EQCHECK_JOB) > $(EQCHECK_BUILD)/$(2).yaml
#   $(call eqcheck_run,RUN)
eqcheck_run = cd "$$(readlink -f $(EQCHECK_BUILD))" && rm -f $(1).json && \
	{ $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; echo $$? > $(1).status; } && \
	{ grep -h "Verdict" $(1).out || tail -20 $(1).out; } && \
	{ python3 -c "import json; r = json.load(open('$(1).json')); \
		print('eqcheck: %d compare points (%d outputs, %d macro pins), %d registers, %.0f s' % ( \
		r['comparison']['compare_points_compared'], r['counted']['outputs_compared'], \
		r['counted']['box_pins_compared'], r['counted']['stores'][1], r['resources']['wall_s']))" 2>/dev/null || true; }

EQCHECK_INPUT_FILES := $(EQCHECK_INPUTS)/ref.v $(EQCHECK_INPUTS)/stages/ladder.txt $(EQCHECK_INPUTS)/$(PARTITION)_noscan.v

.PHONY: partition-eqcheck partition-eqcheck-fault

partition-eqcheck: $(EQCHECK_INPUT_FILES) $(EQCHECK_JOB)
	@echo "eqcheck: $(PARTITION) from $(notdir $(EQCHECK_DATABASE)) against the RTL"
	@$(call eqcheck_job,$(PARTITION)_noscan.v,check)
	@$(call eqcheck_run,check)
	@status=$$(cat $(EQCHECK_BUILD)/check.status); \
	if [ "$$status" = 0 ]; then echo "PASS: equivalent"; else echo "FAIL: exit $$status, see $(EQCHECK_BUILD)/check.out"; exit 1; fi

# Swap two inputs of one gate and expect the check to find it (exit 1)
partition-eqcheck-fault: $(EQCHECK_INPUT_FILES) $(EQCHECK_JOB)
	@echo "eqcheck: $(PARTITION) with one gate miswired"
	@python3 tools/eqcheck_fault.py $(EQCHECK_INPUTS)/$(PARTITION)_noscan.v $(EQCHECK_INPUTS)/$(PARTITION)_fault.v
	@$(call eqcheck_job,$(PARTITION)_fault.v,fault)
	@$(call eqcheck_run,fault)
	@status=$$(cat $(EQCHECK_BUILD)/fault.status); \
	if [ "$$status" = 1 ]; then echo "PASS: the miswired gate was found"; else echo "FAIL: exit $$status, where 1 was expected"; exit 1; fi

# Target name used outside this folder
.PHONY: partition-equivalence
partition-equivalence: partition-eqcheck
