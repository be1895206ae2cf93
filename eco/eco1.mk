# first ECO (release 1.3.1) of the grade, on the grade's rebuilt final database
# Release 1.4 is a new layout run, so its Makefile no longer includes this
# file: it runs with the Makefile of commit 6dd8267 (make signoff-level ECO=1).
BASE_BUILD = build/$(BASE_LEVEL)
BASE_FINAL = $(BASE_BUILD)/final/$(DESIGN)
START_SUMS = eco/start_$(GRADE).sha256

# the base level's database, by the base flow
$(BASE_BUILD)/final.odb $(BASE_FINAL).def $(BASE_FINAL).v &: FORCE
	@$(MAKE) --no-print-directory final GRADE=$(GRADE) ECO=

# The ECO starts only on release 1.3's layout: the final DEF and netlist must
# have the checksums of the release runs. The stamp's date moves only when
# the checksums do.
$(BUILD)/start.checked: $(BASE_FINAL).def $(BASE_FINAL).v $(START_SUMS)
	@mkdir -p $(@D)
	@sha256sum --check --strict $(START_SUMS) || \
		(echo "the start layout is not release 1.3's: $(BASE_FINAL).def and .v must match $(START_SUMS)"; exit 1)
	@cp $(START_SUMS) $@.new && if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# objects of the patch, found in the start netlist
$(BUILD)/eco1_objects.tcl: $(BUILD)/start.checked eco/find_objects.py
	$(call run_logged,python3 eco/find_objects.py $(BASE_FINAL).v $(addprefix --liberty ,$(KIT_LIBS) $(MACRO_LIBS)) --out $@,$(BUILD)/eco1_objects.log)
	cat $(BUILD)/eco1_objects.log

# patch, spares, placement of the new cells, incremental route and fill
$(BUILD)/eco1.sum: $(BUILD)/eco1_objects.tcl FORCE
	$(call content_stamp,$(BASE_BUILD)/final.odb $(BUILD)/eco1_objects.tcl eco/eco1.tcl eco/eco1_procs.tcl eco/spare_group.csv $(FLOW_COMMON))

$(BUILD)/fill.odb: $(BUILD)/eco1.sum
	$(call run_logged,BUILD_DIR=$(BUILD) BASE_DIR=$(BASE_BUILD) $(LAYOUT) eco/eco1.tcl,$(BUILD)/eco1.log)
