# ============================================================================
# settings.mk
# Flow settings that make passes to every stage
# ============================================================================

# Datapath lanes, 24 to 32
LANES         ?= 24

# Core utilization as signoff counts it (cells, taps and macros over the
# core), and the share of cell area that placement, the clock tree and
# their repair add to the synthesized and scan-swapped netlist, measured
# after the tree and global-route repair of run r10
UTIL          ?= 46
REPAIR_GROWTH ?= 12

# Core width in um, frozen at RTL freeze from the routed area of run r11
# (scripts/outline.py); empty sizes the core from UTIL
CORE_WIDTH    ?= 148.5
