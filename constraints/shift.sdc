# ============================================================================
# shift.sdc
# Scan shift mode constraints, in ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en and test_mode are left free and carry the port budget below. The
# chip holds test_mode at 1 through the whole of test, but held at 1 here it
# would hold every clock gate's test enable high, and OpenSTA then passes no
# clock through the gate, which leaves every register behind it untimed.
# Free, the clock reaches every register, and scan_en is timed at every scan
# flop's SE pin and at every clock gate's test enable, like the chain pins.

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they take 10% on their
# clock-to-output and on their setup and hold checks. A -cell_delay derate
# leaves the checks alone. OpenSTA scales setup by the late -cell_check
# factor and hold by the early one, so both are 1.10 (55 ps for 50 ps).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

proc port_budget {clock budget ports} {
  set outside [at_mean_arrival $clock]
  set inputs  [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  # A budget that names no port is a mistake, not an empty constraint
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "port_budget: $ports matches no port"
  }
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $budget $inputs
    set_input_delay  {*}$outside -min 0       $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0       $outputs
  }
}

# Every port at 45% of its clock
port_budget clk     4500 {ing_* egr_* res_* stg_*}
port_budget reg_clk 4500 {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
port_budget clk     4500 {scan_en test_mode}

# scan_en also reaches the SE pins of the reg_clk chain, so it carries the
# same budget against reg_clk
set_input_delay {*}[at_mean_arrival reg_clk] -max 4500 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0    -add_delay [get_ports scan_en]

# Chain 23 shifts on reg_clk, the others on clk
set core_chains {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_chains scan_in\[$chain\] scan_out\[$chain\]
}
port_budget clk     4500 $core_chains
port_budget reg_clk 4500 {scan_in[23] scan_out[23]}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The two clocks stay asynchronous in test. No chain crosses between them,
# and the functional crossings are bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same reason, register port to core
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Same reason, register port to core
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and reg_rst_n are asynchronous and carry no budget against either
# clock. Each is sampled by a reset synchronizer in each clock domain, and
# is bounded like the crossings.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Hold has no meaning for an asynchronous input
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# reg_rst_n also masks reg_ack through one gate, and reg_ack must fall within
# 500 ps of the reset's fall at the pins. OpenSTA subtracts reg_ack's output
# delay from a max delay that ends on the port, so that delay is added back.
set_max_delay [expr {500 + 4500}] -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports reg_ack]
