# gsd_cluster: flow constraints (ps, fF), scan_en and test_mode left free

if {![info exists clk_period]} {
    set clk_period 909
}
if {![info exists test_pins_held]} {
    set test_pins_held 0
}
if {![info exists scan_shift]} {
    set scan_shift 0
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# Port groups
set mesh_inputs [get_ports {mesh*_req_credit mesh*_rsp_valid mesh*_rsp_flit[*] mesh*_rsp_tag[*]}]
set mesh_outputs [get_ports {mesh*_req_valid mesh*_req_flit[*] mesh*_rsp_credit}]
set core_inputs [get_ports {core*_idx_valid core*_idx_data[*] core*_spm_valid core*_spm_write core*_spm_addr[*] core*_spm_wdata[*]}]
set core_outputs [get_ports {core*_idx_ready core*_done_valid core*_done_last core*_spm_ready core*_spm_rvalid core*_spm_rdata[*]}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set clk_scan_in_names {}
set clk_scan_out_names {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend clk_scan_in_names "scan_in\[$chain\]"
    lappend clk_scan_out_names "scan_out\[$chain\]"
}
set clk_scan_inputs [get_ports $clk_scan_in_names]
set clk_scan_outputs [get_ports $clk_scan_out_names]
set cfg_scan_input [get_ports {scan_in[35]}]
set cfg_scan_output [get_ports {scan_out[35]}]

# Loads and drivers
set_load 5 [concat $mesh_outputs $core_outputs $clk_scan_outputs $cfg_scan_output]
set_load 10 $reg_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, counted from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# Mesh ports, registered at the west and east edges
set_input_delay {*}$clk_arrival -max 360 $mesh_inputs
set_input_delay {*}$clk_arrival -min 0 $mesh_inputs
set_output_delay {*}$clk_arrival -max 360 $mesh_outputs
set_output_delay {*}$clk_arrival -min 0 $mesh_outputs

# Core side, wired straight to the tiles' south or north edges
set_input_delay {*}$clk_arrival -max 450 $core_inputs
set_input_delay {*}$clk_arrival -min 0 $core_inputs
set_output_delay {*}$clk_arrival -max 450 $core_outputs
set_output_delay {*}$clk_arrival -min 0 $core_outputs

# Register port on cfg_clk
set_input_delay {*}$cfg_arrival -max 4500 $reg_inputs
set_input_delay {*}$cfg_arrival -min 0 $reg_inputs
set_output_delay {*}$cfg_arrival -max 4500 $reg_outputs
set_output_delay {*}$cfg_arrival -min 0 $reg_outputs

# Scan data from and to the southwest corner. Chain 35 runs on cfg_clk.
set_input_delay {*}$clk_arrival -max 180 $clk_scan_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_scan_inputs
set_output_delay {*}$clk_arrival -max 180 $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_scan_outputs
set_input_delay {*}$cfg_arrival -max 2000 $cfg_scan_input
set_input_delay {*}$cfg_arrival -min 0 $cfg_scan_input
set_output_delay {*}$cfg_arrival -max 2000 $cfg_scan_output
set_output_delay {*}$cfg_arrival -min 0 $cfg_scan_output

# Scan data on clk move only while scan_en is high, at the 10 ns shift clock, and the shift mode
# times them there. With scan_en low, scan_in reaches only SI pins (the top's scan flops and the
# first flop of each tile chain behind the tile's scan_in), whose flops then load D, and scan_out
# only shows a chain's last flop, so neither carries data at the functional period. The flow keeps
# their hold checks, which the shift paths need.
if {!$scan_shift && $test_pins_held} {
    set_false_path -from $clk_scan_inputs
    set_false_path -to $clk_scan_outputs
}
if {!$scan_shift && !$test_pins_held} {
    set_false_path -setup -from $clk_scan_inputs
    set_false_path -setup -to $clk_scan_outputs
}

# Register port crossing. The four-phase handshake passes through two-stage synchronizers
# and its address and data are held stable while they cross, so only the delay to the first
# stage and onto the held words is bounded, to one clk period in every mode, without hold.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Both resets assert asynchronously and are released through reset synchronizers in their
# own domains. They get a fifth of the period outside, like the scan data, and their paths
# into registers are bounded like a crossing, without clock latency, and have no hold check.
# In operation they reach only the synchronizers' clear pins. The assertion goes on through the
# clear arcs, which the timer does not follow, into the core flops' synchronous resets and into
# the register port's clk side, which only cfg_rst_n resets and which takes the core reset
# through a two-flop synchronizer (u_reg_port/u_core_sync). Their budget counts from the
# clock pins here, because the bound leaves the capture clock's latency out: counted from
# the mean arrival at the registers, the 470 ps of the tree would come into the launch alone
# and leave some 280 ps for the 600 um to tile 7. The shift mode times them as clocked
# inputs, against the mean arrival like every other port.
if {$scan_shift} {
    set rst_arrival $clk_arrival
    set cfg_rst_arrival $cfg_arrival
} else {
    set rst_arrival [list -clock clk]
    set cfg_rst_arrival [list -clock cfg_clk]
}
set_input_delay {*}$rst_arrival -max 180 [get_ports rst_n]
set_input_delay {*}$rst_arrival -min 0 [get_ports rst_n]
set_input_delay {*}$cfg_rst_arrival -max 180 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_rst_arrival -min 0 [get_ports cfg_rst_n]
if {!$scan_shift && $test_pins_held} {
    set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] -to [all_registers]
    set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to [all_registers]
}

# In test the synchronizers are bypassed and the tester drives both resets on the 10 ns test
# clock like any other input, so the shift mode times them as clocked inputs, hold included.
# In the flow test_mode is free, and the bypass joins the reset pins to the data pins of every
# register, the tiles' rst_n pins among them (the synchronizers' clear arcs are not timed).
# Only the synchronizers' clear pins see the resets in operation, so they keep the crossing
# bound, and the bypass paths get the shift period. The data pins as the timer lists them
# include the clear pins, so those are taken out: the shift period had covered them, and the
# raw reset reached tile 7's synchronizer 993 ps late at sign-off.
if {!$test_pins_held} {
    set reset_ports [get_ports {rst_n cfg_rst_n}]
    set clear_pins [all_registers -async_pins]
    set data_pins {}
    foreach pin [all_registers -data_pins] {
        if {[lsearch -exact $clear_pins $pin] < 0} {
            lappend data_pins $pin
        }
    }
    set_max_delay 909 -ignore_clock_latency -from $reset_ports -to $clear_pins
    set_max_delay 10000 -ignore_clock_latency -from $reset_ports -to $data_pins
    set_false_path -hold -from $reset_ports -to [all_registers]
}

# The assertion also reaches the handshake outputs (reg_ack, and the tiles' outputs through
# their reset pins) through the synchronizers' clear pins, asynchronously by design, so it is
# not timed to the outputs. The release is timed from the synchronizers' last stage.
set_false_path -from [get_ports {rst_n cfg_rst_n}] -to [all_outputs]

# Inside each tile the handshake outputs are ANDed with its rst_n, so the assertion also runs
# from a tile's rst_n pin through its req_valid, rsp_credit and csr_rvalid into the top's queue,
# credit and register bus flops. Each of those flops is cleared synchronously within 3 cycles of
# the assertion and held for the 272 cycles of the minimum reset, so what it takes at the
# assertion is overwritten. The release through the same arcs is a clk path from the per-tile
# synchronizers and stays timed.
set_false_path -from [get_ports rst_n] -through [get_pins {u_tile*/req_valid u_tile*/rsp_credit u_tile*/csr_rvalid}]

# Test controls are static during a pattern and held by case analysis in the sign-off modes.
# In the flow they stay free so that shift paths behind the clock gates get hold repair, and
# are only bounded, which also gives scan_en a buffer tree. The reset bypass of test_mode
# reaches the handshake outputs like the resets do, and is not timed to them either.
if {!$test_pins_held} {
    set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]

    # The tester changes scan_en only between shift and capture, and test_mode only before a
    # test, each a whole 10 ns shift cycle ahead of the next clock edge, so the bound is the
    # shift period, at clock gates as at registers. At 909 ps the tiles' scan_en pins, 600 um
    # from the corner, would have to be reached in about 180 ps.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]
    set_false_path -from [get_ports test_mode] -to [all_outputs]
}
