# ============================================================================
# settings.mk
# Flow settings that make passes to every stage
# ============================================================================

# Datapath lanes, 24 to 32
LANES         ?= 24

# Core utilization as signoff counts it (cells, taps and macros over the
# core), and the share of cell area that placement repair adds to the
# synthesized and scan-swapped netlist, measured on the trial placement
UTIL          ?= 46
REPAIR_GROWTH ?= 2

# Core width in um; empty sizes the core from UTIL
CORE_WIDTH    ?=
