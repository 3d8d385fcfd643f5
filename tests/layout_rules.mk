# ============================================================================
# layout_rules.mk                Antenna and wide-metal rules on the GDS
# ============================================================================

# Two rules that sign-off's decks pass on this block though its GDS breaks
# them: antenna ratios counted only from the metal that joins a diode or a
# driver (strict_deck.sh), and TopMetal2 space beside wide lines
# (wide_space.drc). Every run is judged, even after a failure.
LAYOUT_RULES_BUILD   ?= build/checks2/layout_rules
LAYOUT_RULES_LEVELS  ?= rbs_lane rbs_top
LAYOUT_RULES_GDS_rbs_lane ?= build/rbs_lane/final.gds
LAYOUT_RULES_GDS_rbs_top  ?= build/rbs_top/final.gds
LAYOUT_RULES_DECKS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
LAYOUT_RULES_THREADS ?= 8

LAYOUT_RULES_RUNS := $(foreach level,$(LAYOUT_RULES_LEVELS),antenna-$(level) space-$(level))

.PHONY: layout-rules
layout-rules:
	@mkdir -p $(LAYOUT_RULES_BUILD)
	@rm -f $(LAYOUT_RULES_BUILD)/*.lyrdb $(LAYOUT_RULES_BUILD)/*.log $(LAYOUT_RULES_BUILD)/*.rc
	@tests/layout_rules/strict_deck.sh $(LAYOUT_RULES_DECKS) $(LAYOUT_RULES_BUILD)/strict_antenna.drc
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(words $(LAYOUT_RULES_RUNS)) \
	  $(addprefix layout-rules-,$(LAYOUT_RULES_RUNS)) || true
	@python3 tests/layout_rules/judge.py $(LAYOUT_RULES_BUILD) $(LAYOUT_RULES_LEVELS)

layout-rules-antenna-%:
	@klayout -b -r $(LAYOUT_RULES_BUILD)/strict_antenna.drc -rd input=$(LAYOUT_RULES_GDS_$*) -rd topcell=$* \
	  -rd threads=$(LAYOUT_RULES_THREADS) -rd report=$(abspath $(LAYOUT_RULES_BUILD))/antenna-$*.lyrdb \
	  > $(LAYOUT_RULES_BUILD)/antenna-$*.log 2>&1; echo $$? > $(LAYOUT_RULES_BUILD)/antenna-$*.rc

layout-rules-space-%:
	@klayout -b -r tests/layout_rules/wide_space.drc -rd input=$(LAYOUT_RULES_GDS_$*) -rd topcell=$* \
	  -rd report=$(abspath $(LAYOUT_RULES_BUILD))/space-$*.lyrdb \
	  > $(LAYOUT_RULES_BUILD)/space-$*.log 2>&1; echo $$? > $(LAYOUT_RULES_BUILD)/space-$*.rc
