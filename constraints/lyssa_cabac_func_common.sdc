# ---------------------------------------------------------------------------
# lyssa_cabac_func_common.sdc: mission-mode timing constraints of both
# speed grades
# ---------------------------------------------------------------------------
#
# A grade's file sets core_period and register_period and sources this one:
# lyssa_cabac_func.sdc (75 MHz) and lyssa_cabac_83mhz_func.sdc (83 MHz). The
# port budgets, uncertainty, derates and reset bounds below are the same at
# both grades, since the partners' clock-to-output and the chip's wiring do
# not get faster with the core clock.

foreach period {core_period register_period} {
  if {![info exists $period]} {
    error "lyssa_cabac_func_common.sdc: $period is not set; read a grade's SDC"
  }
}

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name clk      -period $core_period     [get_ports clk]
create_clock -name axil_clk -period $register_period [get_ports axil_clk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The two clock pins may differ by 0.15 ns (integration notes), and the chip's
# timing run cannot see the request and acknowledge paths between them, so
# the skew is added to the uncertainty between the clocks in both directions.
set pin_skew 0.15
foreach {launch capture} {clk axil_clk axil_clk clk} {
  set_clock_uncertainty -setup [expr {0.40 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold  [expr {0.05 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# ===========================================================================
# Test mode
# ===========================================================================

# Scan is off in mission mode. The layout flow sets LYSSA_SCAN_FREE to leave
# the shift enable free there, so that the shift paths get their hold repair.
if {![info exists ::env(LYSSA_SCAN_FREE)]} {
  # scan shift disabled
  set_case_analysis 0 [get_ports scan_en]
}
# test mode disabled
set_case_analysis 0 [get_ports scan_mode]

# ===========================================================================
# Environment
# ===========================================================================

set_load 0.010 [all_outputs]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk axil_clk}]

set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# ===========================================================================
# Derates
# ===========================================================================

# Late cell delays carry 5% OCV and 6% aging (1.05 x 1.06). The SRAMs have
# only a typical view, so they carry 10% instead of 5%.
set sram_cells [get_lib_cells */sky130_sram_*]

set_timing_derate -early 0.950 -cell_delay
set_timing_derate -late  1.113 -cell_delay
set_timing_derate -early 0.950 -net_delay
set_timing_derate -late  1.050 -net_delay
set_timing_derate -early 0.900 -cell_delay $sram_cells
set_timing_derate -late  1.166 -cell_delay $sram_cells

# ===========================================================================
# Ports
# ===========================================================================

source /opt/signoff/sdc.tcl

set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival axil_clk]

set core_scan     [expr {0.25 * $core_period}]
set register_scan [expr {0.25 * $register_period}]

# syntax stream
set_input_delay  {*}$core_clock -max 5.3 [get_ports {syn_valid syn_data[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {syn_valid syn_data[*]}]
set_output_delay {*}$core_clock -max 5.3 [get_ports syn_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports syn_ready]

# slice data stream
set_input_delay  {*}$core_clock -max 6.7 [get_ports m_axis_tready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 6.7 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast}]

# register interface
set register_inputs  [get_ports s_axil_* -filter "direction == input"]
set register_outputs [get_ports s_axil_* -filter "direction == output"]

set_input_delay  {*}$register_clock -max 13.3 $register_inputs
set_input_delay  {*}$register_clock -min 0.0  $register_inputs
set_output_delay {*}$register_clock -max 13.3 $register_outputs
set_output_delay {*}$register_clock -min 0.0  $register_outputs

# scan, chains 0 to 6 on clk and chain 7 on axil_clk
set core_scan_inputs  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_clock     -max $core_scan     $core_scan_inputs
set_input_delay  {*}$core_clock     -min 0.0            $core_scan_inputs
set_output_delay {*}$core_clock     -max $core_scan     $core_scan_outputs
set_output_delay {*}$core_clock     -min 0.0            $core_scan_outputs
set_input_delay  {*}$register_clock -max $register_scan [get_ports {scan_in[7]}]
set_input_delay  {*}$register_clock -min 0.0            [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max $register_scan [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0.0            [get_ports {scan_out[7]}]

# ===========================================================================
# Resets
# ===========================================================================

# Each reset pin is asynchronous to its domain and reaches only the first
# stage of its synchronizer. It gets a zero input delay so that its path is
# timed, and the bound keeps the wire to that stage short. Hold is not checked
# because the second stage absorbs an early or late change.
set_input_delay {*}$core_clock     0.0 [get_ports rst_n]
set_input_delay {*}$register_clock 0.0 [get_ports axil_rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports axil_rst_n]
# the synchronizers settle the reset
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
