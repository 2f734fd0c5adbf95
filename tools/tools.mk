# Tool commands and options

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; eqcheck --version 2>&1 | head -1; laypnr -version 2>&1 | head -1)
SYNTH_SCRIPTS := tools/tools.mk tools/synth.tcl
PROOF_SCRIPTS := tools/tools.mk tools/equivalence.py tools/equivalence.yaml.in tools/remove_ports.py

# Synthesis
# $(call synthesize,TOP,FOLDER,SDC,PARAMETERS,BLACKBOXES,MACRO_LIBS,MACRO_LEFS,RESET_FLOPS,RTL)
# RESET_FLOPS 1 allows flops with an asynchronous reset, which the script then admits only
# where a reset pin drives that reset.
SYNTH_SLVT_MAX_PCT := 35
SYNTH_RESET_PORTS := rst_n rst_reg_n test_mode
define synthesize
	@mkdir -p $2
	@SYNTH_TOP=$1 SYNTH_OUT=$2 SYNTH_SDC=$3 SYNTH_PARAMETERS="$4" SYNTH_BLACKBOXES="$5" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$6" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $7" \
	SYNTH_WIRE_RC=$(WIRE_RC) SYNTH_RESET_FLOPS=$8 SYNTH_RESET_PORTS="$(SYNTH_RESET_PORTS)" \
	SYNTH_SLVT_MAX_PCT=$(SYNTH_SLVT_MAX_PCT) SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$9" gatesyn tools/synth.tcl 2>&1 | tee $2/synth.log | sed -un '/^synthesis:\|ERROR\|FLOW-04[0-2]/p'
endef
SYNTH_WORDS = $(TOOL_VERSIONS)

# Equivalence of a netlist with the RTL
# $(call prove,TOP,FOLDER,NETLIST,HINTS,LIBS,BLACKBOXES,REMOVED_PORTS,CLOCKS,CONSTANTS,PARAMETERS,RTL)
define prove
	@mkdir -p $2
	@python3 -B tools/equivalence.py --work $2 --top $1 --netlist $3 --hints $4 \
	  $(addprefix --lib ,$5) $(addprefix --blackbox ,$6) $(addprefix --remove-port ,$7) \
	  $(addprefix --clock ,$8) $(addprefix --constant ,$9) $(addprefix --parameter ,$(10)) \
	  --threads $(THREADS) $(11)
endef

# Place and route
# The layout scripts in flow/ use OpenROAD commands and run one session per stage.
PNR := laypnr -no_init -no_splash -exit -threads $(THREADS)
