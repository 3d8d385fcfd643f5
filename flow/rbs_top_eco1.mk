# ============================================================================
# rbs_top_eco1.mk                ECO 1 on the released top
# ============================================================================

ECO1_BUILD       := build/eco1
ECO1_START_BUILD ?= build/rbs_top
ECO1_PATCH       ?= eco/saturation_flag.patch
ECO1_LANE_VIEWS  ?= $(ECO1_START_BUILD)/../rbs_lane/views
ECO1_THREADS     := 4

ECO1_WORK    := $(abspath $(ECO1_BUILD))/orfs
ECO1_CONFIG  := $(abspath flow/rbs_top_eco1/config.mk)
ECO1_RESULTS := $(ECO1_WORK)/results/ihp-sg13g2/rbs_top/base
ECO1_STAMPS  := $(ECO1_BUILD)/stamps
ECO1_START   := $(ECO1_BUILD)/start
ECO1_SOURCES := $(ECO1_BUILD)/src

ECO1_START_RESULTS = $(ECO1_START_BUILD)/orfs/results/ihp-sg13g2/rbs_top/base

.PHONY: eco1-sources eco1-synth eco1-start eco1-registers eco1-insert eco1-route eco1-final \
        eco1-scan-sim eco1-clean eco1-stamp-force

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

ECO1_SETTINGS = flow/rbs_top/config.mk@

ECO1_sources_INPUTS   = $(ECO1_PATCH) $(shell git ls-files rtl tb model tests 2>/dev/null)
ECO1_synth_INPUTS     = eco/rbs_top_eco1.json flow/rbs_top_eco1/config.mk \
                        constraints/rbs_top.sdc "$(ECO1_SETTINGS)Sources and views" $(ECO1_SETTINGS)Synthesis
ECO1_start_INPUTS     = $(ECO1_START_BUILD)/final.odb $(ECO1_START_BUILD)/synth.v $(ECO1_START_RESULTS)/6_final.sdc
ECO1_registers_INPUTS = flow/rbs_top_eco1/netlist.py
ECO1_insert_INPUTS    = $(addprefix flow/rbs_top_eco1/,insert.tcl attach.tcl)
ECO1_route_INPUTS     = flow/rbs_top_eco1/route.tcl $(addprefix flow/rbs_top/,weak_drivers.tcl fastroute.tcl parasitics.tcl) \
                        $(ECO1_SETTINGS)Routing "$(ECO1_SETTINGS)Clock tree"
ECO1_antenna_INPUTS   = flow/rbs_top_eco1/antenna.tcl $(ECO1_SETTINGS)Routing
ECO1_final_INPUTS     = $(ECO1_RESULTS)/eco1.sdc

$(ECO1_STAMPS)/%.hash: eco1-stamp-force
	+@flow/common/stamp.sh $@ $(ECO1_$*_INPUTS)

eco1-stamp-force:

# ----------------------------------------------------------------------------
# Patched sources and synthesis
# ----------------------------------------------------------------------------

# The released sources are copied and patched, and never edited in place.
# The patched generator writes the top bench's cases into the copy. The
# bench runs from the project root, so the copied bench is pointed at them.
$(ECO1_SOURCES)/patched: $(ECO1_STAMPS)/sources.hash
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	tar -cf - $$(git ls-files rtl tb model tests) | tar -xf - -C $(ECO1_SOURCES)
	cd $(ECO1_SOURCES) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO1_PATCH))
	cd $(ECO1_SOURCES) && python3 model/gen_top_vectors.py > gen_top_vectors.log
	sed -i 's#"tests/cases/#"$(ECO1_SOURCES)/tests/cases/#g' $(ECO1_SOURCES)/tb/rbs_top_tb.sv
	sha256sum $(ECO1_PATCH) > $@

ECO1_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO1_CONFIG) WORK_HOME=$(ECO1_WORK) NUM_CORES=$(ECO1_THREADS) \
  LANE_VIEWS=$(abspath $(ECO1_LANE_VIEWS))

# Synthesis as in the top's own stage, on the patched sources
$(ECO1_BUILD)/synth.v: $(ECO1_SOURCES)/patched $(ECO1_STAMPS)/synth.hash
	$(ECO1_ORFS) do-yosys-canonicalize do-yosys
	cp $(ECO1_RESULTS)/1_2_yosys.v $@

eco1-sources: $(ECO1_SOURCES)/patched
eco1-synth: $(ECO1_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

# Release 1.1's routed top, copied so that later stages never read a build
# that another checkout may be rewriting
$(ECO1_RESULTS)/eco1_0_start.odb: $(ECO1_STAMPS)/start.hash
	mkdir -p $(ECO1_START) $(ECO1_RESULTS)
	cp -L $(ECO1_START_BUILD)/synth.v $(ECO1_START)/synth.v
	cp -L $(ECO1_START_RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco1.sdc
	cp -L $(ECO1_START_BUILD)/final.odb $@.part
	sha256sum $@.part $(ECO1_START)/synth.v > $(ECO1_START)/source.txt
	mv $@.part $@

eco1-start: $(ECO1_RESULTS)/eco1_0_start.odb

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

ECO1_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO1_BUILD)/registers.txt: $(ECO1_RESULTS)/eco1_0_start.odb $(ECO1_BUILD)/synth.v $(ECO1_STAMPS)/registers.hash
	python3 flow/rbs_top_eco1/netlist.py --liberty $(ECO1_LIBS) --work $(ECO1_BUILD)/compare \
	  --cells $(ECO1_RESULTS)/1_1_yosys_canonicalize.rtlil \
	  --release $(ECO1_START)/synth.v --patched $(ECO1_BUILD)/synth.v \
	  --registers $@ --cones $(ECO1_BUILD)/cones.tcl --jobs $(ECO1_THREADS)

eco1-registers: $(ECO1_BUILD)/registers.txt

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

ECO1_RUN = $(ECO1_ORFS) run ECO1_BUILD=$(abspath $(ECO1_BUILD))

# Each step saves its database in the results folder.
$(ECO1_RESULTS)/eco1_1_insert.odb: $(ECO1_BUILD)/registers.txt $(ECO1_STAMPS)/insert.hash
	$(ECO1_RUN) RUN_SCRIPT=$(abspath flow/rbs_top_eco1/insert.tcl) RUN_LOG_NAME_STEM=eco1_1_insert

$(ECO1_RESULTS)/eco1_3_routed.odb: $(ECO1_RESULTS)/eco1_1_insert.odb $(ECO1_STAMPS)/route.hash
	$(ECO1_RUN) RUN_SCRIPT=$(abspath flow/rbs_top_eco1/route.tcl) RUN_LOG_NAME_STEM=eco1_2_route

$(ECO1_RESULTS)/eco1_4_filled.odb: $(ECO1_RESULTS)/eco1_3_routed.odb $(ECO1_STAMPS)/antenna.hash
	$(ECO1_RUN) RUN_SCRIPT=$(abspath flow/rbs_top_eco1/antenna.tcl) RUN_LOG_NAME_STEM=eco1_3_antenna

# The routed database goes in as the fill stage's result, with the release's
# constraints, so that the flow's own final report and streaming follow.
$(ECO1_BUILD)/final.odb: $(ECO1_RESULTS)/eco1_4_filled.odb $(ECO1_STAMPS)/final.hash
	cp $(ECO1_RESULTS)/eco1_4_filled.odb $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/eco1.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/eco1.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_ORFS) do-6_report do-gds
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_BUILD)/final.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_BUILD)/final.v
	cp $(ECO1_RESULTS)/6_final.spef $(ECO1_BUILD)/final.spef
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_BUILD)/final.sdc
	cp $(ECO1_RESULTS)/6_final.odb $@

eco1-insert: $(ECO1_RESULTS)/eco1_1_insert.odb
eco1-route: $(ECO1_RESULTS)/eco1_4_filled.odb
eco1-final: $(ECO1_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains traced in the final netlist must have the lengths that the
# stage wrote when it stitched the new flops.
ECO1_LANE_NETLIST ?= $(ECO1_START_BUILD)/../rbs_lane/orfs/results/ihp-sg13g2/rbs_lane/base/6_final.v

eco1-scan-sim: $(ECO1_BUILD)/final.odb
	SCAN_SIM_BUILD=$(ECO1_BUILD)/scan_sim tests/scan_sim/run.sh rbs_top $(ECO1_BUILD)/final.v $(ECO1_LANE_NETLIST)
	awk 'FNR == NR && /^scan_in/ { want[$$1] = $$2; next } \
	     /^scan_in/ && ($$1 in want) { seen++; if ($$2 != want[$$1]) { print "chain " $$1 ": " $$2 " flops, stitched " want[$$1]; bad = 1 } } \
	     END { if (bad || seen != length(want)) { print "eco1-scan-sim: FAIL"; exit 1 } print "eco1-scan-sim: chain lengths as stitched" }' \
	  $(ECO1_BUILD)/scan_chains.txt $(ECO1_BUILD)/scan_sim/rbs_top/chains.txt

eco1-clean:
	rm -rf $(ECO1_BUILD)
