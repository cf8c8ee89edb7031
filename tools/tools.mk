LANE_THREADS ?= 8
LANE_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LANE_EQUIVALENCE_LIBRARIES = $(sort $(wildcard $(LANE_LIBRARY_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(wildcard $(LANE_LIBRARY_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))

# synthesis
define lane_synthesize
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	rm -rf $(LANE_DIR)/synth_stages
	LANE_TOP=smj_lane LANE_THREADS=$(LANE_THREADS) LANE_RTL_FILES="$(LANE_RTL)" LANE_SDC=$(LANE_SDC) \
	  LANE_NETLIST=$(LANE_DIR)/1_synth.v LANE_STAGES=$(LANE_DIR)/synth_stages LANE_REPORTS=$(LANE_DIR)/reports \
	  gatesyn tools/synth.tcl > $(LANE_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/logs/1_synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(LANE_DIR)/logs/1_synth.log
endef

# place and route
# The placement seed and the buffering of nets under case analysis are laypnr's own options.
# Without the second, repair leaves every scan enable on the one scan_en net.
LANE_PLACEMENT_OPTIONS = -random_seed 7
LANE_REPAIR_OPTIONS = -case_ports
# The skew bound of the tree and hold repair of the missing ends alone are laypnr's own options too.
# Without the bound the tree builder may spend skew on late paths, where sign-off holds port registers to 30 ps of the mean.
# Without the second, each repair after the tree pads again every end near the margin, some hundreds of buffers a stage.
LANE_CLOCK_TREE_OPTIONS = -max_skew 30
LANE_HOLD_OPTIONS = -hold_missed_only

# $(1) is the script under flow/, $(2) the log's name.
define lane_layout
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	LANE_BUILD_DIR=$(LANE_DIR) LANE_SDC=$(LANE_SDC) LANE_SHIFT_SDC=$(LANE_SHIFT_SDC) LANE_GRADE=$(GRADE) \
	  LANE_PLACEMENT_OPTIONS="$(LANE_PLACEMENT_OPTIONS)" LANE_REPAIR_OPTIONS="$(LANE_REPAIR_OPTIONS)" \
	  LANE_CLOCK_TREE_OPTIONS="$(LANE_CLOCK_TREE_OPTIONS)" LANE_HOLD_OPTIONS="$(LANE_HOLD_OPTIONS)" \
	  laypnr -threads $(LANE_THREADS) -no_init -exit flow/$(1).tcl > $(LANE_DIR)/logs/$(2).log 2>&1 \
	  || { tail -30 $(LANE_DIR)/logs/$(2).log; exit 1; }
endef

# equivalence
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs one below.
LANE_EQUIVALENCE_JOB = tools/eqcheck_lane.yaml
LANE_EQUIVALENCE_DIR = $(abspath $(realpath $(LANE_DIR)))/equivalence
define lane_equivalence
	rm -rf $(LANE_EQUIVALENCE_DIR)
	mkdir -p $(LANE_EQUIVALENCE_DIR)/inputs
	gatesyn ref --top smj_lane $(foreach lib,$(LANE_EQUIVALENCE_LIBRARIES),--lib $(lib)) \
	  --lib $(LANE_LIBRARY_DIR)/fakeram_256x64.lib --remove-port scan_out \
	  --findings $(LANE_EQUIVALENCE_DIR)/inputs/findings.txt \
	  -o $(LANE_EQUIVALENCE_DIR)/inputs/reference.v $(LANE_RTL) > $(LANE_DIR)/logs/5_reference.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/logs/5_reference.log; exit 1; }
	cp $(LANE_DIR)/4_place_equivalence.v $(LANE_EQUIVALENCE_DIR)/inputs/netlist.v
	cp -r $(LANE_DIR)/synth_stages $(LANE_EQUIVALENCE_DIR)/inputs/stages
	sed -e 's#@LIBRARIES@#$(foreach lib,$(LANE_EQUIVALENCE_LIBRARIES) $(LANE_LIBRARY_DIR)/fakeram_256x64.lib,'\''$(lib)'\'',)#' \
	  -e 's#,\]#]#' -e 's#@THREADS@#$(LANE_THREADS)#' $(LANE_EQUIVALENCE_JOB) > $(LANE_EQUIVALENCE_DIR)/job.yaml
	cd $(LANE_EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.txt 2>&1 || { tail -20 run.txt; exit 1; }
	grep -i verdict $(LANE_EQUIVALENCE_DIR)/run.txt | tee $(LANE_EQUIVALENCE_DIR)/verdict.txt
endef

# engine top
define engine_synthesize
	@mkdir -p $(ENGINE_DIR)/logs $(ENGINE_DIR)/reports
	rm -rf $(ENGINE_DIR)/synth_stages
	gatesyn tools/synth_engine.tcl > $(ENGINE_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(ENGINE_DIR)/logs/1_synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ENGINE_DIR)/logs/1_synth.log
endef

ENGINE_PLACEMENT_OPTIONS = -random_seed 1
ENGINE_REPAIR_OPTIONS = -case_ports
# The top's tree spends no skew on timing: sign-off holds its port registers to 55 ps of the mean arrival, and the lanes'
# registers must stay with the top's. A bound of 75 ps is what the tree builder can keep after its reserve for routing.
ENGINE_CLOCK_TREE_OPTIONS = -useful_skew 0 -max_skew 75
ENGINE_HOLD_OPTIONS = -hold_missed_only
ENGINE_HOOKS = tools/engine_hooks.tcl

# $(1) is the script under flow/, $(2) the log's name.
define engine_layout
	@mkdir -p $(ENGINE_DIR)/logs $(ENGINE_DIR)/reports
	ENGINE_PLACEMENT_OPTIONS="$(ENGINE_PLACEMENT_OPTIONS)" ENGINE_REPAIR_OPTIONS="$(ENGINE_REPAIR_OPTIONS)" \
	  ENGINE_CLOCK_TREE_OPTIONS="$(ENGINE_CLOCK_TREE_OPTIONS)" ENGINE_HOLD_OPTIONS="$(ENGINE_HOLD_OPTIONS)" \
	  ENGINE_HOOKS=$(ENGINE_HOOKS) laypnr -threads $(ENGINE_THREADS) -no_init -exit flow/$(1).tcl > $(ENGINE_DIR)/logs/$(2).log 2>&1 \
	  || { tail -30 $(ENGINE_DIR)/logs/$(2).log; exit 1; }
endef
