# ============================================================================
# signoff_checks.mk              Flat timing and supply current density
# ============================================================================

SIGNOFF_CHECKS_BUILD ?= build/checks2
LANE_SIGNOFF_RUN     ?= build/signoff/rbs_lane
TOP_SIGNOFF_RUN      ?= build/signoff/rbs_top

.PHONY: flat-timing flat-caps edge-views current-density

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

FLAT_TOP_NETLIST     ?= $(TOP_SIGNOFF_RUN)/layout/final.v
FLAT_TOP_PARASITICS  ?= $(TOP_SIGNOFF_RUN)/parasitics
FLAT_LANE_NETLIST    ?= $(LANE_SIGNOFF_RUN)/layout/final.v
FLAT_LANE_PARASITICS ?= $(LANE_SIGNOFF_RUN)/parasitics
FLAT_ROOT            ?= .
FLAT_SDC             ?= constraints/rbs_top.sdc
FLAT_LANES           ?= g_lane\[0\].u_lane g_lane\[1\].u_lane g_lane\[2\].u_lane g_lane\[3\].u_lane
FLAT_MODES           ?= func shift mbist
FLAT_CORNERS         ?= slow fast
FLAT_JOBS            ?= 2
FLAT_BUILD           ?= $(SIGNOFF_CHECKS_BUILD)/flat_timing

FLAT_PARASITICS      ?= $(SIGNOFF_CHECKS_BUILD)/flat_spef

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_SPEF_NAMES := $(foreach corner,$(FLAT_CORNERS),$(if $(filter slow,$(corner)),slow_1p08V_125C,fast_1p32V_m40C))

# One SPEF of the whole design for each corner, stitched from the top's and
# the lane's sign-off extraction (tests/flat_timing/stitch_spef.py). It is
# made again when the content of its inputs changes.
.PHONY: flat-spef
flat-spef:
	@mkdir -p $(FLAT_PARASITICS)
	@for name in $(FLAT_SPEF_NAMES); do \
	  top=$(FLAT_TOP_PARASITICS)/$$name.spef; lane=$(FLAT_LANE_PARASITICS)/$$name.spef; \
	  out=$(FLAT_PARASITICS)/$$name.spef; \
	  sum=$$(cat $$top $$lane tests/flat_timing/stitch_spef.py | md5sum | cut -d' ' -f1) || exit 1; \
	  if [ -f $$out ] && [ "$$(cat $$out.md5 2>/dev/null)" = "$$sum" ]; then continue; fi; \
	  rm -f $$out $$out.md5; \
	  python3 tests/flat_timing/stitch_spef.py $$top $$lane $$out.part $(FLAT_LANES) || exit 1; \
	  mv $$out.part $$out; echo $$sum > $$out.md5; \
	done

# Every session runs, even after a failure, and the summary then judges all.
flat-timing: flat-spef
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(addprefix $(FLAT_BUILD)/,$(addsuffix .rpt,$(FLAT_SESSIONS)))
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix flat-timing-,$(FLAT_SESSIONS)) || true
	@status=0; \
	printf '%-14s %10s %10s  %s\n' session "setup (ns)" "hold (ns)" verdict; \
	for session in $(FLAT_SESSIONS); do \
	  report=$(FLAT_BUILD)/$$session.rpt; \
	  setup=$$(awk '$$1 == "setup" && NF == 3 { print $$2 }' $$report 2>/dev/null); \
	  hold=$$(awk '$$1 == "hold" && NF == 3 { print $$2 }' $$report 2>/dev/null); \
	  verdict=$$(sed -n 's/^flat-timing: \(PASS\|FAIL\)$$/\1/p' $$report 2>/dev/null); \
	  printf '%-14s %10s %10s  %s\n' $$session "$${setup:--}" "$${hold:--}" "$${verdict:-FAIL (no verdict, see $(FLAT_BUILD)/$$session.log)}"; \
	  grep -h '^flat-timing: ' $$report 2>/dev/null | grep -v ': \(PASS\|FAIL\)$$' | sed 's/^/  /'; \
	  [ "$$verdict" = PASS ] || status=1; \
	done; \
	[ $$status = 0 ] && echo "flat-timing: PASS" || echo "flat-timing: FAIL"; \
	exit $$status

flat-timing-%:
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_ROOT=$(FLAT_ROOT) FLAT_SDC='$(FLAT_SDC)' FLAT_LANES='$(FLAT_LANES)' \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  FLAT_PARASITICS=$(FLAT_PARASITICS) \
	  FLAT_REPORT=$(FLAT_BUILD)/$*.rpt \
	  sta -no_init -no_splash -exit tests/flat_timing/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1

# The capacitance that flat timing counts on each top net that reaches a
# lane pin must equal the net's total in the top's SPEF plus the totals of
# the lane nets behind its pins in the lane's SPEF
# (tests/flat_timing/edge_caps.py reads both on their own), within
# FLAT_CAPS_TOLERANCE of the sum.
FLAT_CAPS_TOLERANCE ?= 1e-4
FLAT_CAPS_BUILD     ?= $(SIGNOFF_CHECKS_BUILD)/flat_caps

flat-caps: flat-spef
	@mkdir -p $(FLAT_CAPS_BUILD)
	@rm -f $(FLAT_CAPS_BUILD)/*.rpt $(FLAT_CAPS_BUILD)/*.txt
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  case $$corner in slow) name=slow_1p08V_125C;; fast) name=fast_1p32V_m40C;; *) name=$$corner;; esac; \
	  table=$(FLAT_CAPS_BUILD)/$$corner.txt; report=$(FLAT_CAPS_BUILD)/$$corner.rpt; \
	  if python3 tests/flat_timing/edge_caps.py $(FLAT_TOP_PARASITICS)/$$name.spef \
	       $(FLAT_LANE_PARASITICS)/$$name.spef $$table $(FLAT_LANES) > $(FLAT_CAPS_BUILD)/$$corner.log 2>&1 && \
	     CAPS_CORNER=$$corner CAPS_TOP_NETLIST=$(FLAT_TOP_NETLIST) CAPS_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	       CAPS_SPEF=$(FLAT_PARASITICS)/$$name.spef CAPS_TABLE=$$table CAPS_REPORT=$$report \
	       CAPS_TOLERANCE=$(FLAT_CAPS_TOLERANCE) \
	       sta -no_init -no_splash -exit tests/flat_timing/edge_caps.tcl >> $(FLAT_CAPS_BUILD)/$$corner.log 2>&1 && \
	     grep -qx 'flat-caps: PASS' $$report; then \
	    echo "$$corner: PASS ($$(sed -n 's/^Nets checked: //p' $$report) nets, largest difference $$(sed -n 's/^Largest difference: //p' $$report))"; \
	  else \
	    status=1; echo "$$corner: FAIL (see $(FLAT_CAPS_BUILD)/$$corner.log)"; \
	    grep -h '^edge-caps: \|^flat-caps: ' $(FLAT_CAPS_BUILD)/$$corner.log | grep -v ': \(PASS\|FAIL\)$$' | sed 's/^/  /'; \
	  fi; \
	done; \
	[ $$status = 0 ] && echo "flat-caps: PASS" || echo "flat-caps: FAIL"; \
	exit $$status

# ----------------------------------------------------------------------------
# Lane edges: the top's views against flat timing
# ----------------------------------------------------------------------------

# The top's own sign-off reads the lane's Liberty views; flat timing reads
# its netlist and parasitics. For every lane port, in every mode and at
# both corners, the worst setup and hold slack through the port is found
# both ways, and the two must agree within EDGE_TOLERANCE (ns).
EDGE_LANE_VIEWS ?= build/rbs_lane/views
EDGE_TOLERANCE  ?= 0.010
EDGE_JOBS       ?= 4
EDGE_BUILD      ?= $(SIGNOFF_CHECKS_BUILD)/edge_views
EDGE_TABLES     := $(foreach session,$(FLAT_SESSIONS),$(session).views $(session).flat)

edge-views: flat-spef
	@mkdir -p $(EDGE_BUILD)
	@rm -f $(EDGE_BUILD)/*.txt $(EDGE_BUILD)/edge_views.rpt
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(EDGE_JOBS) $(addprefix edge-views-,$(EDGE_TABLES)) || true
	@python3 tests/edge_views/edge_compare.py $(EDGE_TOLERANCE) $(EDGE_BUILD)/edge_views.rpt $(EDGE_BUILD) $(FLAT_SESSIONS)

edge-views-%:
	@session=$(basename $*); \
	EDGE_KIND=$(subst .,,$(suffix $*)) EDGE_MODE=$$(echo $$session | cut -d_ -f1) EDGE_CORNER=$$(echo $$session | cut -d_ -f2) \
	  EDGE_ROOT=$(FLAT_ROOT) EDGE_SDC='$(FLAT_SDC)' EDGE_LANES='$(FLAT_LANES)' \
	  EDGE_TOP_NETLIST=$(FLAT_TOP_NETLIST) EDGE_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
	  EDGE_LANE_NETLIST=$(FLAT_LANE_NETLIST) EDGE_FLAT_PARASITICS=$(FLAT_PARASITICS) \
	  EDGE_LANE_VIEWS=$(EDGE_LANE_VIEWS) EDGE_TABLE=$(EDGE_BUILD)/$*.txt \
	  sta -no_init -no_splash -exit tests/edge_views/edge_paths.tcl > $(EDGE_BUILD)/$*.log 2>&1

# ----------------------------------------------------------------------------
# Current density
# ----------------------------------------------------------------------------

# Each level is judged on its own sign-off run, from the layout and the
# current files that its ir check wrote.
DENSITY_LEVELS       ?= rbs_lane rbs_top
DENSITY_RUN_rbs_lane ?= $(LANE_SIGNOFF_RUN)
DENSITY_RUN_rbs_top  ?= $(TOP_SIGNOFF_RUN)
DENSITY_LEF          ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
DENSITY_JOBS         ?= 2
DENSITY_BUILD        ?= $(SIGNOFF_CHECKS_BUILD)/current_density

current-density:
	@mkdir -p $(DENSITY_BUILD)
	@rm -f $(addprefix $(DENSITY_BUILD)/,$(addsuffix .rpt,$(DENSITY_LEVELS)))
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(DENSITY_JOBS) $(addprefix current-density-,$(DENSITY_LEVELS)) || true
	@status=0; \
	for level in $(DENSITY_LEVELS); do \
	  report=$(DENSITY_BUILD)/$$level.rpt; \
	  [ -f $$report ] || report=$(DENSITY_BUILD)/$$level.log; \
	  echo "$$level:"; \
	  grep -h '^current-density: ' $$report 2>/dev/null | sed 's/^/  /'; \
	  grep -q '^current-density: PASS$$' $$report 2>/dev/null || status=1; \
	done; \
	[ $$status = 0 ] && echo "current-density: PASS" || echo "current-density: FAIL"; \
	exit $$status

current-density-%:
	@DENSITY_ODB=$(DENSITY_RUN_$*)/layout/final.odb DENSITY_IR=$(DENSITY_RUN_$*)/ir \
	  DENSITY_CONFIG=signoff/$*.toml DENSITY_LEF=$(DENSITY_LEF) DENSITY_REPORT=$(DENSITY_BUILD)/$*.rpt \
	  openroad -no_init -no_splash -threads 1 -exit tests/current_density/current_density.tcl \
	  > $(DENSITY_BUILD)/$*.log 2>&1

# ----------------------------------------------------------------------------
# The SPEF stitcher on own cases
# ----------------------------------------------------------------------------

# A block's port net joins the top's net at an internal node, its internal
# nodes become the top net's (with their coupling), a coupling capacitor on
# one of its block pins becomes a grounded one on that pin, and its other
# nets are copied under the instance, keeping their coupling; a block
# extracted with another capacitance unit must stop the stitcher.
.PHONY: stitch-test
stitch-test:
	@mkdir -p $(SIGNOFF_CHECKS_BUILD)/stitch_test
	@out=$(SIGNOFF_CHECKS_BUILD)/stitch_test/good.spef; \
	python3 tests/flat_timing/stitch_spef.py tests/cases/stitch_top.spef tests/cases/stitch_block.spef $$out u_blk || exit 1; \
	for line in '*D_NET *1 0.0057' '*I *102:X O *D buf' '1 *102:X *1:1000004 5' '2 *1:1000004 *1:1000000 5' \
	            '3 *1:1000004 *103:2 0.0005' '4 *102:X 0.0002' '2 *103:2 *1:1000004 0.0005' \
	            '3 *103:2 *102:X 0.0002' '*102 u_blk/u_drv'; do \
	  grep -qxF "$$line" $$out || { echo "stitch-test: FAIL, no line '$$line'"; exit 1; }; \
	done; \
	if grep -q '^\*I \*2:y' $$out; then echo "stitch-test: FAIL, the block's pin stays a connection"; exit 1; fi; \
	if grep -q '^[0-9]* \*102:X \*103:2 ' $$out; then echo "stitch-test: FAIL, coupling kept on a joined block pin"; exit 1; fi; \
	if python3 tests/flat_timing/stitch_spef.py tests/cases/stitch_top.spef tests/cases/stitch_block_unit.spef \
	     $(SIGNOFF_CHECKS_BUILD)/stitch_test/bad.spef u_blk 2>/dev/null; then \
	  echo "stitch-test: FAIL, a block with another unit was stitched"; exit 1; fi; \
	echo "stitch-test: PASS"
