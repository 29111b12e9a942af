# Constraints shared by the modes

# Each mode file sets sdc_mode before it sources this one. Names are those of
# the flat netlist, whose levels are joined by a slash.
if {$sdc_mode ni {func bist shift flow}} {
    error "sdc_mode must be func, bist, shift or flow, not $sdc_mode"
}
set functional [expr {$sdc_mode ne "shift"}]
set clock_reset u_core/u_clock_reset
set spi_frame u_core/u_spi_regs/u_frame
set registers u_core/u_spi_regs/u_registers
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]


#
# Clocks
#

# Core clock of the 150 MHz grade, slowed to the tester's rate in scan shift
set functional_period 6.6666
set core_period [expr {$functional ? $functional_period : 40.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

if {$functional} {
    # Link and SPI clocks
    create_clock -name link_clk -period 10.0 [get_ports link_clk]
    create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

    # Divided clock of the output registers
    # Defined on the clock mux behind the divider register, because the tree
    # builder crashes on a clock defined on a register's own output.
    create_generated_clock -name ser_div_clk -source [get_ports core_clk] -divide_by 2 \
        [get_pins $clock_reset/u_ser_clock_mux/u_cell/X]

    # Forwarded clock of the serializers
    # It leaves from a register on the falling edge of core_clk, so its rise is
    # the fourth edge of core_clk, 1.5 periods after the word leaves.
    create_generated_clock -name ser_clk -source [get_ports core_clk] -edges {4 6 8} \
        [get_ports ser_clk]

    # Until the tree is built the clocks are ideal, and the forwarded clock
    # lacks the delay of its own register and 8 pF pad, which the word's
    # register and pad match. Give it that delay as an estimate.
    if {!$tree_built} {
        set_clock_latency -source 4.0 [get_clocks ser_clk]
    }
}

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Propagate the clocks once the tree is built
if {$tree_built} {
    set_propagated_clock [all_clocks]
}


#
# Deep buffer reads
#

# A deep buffer (BUFFER_WORDS of 512) is read over two core cycles. Its
# wrapper reads port B at most every other cycle and loads the function and
# BIST capture registers only on the second edge after the read, which the
# wrapper's assertion checks, so paths from B_CLK and B_BIST_CLK through
# B_DOUT get two cycles for setup and keep their hold check at the read edge.
# Scan shift runs at 40 ns, where a read fits in one cycle and the capture
# edges are the tester's, so it takes no exception.
if {$sdc_mode ne "shift"} {
    set deep_buffer_outputs {}
    foreach buffer [get_cells -quiet -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *] {
        lappend deep_buffer_outputs {*}[get_pins -of_objects $buffer -filter "name =~ B_DOUT*"]
    }
    if {[llength $deep_buffer_outputs]} {
        set_multicycle_path 2 -setup -through $deep_buffer_outputs
        set_multicycle_path 1 -hold -through $deep_buffer_outputs
    }
}


#
# Mode pins
#

switch $sdc_mode {
    func {
        # Hold both test pins low, so the muxes pass the link, SPI and divided clocks
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports test_se]
    }
    bist {
        # Hold test_mode low and test_se high, so the memory test runs on the functional clocks
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 1 [get_ports test_se]
    }
    shift {
        # Hold test_mode high, so core_clk clocks every register; test_se stays free
        # and both shift and capture paths are timed.
        set_case_analysis 1 [get_ports test_mode]
    }
    flow {
        # Leave the test pins free so that scan paths are repaired too. They
        # are static in every sign-off mode, so only their setup is timed, at
        # the core period, which also gives the scan enable its buffer tree.
        set_input_delay -clock core_clk 0.0 [get_ports {test_mode test_se}]
        set_false_path -hold -from [get_ports {test_mode test_se}]

        # The test pins reach the outputs only through the scan multiplexers,
        # whose select is static, so those paths are not timed.
        set_false_path -from [get_ports {test_mode test_se}] -to [all_outputs]
    }
}


#
# Board
#

# Inputs are driven by a mid-size buffer, clocks too
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Serializer inputs and their board traces
set_load 8.0 [get_ports {ser_data* ser_valid ser_clk}]

# Credit lines run a few centimetres to FPGA inputs, like the serializer
# lines, and the credit path has no margin beyond 8 pF. MISO and the
# interrupt reach a controller over a longer trace, taken as 10 pF.
set_load 8.0 [get_ports {credit_*}]
set_load 10.0 [get_ports {spi_miso irq}]

# Fanout limit of the kit
# Slew is left to each pin's Liberty limit. A limit on the whole design would
# also bind the bond pads, whose board nets carry edges of 2 to 3 ns.
set_max_fanout 8 [current_design]


#
# Ports
#

if {$functional} {
    # Link input, source-synchronous with link_clk at the pins
    set link_inputs [get_ports {link_data* link_valid}]
    set_input_delay -clock link_clk -max 4.0 $link_inputs
    set_input_delay -clock link_clk -min 1.0 $link_inputs

    # Credit return, launched and sampled on the rising edge of link_clk
    set_output_delay -clock link_clk -max 3.5 [get_ports credit_*]
    set_output_delay -clock link_clk -min 0.0 [get_ports credit_*]

    # Serializer word, sampled on the rising edge of the forwarded clock
    set ser_outputs [get_ports {ser_data* ser_valid}]
    set_output_delay -clock ser_clk -max 6.5 $ser_outputs
    set_output_delay -clock ser_clk -min 0.0 $ser_outputs

    # SPI master, which changes MOSI and chip select within 10 ns of the falling
    # edge of spi_sclk and samples MISO on the next rising edge
    set spi_inputs [get_ports {spi_mosi spi_cs_n}]
    set_input_delay -clock spi_sclk -clock_fall -max 10.0 $spi_inputs
    set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
    set_output_delay -clock spi_sclk -max 18.0 [get_ports spi_miso]
    set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

    # Trigger and reset pins
    # Both are asynchronous. The trigger meets a synchronizer, and the reset is
    # released through the reset synchronizers or, in the SPI frame logic,
    # while spi_sclk is idle, so only their delay is bounded, to one core period.
    set_max_delay -ignore_clock_latency $functional_period -from [get_ports {trigger rst_n}]
    set_false_path -hold -from [get_ports {trigger rst_n}]

    # Interrupt pin
    # Software reads the level, so the path is bounded and not timed against a clock.
    set_max_delay -ignore_clock_latency $functional_period -to [get_ports irq]
    set_false_path -hold -to [get_ports irq]
} else {
    # Tester, which drives inputs 5 to 15 ns after the rising edge of core_clk
    # and strobes outputs 5 ns before the next one. The late strobe leaves
    # room for ser_clk, which leaves from a falling-edge register.
    set tester_inputs [get_ports {link_data* link_valid spi_mosi spi_cs_n trigger rst_n test_se}]
    set_input_delay -clock core_clk -max 15.0 $tester_inputs
    set_input_delay -clock core_clk -min 5.0 $tester_inputs
    set tester_outputs [all_outputs]
    set_output_delay -clock core_clk -max 5.0 $tester_outputs
    set_output_delay -clock core_clk -min 0.0 $tester_outputs
}


#
# Clock-domain crossings
#

# Every crossing below is bounded to one core period, with latency left out
# and hold not checked. A bit that arrives within one core period of its
# neighbours is seen by the synchronizer in the same or the next core cycle.
set crossing_bound $functional_period

# Launch and capture clocks of every pair that is not related
set unrelated {link_clk core_clk  core_clk link_clk  spi_sclk core_clk  core_clk spi_sclk
               link_clk spi_sclk  spi_sclk link_clk  link_clk ser_div_clk  ser_div_clk link_clk
               spi_sclk ser_div_clk  ser_div_clk spi_sclk}

if {$sdc_mode in {func bist}} {
    # Buffer pointers in Gray code, link to core and core to link
    # One bit changes per step, so a bounded skew keeps every sample a real pointer.
    set pointer_syncs [get_pins {u_core/g_channel*u_gearbox/u_write_pointer_sync/stage1*/D
                                 u_core/g_channel*u_gearbox/u_read_pointer_sync/stage1*/D
                                 u_core/u_desc_fifo/u_write_pointer_sync/stage1*/D
                                 u_core/u_desc_fifo/u_read_pointer_sync/stage1*/D
                                 u_core/u_credit_return/u_freed_sync/stage1*/D}]
    set_max_delay -ignore_clock_latency $crossing_bound -to $pointer_syncs
    set_false_path -hold -to $pointer_syncs

    # Descriptor queue words, written on link_clk and read on core_clk
    # A word is read only after its write pointer has crossed, two core cycles
    # or more after the write, so its bits have settled.
    set queue_words [get_cells u_core/u_desc_fifo/entry*]
    set_max_delay -ignore_clock_latency $crossing_bound -from $queue_words -to [get_clocks core_clk]
    set_false_path -hold -from $queue_words -to [get_clocks core_clk]

    # Link events and levels for the core, each a toggle or level on a synchronizer
    set link_flags [get_pins [list u_core/u_header_error_sync/u_toggle_sync/stage1*/D \
                                  u_core/u_overflow_sync/u_toggle_sync/stage1*/D \
                                  u_core/u_restart_seen_sync/stage1*/D \
                                  $clock_reset/u_link_ready_to_core/stage1*/D \
                                  $clock_reset/u_core_ready_to_link/stage1*/D]]
    set_max_delay -ignore_clock_latency $crossing_bound -to $link_flags
    set_false_path -hold -to $link_flags

    # Datapath reset from the CONTROL register into the link reset synchronizer
    # It clears the synchronizer at once and is released two link cycles later,
    # so only its delay is bounded.
    set datapath_reset [get_cells $registers/control*]
    set link_reset_sync [get_cells $clock_reset/u_link_reset_sync/stage*]
    set_max_delay -ignore_clock_latency $crossing_bound -from $datapath_reset -to $link_reset_sync
    set_false_path -hold -from $datapath_reset -to $link_reset_sync

    # SPI request toggles and their acknowledge, each on a synchronizer
    set spi_toggles [get_pins [list $registers/u_write_sync/stage1*/D \
                                    $registers/u_read_sync/stage1*/D \
                                    $spi_frame/u_read_ack_sync/stage1*/D]]
    set_max_delay -ignore_clock_latency $crossing_bound -to $spi_toggles
    set_false_path -hold -to $spi_toggles

    # Address and data held for the other side of the SPI handshake
    # Each is loaded before its toggle moves and kept until the answer, so it is
    # stable for two cycles of the reading clock or more when it is used.
    set held_requests [get_cells [list $spi_frame/write_address* $spi_frame/write_data* $spi_frame/read_address*]]
    set_max_delay -ignore_clock_latency $crossing_bound -from $held_requests -to [get_clocks core_clk]
    set_false_path -hold -from $held_requests -to [get_clocks core_clk]
    set held_answer [get_cells $registers/read_data*]
    set_max_delay -ignore_clock_latency $crossing_bound -from $held_answer -to [get_clocks spi_sclk]
    set_false_path -hold -from $held_answer -to [get_clocks spi_sclk]
}

if {$sdc_mode in {func bist}} {
    # Scan hops between clock domains
    # The scan enable is held low, so no register reads its scan data pin here.
    # Where a chain passes to a register of an unrelated clock the hop is
    # bounded by the 40 ns shift period, the only mode that reads the pin, and
    # scan itself is timed in shift. Hold repair for shift puts delay cells on
    # these hops, so a bound of one core period would fail on paths that no
    # functional cycle uses. The flow adds these pins after synthesis, so the
    # synthesized netlist has none.
    set scan_hop_bound 40.0
    set scan_data [get_pins -quiet */SCD]
    if {[llength $scan_data]} {
        foreach clock {link_clk spi_sclk ser_div_clk} {
            set hops($clock) [get_pins -quiet -of_objects [all_registers -clock $clock -cells] -filter "name == SCD"]
        }
        set elsewhere [dict create]
        foreach pin [concat $hops(link_clk) $hops(spi_sclk) $hops(ser_div_clk)] {
            dict set elsewhere $pin 1
        }
        set hops(core_clk) {}
        foreach pin $scan_data {
            if {![dict exists $elsewhere $pin]} {
                lappend hops(core_clk) $pin
            }
        }
        foreach {launch captures} {link_clk {core_clk ser_div_clk spi_sclk} spi_sclk {core_clk ser_div_clk link_clk}
                                   core_clk {link_clk spi_sclk} ser_div_clk {link_clk spi_sclk}} {
            set ends [concat {*}[lmap capture $captures { set hops($capture) }]]
            set_max_delay -ignore_clock_latency $scan_hop_bound -from [get_clocks $launch] -to $ends
            set_false_path -hold -from [get_clocks $launch] -to $ends
        }
    }
}

if {$sdc_mode eq "flow"} {
    # Paths between unrelated clocks
    # With the test pins free, scan paths join every pair of clock domains. These
    # only shift in scan, where one clock drives all, so each pair is bounded
    # like a crossing and has no hold check here.
    foreach {launch capture} $unrelated {
        set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }

    # Link and SPI registers in scan
    # With test_mode free, core_clk reaches them through their clock muxes
    # as it does in scan, so the borders of their domains get hold repair.
    # Scan shifts at 25 MHz, so paths that core_clk launches or captures at
    # these registers are kept out of setup, which would hold the link logic
    # to the core period. The buffer SRAMs count among the link registers,
    # because their write port is on link_clk, but their read port and BIST
    # pins are on core_clk in every mode: only the write port stays in.
    foreach clock {link_clk spi_sclk} {
        set outputs {}
        foreach pin [all_registers -clock $clock -output_pins] {
            set on_sram [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
            if {!$on_sram} {
                lappend outputs $pin
            }
        }
        set inputs {}
        foreach pin [all_registers -clock $clock -data_pins] {
            set on_sram [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
            set pin_name [get_property $pin lib_pin_name]
            set write_port [expr {[string match A_* $pin_name] && ![string match A_BIST_* $pin_name]}]
            if {!$on_sram || $write_port} {
                lappend inputs $pin
            }
        }
        set_false_path -setup -from [get_clocks core_clk] -through $outputs
        set_false_path -setup -to [get_clocks core_clk] -through $inputs
    }

    # Trigger and forwarded clock
    # The timer counts a data pin that only a set_max_delay from an unclocked
    # port reaches as unconstrained, so the trigger also starts on core_clk
    # here. The forwarded clock leaves its register as data and is bounded too.
    set_input_delay -clock core_clk 0.0 [get_ports trigger]
    set_max_delay -ignore_clock_latency $crossing_bound -to [get_ports ser_clk]

    # Scan outputs
    # The chain ends pass the scan multiplexers only in scan, so their paths to
    # the serializer pins are not timed against the forwarded clock.
    set_false_path -through [get_pins u_core/u_scan_mux/g_bit*u_bit/A1] -to [get_ports ser_data*]
}
