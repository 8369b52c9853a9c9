# -----------------------------------------------------------------------------
# evb_func.sdc : functional mode, both clocks at speed
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# bx_clk comes from the same PLL as clk at exactly three clk periods, with
# every rising edge on a rising edge of clk. Paths between the two are timed
# as synchronous paths, with no exception.
create_clock -name clk    -period 8.333  [get_ports clk]
create_clock -name bx_clk -period 24.999 [get_ports bx_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# Functional mode holds the scan mux and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# =============================================================================
# Variation, drivers and loads
# =============================================================================

# Every library here, the SRAM included, has slow, typical and fast views,
# so no instance takes the wider derate of a typical-only view.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# The SRAM's Liberty gives its output limit as 6.4e-14 in a file whose unit is
# the picofarad, a limit that no wire meets. It is evidently 64 fF written in
# farads, and the read data pins are held to that instead.
set sram_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
set_max_capacitance 0.064 [get_pins -of_objects $sram_cells -filter "direction == output"]

# =============================================================================
# Port budgets
# =============================================================================

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal edge before.
source /opt/signoff/sdc.tcl
set core  [at_mean_arrival clk]
set bunch [at_mean_arrival bx_clk]

# Front-end links
set link_ports [get_ports {link_valid[*] link_data[*]}]
set_input_delay {*}$core -max 3.3 $link_ports
set_input_delay {*}$core -min 0.0 $link_ports

# Serializer interface
set out_ports [get_ports {out_data[*] out_valid out_last}]
set_output_delay {*}$core -max 3.75 $out_ports
set_output_delay {*}$core -min 0.0  $out_ports
set_input_delay  {*}$core -max 3.75 [get_ports out_ready]
set_input_delay  {*}$core -min 0.0  [get_ports out_ready]

# Fast commands
set_input_delay {*}$bunch -max 12.5 [get_ports {fcmd[*]}]
set_input_delay {*}$bunch -min 0.0  [get_ports {fcmd[*]}]

# Scan ports
# Chains 0 to 14 are clocked by clk and chain 15 by bx_clk. The tester gets
# half of each period.
set core_scan_in   {}
set core_scan_out  {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core  -max 4.17  $core_scan_in
set_input_delay  {*}$core  -min 0.0   $core_scan_in
set_output_delay {*}$core  -max 4.17  $core_scan_out
set_output_delay {*}$core  -min 0.0   $core_scan_out
set_input_delay  {*}$bunch -max 12.5  [get_ports {scan_in[15]}]
set_input_delay  {*}$bunch -min 0.0   [get_ports {scan_in[15]}]
set_output_delay {*}$bunch -max 12.5  [get_ports {scan_out[15]}]
set_output_delay {*}$bunch -min 0.0   [get_ports {scan_out[15]}]

# =============================================================================
# Asynchronous reset
# =============================================================================

# rst_n is asynchronous to both clocks and reaches only the clear pins of the
# two reset synchronizers in this mode. Its path is bounded to one clk period
# for recovery. Removal is not timed: a release that misses an edge is taken
# one edge later by the synchronizer, whose first stage loads a constant 1 and
# whose second stage loads the still-cleared first stage, so no register
# outside the synchronizer sees the difference.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
