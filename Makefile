# Oleaster-TSU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth synth-lane synth-top eq eq-lane eq-top eq-synth-lane eq-synth-top FORCE

BUILD := build
THREADS ?= 4
RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
SIGNOFF_DIR ?= /opt/signoff

# ASAP7 kit, slow corner, LVT ahead of SLVT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# The layout scripts read both from the environment
export FLOW_HOME PLATFORM_DIR
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
SLOW_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
SRAM_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEFS := $(LEF_DIR)/fakeram7_64x256.lef $(LEF_DIR)/fakeram_256x64.lef
WIRE_RC := $(PLATFORM_DIR)/setRC.tcl

include tools/tools.mk
include tools/sim.mk

all: synth eq

# Rewrite a stamp only when the hash of its inputs changes. A stage then reruns on new
# content and not on new dates.
# $(call stamp,FILE,INPUT_FILES,WORDS)
define stamp
	@mkdir -p $(dir $1)
	@{ echo '$3'; sha256sum $2; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "stamp: $1 changed"; fi
endef

# Results of synthesis
# COMPARE_WIDTH=2 builds a trial lane in a separate folder.
LANE_SYNTH := $(BUILD)/tsu_lane/synth$(if $(COMPARE_WIDTH),-cw$(COMPARE_WIDTH))
LANE_NETLIST := $(LANE_SYNTH)/tsu_lane.v
LANE_PARAMETERS := $(if $(COMPARE_WIDTH),COMPARE_WIDTH=$(COMPARE_WIDTH))
TOP_SYNTH := $(BUILD)/tsu/synth
TOP_NETLIST := $(TOP_SYNTH)/tsu.v

# Constraints by level and mode
LANE_SDC := constraints/tsu_lane.func.sdc
LANE_SHIFT_SDC := constraints/tsu_lane.shift.sdc
TOP_SDC := constraints/tsu.func.sdc
TOP_SHIFT_SDC := constraints/tsu.shift.sdc

# Layout steps
# flow/lane.mk and flow/top.mk add place-lane and place-top. They may set LANE_LAST_NETLIST
# and TOP_LAST_NETLIST to the last netlist of their flow, and LANE_LIBERTY and LANE_LEF to
# the slow lane view, which top synthesis then reads in place of a black box.
include flow/lane.mk
include flow/top.mk
include flow/top_clock.mk
include flow/flat.mk
include flow/handoff.mk
LANE_LAST_NETLIST ?= $(LANE_NETLIST)
TOP_LAST_NETLIST ?= $(TOP_NETLIST)
include flow/checks.mk
include flow/ir.mk
include flow/signoff.mk
# The top is synthesized against the placed lane's views, which are built first
LANE_VIEWS := $(if $(LANE_LIBERTY),$(LANE_LIBERTY) $(LANE_LEF))
include flow/eco.mk
include flow/eco_bench.mk
include flow/eco_status.mk
include flow/status_bench.mk
include flow/spares.mk
include flow/spares_checks.mk
include flow/eco_version.mk
include flow/version_bench.mk
include flow/eco_order.mk
include flow/formal.mk

# Synthesis
synth: synth-lane synth-top
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

$(LANE_SYNTH)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(LANE_SDC) $(SLOW_LIBS) $(SRAM_LIBS) $(TECH_LEF) $(CELL_LEFS) \
	  $(SRAM_LEFS) $(WIRE_RC) $(SYNTH_SCRIPTS),$(SYNTH_WORDS) $(LANE_PARAMETERS))

$(LANE_NETLIST): $(LANE_SYNTH)/inputs.sha
	$(call synthesize,tsu_lane,$(LANE_SYNTH),$(LANE_SDC),$(LANE_PARAMETERS),,$(SRAM_LIBS),$(SRAM_LEFS),0,$(RTL_FILES))

$(TOP_SYNTH)/inputs.sha: $(LANE_VIEWS) FORCE
	$(call stamp,$@,$(RTL_FILES) $(TOP_SDC) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEFS) $(WIRE_RC) \
	  $(LANE_VIEWS) $(SYNTH_SCRIPTS),$(SYNTH_WORDS))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha
	$(call synthesize,tsu,$(TOP_SYNTH),$(TOP_SDC),,tsu_lane,$(filter %.lib,$(LANE_VIEWS)),$(filter %.lef,$(LANE_VIEWS)),1,$(RTL_FILES))

# Equivalence with the RTL
# The synthesized netlists are proved whole. The last netlist of each flow has its scan
# chains, so it is proved with scan_en held at 0 and without the scan outputs.
eq: eq-synth-lane eq-synth-top eq-lane eq-top
eq-synth-lane: $(LANE_SYNTH)/eq/equivalent
eq-synth-top: $(TOP_SYNTH)/eq/equivalent
eq-lane: $(BUILD)/tsu_lane/eq/equivalent
eq-top: $(BUILD)/tsu/eq/equivalent

$(LANE_SYNTH)/eq/inputs.sha: $(LANE_NETLIST) FORCE
	$(call stamp,$@,$(LANE_NETLIST) $(RTL_FILES) $(PROOF_SCRIPTS),$(TOOL_VERSIONS) $(LANE_PARAMETERS))

$(LANE_SYNTH)/eq/equivalent: $(LANE_SYNTH)/eq/inputs.sha
	$(call prove,tsu_lane,$(@D),$(LANE_NETLIST),$(LANE_SYNTH)/stages,$(SLOW_LIBS) $(SRAM_LIBS),,,clk,,$(LANE_PARAMETERS),$(RTL_FILES))

$(TOP_SYNTH)/eq/inputs.sha: $(TOP_NETLIST) FORCE
	$(call stamp,$@,$(TOP_NETLIST) $(RTL_FILES) $(PROOF_SCRIPTS),$(TOOL_VERSIONS))

$(TOP_SYNTH)/eq/equivalent: $(TOP_SYNTH)/eq/inputs.sha
	$(call prove,tsu,$(@D),$(TOP_NETLIST),$(TOP_SYNTH)/stages,$(SLOW_LIBS),tsu_lane,,clk clk_reg,,,$(RTL_FILES))

$(BUILD)/tsu_lane/eq/inputs.sha: $(LANE_LAST_NETLIST) $(LANE_NETLIST) FORCE
	$(call stamp,$@,$(LANE_LAST_NETLIST) $(RTL_FILES) $(PROOF_SCRIPTS),$(TOOL_VERSIONS))

$(BUILD)/tsu_lane/eq/equivalent: $(BUILD)/tsu_lane/eq/inputs.sha
	$(call prove,tsu_lane,$(@D),$(LANE_LAST_NETLIST),$(LANE_SYNTH)/stages,$(SLOW_LIBS) $(SRAM_LIBS),,scan_out,clk,scan_en=0,,$(RTL_FILES))

$(BUILD)/tsu/eq/inputs.sha: $(TOP_LAST_NETLIST) $(TOP_NETLIST) FORCE
	$(call stamp,$@,$(TOP_LAST_NETLIST) $(RTL_FILES) $(PROOF_SCRIPTS),$(TOOL_VERSIONS))

$(BUILD)/tsu/eq/equivalent: $(BUILD)/tsu/eq/inputs.sha
	$(call prove,tsu,$(@D),$(TOP_LAST_NETLIST),$(TOP_SYNTH)/stages,$(SLOW_LIBS),tsu_lane,scan_out,clk clk_reg,scan_en=0,,$(RTL_FILES))

FORCE:

# Continuous-integration checks, as .ci/run calls them
.PHONY: test
test:
	bash tests/run_ci.sh

# Layout pictures for the README and the run records
.PHONY: picture-lane picture-top picture-bands
PICTURE = FLOW_ROOT=$(CURDIR)/flow QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pictures/layout.tcl

picture-lane: $(BUILD)/tsu_lane/layout/8_final.def
	EXTRA_LEFS="" DEF=$< RESOLUTION=0.4 PNG=$(CURDIR)/runs/lane.png $(PICTURE)

picture-top: $(BUILD)/tsu/layout/8_final.def $(LANE_LEF)
	EXTRA_LEFS="$(CURDIR)/$(LANE_LEF)" DEF=$< RESOLUTION=1.2 HIDE_LAYERS="M8 V8 M9" PNG=$(CURDIR)/runs/top.png \
	  $(PICTURE)

# A window over the return band at the channel between u_lane1 and u_lane2, with M6 and the stacks' pads
picture-bands: $(BUILD)/tsu/layout/8_final.def $(LANE_LEF)
	EXTRA_LEFS="$(CURDIR)/$(LANE_LEF)" DEF=$< RESOLUTION=0.06 SHOW_LAYERS="V5 M6 V6" \
	  AREA="335 228 425 283" PNG=$(CURDIR)/runs/top_bands.png $(PICTURE)
