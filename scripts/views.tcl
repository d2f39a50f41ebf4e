set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
set scan_enable_free 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF_FILE)

# timing model
set out $::env(OUT_DIR)
set model $out/line_monitor_$corner.lib
write_timing_model -corner $corner -library_name line_monitor_$corner -cell_name line_monitor $model
set input [open $model]
set text [read $input]
close $input
set output [open $model w]
puts $output "/*"
puts $output " * Arcs through the SRAM macros (fakeregfile_64x64, fakeram_256x64) rest on the kit's typical-only"
puts $output " * abstract views with the 10% derate that the SDC sets on them, so they are estimates."
puts $output " * This model carries no power. The block's power counts each macro at the specification's assumed"
puts $output " * 3 mW (fakeregfile_64x64, 16 instances) and 5 mW (fakeram_256x64, 2 instances), 58 mW in all."
puts $output " */"
puts -nonewline $output $text
close $output
read_liberty $model

# abstract
if {[info exists ::env(WRITE_LEF)]} {
    # The keep-out's routing blockages would be written as obstructions and close the square to the top,
    # which places its monitor there, so they are dropped in this session. The database is not saved.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set keepout {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] == [$die xMin] && [$box yMax] == [$die yMax]} {
            set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $keepout]} {
        error "views: no placement blockage at the north-west corner of the die"
    }
    set dropped {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
            lappend dropped [[$box getTechLayer] getName]
            odb::dbObstruction_destroy $obstruction
        }
    }
    puts "views: keep-out blockages left out of the abstract on [join $dropped {, }]"

    # Whole-layer blockages would cover the keep-out too. Shapes grown by this factor merge until M1 to M7 are
    # closed over the block except for the keep-out and the strip of pins along the die edge.
    write_abstract_lef -bloat_factor 100 $out/line_monitor.lef
}
