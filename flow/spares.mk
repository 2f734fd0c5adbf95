# Release 1.4: spare cells in both levels

# The lane's spares go on the routed lane of release 1.1, and the top's on the routed top of
# release 1.3, with the spared lane in all eight places. Every cell and every other net's wires
# of each start stay as they are.
SPARE_SCRIPTS := flow/common/spare_cells.tcl flow/common/held_routing.tcl
LANE_SPARES := $(LANE_DIR)/9_spares
LANE_SPARES_GDS := $(LANE_DIR)/spares.gds
LANE_SPARES_VIEW_DIR := $(LANE_DIR)/views_spares
LANE_SPARES_VIEWS := $(LANE_SPARES_VIEW_DIR)/tsu_lane.lef \
  $(foreach corner,slow fast typical,$(LANE_SPARES_VIEW_DIR)/tsu_lane_$(corner).lib)

.PHONY: spares-lane

spares-lane: $(LANE_SPARES_GDS)

$(LANE_DIR)/stamps/spares: $(LANE_DIR)/stamps/finish FORCE
	$(call stamp,$@,flow/lane/spares.tcl $(SPARE_SCRIPTS) flow/scripts/merge_gds.py $(LANE_COMMON) $(LANE_SDC) $<,$(TOOL_VERSIONS))

$(LANE_SPARES).odb $(LANE_SPARES).def $(LANE_SPARES).v $(LANE_SPARES).spef $(LANE_SPARES_GDS) &: \
  $(LANE_DIR)/stamps/spares $(LANE_DIR)/8_final.odb
	$(call lane_stage,spares,9_spares)
	@grep '^spares:' $(LANE_DIR)/logs/9_spares.log
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --def $(LANE_SPARES).def --tech $(LAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --blackbox 'fakeram*' --out $(LANE_SPARES_GDS) > $(LANE_DIR)/logs/9_gds.log 2>&1 || \
	  { cat $(LANE_DIR)/logs/9_gds.log; echo "lane: GDS merge of the spared lane failed"; exit 1; }
	@grep '^merge:' $(LANE_DIR)/logs/9_gds.log

# Spares of the top, on the routed top of release 1.3
TOP_SPARES := $(TOP_DIR)/11_spares
TOP_SPARES_GDS := $(TOP_DIR)/spares.gds

.PHONY: spares-top

spares-top: $(TOP_SPARES_GDS)

# The spared top is timed on the spared lane's views
SPARES_CLOCK_ENV = $(TOP_CLOCK_ENV) LANE_SLOW_LIB=$(CURDIR)/$(LANE_SPARES_VIEW_DIR)/tsu_lane_slow.lib \
  LANE_FAST_LIB=$(CURDIR)/$(LANE_SPARES_VIEW_DIR)/tsu_lane_fast.lib

$(TOP_DIR)/stamps/spares: $(TOP_DIR)/stamps/eco_status $(LANE_SPARES_VIEWS) FORCE
	$(call stamp,$@,flow/top/spares.tcl $(SPARE_SCRIPTS) flow/scripts/merge_gds.py $(TOP_COMMON) $(TOP_SDC) \
	  $(LANE_SPARES_VIEWS) $<,$(TOOL_VERSIONS))

$(TOP_SPARES).odb $(TOP_SPARES).def $(TOP_SPARES).v $(TOP_SPARES).spef $(TOP_SPARES_GDS) &: \
  $(TOP_DIR)/stamps/spares $(TOP_DIR)/10_status.odb $(LANE_SPARES_GDS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: spares"
	@start=$$(date +%s); $(SPARES_CLOCK_ENV) $(PNR) flow/top/spares.tcl > $(TOP_DIR)/logs/11_spares.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/11_spares.log; echo "top: spares failed, see $(TOP_DIR)/logs/11_spares.log"; exit 1; }; \
	  echo "top: spares took $$(( $$(date +%s) - start )) s"
	@grep '^spares:' $(TOP_DIR)/logs/11_spares.log
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --def $(TOP_SPARES).def --tech $(LAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE_VIEW_DIR)/tsu_lane.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(LANE_SPARES_GDS)) --blackbox 'fakeram*' --out $(TOP_SPARES_GDS) \
	  > $(TOP_DIR)/logs/11_gds.log 2>&1 || \
	  { cat $(TOP_DIR)/logs/11_gds.log; echo "top: GDS merge of the spared top failed"; exit 1; }
	@grep '^merge:' $(TOP_DIR)/logs/11_gds.log

# Show that the spares changed the lane only at the spare cells and their tie wires
# The spared lane keeps its LEF, and its GDS differs from release 1.1's only inside the
# outlines of the spare cells and the shapes of their tie nets.
LANE_SPARES_CHECK := $(LANE_DIR)/spares_check
SPARES_XOR_SELF_TEST := $(BUILD)/checks/spares_xor

.PHONY: check-spares-lane check-spares-xor-self-test

$(LANE_SPARES_CHECK)/shapes.txt: $(LANE_SPARES).odb flow/scripts/spare_shapes.tcl
	@mkdir -p $(@D)
	SHAPES_DB=$(CURDIR)/$< SHAPES_OUT=$(CURDIR)/$@ $(PNR) flow/scripts/spare_shapes.tcl | grep '^spare shapes:'

# The gate and V0 shapes of a cell overhang its outline by up to 9 nm at the row edges.
SPARES_CELL_OVERHANG := 0.01

$(LANE_SPARES_CHECK)/cells.txt: $(LANE_DIR)/8_final.def $(LANE_SPARES).def flow/scripts/spare_regions.py
	@mkdir -p $(@D)
	python3 -B flow/scripts/spare_regions.py --start $(LANE_DIR)/8_final.def --result $(LANE_SPARES).def \
	  $(addprefix --lef ,$(CELL_LEFS)) --grow $(SPARES_CELL_OVERHANG) --out $@

# The XOR takes release 1.1's lane GDS where LANE_REFERENCE_GDS gives it, and this build's
# final.gds otherwise, which make lane-unchanged compares with release 1.1's.
SPARES_REFERENCE_GDS = $(or $(LANE_REFERENCE_GDS),$(LANE_GDS))

check-spares-lane: $(LANE_SPARES_CHECK)/shapes.txt $(LANE_SPARES_CHECK)/cells.txt $(LANE_GDS) $(LANE_SPARES_GDS) \
  flow/scripts/gds_xor.py
	@cat $(LANE_SPARES_CHECK)/shapes.txt $(LANE_SPARES_CHECK)/cells.txt > $(LANE_SPARES_CHECK)/allowed.txt
	@echo "spares: XOR of $(LANE_SPARES_GDS) against $(SPARES_REFERENCE_GDS)"
	$(PYTHON_EXE) flow/scripts/gds_xor.py --first $(SPARES_REFERENCE_GDS) --second $(LANE_SPARES_GDS) --cell tsu_lane \
	  --allow $(LANE_SPARES_CHECK)/allowed.txt

# Test the XOR on boxes that leave out the tie wires
# Only a FAIL verdict on the metal layers passes.
check-spares-xor-self-test: $(LANE_SPARES_CHECK)/cells.txt $(LANE_GDS) $(LANE_SPARES_GDS) flow/scripts/gds_xor.py
	@mkdir -p $(SPARES_XOR_SELF_TEST)
	@if $(PYTHON_EXE) flow/scripts/gds_xor.py --first $(LANE_GDS) --second $(LANE_SPARES_GDS) --cell tsu_lane \
	  --allow $(LANE_SPARES_CHECK)/cells.txt > $(SPARES_XOR_SELF_TEST)/xor.log 2>&1; then \
	  cat $(SPARES_XOR_SELF_TEST)/xor.log; echo "spares xor self-test: FAIL, the XOR passed without the tie wires"; exit 1; fi
	@grep -E '^gds xor: layer (19|20|30)/0 differs' $(SPARES_XOR_SELF_TEST)/xor.log || \
	  { cat $(SPARES_XOR_SELF_TEST)/xor.log; echo "spares xor self-test: FAIL, the XOR broke for another reason"; exit 1; }
	@echo "spares xor self-test: PASS, the XOR fails where the tie wires are left out"

# Views of the spared lane, one corner per session

.PHONY: views-spares-lane check-spares-views check-spares-views-self-test

views-spares-lane: $(LANE_SPARES_VIEWS)

$(LANE_DIR)/stamps/views_spares: $(LANE_DIR)/stamps/spares FORCE
	$(call stamp,$@,flow/lane/views_spares.tcl $(LANE_COMMON) $(LANE_SDC) $<,$(TOOL_VERSIONS))

$(LANE_SPARES_VIEW_DIR)/tsu_lane.lef $(LANE_SPARES_VIEW_DIR)/tsu_lane_slow.lib &: $(LANE_DIR)/stamps/views_spares \
  $(LANE_SPARES).odb
	$(call lane_stage,views_spares,9_views_spares_slow,VIEW_CORNER=slow)

$(LANE_SPARES_VIEW_DIR)/tsu_lane_fast.lib: $(LANE_DIR)/stamps/views_spares $(LANE_SPARES).odb
	$(call lane_stage,views_spares,9_views_spares_fast,VIEW_CORNER=fast)

$(LANE_SPARES_VIEW_DIR)/tsu_lane_typical.lib: $(LANE_DIR)/stamps/views_spares $(LANE_SPARES).odb
	$(call lane_stage,views_spares,9_views_spares_typical,VIEW_CORNER=typical)

# Compare the spared lane's views with release 1.1's
# The LEF must match byte for byte. The timing models must have the same pins, arcs and
# tables. The tie wires couple to the nets beside them, so a value may move a little. The
# limits are far inside the lane's boundary margins, and the top is signed off on the spared
# lane's own views.
SPARES_ARC_LIMIT_PS ?= 5.0
SPARES_LOAD_LIMIT_FF ?= 1.0

check-spares-views: $(LANE_SPARES_VIEWS) $(LANE_VIEWS_FINAL) flow/scripts/lib_compare.py
	@cmp $(LANE_VIEW_DIR)/tsu_lane.lef $(LANE_SPARES_VIEW_DIR)/tsu_lane.lef || \
	  { echo "spares views: FAIL, the spared lane's LEF differs from release 1.1's"; exit 1; }
	@echo "spares views: tsu_lane.lef equals release 1.1's ($$(sha256sum < $(LANE_SPARES_VIEW_DIR)/tsu_lane.lef | cut -c1-16))"
	@for corner in slow fast typical; do \
	  python3 -B flow/scripts/lib_compare.py --first $(LANE_VIEW_DIR)/tsu_lane_$$corner.lib \
	    --second $(LANE_SPARES_VIEW_DIR)/tsu_lane_$$corner.lib --limit-ps $(SPARES_ARC_LIMIT_PS) \
	    --limit-ff $(SPARES_LOAD_LIMIT_FF) || exit 1; done
	@echo "spares views: PASS, the spared lane keeps its abstract, pins and timing arcs"

# Test the view check on a limit that the spared lane cannot meet
check-spares-views-self-test: $(LANE_SPARES_VIEWS) $(LANE_VIEWS_FINAL) flow/scripts/lib_compare.py
	@if $(MAKE) --no-print-directory check-spares-views SPARES_LOAD_LIMIT_FF=0.001 > $(LANE_DIR)/logs/views_self_test.log 2>&1; then \
	  cat $(LANE_DIR)/logs/views_self_test.log; echo "spares views self-test: FAIL, a limit of 0.001 fF passed"; exit 1; fi
	@grep 'lib compare: FAIL' $(LANE_DIR)/logs/views_self_test.log || \
	  { cat $(LANE_DIR)/logs/views_self_test.log; echo "spares views self-test: FAIL, the check broke for another reason"; exit 1; }
	@echo "spares views self-test: PASS, the check fails on a pin-load limit of 0.001 fF"

# Check the top's spare stage against the routed top of release 1.3
.PHONY: check-spares-top

check-spares-top: $(TOP_DIR)/10_status.def $(TOP_SPARES).def flow/scripts/eco_routes.py
	python3 -B flow/scripts/eco_routes.py --start $(TOP_DIR)/10_status.def --result $(TOP_SPARES).def

# Prove the spared top equal to the release 1.3 RTL, with scan held off
SPARES_EQ_DIR := $(BUILD)/eco/spares/eq

$(SPARES_EQ_DIR)/inputs.sha: $(TOP_SPARES).v $(STATUS_SOURCE)/applied $(STATUS_NETLIST) FORCE
	$(call stamp,$@,$(TOP_SPARES).v $(STATUS_RTL_FILES) $(PROOF_SCRIPTS),$(TOOL_VERSIONS))

$(SPARES_EQ_DIR)/equivalent: $(SPARES_EQ_DIR)/inputs.sha
	$(call prove,tsu,$(@D),$(TOP_SPARES).v,$(STATUS_SYNTH)/stages,$(SLOW_LIBS),tsu_lane,scan_out,clk clk_reg,scan_en=0,,$(STATUS_RTL_FILES))

.PHONY: eq-spares
eq-spares: $(SPARES_EQ_DIR)/equivalent

# A spare flop in use, on a copy of 11_spares (DR-39)
# The copy clocks one spine spare flop from its group's leaf buffer, stitches it into a chain
# through the group's hold cells and is timed by the sign-off command in both modes. Nothing
# of it ships.
SPARE_FLOP_DIR := $(BUILD)/cases/spare_flop
SPARE_FLOP_CASE := tests/cases/spare_flop

.PHONY: spare-flop-case spare-flop-timing

spare-flop-case: $(SPARE_FLOP_DIR)/spare_flop.gds

$(SPARE_FLOP_DIR)/spare_flop.def $(SPARE_FLOP_DIR)/spare_flop.gds &: $(SPARE_FLOP_CASE)/use_spare_flop.tcl \
  $(TOP_SPARES).odb $(LANE_SPARES_GDS) flow/common/held_routing.tcl
	@mkdir -p $(SPARE_FLOP_DIR)
	@echo "spare flop: building the copy in $(SPARE_FLOP_DIR)"
	@$(SPARES_CLOCK_ENV) SPARE_FLOP_START=$(CURDIR)/$(TOP_SPARES).odb SPARE_FLOP_OUT=$(CURDIR)/$(SPARE_FLOP_DIR) \
	  $(PNR) $(SPARE_FLOP_CASE)/use_spare_flop.tcl > $(SPARE_FLOP_DIR)/spare_flop.log 2>&1 || \
	  { tail -20 $(SPARE_FLOP_DIR)/spare_flop.log; echo "spare flop: the copy failed"; exit 1; }
	@grep '^spare flop:' $(SPARE_FLOP_DIR)/spare_flop.log
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --def $(SPARE_FLOP_DIR)/spare_flop.def --tech $(LAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE_VIEW_DIR)/tsu_lane.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(LANE_SPARES_GDS)) --blackbox 'fakeram*' --out $(SPARE_FLOP_DIR)/spare_flop.gds \
	  > $(SPARE_FLOP_DIR)/gds.log 2>&1 || { cat $(SPARE_FLOP_DIR)/gds.log; exit 1; }

spare-flop-timing: $(SPARE_FLOP_DIR)/spare_flop.gds
	signoff run $(SPARE_FLOP_CASE)/tsu_spare_flop.toml --only timing -j $(THREADS) --out $(BUILD)/signoff/spare_flop

# Pictures of both levels with the spare cells in red
.PHONY: picture-spares

picture-spares: $(LANE_SPARES).def $(TOP_SPARES).def $(LANE_LEF)
	@mkdir -p $(LANE_SPARES_CHECK)
	@grep -o '^ *- spare_[a-z0-9_]*' $(LANE_SPARES).def | sed 's/^ *- //' > $(LANE_SPARES_CHECK)/spare_cells.txt
	@grep -o '^ *- spare_[a-z0-9_]*' $(TOP_SPARES).def | sed 's/^ *- //' > $(LANE_SPARES_CHECK)/top_spare_cells.txt
	python3 -B flow/pictures/eco_cells.py --def $(LANE_SPARES).def $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS)) \
	  --added $(LANE_SPARES_CHECK)/spare_cells.txt --area 0 0 174.528 129.6 --resolution 0.2 --mark 0.2 \
	  --out runs/lane_spares.png
	python3 -B flow/pictures/eco_cells.py --def $(TOP_SPARES).def $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS) $(LANE_LEF)) \
	  --added $(LANE_SPARES_CHECK)/top_spare_cells.txt --area 0 0 733.104 367.2 --resolution 0.8 --mark 0.8 \
	  --out runs/top_spares.png
