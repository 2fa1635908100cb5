# ---------------------------------------------------------------------------
# synth_logic.tcl: gatesyn script for an ECO's added logic
# ---------------------------------------------------------------------------
#
# gatesyn tools/synth_logic.tcl OUT_DIR TOP FILE

lassign $argv out_dir top rtl_file

set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef

# the block's own bars
set_dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlxt*
  sky130_fd_sc_hd__dlxb*
  sky130_fd_sc_hd__dlrt*
  sky130_fd_sc_hd__dlrb*
}

set_thread_count 1
read_rtl -top $top $rtl_file

# The added logic sits on paths of the 12.0 ns grade. Its longest, the
# division, runs from flops to the enable pins of the remainder flops, whose
# setup at the slow corner is 1.7 ns, through routed wires and under the
# 1.113 late derate: a virtual clock of 7.0 ns, with the flops' output and
# setup times at the ports and the enable's 15 pins as its load, keeps that
# path inside the 12.0 ns period once placed.
create_clock -name virtual -period 7.0
set_input_delay 1.0 -clock virtual [all_inputs]
set_output_delay 2.0 -clock virtual [all_outputs]
set_load 0.08 [get_ports div_rem_load]

# The column's next value, the prefetch start and the enables come late
# through release 1.3's logic, and the compares feed its stall and prefetch
# logic, so those ports get tighter budgets.
set_input_delay 3.0 -clock virtual [get_ports {pf_want* position_load slice_load finalize}]
set_input_delay 4.5 -clock virtual [get_ports pf_start]
set_output_delay 4.5 -clock virtual [get_ports {avail_a avail_b width_differs prefetch_differs fetch_differs}]

file mkdir $out_dir
synthesize
report_cell_usage -flat > $out_dir/cells.txt
write_netlist $out_dir/$top.v
