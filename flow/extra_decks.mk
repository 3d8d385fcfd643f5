# ============================================================================
# extra_decks.mk                 The kit's extra rule decks on the top
# ============================================================================

# The top's sign-off runs the main decks only, as a release run of a design
# over 10,000 cells does. This target runs the extra decks too, in a drc run
# of their own on the top's final GDS, from a copy of the top's sign-off
# configuration in which only extra_rules and the name differ. The tool's
# time-out for each part is 180 minutes times the configuration's patience
# (3, so 9 hours), longer than any run of these decks so far.
EXTRA_DECKS_CONFIG ?= build/extra_decks/rbs_top_extra.toml
EXTRA_DECKS_OUT    ?= build/signoff/rbs_top_extra
EXTRA_DECKS_JOBS   ?= 6

.PHONY: top-extra-decks

top-extra-decks:
	@mkdir -p $(dir $(EXTRA_DECKS_CONFIG))
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1i name = "rbs_top-extra"' \
	  signoff/rbs_top.toml > $(EXTRA_DECKS_CONFIG)
	@grep -qx 'extra_rules = true' $(EXTRA_DECKS_CONFIG) || { echo "top-extra-decks: no extra_rules line to set"; exit 1; }
	$(SIGNOFF) validate $(EXTRA_DECKS_CONFIG)
	$(SIGNOFF) run $(EXTRA_DECKS_CONFIG) --only drc -j $(EXTRA_DECKS_JOBS) --out $(EXTRA_DECKS_OUT)
