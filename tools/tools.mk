SYNTHESIS = gatesyn tools/synthesis.tcl
LAYOUT = laypnr -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# messages of the layout tool for a constraint name that matches nothing
UNMATCHED_NAME_MESSAGES = STA-0(363|366|471)|not found\.

PLATFORM = /opt/orfs/flow/platforms/asap7
KIT_LIBS = $(foreach vt,RVT LVT SLVT,\
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(foreach macro,fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64,\
	$(PLATFORM)/lib/NLDM/$(macro).lib)

# synthesis: netlist, stages for the equivalence check, reports
define synthesize
	$(SYNTHESIS) $(1) $(2) $(3) constraints/func.sdc $(RTL_FILES)
endef

# synthesis with every module kept, for the area of each unit
define unit_area
	gatesyn tools/unit_area.tcl $(1) constraints/func.sdc $(RTL_FILES)
endef

# equivalence of the placed netlist with the RTL, in two proofs
# The RTL is proved against the synthesized netlist with the synthesis stages
# as hints, then that netlist against the placed one. eqcheck refuses paths
# through links and inputs in its own folder, so each proof runs in the real
# build folder with its inputs one folder below. scan_en is held low and the
# scan outputs are taken off every design.
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(KIT_LIBS) $(MACRO_LIBS)))
EQ_COMMON = "verilog_design1_top: '$(DESIGN)'" "verilog_design2_top: '$(DESIGN)'" \
	"liberty_files: [$(EQ_LIBERTY)]" "mode: replace" "coarse_cells: true" \
	"clock: [clk_core, clk_vec, clk_pkt, pclk, scan_clk]" "control_rule: off" \
	"constants: {scan_en: 0}" "threads: 4" "budget_wall_s: 900" \
	"report_json: report.json" "log_file: eqcheck.log"

# The reference holds a few x values where the RTL leaves a value open, which
# the netlist may fill as it likes, hence golden_x: dont_care.
define equivalence
	rm -rf $(1) && mkdir -p $(1)/synthesis/in $(1)/layout/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(KIT_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
		--findings $(1)/synthesis/in/ref.found -o $(1)/synthesis/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
	python3 tools/without_port.py scan_out < $(2) > $(1)/synthesis/in/net.v
	cp -r $(4) $(1)/synthesis/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
		$(EQ_COMMON) "golden_x: dont_care" "hints: ['in/stages']" > $(1)/synthesis/job.yaml
	cp $(1)/synthesis/in/net.v $(1)/layout/in/synth.v
	python3 tools/without_port.py scan_out < $(3) > $(1)/layout/in/placed.v
	printf '%s\n' "input_paths:" "  - ['in/synth.v']" "  - ['in/placed.v']" \
		$(EQ_COMMON) "golden_x: free" > $(1)/layout/job.yaml
	cd $(1)/synthesis && eqcheck --config job.yaml > run.log 2>&1 || (tail -n 20 run.log; exit 1)
	tail -n 1 $(1)/synthesis/run.log
	cd $(1)/layout && eqcheck --config job.yaml > run.log 2>&1 || (tail -n 20 run.log; exit 1)
	tail -n 1 $(1)/layout/run.log
endef
comma := ,
empty :=
space := $(empty) $(empty)

# own sign-off checks
# The scripts fill in {top} and {files}. The simulator runs in four states from
# an unknown start, with the cells' timing checks off.
CHECK_SIMULATE = poppy sim -nospecify --threads 2 --top {top} -f {files}
