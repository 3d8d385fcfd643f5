# ============================================================================
# config.mk                      ECO 1 flow settings on the top's own
# ============================================================================

ECO1_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO1_FLOW)/../rbs_top/config.mk
export ECO1_FLOW

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The patched copy of the sources, listed by the ECO's own design file
ECO1_DESIGN := $(PROJECT_ROOT)/eco/rbs_top_eco1.json
ECO1_RTL    := $(shell cd $(PROJECT_ROOT) && python3 -c 'import glob, json; \
  print(" ".join(f for g in json.load(open("$(ECO1_DESIGN)"))["files"] for f in sorted(glob.glob(g))))')
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(ECO1_RTL))
