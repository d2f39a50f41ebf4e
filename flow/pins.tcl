# hooks run inside a procedure, so the shared names are global
global block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set keepout $::env(KEEPOUT_SIDE)
set clear 2.0

proc ports {patterns} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# symbols from carrier recovery, west below the keep-out
set_io_pin_constraint -pin_names [ports {sym_*}] -region left:$clear-[expr {$height - $keepout - $clear}]

# labels from the FEC decoder, north just east of the keep-out
set_io_pin_constraint -pin_names [ports {lbl_*}] -region top:[expr {$keepout + $clear}]-[expr {$keepout + $clear + 40}]

# ahb-lite, interrupt, dither and the bus clock and reset, east
set_io_pin_constraint -pin_names [ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hrdata* hresp irq dither_phase}] -region right:*

# core clock and reset, test and scan, south
set_io_pin_constraint -pin_names [ports {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}] -region bottom:*

