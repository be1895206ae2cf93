# grade: 800 builds the 800 MHz level duxbury_fec, 1g the 1.0 GHz level
# duxbury_fec_1g, each in its own build folder
GRADE = 800
LEVEL_800 = duxbury_fec
LEVEL_1g = duxbury_fec_1g
DESIGN_JSON_800 = design.json
DESIGN_JSON_1g = designs/duxbury_fec_1g.json
LEVEL = $(LEVEL_$(GRADE))
ifeq ($(LEVEL),)
$(error GRADE is 800 or 1g)
endif
DESIGN_JSON = $(DESIGN_JSON_$(GRADE))

GRADE_SETTINGS = flow/grade_$(GRADE).tcl

DESIGN = duxbury_fec
BUILD = build/$(LEVEL)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
NETLIST = $(BUILD)/synth/$(DESIGN).v

# The constraints take the clk_core period from the environment, as sign-off
# takes it from the mode's variables.
CLK_CORE_PERIOD := $(shell python3 -c 'import json; print(round(1000 * next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk_core")))')
export CLK_CORE_PERIOD GRADE

include tools/tools.mk

# Each stage is redone when the content of its inputs changes. A stage's .sum
# file is rewritten only when the hashes differ, so its date moves only then.
content_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
run_logged = $(1) > $(2) 2>&1 || (tail -n 40 $(2); exit 1)

.PHONY: all synth floorplan place cts route final gds views ci-flow equivalence early floorplan-check cases unit-area paths classes signoff signoff-layout picture FORCE
all: final views gds picture

# synthesis
$(BUILD)/synth.sum: FORCE
	$(call content_stamp,$(RTL_FILES) $(DESIGN_JSON) $(GRADE_SETTINGS) tools/synthesis.tcl tools/tools.mk constraints/func.sdc)

$(NETLIST): $(BUILD)/synth.sum
	rm -rf $(BUILD)/stages && mkdir -p $(@D)
	$(call run_logged,$(call synthesize,$@.tmp,$(BUILD)/stages,$(BUILD)/reports),$(BUILD)/synth.log)
	mv $@.tmp $@

synth: $(NETLIST)

# layout stages, each reading the database of the one before
FLOW_COMMON = flow/settings.tcl $(GRADE_SETTINGS) $(DESIGN_JSON) flow/open.tcl flow/procs.tcl constraints/func.sdc

define stage
$(BUILD)/$(1).sum: $(2) FORCE
	$$(call content_stamp,$(2) $(FLOW_COMMON) flow/$(1).tcl)

$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	$$(call run_logged,BUILD_DIR=$(BUILD) NETLIST=$(NETLIST) $(LAYOUT) flow/$(1).tcl,$(BUILD)/$(1).log)
endef

$(eval $(call stage,floorplan,$(NETLIST)))
$(eval $(call stage,macros,$(BUILD)/floorplan.odb))
$(eval $(call stage,pins,$(BUILD)/macros.odb flow/pin_plan.csv))
$(eval $(call stage,pdn,$(BUILD)/pins.odb))
$(eval $(call stage,scan_swap,$(BUILD)/pdn.odb))
$(eval $(call stage,place,$(BUILD)/scan_swap.odb))
$(eval $(call stage,scan_stitch,$(BUILD)/place.odb))
$(eval $(call stage,place_repair,$(BUILD)/scan_stitch.odb))
$(eval $(call stage,cts,$(BUILD)/place_repair.odb flow/skew_schedule.csv flow/scan_clock.tcl flow/scan_reorder.tcl))
$(eval $(call stage,global_route,$(BUILD)/cts.odb))
$(eval $(call stage,detail_route,$(BUILD)/global_route.odb))
$(eval $(call stage,eco,$(BUILD)/detail_route.odb constraints/shift.sdc))
$(eval $(call stage,fill,$(BUILD)/eco.odb))
$(eval $(call stage,final,$(BUILD)/fill.odb))

# A name in the constraints that matches nothing is only a warning to the
# layout tool, so the last stage's log is searched for one.
$(BUILD)/place_repair.checked: $(BUILD)/place_repair.odb
	! grep -E "$(UNMATCHED_NAME_MESSAGES)" $(BUILD)/place_repair.log
	touch $@

floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place_repair.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
ci-flow: $(BUILD)/place_repair.checked

# hand-off views
# The final stage writes the netlist, the LEF abstract and the SPEF of each
# corner. Timing models are written one corner a session, and the SDC of each
# mode from the routed layout.
FINAL = $(BUILD)/final/$(DESIGN)
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
FINAL_STAGE_VIEWS = $(FINAL).v $(FINAL).lef $(foreach corner,$(VIEW_CORNERS),$(FINAL).$(corner).spef)
VIEWS = $(FINAL).gds $(FINAL_STAGE_VIEWS) $(foreach corner,$(VIEW_CORNERS),$(FINAL).$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(FINAL).$(mode).sdc) $(foreach corner,slow fast,$(FINAL).$(corner).clocks.csv)

# These are written after the database, so one that is missing or older than
# it was not written by the last run of the final stage.
$(FINAL_STAGE_VIEWS): $(BUILD)/final.odb
	@echo "$@ is missing or older than $<: run the final stage again"; exit 1

$(FINAL).%.lib: $(BUILD)/final.odb $(FINAL).%.spef flow/views.tcl
	$(call run_logged,BUILD_DIR=$(BUILD) CORNER=$* $(LAYOUT) flow/views.tcl,$(BUILD)/views_$*.log)

$(FINAL).%.sdc: $(BUILD)/final.odb $(FINAL).slow.spef flow/views.tcl constraints/%.sdc
	$(call run_logged,BUILD_DIR=$(BUILD) CORNER=slow MODE=$* $(LAYOUT) flow/views.tcl,$(BUILD)/views_$*.log)

# clock latencies of the routed layout at SS and FF, with the skew schedule
SKEW_SCHEDULE = flow/skew_schedule.csv
$(FINAL).%.clocks.csv: $(BUILD)/final.odb $(FINAL).%.spef flow/clock_table.tcl $(SKEW_SCHEDULE)
	$(call run_logged,BUILD_DIR=$(BUILD) CORNER=$* CLOCK_SPEF=$(FINAL).$*.spef SKEW_SCHEDULE=$(SKEW_SCHEDULE) \
		$(LAYOUT) flow/clock_table.tcl,$(BUILD)/clock_table_$*.log)

views: $(VIEWS)

# GDS of the final layout, with the macros as abstracts, since the kit has no
# layout for them
GDS_LIBRARIES = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
$(FINAL).gds: $(BUILD)/final.odb scripts/merge_gds.py
	$(call run_logged,python3 scripts/merge_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --top $(DESIGN) \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) --allow-empty 'fake.*' \
		$(FINAL).def $@,$(BUILD)/gds.log)

gds: $(FINAL).gds

# pictures of the placed and the routed layout
$(BUILD)/place_repair.png: $(BUILD)/place_repair.odb flow/picture.tcl
	$(call run_logged,DEF=$(BUILD)/place_repair.def PNG=$@ $(PICTURE) flow/picture.tcl,$(BUILD)/picture.log)

# The routed layout is drawn twice: the floorplan with the signal wiring
# faint, and the wiring itself. doc/images holds copies of both.
PICTURE_WIDTH = 600
$(FINAL).png: $(BUILD)/final.odb scripts/layout_picture.py
	$(call run_logged,python3 scripts/layout_picture.py --width $(PICTURE_WIDTH) $(addprefix --lef ,$(GDS_LEFS)) $(FINAL).def $@,$(BUILD)/picture_final.log)

$(FINAL).routing.png: $(BUILD)/final.odb scripts/layout_picture.py
	$(call run_logged,python3 scripts/layout_picture.py --routing --width $(PICTURE_WIDTH) $(addprefix --lef ,$(GDS_LEFS)) $(FINAL).def $@,$(BUILD)/picture_routing.log)

picture: $(BUILD)/place_repair.png $(FINAL).png $(FINAL).routing.png

# checks on the placed design
equivalence: $(BUILD)/place_repair.odb
	$(call equivalence,$(realpath $(BUILD))/equivalence,$(NETLIST),$(BUILD)/place_repair.v,$(BUILD)/stages)

early: $(BUILD)/place_repair.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/place_repair.def

floorplan-check: $(BUILD)/place_repair.odb
	python3 scripts/check_floorplan.py --level $(LEVEL) $(BUILD)/place_repair.def $(BUILD)/floorplan.def

cases:
	python3 model/generate.py

# standard-cell area of each unit, from a synthesis with every module kept;
# python3 scripts/unit_area.py OLD NEW compares two such reports
unit-area:
	mkdir -p $(BUILD)/unit_area
	$(call unit_area,$(BUILD)/unit_area/stat.txt) > $(BUILD)/unit_area/synthesis.log 2>&1

# failing clk_core setup paths of a layout at the grade's period, by unit and
# class; PATHS_SPEF empty estimates the wires from placement
PATHS_ODB = $(BUILD)/final.odb
PATHS_SPEF = $(FINAL).slow.spef
paths:
	$(call run_logged,ODB=$(PATHS_ODB) SPEF=$(PATHS_SPEF) REPORT=$(BUILD)/paths.txt $(LAYOUT) scripts/timing_paths.tcl,$(BUILD)/paths.log)
	python3 scripts/path_classes.py $(BUILD)/paths.txt

# worst clk_core setup slack of each path class of the routed layout at SS
classes:
	$(call run_logged,ODB=$(PATHS_ODB) SPEF=$(PATHS_SPEF) $(LAYOUT) scripts/slack_classes.tcl,$(BUILD)/classes.log)
	grep '^CLASS ' $(BUILD)/classes.log

# Sign-off of one level: the sign-off command in the level's own folder, then
# the own checks, which run even when the command fails, and the target fails
# if either did. Every level is compared with its rows of runs/signoff.csv;
# RECORD=1 renews the rows of the levels that it runs.
SIGNOFF_JOBS = 10
SIGNOFF_FLAGS = $(if $(filter 1,$(RECORD)),--record)
SIGNOFF_OUT = build/signoff/$(LEVEL)
.PHONY: signoff-level
signoff-level: final views gds synth
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

# both grades, one after another
signoff:
	@failed=0; for grade in 800 1g; do \
		$(MAKE) --no-print-directory signoff-level GRADE=$$grade || failed=1; \
	done; exit $$failed

# own sign-off checks, for targets that the sign-off command does not measure
# They read what the flow has built and build nothing themselves.
SCAN_NETLIST = $(FINAL).v
RESET_NETLIST = $(NETLIST)
CLOCK_TABLE_ss = $(FINAL).slow.clocks.csv
CLOCK_TABLE_ff = $(FINAL).fast.clocks.csv
SHARES_DEF = $(FINAL).def
SHARES_LEFS = $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
CHECKS = $(BUILD)/checks
OWN_CHECKS = scan-shift reset-x-rtl reset-x-synth clocks-ss clocks-ff cell-shares pin-plan

# A check passes only on its own PASS line and a zero exit, so a run that
# stops early or prints nothing fails.
own_check = mkdir -p $(CHECKS) && ($(2)) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -h '^CHECK ' $(CHECKS)/$(1).log || echo "CHECK $(1) FAIL no result, see $(CHECKS)/$(1).log"; \
	[ $$status -eq 0 ] && grep -q '^CHECK $(1) PASS' $(CHECKS)/$(1).log

.PHONY: own-checks $(OWN_CHECKS)
own-checks:
	@failed=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; exit $$failed

scan-shift:
	@$(call own_check,scan_shift,python3 scripts/scan_shift.py $(SCAN_NETLIST) --work $(CHECKS)/scan_shift --simulate '$(CHECK_SIMULATE)')

reset-x-rtl:
	@$(call own_check,reset_x_rtl,python3 scripts/reset_x.py reset_x_rtl --design $(DESIGN_JSON) --work $(CHECKS)/reset_x_rtl --simulate '$(CHECK_SIMULATE)')

reset-x-synth:
	@$(call own_check,reset_x_synth,python3 scripts/reset_x.py reset_x_synth --netlist $(RESET_NETLIST) --work $(CHECKS)/reset_x_synth --simulate '$(CHECK_SIMULATE)')

clocks-ss clocks-ff: clocks-%:
	@$(call own_check,clocks_$*,CLOCK_TABLE=$(CLOCK_TABLE_$*) CLOCK_CORNER=$* SKEW_SCHEDULE=$(SKEW_SCHEDULE) tclsh scripts/clock_figures.tcl)

cell-shares:
	@$(call own_check,cell_shares,python3 scripts/cell_shares.py $(SHARES_DEF) $(addprefix --lef ,$(SHARES_LEFS)))

# every signal pin of the abstract where the pin plan puts it
pin-plan:
	@$(call own_check,pin_plan,python3 scripts/pin_plan.py --check flow/pin_plan.csv $(FINAL).lef)

FORCE:
